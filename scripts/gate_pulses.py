#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

from scan_flush import Failed, expand, prepare_models, run

TOP = "tb_gate_pulses"
CHECKER = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tb", "gate_pulses.sv")
NAMES = "gate_pulses_names.svh"
COUNT = re.compile(r"^GATE PULSES ([^:]+): (.+)$")
FLOWS = 128
ENTRY_VALID = 23    # the valid bit of a sorter entry, above 16 rank and 7 flow bits


# NETLIST NAMES
def bus(probe, register, width, offset=0):
    return [(f"{probe}[{bit}]", f"{register}[{bit + offset}]") for bit in range(width)]


# Probe signal and register bit of the netlist, as synthesis names the register after the RTL
REGISTERS = (
    [("port_reset", "u_core_reset_sync.stage2"), ("core_reset_held", "core_reset_held"), ("s4_valid", "u_rank.s4_valid"), ("s4_drop", "u_rank.s4_drop")]
    + bus("s4_flow", "u_rank.s4_flow", 7)
    + [("insert_valid", f"u_sched.insert[{ENTRY_VALID}]")] + bus("insert_flow", "u_sched.insert", 7)
    + [("first_valid", f"u_sched.entries[0][{ENTRY_VALID}]")] + bus("first_flow", "u_sched.entries[0]", 7)
    + bus("pop_q_flow", "u_flowq.pop_q_flow", 7)
    + bus("head_flow", "u_head.result_flow", 7) + bus("move_flow", "u_elig.move_flow", 7)
    + [("flag_valid", "u_csr.cfg_flag_valid")] + bus("flag_flow", "u_csr.access_address", 7, offset=3)
    + bus("clear_shaped", "u_flowq.clear_shaped", FLOWS) + bus("in_head", "u_flowq.in_head", FLOWS)
    + bus("in_elig", "u_flowq.in_elig", FLOWS)
    + [("raise", "u_sched.event_raise"), ("request_q", "u_deq.request_q")]
    + bus("request_count", "u_deq.request_count", 6) + bus("write_pointer", "u_deq.write_pointer", 3)
    + bus("read_pointer", "u_deq.read_pointer", 3)
    + [("pop_q_valid", "u_flowq.pop_q_valid"), ("head_hold", "u_head.head_hold")]
    + [("request_seen", "u_csr.u_request_sync.stage2"), ("acknowledge", "u_csr.acknowledge"),
       ("decode_pending", "u_csr.decode_pending"), ("rank_request", "u_csr.cfg_rank_request"),
       ("rate_request", "u_csr.cfg_rate_request"), ("core_ready", "u_csr.core_ready"),
       ("access_write", "u_csr.access_write"), ("s2_cfg", "u_rank.s2_cfg"), ("s4_cfg", "u_rank.s4_cfg"),
       ("rate_done", "u_head.cfg_done")]
)

GATES = ([(f"flow_clock[{flow}]", f"u_flowq.g_flow[{flow}].u_gate.u_icg") for flow in range(FLOWS)]
         + [(f"csr_clock[{index}]", f"u_csr.u_{name}_gate.u_icg")
            for index, name in enumerate(("drop", "raise", "overflow", "access", "response"))]
         + [("root_clock", "u_clkctl.u_gate_flowq.u_icg")])

# Synthesis escapes a name only where it needs to, so a top-level register keeps a plain one
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+\\?(\S+)\s*\((.*?)\)\s*;", re.M | re.S)


def netlist_names(netlist, out):
    """Writes the probe's assignments for one netlist. Each register bit must be exactly one flop, named after
    the register with synthesis's suffix, and each gate exactly one gate cell."""
    with open(netlist) as handle:
        text = handle.read()
    flops = {}
    cells = {}
    for match in STATEMENT.finditer(text):
        master, name, pins = match.groups()
        cells[name] = (master, pins)
        register, separator, _ = name.rpartition("$_")
        if separator:
            flops.setdefault(register, []).append((name, master, pins))
    lines = []
    problems = []
    for probe, register in REGISTERS:
        found = flops.get(register, [])
        if len(found) != 1:
            problems.append(f"{len(found)} flops for {register}")
            continue
        name, master, pins = found[0]
        if re.search(r"\.QN\s*\(", pins):
            lines.append(f"  assign {probe} = ~bench.dut.\\{name} .QN;")
        elif re.search(r"\.Q\s*\(", pins):
            lines.append(f"  assign {probe} = bench.dut.\\{name} .Q;")
        else:
            problems.append(f"{name} ({master}) has no Q or QN pin")
    for probe, gate in GATES:
        if gate not in cells:
            problems.append(f"no gate cell {gate}")
        elif not cells[gate][0].startswith("ICG"):
            problems.append(f"{gate} is a {cells[gate][0]}, not a clock gate")
        else:
            lines.append(f"  assign {probe} = bench.dut.\\{gate} .GCLK;")
    if problems:
        shown = "; ".join(problems[:6])
        raise Failed(f"{netlist}: {len(problems)} probes not found ({shown})")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# RUNS
