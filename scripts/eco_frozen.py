#!/usr/bin/env python3
"""Write the part of the ECO configuration's [frozen] table that follows the ECO stage: the frozen cells that
the patch swept, under except with the reason."""
import argparse
import os


def toml_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--swept", required=True, help="the ECO stage's list of swept cells, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = ["# Written by scripts/eco_frozen.py from the ECO stage's list of swept cells"]
    if os.path.exists(args.swept):
        with open(args.swept) as handle:
            names = sorted({line.strip() for line in handle if line.strip()})
        lines.append("[frozen]")
        if names:
            lines.append("except = [")
            lines.extend(f"  {toml_string(name)}," for name in names)
            lines.append("]")
            lines.append('reason = "gates of the old response cones that drive nothing once the patch feeds the '
                         'changed registers, swept by the ECO stage"')
        print(f"eco_frozen: {args.out}, {len(names)} swept cells excepted")
    else:
        lines.append("# The ECO stage has not run, so no cell is excepted")
        print(f"eco_frozen: {args.out}, no ECO stage yet, nothing excepted")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
