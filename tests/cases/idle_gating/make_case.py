#!/usr/bin/env python3
import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the enable of one root clock gate held high.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--unit", default="flowq", help="the unit whose root gate stays open")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    name = re.escape(f"u_clkctl.u_gate_{args.unit}.u_icg")
    instance = re.compile(r"\bICG\w+\s+\\?" + name + r"\s*\((.*?)\)\s*;", re.S)
    found = list(instance.finditer(text))
    if len(found) != 1:
        sys.exit(f"make_case: {len(found)} root gates of {args.unit} in {args.netlist}")
    match = found[0]
    statement, count = re.subn(r"\.ENA\(\s*(\\\S+|[^()\s]+)\s*\)", ".ENA(1'b1)", match.group(0), count=1)
    if count != 1:
        sys.exit(f"make_case: the root gate of {args.unit} has no enable connection")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "open_gate.v"), "w") as out:
        out.write(text[:match.start()] + statement + text[match.end():])
    print(f"make_case: the root gate of u_{args.unit} is held open in {args.out}/open_gate.v")


if __name__ == "__main__":
    main()
