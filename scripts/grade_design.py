#!/usr/bin/env python3
"""Write the design description of one speed grade: design.json with the core clock's period and target set to
the grade's, and every other key as it stands. Sign-off runs the bench at that period."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the committed design.json")
    parser.add_argument("--clock", required=True, help="the port of the clock whose period the grade sets")
    parser.add_argument("--period-ns", required=True, type=float)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.design) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == args.clock]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {args.design} has {len(clocks)} clocks on port {args.clock}, not one")
    if args.period_ns <= 0:
        sys.exit(f"grade_design: period {args.period_ns} ns is not positive")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"grade_design: {args.out}, {args.clock} at {args.period_ns} ns")


if __name__ == "__main__":
    main()
