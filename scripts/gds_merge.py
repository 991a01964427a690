#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

PIN_DATATYPE = 251   # the platform's layer map puts DEF pins on METAL.PIN
DRAWN = 0


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", required=True, help="technology LEF first, then the cells and macros")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--cells", required=True, help="GDS files with the cells' layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF WITH PLACEHOLDER CELLS
    # The technology file names its LEF relative to the DEF's folder, so the LEFs are given here in full, or the
    # vias of the technology would be lost with a warning only.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lefs.split()
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_merge: the DEF gave {len(tops)} top cells")
    top = tops[0]

    # CELL LAYOUTS
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in args.cells.split():
        layout.read(path, merge)
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.bbox().empty():
            if allowed and allowed.fullmatch(cell.name):
                cell.ghost_cell = False
            else:
                empty.append(cell.name)
    if empty:
        sys.exit(f"gds_merge: no layout for {len(empty)} cells: {', '.join(sorted(empty)[:10])}")

    # PINS
    # The ports are copied from the pin purpose to drawn metal, so that a wire from outside meets real metal.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = layout.layer(info.layer, DRAWN)
        for shape in top.shapes(index).each():
            top.shapes(drawn).insert(shape)
            copied += 1

    layout.write(args.out)
    print(f"gds_merge: {top.name} with {len(list(top.each_inst()))} instances, {copied} pin shapes, "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
