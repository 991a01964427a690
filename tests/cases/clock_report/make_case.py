#!/usr/bin/env python3
import argparse
import os
import re

TIGHT = {"skew": 1, "insertion": 1}   # ps, far below any built tree
TIGHT_SLEW = 1                         # ps, far below any clock edge
CLOCK_PATH_LIMIT = re.compile(r"^(\s*set_max_transition\s+-clock_path\s+)(\S+)(.*)$", re.M)


def tight_targets(settings, out):
    text = open(settings).read()
    match = re.search(r"^set clock_targets \{\n(.*?)^\}", text, re.M | re.S)
    if not match:
        raise SystemExit(f"make_case: no clock_targets block in {settings}")
    clocks = re.findall(r"^\s*(\S+)\s+\{", match.group(1), re.M)
    block = "".join(f"  {clock} {{skew {TIGHT['skew']} insertion {TIGHT['insertion']}}}\n" for clock in clocks)
    with open(os.path.join(out, "settings.tcl"), "w") as handle:
        handle.write(text[:match.start(1)] + block + text[match.end(1):])


def tight_limit(sdc, path):
    text = open(sdc).read()
    text, count = CLOCK_PATH_LIMIT.subn(rf"\g<1>{TIGHT_SLEW}\g<3>", text)
    if not count:
        clocks = list(re.finditer(r"^\s*create_clock\b.*$", text, re.M))
        if not clocks:
            raise SystemExit(f"make_case: no create_clock in {sdc}")
        end = clocks[-1].end()
        text = text[:end] + f"\nset_max_transition -clock_path {TIGHT_SLEW} [all_clocks]" + text[end:]
    with open(path, "w") as handle:
        handle.write(text)


def no_limit(sdc, path):
    text = CLOCK_PATH_LIMIT.sub("", open(sdc).read())
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Copy the flow's settings and constraints with clock limits "
                                                 "that no tree meets.")
    parser.add_argument("--settings", help="write settings.tcl with clock targets of 1 ps")
    parser.add_argument("--tight-sdc", help="copy this SDC to tight.NAME with a clock slew limit of 1 ps")
    parser.add_argument("--open-sdc", help="copy this SDC to open.NAME without a clock slew limit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    if args.settings:
        tight_targets(args.settings, args.out)
    # The session frees scan_en for an SDC whose name holds "shift", so a copy keeps the name of its mode
    if args.tight_sdc:
        tight_limit(args.tight_sdc, os.path.join(args.out, "tight." + os.path.basename(args.tight_sdc)))
    if args.open_sdc:
        no_limit(args.open_sdc, os.path.join(args.out, "open." + os.path.basename(args.open_sdc)))


if __name__ == "__main__":
    main()
