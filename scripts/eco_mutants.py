#!/usr/bin/env python3
"""Run the bench on hand-made mutants of the ECO logic, one copy of the sources each, and fail unless every
mutant fails the test that it names with the message that it names."""
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time


# MUTANT LIST
def parse_list(path):
    mutants = []
    current = None
    block = None
    with open(path) as handle:
        lines = handle.read().split("\n")
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if block is not None:
            if line == "===" and block == "original":
                block = "replacement"
            elif line == ">>>" and block == "replacement":
                block = None
            else:
                current[block] += line + "\n"
            continue
        if not line.strip() or line.startswith("#"):
            continue
        keyword, _, value = line.partition(" ")
        value = value.strip()
        if keyword == "mutant":
            current = {"name": value, "file": None, "catch": [], "original": "", "replacement": "", "where": where,
                       "top": None, "bench_files": []}
            mutants.append(current)
        elif current is None:
            sys.exit(f"eco_mutants: {where}: '{keyword}' before the first mutant line")
        elif keyword == "file":
            current["file"] = value
        elif keyword == "top":
            current["top"] = value
        elif keyword == "bench-file":
            current["bench_files"].append(value)
        elif keyword == "catch":
            plusargs, separator, text = value.partition(" | ")
            if not separator or not plusargs.strip() or not text.strip():
                sys.exit(f"eco_mutants: {where}: a catch line is 'catch PLUSARGS | TEXT'")
            current["catch"].append((plusargs.strip(), text.strip()))
        elif keyword == "<<<":
            block = "original"
        else:
            sys.exit(f"eco_mutants: {where}: unknown line '{line}'")
    if block is not None:
        sys.exit(f"eco_mutants: {path} ends inside a text block")
    names = set()
    for mutant in mutants:
        if not re.fullmatch(r"[A-Za-z0-9_.-]+", mutant["name"] or ""):
            sys.exit(f"eco_mutants: {mutant['where']}: the name '{mutant['name']}' must be one word")
        if mutant["name"] == "unchanged":
            sys.exit(f"eco_mutants: {mutant['where']}: 'unchanged' names the run of the sources as they are")
        if mutant["name"] in names:
            sys.exit(f"eco_mutants: {mutant['where']}: {mutant['name']} is listed twice")
        names.add(mutant["name"])
        if not mutant["file"] or not mutant["catch"] or not mutant["original"]:
            sys.exit(f"eco_mutants: {mutant['where']}: {mutant['name']} needs a file, a catch line and an original "
                     "text")
    return mutants


# SOURCES
def mutated(source, mutant):
    path = os.path.join(source, mutant["file"])
    if not os.path.isfile(path):
        raise RuntimeError(f"{mutant['name']}: {source} holds no {mutant['file']}")
    with open(path) as handle:
        text = handle.read()
    count = text.count(mutant["original"])
    if count != 1:
        raise RuntimeError(f"{mutant['name']}: the original text occurs {count} times in {mutant['file']}, not once")
    changed = text.replace(mutant["original"], mutant["replacement"])
    if changed == text:
        raise RuntimeError(f"{mutant['name']}: the replacement leaves {mutant['file']} as it was")
    return path, changed


def copy_sources(source, destination, mutant=None):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    shutil.copytree(source, destination)
    if mutant is not None:
        path, changed = mutated(destination, mutant)
        with open(path, "w") as handle:
            handle.write(changed)


def bench_files(design, source, models, extra):
    rtl = [os.path.join(source, path) for path in design["files"]]
    bench = [os.path.join(source, path) for path in design["bench"]["files"] + list(extra)]
    return " ".join(rtl + models + bench)


# A mutant may name another top around the bench, with files of its own, such as a checker that probes the design
def bench_kind(design, mutant):
    if mutant is None or mutant["top"] is None:
        return design["bench"]["top"], ()
    return mutant["top"], tuple(mutant["bench_files"])


