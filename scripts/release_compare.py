#!/usr/bin/env python3
"""Compare two releases of one grade: outline, rows and their fill, wire length, clock, power, drop, cells and
the layout stages' times, from each one's final DEF, sign-off report and own-check logs. Writes an RST table."""
import argparse
import json
import os
import re
import sys

STAGES = ["floorplan", "power", "place", "cts", "groute", "route", "eco", "finish"]


class Missing(Exception):
    pass


def read(path):
    if not os.path.exists(path):
        raise Missing(f"no {path}")
    return open(path).read()


def rows_area(def_text):
    """Row area in um2 from the DEF's ROW statements and the site of 0.054 x 0.27 um."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    total = 0.0
    for match in re.finditer(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", def_text, re.M):
        count, lines, step_x, _ = (int(v) for v in match.groups())
        total += count * lines * step_x / units * 0.27
    if not total:
        raise Missing("no ROW statements")
    return total


def clock_line(text, clock, corner="SS"):
    match = re.search(rf"^\s+{clock}\s+{corner}\s+func\s+\d+\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s", text, re.M)
    if not match:
        raise Missing(f"no {clock} {corner} func line in the clock report")
    return [float(v) for v in match.groups()]


def slew_line(text, clock, corner="SS"):
    match = re.search(rf"^\s+{clock}\s+{corner}\s+func\s+\d+\s+\d+\s+\d+\s+\d+\s+([\d.]+)\s+(\d+)", text, re.M)
    if not match:
        raise Missing(f"no {clock} {corner} func slew line in the clock report")
    return float(match.group(1)), int(match.group(2))


def stage_times(logs):
    """Seconds of each layout stage, from the stages' log times in turn (the first from the synthesis log)."""
    times = {}
    previous = None
    for stage in ["synth"] + STAGES:
        path = os.path.join(logs, f"{stage}.log") if stage != "synth" else os.path.join(logs, "..", "..", "synth", "synth.log")
        if not os.path.exists(path):
            continue
        stamp = os.path.getmtime(path)
        if previous is not None and stage != "synth":
            times[stage] = stamp - previous
        previous = stamp
    return times


def figures(args_dir, times_dir):
    report = json.loads(read(os.path.join(args_dir, "signoff", "full", "report.json")))
    f = report["figures"]
    def_text = read(os.path.join(args_dir, "layout", "6_final.def"))
    clock = read(os.path.join(args_dir, "checks", "clock_report.log"))
    idle = read(os.path.join(args_dir, "checks", "idle_ratio.log"))
    census = read(os.path.join(args_dir, "checks", "census.log"))
    earliest, latest, skew = clock_line(clock, "clk")
    slew, limit = slew_line(clock, "clk")
    idle_tt = re.search(r"PASS idle_ratio: .*? ([\d.]+)% of their full-load power when idle at TT", idle)
    slvt = re.search(r"census: SLVT (\d+) of (\d+) logic instances, ([\d.]+)%", census)
    if not idle_tt or not slvt:
        raise Missing("no idle ratio or SLVT line")
    rows = rows_area(def_text)
    row = {
        "verdict": report["verdict"] if isinstance(report["verdict"], str) else str(report["verdict"]),
        "die": f"{f['die_width_um']:.3f} x {f['die_height_um']:.3f} um, {f['die_area_um2']:,.0f} um2",
        "core": f"{f['core_width_um']:.3f} x {f['core_height_um']:.3f} um, {f['core_area_um2']:,.0f} um2",
        "rows": f"{rows:,.0f} um2",
        "fill": f"{100 * f['cell_area_um2'] / rows:.1f}% ({f['cell_area_um2']:,.0f} um2 of cells)",
        "utilization": f"{f['utilisation_pct']:.1f}%",
        "wire": f"{f['wire_length_um']:,.0f} um, {f['vias']:,} vias",
        "setup": f"{1000 * f['setup_slack_func_SS_ns']:+.1f} ps",
        "hold": f"{1000 * min(f['hold_slack_func_FF_ns'], f['hold_slack_shift_FF_ns']):+.1f} ps",
        "clock": f"{skew:.1f} ps skew, {latest:.1f} ps insertion, {slew:.1f} ps slew (limit {limit})",
        "power": f"{f['power_mw']:.1f} mW, macros {f['macro_power_mw']:.1f} mW",
        "idle": f"{idle_tt.group(1)}%",
        "drop": f"{f['ir_drop_pct']:.2f}%",
        "slvt": f"{slvt.group(3)}% ({slvt.group(1)} of {slvt.group(2)})",
        "cells": f"{f['synth_cells']:,} after synthesis, {f['placed_cells']:,} placed",
    }
    times = stage_times(os.path.join(times_dir, "layout", "logs"))
    row["times"] = ", ".join(f"{stage} {seconds:.0f}" for stage, seconds in times.items()) + " s" if times else "not recorded"
    return row


LABELS = [("die", "Die"), ("core", "Core"), ("rows", "Rows"), ("fill", "Fill of the rows, routed"),
          ("utilization", "Core used, routed (sign-off)"), ("wire", "Wire length"),
          ("setup", "Setup, func SS"), ("hold", "Hold, FF (worst of both modes)"),
          ("clock", "clk at SS (own clock report)"), ("power", "Power at TT, workload"),
          ("idle", "Idle ratio at TT"), ("drop", "Static drop"), ("slvt", "SLVT share"), ("cells", "Cells"),
          ("times", "Layout stages")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="the older release's build folder of the grade")
    parser.add_argument("--old-times", help="the folder whose layout logs time the older release's stages")
    parser.add_argument("--new", required=True, help="the newer release's build folder of the grade")
    parser.add_argument("--labels", default="release 1.3,release 2.0")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        old = figures(args.old, args.old_times or args.old)
        new = figures(args.new, args.new)
    except (Missing, KeyError, ValueError) as error:
        print(f"release_compare: FAIL: could not read a figure: {error}")
        return 1
    names = args.labels.split(",")
    width = [32, 82, 82]
    rule = "  ".join("=" * w for w in width)
    lines = [f"Generated by scripts/release_compare.py from {args.old} and {args.new}", "", rule,
             "  ".join(text.ljust(w) for text, w in zip(["Figure"] + names, width)), rule]
    for key, label in LABELS:
        lines.append("  ".join(text.ljust(w) for text, w in zip([label, old[key], new[key]], width)))
    lines.append(rule)
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
