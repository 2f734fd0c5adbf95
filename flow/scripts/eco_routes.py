# ECO route comparison

"""Check that a functional ECO rerouted only the nets whose connections it changed.

Both DEF files are read net by net. A net that is in both with the same connections must
have the same wiring, and the power grid must be the same. The counts of new, changed and
kept nets are printed.
"""

import argparse
import re
import sys


def read_nets(path, section):
    """Return each net of a NETS or SPECIALNETS section as (connections, wiring)."""
    nets = {}
    inside = False
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1]
                lines = [stripped]
                nets[current] = lines
            elif current is not None:
                lines.append(stripped)
    if not inside:
        sys.exit(f"eco routes: no {section} section in {path}")
    result = {}
    for name, text in nets.items():
        body = " ".join(text)
        head, _, wiring = body.partition("+ ROUTED")
        connections = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
        result[name] = (connections, wiring)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--result", required=True, help="DEF after the ECO")
    arguments = parser.parse_args()

    # Compare the power grid
    start_special = read_nets(arguments.start, "SPECIALNETS")
    result_special = read_nets(arguments.result, "SPECIALNETS")
    failures = []
    for name in sorted(set(start_special) | set(result_special)):
        if start_special.get(name, (None, None))[1] != result_special.get(name, (None, None))[1]:
            failures.append(f"supply net {name} changed its wiring")
    print(f"eco routes: {len(start_special)} supply nets compared")

    # Compare the signal nets
    start_nets = read_nets(arguments.start, "NETS")
    result_nets = read_nets(arguments.result, "NETS")
    added = [name for name in result_nets if name not in start_nets]
    removed = [name for name in start_nets if name not in result_nets]
    touched = [name for name in result_nets if name in start_nets and result_nets[name][0] != start_nets[name][0]]
    kept = [name for name in result_nets if name in start_nets and result_nets[name][0] == start_nets[name][0]]
    rewired = [name for name in kept if result_nets[name][1] != start_nets[name][1]]
    for name in rewired[:20]:
        failures.append(f"net {name} kept its connections but changed its wiring")
    if len(rewired) > 20:
        failures.append(f"and {len(rewired) - 20} more nets that kept their connections changed their wiring")
    print(f"eco routes: {len(added)} new nets, {len(touched)} nets with changed connections, "
          f"{len(removed)} removed, {len(kept)} kept, of which {len(rewired)} rewired")

    for failure in failures:
        print(f"eco routes: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("eco routes: PASS, only new and touched nets were routed, and the power grid is unchanged")


if __name__ == "__main__":
    main()
