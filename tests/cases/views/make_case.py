#!/usr/bin/env python3
import argparse
import os
import re

SETUP_GROWTH = 900.0         # ps added to one input's setup arc at SS
KEPT = [".gds", ".v", ".spef", ".func.sdc", "_TT.lib", "_FF.lib"]


def block_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    raise SystemExit("make_case: unbalanced braces")


def move_port(lef, port):
    """Moves the port from its edge to the north edge (south for a north port) and closes M8 over the block."""
    width, height = (float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", lef).groups())
    start = lef.index(f"  PIN {port}\n")
    end = lef.index(f"  END {port}\n", start)
    body = lef[start:end]
    shapes = [tuple(float(value) for value in match) for match in
              re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body)]
    if not shapes or "    PORT" not in body:
        raise SystemExit(f"make_case: {port} has no shapes")
    north = not any(abs(box[3] - height) < 1e-3 for box in shapes)
    side = "north" if north else "south"
    layer = re.search(r"LAYER\s+(\S+)", body).group(1)
    x1, y1, x2, y2 = shapes[0]
    size = min(x2 - x1, y2 - y1)
    middle = round(width / 2, 3)
    moved = (middle, height - size, middle + size, height) if north else (middle, 0.0, middle + size, size)
    rect = " ".join(f"{value:g}" for value in moved)
    body = body[:body.index("    PORT")] + f"    PORT\n      LAYER {layer} ;\n        RECT  {rect} ;\n    END\n"
    lef = lef[:start] + body + lef[end:]
    lef = lef.replace("  OBS\n", f"  OBS\n    LAYER M8 ;\n     RECT  0 0 {width:g} {height:g} ;\n", 1)
    return lef, [f"FAIL views lef: {port} is on the {side} edge",
                 f"FAIL views lef: obstruction on M8 at (0, 0) ({width:g}, {height:g}) is no supply wire"]


def lengthen_setup(lib, port):
    """Adds SETUP_GROWTH to every value of the port's setup arcs."""
    start = lib.index(f'pin("{port}")')
    end = block_end(lib, start)
    pin = lib[start:end]
    pieces = []
    edited = 0
    position = 0
    for match in re.finditer(r"timing\(\)\s*\{", pin):
        if match.start() < position:
            continue
        close = block_end(pin, match.start())
        group = pin[match.start():close]
        if re.search(r"timing_type\s*:\s*setup_rising", group):
            group = re.sub(r"values\(([^)]*)\)", lambda values: "values(" + re.sub(
                r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) + SETUP_GROWTH:g}",
                values.group(1)) + ")", group)
            edited += 1
        pieces += [pin[position:match.start()], group]
        position = close
    if not edited:
        raise SystemExit(f"make_case: {port} has no setup arc")
    return lib[:start] + "".join(pieces) + pin[position:] + lib[end:], [f"FAIL views liberty func: {port} setup"]


def hold_gates(sdc, port):
    """Drops the lines that leave the clock gates' held enables free, as release 1.0 wrote the shift SDC."""
    lines = sdc.splitlines(keepends=True)
    kept = [line for line in lines if not line.startswith("set_logic_dc ")]
    if len(kept) == len(lines):
        raise SystemExit("make_case: the shift SDC leaves no clock gate enable free")
    if f"[get_ports {{{port}}}]" not in sdc:
        raise SystemExit(f"make_case: the shift SDC has no budget on {port}")
    return "".join(kept), [f"FAIL views open shift: {port} has an"]


def main():
    parser = argparse.ArgumentParser(description="A copy of the views with a port on the wrong edge, an "
                                                 "obstruction on M8, a setup arc too long and the shift mode's "
                                                 "clock gates held.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--port", default="deq_valid", help="the port moved in the abstract")
    parser.add_argument("--input", default="enq_valid", help="the input whose setup arc grows")
    parser.add_argument("--untimed", default="deq_valid",
                        help="a port that plain OpenSTA leaves untimed in shift mode with the gates held")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    for suffix in KEPT:
        link = os.path.join(args.out, f"{args.top}{suffix}")
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.abspath(os.path.join(args.views, f"{args.top}{suffix}")), link)

    lef, lef_faults = move_port(open(os.path.join(args.views, f"{args.top}.lef")).read(), args.port)
    open(os.path.join(args.out, f"{args.top}.lef"), "w").write(lef)
    lib, lib_faults = lengthen_setup(open(os.path.join(args.views, f"{args.top}_SS.lib")).read(), args.input)
    open(os.path.join(args.out, f"{args.top}_SS.lib"), "w").write(lib)
    sdc, sdc_faults = hold_gates(open(os.path.join(args.views, f"{args.top}.shift.sdc")).read(), args.untimed)
    # An older case kept this file as a link into the views, which the write would go through
    path = os.path.join(args.out, f"{args.top}.shift.sdc")
    if os.path.lexists(path):
        os.remove(path)
    open(path, "w").write(sdc)
    with open(os.path.join(args.out, "faults.txt"), "w") as handle:
        for fault in lef_faults + lib_faults + sdc_faults:
            handle.write(fault + "\n")
    print(f"make_case: {args.out}: {args.port} moved, M8 closed, setup of {args.input} {SETUP_GROWTH:g} ps longer, "
          "shift clock gates held")


if __name__ == "__main__":
    main()
