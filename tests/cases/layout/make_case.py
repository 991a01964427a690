#!/usr/bin/env python3
import argparse
import json
import os
import re

DBU = 1000
ROW = 0.27
MARGIN = 1.08
CORE = (66.096, 40.5)         # a 1.6 to 1 die
CHANNEL = 6.372
HALO = 2.16
FLOP = ("SDFHx1_ASAP7_75t_L", 1.35)
MACRO = "fakeregfile_128x64"
CHAINS = 16
FABRIC_FLOPS = 24
UTILIZATION = 0.65


def um(value):
    return int(round(value * DBU))


def macro_size(lef):
    for line in open(lef):
        words = line.split()
        if words[:1] == ["SIZE"]:
            return float(words[1]), float(words[3])
    raise SystemExit(f"make_case: no SIZE in {lef}")


def setting(text, name):
    match = re.search(rf"^set {name} (\{{[^}}]*\}}|\S+)", text, re.M)
    if not match:
        raise SystemExit(f"make_case: the settings set no {name}")
    return match.group(1).strip("{}").split()


def cell_pins(lef, names):
    """Input and output pin names of each named cell of a LEF."""
    pins, cell, pin = {}, None, None
    for line in open(lef):
        words = line.replace(";", " ").split()
        if words[:1] == ["MACRO"]:
            cell = words[1] if words[1] in names else None
            if cell:
                pins[cell] = {"INPUT": [], "OUTPUT": []}
        elif cell and words[:1] == ["PIN"]:
            pin = words[1]
        elif cell and pin and words[:1] == ["DIRECTION"] and words[1] in ("INPUT", "OUTPUT"):
            pins[cell][words[1]].append(pin)
    missing = set(names) - set(pins)
    if missing:
        raise SystemExit(f"make_case: {lef} has no {', '.join(sorted(missing))}")
    return pins


def spare_cells(spares, macros, macro_width, macro_height, moved=False):
    """The spare groups on the flow's grid over the rows, each tie and its gates side by side, and their nets;
    with moved, the first group lies 30 um east of its point."""
    core_x1, core_y1, core_x2, core_y2 = MARGIN, MARGIN, MARGIN + CORE[0], MARGIN + CORE[1]
    columns, rows = int(spares["columns"]), int(spares["rows"])
    cells, nets = [], []
    group = 0
    for column in range(columns):
        x = core_x1 + (core_x2 - core_x1) * (2 * column + 1) / (2 * columns)
        bottom = core_y1
        for _, mx, my, _ in macros:
            if mx - CHANNEL / 2 <= x <= mx + macro_width + CHANNEL / 2:
                bottom = max(bottom, my + macro_height + HALO)
        for row in range(rows):
            y = bottom + (core_y2 - bottom) * (2 * row + 1) / (2 * rows)
            group += 1
            name = f"{spares['prefix']}{group}"
            at = x + (30 if moved and group == 1 else 0)
            tie = spares["tie"]
            cells.append((f"{name}_tie", tie, at, y))
            terms = [(f"{name}_tie", spares["pins"][tie]["OUTPUT"][0])]
            at += 0.216
            for index, master in enumerate(spares["group"], 1):
                cells.append((f"{name}_{index}", master, at, y))
                terms += [(f"{name}_{index}", pin) for pin in spares["pins"][master]["INPUT"]]
                at += 0.216
            nets.append((f"{name}_low", terms))
    return cells, nets


