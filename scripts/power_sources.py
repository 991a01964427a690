#!/usr/bin/env python3
import argparse
import re
import sys


def strap_centres(def_text, net, layer):
    """x of each strap of a supply pin, and the y range that they span, in um."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    pins = def_text[def_text.index("\nPINS"):def_text.index("END PINS")]
    match = re.search(rf"- {net} \+ NET {net} .*?;", pins, re.S)
    if not match:
        sys.exit(f"power_sources: no pin {net} in the DEF")
    block = match.group(0)
    x, y = (int(value) for value in re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block).groups())
    centres, bottom, top = [], None, None
    for found in re.finditer(rf"LAYER {layer} \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
        x1, y1, x2, y2 = (int(value) for value in found.groups())
        centres.append((x + (x1 + x2) / 2) / units)
        bottom = (y + y1) / units if bottom is None else max(bottom, (y + y1) / units)
        top = (y + y2) / units if top is None else min(top, (y + y2) / units)
    if not centres:
        sys.exit(f"power_sources: {net} has no pin shape on {layer}")
    return sorted(centres), bottom, top


def main():
    parser = argparse.ArgumentParser(description="Print the [power] feed points of sign-off for the block's straps.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--feeds", type=int, default=5, help="feed points along each strap")
    args = parser.parse_args()

    text = open(args.def_file).read()
    print("[power]")
    for net in ("VDD", "VSS"):
        centres, bottom, top = strap_centres(text, net, args.layer)
        heights = [bottom + (top - bottom) * (index + 0.5) / args.feeds for index in range(args.feeds)]
        points = [f'["{args.layer}", {x:.2f}, {y:.2f}]' for x in centres for y in heights]
        print(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            print("  " + ", ".join(points[start:start + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
