# Spare groups in a netlist copy

import argparse
import re
from pathlib import Path

# Cells of one group, with the tie of their inputs
GROUP = [
    ("sdfh", "SDFHx1", ["CLK", "D", "SE", "SI"], ["QN"], "zero"),
    ("sdfh", "SDFHx1", ["CLK", "D", "SE", "SI"], ["QN"], "zero"),
    ("nand2", "NAND2xp5", ["A", "B"], ["Y"], "one"),
    ("nor2", "NOR2xp33", ["A", "B"], ["Y"], "zero"),
    ("inv", "INVx1", ["A"], ["Y"], "zero"),
    ("inv", "INVx1", ["A"], ["Y"], "zero"),
    ("ao21", "AO21x1", ["A1", "A2", "B"], ["Y"], "one"),
    ("oa21", "OA21x2", ["A1", "A2", "B"], ["Y"], "zero"),
    ("xor2", "XOR2xp5", ["A", "B"], ["Y"], "zero"),
    ("buf", "BUFx2", ["A"], ["Y"], "one"),
    ("leaf", "BUFx12f", ["A"], ["Y"], "one"),
    ("hold", "HB1xp67", ["A"], ["Y"], "one"),
    ("hold", "HB1xp67", ["A"], ["Y"], "one"),
]
FLAVOR = "_ASAP7_75t_L"


def group_lines(group):
    lines = [f" wire {group}_one;", f" wire {group}_zero;",
             f" TIEHIx1{FLAVOR} {group}_tiehi (.H({group}_one));",
             f" TIELOx1{FLAVOR} {group}_tielo (.L({group}_zero));"]
    numbers = {}
    for kind, master, inputs, outputs, tie in GROUP:
        if kind == "leaf":
            name = f"{group}_leaf"
        else:
            name = f"{group}_{kind}_{numbers.get(kind, 0)}"
            numbers[kind] = numbers.get(kind, 0) + 1
        pins = [f".{pin}({group}_{tie})" for pin in inputs] + [f".{pin}()" for pin in outputs]
        lines.append(f" {master}{FLAVOR} {name} ({', '.join(pins)});")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with spare groups added to one module.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--case", choices=("unused", "unstitched", "floating"), required=True,
                        help="unused: groups in the release form; unstitched: the first spare flop clocked from a "
                             "scan flop's clock net, SI and SE tied; floating: one input of a spare NAND2 open")
    parser.add_argument("--groups", type=int, default=2)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    start = re.search(rf"^module\s+{re.escape(arguments.module)}\b", text, re.M)
    if not start:
        raise SystemExit(f"add spares: no module {arguments.module} in {arguments.netlist}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]

    # Number the new groups after the ones already there
    numbers = [int(number) for number in re.findall(r"\bspare_g(\d+)_", text)]
    first = max(numbers, default=-1) + 1
    groups = [f"spare_g{number:02d}" for number in range(first, first + arguments.groups)]
    lines = []
    for group in groups:
        lines.extend(group_lines(group))
    print(f"add spares: {len(groups)} groups of {len(GROUP) + 2} unused cells in {arguments.module}, "
          f"{groups[0]} to {groups[-1]}")

    # Clock the first spare flop from the leaf net of a plain scan flop
    if arguments.case == "unstitched":
        flops = re.finditer(r"^\s*SDFH\w+\s+\\?(\S+)\s*\(\s*\.CLK\(([^()\s]+)\)", body, re.M)
        flop = next((match for match in flops if not match.group(1).startswith("spare_")
                     and not match.group(2).startswith("spare_")), None)
        if flop is None:
            raise SystemExit(f"add spares: no scan flop with a clock net in {arguments.module}")
        spare = f"{groups[0]}_sdfh_0"
        index = next(position for position, line in enumerate(lines) if f" {spare} (" in line)
        lines[index] = lines[index].replace(f".CLK({groups[0]}_zero)", f".CLK({flop.group(2)})", 1)
        print(f"add spares: {spare} put in use on clock net {flop.group(2)} of {flop.group(1)}, SI and SE left tied")

    # Leave one input of a spare gate open
    if arguments.case == "floating":
        spare = f"{groups[0]}_nand2_0"
        index = next(position for position, line in enumerate(lines) if f" {spare} (" in line)
        lines[index] = lines[index].replace(f".B({groups[0]}_one)", ".B()", 1)
        print(f"add spares: {spare} with A tied and B open")

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text[:end] + "\n".join(lines) + "\n" + text[end:])
    print(f"add spares: wrote {arguments.out}")


if __name__ == "__main__":
    main()
