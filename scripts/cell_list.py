#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")

# Flops without a scan twin of the same edge, and one with asynchronous set and clear
NO_SCAN_TWIN = ("DFFHQx4_", "DFFLQx4_", "DFFASRHQNx1_")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_cells(path):
    """Yield (name, kind) for each cell, kind being sequential or combinational."""
    text = read_text(path)
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        sequential = re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) or \
            "clock_gating_integrated_cell" in body
        yield name, "sequential" if sequential else "combinational"


def lef_macros(path):
    """Yield (name, class) for each macro of a cell LEF."""
    name = None
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 2 and words[0] == "CLASS":
            yield name, " ".join(words[1:]).rstrip(" ;")
            name = None


def flavour_of(name):
    tag = name.rsplit("_", 1)[-1]
    return FLAVOURS.get(tag)


def main():
    parser = argparse.ArgumentParser(description="Write the approved cell list and the dont-use list of the ASAP7 kit.")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--out", default="build/cells")
    args = parser.parse_args()

    # KIT CELLS
    cells = {}
    for group in GROUPS:
        for tag, flavour in FLAVOURS.items():
            found = glob.glob(os.path.join(args.platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
            if len(found) != 1:
                sys.exit(f"cell_list: expected one SS library of {group} {flavour}, found {found}")
            for name, kind in liberty_cells(found[0]):
                cells[name] = kind
    for tag in FLAVOURS:
        lef = os.path.join(args.platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef")
        if not os.path.exists(lef):
            sys.exit(f"cell_list: missing {lef}")
        for name, lef_class in lef_macros(lef):
            if name not in cells:
                if not lef_class.startswith("CORE"):
                    sys.exit(f"cell_list: {name} has no Liberty view and class {lef_class}")
                cells[name] = "physical"
    if len(cells) < 800:
        sys.exit(f"cell_list: only {len(cells)} cells read from {args.platform}")

    # YIELD RULES
    approved = []
    for name, kind in sorted(cells.items()):
        if "xp33" in name:
            continue
        if flavour_of(name) == "SLVT" and kind == "sequential":
            continue
        approved.append(name)

    # IMPLEMENTATION RULES
    # Registers and gates are LVT only, logic LVT and RVT, and SLVT logic stays free for repair under its cap.
    usable = []
    for name in approved:
        kind = cells[name]
        flavour = flavour_of(name)
        if flavour == "SRAM":
            continue
        if kind == "sequential" and flavour != "LVT":
            continue
        if kind == "physical" and flavour != "LVT":
            continue
        if name.startswith(NO_SCAN_TWIN):
            continue
        usable.append(name)
    dont_use = sorted(set(cells) - set(usable))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "approved.txt"), "w") as handle:
        handle.writelines(f"{name} {cells[name]} {flavour_of(name)}\n" for name in approved)
    with open(os.path.join(args.out, "dont_use.txt"), "w") as handle:
        handle.writelines(f"{name}\n" for name in dont_use)
    print(f"cell_list: {len(cells)} kit cells, {len(approved)} approved, {len(usable)} usable, "
          f"{len(dont_use)} dont-use")


if __name__ == "__main__":
    main()