def write_case(path, macro_orients, macro_width, macro_height, spares, extra_rows=0, moved=False):
    die = (CORE[0] + 2 * MARGIN, CORE[1] + 2 * MARGIN + extra_rows * ROW)
    core_x, core_y = MARGIN, MARGIN
    macros = [(f"u_mem_{index}.u_macro", core_x + index * (macro_width + CHANNEL), core_y, orient)
              for index, orient in enumerate(macro_orients)]
    row_east = core_x + 2 * macro_width + CHANNEL + CHANNEL / 2

    # Flops fill the rows east of the macros and above their keep-out, to the planned utilization
    core_area = CORE[0] * CORE[1]
    flop_count = int((UTILIZATION * core_area - len(macros) * macro_width * macro_height) / (FLOP[1] * ROW)) + 1
    places = []
    rows = int(CORE[1] / ROW)
    for row in range(rows):
        y = core_y + row * ROW
        x = core_x if y >= core_y + macro_height + HALO else row_east + HALO
        while x + FLOP[1] <= core_x + CORE[0] and len(places) < flop_count:
            places.append((x, y))
            x += FLOP[1]
    if len(places) < flop_count:
        raise SystemExit("make_case: the flops do not fit")

    # Two synchronizers, each first stage followed by its second
    names = [f"u_logic.r{index}$_DFF_P_" for index in range(flop_count)]
    names[10], names[11] = "u_sync_a.stage1$_DFF_P_", "u_sync_a.stage2$_DFF_P_"
    names[-6], names[-5] = "u_sync_b.stage1$_DFF_P_", "u_sync_b.stage2$_DFF_P_"
    core_count = flop_count - FABRIC_FLOPS
    chains = []
    start = 0
    for chain in range(CHAINS - 1):
        end = round(core_count * (chain + 1) / (CHAINS - 1))
        chains.append(list(range(start, end)))
        start = end
    chains.append(list(range(core_count, flop_count)))

    pins = [("enq_valid", 0, um(die[1] / 2), "M4"), ("deq_valid", um(die[0]), um(die[1] / 2), "M4"),
            ("ahb_hsel", um(die[0] / 2), um(die[1]), "M5"), ("clk", um(row_east + 4), 0, "M5")]
    for chain in range(CHAINS):
        pins.append((f"scan_in[{chain}]", um(row_east + 6 + chain * 0.8), 0, "M5"))
        pins.append((f"scan_out[{chain}]", um(row_east + 6 + chain * 0.8 + 0.4), 0, "M5"))

    with open(path, "w") as out:
        out.write(f"VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN case ;\n")
        out.write(f"UNITS DISTANCE MICRONS {DBU} ;\nDIEAREA ( 0 0 ) ( {um(die[0])} {um(die[1])} ) ;\n")
        for row in range(rows):
            out.write(f"ROW ROW_{row} asap7sc7p5t {um(core_x)} {um(core_y + row * ROW)} "
                      f"{'FS' if row % 2 else 'N'} DO {int(CORE[0] / 0.054)} BY 1 STEP 54 0 ;\n")
        spare_list, spare_nets = spare_cells(spares, macros, macro_width, macro_height, moved)
        out.write(f"COMPONENTS {len(macros) + flop_count + len(spare_list)} ;\n")
        for name, x, y, orient in macros:
            out.write(f"- {name} {MACRO} + FIXED ( {um(x)} {um(y)} ) {orient} ;\n")
        for name, (x, y) in zip(names, places):
            out.write(f"- {name} {FLOP[0]} + PLACED ( {um(x)} {um(y)} ) N ;\n")
        for name, master, x, y in spare_list:
            out.write(f"- {name} {master} + PLACED ( {um(x)} {um(y)} ) N ;\n")
        out.write("END COMPONENTS\n")
        out.write(f"PINS {len(pins)} ;\n")
        for name, x, y, layer in pins:
            out.write(f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n  + LAYER {layer} ( -12 0 ) ( 12 24 )"
                      f" + PLACED ( {x} {y} ) N ;\n")
        out.write("END PINS\n")
        out.write("SPECIALNETS 1 ;\n- VDD ( * VDD ) + USE POWER\n")
        out.write(f"  + ROUTED M9 1600 + SHAPE STRIPE ( {um(20)} 0 ) ( * {um(die[1])} )\n")
        for layer in ("M1", "M2"):
            out.write(f"  NEW {layer} 18 + SHAPE FOLLOWPIN ( {um(core_x)} {um(core_y)} ) ( {um(core_x + CORE[0])} * )\n")
        out.write("  ;\n")
        out.write("END SPECIALNETS\n")
        nets = []
        for chain, members in enumerate(chains):
            previous = ("PIN", f"scan_in[{chain}]")
            for member in members:
                nets.append((f"n_{chain}_{member}", [previous, (names[member], "SI")]))
                previous = (names[member], "QN")
            nets.append((f"scan_out[{chain}]", [previous, ("PIN", f"scan_out[{chain}]")]))
        for name, x, y, layer in pins:
            if not name.startswith("scan"):
                nets.append((name, [("PIN", name)]))
        nets.extend(spare_nets)
        out.write(f"NETS {len(nets)} ;\n")
        for name, terms in nets:
            # Port nets carry the port's name, as in a written DEF
            if terms[0][0] == "PIN":
                name = terms[0][1]
            out.write(f"- {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in terms) + " ;\n")
        out.write("END NETS\nEND DESIGN\n")
    return row_east


def main():
    parser = argparse.ArgumentParser(description="Write a small good layout and the same one with a macro turned.")
    parser.add_argument("--lef", required=True, help="the macro's LEF")
    parser.add_argument("--settings", required=True, help="the flow's settings, copied with the case's outline")
    parser.add_argument("--cell-lef", required=True, help="the LEF of the spare cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    width, height = macro_size(args.lef)
    settings = open(args.settings).read()
    spares = {"prefix": setting(settings, "spare_prefix")[0], "tie": setting(settings, "spare_tie")[0],
              "group": setting(settings, "spare_group"), "columns": setting(settings, "spare_columns")[0],
              "rows": setting(settings, "spare_rows")[0]}
    spares["pins"] = cell_pins(args.cell_lef, set(spares["group"]) | {spares["tie"]})
    row_east = write_case(os.path.join(args.out, "good.def"), ["FN", "N"], width, height, spares)
    write_case(os.path.join(args.out, "bad.def"), ["FN", "S"], width, height, spares)
    # A netlist that grew and was given two more rows
    write_case(os.path.join(args.out, "resized.def"), ["FN", "N"], width, height, spares, extra_rows=2)
    # A spare group far from its point on the grid
    write_case(os.path.join(args.out, "moved.def"), ["FN", "N"], width, height, spares, moved=True)
    settings = re.sub(r"^set die_width \S+", f"set die_width {CORE[0] + 2 * MARGIN:.3f}", settings, flags=re.M)
    settings = re.sub(r"^set die_height \S+", f"set die_height {CORE[1] + 2 * MARGIN:.3f}", settings, flags=re.M)
    with open(os.path.join(args.out, "settings.tcl"), "w") as out:
        out.write(settings)
    with open(os.path.join(args.out, "floorplan.json"), "w") as out:
        json.dump({"core_margin_um": MARGIN, "utilization": UTILIZATION, "floorplan_utilization": UTILIZATION,
                   "channel_um": CHANNEL, "macro_halo_um": HALO, "macro_row_east_um": row_east}, out)


if __name__ == "__main__":
    main()
