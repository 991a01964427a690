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
# Instances picked by name from the DEF, such as an ECO's cells, as squares on layers of their own
PICKED_LAYER = 236
PICKED_COLOURS = [0xd020d0, 0x00a0c0, 0xff8000]
PICKED_SIZE = 1.6            # um


def main():
    parser = argparse.ArgumentParser(description="Draw a small picture of a GDS layout for the documents.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--outline", default="", help="regular expression of cells drawn as outlines")
    parser.add_argument("--lef", default="", help="LEF that gives the sizes of those cells")
    parser.add_argument("--def", dest="def_file", help="DEF whose instances --pick finds by name")
    parser.add_argument("--pick", action="append", default=[],
                        help="regular expression of instance names in the DEF, drawn as squares in a colour of its own")
    args = parser.parse_args()
    if args.pick and not args.def_file:
        parser.error("--pick needs --def")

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

    picked = []
    if args.pick:
        text = open(args.def_file).read()
        units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
        places = re.findall(r"-\s+(\S+)\s+\S+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components)
        for index, expression in enumerate(args.pick):
            pattern = re.compile(expression)
            layer = layout.layer(PICKED_LAYER, index)
            count = 0
            for name, x, y in places:
                if pattern.fullmatch(name.replace("\\", "")):
                    corner = db.DPoint(float(x) / units, float(y) / units)
                    top.shapes(layer).insert(db.DBox(corner, corner + db.DVector(PICKED_SIZE, PICKED_SIZE)))
                    count += 1
            if not count:
                sys.exit(f"layout_picture: no instance of {args.def_file} matches {expression}")
            picked.append(f"{count} {expression}")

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

    for index in range(len(args.pick)):
        properties = lay.LayerProperties()
        properties.source = f"{PICKED_LAYER}/{index}"
        properties.fill_color = properties.frame_color = PICKED_COLOURS[index % len(PICKED_COLOURS)]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)

    view.zoom_fit()
    box = top.dbbox()
    height = int(round(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)
    print(f"layout_picture: {args.out}, {args.width} x {height} pixels, {os.path.getsize(args.out)} bytes, "
          f"{marked} outlines" + "".join(f", {text}" for text in picked))


if __name__ == "__main__":
    main()
