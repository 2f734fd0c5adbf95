# GDS geometry comparison

"""Compare one cell of two GDS files by a geometry XOR on every layer.

A GDS writer stamps the time, so equal layouts can differ byte for byte. The XOR counts the
shapes that one layout has and the other lacks, with the cell's hierarchy flattened.
"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--first", required=True)
    parser.add_argument("--second", required=True)
    parser.add_argument("--cell", required=True)
    arguments = parser.parse_args()

    # Read both layouts
    layouts = []
    for path in (arguments.first, arguments.second):
        layout = db.Layout()
        layout.read(path)
        cell = layout.cell(arguments.cell)
        if cell is None:
            sys.exit(f"gds xor: no cell {arguments.cell} in {path}")
        layouts.append((layout, cell))

    # XOR each layer
    first, first_cell = layouts[0]
    second, second_cell = layouts[1]
    layers = {(info.layer, info.datatype) for info in first.layer_infos()}
    layers |= {(info.layer, info.datatype) for info in second.layer_infos()}
    differing = 0
    for layer, datatype in sorted(layers):
        first_index = first.find_layer(layer, datatype)
        second_index = second.find_layer(layer, datatype)
        first_region = db.Region(first_cell.begin_shapes_rec(first_index)) if first_index is not None else db.Region()
        second_region = db.Region(second_cell.begin_shapes_rec(second_index)) if second_index is not None else db.Region()
        difference = first_region ^ second_region
        if not difference.is_empty():
            differing += 1
            print(f"gds xor: layer {layer}/{datatype} differs in {difference.count()} shapes")
    print(f"gds xor: {len(layers)} layers of {arguments.cell} compared")
    if differing:
        print(f"gds xor: FAIL, {differing} layers differ")
        sys.exit(1)
    print("gds xor: PASS, the two layouts have the same geometry")


if __name__ == "__main__":
    main()
