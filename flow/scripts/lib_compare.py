#!/usr/bin/env python3
"""Compare two timing models of one block arc by arc."""

import argparse
import re
import sys
from bisect import bisect_right

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$")
SIMPLE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$")
COMPLEX = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*;\s*$", re.S)
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
IGNORED = ("date", "revision", "comment")


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name.strip().strip('"')
        self.attributes = {}
        self.groups = []


def parse(path):
    root = Group("file", path)
    stack = [root]
    pending = ""
    with open(path) as model:
        for number, line in enumerate(model, start=1):
            line = line.rstrip("\n")
            if pending or line.rstrip().endswith("\\"):
                pending += line.rstrip().rstrip("\\")
                if line.rstrip().endswith("\\"):
                    continue
                line, pending = pending, ""
            if not line.strip() or re.match(r"^\s*/\*.*\*/\s*$", line):
                continue
            match = GROUP.match(line)
            if match:
                group = Group(match.group(1), match.group(2))
                stack[-1].groups.append(group)
                stack.append(group)
                continue
            if line.strip() == "}":
                stack.pop()
                continue
            match = SIMPLE.match(line)
            if match:
                stack[-1].attributes[match.group(1)] = match.group(2).strip().strip('"')
                continue
            match = COMPLEX.match(line)
            if not match:
                raise SystemExit(f"lib compare: FAIL, {path} line {number} is not understood: {line.strip()}")
            stack[-1].attributes[match.group(1)] = match.group(2).strip()
    if len(stack) != 1:
        raise SystemExit(f"lib compare: FAIL, {path} ends inside a group")
    return root


def numbers(text):
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', text)]


def tables(library):
    """Map each table, named by pin, arc and kind, to its indices and values."""
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            templates[group.name] = group.attributes
    found = {}
    cells = [group for group in library.groups if group.kind == "cell"]
    for cell in cells:
        pins = [group for group in cell.groups if group.kind == "pin"]
        pins += [pin for bus in cell.groups if bus.kind == "bus" for pin in bus.groups if pin.kind == "pin"]
        for pin in pins:
            key_pin = ("pin", pin.name)
            for attribute in ("direction", "capacitance", "max_capacitance", "max_transition"):
                if attribute in pin.attributes:
                    found[key_pin + (attribute,)] = pin.attributes[attribute]
            for order, timing in enumerate(group for group in pin.groups if group.kind == "timing"):
                arc = (pin.name, order, timing.attributes.get("related_pin"), timing.attributes.get("timing_type"),
                       timing.attributes.get("timing_sense"), timing.attributes.get("when"))
                for table in timing.groups:
                    if table.kind not in TABLES:
                        raise SystemExit(f"lib compare: FAIL, table {table.kind} of pin {pin.name} is not understood")
                    template = templates.get(table.name, {})
                    index_1 = table.attributes.get("index_1", template.get("index_1"))
                    index_2 = table.attributes.get("index_2", template.get("index_2"))
                    indices = [numbers(index)[0] for index in (index_1, index_2) if index is not None]
                    found[arc + (table.kind,)] = (indices, numbers(table.attributes["values"]))
    return cells, found


def interpolate(axis, values, point):
    """Linear in one axis, extrapolated past its ends."""
    if len(axis) == 1:
        return values[0]
    slot = min(max(bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[slot], axis[slot + 1]
    weight = (point - low) / (high - low)
    return values[slot] + weight * (values[slot + 1] - values[slot])


def lookup(table, first, second):
    indices, values = table
    if len(indices) == 1:
        return interpolate(indices[0], values[0], first)
    column = [interpolate(indices[1], row, second) for row in values]
    return interpolate(indices[0], column, first)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--first", required=True)
    parser.add_argument("--second", required=True)
    parser.add_argument("--limit-ps", type=float, default=0.5, help="largest change of a delay, slew or check")
    parser.add_argument("--limit-ff", type=float, default=0.01, help="largest change of a pin load")
    args = parser.parse_args()
    name = args.second.rsplit("/", 1)[-1]

    # Read both models
    first_cells, first = tables(parse(args.first).groups[0])
    second_cells, second = tables(parse(args.second).groups[0])
    arcs = {key[:6] for key in first if key[0] != "pin"}
    if len(first_cells) != 1 or not arcs:
        print(f"lib compare: FAIL, {args.first} has {len(first_cells)} cells and {len(arcs)} arcs")
        return 1

    # Compare pins, arcs and tables by name
    if first.keys() != second.keys():
        gone = sorted(map(str, first.keys() - second.keys()))[:5]
        new = sorted(map(str, second.keys() - first.keys()))[:5]
        print(f"lib compare: FAIL, {name} differs in its pins, arcs or tables; gone {gone}, new {new}")
        return 1
    changed_pins = [key for key in first if key[0] == "pin" and key[2] == "direction" and first[key] != second[key]]
    if changed_pins:
        print(f"lib compare: FAIL, {name} changes pin directions: {changed_pins[:5]}")
        return 1

    # Compare pin loads in fF and slew limits in ps
    capacitance = max(abs(float(first[key]) - float(second[key])) for key in first
                      if key[0] == "pin" and key[2] in ("capacitance", "max_capacitance"))
    slew_limit = max([abs(float(first[key]) - float(second[key])) for key in first
                      if key[0] == "pin" and key[2] == "max_transition"] + [0.0])
    if capacitance > args.limit_ff or slew_limit > args.limit_ps:
        print(f"lib compare: FAIL, {name} changes a pin load by {capacitance:.4f} fF or a slew limit by "
              f"{slew_limit:.3f} ps")
        return 1

    # Compare every table at the first model's points
    worst = (0.0, None)
    for key, table in first.items():
        if key[0] == "pin":
            continue
        indices, values = table
        if not indices:
            if len(second[key][0]) != 0:
                print(f"lib compare: FAIL, {name} table {key} is no longer a scalar")
                return 1
            change = abs(second[key][1][0][0] - values[0][0])
            if change > worst[0]:
                worst = (change, key)
            continue
        rows = indices[0]
        columns = indices[1] if len(indices) > 1 else [None]
        for row_number, row_point in enumerate(rows):
            for column_number, column_point in enumerate(columns):
                old = values[row_number][column_number] if len(indices) > 1 else values[0][row_number]
                new = lookup(second[key], row_point, column_point)
                if abs(new - old) > worst[0]:
                    worst = (abs(new - old), key)
    print(f"lib compare: {name}: {len(arcs)} arcs and {len(first) - sum(1 for key in first if key[0] == 'pin')} "
          f"tables in both, largest change {worst[0]:.3f} ps at {worst[1]}, pin loads within {capacitance:.4f} fF, "
          f"slew limits within {slew_limit:.3f} ps")
    if worst[0] > args.limit_ps:
        print(f"lib compare: FAIL, {name} changes an arc by more than {args.limit_ps} ps")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
