#!/usr/bin/env python3
# Lane current at the top grid from sign-off IR files

import argparse
import csv
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Cuts closer than this along a pin belong to one stack, in um
STACK_GAP_UM = 1.0
CARRYING_A = 1e-5


def read_lanes(def_path, lef_path, master):
    """{instance: (x1, y1, x2, y2)} in um for each copy of the master."""
    with open(lef_path) as stream:
        text = stream.read()
    size = re.search(r"MACRO\s+" + master + r"\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S)
    if not size:
        sys.exit(f"ir entry: {lef_path} has no SIZE for {master}")
    width, height = float(size[1]), float(size[2])
    with open(def_path) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    lanes = {}
    for match in re.finditer(r"-\s+(\S+)\s+" + master + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
        x, y = int(match[2]) / units, int(match[3]) / units
        w, h = (height, width) if match[4] in ("E", "W", "FE", "FW") else (width, height)
        lanes[match[1]] = (x, y, x + w, y + h)
    if not lanes:
        sys.exit(f"ir entry: {def_path} places no {master}")
    return lanes


def main():
    parser = argparse.ArgumentParser(description="Show how each lane's current enters the top's grid in the IR check's files.")
    parser.add_argument("--ir", default="build/signoff/tsu/ir", help="the ir folder of a sign-off run of the top")
    parser.add_argument("--def", dest="def_file", default="build/tsu/layout/8_final.def")
    parser.add_argument("--lef", default="build/tsu_lane/layout/views/tsu_lane.lef")
    parser.add_argument("--master", default="tsu_lane")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()
    os.chdir(ROOT)
    lanes = read_lanes(args.def_file, args.lef, args.master)

    for net in args.nets:
        # Read the lane terminals and the cuts from M5 to M6
        voltages = os.path.join(args.ir, f"{net}.voltage.csv")
        currents = os.path.join(args.ir, f"{net}.current.csv")
        print(f"ir entry: reading {voltages} and {currents}")
        terminals = {}
        with open(voltages) as stream:
            for row in csv.DictReader(stream):
                if row["Instance"] in lanes:
                    terminals[row["Instance"]] = (row["Layer"], float(row["X location"]),
                                                  float(row["Y location"]), float(row["Voltage"]))
        cuts = {name: [] for name in lanes}
        with open(currents) as stream:
            rows = csv.reader(stream)
            next(rows)
            for low, x, y, high, _, _, amps in rows:
                if (low, high) != ("M5", "M6"):
                    continue
                x, y = float(x), float(y)
                for name, (x1, y1, x2, y2) in lanes.items():
                    if x1 < x < x2 and y1 < y < y2:
                        cuts[name].append((x, y, float(amps)))
                        break
        if len(terminals) != len(lanes):
            sys.exit(f"ir entry: {voltages} has terminals for {len(terminals)} of {len(lanes)} lanes")

        # Group the cuts into stacks and report each lane
        print(f"{'lane':8}{'terminal':>28}{'volts':>10}{'stacks':>8}{'carrying':>10}{'mA in':>8}{'largest mA':>12}  at")
        for name in sorted(lanes):
            stacks = []
            for x, y, amps in sorted(cuts[name]):
                if stacks and stacks[-1][0] == x and y - stacks[-1][2] < STACK_GAP_UM:
                    stacks[-1][2] = y
                    stacks[-1][3] += amps
                else:
                    stacks.append([x, y, y, amps])
            layer, tx, ty, volts = terminals[name]
            if not stacks:
                print(f"{name:8}{f'{layer} ({tx:.3f}, {ty:.3f})':>28}{volts:>10.4f}{0:>8}")
                continue
            largest = max(stacks, key=lambda stack: stack[3])
            carrying = sum(1 for stack in stacks if stack[3] > CARRYING_A)
            total = sum(stack[3] for stack in stacks)
            print(f"{name:8}{f'{layer} ({tx:.3f}, {ty:.3f})':>28}{volts:>10.4f}{len(stacks):>8}{carrying:>10}"
                  f"{total * 1e3:>8.2f}{largest[3] * 1e3:>12.3f}  ({largest[0]:.3f}, {(largest[1] + largest[2]) / 2:.3f})")
        print(f"ir entry: {net}: a stack carries current above {CARRYING_A * 1e6:g} uA to count as carrying")


if __name__ == "__main__":
    main()
