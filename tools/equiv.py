#!/usr/bin/env python3
import argparse
import os
import re
import shutil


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


def main():
    parser = argparse.ArgumentParser(description="Lay out the inputs and the job of an equivalence check.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--stages", required=True, help="the synthesis stages and hints")
    parser.add_argument("--out", required=True, help="the check's folder, with the reference in out/in")
    parser.add_argument("--wall", type=int, default=3600)
    args = parser.parse_args()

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
threads: 8
budget_wall_s: {args.wall}
"""
    with open(os.path.join(args.out, "job.yaml"), "w") as handle:
        handle.write(job)


if __name__ == "__main__":
    main()
