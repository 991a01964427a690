#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_flush.sv")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


class Failed(Exception):
    pass


def run(command, log, timeout, cwd=None):
    """Runs a command with its output in log. A non-zero exit or a time-out fails."""
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise Failed(f"{command[0]} ran out of its {timeout} s, see {log}")
        except OSError as error:
            raise Failed(f"could not start {command[0]}: {error}")
    if result.returncode != 0:
        raise Failed(f"{command[0]} exited with {result.returncode}, see {log}")


def expand(template, **values):
    """Fills the {name} places of a command; a word that is a place alone takes as many words as its value."""
    words = []
    for word in shlex.split(template):
        if word.startswith("{") and word.endswith("}") and word[1:-1] in values:
            words.extend(shlex.split(values[word[1:-1]]))
            continue
        for key, value in values.items():
            word = word.replace("{" + key + "}", value)
        words.append(word)
    return words


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", handle.read(), re.M))
    return names


def netlist_masters(path):
    """Masters of the netlist, each with whether some instance of it connects a pin."""
    masters = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                connected = "." in match.group(3) or not match.group(3).strip().startswith(")")
                masters[match.group(1)] = masters.get(match.group(1), False) or connected
    if not masters:
        raise Failed(f"{path}: no instances")
    return masters


def prepare_models(netlist, work, cell_models, model_files, gate_model, timeout=600):
    """Cell models made from Liberty at run time, the given models, a clock-gate model for every gate
    master, and empty modules for the physical cells. Returns the files to compile ahead of the netlist."""
    os.makedirs(work, exist_ok=True)
    cells = os.path.join(work, "cells.v")
    run(expand(cell_models, out=cells), os.path.join(work, "cells.log"), timeout)
    if not os.path.exists(cells):
        raise Failed(f"the cell models were not written to {cells}")
    for path in model_files + [gate_model]:
        if not os.path.exists(path):
            raise Failed(f"missing model {path}")
    files = [cells] + model_files
    known = defined_modules(files)

    # CLOCK GATES
    # The models made from Liberty leave the gates out, so each gate master gets a copy of the project's own
    # gate model under its name.
    with open(gate_model) as handle:
        gate_text = handle.read()
    gate_name = re.search(r"^\s*module\s+(\w+)", gate_text, re.M).group(1)
    extra = []
    missing = []
    for master, connected in sorted(netlist_masters(netlist).items()):
        if master in known:
            continue
        if master.startswith("ICG"):
            extra.append(re.sub(rf"\b{gate_name}\b", master, gate_text))
        elif master.startswith(PHYSICAL) and not connected:
            extra.append(f"module {master}();\nendmodule\n")
        else:
            missing.append(master)
    if missing:
        raise Failed(f"no simulation model for {', '.join(missing[:8])}")
    added = os.path.join(work, "added_cells.sv")
    with open(added, "w") as out:
        out.write("\n".join(extra))
    return files + [added]


def read_chains(path, count):
    lengths = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 5 or not words[0].isdigit() or not words[2].isdigit():
                raise Failed(f"{path}:{number}: unparsed line: {line.strip()}")
            lengths[int(words[0])] = int(words[2])
    if sorted(lengths) != list(range(count)):
        raise Failed(f"{path} lists chains {sorted(lengths)}, not 0 to {count - 1}")
    return [lengths[chain] for chain in range(count)]


def read_chain_count(settings):
    with open(settings) as handle:
        match = re.search(r"^set scan_chains\s+(\d+)", handle.read(), re.M)
    if not match:
        raise Failed(f"{settings} sets no scan_chains")
    return int(match.group(1))


def flush(args):
    count = read_chain_count(args.settings)
    lengths = read_chains(args.chains, count)
    if not os.path.exists(args.netlist):
        raise Failed(f"missing netlist {args.netlist}")
    work = os.path.abspath(args.work)
    files = prepare_models(args.netlist, work, args.cell_models, args.model, args.gate_model)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as out:
        out.writelines(f"{os.path.abspath(path)}\n" for path in files + [args.netlist, BENCH])

    # SHIFT
    plusargs = " ".join(f"+length{chain}={length}" for chain, length in enumerate(lengths))
    log = os.path.join(work, "shift.log")
    run(expand(args.simulate, files=file_list, top="scan_flush_bench", args=plusargs), log, args.timeout, cwd=work)

    # VERDICT
    with open(log) as handle:
        lines = handle.read().splitlines()
    results = {}
    for line in lines:
        match = re.match(r"CHAIN (\d+) length \d+ (ok|broken)\b", line)
        if match:
            results[int(match.group(1))] = line
    verdicts = [line for line in lines if line in ("SCAN PASS", "SCAN FAIL")]
    print(f"scan_flush: {args.netlist}, {count} chains, {sum(lengths)} scan flops")
    for chain in range(count):
        print(f"  {results.get(chain, f'CHAIN {chain} length {lengths[chain]}: no result')}")
    if len(results) != count or len(verdicts) != 1:
        raise Failed(f"the shift run gave {len(results)} of {count} chain results and {len(verdicts)} verdicts, see {log}")
    broken = [str(chain) for chain, line in sorted(results.items()) if " broken" in line]
    if broken or verdicts[0] != "SCAN PASS":
        print(f"FAIL scan_flush: {len(broken)} of {count} chains broken: {', '.join(broken)}")
        return 1
    print(f"PASS scan_flush: every chain gives its pattern back after exactly its length")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the layout's scan chain report")
    parser.add_argument("--settings", required=True, help="the flow's settings, for scan_chains")
    parser.add_argument("--cell-models", required=True, help="command that writes the cell models to {out}")
    parser.add_argument("--model", action="append", default=[], help="a model file, such as a macro's")
    parser.add_argument("--gate-model", required=True, help="the clock gate's model, copied for every gate master")
    parser.add_argument("--simulate", required=True, help="simulator command with {files}, {top} and {args}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    try:
        return flush(args)
    except (Failed, OSError) as error:
        print(f"FAIL scan_flush: could not run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