def sources(args, level, netlist, work):
    """The files of one level, in compile order, written to a file list for the simulator."""
    with open(args.design) as handle:
        design = json.load(handle)
    bench = [os.path.abspath(path) for path in design["bench"]["files"]] + [CHECKER]
    if netlist is None:
        files = [os.path.abspath(path) for path in design["files"]] + [os.path.abspath(path) for path in args.rtl_model]
        options = []
    else:
        if not os.path.isfile(netlist):
            raise Failed(f"{level}: no netlist {netlist}")
        netlist_names(netlist, os.path.join(work, NAMES))
        models = prepare_models(netlist, os.path.join(work, "models"), args.cell_models, args.model, args.gate_model)
        files = models + [os.path.abspath(netlist)]
        options = ["+define+NETLIST_NAMES", f"+incdir+{work}"]
    for path in files + bench:
        if not os.path.isfile(path):
            raise Failed(f"{level}: missing source {path}")
    listing = os.path.join(work, "files.f")
    with open(listing, "w") as out:
        out.write("\n".join(options + files + bench) + "\n")
    return listing


def check_level(args, level, netlist, test):
    work = os.path.join(args.work, level, test)
    os.makedirs(work, exist_ok=True)
    listing = sources(args, level, netlist, work)
    log = os.path.join(work, f"{test}.log")
    plusargs = f"{args.start} +test={test} +period_ns={args.period_ns:g}"
    run(expand(args.simulate, files=listing, top=TOP, args=plusargs), log, args.timeout, cwd=work)
    with open(log, errors="replace") as handle:
        lines = [line.rstrip() for line in handle]
    failures = [line for line in lines if "BENCH FAIL" in line]
    counts = [COUNT.match(line).groups() for line in lines if COUNT.match(line)]
    if not any(name == "flow gates" for name, _ in counts):
        raise Failed(f"{level}: the run printed no gate counts, see {log}")
    passed = "BENCH PASS" in lines and "GATE PULSES PASS" in lines and not failures
    return f"{level} {test}", passed, failures, counts, log


def main():
    parser = argparse.ArgumentParser(description="Run the workload test with the pulse check of the gates below "
                                                 "the root gates, at RTL and on netlists.")
    parser.add_argument("--design", required=True, help="the design description with the RTL and bench files")
    parser.add_argument("--rtl", action="store_true", help="check the RTL")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH", help="check a netlist")
    parser.add_argument("--rtl-model", action="append", default=[], help="a model that the RTL needs, such as a macro's")
    parser.add_argument("--cell-models", help="command that writes the cell models to {out}")
    parser.add_argument("--model", action="append", default=[], help="a model file for the netlists, such as a macro's")
    parser.add_argument("--gate-model", help="the clock gate's model, copied for every gate master")
    parser.add_argument("--simulate", required=True, help="simulator command with {files}, {top} and {args}")
    parser.add_argument("--start", required=True,
                        help="simulator options that start every flop of the design from a known state")
    parser.add_argument("--test", action="append", default=[],
                        help="a bench run to check, by default the workload; the registers and review runs drop and "
                             "overflow, which the workload never does")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    levels = [("rtl", None)] if args.rtl else []
    for entry in args.netlist:
        name, separator, path = entry.partition("=")
        if not separator or not name or not path:
            print(f"FAIL gate_pulses: --netlist takes LEVEL=PATH, not {entry}")
            return 1
        levels.append((name, path))
    if not levels:
        print("FAIL gate_pulses: no level to check")
        return 1
    if args.netlist and not (args.cell_models and args.gate_model):
        print("FAIL gate_pulses: a netlist needs --cell-models and --gate-model")
        return 1

    args.work = os.path.abspath(args.work)
    args.model = [os.path.abspath(path) for path in args.model]
    args.rtl_model = [os.path.abspath(path) for path in args.rtl_model]
    if args.gate_model:
        args.gate_model = os.path.abspath(args.gate_model)
    os.makedirs(args.work, exist_ok=True)
    tests = args.test or ["workload"]
    runs = [(name, path, test) for name, path in levels for test in tests]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(check_level, args, name, path, test) for name, path, test in runs]
        results = []
        for (name, _, test), future in zip(runs, futures):
            try:
                results.append(future.result())
            except (Failed, OSError) as error:
                results.append((f"{name} {test}", False, [f"could not run: {error}"], [], None))

    # REPORT
    failed = 0
    for level, passed, failures, counts, log in results:
        print(f"gate_pulses: {level}, {log}")
        for name, text in counts:
            print(f"  {name}: {text}")
        for line in failures:
            print(f"  {line}")
        if not passed:
            failed += 1
    names = ", ".join(level for level, *_ in results)
    if failed:
        print(f"FAIL gate_pulses: {failed} of {len(results)} levels failed ({names})")
        return 1
    print(f"PASS gate_pulses: the 133 gates below the root gates pulse exactly on their enabled edges at {names}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
