#!/usr/bin/env python3
import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the enable of one clock gate tied.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gate", required=True, help="the gate instance, such as u_csr.u_drop_gate")
    parser.add_argument("--held", choices=("open", "shut"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    name = re.escape(f"{args.gate}.u_icg")
    instance = re.compile(r"\bICG\w+\s+\\" + name + r"\s*\((.*?)\)\s*;", re.S)
    found = list(instance.finditer(text))
    if len(found) != 1:
        sys.exit(f"make_case: {len(found)} gate cells of {args.gate} in {args.netlist}")
    match = found[0]
    tie = "1'b1" if args.held == "open" else "1'b0"
    statement, count = re.subn(r"\.ENA\(\s*(\\\S+|[^()\s]+)\s*\)", f".ENA({tie})", match.group(0), count=1)
    if count != 1:
        sys.exit(f"make_case: the gate cell of {args.gate} has no enable connection")
    os.makedirs(args.out, exist_ok=True)
    path = os.path.join(args.out, f"{args.held}_gate.v")
    with open(path, "w") as out:
        out.write(text[:match.start()] + statement + text[match.end():])
    print(f"make_case: {args.gate} is held {args.held} in {path}")


if __name__ == "__main__":
    main()
