#!/usr/bin/env python3
import argparse
import os
import re

TIGHT = {"skew": 1, "insertion": 1}   # ps, far below any built tree


def main():
    parser = argparse.ArgumentParser(description="Copy the flow's settings with clock targets that no tree meets.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = open(args.settings).read()
    match = re.search(r"^set clock_targets \{\n(.*?)^\}", text, re.M | re.S)
    if not match:
        raise SystemExit(f"make_case: no clock_targets block in {args.settings}")
    clocks = re.findall(r"^\s*(\S+)\s+\{", match.group(1), re.M)
    block = "".join(f"  {clock} {{skew {TIGHT['skew']} insertion {TIGHT['insertion']}}}\n" for clock in clocks)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "settings.tcl"), "w") as out:
        out.write(text[:match.start(1)] + block + text[match.end(1):])


if __name__ == "__main__":
    main()
