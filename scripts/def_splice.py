#!/usr/bin/env python3
"""Splice the wiring of the changed nets from the scratch session's DEF into the patched DEF."""
import argparse
import re
import sys


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"def_splice: no {name} section")
    return match


def entries(body):
    """Each '- NAME ...' entry up to its closing semicolon, by name."""
    result = {}
    order = []
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", body, re.S | re.M):
        result[match.group(1)] = match.group(0).strip("\n")
        order.append(match.group(1))
    return result, order


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="the patched DEF, changed nets without wires")
    parser.add_argument("--routed", required=True, help="the scratch session's DEF")
    parser.add_argument("--changed", required=True, help="the changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read()
    routed = open(args.routed).read()
    changed = {line.strip() for line in open(args.changed) if line.strip()}

    nets_match = section(patched, "NETS")
    nets, order = entries(nets_match.group(2))
    if len(nets) != int(nets_match.group(1)):
        sys.exit(f"def_splice: {len(nets)} nets read of the {nets_match.group(1)} that the patched DEF declares")
    routed_nets, _ = entries(section(routed, "NETS").group(2))
    by_plain = {unescape(name): name for name in nets}
    routed_by_plain = {unescape(name): name for name in routed_nets}

    spliced = 0
    for name in sorted(unescape(name) for name in changed):
        if name not in by_plain:
            sys.exit(f"def_splice: the patched DEF has no net {name}")
        if name not in routed_by_plain:
            sys.exit(f"def_splice: the scratch session routed no net {name}")
        entry = routed_nets[routed_by_plain[name]]
        if "+ ROUTED" not in entry and "+ FIXED" not in entry:
            if re.search(r"\(\s*\S+\s+\S+\s*\)", entry) and entry.count("(") > 2:
                sys.exit(f"def_splice: {name} has pins but no wiring in the scratch session")
        pins_before = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", nets[by_plain[name]].split("+")[0])
        pins_after = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        if sorted(pins_before) != sorted(pins_after):
            sys.exit(f"def_splice: {name} has other pins in the scratch session")
        nets[by_plain[name]] = entry
        spliced += 1

    body = "\n".join(nets[name] for name in order) + "\n"
    text = patched[:nets_match.start(2)] + body + patched[nets_match.end(2):]

    # Vias that the router made in the scratch session join those of the patched DEF
    added_vias = 0
    if re.search(r"^VIAS \d+ ;", routed, re.M):
        routed_vias, routed_order = entries(section(routed, "VIAS").group(2))
        if re.search(r"^VIAS \d+ ;", text, re.M):
            vias_match = section(text, "VIAS")
            vias, via_order = entries(vias_match.group(2))
            for name in routed_order:
                if name not in vias:
                    vias[name] = routed_vias[name]
                    via_order.append(name)
                    added_vias += 1
                elif vias[name].split() != routed_vias[name].split():
                    sys.exit(f"def_splice: via {name} differs between the two DEFs")
            body = "\n".join(vias[name] for name in via_order) + "\n"
            text = text[:vias_match.start(1)] + str(len(via_order)) + text[vias_match.end(1):vias_match.start(2)] \
                + body + text[vias_match.end(2):]
        elif routed_vias:
            sys.exit("def_splice: the scratch session made vias and the patched DEF has no VIAS section")

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"def_splice: {spliced} nets spliced, {added_vias} vias added")


if __name__ == "__main__":
    main()
