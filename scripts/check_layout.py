#!/usr/bin/env python3
import argparse
import json
import re
import sys

# TARGETS
UTILIZATION = 0.65           # floorplan, cells with scan flops, taps, spares and macros over the core
DIE_AREA_MAX = 15800.0       # um2, release 2.0's outline goal
SPARE_GROUPS = (8, 5)        # columns and rows of the spare grid
SPARE_GATES = 10             # gates of a group, beside its tie cell
SPARE_REACH = 10.0           # um a group may lie from its grid point after legalization
UTILIZATION_GROWTH = 0.10    # what scan stitching, port buffers and repair may add by placement
ASPECT = 1.6                 # die width over height, within a site or a row
SITE_WIDTH = 0.054
TOP_SIGNAL_LAYER = 7         # M7
RAIL_LAYERS = {"M1", "M2"}
STRAP_LAYER = "M9"
MACRO_STRAP_LAYERS = {"M5", "M8"}   # only over the macros, whose supply pins are on M4
MACRO_ORIENTATIONS = {"N", "FN"}   # R0 and MY
ROW_HEIGHT = 0.27
CHAINS = 16
FABRIC_CHAINS = 1
CHAIN_SPREAD = 0.05          # longest over shortest chain of one clock, less one
PIN_SIDES = {"west": ["enq_*"], "east": ["deq_*"], "north": ["ahb_*", "fab_clk", "fab_rst_n"],
             "south": ["clk", "rst_n", "scan_*"]}
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB|INV)")
DEF_ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def read_settings(path):
    """Reads 'set name value' lines of a Tcl settings file; braces may span lines."""
    text = open(path).read()
    settings = {}
    position = 0
    for match in re.finditer(r"^set (\w+) ", text, re.M):
        if match.start() < position:
            continue
        start = match.end()
        if text[start] == "{":
            depth = 0
            for index in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                if depth == 0:
                    break
            value = text[start + 1:index]
            position = index
        else:
            value = re.match(r"[^\s;]+", text[start:]).group(0)
        settings[match.group(1)] = value
    return settings


def tcl_list(value):
    return value.split()


def read_lefs(paths):
    """Size, class and pin directions of each macro of the LEF files, with the pin boxes of blocks."""
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}, "boxes": []}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif pin is not None and words[0] == "RECT" and masters[name]["pins"][pin]["use"] == "SIGNAL":
                masters[name]["boxes"].append(tuple(float(word) for word in words[1:5]))
    return masters


def read_def(path):
    """Components, pins, nets and special wiring of a DEF file."""
    design = {"components": {}, "pins": {}, "nets": {}, "special_wires": [], "rows": []}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement.extend(words)
        if statement[-1] != ";":
            continue
        words, statement = statement, []
        if section == "COMPONENTS":
            placed = words.index("(") if "(" in words else None
            design["components"][words[1]] = {
                "master": words[2],
                "at": (int(words[placed + 1]), int(words[placed + 2])) if placed else None,
                "orient": words[placed + 4] if placed else None,
            }
        elif section == "PINS":
            entry = {"net": words[words.index("NET") + 1] if "NET" in words else None, "layer": None, "at": None}
            if "LAYER" in words:
                entry["layer"] = words[words.index("LAYER") + 1]
            for keyword in ("PLACED", "FIXED"):
                if keyword in words:
                    at = words.index(keyword)
                    entry["at"] = (int(words[at + 2]), int(words[at + 3]))
            design["pins"][words[1]] = entry
        elif section == "NETS":
            terms = []
            index = 2
            while index < len(words) and words[index] == "(":
                terms.append((words[index + 1], words[index + 2]))
                index += 4
            design["nets"][words[1]] = terms
        elif section == "SPECIALNETS":
            # Each wire: layer, width, shape and its points; a via has one point and a name
            starts = [index for index, word in enumerate(words) if word in ("ROUTED", "NEW", "FIXED", "COVER")]
            for start, end in zip(starts, starts[1:] + [len(words)]):
                segment = words[start + 1:end]
                shape = segment[segment.index("SHAPE") + 1] if "SHAPE" in segment else ""
                points = [(segment[index + 1], segment[index + 2]) for index, word in enumerate(segment) if word == "("]
                if len(points) == 2 and segment[1] != "0":
                    first = (int(points[0][0]), int(points[0][1]))
                    second = tuple(first[axis] if value == "*" else int(value) for axis, value in enumerate(points[1]))
                    design["special_wires"].append((segment[0], shape, first, second))
    return design


