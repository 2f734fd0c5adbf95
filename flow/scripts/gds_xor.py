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
    parser.add_argument("--below", type=int, help="compare only GDS layers numbered below this one")
    parser.add_argument("--allow", help="file of boxes in um, one 'x0 y0 x1 y1' a line, where shapes may differ")
    arguments = parser.parse_args()

    # Read the boxes where the layouts may differ
    boxes_um = []
    if arguments.allow:
        with open(arguments.allow) as boxes:
            for line in boxes:
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"gds xor: cannot read the box line {line.strip()!r}")
                boxes_um.append(db.DBox(*(float(field) for field in fields)))
        print(f"gds xor: differences allowed in {len(boxes_um)} boxes")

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
    allowed = db.Region()
    for box in boxes_um:
        allowed.insert(box.to_itype(second.dbu))
    layers = {(info.layer, info.datatype) for info in first.layer_infos()}
    layers |= {(info.layer, info.datatype) for info in second.layer_infos()}
    if arguments.below is not None:
        layers = {(layer, datatype) for layer, datatype in layers if layer < arguments.below}
    if not layers:
        sys.exit("gds xor: no layer to compare")
    differing = 0
    for layer, datatype in sorted(layers):
        first_index = first.find_layer(layer, datatype)
        second_index = second.find_layer(layer, datatype)
        first_region = db.Region(first_cell.begin_shapes_rec(first_index)) if first_index is not None else db.Region()
        second_region = db.Region(second_cell.begin_shapes_rec(second_index)) if second_index is not None else db.Region()
        difference = first_region ^ second_region
        if arguments.allow:
            difference -= allowed
        if not difference.is_empty():
            differing += 1
            print(f"gds xor: layer {layer}/{datatype} differs in {difference.count()} shapes")
            for polygon in list(difference.each())[:3]:
                print(f"gds xor:   at {polygon.bbox().to_dtype(second.dbu)} um")
    print(f"gds xor: {len(layers)} layers of {arguments.cell} compared")
    if differing:
        print(f"gds xor: FAIL, {differing} layers differ")
        sys.exit(1)
    if arguments.allow:
        print("gds xor: PASS, the two layouts differ only inside the allowed boxes")
    else:
        print("gds xor: PASS, the two layouts have the same geometry")


if __name__ == "__main__":
    main()
