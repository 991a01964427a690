#!/usr/bin/env python3
import argparse
import bisect
import filecmp
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

TOLERANCE = 1.0              # ps between the committed and the written constraints
GRID = 5000                  # dbu, buckets for the search of shapes
CORNERS = ("SS", "TT", "FF")
SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")
EDGE_NAMES = ("west", "east", "north", "south")
SDC_COMMANDS = {
    "current_design", "set_cmd_units", "set_units", "create_clock", "create_generated_clock",
    "set_clock_uncertainty", "set_clock_latency", "set_clock_transition", "set_propagated_clock",
    "set_clock_groups", "set_clock_sense", "set_sense", "set_input_delay", "set_output_delay", "set_load",
    "set_driving_cell", "set_input_transition", "set_case_analysis", "set_timing_derate", "set_max_delay",
    "set_min_delay", "set_false_path", "set_multicycle_path", "set_disable_timing", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_min_pulse_width", "set_clock_gating_check", "set_logic_dc",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
               "list", "all_inputs", "all_outputs", "all_clocks", "all_registers"}


class Failed(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise Failed(f"can't read {path}: {error.strerror}")


# SETTINGS
def read_settings(path):
    """Pin sides, signal and clock layers and the strap layers of the flow's settings, through tclsh."""
    script = (f"source {{{path}}}\n"
              "foreach {side patterns} $pin_sides { puts \"side $side $patterns\" }\n"
              "puts \"layers $signal_layers $clock_layers\"\n"
              "puts \"straps $strap_layers\"\n")
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failed(f"could not read {path}: {error}")
    if result.returncode != 0:
        raise Failed(f"could not read {path}: {result.stderr.strip()}")
    settings = {"sides": []}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[0] == "side" and words[1] in EDGE_NAMES:
            settings["sides"].append((words[1], words[2:]))
        elif words[0] == "layers":
            settings["top_signal"] = max(level(word.split("-")[-1]) for word in words[1:])
        elif words[0] == "straps":
            settings["strap_layer"] = words[-1]
        else:
            raise Failed(f"{path}: unparsed setting: {line}")
    if not settings["sides"] or "top_signal" not in settings or "strap_layer" not in settings:
        raise Failed(f"{path} lacks pin_sides, signal_layers, clock_layers or strap_layers")
    return settings


def level(layer):
    """Height of a metal or cut layer (V7 lies between M7 and M8); other layers are 0."""
    match = re.fullmatch(r"([MV])(\d+)", layer)
    if not match:
        return 0
    return int(match.group(2)) + (0.5 if match.group(1) == "V" else 0)


def glob(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."))


# NETLIST
def read_ports(path):
    """Bit names and directions of the ports of the netlist's first module."""
    ports = {}
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").replace(",", " ").split()
            if words[:1] in (["wire"], ["endmodule"]) or (words[:1] and words[0].startswith("assign")):
                break
            if words[:1] not in (["input"], ["output"], ["inout"]):
                continue
            width = re.match(r"\[(\d+):(\d+)\]", words[1]) if len(words) > 1 else None
            names = words[2:] if width else words[1:]
            for name in names:
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = words[0]
                else:
                    ports[name] = words[0]
    if not ports:
        raise Failed(f"no ports found in {path}")
    return ports


# DEF
def via_shapes(words):
    """Metal rectangles of a via of a DEF VIAS section, by layer, around its origin."""
    shapes = {}
    if "VIARULE" in words:
        def numbers(key, count):
            at = words.index(key) if key in words else None
            return [int(word) for word in words[at + 1:at + 1 + count]] if at is not None else None
        bottom, _, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
        cut_x, cut_y = numbers("CUTSIZE", 2)
        space_x, space_y = numbers("CUTSPACING", 2)
        bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
        rows, columns = numbers("ROWCOL", 2) or (1, 1)
        origin = numbers("ORIGIN", 2) or (0, 0)
        offset = numbers("OFFSET", 4) or (0, 0, 0, 0)
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        for layer, grow_x, grow_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offset[0], offset[1]),
                                                         (top, top_x, top_y, offset[2], offset[3])):
            x, y = origin[0] + shift_x, origin[1] + shift_y
            shapes.setdefault(layer, []).append((x - half_x - grow_x, y - half_y - grow_y,
                                                 x + half_x + grow_x, y + half_y + grow_y))
    else:
        for index, word in enumerate(words):
            if word == "POLYGON":
                raise Failed(f"via {words[1]} has a polygon, which the check does not read")
            if word == "RECT":
                x1, y1, x2, y2 = (int(words[index + offset]) for offset in (3, 4, 7, 8))
                shapes.setdefault(words[index + 1], []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return shapes


def read_def(path, lef_vias, above):
    """Outline and the supply's shapes on the layers above 'above', from the DEF's vias and special nets."""
    design = {"supply": {}, "wires": {}}
    section = None
    statement = []
    vias = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                    vias = {name: {layer: [tuple(round(value * design["dbu"]) for value in box) for box in boxes]
                                   for layer, boxes in shapes.items()} for name, shapes in lef_vias.items()}
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("VIAS", "SPECIALNETS"):
                    section = words[0]
                elif words[0] == "NETS":
                    break
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            words, statement = statement, []
            if section == "VIAS":
                vias[words[1]] = via_shapes(words)
            elif "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                supply_wires(design, words, vias, above)
    if "die" not in design or "dbu" not in design:
        raise Failed(f"{path} has no DIEAREA or UNITS")
    if not design["wires"]:
        raise Failed(f"{path} has no supply wires above M{above:g}")
    return design


def supply_wires(design, words, vias, above):
    """Adds the wires, rectangles and via metal of one supply net that lie above the signal layers."""
    net = words[1]
    layer = width = None
    points = []

    def add(layer, box):
        if level(layer) > above:
            design["supply"].setdefault(layer, []).append(box)

    def finish():
        # Special wires end flush with their points
        if layer is None or width == 0:
            return
        half = width // 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if y1 == y2:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            elif x1 == x2:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                raise Failed(f"supply net {net} has a diagonal wire on {layer}")
            add(layer, box)
            if level(layer) > above:
                design["wires"].setdefault((net, layer), set()).add(box)

    index = 2
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
            finish()
            index += 2 if word == "SHIELD" else 1
            layer, width, points = words[index], int(words[index + 1]), []
            index += 2
        elif word == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        elif word == "+" and words[index + 1] == "RECT":
            finish()
            layer = None
            x1, y1, x2, y2 = (int(words[index + offset]) for offset in (4, 5, 8, 9))
            add(words[index + 2], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            index += 11
        elif word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            index += 1
        elif word == "+":
            if words[index + 1] in ("POLYGON", "VIA"):
                raise Failed(f"supply net {net} has a {words[index + 1]} entry, which the check does not read")
            finish()
            layer = None
            index += 2
        elif layer is None or word == ";":
            index += 1
        elif word == "(":
            close = words.index(")", index)
            previous = points[-1] if points else (0, 0)
            points.append(tuple(previous[axis] if value == "*" else int(value)
                                for axis, value in enumerate(words[index + 1:close][:2])))
            index = close + 1
        elif word == "DO":
            raise Failed(f"supply net {net} has a via array, which the check does not read")
        else:
            if word not in vias:
                raise Failed(f"supply net {net} uses via {word}, which neither the DEF nor a LEF defines")
            x, y = points[-1]
            for via_layer, boxes in vias[word].items():
                if via_layer.startswith("M"):
                    for x1, y1, x2, y2 in boxes:
                        add(via_layer, (x + x1, y + y1, x + x2, y + y2))
            index += 1
    finish()


# LEF
def read_lef_vias(paths):
    """Fixed vias of the technology and cell LEFs, by layer."""
    vias = {}
    for path in paths:
        name = layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if words[:1] == ["VIA"] and len(words) >= 2:
                name, layer = words[1], None
                vias[name] = {}
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
            elif name and words[:1] == ["LAYER"]:
                layer = words[1]
            elif name and layer and words[:1] == ["RECT"]:
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                vias[name].setdefault(layer, []).append((x1, y1, x2, y2))
    return vias


def read_abstract(path, top):
    """The block's size, pins with direction, use and shapes, and obstructions, in microns."""
    block = {"pins": {}, "obstructions": {}}
    name = pin = layer = None
    within = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            continue
        if name != top:
            continue
        if words[0] == "CLASS" and pin is None:
            block["class"] = words[1]
        elif words[0] == "SIZE" and pin is None:
            block["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            block["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif pin and words[0] == "END" and words[1:2] == [pin]:
            pin = None
        elif pin and words[0] == "DIRECTION":
            block["pins"][pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            block["pins"][pin]["use"] = words[1]
        elif words[0] == "OBS":
            within = True
        elif within and words == ["END"]:
            within = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(word) for word in words[1:5])
            if pin:
                block["pins"][pin]["shapes"].append((layer, box))
            elif within:
                block["obstructions"].setdefault(layer, []).append(box)
        elif words[0] == "END" and words[1:2] == [name]:
            name = None
    if "size" not in block:
        raise Failed(f"{path} has no macro {top} with a SIZE")
    return block


class Shapes:
    """Rectangles of one layer, in buckets of the grid."""
    def __init__(self, boxes):
        self.boxes = list(boxes)
        self.buckets = {}
        for index, box in enumerate(self.boxes):
            for key in self.keys(box):
                self.buckets.setdefault(key, []).append(index)

    @staticmethod
    def keys(box):
        return [(x, y) for x in range(int(box[0] // GRID), int(box[2] // GRID) + 1)
                for y in range(int(box[1] // GRID), int(box[3] // GRID) + 1)]

    def near(self, box):
        seen = set()
        for key in self.keys(box):
            for index in self.buckets.get(key, []):
                if index not in seen:
                    seen.add(index)
                    yield self.boxes[index]

    def cover(self, box):
        return any(x1 <= box[0] and y1 <= box[1] and box[2] <= x2 and box[3] <= y2
                   for x1, y1, x2, y2 in self.near(box))

    def overlap(self, box):
        return any(x1 < box[2] and box[0] < x2 and y1 < box[3] and box[1] < y2 for x1, y1, x2, y2 in self.near(box))


def edges_of(box, width, height, slack):
    x1, y1, x2, y2 = box
    return {edge for edge, on in (("west", x1 <= slack), ("east", x2 >= width - slack),
                                  ("south", y1 <= slack), ("north", y2 >= height - slack)) if on}


def check_lef(report, args, settings, ports, design):
    block = read_abstract(os.path.join(args.views, f"{args.top}.lef"), args.top)
    dbu = design["dbu"]
    width, height = (design["die"][2] - design["die"][0]) / dbu, (design["die"][3] - design["die"][1]) / dbu
    size_ok = abs(block["size"][0] - width) < 1 / dbu and abs(block["size"][1] - height) < 1 / dbu
    report.item("views lef outline", size_ok and block.get("class") == "BLOCK",
                f"CLASS {block.get('class')} SIZE {block['size'][0]:g} x {block['size'][1]:g} um, "
                f"the DEF's die {width:g} x {height:g}")

    # PORTS
    signals = {name: pin for name, pin in block["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    turned = sorted(name for name in set(ports) & set(signals)
                    if (signals[name]["direction"] or "").lower() != ports[name])
    report.item("views lef ports", not (missing or extra or turned),
                f"{len(ports)} ports of the netlist, {len(signals)} signal pins"
                + (f"; missing {', '.join(missing[:5])}" if missing else "")
                + (f"; not in the netlist {', '.join(extra[:5])}" if extra else "")
                + (f"; other direction {', '.join(turned[:5])}" if turned else ""))

    # EDGES
    # Each port takes the first side whose pattern it matches, as the floorplan places them
    wrong = []
    unsided = []
    for name in sorted(signals):
        side = next((side for side, patterns in settings["sides"]
                     if any(glob(pattern).fullmatch(name) for pattern in patterns)), None)
        if side is None:
            unsided.append(name)
            continue
        shapes = signals[name]["shapes"]
        found = set.union(set(), *(edges_of(box, width, height, 1 / dbu) for _, box in shapes))
        if not shapes or any(side not in edges_of(box, width, height, 1 / dbu) for _, box in shapes):
            wrong.append((name, side, found))
    for name, side, found in wrong:
        place = f"on the {'/'.join(sorted(found))} edge" if found else "off every edge"
        print(f"FAIL views lef: {name} is {place}, and {args.settings} puts it on the {side}")
    report.item("views lef edges", not wrong and not unsided,
                f"{len(signals) - len(wrong) - len(unsided)} of {len(signals)} signal pins on the edge of their "
                "pin_sides entry" + (f"; no side for {', '.join(unsided[:5])}" if unsided else ""))

    # SUPPLY
    strap = settings["strap_layer"]
    nets = sorted({net for net, _ in design["wires"]})
    supply_pins = {name: pin for name, pin in block["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    problems = []
    for net in nets:
        pin = supply_pins.get(net)
        straps = design["wires"].get((net, strap), set())
        if pin is None:
            problems.append(f"no pin {net}")
            continue
        off = sorted({layer for layer, _ in pin["shapes"] if layer != strap})
        if off:
            problems.append(f"{net} has shapes on {', '.join(off)}")
        shapes = {tuple(round(value * dbu) for value in box) for layer, box in pin["shapes"] if layer == strap}
        if shapes != straps:
            problems.append(f"{net} has {len(shapes)} shapes on {strap}, {len(shapes - straps)} of them no strap, "
                            f"against {len(straps)} straps, {len(straps - shapes)} of them missing")
    for name in sorted(set(supply_pins) - set(nets)):
        problems.append(f"pin {name} is no supply net of the DEF")
    counts = ", ".join(f"{net} {len(design['wires'].get((net, strap), ()))}" for net in nets)
    report.item("views lef supply", bool(nets) and not problems,
                f"supply pins are the {strap} straps ({counts})" if not problems else "; ".join(problems))

    # OBSTRUCTIONS
    # Above the signal layers the abstract may only repeat supply wires, and must show every one of them
    above = settings["top_signal"]
    supply = {layer: Shapes(boxes) for layer, boxes in design["supply"].items()}
    pin_shapes = {}
    for pin in block["pins"].values():
        for layer, box in pin["shapes"]:
            pin_shapes.setdefault(layer, []).append(tuple(round(value * dbu) for value in box))
    pin_index = {layer: Shapes(boxes) for layer, boxes in pin_shapes.items()}
    blocking = []
    counted = {}
    for layer, boxes in sorted(block["obstructions"].items()):
        if level(layer) <= above:
            continue
        for box in boxes:
            box = tuple(round(value * dbu) for value in box)
            counted[layer] = counted.get(layer, 0) + 1
            if layer not in supply or not supply[layer].cover(box):
                blocking.append((layer, box, "no supply wire"))
            elif layer in pin_index and pin_index[layer].overlap(box):
                blocking.append((layer, box, "over a pin"))
    for layer, box, why in blocking[:5]:
        print(f"FAIL views lef: obstruction on {layer} at ({box[0] / dbu:g}, {box[1] / dbu:g}) "
              f"({box[2] / dbu:g}, {box[3] / dbu:g}) is {why}")
    shown = {layer: Shapes([tuple(round(value * dbu) for value in box) for box in block["obstructions"].get(layer, [])]
                           + pin_shapes.get(layer, [])) for layer in design["supply"]}
    bare = [(layer, box) for layer, boxes in design["supply"].items() for box in boxes if not shown[layer].cover(box)]
    for layer, box in bare[:5]:
        print(f"FAIL views lef: supply shape on {layer} at ({box[0] / dbu:g}, {box[1] / dbu:g}) "
              f"({box[2] / dbu:g}, {box[3] / dbu:g}) is neither pin nor obstruction")
    summary = ", ".join(f"{count} on {layer}" for layer, count in sorted(counted.items())) or "none"
    report.item("views lef obstructions", not blocking and not bare,
                f"above M{above:g}: {summary}; {len(blocking)} of them no supply wire or over a pin, "
                f"{len(bare)} of {sum(len(boxes) for boxes in design['supply'].values())} supply shapes not shown")


# LIBERTY
class Group:
    def __init__(self, kind, names):
        self.kind, self.names, self.attributes, self.groups = kind, names, {}, []

    def first(self, kind):
        return next((group for group in self.groups if group.kind == kind), None)


def read_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]', text)
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def body(group):
        nonlocal position
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return group
            if token == ";":
                position += 1
                continue
            name = token
            position += 1
            if tokens[position] == ":":
                group.attributes[name] = value(tokens[position + 1])
                position += 2
            elif tokens[position] == "(":
                close = tokens.index(")", position)
                arguments = [value(word) for word in tokens[position + 1:close] if word != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(body(Group(name, arguments)))
                else:
                    group.attributes.setdefault(name, []).append(arguments)
            else:
                raise Failed(f"{path}: unparsed Liberty near '{name} {tokens[position]}'")
        return group

    root = body(Group("file", []))
    library = root.first("library")
    if library is None:
        raise Failed(f"{path} holds no library")
    return library


def table_value(table, template, point):
    """A table looked up at the point ({variable: value}), with linear extrapolation beyond its index."""
    variables = [template.attributes.get(f"variable_{axis}") for axis in (1, 2)]
    axes = []
    for axis, variable in enumerate(variables, 1):
        if variable is None:
            break
        source = table.attributes.get(f"index_{axis}") or template.attributes.get(f"index_{axis}")
        if variable not in point or not source:
            raise Failed(f"table of template {template.names[0]} varies with {variable}, which the check does not set")
        axes.append(([float(word) for word in source[0][0].split(",")], point[variable]))
    rows = [[float(word) for word in row.split(",")] for row in table.attributes["values"][0]]

    def between(index, at):
        place = min(max(bisect.bisect_right(index, at) - 1, 0), max(len(index) - 2, 0))
        if len(index) == 1:
            return place, place, 0.0
        return place, place + 1, (at - index[place]) / (index[place + 1] - index[place])

    if not axes:
        return rows[0][0]
    low, high, share = between(*axes[0])
    if len(axes) == 1:
        line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return line[low] + share * (line[high] - line[low])
    column_low, column_high, column_share = between(*axes[1])

    def along(row):
        return row[column_low] + column_share * (row[column_high] - row[column_low])
    return along(rows[low]) + share * (along(rows[high]) - along(rows[low]))


def liberty_arcs(library, top):
    """Pins of the top cell with direction and arcs: {pin: (direction, [(related, type, tables)])}."""
    cell = next((group for group in library.groups if group.kind == "cell" and group.names == [top]), None)
    if cell is None:
        raise Failed(f"library {library.names} has no cell {top}")
    templates = {group.names[0]: group for group in library.groups if group.kind == "lu_table_template"}
    pins = {}
    stack = list(cell.groups)
    while stack:
        group = stack.pop()
        if group.kind in ("bus", "bundle"):
            stack.extend(group.groups)
        if group.kind != "pin":
            continue
        arcs = []
        for timing in (child for child in group.groups if child.kind == "timing"):
            tables = [(table, templates.get(table.names[0]) if table.names else None) for table in timing.groups
                      if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
            for table, template in tables:
                if template is None and table.names[:1] != ["scalar"]:
                    raise Failed(f"{top}/{group.names[0]}: table of unknown template {table.names}")
            arcs.append((timing.attributes.get("related_pin"), timing.attributes.get("timing_type"), tables))
        for name in group.names:
            pins[name] = (group.attributes.get("direction"), arcs)
    return pins


def arc_value(arcs, related, kind, point):
    """The largest value of the arcs of one type from the related pin, or None without such an arc."""
    values = [table_value(table, template, point) if template else float(table.attributes["values"][0][0])
              for pin, timing_type, tables in arcs if pin == related and timing_type == kind
              for table, template in tables]
    return max(values) if values else None


# SDC
def statements(text):
    """The commands of an SDC file as word lists, with continued lines joined."""
    lines = text.replace("\\\n", " ").splitlines()
    for line in lines:
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = []
        word = ""
        depth = 0
        for char in line:
            if char in "[{":
                depth += 1
            elif char in "]}":
                depth -= 1
            if char.isspace() and depth == 0:
                if word:
                    words.append(word)
                word = ""
            else:
                word += char
        if word:
            words.append(word)
        yield line, words


def object_names(word):
    names = []
    for braced, bare in re.findall(r"get_\w+\s+(?:-\S+\s+)*(?:\{([^}]*)\}|([^\s\]]+))", word):
        names.extend((braced or bare).split())
    return names or ([word] if not word.startswith("[") else [])


def read_sdc(path):
    """Clocks, budgets, loads and units of a written SDC; fails on anything beyond plain SDC."""
    sdc = {"clocks": {}, "propagated": set(), "uncertainty": {}, "inputs": {}, "outputs": {}, "loads": {},
           "units": {}, "problems": []}
    for line, words in statements(read_text(path)):
        command = words[0]
        plain = re.sub(r"\{[^{}]*\}", "", line)
        calls = set(re.findall(r"\[\s*(\S+)", plain)) - SDC_QUERIES
        if command not in SDC_COMMANDS or "$" in plain or "{*}" in line or calls:
            sdc["problems"].append(line[:100])
            continue
        options = {}
        objects = []
        index = 1
        while index < len(words):
            word = words[index]
            if word.startswith("-") and not re.fullmatch(r"-?[\d.]+(e-?\d+)?", word):
                takes_value = word in ("-name", "-period", "-waveform", "-clock", "-reference_pin", "-setup",
                                       "-hold", "-time", "-capacitance", "-lib_cell", "-pin", "-from", "-to",
                                       "-through", "-input_transition_rise", "-input_transition_fall")
                options[word] = words[index + 1] if takes_value else True
                index += 2 if takes_value else 1
            else:
                objects.append(word)
                index += 1
        if command == "set_cmd_units":
            sdc["units"] = {"time": options.get("-time"), "capacitance": options.get("-capacitance")}
        elif command == "create_clock":
            waveform = options.get("-waveform")
            if waveform and float(waveform.strip("{}").split()[0]) != 0:
                sdc["problems"].append(f"{line[:80]} (the check takes clocks that rise at 0)")
            sdc["clocks"][options["-name"]] = {"period": float(options["-period"]),
                                               "sources": object_names(objects[-1]) if objects else []}
        elif command == "set_propagated_clock":
            sdc["propagated"].update(object_names(objects[-1]))
        elif command == "set_clock_uncertainty" and "-setup" in options:
            for clock in object_names(objects[-1]):
                sdc["uncertainty"][clock] = float(options["-setup"])
        elif command in ("set_input_delay", "set_output_delay"):
            if "-clock_fall" in options or "-network_latency_included" in options:
                sdc["problems"].append(f"{line[:80]} (the check takes budgets on the rising edge)")
                continue
            clock = object_names(options["-clock"])[0]
            reference = object_names(options["-reference_pin"])[0] if "-reference_pin" in options else None
            sides = [side for side in ("max", "min") if f"-{side}" in options] or ["max", "min"]
            table = sdc["inputs" if command == "set_input_delay" else "outputs"]
            for port in object_names(objects[-1]):
                entry = table.setdefault((port, clock), {"reference": reference})
                for side in sides:
                    pick = max if side == "max" else min
                    entry[side] = pick(entry.get(side, float(objects[0])), float(objects[0]))
        elif command == "set_load":
            for port in object_names(objects[-1]):
                sdc["loads"][port] = float(objects[0])
    return sdc


# SESSIONS
def session(args, name, command, netlist, parasitics, sdc, references):
    work = os.path.join(args.work, name)
    os.makedirs(work, exist_ok=True)
    result = os.path.join(work, "result.txt")
    log = os.path.join(work, "session.log")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ, VIEWS_RESULT=result, VIEWS_LEFS=" ".join(args.lefs.split()),
                       VIEWS_LIBS=" ".join(args.libs.split()), VIEWS_NETLIST=netlist, VIEWS_PARASITICS=parasitics,
                       VIEWS_SDC=sdc, VIEWS_TOP=args.top)
    if references:
        environment["VIEWS_REFERENCES"] = " ".join("{" + reference + "}" for reference in references)
    with open(log, "w") as out:
        try:
            status = subprocess.run(shlex.split(command) + [SESSION], stdout=out, stderr=subprocess.STDOUT,
                                    env=environment, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return name, f"ran out of its {args.timeout} s, see {log}"
        except OSError as error:
            return name, f"could not start '{command}': {error.strerror}"
    lines = open(result).read().splitlines() if os.path.exists(result) else []
    if status != 0 or lines[-1:] != ["done"]:
        return name, f"the session ended with {status} before its last line, see {log}"
    outcome = {"ports": {}, "pins": {}, "clock_ports": {}, "references": {}}
    for line in lines[:-1]:
        words = line.split()
        try:
            if words[0] in ("setup", "hold") and len(words) == 2:
                outcome[words[0]] = float(words[1])
            elif words[0] == "helper":
                outcome["helper"] = words[1]
            elif words[0] == "port" and words[2::2] == ["setup", "hold", "slew", "pins"]:
                outcome["ports"][words[1]] = tuple(None if word == "none" else float(word) for word in words[3:9:2])
                outcome["pins"][words[1]] = int(words[9])
            elif words[0] == "clock_port":
                outcome["clock_ports"][words[1]] = float(words[3])
            elif words[0] == "reference":
                outcome["references"][words[1]] = (float(words[3]), float(words[5]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            return name, f"unparsed result line: {line}"
    if "setup" not in outcome or "hold" not in outcome:
        return name, f"no worst slack in {result}"
    return name, outcome


def compare(report, mode, committed, view):
    print(f"  {mode:<6} {'check':<6} {'committed':>10} {'view':>10} {'difference':>11}")
    for side in ("setup", "hold"):
        difference = view[side] - committed[side]
        print(f"  {mode:<6} {side:<6} {committed[side]:>10.2f} {view[side]:>10.2f} {difference:>11.2f}")
    wide = [side for side in ("setup", "hold") if abs(view[side] - committed[side]) > TOLERANCE]
    report.item(f"views sdc {mode} slack", not wide,
                f"worst setup and hold at SS of the written SDC on the views against the committed SDC on the final "
                f"stage, within {TOLERANCE:g} ps" + (f"; {' and '.join(wide)} differ" if wide else ""))
    differences = []
    for port in sorted(set(committed["ports"]) | set(view["ports"])):
        ours, theirs = committed["ports"].get(port), view["ports"].get(port)
        for index, side in enumerate(("setup", "hold")):
            first, second = (ours or (None, None))[index], (theirs or (None, None))[index]
            if first is None and second is None:
                continue
            if first is None or second is None or abs(first - second) > TOLERANCE:
                differences.append(f"{port} {side} {first} against {second}")
    for line in differences[:5]:
        print(f"FAIL views sdc {mode}: {line}")
    timed = sum(1 for values in committed["ports"].values() if values[0] is not None or values[1] is not None)
    report.item(f"views sdc {mode} ports", not differences,
                f"{timed} timed ports, worst path from or to each, setup and hold within {TOLERANCE:g} ps"
                + (f"; {len(differences)} differ" if differences else ""))
    report.item(f"views sdc {mode} standalone", view.get("helper") == "absent",
                "the timing session had no sign-off helper after reading it" if view.get("helper") == "absent"
                else "the sign-off helper was loaded by the written SDC")


def check_open(report, mode, sdc, view):
    """In plain OpenSTA, every port with a budget has a path at each side of it."""
    untimed = []
    unconnected = set()
    budgets = [(port, clock, budget, "input") for (port, clock), budget in sorted(sdc["inputs"].items())]
    budgets += [(port, clock, budget, "output") for (port, clock), budget in sorted(sdc["outputs"].items())]
    for port, clock, budget, direction in budgets:
        slacks = view["ports"].get(port, (None, None))
        sides = [check for side, check, slack in (("max", "setup", slacks[0]), ("min", "hold", slacks[1]))
                 if side in budget and slack is None]
        if not sides:
            continue
        if view["pins"].get(port) == 0:
            unconnected.add(port)
            continue
        reference = budget["reference"]
        arrival = view["references"].get(reference) if reference else None
        unclocked = reference and (arrival is None or max(abs(value) for value in arrival) > 1e6)
        untimed.append(f"{port} has an {direction} budget on {clock} but no {' or '.join(sides)} path"
                       + (f", and its reference {reference} gets no rising clock edge" if unclocked else ""))
    for line in untimed:
        print(f"FAIL views open {mode}: {line}")
    ports = {port for port, _, _, _ in budgets} - unconnected
    missed = {line.split()[0] for line in untimed}
    report.item(f"views open {mode} ports", not untimed,
                f"{len(ports - missed)} of {len(ports)} ports with a budget timed at each side of it in plain OpenSTA"
                + (f"; {len(unconnected)} ports connect to no cell, such as {min(unconnected)}" if unconnected else ""))


def check_budgets(report, mode, sdc, library, view):
    """At SS, each budget and its arc fit in the period of the budget's clock, after uncertainty."""
    clock_ports = {name: clock["sources"][0] for name, clock in sdc["clocks"].items() if clock["sources"]}
    misses = []
    untimed = []
    worst = {}
    budgets = [(port, clock, budget, True) for (port, clock), budget in sorted(sdc["inputs"].items())]
    budgets += [(port, clock, budget, False) for (port, clock), budget in sorted(sdc["outputs"].items())]
    for port, clock, budget, is_input in budgets:
        kind = "setup" if is_input else "clock-to-output"
        timed = view["ports"].get(port)
        if timed is None or timed[0] is None:
            untimed.append(port)
            continue
        source = clock_ports.get(clock)
        reference = view["references"].get(budget["reference"], (0.0, 0.0)) if budget["reference"] else (0.0, 0.0)
        if source is None or source not in view["clock_ports"] or "max" not in budget:
            misses.append(f"{port} has a budget on {clock}, whose port the timing session did not report")
            continue
        if budget["reference"] and (budget["reference"] not in view["references"]
                                    or max(abs(value) for value in reference) > 1e6):
            misses.append(f"{port} counts from {budget['reference']}, which no clock reaches in the timing session")
            continue
        if port not in library:
            misses.append(f"{port} has no Liberty pin")
            continue
        slew = view["clock_ports"][source]
        point = {"related_pin_transition": slew, "input_net_transition": slew,
                 "constrained_pin_transition": timed[2], "total_output_net_capacitance": sdc["loads"].get(port, 0.0)}
        arc = arc_value(library[port][1], source, "setup_rising" if is_input else "rising_edge", point)
        if arc is None:
            misses.append(f"{port} is timed against {clock} but has no {kind} arc from {source}")
            continue
        early, late = reference
        period = sdc["clocks"][clock]["period"] - sdc["uncertainty"].get(clock, 0.0)
        if is_input:
            used = late + budget["max"] + arc
            words = f"{budget['max']:g} ps after its reference's {late:.1f}, with a setup arc of {arc:.1f},"
        else:
            used = budget["max"] + arc - early
            words = f"arc of {arc:.1f}, with {budget['max']:g} ps before its reference's {early:.1f},"
        margin = period - used
        key = (clock, "input" if is_input else "output")
        if key not in worst or margin < worst[key][0]:
            worst[key] = (margin, port, timed[0])
        if margin < 0:
            misses.append(f"{port} {kind} {words} needs {used:.1f} of the {period:g} ps that {clock} leaves")
    for line in misses[:8]:
        print(f"FAIL views liberty {mode}: {line}")
    for (clock, direction), (margin, port, slack) in sorted(worst.items()):
        print(f"  {mode:<6} {clock:<8} {direction:<7} least margin {margin:7.1f} ps at {port}, "
              f"whose worst slack in the timing session is {slack:.1f}")
    report.item(f"views liberty {mode} budgets", not misses and bool(worst),
                f"{len(budgets) - len(untimed)} timed ports, each arc at SS with its budget within its clock's period "
                f"after uncertainty" + (f"; {len(misses)} do not" if misses else "")
                + (f"; {len(untimed)} budgets on ports without a timed path, such as {untimed[0]}" if untimed else ""))


def check_liberty(report, args, ports, sdcs, views):
    libraries = {}
    for corner in CORNERS:
        path = os.path.join(args.views, f"{args.top}_{corner}.lib")
        library = read_liberty(path)
        problems = []
        if library.names != [f"{args.top}_{corner}"]:
            problems.append(f"library {library.names}")
        if library.attributes.get("time_unit") != "1ps":
            problems.append(f"time unit {library.attributes.get('time_unit')}")
        if [word.lower() for word in library.attributes.get("capacitive_load_unit", [[]])[0]] != ["1", "ff"]:
            problems.append(f"capacitance unit {library.attributes.get('capacitive_load_unit')}")
        pins = liberty_arcs(library, args.top)
        missing = sorted(name for name in ports if name not in pins or pins[name][0] != ports[name])
        if missing:
            problems.append(f"{len(missing)} ports missing or of another direction, such as {missing[0]}")
        report.item(f"views liberty {corner}", not problems,
                    f"{os.path.basename(path)}: cell {args.top}, {len(pins)} pins" +
                    (f"; {'; '.join(problems)}" if problems else ""))
        libraries[corner] = pins

    # BUDGETS
    for mode in sdcs:
        check_budgets(report, mode, sdcs[mode], libraries["SS"], views[mode])

    # CORNERS
    # Each output's clock-to-output must grow from FF to SS; the fast view once got the slow one
    mode = next(iter(sdcs))
    sdc, view = sdcs[mode], views[mode]
    sources = {clock["sources"][0] for clock in sdc["clocks"].values() if clock["sources"]}
    disordered = []
    compared = 0
    for port, direction in sorted(ports.items()):
        if direction != "output":
            continue
        for source in sources:
            point = {"input_net_transition": view["clock_ports"].get(source, 0.0),
                     "total_output_net_capacitance": sdc["loads"].get(port, 0.0)}
            values = [arc_value(libraries[corner].get(port, (None, []))[1], source, "rising_edge", point)
                      for corner in ("FF", "TT", "SS")]
            if values.count(None) == 3:
                continue
            compared += 1
            if None in values or not values[0] < values[1] < values[2]:
                disordered.append(f"{port} FF {values[0]} TT {values[1]} SS {values[2]}")
    for line in disordered[:5]:
        print(f"FAIL views liberty corners: clock-to-output of {line}")
    report.item("views liberty corners", compared > 0 and not disordered,
                f"clock-to-output of {compared} outputs grows from FF through TT to SS"
                + (f"; {len(disordered)} do not" if disordered else ""))


def check(args):
    report = Report()
    settings = read_settings(args.settings)
    views = {suffix: os.path.join(args.views, f"{args.top}{suffix}") for suffix in
             [".gds", ".lef", ".v", ".spef"] + [f".{mode}.sdc" for mode, _ in args.mode]
             + [f"_{corner}.lib" for corner in CORNERS]}
    final = {suffix: f"{args.final}{suffix}" for suffix in (".def", ".gds", ".v", ".spef")}
    for path in list(views.values()) + list(final.values()) + [sdc for _, sdc in args.mode] + \
            args.lefs.split() + args.libs.split():
        if not os.path.exists(path):
            raise Failed(f"missing {path}")
    print(f"check_views: {args.views} against {args.final}")

    # COPIES
    changed = [suffix for suffix in (".gds", ".v", ".spef")
               if not filecmp.cmp(views[suffix], final[suffix], shallow=False)]
    report.item("views copies", not changed, "GDS, netlist and parasitics equal the final stage's"
                if not changed else f"{', '.join(changed)} differ from the final stage's")

    # CONSTRAINTS
    sdcs = {}
    for mode, _ in args.mode:
        sdc = read_sdc(views[f".{mode}.sdc"])
        unpropagated = sorted(set(sdc["clocks"]) - sdc["propagated"])
        plain = not sdc["problems"] and sdc["units"] == {"time": "ps", "capacitance": "fF"}
        for line in sdc["problems"][:3]:
            print(f"FAIL views sdc {mode}: not plain SDC: {line}")
        report.item(f"views sdc {mode} text", plain and sdc["clocks"] and not unpropagated,
                    f"{len(sdc['clocks'])} propagated clocks, {len(sdc['inputs'])} input and {len(sdc['outputs'])} "
                    f"output budgets as numbers, units {sdc['units']}"
                    + (f"; {len(sdc['problems'])} lines beyond plain SDC" if sdc["problems"] else "")
                    + (f"; not propagated: {', '.join(unpropagated)}" if unpropagated else ""))
        sdcs[mode] = sdc

    # SESSIONS
    # The committed SDC on the final stage and the written one on the views, each in a fresh session at SS, and
    # the written one again in plain OpenSTA
    jobs = []
    for mode, committed in args.mode:
        references = sorted({budget["reference"] for table in ("inputs", "outputs")
                             for budget in sdcs[mode][table].values() if budget["reference"]})
        jobs.append((f"{mode}_committed", args.session, final[".v"], final[".spef"], committed, []))
        jobs.append((f"{mode}_view", args.session, views[".v"], views[".spef"], views[f".{mode}.sdc"], references))
        jobs.append((f"{mode}_open", args.open_session, views[".v"], views[".spef"], views[f".{mode}.sdc"],
                     references))
    with ThreadPoolExecutor(max_workers=args.sessions) as pool:
        outcomes = dict(pool.map(lambda job: session(args, *job), jobs))
    failures = {name: outcome for name, outcome in outcomes.items() if isinstance(outcome, str)}
    for name, problem in failures.items():
        report.item(f"views session {name}", False, problem)
    timed = {}
    for mode, _ in args.mode:
        committed, view = outcomes[f"{mode}_committed"], outcomes[f"{mode}_view"]
        if isinstance(committed, str) or isinstance(view, str):
            continue
        compare(report, mode, committed, view)
        timed[mode] = view

    # PLAIN OPENSTA
    # An integrator may time the view in OpenSTA, which passes clock edges otherwise than the sign-off timer
    for mode, _ in args.mode:
        if not isinstance(outcomes[f"{mode}_open"], str):
            check_open(report, mode, sdcs[mode], outcomes[f"{mode}_open"])

    # ABSTRACT
    ports = read_ports(views[".v"])
    design = read_def(final[".def"], read_lef_vias(args.lefs.split()), settings["top_signal"])
    check_lef(report, args, settings, ports, design)

    # LIBERTY
    if len(timed) == len(args.mode):
        check_liberty(report, args, ports, sdcs, timed)
    else:
        report.item("views liberty", False, "the budgets were not checked, since a timing session failed")

    print(f"{'FAIL' if report.failed else 'PASS'} check_views: {report.failed} failed")
    return 1 if report.failed else 0


def main():
    parser = argparse.ArgumentParser(description="Hand-off views against the final stage and the ports.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--final", required=True, help="the final stage's files without suffix")
    parser.add_argument("--settings", required=True, help="the flow's settings, for pin sides and layers")
    parser.add_argument("--lefs", required=True, help="technology, cell and macro LEFs, in one word")
    parser.add_argument("--libs", required=True, help="Liberty of the slow corner, in one word")
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"),
                        help="a mode and its committed SDC")
    parser.add_argument("--session", required=True, help="command line of a timing session, without its script")
    parser.add_argument("--open-session", required=True,
                        help="command line of a plain OpenSTA session (sta or openroad), without its script")
    parser.add_argument("--sessions", type=int, default=1, help="sessions side by side")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    try:
        return check(args)
    except (Failed, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL check_views: could not run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