def matches(name, patterns):
    plain = name.replace("\\", "")
    return any(re.fullmatch(pattern.replace("[", r"\[").replace("*", ".*"), plain) for pattern in patterns)


def layer_level(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else None


def check(args):
    report = Report()
    settings = read_settings(args.settings)
    floorplan = json.load(open(args.floorplan))
    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    components = design["components"]
    missing = sorted({entry["master"] for entry in components.values()} - set(masters))
    if missing:
        report.item("masters", False, f"no LEF for {', '.join(missing[:5])}")
        return report

    # FLOW SETTINGS
    report.item("settings utilization", abs(float(settings["core_utilization"]) - UTILIZATION) < 1e-6,
                f"{settings['core_utilization']} against {UTILIZATION}")
    die_width, die_height = float(settings["die_width"]), float(settings["die_height"])
    report.item("settings outline", abs(die_width - ASPECT * die_height) <= SITE_WIDTH + 1e-6 or
                abs(die_width / ASPECT - die_height) <= ROW_HEIGHT + 1e-6,
                f"die {die_width:.3f} x {die_height:.3f} um, {die_width / die_height:.4f} against {ASPECT}")
    for key in ("signal_layers", "clock_layers"):
        top = layer_level(settings[key].split("-")[-1])
        report.item(f"settings {key}", top is not None and top <= TOP_SIGNAL_LAYER,
                    f"{settings[key]}, top layer M{TOP_SIGNAL_LAYER}")
    report.item("settings orientations", set(tcl_list(settings["macro_orientations"])) <= {"R0", "MY"},
                settings["macro_orientations"])
    report.item("settings chains", int(settings["scan_chains"]) == CHAINS and
                int(settings["scan_fabric_chains"]) == FABRIC_CHAINS,
                f"{settings['scan_chains']} chains, {settings['scan_fabric_chains']} on the fabric clock")

    # OUTLINE AND UTILIZATION
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    report.item("die", (die_x1, die_y1, die_x2, die_y2) == (0, 0, round(die_width * dbu), round(die_height * dbu)),
                f"{(die_x2 - die_x1) / dbu:.3f} x {(die_y2 - die_y1) / dbu:.3f} um placed, "
                f"{die_width:.3f} x {die_height:.3f} um in the settings, {(die_x2 - die_x1) / (die_y2 - die_y1):.4f}")
    die_area = (die_x2 - die_x1) * (die_y2 - die_y1) / dbu / dbu
    report.item("die area", die_area <= DIE_AREA_MAX, f"{die_area:.1f} um2, goal at most {DIE_AREA_MAX:.0f} um2")
    margin = round(float(settings["core_margin"]) * dbu)
    core = (die_x1 + margin, die_y1 + margin, die_x2 - margin, die_y2 - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    used = 0.0
    for entry in components.values():
        master = masters[entry["master"]]
        if master["class"] in ("CORE", "BLOCK") and not entry["master"].startswith(("FILLER", "DECAP")):
            used += master["size"][0] * master["size"][1]
    utilization = used / core_area
    planned = floorplan["utilization"]
    # The outline was sized on release 2.0's 850 MHz netlist; the 1 GHz grade's, 1.7% more cells, may take up to
    # one point more of it, and release 2.2's clock gates with their enables, on the same outline, one more
    report.item("outline", UTILIZATION - 0.005 <= floorplan["floorplan_utilization"] <= UTILIZATION + 0.02,
                f"{100 * floorplan['floorplan_utilization']:.1f}% of the core used at the floorplan, "
                f"{100 * UTILIZATION:.0f}% planned")
    report.item("utilization", UTILIZATION - 0.01 <= utilization <= planned + UTILIZATION_GROWTH,
                f"{100 * utilization:.1f}% placed, {100 * planned:.0f}% planned")

    net_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net

    def outputs(inst):
        master = masters[components[inst]["master"]]
        return [pin for pin, info in master["pins"].items() if info["direction"] == "OUTPUT"]

    # MACROS
    macros = {name: entry for name, entry in components.items() if masters[entry["master"]]["class"] == "BLOCK"}
    report.item("macros", len(macros) > 0, f"{len(macros)} placed")
    boxes = {}
    for name, entry in macros.items():
        width, height = masters[entry["master"]]["size"]
        x, y = entry["at"]
        turned = entry["orient"] in ("W", "E", "FW", "FE")
        size = (round((height if turned else width) * dbu), round((width if turned else height) * dbu))
        boxes[name] = (x, y, x + size[0], y + size[1])
        report.item(f"orientation {name}", entry["orient"] in MACRO_ORIENTATIONS,
                    DEF_ORIENT.get(entry["orient"], entry["orient"]))
        report.item(f"row {name}", 0 <= y - core[1] < round(ROW_HEIGHT * dbu),
                    f"bottom at {y / dbu:.3f} um, core at {core[1] / dbu:.3f} um")

    # Pins face a channel: nothing lies closer than the channel width on the pin side
    channel = round(floorplan["channel_um"] * dbu)
    halo = round(floorplan["macro_halo_um"] * dbu)
    for name, entry in macros.items():
        master = masters[entry["master"]]
        pin_x = [box[0] for box in master["boxes"]] + [box[2] for box in master["boxes"]]
        west_pins = max(pin_x) < master["size"][0] / 2
        if entry["orient"] in ("FN", "S"):
            west_pins = not west_pins
        x1, y1, x2, y2 = boxes[name]
        gaps = []
        for other, (ox1, oy1, ox2, oy2) in boxes.items():
            if other == name or oy2 <= y1 or oy1 >= y2:
                continue
            if west_pins and ox2 <= x1:
                gaps.append(x1 - ox2)
            if not west_pins and ox1 >= x2:
                gaps.append(ox1 - x2)
        gaps.append(x1 - core[0] if west_pins else core[2] - x2)
        report.item(f"channel {name}", min(gaps) >= channel,
                    f"pins face {'west' if west_pins else 'east'}, {min(gaps) / dbu:.3f} um free, "
                    f"{channel / dbu:.3f} um needed")

    # No cell lies in a keep-out: half a channel beside a macro and the halo above it
    intruders = []
    for name, (x1, y1, x2, y2) in boxes.items():
        keep_out = (x1 - channel // 2, y1, x2 + channel // 2, y2 + halo)
        for cell, entry in components.items():
            if cell in macros or entry["at"] is None:
                continue
            width, height = masters[entry["master"]]["size"]
            cx, cy = entry["at"]
            if cx < keep_out[2] and cx + width * dbu > keep_out[0] and cy < keep_out[3] and cy + height * dbu > keep_out[1]:
                intruders.append(f"{cell} by {name}")
    report.item("keep-outs", not intruders, f"{len(intruders)} cells inside" + (f", first {intruders[0]}" if intruders else ""))

    # SPARES
    # Each group: its tie cell and the settings' gates, every gate input on the tie's net and no output used,
    # within reach of its point on the grid over the rows, clear of the macros' keep-outs (flow/spares.tcl draws
    # the same grid)
    report.item("settings spares", (int(settings["spare_columns"]), int(settings["spare_rows"])) == SPARE_GROUPS
                and len(tcl_list(settings["spare_group"])) == SPARE_GATES,
                f"{settings['spare_columns']} x {settings['spare_rows']} groups of "
                f"{len(tcl_list(settings['spare_group']))} gates")
    prefix = settings["spare_prefix"]
    columns, rows = SPARE_GROUPS
    # A metal ECO takes the spares that it binds off their ties
    bound = set()
    if args.bound_spares:
        with open(args.bound_spares) as handle:
            bound = {line.split("\t")[2] for line in list(handle)[1:] if line.strip()}
    spare_problems = []
    groups_found = 0
    for column in range(columns):
        x = core[0] + (core[2] - core[0]) * (2 * column + 1) / (2 * columns)
        bottom = core[1]
        for x1, y1, x2, y2 in boxes.values():
            if x1 - channel // 2 <= x <= x2 + channel // 2:
                bottom = max(bottom, y2 + halo)
        for row in range(rows):
            y = bottom + (core[3] - bottom) * (2 * row + 1) / (2 * rows)
            group = f"{prefix}{column * rows + row + 1}"
            tie = components.get(f"{group}_tie")
            gates = [components.get(f"{group}_{index}") for index in range(1, SPARE_GATES + 1)]
            if tie is None or None in gates or tie["at"] is None:
                spare_problems.append(f"{group} incomplete")
                continue
            groups_found += 1
            masters_found = [gate["master"] for gate in gates]
            if masters_found != tcl_list(settings["spare_group"]) or tie["master"] != settings["spare_tie"]:
                spare_problems.append(f"{group} has masters {tie['master']} {' '.join(masters_found)}")
            tie_nets = {net_of.get((f"{group}_tie", pin)) for pin in outputs(f"{group}_tie")} - {None}
            for index in range(1, SPARE_GATES + 1):
                name = f"{group}_{index}"
                if name in bound:
                    continue
                for pin, info in masters[components[name]["master"]]["pins"].items():
                    if info["use"] != "SIGNAL":
                        continue
                    net = net_of.get((name, pin))
                    if info["direction"] == "INPUT" and (net is None or net not in tie_nets):
                        spare_problems.append(f"{name}/{pin} not on its tie")
                    if info["direction"] == "OUTPUT" and net is not None and len(design["nets"][net]) > 1:
                        spare_problems.append(f"{name}/{pin} drives {net}")
            distance = max(abs(entry["at"][0] - x) + abs(entry["at"][1] - y) for entry in [tie] + gates
                           if entry["at"] is not None) / dbu
            if distance > SPARE_REACH + SPARE_GATES * 0.5:
                spare_problems.append(f"{group} {distance:.1f} um from its grid point")
    extra = [name for name in components if re.fullmatch(rf"{re.escape(prefix)}\d+_(tie|\d+)", name)
             and int(name[len(prefix):].split("_")[0]) > columns * rows]
    if extra:
        spare_problems.append(f"{len(extra)} spare cells beyond the grid, first {extra[0]}")
    unknown = sorted(name for name in bound if not re.fullmatch(rf"{re.escape(prefix)}\d+_\d+", name)
                     or name not in components)
    if unknown:
        spare_problems.append(f"{len(unknown)} bound cells are no spares, first {unknown[0]}")
    report.item("spares", not spare_problems and groups_found == columns * rows,
                f"{groups_found} of {columns * rows} groups" +
                (f", {len(bound)} spares bound by the ECO" if bound else "") +
                (f", {len(spare_problems)} problems, first {spare_problems[0]}" if spare_problems else ""))

    # PINS
    wrong = []
    south_start = floorplan["macro_row_east_um"] * dbu
    for name, entry in design["pins"].items():
        if entry["net"] in ("VDD", "VSS"):
            continue
        sides = [side for side, patterns in PIN_SIDES.items() if matches(name, patterns)]
        if entry["at"] is None or not sides:
            wrong.append(f"{name} unplaced or without a side")
            continue
        x, y = entry["at"]
        distances = {"west": x - die_x1, "east": die_x2 - x, "south": y - die_y1, "north": die_y2 - y}
        side = min(distances, key=distances.get)
        if distances[side] > dbu:
            side = None
        if side != sides[0] or (side == "south" and x < south_start):
            wrong.append(f"{name} on {side} at ({x / dbu:.2f}, {y / dbu:.2f})")
        level = layer_level(entry["layer"] or "")
        if level is None or level > TOP_SIGNAL_LAYER:
            wrong.append(f"{name} on layer {entry['layer']}")
    report.item("pin sides", not wrong, f"{len(wrong)} wrong" + (f", first {wrong[0]}" if wrong else ""))

    # SUPPLY LAYERS
    # Rails follow the rows, straps run on the top supply layer, and the layers between carry straps only over
    # the macros, whose supply pins they reach. The grid may lengthen those by half a top strap pitch to meet
    # a top strap of each net.
    reach = round(float(settings["strap_pitch"]) / 2 * dbu)
    stray = []
    layers = set()
    for layer, shape, first, second in design["special_wires"]:
        layers.add(layer)
        if shape == "FOLLOWPIN":
            if layer not in RAIL_LAYERS:
                stray.append(f"rail on {layer}")
            continue
        if shape != "STRIPE" or layer == STRAP_LAYER:
            continue
        inside = layer in MACRO_STRAP_LAYERS and any(
            min(first[0], second[0]) >= x1 - reach and max(first[0], second[0]) <= x2 + reach and
            min(first[1], second[1]) >= y1 - reach and max(first[1], second[1]) <= y2 + reach
            for x1, y1, x2, y2 in boxes.values())
        if not inside:
            stray.append(f"{layer} strap from {first} to {second}")
    report.item("supply layers", not stray and STRAP_LAYER in layers and RAIL_LAYERS <= layers,
                f"wires on {sorted(layers)}" + (f", {len(stray)} stray, first {stray[0]}" if stray else ""))

    # SCAN CHAINS

    def next_stop(net, seen):
        """The scan inputs and ports that a net reaches, through buffers and inverters."""
        found = []
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                continue
            master = components[inst]["master"]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append((inst, pin))
            elif BUFFER.match(master) and inst not in seen:
                seen.add(inst)
                for out in outputs(inst):
                    if (inst, out) in net_of:
                        found.extend(next_stop(net_of[(inst, out)], seen))
        return found

    flops = {name for name, entry in components.items() if SCAN_FLOP.match(entry["master"])}
    chained = {}
    lengths = []
    problems = []
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        escaped = port.replace("[", "\\[").replace("]", "\\]")
        net = next((design["pins"][key]["net"] for key in (port, escaped) if key in design["pins"]), None)
        chain = []
        while net is not None:
            stops = next_stop(net, set())
            if len(stops) != 1:
                problems.append(f"chain {index} after {chain[-1] if chain else port} reaches {len(stops)} places")
                break
            inst, pin = stops[0]
            if inst == "PIN":
                if pin.replace("\\", "") != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {pin}")
                break
            if inst in chained:
                problems.append(f"{inst} is in chains {chained[inst]} and {index}")
                break
            chained[inst] = index
            chain.append(inst)
            net = net_of.get((inst, "QN"))
        if net is None:
            problems.append(f"chain {index} has no start or stops at {chain[-1] if chain else port}")
        lengths.append(len(chain))
        if chain and "stage1" in chain[-1]:
            problems.append(f"chain {index} ends on the first stage {chain[-1]}")
        for position, inst in enumerate(chain):
            if "stage1" in inst:
                second = chain[position + 1] if position + 1 < len(chain) else ""
                if second.replace("stage2", "stage1").split("$")[0] != inst.split("$")[0]:
                    problems.append(f"{inst} is followed by {second or 'the chain end'}")
    loose = flops - set(chained)
    report.item("chains", not problems and not loose,
                f"{len(chained)} of {len(flops)} scan flops in {CHAINS} chains" +
                (f", {len(loose)} loose" if loose else "") + (f", {problems[0]}" if problems else ""))
    core_lengths = lengths[:CHAINS - FABRIC_CHAINS]
    if core_lengths and min(core_lengths) > 0:
        spread = max(core_lengths) / min(core_lengths) - 1
        report.item("chain lengths", spread <= CHAIN_SPREAD,
                    f"{min(core_lengths)} to {max(core_lengths)} on the core clock, {lengths[CHAINS - FABRIC_CHAINS:]} on the fabric clock")
    else:
        report.item("chain lengths", False, f"{lengths}")
    return report


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="the floorplan stage's record (JSON)")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--bound-spares", help="a metal ECO's binding report, whose third column names the spares used")
    args = parser.parse_args()
    try:
        report = check(args)
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL check_layout: could not run: {error!r}")
        return 1
    print(f"check_layout: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
