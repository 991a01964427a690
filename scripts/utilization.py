#!/usr/bin/env python3
import argparse
import gzip
import re
import sys


class Unmeasured(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_target(path):
    with open(path) as handle:
        match = re.search(r"^set core_utilization\s+([0-9.]+)", handle.read(), re.M)
    if not match:
        raise Unmeasured(f"{path} sets no core_utilization")
    return float(match.group(1))


def read_lefs(paths):
    """Size and class of every macro, and the size of every site."""
    masters = {}
    sites = {}
    for path in paths:
        kind = name = None
        with open_text(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1 and name is None:
                    kind, name = words[0], words[1]
                    if kind == "MACRO":
                        masters[name] = {"class": "", "size": None}
                elif name and words[0] == "END" and words[1:2] == [name]:
                    kind = name = None
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        masters[name]["size"] = size
                    else:
                        sites[name] = size
                elif kind == "MACRO" and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:])
    return masters, sites


def read_def(path):
    """Units, rows and components of a DEF file."""
    design = {"rows": [], "components": []}
    declared = None
    in_components = False
    statement = []
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not in_components:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "ROW":
                    if len(words) < 11 or words[6] != "DO" or words[8] != "BY":
                        raise Unmeasured(f"{path}:{number}: unparsed row: {line.strip()}")
                    design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                           "columns": int(words[7]), "lines": int(words[9]),
                                           "step": (int(words[11]), int(words[12])) if "STEP" in words else (0, 0)})
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                in_components = False
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            words, statement = statement, []
            if words[0] != "-" or len(words) < 4:
                raise Unmeasured(f"{path}:{number}: unparsed component: {' '.join(words)}")
            status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), None)
            design["components"].append({"name": words[1], "master": words[2], "status": status})
    if in_components or statement:
        raise Unmeasured(f"{path}: the COMPONENTS section does not end")
    if declared is None:
        raise Unmeasured(f"{path}: no COMPONENTS section")
    if declared != len(design["components"]):
        raise Unmeasured(f"{path}: {declared} components declared, {len(design['components'])} read")
    if "dbu" not in design:
        raise Unmeasured(f"{path}: no UNITS line")
    return design


def group_of(name, lef_class):
    if lef_class.startswith("BLOCK"):
        return "macros"
    if name.startswith("TAPCELL") or lef_class == "CORE WELLTAP":
        return "taps"
    if name.startswith("DECAP"):
        return "decaps"
    if name.startswith("FILLER") or lef_class == "CORE SPACER":
        return "fillers"
    return "cells"


def measure(args):
    target = read_target(args.settings)
    masters, sites = read_lefs(args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]

    # CORE
    if not design["rows"]:
        raise Unmeasured(f"{args.def_file}: no rows")
    boxes = []
    for row in design["rows"]:
        if row["site"] not in sites:
            raise Unmeasured(f"no LEF gives the site {row['site']}")
        width, height = (round(value * dbu) for value in sites[row["site"]])
        step_x, step_y = row["step"]
        boxes.append((row["x"], row["y"], row["x"] + (row["columns"] - 1) * step_x + width,
                      row["y"] + (row["lines"] - 1) * step_y + height))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    if core_area <= 0:
        raise Unmeasured("the rows span no area")

    # INSTANCES
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "decaps": 0.0, "fillers": 0.0}
    counts = dict.fromkeys(areas, 0)
    missing = set()
    unplaced = []
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            missing.add(component["master"])
            continue
        if component["status"] not in ("PLACED", "FIXED", "COVER"):
            unplaced.append(component["name"])
        group = group_of(component["master"], master["class"])
        areas[group] += master["size"][0] * master["size"][1]
        counts[group] += 1
    if missing:
        raise Unmeasured(f"no LEF gives the size of {len(missing)} masters: {', '.join(sorted(missing)[:5])}")
    if unplaced:
        raise Unmeasured(f"{len(unplaced)} instances are not placed, the first {unplaced[0]}")
    if not counts["cells"]:
        raise Unmeasured(f"{args.def_file}: no standard cells")

    used = areas["cells"] + areas["taps"] + areas["macros"]
    utilization = used / core_area
    print(f"utilization: {args.def_file}")
    print(f"  core {(core[2] - core[0]) / dbu:.3f} x {(core[3] - core[1]) / dbu:.3f} um, {core_area:.1f} um2")
    print(f"  {'group':<8} {'instances':>9} {'area um2':>10} {'of core':>8}")
    for group in ("cells", "taps", "macros", "decaps", "fillers"):
        print(f"  {group:<8} {counts[group]:>9} {areas[group]:>10.1f} {100 * areas[group] / core_area:>7.1f}%")
    print(f"  decap and filler cells fill what is left, so they are not counted as used")
    print(f"utilization: {100 * utilization:.1f}% (cells, taps and macros), floorplan target {100 * target:.0f}%, "
          f"{100 * (utilization - target):+.1f} points")


def main():
    parser = argparse.ArgumentParser(description="Utilization of a placed or routed layout against the floorplan target.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--settings", required=True, help="the flow's settings, for core_utilization")
    args = parser.parse_args()
    try:
        measure(args)
    except (Unmeasured, OSError, ValueError, IndexError) as error:
        print(f"FAIL utilization: could not measure: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
