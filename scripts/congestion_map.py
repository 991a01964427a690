#!/usr/bin/env python3
"""Draw the global route's congestion table as a PNG and report its tightest gcells, overall, in the macro
channels and over the macro pin columns."""
import argparse
import re
import struct
import sys
import zlib


def read_table(path):
    cells = []
    with open(path) as handle:
        header = handle.readline()
        if not header.startswith("x0,y0,x1,y1"):
            sys.exit(f"congestion_map: {path} is no heat-map table")
        for line in handle:
            x0, y0, x1, y1, value = (float(word) for word in line.split(","))
            cells.append((x0, y0, x1, y1, value))
    if not cells:
        sys.exit(f"congestion_map: {path} holds no gcell")
    return cells


def read_def(path):
    """Die box, and the box and orientation of each macro (class BLOCK masters named by --macro)."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    numbers = [int(n) for n in re.search(r"DIEAREA (.*?);", text).group(1).replace("(", " ").replace(")", " ").split()]
    die = (min(numbers[0::2]) / units, min(numbers[1::2]) / units, max(numbers[0::2]) / units, max(numbers[1::2]) / units)
    return text, units, die


def macros(text, units, master, size):
    found = []
    for match in re.finditer(rf"- (\S+) {master} \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;", text):
        x, y = int(match.group(2)) / units, int(match.group(3)) / units
        found.append((match.group(1), x, y, x + size[0], y + size[1], match.group(4)))
    return found


def colour(value):
    """Black at 0, through blue and green to yellow at 80%, orange at 100%, red above."""
    stops = [(0, (0, 0, 0)), (20, (20, 40, 160)), (50, (30, 160, 60)), (80, (230, 220, 40)), (100, (250, 130, 20)),
             (120, (220, 20, 20))]
    if value >= stops[-1][0]:
        return stops[-1][1]
    for (v0, c0), (v1, c1) in zip(stops, stops[1:]):
        if value <= v1:
            t = (value - v0) / (v1 - v0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[0][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)) +
                  chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="the heat map's table (x0,y0,x1,y1,value %%)")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", required=True, help="the macros' master")
    parser.add_argument("--macro-size", required=True, help="W,H in um")
    parser.add_argument("--pin-column", type=float, default=1.2, help="um beside a macro's pin edge")
    parser.add_argument("--band", type=float, default=3.0, help="um above the macro row counted as its mouth")
    parser.add_argument("--out", required=True, help="the picture")
    parser.add_argument("--scale", type=float, default=5.0, help="pixels a um")
    args = parser.parse_args()

    cells = read_table(args.table)
    text, units, die = read_def(args.def_file)
    size = tuple(float(v) for v in args.macro_size.split(","))
    blocks = macros(text, units, args.macro, size)
    if not blocks:
        sys.exit(f"congestion_map: no {args.macro} in {args.def_file}")
    top = max(block[4] for block in blocks)
    east = max(block[3] for block in blocks)
    # Channels: the gaps between macros along the row, below the macro tops
    edges = sorted((block[1], block[3]) for block in blocks)
    channels = [(a[1], b[0]) for a, b in zip(edges, edges[1:]) if b[0] - a[1] > 0.5]
    # Pin columns: the strip beside each macro's pin edge (the edge facing a channel); R0 (N) has its pins west
    columns = []
    for name, x0, y0, x1, y1, orient in blocks:
        west = orient == "N"
        columns.append((x0 - args.pin_column, x0) if west else (x1, x1 + args.pin_column))

    def inside(cell, spans):
        """A gcell wholly within one of the spans, below the macros' tops."""
        x0, y0, x1, y1, _ = cell
        return y1 <= top and any(x0 >= a - 1e-6 and x1 <= b + 1e-6 for a, b in spans)

    # The band above the macro row, from its top up through the halo and one more gcell row
    band = [cell for cell in cells if top <= cell[1] < top + args.band and cell[2] <= east]

    worst = max(cells, key=lambda cell: cell[4])
    over = sum(1 for cell in cells if cell[4] > 100)
    channel_cells = [cell for cell in cells if inside(cell, channels)]
    column_cells = [cell for cell in cells if inside(cell, columns)]
    def describe(cell):
        return f"{cell[4]:.0f}% at ({cell[0]:.1f}, {cell[1]:.1f}) to ({cell[2]:.1f}, {cell[3]:.1f}) um"
    print(f"congestion_map: {args.table}, {len(cells)} gcells")
    print(f"tightest gcell: {describe(worst)}; {over} gcells above 100% ({100 * over / len(cells):.2f}%)")
    if channel_cells:
        print(f"tightest in the {len(channels)} macro channels: {describe(max(channel_cells, key=lambda c: c[4]))}")
    if band:
        print(f"tightest in the {args.band:.1f} um above the macro row: {describe(max(band, key=lambda c: c[4]))}")
    if column_cells:
        print(f"tightest beside the macro pin columns: {describe(max(column_cells, key=lambda c: c[4]))}")

    width = int((die[2] - die[0]) * args.scale)
    height = int((die[3] - die[1]) * args.scale)
    pixels = [[(0, 0, 0)] * width for _ in range(height)]
    for x0, y0, x1, y1, value in cells:
        rgb = colour(value)
        for py in range(max(0, int(y0 * args.scale)), min(height, int(y1 * args.scale))):
            row = pixels[height - 1 - py]
            for px in range(max(0, int(x0 * args.scale)), min(width, int(x1 * args.scale))):
                row[px] = rgb
    for name, x0, y0, x1, y1, orient in blocks:
        for px in range(int(x0 * args.scale), min(width, int(x1 * args.scale))):
            for py in (int(y0 * args.scale), int(y1 * args.scale) - 1):
                if 0 <= py < height:
                    pixels[height - 1 - py][px] = (255, 255, 255)
        for py in range(int(y0 * args.scale), min(height, int(y1 * args.scale))):
            for px in (int(x0 * args.scale), int(x1 * args.scale) - 1):
                if 0 <= px < width:
                    pixels[height - 1 - py][px] = (255, 255, 255)
    write_png(args.out, width, height, pixels)
    print(f"congestion_map: {args.out}, {width} x {height} pixels; black 0%, blue 20%, green 50%, yellow 80%, "
          f"orange 100%, red 120% and more; macros outlined in white")
    return 0


if __name__ == "__main__":
    sys.exit(main())
