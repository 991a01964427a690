#!/usr/bin/env python3
"""Resolve a metal-only ECO fragment against a routed netlist.

The fragment names its inputs by register or by function: a net in a register pin's fan-in cone is found by
simulating the cone over every value of the access address and random values of the other registers, and
comparing each net with the function that the fragment gives. The script writes the gates with their sources
for the layout session and a rewired copy of the netlist, with the gates as free cells, for the equivalence
check that comes before binding.
"""
import argparse
import gzip
import random
import re
import sys

SPARE_KINDS = {
    "INV": ("INVx2_ASAP7_75t_R", ["A"]),
    "BUF": ("BUFx2_ASAP7_75t_R", ["A"]),
    "NAND2": ("NAND2x1_ASAP7_75t_R", ["A", "B"]),
    "NOR2": ("NOR2x1_ASAP7_75t_R", ["A", "B"]),
    "AOI22": ("AOI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"]),
    "OAI22": ("OAI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"]),
    "XOR2": ("XOR2xp5_ASAP7_75t_R", ["A", "B"]),
}
SPARE_OUTPUT = "Y"
SPARE_FUNCTIONS = {
    "INV": lambda a: ~a,
    "BUF": lambda a: a,
    "NAND2": lambda a, b: ~(a & b),
    "NOR2": lambda a, b: ~(a | b),
    "AOI22": lambda a1, a2, b1, b2: ~((a1 & a2) | (b1 & b2)),
    "OAI22": lambda a1, a2, b1, b2: ~((a1 | a2) & (b1 | b2)),
    "XOR2": lambda a, b: a ^ b,
}
STATE_PATTERNS = [r"^DFF", r"^SDF", r"^ICG", r"^DHL", r"^DLL", r"^fakeregfile"]
TIES = {"TIELOx1_ASAP7_75t_R": 0, "TIEHIx1_ASAP7_75t_R": 1}


def fail(message):
    sys.exit(f"metal_fragment: {message}")


