#!/usr/bin/env python3
"""Parse each reStructuredText file given with docutils and fail on any system message of warning level or
above (a broken table, an unknown directive, a bad title underline, a missing image and the like)."""
import argparse
import io
import os
import re
import sys

try:
    import docutils.core
    import docutils.nodes
    import docutils.utils
except ImportError:
    print("FAIL rst: docutils cannot be imported")
    sys.exit(1)


BORDER = re.compile(r"^(\s*)=+( +=+)+\s*$")
COLUMNS = re.compile(r"\S {2,}\S")


def long_rows(path, text):
    """Rows of a simple table that run past its right edge and hold a gap of two spaces or more in the last cell,
    as a row joined to the next by a rewrap does; docutils takes such text into the last column and says nothing.
    Prose that runs on in the last cell, which simple tables allow, has no such gap."""
    found = []
    lines = text.split("\n")
    number = 0
    while number < len(lines):
        match = BORDER.match(lines[number])
        if not match:
            number += 1
            continue
        width = len(lines[number].rstrip())
        last = lines[number].rstrip().rindex(" ") + 1
        borders = 1
        end = number + 1
        # A simple table has a border above the header, one below it and one at the end
        while end < len(lines) and borders < 3 and lines[end].strip():
            if BORDER.match(lines[end]) and len(lines[end].rstrip()) == width:
                borders += 1
            elif len(lines[end].rstrip()) > width and COLUMNS.search(lines[end][last:]):
                found.append(f"{path}:{end + 1}: ERROR a row runs past the table's right edge with columns in its "
                             f"last cell, as two rows joined")
            end += 1
        number = end + 1
    return found


def check(path):
    """The messages of warning level or above that parsing PATH gives, as lines 'path:line: LEVEL text'."""
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    stream = io.StringIO()
    settings = {"report_level": docutils.utils.Reporter.WARNING_LEVEL, "halt_level": 5, "warning_stream": stream,
                "file_insertion_enabled": False, "raw_enabled": False}
    # Images are named relative to the file, so it is parsed from its own folder
    here = os.getcwd()
    os.chdir(os.path.dirname(os.path.abspath(path)))
    try:
        document = docutils.core.publish_doctree(text, source_path=path, settings_overrides=settings)
    finally:
        os.chdir(here)
    messages = []
    for node in document.findall(docutils.nodes.system_message):
        if node["level"] >= docutils.utils.Reporter.WARNING_LEVEL:
            level = docutils.utils.Reporter.levels[node["level"]]
            body = node.astext().splitlines()
            first = body[0] if body else level
            messages.append(first if first.startswith(path) else f"{path}:{node.get('line') or '?'}: {level} {first}")
    messages += long_rows(path, text)
    # A message that the tree does not hold still reaches the stream
    if not messages and stream.getvalue().strip():
        messages = stream.getvalue().strip().splitlines()
    return messages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    failed = 0
    for path in args.files:
        try:
            messages = check(path)
        except Exception as error:  # a crash of the parser is a failure of the file, never a pass
            messages = [f"{path}: the parser stopped: {error}"]
        for message in messages:
            print(message)
        failed += bool(messages)
    print(f"rst: {len(args.files) - failed} of {len(args.files)} files parse with no warning or error")
    if failed:
        print(f"FAIL rst: {failed} files with messages")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
