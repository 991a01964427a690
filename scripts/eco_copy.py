#!/usr/bin/env python3
"""Copy the sources that design.json names, apply the ECO patches to the copy in order, and write the copy's
design description with the grade's core period."""
import argparse
import json
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the committed design.json")
    parser.add_argument("--patch", required=True, action="append",
                        help="a unified diff against the project's root (-p1); patches apply in the order given")
    parser.add_argument("--clock", required=True, help="the port of the clock whose period the grade sets")
    parser.add_argument("--period-ns", required=True, type=float)
    parser.add_argument("--out", required=True, help="folder under the project's root for src/ and design.json")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    sources = list(design["files"]) + list(design["bench"]["files"])
    if design.get("model"):
        sources.append(design["model"])
    source_dir = os.path.join(args.out, "src")
    if os.path.exists(source_dir):
        shutil.rmtree(source_dir)
    for path in sources:
        if os.path.isabs(path) or path.startswith(".."):
            sys.exit(f"eco_copy: {path} is outside the project")
        os.makedirs(os.path.join(source_dir, os.path.dirname(path)), exist_ok=True)
        shutil.copy2(path, os.path.join(source_dir, path))

    for patch in args.patch:
        before = {path: open(os.path.join(source_dir, path), "rb").read() for path in sources}
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", source_dir],
                                    stdin=handle, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="")
            sys.exit(f"eco_copy: {patch} does not apply to the copy (exit {result.returncode})")
        rejects = [name for root, _, names in os.walk(source_dir) for name in names if name.endswith((".rej", ".orig"))]
        if rejects:
            sys.exit(f"eco_copy: {patch} left {', '.join(rejects)}")
        if all(open(os.path.join(source_dir, path), "rb").read() == before[path] for path in sources):
            sys.exit(f"eco_copy: {patch} changed none of the copied files")
    changed = [path for path in sources
               if open(path, "rb").read() != open(os.path.join(source_dir, path), "rb").read()]

    def moved(path):
        return os.path.join(source_dir, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    if design.get("model"):
        design["model"] = moved(design["model"])
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == args.clock]
    if len(clocks) != 1:
        sys.exit(f"eco_copy: {args.design} has {len(clocks)} clocks on port {args.clock}, not one")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    with open(os.path.join(args.out, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_copy: {len(sources)} files in {source_dir}, {len(changed)} patched ({', '.join(changed)}) by "
          f"{', '.join(args.patch)}; "
          f"{args.clock} at {args.period_ns} ns")


if __name__ == "__main__":
    main()
