#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# Share of the nets whose drivers may lack parasitics, such as unloaded macro outputs
PARASITIC_GAPS = 0.001
SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_report.tcl")
CLOCK_LINE = re.compile(r"clock (\S+) sinks (\d+) earliest (-?[\d.]+) latest (-?[\d.]+) skew (-?[\d.]+) "
                        r"first (\S+) last (\S+)$")
UNREACHED_LINE = re.compile(r"unreached (\S+) (\d+) of (\d+) sinks, such as (\S+)$")
LIMIT_LINE = re.compile(r"limit (\S+) (none|[\d.]+(?:[eE][-+]?\d+)?)$")
SLEW_LINE = re.compile(r"slew (\S+) read (\d+) of (\d+) sinks (\d+) tree (\d+) buffers (\d+) inverters (\d+) "
                       r"gates (\d+) other (\d+) worst (-?[\d.]+) at (\S*)$")
UNREAD_LINE = re.compile(r"unread (\S+) (\d+) such as (\S+)$")


class Failed(Exception):
    pass


def read_targets(settings):
    """The clock tree targets of the flow's settings, in ps: {clock: (skew, insertion)}."""
    script = (f"source {{{settings}}}\n"
              "foreach {clock target} $clock_targets {\n"
              "  puts \"$clock [dict get $target skew] [dict get $target insertion]\"\n"
              "}\n")
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failed(f"could not read {settings}: {error}")
    if result.returncode != 0:
        raise Failed(f"could not read clock_targets from {settings}: {result.stderr.strip()}")
    targets = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) != 3:
            raise Failed(f"{settings}: unparsed clock target: {line}")
        targets[words[0]] = (float(words[1]), float(words[2]))
    if not targets:
        raise Failed(f"{settings} gives no clock targets")
    return targets


def session(args, corner, libs, mode, sdc):
    work = os.path.join(args.work, f"{corner}_{mode}")
    os.makedirs(work, exist_ok=True)
    result = os.path.join(work, "result.txt")
    log = os.path.join(work, "session.log")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ, CLOCK_RESULT=result, CLOCK_LEFS=" ".join(args.lef), CLOCK_LIBS=libs,
                       CLOCK_DEF=args.def_file, CLOCK_SDC=sdc, CLOCK_PARASITICS=args.parasitics,
                       CLOCK_PLATFORM=args.platform or "")
    command = shlex.split(args.tool) + [SESSION]
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return corner, mode, f"ran out of its {args.timeout} s, see {log}"
    lines = open(result).read().splitlines() if os.path.exists(result) else []
    if status != 0 or lines[-1:] != ["done"]:
        return corner, mode, f"the session ended with {status} before its last line, see {log}"
    return corner, mode, lines[:-1]


