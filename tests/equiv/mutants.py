#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

SINGLE_BIT = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|1'[bB][01xX]")


class Unusable(Exception):
    pass


def read_list(path):
    mutants = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2 or words[1] not in ("0", "1") or "/" not in words[0]:
                raise Unusable(f"{path}:{number}: expected INSTANCE/PIN and 0 or 1: {line.strip()}")
            instance, pin = words[0].rsplit("/", 1)
            mutants.append((instance, pin, words[1]))
    if not mutants:
        raise Unusable(f"{path} lists no mutant")
    return mutants


def find_instance(text, instance):
    """Span of the connection list of the one instance named INSTANCE, or INSTANCE$suffix for a register."""
    pattern = re.compile(r"^[ \t]*[A-Za-z_]\w*[ \t]+\\?" + re.escape(instance) + r"(?:\$\S*)?[ \t]+\(", re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        raise Unusable(f"{instance}: {len(found)} instances of that name in the netlist")
    start = found[0].end()
    end = text.find(";", start)
    if end < 0:
        raise Unusable(f"{instance}: the instance does not end")
    return start, end


def tie_pin(text, instance, pin, value):
    """The netlist with one pin, or one bit of a bus pin, of INSTANCE tied to VALUE."""
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", pin)
    if not match:
        raise Unusable(f"{instance}/{pin}: unreadable pin")
    name, bit = match.group(1), match.group(2)
    start, end = find_instance(text, instance)
    body = text[start:end]
    connection = re.search(r"\.\s*" + re.escape(name) + r"\s*\(", body)
    if not connection:
        raise Unusable(f"{instance}: no connection of pin {name}")
    depth = 1
    position = connection.end()
    while depth:
        if position >= len(body):
            raise Unusable(f"{instance}/{name}: the connection does not close")
        depth += {"(": 1, ")": -1}.get(body[position], 0)
        position += 1
    inner_start, inner_end = start + connection.end(), start + position - 1
    constant = f"1'b{value}"
    if bit is None:
        replacement = constant
    else:
        inner = text[inner_start:inner_end].strip()
        if not (inner.startswith("{") and inner.endswith("}")):
            raise Unusable(f"{instance}/{name}: a bus pin must be connected bit by bit in braces")
        bits = [element.strip() for element in inner[1:-1].split(",")]
        if not all(SINGLE_BIT.fullmatch(element) for element in bits):
            raise Unusable(f"{instance}/{name}: the connection is not one net or constant for each bit")
        index = len(bits) - 1 - int(bit)
        if index < 0:
            raise Unusable(f"{instance}/{pin}: the bus has {len(bits)} bits")
        bits[index] = constant
        replacement = "{" + ", ".join(f"{net} " if net.startswith("\\") else net for net in bits) + "}"
    return text[:inner_start] + replacement + text[inner_end:]


def link_tree(source, target):
    shutil.copytree(source, target, copy_function=os.link)


def main():
    parser = argparse.ArgumentParser(description="Tie single pins of a netlist and require that the "
                                                 "equivalence check finds each change.")
    parser.add_argument("--list", required=True, help="INSTANCE/PIN VALUE, one a line")
    parser.add_argument("--job", required=True, help="a prepared check folder with job.yaml and in/")
    parser.add_argument("--work", required=True, help="an own folder, emptied first")
    parser.add_argument("--run", required=True, help="the check's command line, run in each mutant's folder")
    parser.add_argument("--differs", type=int, required=True, help="the exit code of a found difference")
    parser.add_argument("--jobs", type=int, default=1, help="checks that run at once")
    args = parser.parse_args()

    try:
        mutants = read_list(args.list)
        netlist_path = os.path.join(args.job, "in", "netlist.v")
        for path in (os.path.join(args.job, "job.yaml"), netlist_path):
            if not os.path.isfile(path):
                raise Unusable(f"{path} is missing")
        with open(netlist_path) as handle:
            netlist = handle.read()
        edited = [tie_pin(netlist, instance, pin, value) for instance, pin, value in mutants]
    except (Unusable, OSError) as error:
        print(f"FAIL mutants: {error}")
        return 1

    # ONE FOLDER EACH
    # The checker takes no link in a path, so the inputs are hard links beside a new netlist. With --jobs N, N
    # checks run at once; each entry's folder, command and verdict are the same as in a run of one at a time.
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)

    def check(number, instance, pin, value, text):
        folder = os.path.join(os.path.realpath(args.work), f"m{number:02d}")
        link_tree(os.path.join(args.job, "in"), os.path.join(folder, "in"))
        os.remove(os.path.join(folder, "in", "netlist.v"))
        with open(os.path.join(folder, "in", "netlist.v"), "w") as handle:
            handle.write(text)
        shutil.copy(os.path.join(args.job, "job.yaml"), folder)
        began = time.time()
        with open(os.path.join(folder, "check.log"), "w") as log:
            status = subprocess.run(args.run, shell=True, cwd=folder, stdout=log, stderr=subprocess.STDOUT).returncode
        seconds = time.time() - began
        if status == args.differs:
            verdict = "caught"
        else:
            verdict = "MISSED" if status == 0 else f"NOT DECIDED (exit {status})"
        print(f"m{number:02d} {instance}/{pin} = {value}: {verdict} in {seconds:.0f} s", flush=True)
        shutil.rmtree(os.path.join(folder, "in"))
        return verdict == "caught"

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(check, number, instance, pin, value, text)
                   for number, ((instance, pin, value), text) in enumerate(zip(mutants, edited), 1)]
        missed = sum(1 for future in futures if not future.result())

    print(f"{len(mutants) - missed} of {len(mutants)} mutants rejected")
    if missed:
        print(f"FAIL mutants: {missed} not caught, logs in {args.work}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