# NETLIST
def unescape(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.instances = {}   # name -> (master, {pin: net}, span of the statement)
        self.drivers = {}     # net -> (instance, pin)
        self.loads = {}       # net -> [(instance, pin)]
        self.raw = {}         # net -> its token as written
        body = self.text[self.text.index(";") + 1:self.text.rindex("endmodule")]
        offset = self.text.index(";") + 1
        statement = re.compile(r"\s*([^;]*?);", re.S)
        position = 0
        while True:
            match = statement.match(body, position)
            if not match:
                break
            position = match.end()
            words = match.group(1).strip()
            if not words or re.match(r"(input|output|inout|wire)\b", words):
                continue
            head = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", words, re.S)
            if not head:
                fail(f"unparsed statement: {words[:80]}")
            master, name, connections = head.group(1), unescape(head.group(2)), head.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", connections):
                pins[pin] = unescape(net)
                self.raw[unescape(net)] = net.strip()
            self.instances[name] = (master, pins, (offset + match.start(1), offset + match.end(1)))

    def connect(self, library):
        for name, (master, pins, _) in self.instances.items():
            outputs = library.outputs(master)
            for pin, net in pins.items():
                if pin in outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


# LIBERTY
class Library:
    def __init__(self, paths, masters):
        self.functions = {}   # master -> {output pin: python expression}
        self.pins = {}        # master -> [pins]
        wanted = set(masters)
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
                name = chunk[:chunk.index(")")].strip().strip('"')
                if name not in wanted or name in self.functions:
                    continue
                functions = {}
                pins = []
                for block in re.split(r"\bpin\s*\(", chunk)[1:]:
                    pin = block[:block.index(")")].strip().strip('"')
                    pins.append(pin)
                    direction = re.search(r"direction\s*:\s*(\w+)", block)
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
                    if direction and direction.group(1) == "output":
                        functions[pin] = function.group(1) if function else None
                self.functions[name] = functions
                self.pins[name] = pins

    def outputs(self, master):
        # Fill, tap and other cells without Liberty drive nothing
        return self.functions.get(master, {})

    def expression(self, master, pin):
        function = self.functions[master][pin]
        if function is None:
            return None
        return function.replace("!", "~").replace("*", "&").replace("+", "|")


# SIMULATION
class Simulator:
    """Each net's value as a bit vector over the same patterns."""

    def __init__(self, netlist, library, registers, width, seed):
        self.netlist = netlist
        self.library = library
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {}
        self.random = random.Random(seed)
        self.register_values = {}
        exhaustive = sorted(name for name, (_, kind) in registers.items() if kind == "exhaustive")
        if (1 << len(exhaustive)) > width:
            fail(f"{len(exhaustive)} exhaustive registers need more than {width} patterns")
        for bit, alias in enumerate(exhaustive):
            vector = 0
            for pattern in range(width):
                if (pattern >> bit) & 1:
                    vector |= 1 << pattern
            self.register_values[registers[alias][0]] = vector

    def register_value(self, instance):
        if instance not in self.register_values:
            self.register_values[instance] = self.random.getrandbits(self.width)
        return self.register_values[instance]

    def leaf_value(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return self.random.getrandbits(self.width)
        instance, pin = driver
        master = self.netlist.instances[instance][0]
        if master in TIES:
            return self.mask if TIES[master] else 0
        if any(re.match(pattern, master) for pattern in STATE_PATTERNS[:2]):
            value = self.register_value(instance)
            return value if pin == "Q" else ~value & self.mask
        return self.random.getrandbits(self.width)

    def is_leaf(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return True
        master = self.netlist.instances[driver[0]][0]
        return master in TIES or any(re.match(pattern, master) for pattern in STATE_PATTERNS) \
            or master not in self.library.functions or self.library.expression(master, driver[1]) is None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if self.is_leaf(current):
                self.values[current] = self.leaf_value(current)
                stack.pop()
                continue
            instance, pin = self.netlist.drivers[current]
            master, pins, _ = self.netlist.instances[instance]
            missing = [pins[name] for name in self.library.pins[master]
                       if name in pins and name not in self.library.outputs(master) and pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {name: self.values[pins[name]] for name in self.library.pins[master]
                     if name in pins and name not in self.library.outputs(master)}
            self.values[current] = eval(self.library.expression(master, pin), {}, scope) & self.mask
            stack.pop()
        return self.values[net]

    def value_with(self, net, override):
        """A net's value with other nets' values given, without touching the cache."""
        saved = self.values
        self.values = dict(override)
        try:
            # Only the nets below the overridden ones change; the leaves keep their values
            for name, value in saved.items():
                if self.is_leaf(name) and name not in self.values:
                    self.values[name] = value
            return self.value(net)
        finally:
            self.values = saved

    def cone(self, net):
        """The nets and the cells of a net's fan-in cone, each net with its depth from the start."""
        depth = {net: 0}
        cells = set()
        queue = [net]
        while queue:
            current = queue.pop(0)
            if self.is_leaf(current):
                continue
            instance, _ = self.netlist.drivers[current]
            cells.add(instance)
            master, pins, _ = self.netlist.instances[instance]
            for name, source in pins.items():
                if name in self.library.outputs(master) or source in depth:
                    continue
                depth[source] = depth[current] + 1
                queue.append(source)
        return depth, cells


# FRAGMENT
def read_fragment(path):
    lines = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if line:
            lines.append((number, line.split()))
    return lines


def equal_vector(bits, value, mask):
    result = mask
    for position, vector in enumerate(reversed(bits)):
        result &= vector if (value >> position) & 1 else ~vector & mask
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the routed netlist that the ECO starts from")
    parser.add_argument("--libs", required=True, help="Liberty files, separated by spaces")
    parser.add_argument("--fragment", required=True)
    parser.add_argument("--out", required=True, help="the resolved fragment for the layout session")
    parser.add_argument("--netlist-out", required=True, help="the rewired netlist with the gates as free cells")
    parser.add_argument("--prefix", default="metal_")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--verbose", action="store_true", help="list every entry that would serve")
    parser.add_argument("--slack", help="setup slack in ps of the driver of each net of the cones, for entries")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    masters = {master for master, _, _ in netlist.instances.values()}
    masters |= {master for master, _ in SPARE_KINDS.values()}
    library = Library(args.libs.split(), masters)
    netlist.connect(library)

    fragment = read_fragment(args.fragment)
    registers = {}
    for number, words in fragment:
        if words[0] == "register":
            if len(words) != 4 or words[3] not in ("exhaustive", "random"):
                fail(f"line {number}: register ALIAS INSTANCE exhaustive|random")
            matches = [name for name in netlist.instances
                       if name.split("$")[0] == words[2] and re.match(r"^S?DFF|^SDF", netlist.instances[name][0])]
            if len(matches) != 1:
                fail(f"line {number}: {len(matches)} registers named {words[2]}")
            registers[words[1]] = (matches[0], words[3])
    simulator = Simulator(netlist, library, registers, 1 << 14, args.seed)
    mask = simulator.mask
    scope = {alias: simulator.register_value(instance) for alias, (instance, _) in registers.items()}
    scope["equal"] = lambda bits, value: equal_vector(bits, value, mask)
    scope["mask"] = mask

    def qn_net(alias):
        instance = registers[alias][0]
        pins = netlist.instances[instance][1]
        if "QN" not in pins:
            fail(f"{instance} has no QN net")
        return pins["QN"]

    # Sources: ('net', name, polarity) for an existing net, ('gate', name) for a fragment gate
    found = {}
    gates = []
    replaces = []
    entries = []
    inverters = {}

    def define(words, number):
        try:
            result = eval(" ".join(words), {}, scope)
            return result if isinstance(result, list) else result & mask
        except Exception as error:
            fail(f"line {number}: {error}")

    for number, words in fragment:
        kind = words[0]
        if kind == "define":
            scope[words[1]] = define(words[2:], number)
        elif kind == "find" and words[2] == "pin":
            # find NAME pin INSTANCE PIN: the net on a register's pin
            instance = [name for name, (alias_instance, _) in registers.items()]
            matches = [name for name in netlist.instances if name.split("$")[0] == words[3]]
            if len(matches) != 1:
                fail(f"line {number}: {len(matches)} cells named {words[3]}")
            net = netlist.instances[matches[0]][1].get(words[4])
            if net is None:
                fail(f"line {number}: {matches[0]} has no net on {words[4]}")
            found[words[1]] = {"net": net, "negative": False, "cone": None, "pin": (matches[0], words[4])}
        elif kind == "find" and words[2] == "cone":
            # find NAME cone INSTANCE PIN value EXPRESSION [or EXPRESSION ...]
            matches = [name for name in netlist.instances if name.split("$")[0] == words[3]]
            if len(matches) != 1:
                fail(f"line {number}: {len(matches)} cells named {words[3]}")
            start = netlist.instances[matches[0]][1][words[4]]
            depth, cells = simulator.cone(start)
            alternatives = " ".join(words[6:]).split(" or ")
            choice = None
            for alternative in alternatives:
                target = define(alternative.split(), number)
                if target in (0, mask):
                    fail(f"line {number}: {alternative} is constant over the patterns")
                candidates = []
                for net in depth:
                    value = simulator.value(net)
                    if value == target:
                        candidates.append((depth[net], net, False))
                    elif value == ~target & mask:
                        candidates.append((depth[net], net, True))
                if candidates:
                    choice = min(candidates)
                    break
            if choice is None:
                fail(f"line {number}: no net in the cone of {matches[0]}/{words[4]} equals {' or '.join(alternatives)}")
            _, net, negative = choice
            loads = [(instance, pin) for instance, pin in netlist.loads.get(net, []) if instance in cells]
            found[words[1]] = {"net": net, "negative": negative, "cone": loads, "value": alternative,
                               "depth": choice[0]}
        elif kind == "gate":
            # gate NAME KIND INPUT...; an input is ~REGISTER (its QN net), REGISTER, a found net or a gate,
            # each with ~ for the complement
            name, gate_kind, inputs = words[1], words[2], words[3:]
            if gate_kind not in SPARE_KINDS:
                fail(f"line {number}: {gate_kind} is no spare kind")
            if len(inputs) != len(SPARE_KINDS[gate_kind][1]):
                fail(f"line {number}: {gate_kind} takes {len(SPARE_KINDS[gate_kind][1])} inputs")
            gates.append({"name": name, "kind": gate_kind, "inputs": inputs, "line": number})
        elif kind == "entry":
            # entry NAME REGISTER PIN set|clear TERM BOUND: the term enters the register pin's cone where it sets
            # (D or TERM) or clears (D and not TERM) the pin's value, at the net nearest the pin whose driver has
            # at least BOUND ps of setup slack, and of those the one with the most
            if len(words) != 7 or words[4] not in ("set", "clear"):
                fail(f"line {number}: entry NAME REGISTER PIN set|clear TERM BOUND")
            entries.append((number, words))
        elif kind == "replace":
            # replace pin INSTANCE PIN with SOURCE, or replace net NAME with SOURCE at its loads in the cone
            replaces.append((number, words))
        elif kind != "register":
            fail(f"line {number}: unknown statement {kind}")

    gate_names = {gate["name"] for gate in gates}
    extra = []

    def source(token, number):
        negative = token.startswith("~")
        name = token.lstrip("~")
        if name in registers:
            if negative:
                return ("net", qn_net(name))
            return inverter(("net", qn_net(name)), f"{name}_true")
        if name in found:
            entry = found[name]
            if negative == entry["negative"]:
                return ("net", entry["net"])
            return inverter(("net", entry["net"]), f"{name}_inverse")
        if name in gate_names:
            if not negative:
                return ("gate", name)
            return inverter(("gate", name), f"{name}_inverse")
        fail(f"line {number}: {name} is no register, found net or gate")

    def inverter(origin, name):
        if origin not in inverters:
            inverters[origin] = name
            extra.append({"name": name, "kind": "INV", "sources": [origin], "line": 0})
        return ("gate", inverters[origin])

    for gate in gates:
        gate["sources"] = [source(token, gate["line"]) for token in gate["inputs"]]

    rewires = []

    # ENTRIES
    slack = {}
    if entries:
        if not args.slack:
            fail("entries need --slack")
        for line in open(args.slack):
            name, value = line.rstrip("\n").split("\t")
            slack[name] = float(value)

    def gate_value(token, number):
        origin = source(token, number)
        return origin_value(origin)

    def origin_value(origin):
        kind, name = origin
        if kind == "net":
            return simulator.value(name)
        gate = next(gate for gate in gates + extra if gate["name"] == name)
        return SPARE_FUNCTIONS[gate["kind"]](*[origin_value(each) for each in gate["sources"]]) & mask

    def exclusive_nets(start, target):
        """Nets of the cone whose every load leads to the target pin alone."""
        depth, cells = simulator.cone(start)
        result = {start}
        changed_any = True
        while changed_any:
            changed_any = False
            for net in depth:
                if net in result:
                    continue
                loads = netlist.loads.get(net, [])
                ok = bool(loads)
                for instance, pin in loads:
                    if (instance, pin) == target:
                        continue
                    outputs = [each for name, each in netlist.instances[instance][1].items()
                               if name in library.outputs(netlist.instances[instance][0])]
                    if instance not in cells or not outputs or any(each not in result for each in outputs):
                        ok = False
                        break
                if ok:
                    result.add(net)
                    changed_any = True
        return result

    for number, words in entries:
        name, register, pin, operation, term, bound = words[1:]
        bound = float(bound)
        matches = [each for each in netlist.instances if each.split("$")[0] == register]
        if len(matches) != 1:
            fail(f"line {number}: {len(matches)} cells named {register}")
        start = netlist.instances[matches[0]][1][pin]
        depth, cells = simulator.cone(start)
        term_value = gate_value(term, number)
        old_value = simulator.value(start)
        target = old_value | term_value if operation == "set" else old_value & ~term_value & mask
        exclusive = exclusive_nets(start, (matches[0], pin))
        candidates = []
        for net in depth:
            if net not in exclusive or simulator.is_leaf(net) and net != start:
                continue
            value = simulator.value(net)
            for change in ("or", "andnot"):
                new = value | term_value if change == "or" else value & ~term_value & mask
                if new == value:
                    continue
                if simulator.value_with(start, {net: new}) == target:
                    candidates.append((slack.get(net, -1e9) < bound, depth[net], -slack.get(net, -1e9), net, change))
        if not candidates:
            fail(f"line {number}: no net of the cone of {matches[0]}/{pin} takes {term}")
        if args.verbose:
            for _, level, negative_slack, net, change in sorted(candidates):
                driver = netlist.drivers.get(net)
                master = netlist.instances[driver[0]][0] if driver else "-"
                print(f"metal_fragment: {name} candidate {net} ({master}, {change}) {-negative_slack:.1f} ps, "
                      f"{level} stages before the pin")
        short, _, _, net, change = min(candidates)
        if short:
            fail(f"line {number}: no entry into the cone of {matches[0]}/{pin} has {bound:g} ps of setup slack")
        loads = [(instance, load_pin) for instance, load_pin in netlist.loads.get(net, [])
                 if instance in cells or (instance, load_pin) == (matches[0], pin)]
        found[name] = {"net": net, "negative": False, "cone": loads, "value": f"entry of {term} ({change})",
                       "depth": depth[net], "slack": slack.get(net)}
        # The new value: net | term as NOR2 and INV, net & ~term as INV and NOR2
        if change == "or":
            gates.append({"name": f"{name}_nor", "kind": "NOR2", "inputs": [name, term], "line": number,
                          "sources": [("net", net), source(term, number)]})
            gates.append({"name": f"{name}_kept", "kind": "INV", "inputs": [f"{name}_nor"], "line": number,
                          "sources": [("gate", f"{name}_nor")]})
        else:
            gates.append({"name": f"{name}_kept", "kind": "NOR2", "inputs": [f"~{name}", term], "line": number,
                          "sources": [inverter(("net", net), f"{name}_inverse"), source(term, number)]})
        gate_names.update({f"{name}_nor", f"{name}_kept"})
        for instance, load_pin in loads:
            rewires.append((instance, load_pin, ("gate", f"{name}_kept")))

    for number, words in replaces:
        if len(words) < 5 or words[-2] != "with":
            fail(f"line {number}: replace pin INSTANCE PIN with GATE, or replace net NAME with GATE")
        target = words[-1]
        if target not in gate_names:
            fail(f"line {number}: {target} is no gate")
        if words[1] == "pin":
            matches = [name for name in netlist.instances if name.split("$")[0] == words[2]]
            if len(matches) != 1:
                fail(f"line {number}: {len(matches)} cells named {words[2]}")
            rewires.append((matches[0], words[3], ("gate", target)))
        elif words[1] == "net":
            entry = found[words[2]]
            new = inverter(("gate", target), f"{target}_inverse") if entry["negative"] else ("gate", target)
            if not entry["cone"]:
                fail(f"line {number}: {words[2]} has no load in its cone")
            for instance, pin in entry["cone"]:
                rewires.append((instance, pin, new))
        else:
            fail(f"line {number}: replace pin or replace net")

    all_gates = extra + gates

    # Order the gates so that each one's gate inputs come first
    ordered = []
    placed = set()
    pending = list(all_gates)
    while pending:
        progress = False
        for gate in list(pending):
            if all(kind != "gate" or name in placed for kind, name in gate["sources"]):
                ordered.append(gate)
                placed.add(gate["name"])
                pending.remove(gate)
                progress = True
        if not progress:
            fail("the fragment's gates form a loop")

    # RESOLVED FRAGMENT
    # Tab-separated, so that names with brackets and dollars pass through the layout session unchanged:
    #   gate NAME KIND MASTER PIN SOURCE ...   with SOURCE driver:INSTANCE:PIN or gate:NAME
    #   rewire INSTANCE PIN SOURCE
    def driver_token(origin):
        kind, name = origin
        if kind == "gate":
            return f"gate:{name}"
        driver = netlist.drivers.get(name)
        if driver is None:
            fail(f"net {name} has no driving cell")
        return f"driver:{driver[0]}:{driver[1]}"

    with open(args.out, "w") as handle:
        handle.write(f"# generated by scripts/metal_fragment.py from {args.fragment} and {args.netlist}\n")
        for name, entry in found.items():
            if entry["cone"] is not None:
                handle.write(f"# found\t{name}\t{entry['net']}\t{'complement of ' if entry['negative'] else ''}"
                             f"{entry['value']}\tdepth {entry['depth']}\t"
                             f"{len(entry['cone'])} load(s) in the cone\n")
            else:
                handle.write(f"# found\t{name}\t{entry['net']}\ton {entry['pin'][0]}/{entry['pin'][1]}\n")
        for gate in ordered:
            master, pins = SPARE_KINDS[gate["kind"]]
            fields = ["gate", gate["name"], gate["kind"], master]
            for pin, origin in zip(pins, gate["sources"]):
                fields += [pin, driver_token(origin)]
            handle.write("\t".join(fields) + "\n")
        for instance, pin, origin in rewires:
            handle.write("\t".join(["rewire", instance, pin, driver_token(origin)]) + "\n")

    # REWIRED NETLIST
    def net_token(origin):
        kind, name = origin
        if kind == "gate":
            return f"{args.prefix}{name}"
        return netlist.raw.get(name, name)

    text = netlist.text
    edits = []
    for instance, pin, origin in rewires:
        start, end = netlist.instances[instance][2]
        statement = text[start:end]
        old = netlist.raw.get(netlist.instances[instance][1][pin], netlist.instances[instance][1][pin])
        pattern = re.compile(r"\." + pin + r"\(\s*" + re.escape(old) + r"\s*\)")
        if len(pattern.findall(statement)) != 1:
            fail(f"pin {pin} of {instance} not found once in the netlist")
        edits.append((start, end, pattern.sub(f".{pin}({net_token(origin)})", statement)))
    for start, end, statement in sorted(edits, reverse=True):
        text = text[:start] + statement + text[end:]
    cells = []
    for gate in ordered:
        master, pins = SPARE_KINDS[gate["kind"]]
        connections = [f".{pin}({net_token(origin)})" for pin, origin in zip(pins, gate["sources"])]
        connections.append(f".{SPARE_OUTPUT}({args.prefix}{gate['name']})")
        cells.append(f" {master} {args.prefix}{gate['name']}_cell ({', '.join(connections)});\n")
    wires = "".join(f" wire {args.prefix}{gate['name']};\n" for gate in ordered)
    end = text.rindex("endmodule")
    text = text[:end] + "".join(cells) + text[end:]
    header = text.index(";") + 1
    text = text[:header] + "\n" + wires + text[header:]
    with open(args.netlist_out, "w") as handle:
        handle.write(text)

    kinds = {}
    for gate in ordered:
        kinds[gate["kind"]] = kinds.get(gate["kind"], 0) + 1
    for name, entry in found.items():
        if entry["cone"] is not None:
            print(f"metal_fragment: {name} is {entry['net']}, the {'complement of ' if entry['negative'] else ''}"
                  f"{entry['value']}, {entry['depth']} stages before the pin, {len(entry['cone'])} load(s)"
                  + (f", {entry['slack']:.1f} ps of setup slack" if entry.get("slack") is not None else ""))
    print(f"metal_fragment: {len(ordered)} gates ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
          f"{len(rewires)} pins rewired")


if __name__ == "__main__":
    main()
