#!/usr/bin/env python3
"""DEF to GDS merge"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--map", dest="map_file", required=True)
    parser.add_argument("--empty", default="", help="pattern of cells that may stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the routed DEF, with every macro left to the kit's GDS
    config = db.LEFDEFReaderConfiguration()
    config.map_file = args.map_file
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    print(f"gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Fill the macro cells from the kit's GDS
    for gds in args.gds:
        print(f"gds: merging {gds}")
        layout.read(gds)

    # Refuse a cell that no GDS filled
    allowed = re.compile(args.empty) if args.empty else None
    used = set(top.called_cells())
    empty = []
    for index in used:
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            if not (allowed and allowed.fullmatch(cell.name)):
                empty.append(cell.name)
    if empty:
        print(f"gds: FAIL {len(empty)} cells have no layout, first {sorted(empty)[0]}")
        return 1

    # Drop the kit cells that the block does not use
    for index in [cell.cell_index() for cell in layout.top_cells()]:
        if index != top.cell_index():
            layout.delete_cell_rec(index)

    # Write without time stamps
    # The writer stamps the library and every cell with the time of writing
    # unless told not to, so two writes of one layout would differ.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.gds2_libname = top.name
    layout.write(args.out, save)
    print(f"gds: wrote {args.out} with top cell {top.name} and {len(used)} cells below it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
