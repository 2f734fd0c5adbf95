# Dropped shape for the GDS comparison

"""Write a copy of a GDS with one shape of a cell removed, which the comparison must flag."""

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    cell = layout.cell(arguments.cell)
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if not shapes.is_empty():
            shape = next(iter(shapes.each()))
            print(f"drop shape: removed {shape} from layer {layout.get_info(index)} of {arguments.cell}")
            shapes.erase(shape)
            break
    layout.write(arguments.out)


if __name__ == "__main__":
    main()
