#!/usr/bin/env python3
"""Where the power of the standard cells goes, at full load and idle: the clock network, the registers' clock and
data parts and their groups, logic by unit, switching against internal power, leakage by threshold voltage, the
nets of most switching power, the buffer classes and the macros. It reads the final layout with the windowed
dumps that the idle ratio made, in one Tcl session of the layout tool for each corner and dump."""
import argparse
import hashlib
import json
import math
import os
import re
import shlex
import subprocess
import sys
import textwrap
import tomllib
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor

import census
from check_layout import read_lefs
from idle_ratio import dump_period, read_session
from scan_flush import Failed

SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_breakdown.tcl")
RUNS = ("workload", "idle")
RUN_LABELS = {"workload": "load", "idle": "idle"}
PERIOD_TOLERANCE = 0.01      # dump against SDC
SUM_TOLERANCE = 1e-6         # a table's rows against a total of full precision
CONTROL_TOLERANCE = 1e-4     # the flops' internal power with the dump's activity set again, against the table
# Register groups clocked in at least this share of cycles whose outputs change in fewer than this share
LEVER_CLOCKED = 0.9
LEVER_TOGGLES = 0.05
TOP_GROUPS = 30
TOP_NETS = 15
WIDTH = 118                  # the report's lines

# CLASSES
# By instance name, first match; the first three are the clock network, which the tool's clock group holds
CLASSES = (
    ("root gates", re.compile(r"u_clkctl\.u_gate_\w+\.u_icg$")),
    # Synthesis gates, and the RTL's gates below the root gates since release 2.2
    ("clock gates", re.compile(r"clockgate\$|u_flowq\.g_flow\[\d+\]\.u_gate\.u_icg$|u_csr\.u_\w+_gate\.u_icg$")),
    ("tree buffers", re.compile(r"clkbuf_")),
    ("hold buffers", re.compile(r"hold\d+$")),
    ("rebuffers", re.compile(r"rebuffer\d+$")),
    ("remaps", re.compile(r"remap\d+$")),
    ("input buffers", re.compile(r"input\d+$")),
    ("output buffers", re.compile(r"output\d+$")),
    ("load-slew buffers", re.compile(r"load_slew\d+$")),
    ("spare cells", re.compile(r"spare_")),
    ("synthesis logic", re.compile(r"_\d+_$")),
)
CLOCK_CLASSES = ("root gates", "clock gates", "tree buffers")
BUFFER_MASTERS = re.compile(r"(BUF|HB|INV|CKINV)")
FLAVOURS = (("_L", "LVT"), ("_R", "RVT"), ("_SL", "SLVT"))
COLUMNS = ("internal", "switching", "leakage", "total")


def class_of(name):
    for label, pattern in CLASSES:
        if pattern.match(name):
            return label
    return "other cells"


def flavour_of(master):
    suffix = master.rsplit("_ASAP7_75t", 1)
    if len(suffix) == 2:
        for ending, label in FLAVOURS:
            if suffix[1] == ending:
                return label
    return "other"


def tree_place(name, label):
    if label != "tree buffers":
        return label
    if name.startswith("clkbuf_macro_"):
        return "macro"
    return "leaf" if name.startswith("clkbuf_leaf_") else "trunk"


def kind_of(name):
    """The synthesis kind of a register from its name's suffix: DFF, DFFE (enable), SDFF (synchronous reset) or
    SDFFE (both)."""
    match = re.search(r"\$_(S?DFFE?)_", name)
    return match.group(1) if match else "other"


def group_of(name):
    """A register's group: its RTL name with the indices and the synthesis suffix stripped."""
    return re.sub(r"\[\d+\]", "[]", name.split("$", 1)[0])


def unit_of(name):
    head = name.split(".", 1)
    return head[0] if len(head) == 2 and head[0].startswith("u_") else "top"


def mw(value):
    return f"{1e3 * value:.3f}"


def uw(value):
    return f"{1e6 * value:.1f}"


