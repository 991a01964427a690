#!/usr/bin/env python3
import argparse
import os
import re
import sys

FLOP = re.compile(r"\b(SDFH\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one flop of a scan chain passed by.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the layout's scan chain report")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, default=10, help="the flop that is passed by, from the chain's start")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    first = None
    for line in open(args.chains):
        words = line.split()
        if words and words[0] == str(args.chain):
            first = words[3].replace("\\", "")
    if first is None:
        sys.exit(f"make_case: chain {args.chain} is not in {args.chains}")

    # CHAIN ORDER
    # Flop by flop from the chain's first, through the buffers and inverters between an output and the next
    # scan input
    text = open(args.netlist).read()
    flops = {}
    for match in FLOP.finditer(text):
        flops[match.group(2).lstrip("\\")] = (match, dict(PIN.findall(match.group(3))))
    drives = {}
    for match in re.finditer(r"\b(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", text, re.S):
        pins = dict(PIN.findall(match.group(3)))
        if match.group(1).startswith(("BUF", "HB", "INV")) and "A" in pins and "Y" in pins:
            drives.setdefault(pins["A"], []).append(pins["Y"])
    by_input = {pins.get("SI"): name for name, (_, pins) in flops.items()}
    chain = [first]
    while len(chain) < args.position + 2:
        front = [flops[chain[-1]][1]["QN"]]
        found = None
        while front and not found:
            found = next((by_input[net] for net in front if net in by_input), None)
            front = [output for net in front for output in drives.get(net, [])]
        if not found:
            sys.exit(f"make_case: the chain ends after {chain[-1]}")
        chain.append(found)

    # BYPASS
    skipped, following = chain[args.position], chain[args.position + 1]
    match, pins = flops[following]
    before = flops[chain[args.position - 1]][1]["QN"]
    statement = re.sub(r"\.SI\(\s*(\\\S+|[^()\s]+)\s*\)", lambda _: f".SI({before} )", match.group(0), count=1)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "broken.v"), "w") as out:
        out.write(text[:match.start()] + statement + text[match.end():])
    print(f"make_case: chain {args.chain} passes by {skipped}: {following} now takes its scan input from {before}")


if __name__ == "__main__":
    main()
