#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

from scan_flush import Failed, expand, prepare_models, run

TOP = "tb_idle_gating"
CHECKER = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tb", "idle_gating.sv")
COUNT = re.compile(r"^IDLE GATING (before|idle stretch|after): (.+)$")


def sources(args, level, netlist, work):
    """The files of one level, in compile order, written to a file list for the simulator."""
    with open(args.design) as handle:
        design = json.load(handle)
    bench = [os.path.abspath(path) for path in design["bench"]["files"]] + [CHECKER]
    if netlist is None:
        files = [os.path.abspath(path) for path in design["files"]] + [os.path.abspath(path) for path in args.rtl_model]
        defines = []
    else:
        if not os.path.isfile(netlist):
            raise Failed(f"{level}: no netlist {netlist}")
        models = prepare_models(netlist, os.path.join(work, "models"), args.cell_models, args.model, args.gate_model)
        files = models + [os.path.abspath(netlist)]
        defines = ["+define+NETLIST_NAMES"]
    for path in files + bench:
        if not os.path.isfile(path):
            raise Failed(f"{level}: missing source {path}")
    listing = os.path.join(work, "files.f")
    with open(listing, "w") as out:
        out.write("\n".join(defines + files + bench) + "\n")
    return listing


def check_level(args, level, netlist):
    work = os.path.join(args.work, level)
    os.makedirs(work, exist_ok=True)
    listing = sources(args, level, netlist, work)
    log = os.path.join(work, "idle.log")
    plusargs = f"+test=idle +period_ns={args.period_ns:g}"
    run(expand(args.simulate, files=listing, top=TOP, args=plusargs), log, args.timeout, cwd=work)
    with open(log, errors="replace") as handle:
        lines = [line.rstrip() for line in handle]
    failures = [line for line in lines if "BENCH FAIL" in line]
    counts = [COUNT.match(line).groups() for line in lines if COUNT.match(line)]
    if not counts:
        raise Failed(f"{level}: the run printed no clock-gate counts, see {log}")
    passed = "BENCH PASS" in lines and "IDLE GATING PASS" in lines and not failures
    return level, passed, failures, counts, log


def main():
    parser = argparse.ArgumentParser(description="Run the idle test with the clock-gate check at RTL and on netlists.")
    parser.add_argument("--design", required=True, help="the design description with the RTL and bench files")
    parser.add_argument("--rtl", action="store_true", help="check the RTL")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH", help="check a netlist")
    parser.add_argument("--rtl-model", action="append", default=[], help="a model that the RTL needs, such as a macro's")
    parser.add_argument("--cell-models", help="command that writes the cell models to {out}")
    parser.add_argument("--model", action="append", default=[], help="a model file for the netlists, such as a macro's")
    parser.add_argument("--gate-model", help="the clock gate's model, copied for every gate master")
    parser.add_argument("--simulate", required=True, help="simulator command with {files}, {top} and {args}")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    levels = [("rtl", None)] if args.rtl else []
    for entry in args.netlist:
        name, separator, path = entry.partition("=")
        if not separator or not name or not path:
            print(f"FAIL idle_gating: --netlist takes LEVEL=PATH, not {entry}")
            return 1
        levels.append((name, path))
    if not levels:
        print("FAIL idle_gating: no level to check")
        return 1
    if args.netlist and not (args.cell_models and args.gate_model):
        print("FAIL idle_gating: a netlist needs --cell-models and --gate-model")
        return 1

    args.work = os.path.abspath(args.work)
    args.model = [os.path.abspath(path) for path in args.model]
    args.rtl_model = [os.path.abspath(path) for path in args.rtl_model]
    if args.gate_model:
        args.gate_model = os.path.abspath(args.gate_model)
    os.makedirs(args.work, exist_ok=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(check_level, args, name, path) for name, path in levels]
        results = []
        for (name, _), future in zip(levels, futures):
            try:
                results.append(future.result())
            except (Failed, OSError) as error:
                results.append((name, False, [f"could not run: {error}"], [], None))

    # REPORT
    failed = 0
    for level, passed, failures, counts, log in results:
        print(f"idle_gating: {level}, {log}")
        for window, text in counts:
            if window == "idle stretch":
                print(f"  {window}: {text}")
        for line in failures:
            print(f"  {line}")
        if not passed:
            failed += 1
    names = ", ".join(level for level, *_ in results)
    if failed:
        print(f"FAIL idle_gating: {failed} of {len(results)} levels failed ({names})")
        return 1
    print(f"PASS idle_gating: clock gates and macro enables idle as specified at {names}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
