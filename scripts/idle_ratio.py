#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

from scan_flush import Failed, expand, prepare_models, run

SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "idle_ratio.tcl")
LIMIT = 0.15
PERIOD_TOLERANCE = 0.01      # dump against SDC
PARASITIC_GAPS = 0.001       # share of the nets whose drivers may lack parasitics
# The testbench's figures that bound its measuring window, in ns
WINDOWS = {"idle": ("idle_start_ns", "idle_end_ns"), "workload": ("window_start_ns", "window_end_ns")}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


def simulate(args, files, top, run_name, work):
    """Runs the testbench on the netlist with a dump, and returns the dump and the window in ns."""
    dump = os.path.join(work, f"{run_name}.vcd")
    log = os.path.join(work, f"{run_name}.log")
    plusargs = f"+test={run_name} +period_ns={args.period_ns:g} " + " ".join(expand(args.dump, vcd=dump))
    run(expand(args.simulate, files=files, top=top, args=plusargs), log, args.timeout, cwd=work)
    with open(log) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if not lines or lines[-1] != "BENCH PASS":
        raise Failed(f"the {run_name} run did not pass on the netlist, see {log}")
    figures = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = float(words[2])
    start, end = (figures.get(name) for name in WINDOWS[run_name])
    if start is None or end is None or end <= start:
        raise Failed(f"the {run_name} run gave no window ({' and '.join(WINDOWS[run_name])}), see {log}")
    if not os.path.exists(dump):
        raise Failed(f"the {run_name} run wrote no dump {dump}")
    return dump, (start, end)


def cut_window(source, target, start_ns, end_ns):
    """Copies the dump's changes inside the window, with the values at its start and times from zero, so that
    the power tool averages over the window alone."""
    values = {}
    with open(source) as handle, open(target, "w") as out:
        header = []
        for line in handle:
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        header = "".join(header)
        match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", header)
        if not match:
            raise Failed(f"{source}: no timescale or no end of definitions")
        scale = int(match.group(1)) * UNITS[match.group(2)]
        out.write(header)
        start = round(start_ns * 1000 / scale)
        end = round(end_ns * 1000 / scale)
        time = 0
        opened = False
        for line in handle:
            if not line.strip():
                continue
            if line[0] == "#":
                time = int(line[1:])
                if time > end:
                    break
                if time >= start and not opened:
                    out.write("#0\n$dumpvars\n")
                    out.writelines(f"{value}\n" for value in values.values())
                    out.write("$end\n")
                    opened = True
                if opened and time > start:
                    out.write(f"#{time - start}\n")
                continue
            if line[0] == "$":
                continue
            kind = line[0]
            if kind in "01xXzZ":
                code = line[1:].strip()
            elif kind in "bBrR":
                code = line.split()[1]
            else:
                raise Failed(f"{source}: unparsed value change: {line.strip()}")
            values[code] = line.rstrip("\n")
            if opened:
                out.write(line)
        if not opened or time < end:
            raise Failed(f"{source} ends at {time * scale / 1000:.1f} ns, before the window {start_ns} to {end_ns} ns ends")
        out.write(f"#{end - start}\n")


def dump_period(path, scope, clock):
    """Mean spacing of the clock's rising edges in a dump, in ps, from the var of that name in the design's scope."""
    target = scope.split("/")
    stack = []
    code = None
    scale = None
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$enddefinitions":
                ended = True
                break
            if words[0] == "$timescale":
                while "$end" not in words:
                    words += next(handle, "$end").split()
                match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", " ".join(words[1:words.index("$end")]))
                if not match:
                    raise Failed(f"{path}: unparsed timescale")
                scale = int(match.group(1)) * UNITS[match.group(2)]
            elif words[0] == "$scope" and len(words) >= 3:
                stack.append(words[2])
            elif words[0] == "$upscope" and stack:
                stack.pop()
            elif words[0] == "$var" and len(words) >= 6 and words[2] == "1" and words[4] == clock and stack == target:
                code = words[3]
        if not ended or scale is None:
            raise Failed(f"{path}: no timescale or no end of definitions")
        if code is None:
            raise Failed(f"{path}: no one-bit var {clock} in the scope {scope}")

        # RISING EDGES
        time = 0
        value = None
        edges = []
        for line in handle:
            if line[0] == "#":
                time = int(line[1:])
            elif line[0] in "01xXzZ" and line[1:].strip() == code:
                if value == "0" and line[0] == "1":
                    edges.append(time)
                value = line[0]
    if len(edges) < 3:
        raise Failed(f"{path}: {len(edges)} rising edges of {clock} in {scope}, too few for a period")
    return (edges[-1] - edges[0]) / (len(edges) - 1) * scale, len(edges)


