#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter

SLVT_LIMIT = 0.25
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}
KINDS = ("register", "clock gate", "logic", "buffer", "tie", "tap", "filler", "decap", "macro")
PHYSICAL_KINDS = ("tap", "filler", "decap")
FLAVOURS = ("LVT", "RVT", "SLVT", "SRAM")


class Unreadable(Exception):
    pass


# Pin to net of every instance of the last netlist read
connections = {}
SPARE_OUTPUT = "Y"


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_approved(path):
    approved = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 3:
                raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
            approved[words[0]] = (words[1], words[2])
    if not approved:
        raise Unreadable(f"{path} is empty")
    return approved


def statements(path):
    """Yield the token list of each statement of a structural Verilog file, comments removed."""
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    current = []
    for token in TOKEN.findall(text):
        if token == "endmodule" and not current:
            yield ["endmodule"]
            continue
        current.append(token)
        if token == ";":
            yield current
            current = []
    if current:
        raise Unreadable(f"{path}: the last statement does not end: {' '.join(current[:8])}")


def read_instances(path):
    """Master of every instance of the netlist's single module."""
    modules = []
    instances = []
    connections.clear()
    for tokens in statements(path):
        head = tokens[0]
        if head == "module":
            modules.append(tokens[1])
        elif head == "endmodule" or head in DECLARATIONS or head == "assign":
            continue
        elif len(tokens) >= 4 and re.fullmatch(r"\\?\S+", head) and tokens[2] == "(" and tokens[-2] == ")":
            instances.append((tokens[1], head))
            pins = {}
            for index in range(3, len(tokens) - 3):
                if tokens[index] == "." and tokens[index + 2] == "(":
                    end = tokens.index(")", index + 3)
                    pins[tokens[index + 1]] = "".join(tokens[index + 3:end])
            connections[tokens[1].lstrip("\\")] = pins
        else:
            raise Unreadable(f"{path}: unparsed statement: {' '.join(tokens[:8])}")
    if len(modules) != 1:
        raise Unreadable(f"{path}: {len(modules)} modules, a flat netlist has one")
    return modules[0], instances


def kind_of(master, approved_kind, macros):
    if master in macros:
        return "macro"
    name = master.split("_")[0]
    if approved_kind == "physical":
        for prefix, kind in (("TAPCELL", "tap"), ("FILLER", "filler"), ("DECAP", "decap")):
            if name.startswith(prefix):
                return kind
        raise Unreadable(f"{master} is physical but neither a tap, a filler nor a decap")
    if approved_kind == "sequential":
        return "clock gate" if name.startswith("ICG") else "register"
    if name.startswith(("TIEHI", "TIELO")):
        return "tie"
    if name.startswith(("BUF", "HB", "INV", "CKINV")):
        return "buffer"
    return "logic"


