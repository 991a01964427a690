#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import sys

# Cells without function that the checker leaves out of the netlist
PHYSICAL_CELLS = re.compile(r"^\s*(FILLER\w*|TAPCELL\w*|DECAP\w*)\s", re.M)

# What a pass may assume. Anything else in the claim, a bound or a settle time say, fails the verdict.
ALLOWED_ASSUMPTIONS = (
    "inputs held at constants: scan_en=0",
    "the golden powers up in whatever state serves",
    "control_rule: off",
    "clock_gates: as_enables",
    "boxes, compared at their pins alone:",
    "instances dropped:",
)


def drop_output(text, port):
    """The netlist without one output port; its wires stay and lead nowhere."""
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        raise SystemExit(f"equiv: the netlist has no port {port}")
    ports.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text,
                          count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"equiv: no output declaration of {port}")
    return text


def write_job(args):
    inputs = os.path.join(args.out, "in")
    with open(args.netlist) as handle:
        text = drop_output(handle.read(), "scan_out")
    with open(os.path.join(inputs, "netlist.v"), "w") as handle:
        handle.write(text)
    for folder in ("stages", "hints"):
        source = os.path.join(args.stages, folder)
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(inputs, folder), dirs_exist_ok=True)

    libs = ", ".join(f"'{lib}'" for lib in args.libs.split())
    hints = ", ".join(f"'in/{folder}'" for folder in ("stages", "hints") if os.path.isdir(os.path.join(inputs, folder)))
    job = f"""input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libs}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'fab_clk']
control_rule: off
clock_gates: as_enables
constants: {{scan_en: 0}}
hints: [{hints}]
report_json: 'report.json'
log_file: 'eqcheck.detail.log'
threads: {args.threads}
budget_wall_s: {args.wall}
"""
    with open(os.path.join(args.out, "job.yaml"), "w") as handle:
        handle.write(job)
    return 0


def judge(report, netlist_text, status):
    """Faults of a finished run; an empty list is a full proof."""
    faults = []
    if status != 0:
        faults.append(f"the checker exited {status}")
    if report["verdict"] != "EQUIVALENT" or report["exit_code"] != 0 or report["end"] != "pass":
        faults.append(f"verdict {report['verdict']} ({report['end']}): {report['why'] or 'no reason given'}")

    designs = {design["role"]: design for design in report["designs"]}
    golden, candidate = designs["golden"], designs["candidate"]
    for design in (golden, candidate):
        points = design["compare_points"]
        for key in ("one_sided", "agreed_open", "open", "broken"):
            if points[key]:
                faults.append(f"{points[key]} compare points of the {design['role']} are {key.replace('_', ' ')}")
        for key, count in points["skipped"].items():
            if count:
                faults.append(f"{count} compare points of the {design['role']} skipped as {key.replace('_', ' ')}")
        if points["common"] != points["collected"]:
            faults.append(f"{points['collected'] - points['common']} compare points of the {design['role']} "
                          "have no partner")

    comparison = report["comparison"]
    if comparison["compare_points_compared"] != golden["compare_points"]["collected"]:
        faults.append(f"{comparison['compare_points_compared']} of {golden['compare_points']['collected']} "
                      "compare points compared")
    if comparison["differences_found"]:
        faults.append(f"{comparison['differences_found']} differences")

    counted = report["counted"]
    if counted["outputs_compared"] != golden["compare_points"]["top_outputs"]:
        faults.append(f"{counted['outputs_compared']} of {golden['compare_points']['top_outputs']} outputs compared")
    if counted["box_pins_compared"] != golden["compare_points"]["other"]:
        faults.append(f"{counted['box_pins_compared']} of {golden['compare_points']['other']} macro pins compared")
    physical = len(PHYSICAL_CELLS.findall(netlist_text))
    if counted["instances_dropped"] != [0, physical]:
        faults.append(f"instances left out {counted['instances_dropped']}, where the netlist has {physical} "
                      "fill, tap and decap cells and the reference none")

    for assumption in report["assumes"]:
        if not assumption.startswith(ALLOWED_ASSUMPTIONS):
            faults.append(f"the pass assumes more: {assumption}")
    return faults


def verdict(args):
    try:
        with open(os.path.join(args.out, "report.json")) as handle:
            report = json.load(handle)
        with open(os.path.join(args.out, "in", "netlist.v")) as handle:
            netlist_text = handle.read()
        faults = judge(report, netlist_text, args.status)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL equiv: unreadable result in {args.out}: {error!r}")
        return 1

    if faults:
        for fault in faults:
            print(f"FAIL equiv: {fault}")
        return 1
    counted = report["counted"]
    compared = report["comparison"]["compare_points_compared"]
    print(f"equiv: proved {counted['outputs_compared']} outputs and {counted['box_pins_compared']} macro pins, "
          f"{compared} of {compared} compare points, for every input sequence from any start state of the netlist")
    print(f"equiv: registers matched by behaviour ({counted['stores'][0]} in the RTL, {counted['stores'][1]} in "
          f"the netlist); {counted['instances_dropped'][1]} fill and tap cells left out; {report['resources']['wall_s']:.0f} s")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Lay out the job of an equivalence check, or judge its result.")
    steps = parser.add_subparsers(dest="step", required=True)

    job = steps.add_parser("job", help="the inputs and the job")
    job.add_argument("--top", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--libs", required=True)
    job.add_argument("--stages", required=True, help="the synthesis stages and hints")
    job.add_argument("--out", required=True, help="the check's folder, with the reference in out/in")
    job.add_argument("--threads", type=int, default=4)
    job.add_argument("--wall", type=int, default=3600)

    result = steps.add_parser("verdict", help="pass only on a full proof of every compare point")
    result.add_argument("--out", required=True, help="the check's folder")
    result.add_argument("--status", type=int, required=True, help="the checker's exit code")

    args = parser.parse_args()
    return write_job(args) if args.step == "job" else verdict(args)


if __name__ == "__main__":
    sys.exit(main())
