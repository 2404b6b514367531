#!/usr/bin/env python3
"""Commit-ready copy of a hand-off view: own header, nothing that names a run or a machine."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", help="view as the layout tool wrote it")
parser.add_argument("target", help="view to write")
parser.add_argument("--header", required=True, help="text of the first line's comment")
parser.add_argument("--tools", required=True, help="program names that the view must not hold")
arguments = parser.parse_args()

liberty = arguments.source.endswith(".lib")
text = open(arguments.source).read()

# Header and comments
# The layout tool's own comments name it and its version, so every comment
# line goes and the Liberty view gets its note on the early arcs restated.
if liberty:
    text = re.sub(r"^[ \t]*/\*.*\*/[ \t]*\n", "", text, flags=re.M)
    if "sdf_cond" in text:
        text = re.sub(r"^(library\s*\(.*\{\n)", r"\1  /* The groups with an sdf_cond hold the early arcs. */\n", text, count=1, flags=re.M)
    header = f"/* {arguments.header} */\n"
else:
    text = re.sub(r"^[ \t]*#.*\n", "", text, flags=re.M)
    header = f"# {arguments.header}\n"
text = header + text

# Nothing that names a tool, a machine or a date
failures = []
for number, line in enumerate(text.splitlines(), 1):
    if any(name.lower() in line.lower() for name in arguments.tools.split()):
        failures.append(f"line {number} names a tool: {line.strip()}")
    if re.search(r"(^|[\s\"'(])/(opt|usr|var|work|tmp|home|root)/", line):
        failures.append(f"line {number} names a path: {line.strip()}")
    if re.search(r"\b(19|20)\d\d-\d\d-\d\d\b|\b\d\d:\d\d:\d\d\b|\bdate\s*:", line):
        failures.append(f"line {number} holds a date: {line.strip()}")
if failures:
    for failure in failures[:10]:
        print(f"FAIL {arguments.target}: {failure}")
    sys.exit(1)

with open(arguments.target, "w") as output:
    output.write(text)