# SESSIONS
def power_session(args, corner, libs, run_name, dump):
    work = os.path.join(args.work, f"{corner}_{run_name}")
    os.makedirs(work, exist_ok=True)
    log = os.path.join(work, "session.log")
    table = os.path.join(work, "table.tsv")
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ, POWER_LEFS=" ".join(args.lef), POWER_LIBS=libs, POWER_DEF=args.def_file,
                       POWER_SDC=args.sdc, POWER_PARASITICS=args.parasitics, POWER_SCOPE=args.scope,
                       POWER_VCD=dump, POWER_CLOCK=args.clock, POWER_TABLE=table)
    with open(log, "w") as out:
        try:
            status = subprocess.run(shlex.split(args.tool) + [SESSION], stdout=out, stderr=subprocess.STDOUT,
                                    env=environment, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return f"ran out of its {args.timeout} s, see {log}"
    if status != 0:
        return f"the session ended with {status}, see {log}"
    try:
        return read_run(log, table)
    except (Failed, OSError, ValueError) as error:
        return str(error)


def sections(path, names):
    """The rows of each named section of the table, whose END line must give their count."""
    found = {}
    current = None
    rows = []
    held = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            words = line.split()
            if current is None:
                if len(words) == 2 and words[1] == "BEGIN":
                    current, rows = words[0], []
                elif len(words) == 2 and words[0] == "HELD":
                    held = int(words[1])
            elif words[:2] == [current, "END"]:
                if len(words) < 3 or int(words[2]) != len(rows):
                    raise Failed(f"{path}: section {current} ends with {' '.join(words[2:]) or 'no count'} "
                                 f"but holds {len(rows)} rows")
                found[current] = rows
                current = None
            else:
                rows.append(line.split("\t"))
    missing = [name for name in names if name not in found]
    if current is not None or missing or held is None:
        lacking = missing + ([current] if current else []) + (["HELD"] if held is None else [])
        raise Failed(f"{path} lacks {', '.join(lacking)}, so the session did not end")
    return found, held


def read_groups(text, log):
    """The tool's power groups, in watts, from the session's report."""
    match = re.search(r"^POWER BEGIN\n(.*?)^POWER END$", text, re.S | re.M)
    if not match:
        raise Failed(f"no power report in {log}")
    groups = {}
    for line in match.group(1).splitlines():
        words = line.split()
        if len(words) == 6 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            groups[words[0]] = dict(zip(COLUMNS, map(float, words[1:5])))
    if len(groups) != 6:
        raise Failed(f"unparsed power report in {log}")
    return groups


def read_clocks(text, log):
    match = re.search(r"^CLOCKS BEGIN\n(.*?)^CLOCKS END$", text, re.S | re.M)
    if not match:
        raise Failed(f"no clock list in {log}")
    clocks = {}
    for line in match.group(1).splitlines():
        words = line.split()
        if len(words) < 3:
            raise Failed(f"unparsed clock line in {log}: {line}")
        clocks[words[0]] = {"period": float(words[1]) * float(words[2]), "sources": words[3:]}
    if not clocks:
        raise Failed(f"the SDC in {log} makes no clock")
    return clocks


def read_run(log, table):
    text = open(log, errors="replace").read()
    session = read_session(text, log)
    found, held = sections(table, ("INSTANCES", "PINS", "CONTROL", "CLOCKONLY"))
    instances = {}
    for row in found["INSTANCES"]:
        if len(row) != 6:
            raise Failed(f"{table}: unparsed instance row {row}")
        instances[row[0]] = (row[1], *map(float, row[2:6]))
    pins = {}
    for row in found["PINS"]:
        if len(row) != 7:
            raise Failed(f"{table}: unparsed pin row {row}")
        pins[row[0]] = {"kind": row[1], "direction": row[2], "clock": row[3] == "1", "density": float(row[4]),
                        "duty": float(row[5]), "origin": row[6]}
    flop_pins = sum(1 for pin in pins.values() if pin["kind"] == "flop" and not pin["clock"])
    if held != flop_pins:
        raise Failed(f"{table}: the session held {held} pins of the flops, which have {flop_pins} but their clocks")
    control = {row[0]: float(row[1]) for row in found["CONTROL"]}
    clock_only = {row[0]: float(row[1]) for row in found["CLOCKONLY"]}
    return {"log": log, "session": session, "groups": read_groups(text, log), "clocks": read_clocks(text, log),
            "instances": instances, "pins": pins, "control": control, "clock_only": clock_only, "held": held}


# NETLIST
class Netlist:
    """Drivers and loads of every net of the flat netlist, with pin directions from the LEF files."""

    def __init__(self, path, lefs):
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        _, instances = census.read_instances(path)
        for escaped, master in instances:
            name = escaped.lstrip("\\")
            self.masters[name] = master
            if master not in lefs:
                raise Failed(f"no LEF gives the pins of {master}")
            directions = {}
            for pin, data in lefs[master]["pins"].items():
                directions[re.sub(r"\[\d+\]$", "", pin)] = data["direction"]
            self.pins[name] = {}
            for pin, value in census.connections[name].items():
                nets = [net.lstrip("\\") for net in value.strip("{}").split(",") if net and not re.match(r"\d*'", net)]
                direction = directions.get(pin)
                if direction is None:
                    raise Failed(f"{path}: {name} connects {pin}, which {master} has not")
                self.pins[name][pin] = (direction, nets)
                for net in nets:
                    if direction == "OUTPUT":
                        if net in self.driver:
                            raise Failed(f"{path}: net {net} has two drivers")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def inputs(self, name):
        return [(pin, net) for pin, (direction, nets) in self.pins[name].items() if direction != "OUTPUT"
                for net in nets]

    def outputs(self, name):
        return [(pin, net) for pin, (direction, nets) in self.pins[name].items() if direction == "OUTPUT"
                for net in nets]


def trace_clocks(netlist, classes, clocks):
    """The clock of every clock net, from the clock's source ports forward through the clock network's cells, with
    the root gate that it passes and whether a synthesis clock gate gates it."""
    clock_of = {}
    stack = [(port, {"clock": clock, "root": "", "gated": False}) for clock, data in clocks.items()
             for port in data["sources"]]
    feeds_logic = set()
    while stack:
        net, path = stack.pop()
        if net in clock_of:
            continue
        clock_of[net] = path
        for name, pin in netlist.loads.get(net, ()):
            label = classes.get(name)
            if label in CLOCK_CLASSES and pin in ("A", "CLK"):
                after = dict(path)
                if label == "root gates":
                    after["root"] = name.split(".")[1].removeprefix("u_gate_")
                elif label == "clock gates":
                    after["gated"] = True
                stack.extend((out, after) for _, out in netlist.outputs(name))
            elif label not in ("register", "macro", "clock gates", "root gates"):
                feeds_logic.add(name)
    return clock_of, feeds_logic


def attribute_units(netlist, classes, clock_of):
    """Unit of each cell outside the clock network: that of the registers, macros and clock gates nearest in its
    fan-out cone, by fewest cells between; where these are of several units each passes on its share evenly and
    the largest share wins. A cell whose fan-out reaches none takes its unit the same way from its fan-in cone."""
    endpoints = {name for name, label in classes.items() if label in ("register", "macro", "root gates")}
    # A clock gate counts as the unit of the registers and macros that its clock reaches
    gate_units = {}

    def reached(name, seen):
        votes = Counter()
        for _, net in netlist.outputs(name):
            for load, _ in netlist.loads.get(net, ()):
                label = classes.get(load)
                if label in ("register", "macro"):
                    votes[unit_of(load)] += 1
                elif label in ("clock gates", "tree buffers") and load not in seen:
                    seen.add(load)
                    votes.update(reached(load, seen))
        return votes

    for name, label in classes.items():
        if label == "clock gates":
            votes = reached(name, {name})
            gate_units[name] = max(sorted(votes), key=lambda unit: votes[unit]) if votes else "clock"
            endpoints.add(name)
    home = {name: unit_of(name) for name in endpoints}
    home.update(gate_units)
    logic = {name for name, label in classes.items() if label not in CLOCK_CLASSES + ("register", "macro")}

    def spread(starts, step):
        """Multi-source search, level by level: each cell takes the even mean of the shares of its nearest sources."""
        shares = {}
        frontier = defaultdict(list)
        for name, share in starts:
            frontier[name].append(share)
        while frontier:
            level = {}
            for name, offers in frontier.items():
                if name in shares:
                    continue
                total = Counter()
                for offer in offers:
                    for unit, part in offer.items():
                        total[unit] += part / len(offers)
                level[name] = total
            shares.update(level)
            frontier = defaultdict(list)
            for name, share in level.items():
                for other in step(name):
                    if other in logic and other not in shares:
                        frontier[other].append(share)
        return shares

    def drivers_of(name):
        for _, net in netlist.inputs(name):
            if net not in clock_of and net in netlist.driver:
                yield netlist.driver[net][0]

    def loads_of(name):
        for _, net in netlist.outputs(name):
            for load, _ in netlist.loads.get(net, ()):
                yield load

    starts = [(driver, Counter({home[name]: 1.0})) for name in endpoints for driver in drivers_of(name)]
    backward = spread([(name, share) for name, share in starts if name in logic], drivers_of)
    starts = [(load, Counter({home[name]: 1.0})) for name in endpoints if classes[name] in ("register", "macro")
              for load in loads_of(name)]
    forward = spread([(name, share) for name, share in starts if name in logic], loads_of)
    units = {}
    how = Counter()
    for name in logic:
        share = backward.get(name) or forward.get(name)
        if share:
            units[name] = max(sorted(share), key=lambda unit: share[unit])
            how["fan-out" if name in backward else "fan-in"] += 1
        else:
            units[name] = "none"
            how["none"] += 1
    for name, label in classes.items():
        if label in CLOCK_CLASSES:
            units[name] = "clock"
        elif label in ("register", "macro"):
            units[name] = unit_of(name)
    return units, how


# CHECKS
def rounding(*values):
    """Half a unit in the last of the seven digits that the tool prints of each value, added up."""
    return sum(0.5 * 10 ** (math.floor(math.log10(abs(value))) - 6) for value in values if value)


def tally(parts, reference, what, slack=None):
    """Fails unless the parts of a table add up to the figure it stands for, within the rounding of the printed
    figures (slack, one a column) or, for figures of full precision, a millionth."""
    total = [sum(part[index] for part in parts) for index in range(len(reference))]
    for index, (value, expected) in enumerate(zip(total, reference)):
        allowed = (slack[index] if slack else SUM_TOLERANCE * abs(expected)) + 1e-15
        if abs(value - expected) > allowed:
            raise Failed(f"{what}: the rows add up to {value:.6e} W in column {index + 1}, not {expected:.6e} W")
    return total


def sum_power(rows):
    return [sum(row[index] for row in rows) for index in range(4)]


def read_idle_ratio(path):
    """The standard-cell figures of the idle ratio's log, as printed, by corner."""
    figures = {}
    for line in open(path):
        match = re.match(r"\s+(\w+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+\d+\.\d+%\s+\d+\.\d+\s+\d+\.\d+$", line)
        if match:
            figures[match.group(1)] = {"idle": match.group(2), "workload": match.group(3)}
    if not figures:
        raise Failed(f"{path}: no corner line of the idle ratio")
    return figures


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# REPORT
class Table:
    """Columns of fixed width, the first 'left' of them flush left and the rest flush right."""

    def __init__(self, heads, widths, left=1):
        self.heads = heads
        self.widths = widths
        self.left = left
        self.lines = []

    def row(self, *cells):
        words = []
        for index, (cell, width) in enumerate(zip(cells, self.widths)):
            words.append(f"{cell:<{width}}" if index < self.left else f"{cell:>{width}}")
        self.lines.append("  " + " ".join(words).rstrip())

    def text(self):
        head = Table(self.heads, self.widths, self.left)
        head.row(*self.heads)
        rule = "  " + "-" * (len(head.lines[0]) - 2)
        return [head.lines[0], rule] + self.lines


def breakdown(args):
    for path in [args.def_file, args.netlist, args.sdc, args.parasitics, *args.lef]:
        if not os.path.exists(path):
            raise Failed(f"missing {path}")
    corners = dict(args.corner)
    if args.typical not in corners or args.slow not in corners:
        raise Failed(f"the corners {args.typical} and {args.slow} need their Liberty files (--corner)")
    windows = {}
    for entry in args.activity:
        run_name, _, path = entry.partition("=")
        if run_name not in RUNS or not os.path.exists(path):
            raise Failed(f"--activity {entry}: a run ({', '.join(RUNS)}) and an existing dump")
        windows[run_name] = path
    if set(windows) != set(RUNS):
        raise Failed(f"activity of {', '.join(sorted(set(RUNS) - set(windows)))} is missing")
    if not args.scope:
        with open(args.design) as handle:
            args.scope = f"{json.load(handle)['bench']['top']}/dut"
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    macro_estimates = limits.get("power", {}).get("macro_mw", {})
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    periods = {run_name: dump_period(path, args.scope, args.clock) for run_name, path in windows.items()}

    # POWER
    keys = [(corner, run_name) for corner in (args.typical, args.slow) for run_name in RUNS]
    with ThreadPoolExecutor(max_workers=args.sessions) as pool:
        results = dict(zip(keys, pool.map(lambda key: power_session(args, key[0], corners[key[0]], key[1],
                                                                      windows[key[1]]), keys)))
    problems = [f"{corner} {run_name}: {result}" for (corner, run_name), result in results.items()
                if isinstance(result, str)]
    if problems:
        raise Failed("; ".join(problems))
    mismatched = [f"{run_name} {periods[run_name][0]:.1f} ps" for (corner, run_name), result in results.items()
                  if abs(periods[run_name][0] - result["session"]["period"])
                  > PERIOD_TOLERANCE * result["session"]["period"]]
    if mismatched:
        raise Failed(f"the {args.clock} period in the dumps is more than {100 * PERIOD_TOLERANCE:.0f}% off the SDC "
                     f"({', '.join(sorted(set(mismatched)))}), so they are another grade's activity")
    label = {key: f"{key[0]} {RUN_LABELS[key[1]]}" for key in keys}
    main = (args.typical, "workload")
    idle = (args.typical, "idle")
    first = results[main]

    # CLASSES
    lefs = read_lefs(args.lef)
    netlist = Netlist(args.netlist, lefs)
    names = set(first["instances"])
    for key, result in results.items():
        if set(result["instances"]) != names:
            raise Failed(f"{label[key]}: the session's instances differ from those of {label[main]}")
    for name, (master, *_rest) in first["instances"].items():
        if netlist.masters.get(name) != master:
            raise Failed(f"{name} ({master}) is not in {args.netlist} as such, so the netlist is not the DEF's")
    used = set(master for master, *_rest in first["instances"].values())
    missing = [name for name, master in netlist.masters.items() if master in used and name not in names]
    if missing:
        raise Failed(f"{len(missing)} instances of the netlist are not in the session, such as {missing[0]}")
    flops = set(first["clock_only"])
    macros = {name for name, (master, *_rest) in first["instances"].items()
              if lefs[master]["class"] == "BLOCK"}
    classes = {}
    for name in names:
        classes[name] = "register" if name in flops else "macro" if name in macros else class_of(name)
    clock_nets, clock_to_logic = trace_clocks(netlist, classes, first["clocks"])
    unclocked = [name for name in flops if not any(net in clock_nets for pin, net in netlist.inputs(name)
                                                   if pin == "CLK")]
    if unclocked:
        raise Failed(f"{len(unclocked)} registers take no traced clock at CLK, such as {unclocked[0]}")
    units, how = attribute_units(netlist, classes, clock_nets)
    holds_on_clock = [name for name, label in classes.items() if label == "hold buffers"
                      and any(net in clock_nets for _, net in netlist.inputs(name) + netlist.outputs(name))]

    # SUMS
    # Each run's classes must add up to the tool's own groups, column by column
    for key, result in results.items():
        groups = result["groups"]
        power = result["instances"]

        def of(selected):
            return sum_power([power[name][1:] for name in selected])

        if any(groups["Pad"][column] for column in COLUMNS):
            raise Failed(f"{label[key]}: the tool counts pad power, which no class here holds")
        checks = (("registers", flops, "Sequential"), ("macros", macros, "Macro"),
                  ("clock network", [name for name in names if classes[name] in CLOCK_CLASSES], "Clock"),
                  ("other cells", [name for name in names if classes[name] not in CLOCK_CLASSES + ("register",
                                                                                                 "macro")],
                   "Combinational"),
                  ("standard cells", [name for name in names if name not in macros], None))
        for what, selected, group in checks:
            if group:
                reference = [groups[group][column] for column in COLUMNS]
                slack = [rounding(groups[group][column]) for column in COLUMNS]
            else:
                reference = [groups["Total"][column] - groups["Macro"][column] for column in COLUMNS]
                slack = [rounding(groups["Total"][column], groups["Macro"][column]) for column in COLUMNS]
            tally([of(selected)], reference, f"{label[key]}: {what} against the session's "
                                             f"{group.lower() if group else 'total less the macros'}", slack)
        control = sum(result["control"].values())
        table = sum(power[name][1] for name in flops)
        if abs(control - table) > CONTROL_TOLERANCE * table:
            raise Failed(f"{label[key]}: the registers' internal power with the dump's activity set again is "
                         f"{mw(control)} mW against {mw(table)} mW, so the clock-only pass does not hold")
        if set(result["clock_only"]) != flops:
            raise Failed(f"{label[key]}: the clock-only pass holds other registers than {label[main]}")
    reproduced = {}
    logged = read_idle_ratio(args.idle_ratio)
    for key, result in results.items():
        shown = logged.get(key[0], {}).get(key[1])
        if shown is None:
            raise Failed(f"{args.idle_ratio} gives no {key[1]} figure at {key[0]}")
        ours = mw(result["session"]["cells"])
        classes_sum = mw(sum(result["instances"][name][4] for name in names if name not in macros))
        if ours != shown or classes_sum != shown:
            raise Failed(f"{label[key]}: standard cells {ours} mW in the session and {classes_sum} mW in the "
                         f"classes, {shown} mW in {args.idle_ratio}")
        reproduced[key] = shown

    # REPORT
    out = []
    total = {key: result["session"]["cells"] for key, result in results.items()}
    cells = [name for name in names if name not in macros]
    clock_cells = [name for name in names if classes[name] in CLOCK_CLASSES]
    other_cells = [name for name in names if classes[name] not in CLOCK_CLASSES + ("register", "macro")]
    slow = (args.slow, "workload")
    slow_idle = (args.slow, "idle")

    def note(text, indent="  "):
        out.extend(textwrap.wrap(text, WIDTH, initial_indent=indent, subsequent_indent=indent,
                                 break_on_hyphens=False))

    def power_of(key, selected):
        return sum_power([results[key]["instances"][name][1:] for name in selected])

    def share(value):
        return f"{100 * value / total[main]:.1f}%"

    def masters_of(selected):
        count = Counter(first["instances"][name][0] for name in selected)
        return ", ".join(f"{number} {master}" for master, number in count.most_common(3)) + (
            f" and {len(count) - 3} other masters" if len(count) > 3 else "")

    def kinds_of(selected):
        count = Counter(classes[name] for name in selected)
        return ", ".join(f"{number} {class_name}" for class_name, number in count.most_common())

    out.append(f"power_breakdown: {args.def_file} (md5 {md5(args.def_file)[:8]})")
    note(f"netlist {args.netlist}, parasitics {args.parasitics}")
    for run_name, path in windows.items():
        period, edges = periods[run_name]
        note(f"{run_name} dump {path}: {args.clock} period {period:.1f} ps over {edges} rising edges")
    clock_list = ", ".join(f"{name} {data['period'] * 1e12:.1f} ps" for name, data in first["clocks"].items())
    note(f"SDC {args.sdc}: {clock_list}. Corners {args.typical} and {args.slow}, one session of the layout tool "
         f"each with each dump; logs and tables under {args.work}.")
    note("Power in mW unless said; 'load' is the full-load window, 'idle' the idle window. A net's switching power "
         "is counted with the cell that drives it, so a clock net's with its root gate, clock gate or tree buffer, "
         "and that of the nets the macros drive with the macros.")
    out.append("")

    # TOTALS
    out.append("TOTALS")
    table = Table(["", *[label[key] for key in keys]], [36, 9, 9, 9, 9])
    for column in COLUMNS[:3]:
        table.row(f"standard cells, {column}", *[mw(results[key]["groups"]["Total"][column]
                                                     - results[key]["groups"]["Macro"][column]) for key in keys])
    table.row("standard cells (session total)", *[mw(total[key]) for key in keys])
    table.row("standard cells (sum of the classes)", *[mw(power_of(key, cells)[3]) for key in keys])
    table.row("macros (session's macro group)", *[mw(results[key]["groups"]["Macro"]["total"]) for key in keys])
    out += table.text()
    note(f"The standard-cell totals are those of {args.idle_ratio} to the digit shown "
         f"({', '.join(f'{label[key]} {value}' for key, value in reproduced.items())}). In every run the classes "
         f"below add up to the session's sequential, clock, combinational and macro groups, column by column.")
    out.append("")

    # CLOCK NETWORK
    out.append("1. CLOCK NETWORK")
    table = Table(["", "cells", "internal", "switching", "leakage", label[main], "share", label[idle], label[slow],
                   label[slow_idle]], [32, 6, 8, 9, 8, 8, 6, 8, 8, 8])
    rows = []
    for class_name in CLOCK_CLASSES:
        selected = [name for name in clock_cells if classes[name] == class_name]
        parts = {key: power_of(key, selected) for key in keys}
        rows.append(parts[main])
        table.row(class_name, len(selected), *map(mw, parts[main]), share(parts[main][3]),
                  *[mw(parts[key][3]) for key in keys[1:]])
    tally(rows, power_of(main, clock_cells), "clock network")
    register_clock = {key: sum(results[key]["clock_only"].values()) for key in keys}
    table.row("register clock pins (clock only)", len(flops), mw(register_clock[main]), "", "",
              mw(register_clock[main]), share(register_clock[main]), *[mw(register_clock[key]) for key in keys[1:]])
    network = {key: power_of(key, clock_cells)[3] + register_clock[key] for key in keys}
    table.row("clock network", "", "", "", "", mw(network[main]), share(network[main]),
              *[mw(network[key]) for key in keys[1:]])
    out += table.text()
    note("The gates' and buffers' switching is that of the clock nets they drive; their internal power holds that "
         "of their own clock pins. Register clock pins: the flops' internal power with every data pin and output "
         "held still at the share of time high that the dump gave it (section 2). The macros' clock pins are inside "
         "their modelled internal power (section 8).")
    holds = [name for name in names if classes[name] == "hold buffers"]
    note(f"Hold buffers (hold*): {len(holds_on_clock)} of {len(holds)} drive or take a clock net, so they are "
         f"data-path cells and stand with the buffer classes (section 6), not here.")
    if clock_to_logic:
        note(f"{len(clock_to_logic)} cells outside the clock network take a clock net as an input, such as "
             f"{sorted(clock_to_logic)[0]}.")
    out.append("")
    note("Clock network by place in the tree and master (trunk: clkbuf_N_N__f_*, leaf: clkbuf_leaf_*, macro: "
         "clkbuf_macro_*, which drive the macros' clock pins)")
    table = Table(["cells of", "master", "cells", "internal", "switching", "leakage", label[main], "share",
                   label[idle], label[slow]], [12, 14, 6, 8, 9, 8, 8, 6, 8, 8], left=2)
    by_master = defaultdict(list)
    for name in clock_cells:
        by_master[(tree_place(name, classes[name]), first["instances"][name][0])].append(name)
    parts_list = []
    for (place, master), selected in sorted(by_master.items(), key=lambda item: -power_of(main, item[1])[3]):
        parts = {key: power_of(key, selected) for key in keys}
        parts_list.append(parts[main])
        table.row(place, master.replace("_ASAP7_75t", ""), len(selected), *map(mw, parts[main]),
                  share(parts[main][3]), mw(parts[idle][3]), mw(parts[slow][3]))
    tally(parts_list, power_of(main, clock_cells), "clock network by master")
    out += table.text()
    out.append("")

    # REGISTERS
    out.append("2. REGISTERS")
    table = Table(["", *[label[key] for key in keys]], [40, 9, 9, 9, 9])
    internal = {key: sum(results[key]["instances"][name][1] for name in flops) for key in keys}
    table.row("internal, clock only (data pins held)", *[mw(register_clock[key]) for key in keys])
    table.row("internal, data part", *[mw(internal[key] - register_clock[key]) for key in keys])
    table.row("internal", *[mw(internal[key]) for key in keys])
    table.row("switching of the nets they drive", *[mw(power_of(key, flops)[1]) for key in keys])
    table.row("leakage", *[mw(power_of(key, flops)[2]) for key in keys])
    table.row(f"registers ({len(flops)} flops)", *[mw(power_of(key, flops)[3]) for key in keys])
    out += table.text()
    controls = ", ".join(mw(sum(results[key]["control"].values())) for key in keys)
    note(f"Data part: the internal power less the clock-only part. Control: with the held pins set again to the "
         f"activity and share that the dump gave them, as the tool prints them (five and three digits), the flops' "
         f"internal power is {controls} mW, against {', '.join(mw(internal[key]) for key in keys)} mW above.")
    out.append("")

    # GROUPS
    out.append(f"3. REGISTER GROUPS at {label[main]}")
    note("By name with the indices and the synthesis suffix stripped. kind: DFF, DFFE (enable), SDFF (synchronous "
         "reset), SDFFE (both), from the synthesis suffix; root: the root gate that the clock passes (or the clock, "
         "where none); cg: share of the flops behind a synthesis clock gate; clocked: CLK transitions over twice "
         "the clock's frequency, the share of cycles clocked; toggles: output changes a cycle; idle: internal power "
         f"and clocked share at {label[idle]}. Power in mW.")
    clocks = first["clocks"]
    path_of = {name: clock_nets[dict(netlist.inputs(name))["CLK"]] for name in flops}
    groups = defaultdict(list)
    for name in flops:
        groups[group_of(name)].append(name)
    density = {}
    for key in (main, idle):
        pins = results[key]["pins"]
        for name in flops:
            frequency = 1.0 / clocks[path_of[name]["clock"]]["period"]
            clock_pin = pins.get(f"{name}/CLK")
            outputs = [pins[f"{name}/{pin}"] for pin, _ in netlist.outputs(name) if f"{name}/{pin}" in pins]
            if clock_pin is None or not outputs:
                raise Failed(f"{label[key]}: no activity of the clock pin or the output of {name}")
            density[key, name] = (clock_pin["density"] / (2 * frequency),
                                  max(pin["density"] for pin in outputs) / frequency)
    summary = []
    for group, members in groups.items():
        summary.append({
            "group": group, "flops": len(members),
            "kind": "/".join(sorted(set(kind_of(name) for name in members))),
            "root": "/".join(sorted(set(path_of[name]["root"] or path_of[name]["clock"] for name in members))),
            "gated": sum(1 for name in members if path_of[name]["gated"]) / len(members),
            "clocked": sum(density[main, name][0] for name in members) / len(members),
            "toggles": sum(density[main, name][1] for name in members) / len(members),
            "internal": sum(results[main]["instances"][name][1] for name in members),
            "clock": sum(results[main]["clock_only"][name] for name in members),
            "idle": sum(results[idle]["instances"][name][1] for name in members),
            "idle clocked": sum(density[idle, name][0] for name in members) / len(members)})
    summary.sort(key=lambda row: -row["internal"])
    tally([(row["internal"], row["clock"], row["idle"]) for row in summary],
          (internal[main], register_clock[main], internal[idle]), "register groups")
    table = Table(["group", "kind", "root", "flops", "cg", "clocked", "toggles", "internal", "clk only", "data",
                   "share", "idle", "clocked"], [25, 10, 5, 5, 4, 7, 7, 8, 8, 6, 5, 6, 7], left=3)
    for row in summary[:args.top_groups]:
        table.row(row["group"][:25], row["kind"], row["root"], row["flops"], f"{100 * row['gated']:.0f}%",
                  f"{row['clocked']:.3f}", f"{row['toggles']:.3f}", mw(row["internal"]), mw(row["clock"]),
                  mw(row["internal"] - row["clock"]), share(row["internal"]), mw(row["idle"]),
                  f"{row['idle clocked']:.3f}")
    rest = summary[args.top_groups:]
    if rest:
        rest_internal = sum(row["internal"] for row in rest)
        rest_clock = sum(row["clock"] for row in rest)
        table.row(f"{len(rest)} other groups", "", "", sum(row["flops"] for row in rest), "", "", "",
                  mw(rest_internal), mw(rest_clock), mw(rest_internal - rest_clock), share(rest_internal),
                  mw(sum(row["idle"] for row in rest)), "")
    table.row("registers", "", "", len(flops), "", "", "", mw(internal[main]), mw(register_clock[main]),
              mw(internal[main] - register_clock[main]), share(internal[main]), mw(internal[idle]), "")
    out += table.text()
    levers = [row for row in summary if row["clocked"] >= LEVER_CLOCKED and row["toggles"] < LEVER_TOGGLES]
    lever_clock = sum(row["clock"] for row in levers)
    note(f"Clocked in at least {LEVER_CLOCKED:.0%} of cycles with outputs changing in fewer than {LEVER_TOGGLES:.0%} "
         f"of them: {len(levers)} groups, {sum(row['flops'] for row in levers)} flops, {mw(lever_clock)} mW of "
         f"clock-only internal power ({share(lever_clock)} of the standard cells), "
         f"{mw(sum(row['internal'] for row in levers))} mW internal. The largest:")
    for row in sorted(levers, key=lambda row: -row["clock"])[:12]:
        out.append(f"    {row['group']} ({row['kind']}, {100 * row['gated']:.0f}% behind a clock gate): "
                   f"{row['flops']} flops, clocked {row['clocked']:.3f}, toggles {row['toggles']:.4f}, clock only "
                   f"{mw(row['clock'])} mW")
    by_kind = defaultdict(lambda: [0, 0.0])
    for row in levers:
        by_kind[row["kind"]][0] += row["flops"]
        by_kind[row["kind"]][1] += row["clock"]
    note("By kind: " + ", ".join(f"{kind} {count} flops {mw(power)} mW" for kind, (count, power)
                                 in sorted(by_kind.items(), key=lambda item: -item[1][1])) + ".")
    out.append("")

    # UNITS
    out.append("4. LOGIC BY UNIT (every cell but the registers and macros)")
    note("A cell takes the unit of the registers, macros and clock gates nearest in its fan-out cone, by fewest "
         "cells between (a clock gate counts as the unit of the registers and macros that its clock reaches; a "
         "register's or macro's unit is the first part of its name). Where the nearest are of several units, each "
         "passes on its share evenly and the largest share wins. A cell whose fan-out reaches none takes its unit "
         "the same way from its fan-in cone. The clock network's cells are unit 'clock'. "
         f"By fan-out {how['fan-out']} cells, by fan-in {how['fan-in']}, none {how['none']}"
         + (f" ({kinds_of([name for name in other_cells if units[name] == 'none'])})." if how["none"] else "."))
    table = Table(["unit", "cells", "internal", "switching", "leakage", label[main], "share", label[idle],
                   label[slow], "flops", "regs"], [21, 6, 8, 9, 8, 8, 6, 8, 8, 6, 8])
    by_unit = defaultdict(list)
    regs_by_unit = defaultdict(list)
    for name in names:
        if classes[name] == "register":
            regs_by_unit[units[name]].append(name)
        elif classes[name] != "macro":
            by_unit[units[name]].append(name)
    parts_list = []
    for unit in sorted(set(by_unit) | set(regs_by_unit), key=lambda unit: -power_of(main, by_unit[unit])[3]):
        parts = {key: power_of(key, by_unit[unit]) for key in keys}
        parts_list.append(parts[main])
        table.row(unit, len(by_unit[unit]), *map(mw, parts[main]), share(parts[main][3]), mw(parts[idle][3]),
                  mw(parts[slow][3]), len(regs_by_unit[unit]), mw(power_of(main, regs_by_unit[unit])[3]))
    logic = clock_cells + other_cells
    tally(parts_list, power_of(main, logic), "logic by unit")
    table.row("logic", len(logic), *map(mw, power_of(main, logic)), share(power_of(main, logic)[3]),
              mw(power_of(idle, logic)[3]), mw(power_of(slow, logic)[3]), len(flops), mw(power_of(main, flops)[3]))
    out += table.text()
    note("flops and regs: the unit's registers and their power (section 2), beside it for scale.")
    out.append("")

    # SWITCHING AND LEAKAGE
    out.append("5. SWITCHING, INTERNAL AND LEAKAGE")
    table = Table(["", "internal", "switching", "leakage", "total", "sw share"], [30, 9, 9, 9, 9, 9])
    for key in (main, idle, slow):
        parts_list = []
        for kind, selected in (("clock network cells", clock_cells), ("registers", flops),
                               ("other cells", other_cells)):
            parts = power_of(key, selected)
            parts_list.append(parts)
            table.row(f"{label[key]}, {kind}", *map(mw, parts), f"{100 * parts[1] / max(parts[3], 1e-30):.1f}%")
        parts = tally(parts_list, power_of(key, cells), f"{label[key]}: switching against internal power")
        table.row(f"{label[key]}, standard cells", *map(mw, parts), f"{100 * parts[1] / parts[3]:.1f}%")
    out += table.text()
    note("sw share: switching power over the total of the row.")
    out.append("")
    note("Leakage by threshold voltage (the master's suffix: _L, _R, _SL), with each flavour's total power")
    table = Table(["flavour", "cells", f"{label[main]}", label[idle], label[slow], label[slow_idle], "total",
                   "share"], [10, 6, 9, 9, 9, 9, 9, 6])
    by_flavour = defaultdict(list)
    for name in cells:
        by_flavour[flavour_of(first["instances"][name][0])].append(name)
    parts_list = []
    for flavour in [name for _, name in FLAVOURS] + ["other"]:
        selected = by_flavour.get(flavour, [])
        if selected:
            parts = {key: power_of(key, selected) for key in keys}
            parts_list.append([parts[key][2] for key in keys])
            table.row(flavour, len(selected), *[mw(parts[key][2]) for key in keys], mw(parts[main][3]),
                      share(parts[main][3]))
    tally(parts_list, [power_of(key, cells)[2] for key in keys], "leakage by threshold voltage")
    out += table.text()
    note(f"Leakage in each column; 'total' is the flavour's whole power at {label[main]}.")
    out.append("")

    # CLASSES
    out.append("6. BUFFER AND CELL CLASSES (by instance name)")
    table = Table(["class", "cells", "buf", "internal", "switching", "leakage", label[main], "share", label[idle],
                   label[slow]], [18, 6, 5, 8, 9, 8, 8, 6, 8, 8])
    by_class = defaultdict(list)
    for name in cells:
        by_class[classes[name]].append(name)
    order = sorted(by_class, key=lambda name: -power_of(main, by_class[name])[3])
    parts_list = []
    for class_name in order:
        selected = by_class[class_name]
        parts = {key: power_of(key, selected) for key in keys}
        parts_list.append(parts[main])
        buffers = sum(1 for name in selected if BUFFER_MASTERS.match(first["instances"][name][0]))
        table.row(class_name, len(selected), f"{100 * buffers / len(selected):.0f}%", *map(mw, parts[main]),
                  share(parts[main][3]), mw(parts[idle][3]), mw(parts[slow][3]))
    tally(parts_list, power_of(main, cells), "classes")
    out += table.text()
    names_of = {"hold buffers": "hold*", "rebuffers": "rebuffer*", "remaps": "remap*", "input buffers": "input*",
                "output buffers": "output*", "load-slew buffers": "load_slew*", "synthesis logic": "_N_",
                "spare cells": "spare_*", "tree buffers": "clkbuf_*", "clock gates": "clockgate$*, u_flowq.g_flow[*].u_gate.u_icg, u_csr.u_*_gate.u_icg",
                "root gates": "u_clkctl.u_gate_*.u_icg", "register": "the flops by their RTL names"}
    note("buf: the share of buffer and inverter masters. Names: "
         + "; ".join(f"{class_name} {names_of[class_name]}" for class_name in order if class_name in names_of)
         + (f"; other cells: {masters_of(by_class['other cells'])}." if "other cells" in by_class else "."))
    out.append("")
    note(f"The classes outside the clock network by unit, {label[main]} (mW)")
    unit_order = [unit for unit in sorted(set(units[name] for name in other_cells),
                                          key=lambda unit: -power_of(main, by_unit[unit])[3])][:8]
    table = Table(["class", *[unit.removeprefix("u_")[:7] for unit in unit_order], "rest"],
                  [18, *[7] * len(unit_order), 7])
    for class_name in order:
        if class_name in CLOCK_CLASSES + ("register",):
            continue
        selected = by_class[class_name]
        values = [power_of(main, [name for name in selected if units[name] == unit])[3] for unit in unit_order]
        rest_value = power_of(main, [name for name in selected if units[name] not in unit_order])[3]
        tally([[value] for value in values + [rest_value]], [power_of(main, selected)[3]],
              f"{class_name} by unit")
        table.row(class_name, *map(mw, values), mw(rest_value))
    out += table.text()
    out.append("")

    # NETS
    out.append(f"7. NETS OF MOST SWITCHING POWER at {label[main]} (the net that each cell drives)")
    ranked = sorted(cells, key=lambda name: -results[main]["instances"][name][2])
    for title, selected in (("all nets", ranked[:args.top_nets]),
                            ("outside the clock network",
                             [name for name in ranked if classes[name] not in CLOCK_CLASSES][:args.top_nets])):
        table = Table(["net", "driver", "master", "class", "unit", "loads", "uW", "idle uW"],
                      [28, 24, 14, 16, 8, 5, 6, 7], left=5)
        for name in selected:
            nets = [net for _, net in netlist.outputs(name)]
            loads = sum(len(netlist.loads.get(net, ())) for net in nets)
            table.row(",".join(nets)[:28], name[:24], first["instances"][name][0].replace("_ASAP7_75t", "")[:14],
                      classes[name][:16], units[name].removeprefix("u_")[:8], loads,
                      uw(results[main]["instances"][name][2]), uw(results[idle]["instances"][name][2]))
        note(f"{title.capitalize()}: these {len(selected)} switch "
             f"{mw(sum(results[main]['instances'][name][2] for name in selected))} mW of the standard cells' "
             f"{mw(power_of(main, cells)[1])} mW")
        out += table.text()
        out.append("")

    # MACROS
    out.append("8. MACROS")
    table = Table(["", *[label[key] for key in keys]], [44, 9, 9, 9, 9])
    macro_parts = {key: power_of(key, macros) for key in keys}
    for key in keys:
        tally([macro_parts[key]], [results[key]["groups"]["Macro"][column] for column in COLUMNS],
              f"{label[key]}: macros", [rounding(results[key]["groups"]["Macro"][column]) for column in COLUMNS])
    table.row("modelled internal power", *[mw(macro_parts[key][0]) for key in keys])
    table.row("switching of the nets they drive", *[mw(macro_parts[key][1]) for key in keys])
    table.row("leakage", *[mw(macro_parts[key][2]) for key in keys])
    table.row(f"macros ({len(macros)})", *[mw(macro_parts[key][3]) for key in keys])
    table.row("one macro, mean", *[mw(macro_parts[key][3] / len(macros)) for key in keys])
    out += table.text()
    masters = Counter(first["instances"][name][0] for name in macros)
    for master, count in sorted(masters.items()):
        estimate = macro_estimates.get(master)
        if estimate is None:
            note(f"{master}: no sign-off estimate in {args.limits}.")
        else:
            note(f"{master}: sign-off's estimate is {estimate:.1f} mW a macro in {args.limits}, {estimate * count:.1f} "
                 f"mW for {count}; the kit gives the macro no characterized power, so the modelled figures above "
                 f"are the Liberty view's own.")
    note(f"The standard-cell figures leave the macros out whole, and with them the nets that the macros drive: those "
         f"switch {uw(macro_parts[main][1])} uW at {label[main]}, {uw(macro_parts[idle][1])} uW at {label[idle]}.")
    return out


def main():
    parser = argparse.ArgumentParser(description="Where the standard cells' power goes, at full load and idle.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="the DEF's netlist, for the units and nets")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "LIBS"))
    parser.add_argument("--typical", default="TT")
    parser.add_argument("--slow", default="SS")
    parser.add_argument("--sdc", required=True, help="the functional mode's constraints")
    parser.add_argument("--parasitics", required=True, help="the layout's SPEF file")
    parser.add_argument("--activity", action="append", required=True, help="RUN=DUMP for workload and idle")
    parser.add_argument("--design", default="design.json", help="for the testbench's top")
    parser.add_argument("--scope", help="the design's instance in the dumps, by default the testbench's dut")
    parser.add_argument("--clock", default="clk", help="the core clock, by its name in the SDC and in the scope")
    parser.add_argument("--idle-ratio", required=True,
                        help="the idle ratio's log, whose standard-cell figures must be reproduced")
    parser.add_argument("--limits", required=True, help="sign-off's locked limits, for the macros' estimate")
    parser.add_argument("--tool", required=True, help="command line of the layout tool, which runs the Tcl script")
    parser.add_argument("--sessions", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--top-groups", type=int, default=TOP_GROUPS)
    parser.add_argument("--top-nets", type=int, default=TOP_NETS)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", help="the report's file, by default report.txt in the work folder")
    args = parser.parse_args()
    try:
        lines = breakdown(args)
    except (Failed, census.Unreadable, OSError, ValueError, KeyError) as error:
        print(f"FAIL power_breakdown: could not run: {error}")
        return 1
    report = args.report or os.path.join(args.work, "report.txt")
    with open(report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"power_breakdown: every table adds up to the session's figures; report {report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
