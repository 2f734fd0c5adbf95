# Cells changed by a spare stage

"""List the outlines of the cells that a spare stage added or removed, as boxes in um.

Spare cells may be added, and fill may be removed under them or added beside them. Any other
cell that is added, removed, moved or resized fails the script.
"""

import argparse
import re
import sys


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif fields[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def read_components(path):
    components = {}
    units = None
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[(master, int(x), int(y), orient)] = name
    if units is None or not components:
        sys.exit(f"spare regions: cannot read the components of {path}")
    return units, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--fill", default=r"^(FILLER|DECAP)", help="pattern of the fill masters")
    parser.add_argument("--grow", type=float, default=0.0, help="um added on every side of a cell's outline")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    units, start = read_components(arguments.start)
    _, result = read_components(arguments.result)
    fill = re.compile(arguments.fill)

    # Compare the cells by master, place and orientation
    boxes = []
    counts = {"spare": 0, "fill added": 0, "fill removed": 0}
    wrong = []
    for key in set(start) ^ set(result):
        master, x, y, _ = key
        name = result.get(key, start.get(key))
        if key in result and name.startswith("spare_"):
            counts["spare"] += 1
        elif fill.match(master):
            counts["fill added" if key in result else "fill removed"] += 1
        else:
            wrong.append(f"{name} ({master}) {'added' if key in result else 'removed or moved'}")
            continue
        width, height = sizes[master]
        grow = arguments.grow
        boxes.append((x / units - grow, y / units - grow, x / units + width + grow, y / units + height + grow))

    print(f"spare regions: {counts['spare']} spares added, {counts['fill removed']} fill cells removed, "
          f"{counts['fill added']} added")
    for line in wrong[:10]:
        print(f"spare regions: FAIL, {line}")
    if wrong:
        print(f"spare regions: FAIL, {len(wrong)} other cells changed")
        sys.exit(1)
    with open(arguments.out, "w") as out:
        for box in boxes:
            out.write("%.3f %.3f %.3f %.3f\n" % box)


if __name__ == "__main__":
    main()
