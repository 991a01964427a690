#!/usr/bin/env python3
"""List the DRC windows that an ECO changed: those that hold a cell that the frozen layout lacks, or a wire or
via of a net whose routing differs from the frozen layout's. With --drawn, also which of them the given DRC runs
checked, from the cells in their window clips. The die is cut into equal windows of at most --window um a side."""
import argparse
import glob
import math
import re
import sys

CELL_LAYERS = (1, 2, 7)     # well, active and poly of the kit's GDS layer map
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def sections(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)",
                                                        text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    cells = {}
    for name, x, y in re.findall(r"\n\s*-\s+(\S+)\s+\S+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 components):
        cells[name] = (float(x) / units, float(y) / units)
    nets_text = text[text.index("\nNETS"):text.index("\nEND NETS")]
    nets = {}
    for chunk in re.split(r"\n\s*-\s", nets_text)[1:]:
        name = chunk.split(None, 1)[0]
        routed = chunk.find("+ ROUTED")
        nets[name] = " ".join(chunk[routed:].split()) if routed >= 0 else ""
    return units, die, cells, nets


def route_points(routing, units):
    """Every point of the routing, in um, with the segments between them filled in at 1 um steps."""
    points = []
    for part in re.split(r"\bNEW\b|\+ ROUTED", routing):
        previous = None
        for x_text, y_text in POINT.findall(part):
            x = previous[0] if x_text == "*" else float(x_text) / units
            y = previous[1] if y_text == "*" else float(y_text) / units
            if previous is not None:
                steps = int(max(abs(x - previous[0]), abs(y - previous[1]))) + 1
                for step in range(1, steps):
                    points.append((previous[0] + (x - previous[0]) * step / steps,
                                   previous[1] + (y - previous[1]) * step / steps))
            points.append((x, y))
            previous = (x, y)
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="the frozen layout's final DEF")
    parser.add_argument("--eco", required=True, help="the ECO layout's final DEF")
    parser.add_argument("--window", type=float, default=10.0, help="window size in um")
    parser.add_argument("--drawn", action="append", default=[], help="a DRC run's folder with window*.gds clips")
    parser.add_argument("--out", required=True)
    parser.add_argument("--added", help="a file to list the cells that the frozen layout lacks, one a line")
    parser.add_argument("--macro-lef", help="LEF of the macros that the GDS holds as empty cells")
    args = parser.parse_args()

    units, die, frozen_cells, frozen_nets = sections(args.frozen)
    _, eco_die, eco_cells, eco_nets = sections(args.eco)
    if die != eco_die:
        sys.exit(f"eco_windows: the die differs ({die} against {eco_die})")
    columns = math.ceil((die[2] - die[0]) / args.window - 1e-6)
    rows = math.ceil((die[3] - die[1]) / args.window - 1e-6)
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows

    def window(x, y):
        column = min(columns - 1, max(0, int((x - die[0]) // width)))
        row = min(rows - 1, max(0, int((y - die[1]) // height)))
        return column, row

    changed = {}
    added = [name for name in eco_cells if name not in frozen_cells]
    moved = [name for name in eco_cells if name in frozen_cells and eco_cells[name] != frozen_cells[name]]
    if args.added:
        with open(args.added, "w") as handle:
            handle.write("".join(f"{name.replace(chr(92), '')}\n" for name in sorted(added)))
    for name in added + moved:
        changed.setdefault(window(*eco_cells[name]), set()).add("cell")
    rerouted = [name for name, routing in eco_nets.items() if routing and routing != frozen_nets.get(name)]
    for name in rerouted:
        for point in route_points(eco_nets[name], units):
            changed.setdefault(window(*point), set()).add("wire")

    # The register files are empty cells in the GDS, so no deck sees their metal: a window over one is never
    # counted as checked, and the router's own check of the final routing stands in for it
    over_macro = set()
    if args.macro_lef:
        sizes = {name: (float(width), float(height)) for name, width, height in
                 re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(args.macro_lef).read(), re.S)}
        text = open(args.eco).read()
        components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
        macros = 0
        for master, x, y, orient in re.findall(r"\n\s*-\s+\S+\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                               components):
            if master not in sizes:
                continue
            width, height = sizes[master] if orient in ("N", "S", "FN", "FS") else sizes[master][::-1]
            left, bottom = float(x) / units, float(y) / units
            first, last = window(left, bottom), window(left + width - 1e-6, bottom + height - 1e-6)
            for column in range(first[0], last[0] + 1):
                for row in range(first[1], last[1] + 1):
                    over_macro.add((column, row))
            macros += 1
        if not macros:
            sys.exit(f"eco_windows: no macro of {args.macro_lef} in {args.eco}")
    for key in changed:
        if key in over_macro:
            changed[key].add("macro")

    drawn = {}
    if args.drawn:
        import klayout.db as db
        for folder in args.drawn:
            clips = sorted(glob.glob(f"{folder}/window*.gds"))
            if not clips:
                sys.exit(f"eco_windows: {folder} holds no window clips")
            for clip in clips:
                # The clip holds the shapes that touch its window, cells whole, so the window is the one that
                # holds the middle of the cells' wells and diffusion
                layout = db.Layout()
                layout.read(clip)
                top = layout.top_cells()[0]
                box = db.DBox()
                for number in CELL_LAYERS:
                    index = layout.find_layer(number, 0)
                    if index is not None:
                        box += top.dbbox_per_layer(index)
                if box.empty():
                    sys.exit(f"eco_windows: {clip} holds no cell layers")
                drawn.setdefault(window(box.center().x, box.center().y), []).append(clip.split("/")[-1][:-4])

    lines = [f"# {columns} x {rows} windows of {args.window:g} um; {len(added)} cells added, {len(moved)} moved, "
             f"{len(rerouted)} nets with new routing",
             "# column row what checked_by"]
    for key in sorted(changed):
        lines.append(f"{key[0]} {key[1]} {','.join(sorted(changed[key]))} {','.join(drawn.get(key, ['-']))}")
    checked = sum(1 for key in changed if key in drawn and key not in over_macro)
    macro_windows = sum(1 for key in changed if key in over_macro)
    lines.append(f"# {len(changed)} of {columns * rows} windows changed, {checked} of them checked by "
                 f"{len(args.drawn)} DRC runs, which drew {len(drawn)} windows"
                 + (f"; {macro_windows} changed windows over a macro, none counted as checked" if args.macro_lef else ""))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[0][2:])
    print(lines[-1][2:])


if __name__ == "__main__":
    main()
