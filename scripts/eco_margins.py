#!/usr/bin/env python3
"""Put the worst slack of each class of endpoint of the frozen and the ECO layout side by side, setup at SS and
hold at FF, and name each loss over the bound on a path that joins no cell of the ECO."""
import argparse
import sys


def read(path):
    classes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 5:
                sys.exit(f"eco_margins: {path}:{number}: unparsed line: {line.strip()}")
            classes[words[0]] = (float(words[1]), words[2] == "1", words[3], words[4])
    if not classes:
        sys.exit(f"eco_margins: {path} is empty")
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--side", nargs=3, action="append", required=True, metavar=("NAME", "FROZEN", "ECO"),
                        help="a check's name and the class files of both layouts")
    parser.add_argument("--bound", type=float, default=5.0, help="ps of loss that an untouched path may show")
    parser.add_argument("--names", default="frozen,ECO", help="the two layouts' names, as OLD,NEW")
    parser.add_argument("--plain", action="store_true",
                        help="two whole layouts, not an ECO: no touched marks and no bound on losses")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    old_name, new_name = args.names.split(",")

    lines = []
    flagged = []
    for name, frozen_path, eco_path in args.side:
        frozen = read(frozen_path)
        eco = read(eco_path)
        lines.append(f"{name}: worst slack in ps by class, {old_name} and {new_name} layout")
        lines.append(f"  {'class':<9}{old_name[:8]:>9}{new_name[:8]:>9}{'change':>9}  path of the {new_name} layout")
        for key in sorted(set(frozen) | set(eco)):
            before = frozen.get(key)
            after = eco.get(key)
            if after is None:
                lines.append(f"  {key:<9}{before[0]:>9.1f}{'-':>9}{'':>9}  no path in the {new_name} layout")
                continue
            change = "" if before is None else f"{after[0] - before[0]:+.1f}"
            mark = "" if args.plain else ("touched: " if after[1] else "untouched: ")
            lines.append(f"  {key:<9}{'-' if before is None else f'{before[0]:.1f}':>9}{after[0]:>9.1f}{change:>9}  "
                         f"{mark}{after[2]} to {after[3]}")
            if not args.plain and before is not None and not after[1] and before[0] - after[0] > args.bound:
                flagged.append(f"{name} {key}: {before[0] - after[0]:.1f} ps lost on an untouched path "
                               f"({after[2]} to {after[3]})")
        lines.append("")
    lines.extend(f"EXPLAIN {text}" for text in flagged)
    if not args.plain:
        lines.append(f"eco_margins: {len(flagged)} losses over {args.bound:g} ps on untouched paths")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
