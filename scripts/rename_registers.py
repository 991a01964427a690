#!/usr/bin/env python3
"""Rename registers of a flat gate-level netlist by a list of name rules, and check the renaming.

A rule line reads 'OLD NEW', where OLD and NEW are instance names with the place holders {F} and {B} for decimal
indices, and 'expect N' after them says how many instances the rule must rename. A register instance is named
OLD followed by a suffix that starts with '$' (the kind of flop that synthesis made), which is kept.

The renamed copy is written only if the renaming passes these checks:
  - every renamed instance is a flip-flop (its cell name starts with DFF), and each rule renames as many as it
    expects;
  - the renaming is one to one: no two instances get one name, and no new name is a name (of an instance, a
    net or a port) anywhere in the input;
  - every connection stays as it was: the copy with the renaming undone is byte for byte the input, and the
    copy holds the same number of instances, each with its cell and its pin list.
Anything else fails: an unreadable rule, a rule with no match, a count other than the expected one.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^([ \t]*)([A-Za-z_]\w*)([ \t]+)(\\\S+|[A-Za-z_][\w$]*)([ \t]+\()", re.M)
NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*")


class Refused(Exception):
    pass


def read_rules(path):
    rules = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 4 or words[2] != "expect" or not words[3].isdigit():
                raise Refused(f"{path}:{number}: a rule reads 'OLD NEW expect N'")
            old, new, expected = words[0], words[1], int(words[3])
            if sorted(re.findall(r"\{[A-Z]\}", old)) != sorted(re.findall(r"\{[A-Z]\}", new)):
                raise Refused(f"{path}:{number}: OLD and NEW must hold the same place holders")
            pattern = re.escape(old).replace(r"\{F\}", r"(?P<F>\d+)").replace(r"\{B\}", r"(?P<B>\d+)")
            rules.append((re.compile(pattern + r"(?P<suffix>\$\S*)?"), new, expected, f"{path}:{number}"))
    if not rules:
        raise Refused(f"{path}: no rule")
    return rules


def bare(name):
    return name[1:] if name.startswith("\\") else name


def instances(text):
    """(cell, name) of each instance, with the span of its name."""
    found = []
    for match in INSTANCE.finditer(text):
        cell, name = match.group(2), match.group(4)
        if cell in ("module", "input", "output", "wire", "inout", "assign", "reg"):
            continue
        found.append((cell, name, match.span(4)))
    return found


def pin_lists(text):
    """The connection list of each instance in order, with its cell; names aside."""
    lists = []
    for cell, _name, (_start, end) in instances(text):
        close = text.index(");", end)
        lists.append((cell, re.sub(r"\s+", " ", text[end:close])))
    return lists


def rename(text, rules, fault=None):
    found = instances(text)
    if not found:
        raise Refused("the netlist holds no instance")
    every_name = {bare(name) for name in NAME.findall(text)}
    renamed = {}
    counts = [0] * len(rules)
    for cell, name, _span in found:
        plain = bare(name)
        for index, (pattern, new, _expected, where) in enumerate(rules):
            match = pattern.fullmatch(plain)
            if not match:
                continue
            if not cell.startswith("DFF"):
                raise Refused(f"{where}: {plain} is a {cell}, no flip-flop")
            target = new.replace("{F}", match.group("F") or "").replace("{B}", match.group("B") or "")
            renamed[plain] = target + (match.group("suffix") or "")
            counts[index] += 1
            break
    for (pattern, new, expected, where), count in zip(rules, counts):
        if count != expected:
            raise Refused(f"{where}: renames {count} instances, {expected} expected")
    targets = list(renamed.values())
    if len(set(targets)) != len(targets):
        raise Refused("two instances would get one name")
    clashes = sorted(set(targets) & every_name)
    if clashes:
        raise Refused(f"{len(clashes)} new names are names in the netlist already, {clashes[0]} first")

    tokens = {}
    pieces, last = [], 0
    for _cell, name, (start, end) in found:
        plain = bare(name)
        if plain in renamed:
            tokens["\\" + renamed[plain]] = name
            pieces += [text[last:start], "\\" + renamed[plain]]
            last = end
    pieces.append(text[last:])
    copy = "".join(pieces)
    if fault == "connection":
        # The bad case of the connection check: the first two single-net connections of the first renamed
        # register trade places, as a renaming that reached into a pin list would leave them
        first = next(span for _cell, name, span in instances(copy) if name in tokens)
        close = copy.index(");", first[1])
        body = copy[first[1]:close]
        nets = list(re.finditer(r"\.\w+\s*\(\s*(\\\S+\s|[\w$]+)\s*\)", body))
        if len(nets) < 2:
            raise Refused("the bad case found no two connections to trade")
        one, two = nets[0].span(1), nets[1].span(1)
        body = body[:one[0]] + body[two[0]:two[1]] + body[one[1]:two[0]] + body[one[0]:one[1]] + body[two[1]:]
        copy = copy[:first[1]] + body + copy[close:]

    # The renaming undone gives back the input, so no connection moved
    pieces, last = [], 0
    for _cell, name, (start, end) in instances(copy):
        if name in tokens:
            pieces += [copy[last:start], tokens[name]]
            last = end
    pieces.append(copy[last:])
    undone = "".join(pieces)
    if undone != text:
        raise Refused("the copy with the renaming undone differs from the input")
    if pin_lists(copy) != pin_lists(text):
        raise Refused("the copy's cells or pin lists differ from the input's")
    return copy, renamed, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", choices=["connection"], help="a bad case: trade two connections of the copy")
    parser.add_argument("--table", help="where the list of renamed instances goes, old and new name a line")
    args = parser.parse_args()
    try:
        rules = read_rules(args.rules)
        with open(args.netlist) as handle:
            text = handle.read()
        copy, renamed, counts = rename(text, rules, args.fault)
    except (Refused, OSError, ValueError) as error:
        print(f"FAIL rename: {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write(copy)
    if args.table:
        with open(args.table, "w") as handle:
            for old, new in sorted(renamed.items()):
                handle.write(f"{old}\t{new}\n")
    print(f"rename: {len(renamed)} registers renamed by {len(rules)} rules ({', '.join(map(str, counts))}), "
          f"one to one, every connection as it was; {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