def report(args):
    targets = read_targets(args.settings)
    for path in [args.def_file, *args.lef, *(sdc for _, sdc in args.mode)]:
        if not os.path.exists(path):
            raise Failed(f"missing {path}")
    if args.parasitics != "placement" and not os.path.exists(args.parasitics):
        raise Failed(f"missing parasitics {args.parasitics}")
    for corner, libs in args.corner:
        for lib in libs.split():
            if not os.path.exists(lib):
                raise Failed(f"missing Liberty of corner {corner}: {lib}")

    # SESSIONS
    # One corner and one mode a session, since a session holds one set of libraries and constraints
    jobs = [(corner, libs, mode, sdc) for corner, libs in args.corner for mode, sdc in args.mode]
    with ThreadPoolExecutor(max_workers=args.sessions) as pool:
        outcomes = list(pool.map(lambda job: session(args, *job), jobs))

    # RESULTS
    rows = []
    slews = {}
    limits = {}
    problems = []
    unreached_counts = {}
    sdcs = dict(args.mode)
    for corner, mode, lines in outcomes:
        if isinstance(lines, str):
            problems.append(f"{corner} {mode}: {lines}")
            continue
        seen = set()
        for line in lines:
            clock = CLOCK_LINE.match(line)
            limit = LIMIT_LINE.match(line)
            slew = SLEW_LINE.match(line)
            unread = UNREAD_LINE.match(line)
            unreached = UNREACHED_LINE.match(line)
            if unreached:
                seen.add(unreached.group(1))
                unreached_counts[unreached.group(1), corner, mode] = int(unreached.group(2))
                problems.append(f"{corner} {mode}: no clock arrives at {unreached.group(2)} of "
                                f"{unreached.group(3)} sinks of {unreached.group(1)}, such as {unreached.group(4)}")
            elif clock:
                seen.add(clock.group(1))
                rows.append((clock.group(1), corner, mode, int(clock.group(2)), float(clock.group(3)),
                             float(clock.group(4)), float(clock.group(5)), clock.group(7)))
            elif limit:
                limits[limit.group(1), corner, mode] = None if limit.group(2) == "none" else float(limit.group(2))
            elif slew:
                read, expected, sinks, tree = map(int, slew.group(2, 3, 4, 5))
                slews[slew.group(1), corner, mode] = (read, expected, sinks, tree, int(slew.group(9)),
                                                      float(slew.group(10)), slew.group(11))
            elif unread:
                problems.append(f"{corner} {mode}: no slew read at {unread.group(2)} pins of the tree of "
                                f"{unread.group(1)}, such as {unread.group(3)}")
            elif line.startswith("parasitics "):
                annotation = re.search(r" unannotated (\d+) of (\d+) nets$", line)
                if not annotation and line != "parasitics placement":
                    problems.append(f"{corner} {mode}: unparsed result line: {line}")
                elif annotation and int(annotation.group(1)) > int(annotation.group(2)) * PARASITIC_GAPS:
                    problems.append(f"{corner} {mode}: {annotation.group(1)} of {annotation.group(2)} nets lack "
                                    f"parasitics, so the SPEF is not this layout's")
            else:
                problems.append(f"{corner} {mode}: unparsed result line: {line}")
        for clock in sorted(set(targets) - seen):
            problems.append(f"{corner} {mode}: no result for {clock}")
        for clock in sorted(seen - set(targets)):
            problems.append(f"{corner} {mode}: {clock} has no target in {args.settings}")
        for clock in sorted(seen):
            if (clock, corner, mode) not in limits:
                problems.append(f"{corner} {mode}: no clock path limit read for {clock}")
            elif limits[clock, corner, mode] is None:
                problems.append(f"{corner} {mode}: {sdcs[mode]} sets no slew limit on the clock paths of {clock} "
                                f"(set_max_transition -clock_path)")
            if (clock, corner, mode) not in slews:
                problems.append(f"{corner} {mode}: no clock slew read for {clock}")

    print(f"clock_report: {args.def_file}, parasitics {args.parasitics}")
    print("  Insertion is the late arrival of the rising edge at a clock's registers and macros after its port, and")
    print("  skew the spread of that arrival, in ps.")
    print(f"  {'clock':<8} {'corner':<6} {'mode':<6} {'sinks':>6} {'earliest':>9} {'insertion':>9} {'skew':>7}"
          f"  targets (ps)")
    failed = 0
    for clock, corner, mode, sinks, earliest, latest, skew, last in sorted(rows):
        skew_target, insertion_target = targets[clock]
        over = []
        if skew > skew_target:
            over.append("skew")
        if latest > insertion_target:
            over.append("insertion")
        failed += bool(over)
        missing = unreached_counts.get((clock, corner, mode))
        print(f"  {clock:<8} {corner:<6} {mode:<6} {sinks:>6} {earliest:>9.1f} {latest:>9.1f} {skew:>7.1f}"
              f"  {skew_target:.0f} / {insertion_target:.0f}" + (f"  over: {', '.join(over)} (latest {last})" if over else "")
              + (f"  {missing} more sinks see no clock" if missing else ""))

    # CLOCK SLEW
    # A pin that was found but not read fails the tree, as a pin over the limit does
    print("  Clock slew is the worst late slew, rise or fall, at every pin from the clock port through the tree's")
    print("  buffers, inverters and gates to the register and macro clock pins, in ps. Pins read are counted against")
    print("  the pins found, which include every clock pin of the sinks and both sides of every cell of the tree.")
    print(f"  {'clock':<8} {'corner':<6} {'mode':<6} {'pins':>6} {'of':>6} {'sinks':>6} {'cells':>6} {'worst':>7}"
          f" {'limit':>6}  at")
    good_trees = 0
    for (clock, corner, mode), (read, expected, sinks, tree, other, worst, pin) in sorted(slews.items()):
        limit = limits.get((clock, corner, mode))
        over = limit is not None and worst > limit
        short = read < expected or read < sinks + tree
        good_trees += limit is not None and not over and not short
        print(f"  {clock:<8} {corner:<6} {mode:<6} {read:>6} {expected:>6} {sinks:>6} {tree:>6} {worst:>7.1f}"
              f" {'none' if limit is None else f'{limit:g}':>6}  {pin}" + ("  over" if over else ""))
        if over:
            problems.append(f"clock slew of {clock} at {corner} {mode} is {worst:.1f} ps at {pin}, over the limit "
                            f"of {limit:g} ps")
        if short:
            problems.append(f"clock slew of {clock} at {corner} {mode} read at {read} of {expected} pins "
                            f"({sinks} sinks, {tree} cells of the tree)")
        if other:
            print(f"  {clock} at {corner} {mode}: {other} of the tree's cells are neither buffers, inverters nor clock"
                  f" gates (such as muxes)")

    for problem in problems:
        print(f"FAIL clock_report: {problem}")
    if rows:
        print(f"{'FAIL' if failed else 'PASS'} clock_report: {len(rows) - failed} of {len(rows)} clock figures "
              f"within the targets of {args.settings}")
    if slews:
        verdict = "PASS" if good_trees == len(slews) else "FAIL"
        print(f"{verdict} clock_report: {good_trees} of {len(slews)} clock trees read in full and within the slew "
              f"limit of their SDC")
    return 1 if problems or failed or not rows or not slews else 0


def main():
    parser = argparse.ArgumentParser(description="Skew, insertion delay and slew of every clock tree at every corner "
                                                 "and mode.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "LIBS"),
                        help="a corner and its Liberty files, in one word")
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"))
    parser.add_argument("--parasitics", required=True, help="a SPEF file, or 'placement' to estimate them")
    parser.add_argument("--platform", help="the platform folder, for the estimate's wire values")
    parser.add_argument("--settings", required=True, help="the flow's settings, for clock_targets")
    parser.add_argument("--tool", default="openroad -no_splash -threads 1 -exit",
                        help="command line of the layout tool, which runs the session's Tcl script")
    parser.add_argument("--sessions", type=int, default=4, help="sessions side by side")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    try:
        return report(args)
    except (Failed, OSError, ValueError) as error:
        print(f"FAIL clock_report: could not run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