def power_session(args, corner, libs, run_name, dump):
    work = os.path.join(args.work, f"{corner}_{run_name}")
    os.makedirs(work, exist_ok=True)
    log = os.path.join(work, "session.log")
    environment = dict(os.environ, POWER_LEFS=" ".join(args.lef), POWER_LIBS=libs, POWER_DEF=args.def_file,
                       POWER_SDC=args.sdc, POWER_PARASITICS=args.parasitics, POWER_PLATFORM=args.platform or "",
                       POWER_SCOPE=args.scope, POWER_VCD=dump, POWER_CLOCK=args.clock)
    with open(log, "w") as out:
        try:
            status = subprocess.run(shlex.split(args.tool) + [SESSION], stdout=out, stderr=subprocess.STDOUT,
                                    env=environment, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return f"ran out of its {args.timeout} s, see {log}"
    if status != 0:
        return f"the session ended with {status}, see {log}"
    text = open(log, errors="replace").read()
    try:
        return read_session(text, log)
    except Failed as error:
        return str(error)


def between(text, name, log):
    match = re.search(rf"^{name} BEGIN\n(.*?)^{name} END$", text, re.S | re.M)
    if not match:
        raise Failed(f"no {name.lower()} report in {log}")
    return match.group(1)


def read_session(text, log):
    # ANNOTATION
    counts = {}
    for line in between(text, "ANNOTATION", log).splitlines():
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
    if "unannotated" not in counts or len(counts) < 2:
        raise Failed(f"unparsed activity annotation in {log}")
    annotated = sum(count for name, count in counts.items() if name != "unannotated")
    share = annotated / max(1, annotated + counts["unannotated"])
    if share < 0.99:
        raise Failed(f"the dump gave activity to {100 * share:.1f}% of the pins only, see {log}")

    # PARASITICS
    if "PARASITICS BEGIN" in text:
        section = between(text, "PARASITICS", log)
        gaps = sum(int(count) for count in re.findall(r"Found (\d+) (?:partially )?unannotated drivers", section))
        nets = re.search(r"^nets (\d+)$", section, re.M)
        floating = re.search(r"^floating drivers (\d+)$", section, re.M)
        if not nets or not floating or "partially unannotated" not in section:
            raise Failed(f"unparsed parasitic annotation in {log}")
        gaps -= int(floating.group(1))
        if gaps > int(nets.group(1)) * PARASITIC_GAPS:
            raise Failed(f"{gaps} of {nets.group(1)} nets lack parasitics, so the SPEF is not this layout's")

    # GROUPS
    power = {}
    for line in between(text, "POWER", log).splitlines():
        words = line.split()
        if words and words[0] in GROUPS:
            if len(words) != 6:
                raise Failed(f"unparsed power line in {log}: {line}")
            power[words[0]] = float(words[4])
    if set(power) != set(GROUPS):
        raise Failed(f"the power report in {log} lacks {', '.join(sorted(set(GROUPS) - set(power)))}")

    # CLOCK
    words = between(text, "CLOCK", log).split()
    if len(words) != 4 or words[0] != "period" or words[2] != "scale":
        raise Failed(f"no clock period from the SDC in {log}")
    period = float(words[1]) * float(words[3]) * 1e12
    if period <= 0:
        raise Failed(f"the SDC's clock period in {log} is {words[1]}")
    return {"cells": power["Total"] - power["Macro"], "macros": power["Macro"], "period": period}


def ratio(args):
    for path in [args.def_file, args.netlist, args.sdc, *args.lef]:
        if not os.path.exists(path):
            raise Failed(f"missing {path}")
    if args.parasitics != "placement" and not os.path.exists(args.parasitics):
        raise Failed(f"missing parasitics {args.parasitics}")
    corners = dict(args.corner)
    if args.typical not in corners or args.slow not in corners:
        raise Failed(f"the corners {args.typical} and {args.slow} need their Liberty files (--corner)")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    with open(args.design) as handle:
        bench = json.load(handle)["bench"]
    args.scope = args.scope or f"{bench['top']}/dut"

    # ACTIVITY
    windows = {}
    spans = []
    if args.activity:
        for entry in args.activity:
            run_name, _, path = entry.partition("=")
            if run_name not in WINDOWS or not os.path.exists(path):
                raise Failed(f"--activity {entry}: a run ({', '.join(WINDOWS)}) and an existing dump")
            windows[run_name] = path
    else:
        files = prepare_models(args.netlist, os.path.join(work, "models"), args.cell_models, args.model,
                               args.gate_model)
        file_list = os.path.join(work, "files.f")
        with open(file_list, "w") as out:
            out.writelines(f"{os.path.abspath(path)}\n" for path in files + [args.netlist] + bench["files"])
        for run_name in WINDOWS:
            dump, (start, end) = simulate(args, file_list, bench["top"], run_name, work)
            windows[run_name] = os.path.join(work, f"{run_name}.window.vcd")
            cut_window(dump, windows[run_name], start, end)
            os.remove(dump)
            spans.append(f"  {run_name} window {start:.1f} to {end:.1f} ns ({(end - start) * 1e-3:.2f} us)")
    if set(windows) != set(WINDOWS):
        raise Failed(f"activity of {', '.join(sorted(set(WINDOWS) - set(windows)))} is missing")
    periods = {run_name: dump_period(path, args.scope, args.clock) for run_name, path in windows.items()}

    # POWER
    jobs = [(corner, corners[corner], run_name, windows[run_name]) for corner in (args.typical, args.slow)
            for run_name in WINDOWS]
    with ThreadPoolExecutor(max_workers=args.sessions) as pool:
        results = dict(zip([(job[0], job[2]) for job in jobs], pool.map(lambda job: power_session(args, *job), jobs)))
    problems = [f"{corner} {run_name}: {result}" for (corner, run_name), result in results.items()
                if isinstance(result, str)]
    if problems:
        raise Failed("; ".join(problems))

    # RATIO
    print(f"idle_ratio: {args.def_file}, parasitics {args.parasitics}")
    print("\n".join(spans or [f"  activity {', '.join(args.activity)}"]))
    sdc_periods = ", ".join(f"{period:.1f}" for period in sorted({result["period"] for result in results.values()}))
    simulated = "" if args.activity else f", the testbench run with +period_ns={args.period_ns:g}"
    print(f"  {args.clock} period {sdc_periods} ps in the SDC{simulated}")
    for run_name, (period, edges) in periods.items():
        print(f"  {args.clock} period {period:.1f} ps in the {run_name} dump, over {edges} rising edges")
    print(f"  {'corner':<7} {'idle mW':>9} {'load mW':>9} {'ratio':>7} {'macros idle':>12} {'macros load':>12}")
    figures = {}
    for corner in (args.typical, args.slow):
        idle = results[corner, "idle"]
        load = results[corner, "workload"]
        if load["cells"] <= 0:
            raise Failed(f"no standard-cell power under load at {corner}")
        figures[corner] = idle["cells"] / load["cells"]
        print(f"  {corner:<7} {1e3 * idle['cells']:>9.3f} {1e3 * load['cells']:>9.3f} {100 * figures[corner]:>6.1f}%"
              f" {1e3 * idle['macros']:>12.3f} {1e3 * load['macros']:>12.3f}")

    # PERIODS
    # A dump made at another period than the SDC's is another grade's activity
    mismatched = sorted({run_name for (corner, run_name), result in results.items()
                         if abs(periods[run_name][0] - result["period"]) > PERIOD_TOLERANCE * result["period"]})
    if mismatched:
        print(f"FAIL idle_ratio: the {args.clock} period in the dumps is more than {100 * PERIOD_TOLERANCE:.0f}% off "
              f"the SDC ({', '.join(f'{run_name} {periods[run_name][0]:.1f} ps' for run_name in mismatched)}, "
              f"SDC {sdc_periods} ps), so the ratio of "
              f"{100 * figures[args.typical]:.1f}% at {args.typical} is not judged")
        return 1
    verdict = "PASS" if figures[args.typical] <= LIMIT else "FAIL"
    print(f"{verdict} idle_ratio: standard cells draw {100 * figures[args.typical]:.1f}% of their full-load power "
          f"when idle at {args.typical} (at most {100 * LIMIT:.0f}%), {100 * figures[args.slow]:.1f}% at {args.slow}")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description="Idle over full-load power of the standard cells, from gate-level runs.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "LIBS"))
    parser.add_argument("--typical", default="TT", help="the corner that is judged")
    parser.add_argument("--slow", default="SS", help="the corner reported beside it")
    parser.add_argument("--sdc", required=True, help="the functional mode's constraints")
    parser.add_argument("--parasitics", required=True, help="a SPEF file, or 'placement' to estimate them")
    parser.add_argument("--platform", help="the platform folder, for the estimate's wire values")
    parser.add_argument("--design", default="design.json", help="for the testbench's top and files")
    parser.add_argument("--scope", help="the design's instance in the dump, by default the testbench's dut")
    parser.add_argument("--clock", default="clk", help="the core clock, by its name in the SDC and in the scope")
    parser.add_argument("--period-ns", type=float, required=True,
                        help="the core clock's period that the testbench runs at")
    parser.add_argument("--cell-models", help="command that writes the cell models to {out}")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--gate-model")
    parser.add_argument("--simulate", help="simulator command with {files}, {top} and {args}")
    parser.add_argument("--dump", default="", help="simulator options that dump every signal to {vcd}")
    parser.add_argument("--activity", action="append", help="RUN=DUMP: take a windowed dump instead of simulating")
    parser.add_argument("--tool", default="openroad -no_splash -threads 1 -exit",
                        help="command line of the layout tool, which runs the session's Tcl script")
    parser.add_argument("--sessions", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    if not args.activity and not (args.cell_models and args.gate_model and args.simulate and args.dump):
        parser.error("simulating needs --cell-models, --gate-model, --simulate and --dump")
    try:
        return ratio(args)
    except (Failed, OSError, ValueError, KeyError) as error:
        print(f"FAIL idle_ratio: could not run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
