#!/usr/bin/env python3
# Bump feed points of the top grid

import argparse
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

NETS = ("VDD", "VSS")

# The block is assumed to sit under the micro-bump array of the chip. Bumps lie on a 50 um
# grid centred on the die, with VDD and VSS alternating in a checkerboard (the lower left
# bump is VDD), each with a 16 um square pad on M9. Only pads wholly on the die are placed.
BUMP_PITCH_UM = 50.0
BUMP_PAD_UM = 16.0
BUMP_LAYER = "M9"

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path, layer):
    """Die box, units, and per net the strap boxes on the layer and the via centres onto it."""
    units, die = None, None
    via_layers = {}
    straps = {net: [] for net in NETS}
    vias = {net: [] for net in NETS}
    section, net, statement, complete = None, None, [], False

    def finish(net, text):
        for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", text)[1:]:
            words = part.split()
            if len(words) < 2:
                continue
            on, width = words[0], words[1]
            points, previous = [], None
            for match in POINT.finditer(part):
                x = previous[0] if match[1] == "*" else int(match[1])
                y = previous[1] if match[2] == "*" else int(match[2])
                points.append((x, y))
                previous = (x, y)
            tail = part[part.rfind(")") + 1:].split()
            via = tail[0] if tail and tail[0] in via_layers else None
            if via and layer in via_layers[via] and points:
                vias[net].append(points[-1])
            if on != layer or via or len(points) < 2 or not width.isdigit():
                continue
            half = int(width) // 2
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                straps[net].append((min(x1, x2) - (half if x1 == x2 else 0),
                                    min(y1, y2) - (half if y1 == y2 else 0),
                                    max(x1, x2) + (half if x1 == x2 else 0),
                                    max(y1, y2) + (half if y1 == y2 else 0)))
        for match in re.finditer(r"\+ RECT\s+(\S+)\s+" + POINT.pattern + r"\s*" + POINT.pattern, text):
            if match[1] == layer:
                x1, y1, x2, y2 = (int(match[i]) for i in (2, 3, 4, 5))
                straps[net].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    corners = [(int(x), int(y)) for x, y in POINT.findall(line)]
                    die = (min(x for x, _ in corners), min(y for _, y in corners),
                           max(x for x, _ in corners), max(y for _, y in corners))
                elif words[0] in ("VIAS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "SPECIALNETS":
                    complete = True
                    break
                section = None
                continue
            if section == "VIAS":
                if words[0] == "-":
                    via = words[1]
                    via_layers[via] = set()
                if "LAYERS" in words:
                    at = words.index("LAYERS")
                    via_layers[via] |= {words[at + 1], words[at + 3]}
                continue
            if words[0] == "-":
                net = words[1] if words[1] in NETS else None
                statement = []
            if net:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    finish(net, " ".join(statement))
                    net = None
    if units is None or die is None or not complete:
        sys.exit(f"bump sources: {path} has no UNITS, DIEAREA or whole SPECIALNETS section")
    return units, die, straps, vias


def place_bumps(die, units, pitch, pad):
    """Bump centres in DEF units, with the rail of each."""
    step, half = round(pitch * units), round(pad * units) / 2
    centre_x, centre_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
    columns = math.floor((centre_x - die[0] - half) / step)
    rows = math.floor((centre_y - die[1] - half) / step)
    bumps = []
    for row in range(-rows, rows + 1):
        for column in range(-columns, columns + 1):
            rail = NETS[(row + rows + column + columns) % 2]
            bumps.append((column + columns, row + rows, centre_x + column * step, centre_y + row * step, rail))
    return bumps


# A bump feeds each strap of its rail whose centreline runs under the pad. The points
# sit at the M8 to M9 vias inside the pad, because the M9 nodes of the grid are only there,
# and at the pad centre on a strap that has no via inside the pad.
def feed_points(bump, straps, vias, half):
    """Feed points (x, y) of one bump on the straps of its rail."""
    _, _, x, y, rail = bump
    pad = (x - half, y - half, x + half, y + half)
    points = []
    for left, low, right, high in straps[rail]:
        vertical = high - low >= right - left
        centre = (left + right) / 2 if vertical else (low + high) / 2
        if vertical and not (pad[0] <= centre <= pad[2] and low <= pad[3] and high >= pad[1]):
            continue
        if not vertical and not (pad[1] <= centre <= pad[3] and left <= pad[2] and right >= pad[0]):
            continue
        on_strap = [(vx, vy) for vx, vy in vias[rail]
                    if left <= vx <= right and low <= vy <= high
                    and pad[0] <= vx <= pad[2] and pad[1] <= vy <= pad[3]]
        if on_strap:
            points.extend(sorted(set(on_strap)))
        elif vertical:
            points.append((centre, min(max(y, max(low, pad[1])), min(high, pad[3]))))
        else:
            points.append((min(max(x, max(left, pad[0])), min(right, pad[2])), centre))
    return points


def main():
    parser = argparse.ArgumentParser(description="Write the top's [power] sources at the bump pads.")
    parser.add_argument("--def", dest="def_file", default="build/tsu/layout/8_final.def")
    parser.add_argument("--out", default="signoff/tsu.bumps.toml")
    parser.add_argument("--layer", default=BUMP_LAYER)
    parser.add_argument("--pitch", type=float, default=BUMP_PITCH_UM, help="bump pitch, um")
    parser.add_argument("--pad", type=float, default=BUMP_PAD_UM, help="pad side, um")
    args = parser.parse_args()
    os.chdir(ROOT)

    # Read the top straps of each rail
    if not os.path.exists(args.def_file):
        sys.exit(f"bump sources: {args.def_file} does not exist; route the top first")
    print(f"bump sources: reading {args.def_file}")
    units, die, straps, vias = read_def(args.def_file, args.layer)
    for net in NETS:
        print(f"bump sources: {net} has {len(straps[net])} {args.layer} straps and {len(vias[net])} vias onto them")
        if not straps[net]:
            sys.exit(f"bump sources: {net} has no {args.layer} straps in {args.def_file}")

    # Place the bumps and find their points
    bumps = place_bumps(die, units, args.pitch, args.pad)
    half = round(args.pad * units) / 2
    sources = {net: [] for net in NETS}
    bare = {net: [] for net in NETS}
    for bump in bumps:
        points = feed_points(bump, straps, vias, half)
        sources[bump[4]].extend(points)
        if not points:
            bare[bump[4]].append(bump)
    columns, rows = max(b[0] for b in bumps) + 1, max(b[1] for b in bumps) + 1
    print(f"bump sources: {columns} x {rows} bumps at {args.pitch:g} um, first at "
          f"({bumps[0][2] / units:.3f}, {bumps[0][3] / units:.3f}) um")
    for net in NETS:
        count = sum(1 for bump in bumps if bump[4] == net)
        print(f"bump sources: {net} {len(sources[net])} points from {count - len(bare[net])} of {count} bumps")
        for column, row, x, y, _ in bare[net]:
            print(f"bump sources:   {net} bump {column},{row} at ({x / units:.3f}, {y / units:.3f}) "
                  f"has no {args.layer} strap of its rail under the pad")
        if not sources[net]:
            sys.exit(f"bump sources: no bump of {net} lands on its straps")

    # Write the table
    lines = [
        f"# Generated by flow/scripts/bump_sources.py from {args.def_file}; do not edit.",
        f"# Bumps on a {args.pitch:g} um grid centred on the die, VDD and VSS in a checkerboard,",
        f"# each a {args.pad:g} um square pad on {args.layer}, feeding the straps of its rail under the pad",
        f"# ({columns} x {rows} bumps; without a strap under the pad: "
        + ", ".join(f"{len(bare[net])} {net}" for net in NETS) + ")",
        "",
        "[power]",
    ]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{args.layer}", {x / units:.3f}, {y / units:.3f}],' for x, y in sources[net]]
        lines.append("]")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"bump sources: wrote {args.out}")


if __name__ == "__main__":
    main()
