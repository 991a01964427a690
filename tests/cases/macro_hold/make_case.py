#!/usr/bin/env python3
import argparse
import os
import re

# The core clock's insertion target of the flow, which a budget set before the tree would give the macros
LATE_LATENCY = 300


def read_settings(settings):
    text = open(settings).read()
    master = re.search(r"^set macro_master (\S+)", text, re.M)
    clocks = re.search(r"^set macro_clock_pins \{([^}]*)\}", text, re.M)
    if not master or not clocks:
        raise SystemExit(f"make_case: no macro_master or macro_clock_pins in {settings}")
    return master.group(1), clocks.group(1).split()


def late_clock(sdc, path, master, clock_pins):
    lines = [f'set case_macros [get_cells -hierarchical -filter "ref_name == {master}"]',
             f"foreach case_pin {{{' '.join(clock_pins)}}} {{",
             '  set case_pins [get_pins -of_objects $case_macros -filter "lib_pin_name == $case_pin"]',
             f"  set_clock_latency {LATE_LATENCY} $case_pins",
             "}"]
    with open(path, "w") as handle:
        handle.write(open(sdc).read().rstrip("\n") + "\n\n" + "\n".join(lines) + "\n")


def no_hold(sdc, path, master):
    line = f'set_false_path -hold -to [get_cells -hierarchical -filter "ref_name == {master}"]'
    with open(path, "w") as handle:
        handle.write(open(sdc).read().rstrip("\n") + "\n\n" + line + "\n")


def main():
    parser = argparse.ArgumentParser(description="Copy the constraints with a fault at the macros' hold checks.")
    parser.add_argument("--settings", required=True, help="the flow's settings, for the macro and its clock pins")
    parser.add_argument("--late-sdc", required=True,
                        help=f"copy this SDC to late.NAME with the macros' clock pins at an ideal {LATE_LATENCY} ps")
    parser.add_argument("--open-sdc", required=True,
                        help="copy this SDC to open.NAME with a false path for hold into every macro")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    master, clock_pins = read_settings(args.settings)
    late_clock(args.late_sdc, os.path.join(args.out, "late." + os.path.basename(args.late_sdc)), master, clock_pins)
    no_hold(args.open_sdc, os.path.join(args.out, "open." + os.path.basename(args.open_sdc)), master)


if __name__ == "__main__":
    main()
