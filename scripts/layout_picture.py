#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Layers drawn, bottom first: (GDS layer, datatype, colour, dither pattern)
LAYERS = [
    (20, 0, 0xc8c8c8, 0),    # M2, which shows where the rows are full
    (50, 0, 0x3070e0, 0),    # M5
    (60, 0, 0xe04848, 0),    # M6
    (70, 0, 0x30a030, 0),    # M7
]
OUTLINE = (235, 0)           # die and macro outlines
MARKS = (235, 7)


def main():
    parser = argparse.ArgumentParser(description="Draw a small picture of a GDS layout for the documents.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--outline", default="", help="regular expression of cells drawn as outlines")
    parser.add_argument("--lef", default="", help="LEF that gives the sizes of those cells")
    args = parser.parse_args()

    view = lay.LayoutView()
    for key, value in {"background-color": "#ffffff", "grid-visible": "false", "text-visible": "false"}.items():
        view.set_config(key, value)
    view.load_layout(args.gds, True)
    layout = view.active_cellview().layout()
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"layout_picture: {len(top)} top cells in {args.gds}")
    top = top[0]

    # Cells without a layout of their own, such as the register files, get their outline drawn
    sizes = {}
    if args.lef:
        text = open(args.lef).read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    marks = layout.layer(*MARKS)
    marked = 0
    if args.outline:
        pattern = re.compile(args.outline)
        for instance in top.each_inst():
            if pattern.fullmatch(instance.cell.name):
                if instance.cell.name not in sizes:
                    sys.exit(f"layout_picture: no size for {instance.cell.name} (--lef)")
                box = db.DBox(0, 0, *sizes[instance.cell.name]).transformed(instance.dcplx_trans)
                top.shapes(marks).insert(box)
                marked += 1

    view.max_hier()
    view.clear_layers()
    for number, datatype, colour, dither in LAYERS:
        properties = lay.LayerProperties()
        properties.source = f"{number}/{datatype}"
        properties.fill_color = properties.frame_color = colour
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    for (number, datatype), dither in ((OUTLINE, 1), (MARKS, 2)):
        properties = lay.LayerProperties()
        properties.source = f"{number}/{datatype}"
        properties.fill_color = 0xf0e070
        properties.frame_color = 0x202020
        properties.dither_pattern = dither
        properties.width = 2
        view.insert_layer(view.end_layers(), properties)

    view.zoom_fit()
    box = top.dbbox()
    height = int(round(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)
    print(f"layout_picture: {args.out}, {args.width} x {height} pixels, {os.path.getsize(args.out)} bytes, "
          f"{marked} outlines")


if __name__ == "__main__":
    main()
