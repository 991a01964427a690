#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# Share of the nets whose drivers may lack parasitics, such as tie cells and unloaded macro outputs
PARASITIC_GAPS = 0.001
SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "macro_hold.tcl")
PARASITICS_LINE = re.compile(r"parasitics (\S+) unannotated (\d+) of (\d+) nets$")
MACRO_LINE = re.compile(r"macro (\S+)$")
CHECKED_LINE = re.compile(r"checked (\S+) (\S+) (-?[\d.]+) (\S+) (\S+)$")
UNCHECKED_LINE = re.compile(r"unchecked (\S+) (\S+) (\S+) (tie|logic|other|floating)$")


class Failed(Exception):
    pass


def read_settings(settings):
    """The macro's master and clock pins and the flow's hold margin in ps, from the flow's settings."""
    script = (f"source {{{settings}}}\n"
              "puts \"master $macro_master\"\n"
              "puts \"clocks [join $macro_clock_pins]\"\n"
              "puts \"margin $hold_margin\"\n")
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failed(f"could not read {settings}: {error}")
    if result.returncode != 0:
        raise Failed(f"could not read the macro and the hold margin from {settings}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition(" ")
        values[key] = value.strip()
    if not values.get("master") or not values.get("clocks") or not values.get("margin"):
        raise Failed(f"{settings} lacks macro_master, macro_clock_pins or hold_margin")
    return values["master"], values["clocks"].split(), float(values["margin"])


def netlist_macros(netlist, master):
    """Instance names of the master in the netlist."""
    pattern = re.compile(rf"^\s*{re.escape(master)}\s+\\?(\S+)\s*\(", re.M)
    with open(netlist) as handle:
        return {name for name in pattern.findall(handle.read())}


def session(args, master, clock_pins, corner, libs, mode, sdc):
    work = os.path.join(args.work, f"{corner}_{mode}")
    os.makedirs(work, exist_ok=True)
    result = os.path.join(work, "result.txt")
    log = os.path.join(work, "session.log")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ, HOLD_RESULT=result, HOLD_LEFS=" ".join(args.lef), HOLD_LIBS=libs,
                       HOLD_DEF=args.def_file, HOLD_SDC=sdc, HOLD_PARASITICS=args.parasitics, HOLD_MACRO=master,
                       HOLD_CLOCK_PINS=" ".join(clock_pins))
    with open(log, "w") as out:
        try:
            status = subprocess.run(shlex.split(args.tool) + [SESSION], stdout=out, stderr=subprocess.STDOUT,
                                    env=environment, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return f"ran out of its {args.timeout} s, see {log}"
    lines = open(result).read().splitlines() if os.path.exists(result) else []
    if status != 0 or lines[-1:] != ["done"]:
        return f"the session ended with {status} before its last line, see {log}"
    return lines[:-1]


def read_session(lines):
    """{macro: {pin: result}} from the session's lines, and what was wrong with them."""
    macros = {}
    problems = []
    annotation = None
    for line in lines:
        macro = MACRO_LINE.match(line)
        checked = CHECKED_LINE.match(line)
        unchecked = UNCHECKED_LINE.match(line)
        parasitics = PARASITICS_LINE.match(line)
        if macro:
            macros.setdefault(macro.group(1), {})
        elif checked:
            name, pin, slack, start, clock_pin = checked.groups()
            macros.setdefault(name, {})[pin] = ("checked", float(slack), start, clock_pin)
        elif unchecked:
            name, pin, value, driver = unchecked.groups()
            macros.setdefault(name, {})[pin] = ("unchecked", value, driver)
        elif parasitics:
            annotation = (int(parasitics.group(2)), int(parasitics.group(3)))
        else:
            problems.append(f"unparsed result line: {line}")
    if annotation is None:
        problems.append("no parasitic annotation read")
    elif annotation[0] > annotation[1] * PARASITIC_GAPS:
        problems.append(f"{annotation[0]} of {annotation[1]} nets lack parasitics, so the SPEF is not this layout's")
    return macros, problems


def check(args):
    master, clock_pins, margin = read_settings(args.settings)
    for path in [args.def_file, args.netlist, args.parasitics, *args.lef, *(sdc for _, sdc in args.mode)]:
        if not os.path.exists(path):
            raise Failed(f"missing {path}")
    for corner, libs in args.corner:
        if not libs.split():
            raise Failed(f"no Liberty for corner {corner}")
        for lib in libs.split():
            if not os.path.exists(lib):
                raise Failed(f"missing Liberty of corner {corner}: {lib}")
    expected = netlist_macros(args.netlist, master)
    if not expected:
        raise Failed(f"no {master} in {args.netlist}")

    # SESSIONS
    # One corner and one mode a session, since a session holds one set of libraries and constraints
    jobs = [(corner, libs, mode, sdc) for corner, libs in args.corner for mode, sdc in args.mode]
    with ThreadPoolExecutor(max_workers=args.sessions) as pool:
        outcomes = list(pool.map(lambda job: session(args, master, clock_pins, *job), jobs))

    # RESULTS
    # Every input pin but the clocks has a hold check against its own macro's clock, or is constant
    problems = []
    notes = []
    worst = {}        # (macro, corner, mode): (slack, pin, start)
    pin_counts = {}
    constants = {}
    labels = []
    for (corner, _, mode, _), lines in zip(jobs, outcomes):
        label = f"{corner} {mode}"
        if isinstance(lines, str):
            problems.append(f"{label}: {lines}")
            continue
        labels.append((corner, mode))
        macros, session_problems = read_session(lines)
        problems += [f"{label}: {problem}" for problem in session_problems]
        if not macros:
            problems.append(f"{label}: no {master} found in {args.def_file}")
        elif set(macros) != expected:
            missing = sorted(expected - set(macros))
            extra = sorted(set(macros) - expected)
            problems.append(f"{label}: the layout's {master} instances differ from the netlist's"
                            + (f", {len(missing)} missing such as {missing[0]}" if missing else "")
                            + (f", {len(extra)} more such as {extra[0]}" if extra else ""))
        for macro, pins in sorted(macros.items()):
            pin_counts[macro] = len(pins)
            own_clocks = {f"{macro}/{name}" for name in clock_pins}
            unconstrained = []
            held = []
            constant = 0
            for pin, result in sorted(pins.items()):
                if result[0] == "checked":
                    _, slack, start, clock_pin = result
                    if clock_pin not in own_clocks:
                        unconstrained.append(f"{pin} (checked against {clock_pin})")
                    elif (macro, corner, mode) not in worst or slack < worst[macro, corner, mode][0]:
                        worst[macro, corner, mode] = (slack, pin, start)
                elif result[1] in ("0", "1"):
                    constant += 1
                    if result[2] != "tie":
                        held.append(pin)
                else:
                    unconstrained.append(pin)
            constants[macro, corner, mode] = constant
            if unconstrained:
                problems.append(f"{label}: {len(unconstrained)} input pins of {macro} have no hold check, such as "
                                f"{', '.join(unconstrained[:3])}")
            elif (macro, corner, mode) not in worst:
                problems.append(f"{label}: no input pin of {macro} has a hold check")
            if held:
                notes.append(f"  {label}: {len(held)} input pins of {macro} are held constant by the mode's case "
                             f"analysis, such as {held[0]}")

    # TABLE
    names = sorted(pin_counts)
    print(f"macro_hold: {args.def_file}, parasitics {args.parasitics}, grade {os.environ.get('PIFO_GRADE', 'unset')}")
    print(f"  Worst hold slack at the input pins of each {master} but {' and '.join(clock_pins)}, in ps, against "
          f"the flow's hold margin of {margin:g} ps. Pins tied or held constant have no check.")
    column = f"  {'corner mode':<11} {'const':>5} {'worst':>6}  {'at':<16}"
    header = f"  {'macro':<30} {'pins':>4}" + column * len(labels)
    print(header.rstrip())
    failed = set()
    for macro in names:
        row = f"  {macro:<30} {pin_counts[macro]:>4}"
        for corner, mode in labels:
            constant = constants.get((macro, corner, mode), 0)
            if (macro, corner, mode) in worst:
                slack, pin, start = worst[macro, corner, mode]
                row += f"  {f'{corner} {mode}':<11} {constant:>5} {slack:>6.1f}  {pin:<16}"
                if slack < margin:
                    failed.add(macro)
                    problems.append(f"{macro} {corner} {mode}: {slack:.1f} ps at {pin} from {start}, below the "
                                    f"margin of {margin:g} ps")
            else:
                row += f"  {f'{corner} {mode}':<11} {constant:>5} {'none':>6}  {'':<16}"
        print(row.rstrip())
    for note in notes:
        print(note)

    # VERDICT
    for problem in problems:
        print(f"FAIL macro_hold: {problem}")
    corners = ", ".join(dict.fromkeys(corner for corner, _ in labels))
    modes = " and ".join(dict.fromkeys(mode for _, mode in labels))
    if worst:
        macro, corner, mode = min(worst, key=worst.get)
        slack, pin, _ = worst[macro, corner, mode]
        if failed:
            print(f"FAIL macro_hold: {len(failed)} of {len(names)} macros hold less than {margin:g} ps at {corners} "
                  f"(worst {slack:.1f} ps, {macro}/{pin}, {mode})")
        elif not problems:
            print(f"PASS macro_hold: every input pin of the {len(names)} macros holds {margin:g} ps or more at "
                  f"{corners} in {modes} (worst {slack:.1f} ps, {macro}/{pin}, {mode})")
            return 0
    elif not problems:
        print(f"FAIL macro_hold: no hold check read at any {master}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Hold slack at every input pin of the register-file macros, but "
                                                 "their clocks, against the flow's hold margin.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="the layout's netlist, for the macros it must hold")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "LIBS"),
                        help="a corner and its Liberty files, in one word")
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"))
    parser.add_argument("--parasitics", required=True, help="the SPEF of the corner")
    parser.add_argument("--settings", required=True, help="the flow's settings, for the macro and hold_margin")
    parser.add_argument("--tool", default="openroad -no_splash -threads 1 -exit",
                        help="command line of the layout tool, which runs the session's Tcl script")
    parser.add_argument("--sessions", type=int, default=4, help="sessions side by side")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    try:
        return check(args)
    except (Failed, OSError, ValueError) as error:
        print(f"FAIL macro_hold: could not run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
