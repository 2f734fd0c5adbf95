# Moved wire for the ECO route check

"""Write a copy of a routed DEF with the first routed point of one signal net shifted.

The ECO route check must fail on it, because that net keeps its connections and changes its
wiring.
"""

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    inside = False
    moved = None
    with open(arguments.source) as source, open(arguments.out, "w") as out:
        for line in source:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            if inside and moved is None and "+ ROUTED" in line:
                match = re.search(r"\(\s*(\d+)\s+(\d+)", line)
                if match:
                    shifted = f"( {int(match.group(1)) + 36} {match.group(2)}"
                    line = line[:match.start()] + shifted + line[match.end():]
                    moved = line.strip()[:60]
            out.write(line)
    if moved is None:
        raise SystemExit("moved wire: no routed signal net found")
    print(f"moved wire: shifted the first point of {moved}")


if __name__ == "__main__":
    main()
