#!/usr/bin/env python3
"""Copy a routed top DEF without the VDD stacks over the return band."""

import argparse
import re

# Return band, lane y from the top row's pin edge
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
BAND_HEIGHT = 45.0
LANE_WIDTH = 174.528

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.def_path) as stream:
    text = stream.read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
boxes = []
for name in LANES:
    x, y = re.search(rf"- {name} \S+ \+ FIXED \( (-?\d+) (-?\d+) \) N", text).groups()
    boxes.append((int(x), int(y), int(x) + LANE_WIDTH * dbu, int(y) + BAND_HEIGHT * dbu))

# Drop the M5 to M6 vias of VDD inside the band
start = text.index("SPECIALNETS")
vdd = text.index("- VDD", start)
end = text.index(";", vdd)
removed = 0


def drop(match):
    global removed
    x, y = int(match.group(2)), int(match.group(3))
    if any(x1 < x < x2 and y1 < y < y2 for x1, y1, x2, y2 in boxes):
        removed += 1
        return ""
    return match.group(0)


pattern = re.compile(r"\n\s+NEW (M5) \d+ (?:\+ SHAPE \S+ )?\( (-?\d+) (-?\d+) \) VIA56\S*")
body = pattern.sub(drop, text[vdd:end])
with open(args.out, "w") as stream:
    stream.write(text[:vdd] + body + text[end:])
print(f"remove band: {removed} VDD stacks removed over the return band, written to {args.out}")