# BUILD AND RUN
def run_command(command, cwd, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, shell=True, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            handle.write(f"eco_mutants: stopped after {timeout} s\n")
            return None
    return result.returncode


def normalized(text):
    return " ".join(text.split())


# The bench's own verdict, as the make rules read it: no BENCH FAIL line and a line that is exactly BENCH PASS.
# A failed assertion of the design stops the run before the bench prints a verdict, so it counts as a failure.
def judge(log):
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    failures = [line for line in lines if "BENCH FAIL" in line or "Assertion failed" in line]
    passed = not failures and "BENCH PASS" in lines
    return passed, failures


def test_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


def bench_one(args, design, name, mutant, catches, kind=None):
    folder = os.path.join(args.work, name)
    os.makedirs(folder, exist_ok=True)
    source = os.path.join(folder, "src")
    build = os.path.join(folder, "bench")
    started = time.time()
    result = {"name": name, "mutant": mutant, "runs": [], "error": None}
    try:
        copy_sources(args.source, source, mutant)
    except RuntimeError as problem:
        result["error"] = str(problem)
        result["seconds"] = time.time() - started
        return result
    top, extra = kind if kind is not None else bench_kind(design, mutant)
    fields = {"work": build, "files": bench_files(design, source, args.models, extra), "period": args.period,
              "top": top, "binary": os.path.join(build, "obj", "V" + top)}
    build_log = os.path.join(folder, "build.log")
    status = run_command(args.build.format(**fields), args.make_dir, build_log, args.timeout)
    if status != 0 or not os.path.isfile(fields["binary"]):
        result["error"] = f"{name}: the bench did not build, see {build_log}"
        result["seconds"] = time.time() - started
        return result
    for plusargs, text in catches:
        log = os.path.join(folder, test_name(plusargs) + ".log")
        run_command(args.run.format(plusargs=plusargs, **fields), args.make_dir, log, args.timeout)
        passed, failures = judge(log)
        matches = [line for line in failures if normalized(text) in normalized(line)]
        result["runs"].append({"plusargs": plusargs, "text": text, "log": log, "passed": passed,
                               "failures": failures, "matches": matches})
    result["seconds"] = time.time() - started
    return result


def verdict(result):
    if result["error"]:
        return "error"
    if any(run["passed"] for run in result["runs"]):
        return "survived"
    if all(run["matches"] for run in result["runs"]):
        return "killed"
    return "wrong message"


# SUMMARY
def write_summary(path, args, references, results, seconds):
    lines = [f"Hand-made ECO mutants at {args.period} ns, list {args.list}, source {args.source}", ""]
    lines.append(f"{'mutant':<28} {'file':<18} {'test':<24} {'verdict':<14} {'s':>5}  message")
    for result in references + results:
        mutant = result["mutant"]
        where = os.path.basename(mutant["file"]) if mutant else "-"
        label = verdict(result) if mutant else ("passed" if not result["error"] and all(
            run["passed"] for run in result["runs"]) else "failed")
        if result["error"]:
            lines.append(f"{result['name']:<28} {where:<18} {'-':<24} {label:<14} {result['seconds']:5.0f}  "
                         f"{result['error']}")
            continue
        for run in result["runs"]:
            if not mutant:
                message = run["failures"][0] if run["failures"] else "BENCH PASS" if run["passed"] else "no BENCH PASS"
            elif run["matches"]:
                message = run["matches"][0]
            elif run["failures"]:
                message = f"expected '{run['text']}', first: {run['failures'][0]}"
            elif run["passed"]:
                message = f"BENCH PASS, expected '{run['text']}'"
            else:
                message = f"no BENCH PASS and no BENCH FAIL line, expected '{run['text']}'"
            lines.append(f"{result['name']:<28} {where:<18} {run['plusargs']:<24} {label:<14} "
                         f"{result['seconds']:5.0f}  {message.strip()}")
    killed = sum(1 for result in results if verdict(result) == "killed")
    lines.append("")
    lines.append(f"{killed} of {len(results)} mutants failed the bench as expected, in {seconds:.0f} s")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="a copy of the sources, with rtl/, tb/ and model/")
    parser.add_argument("--list", required=True, help="the mutant list")
    parser.add_argument("--design", default="design.json", help="names the RTL and bench files")
    parser.add_argument("--work", required=True, help="scratch folder, emptied first")
    parser.add_argument("--build", required=True,
                        help="command that builds {binary} from {files} in {work}; {period} is given too")
    parser.add_argument("--run", default="{binary} {plusargs} +period_ns={period}",
                        help="command that runs one test of the built bench")
    parser.add_argument("--period", required=True, help="core clock period in ns")
    parser.add_argument("--models", nargs="*", default=["rtl/macro_models/fakeregfile_128x64.sv",
                                                        "tb/cells/ICGx2_ASAP7_75t_L.sv"],
                        help="cell and macro models, as the make rules name them")
    parser.add_argument("--make-dir", default=".", help="folder in which the commands run")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one build or one test")
    parser.add_argument("--only", nargs="*", help="run only these mutants")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    mutants = parse_list(args.list)
    if args.only:
        unknown = set(args.only) - {mutant["name"] for mutant in mutants}
        if unknown:
            sys.exit(f"eco_mutants: no mutant named {', '.join(sorted(unknown))} in {args.list}")
        mutants = [mutant for mutant in mutants if mutant["name"] in args.only]

    # Every entry must apply to the sources as they are before any bench is built
    problems = []
    for mutant in mutants:
        try:
            mutated(args.source, mutant)
        except RuntimeError as problem:
            problems.append(str(problem))
    if problems:
        for problem in problems:
            print(f"eco_mutants: FAIL: {problem}")
        sys.exit(f"eco_mutants: {len(problems)} entries of {args.list} do not apply to {args.source}")
    args.source = os.path.abspath(args.source)
    args.work = os.path.abspath(args.work)

    # The scratch folder is emptied, so it must be new, empty or one that this script made
    marker = os.path.join(args.work, ".eco_mutants")
    if os.path.isdir(args.work) and os.listdir(args.work) and not os.path.isfile(marker):
        sys.exit(f"eco_mutants: {args.work} holds files that this script did not make; give an empty folder")
    if os.path.exists(args.work):
        shutil.rmtree(args.work)
    os.makedirs(args.work)
    open(marker, "w").close()

    # Every test that a mutant names must pass on the sources as they are, or a failure would prove nothing. That
    # build runs alone, so that whatever the build command remakes first is made once.
    started = time.time()
    references = []
    for kind in sorted({bench_kind(design, mutant) for mutant in mutants}):
        tests = sorted({plusargs for mutant in mutants if bench_kind(design, mutant) == kind
                        for plusargs, _ in mutant["catch"]})
        name = "unchanged" if kind[0] == design["bench"]["top"] else f"unchanged-{kind[0]}"
        references.append(bench_one(args, design, name, None, [(plusargs, "") for plusargs in tests], kind))
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        jobs = [pool.submit(bench_one, args, design, mutant["name"], mutant, mutant["catch"]) for mutant in mutants]
        results = [job.result() for job in jobs]
    text = write_summary(args.summary, args, references, results, time.time() - started)
    print(text)

    problems = []
    for reference in references:
        if reference["error"]:
            problems.append(f"the unchanged sources: {reference['error']}")
        else:
            problems += [f"the unchanged sources fail {run['plusargs']}, see {run['log']}"
                         for run in reference["runs"] if not run["passed"]]
    for result in results:
        state = verdict(result)
        if state == "error":
            problems.append(result["error"])
        elif state == "survived":
            problems += [f"{result['name']} survived {run['plusargs']}, see {run['log']}"
                         for run in result["runs"] if run["passed"]]
        elif state == "wrong message":
            problems += [f"{result['name']} failed {run['plusargs']} without '{run['text']}', see {run['log']}"
                         for run in result["runs"] if not run["matches"]]
    if problems:
        for problem in problems:
            print(f"eco_mutants: FAIL: {problem}")
        sys.exit(1)
    print(f"eco_mutants: PASS: every one of {len(results)} mutants failed its test with the expected message")


if __name__ == "__main__":
    main()