def census(args):
    approved = read_approved(args.approved)
    top, instances = read_instances(args.netlist)
    if not instances:
        raise Unreadable(f"{args.netlist}: no instances")
    macros = set(args.macro)

    # COUNTS
    # A named group, such as an ECO's spare cells, takes its instances out of the kinds, and a group that holds
    # a register or an SLVT cell fails
    groups = []
    for text in args.group:
        name, _, expression = text.partition("=")
        if not name or not expression:
            raise Unreadable(f"--group {text} is not NAME=EXPRESSION")
        groups.append((name, re.compile(expression)))
    kinds = [name for name, _ in groups] + list(KINDS)
    table = Counter()
    unapproved = Counter()
    unapproved_slvt = 0
    grouped = Counter()
    group_faults = []
    for instance, master in instances:
        group = next((name for name, pattern in groups if pattern.fullmatch(instance.lstrip("\\").replace("\\", ""))),
                     None)
        if master in macros:
            table["macro", "macro"] += 1
            continue
        if master not in approved:
            unapproved[master] += 1
            unapproved_slvt += master.endswith("_SL")
            continue
        approved_kind, flavour = approved[master]
        kind = kind_of(master, approved_kind, macros)
        if group:
            grouped[group] += 1
            if kind in ("register", "clock gate") or flavour == "SLVT":
                group_faults.append(f"{group} holds {instance} ({master})")
            kind = group
        table[kind, flavour] += 1
    for name, pattern in groups:
        if not grouped[name]:
            raise Unreadable(f"no instance matches the group {name} ({pattern.pattern})")

    # TABLE
    columns = [flavour for flavour in FLAVOURS if any(table[kind, flavour] for kind in kinds)] + ["macro"]
    print(f"census: {args.netlist}, module {top}, {len(instances)} instances")
    print(f"  {'kind':<11}" + "".join(f"{column:>8}" for column in columns) + f"{'total':>8}")
    for kind in kinds:
        row = [table[kind, column] for column in columns]
        if sum(row):
            print(f"  {kind:<11}" + "".join(f"{count:>8}" for count in row) + f"{sum(row):>8}")
    totals = [sum(table[kind, column] for kind in kinds) for column in columns]
    print(f"  {'total':<11}" + "".join(f"{count:>8}" for count in totals) + f"{sum(totals):>8}")
    if unapproved:
        print(f"  {'unapproved':<11}{sum(unapproved.values()):>8}")

    # RULES
    # The share is taken over the instances that carry logic, so taps, fillers, decaps and macros are left out.
    # An unapproved master counts by its name.
    failed = 0
    for fault in group_faults:
        print(f"FAIL census: {fault}, a register, clock gate or SLVT cell in a group")
        failed += 1
    for name, _ in groups:
        if not any(fault.startswith(f"{name} holds") for fault in group_faults):
            print(f"PASS census: group {name}, {grouped[name]} cells, none a register, clock gate or SLVT cell")
    for master, count in sorted(unapproved.items()):
        print(f"FAIL census: {master} is not on the approved list ({count} instance{'s' if count > 1 else ''})")
        failed += 1
    logic = sum(count for (kind, _), count in table.items() if kind not in PHYSICAL_KINDS + ("macro",))
    logic += sum(unapproved.values())
    slvt = sum(count for (kind, flavour), count in table.items() if flavour == "SLVT" and kind not in PHYSICAL_KINDS)
    slvt += unapproved_slvt
    if not logic:
        raise Unreadable("no logic instances to take the SLVT share of")
    share = slvt / logic
    verdict = "PASS" if share <= SLVT_LIMIT else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict} census: SLVT {slvt} of {logic} logic instances, {100 * share:.1f}% "
          f"(at most {100 * SLVT_LIMIT:.0f}%)")
    if not unapproved:
        print(f"PASS census: every master is approved or a macro ({', '.join(sorted(macros))})")
    if args.spares:
        failed += spares(args.spares, instances)
    return failed


def spares(expression, instances):
    """Spare gates used and left, by group and kind. A used spare drives a net and takes no input from its tie,
    and one left drives nothing and takes every input from it."""
    pattern = re.compile(expression)
    used = Counter()
    left = Counter()
    groups = {}
    faults = []
    for instance, master in instances:
        name = instance.lstrip("\\").replace("\\", "")
        if not pattern.fullmatch(name):
            continue
        group = name.rsplit("_", 1)[0]
        kind = master.split("_")[0]
        pins = connections.get(instance.lstrip("\\"), {})
        inputs = {pin: net for pin, net in pins.items() if pin != SPARE_OUTPUT}
        tied = [pin for pin, net in inputs.items() if net == f"{group}_low"]
        if pins.get(SPARE_OUTPUT):
            used[kind] += 1
            groups.setdefault(group, []).append(kind)
            if tied:
                faults.append(f"{name} ({kind}) drives {pins[SPARE_OUTPUT]} with {', '.join(tied)} still on the tie")
        else:
            left[kind] += 1
            if len(tied) != len(inputs) or not inputs:
                faults.append(f"{name} ({kind}) drives nothing and has inputs off its tie")
    if not used and not left:
        raise Unreadable(f"no spare gate matches {expression}")
    print(f"  spares      {'kind':<8}{'used':>6}{'left':>6}")
    for kind in sorted(set(used) | set(left)):
        print(f"              {kind:<8}{used[kind]:>6}{left[kind]:>6}")
    print(f"              {'total':<8}{sum(used.values()):>6}{sum(left.values()):>6}")
    for group in sorted(groups, key=lambda name: int(name.rsplit("_", 1)[1])):
        counts = Counter(groups[group])
        print(f"  spares used in {group}: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    for fault in faults:
        print(f"FAIL census: spare {fault}")
    if not faults:
        print(f"PASS census: {sum(used.values())} spare gates used, each off its tie, and {sum(left.values())} left, "
              "each on it")
    return len(faults)


def main():
    parser = argparse.ArgumentParser(description="Instance census of a netlist against the approved cell list.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--approved", required=True, help="build/cells/approved.txt")
    parser.add_argument("--macro", action="append", default=[], help="a macro's master name")
    parser.add_argument("--group", action="append", default=[],
                        help="NAME=EXPRESSION: instances whose names match, counted as a kind of their own")
    parser.add_argument("--spares", help="EXPRESSION: spare gates, counted as used or left by group and kind")
    args = parser.parse_args()
    try:
        failed = census(args)
    except (Unreadable, OSError, ValueError) as error:
        print(f"FAIL census: could not run: {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
