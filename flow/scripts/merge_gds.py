#!/usr/bin/env python3
# GDS of a routed level

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF")
    parser.add_argument("--gds", action="append", default=[], help="cell library GDS")
    parser.add_argument("--blackbox", action="append", default=[],
                        help="pattern of macros that have no layout and stay empty")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    # Read the DEF with the platform layer map
    # The LEF paths are given in full, because the technology file resolves its paths from the
    # DEF folder and would lose the vias. Macro cells are left empty for the GDS to fill.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(lef) for lef in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    layout = db.Layout()
    print(f"merge: reading {args.def_file}", flush=True)
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge: the DEF gives {len(tops)} top cells")
    top = tops[0]

    # Fill the cells from the libraries
    # A cell that an earlier library has already filled keeps that layout. A lane GDS, which
    # carries copies of the kit cells, then adds no second set of shapes to them.
    library_options = db.LoadLayoutOptions()
    library_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for gds in args.gds:
        print(f"merge: reading {gds}", flush=True)
        layout.read(gds, library_options)

    # Drop the library cells that the design does not use
    used = set(top.called_cells()) | {top.cell_index()}
    unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]
    layout.delete_cells(unused)
    print(f"merge: {len(used) - 1} cells used, {len(unused)} library cells dropped")

    # Require a layout for all used cells except the named macros
    empty = []
    boxes = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.blackbox):
                boxes.append(cell.name)
            else:
                empty.append(cell.name)
    for name in sorted(boxes):
        print(f"merge: {name} stays a black box")
    if empty:
        sys.exit(f"merge: no layout for {', '.join(sorted(empty))}")

    layout.write(args.out)
    print(f"merge: wrote {args.out}, top cell {top.name}")


if __name__ == "__main__":
    main()
