#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# record_log.py : copy a log into runs/ with checkout paths
# -----------------------------------------------------------------------------
# Usage: tools/record_log.py [--build FOLDER ...] SOURCE DESTINATION
#
# The build folder is a link to a machine's cache, so tools print its real
# path. Every form of it (absolute, or reached by ../ from elsewhere) is
# written as build/, the folder's path in the checkout. A line that still
# names an absolute folder stops the copy.
import argparse
import os
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--build", action="append", default=[],
                    help="real path of a build folder (default: where build/ points)")
parser.add_argument("source", type=Path)
parser.add_argument("destination", type=Path)
args = parser.parse_args()

folders = args.build or [os.path.realpath("build")]
if not args.source.is_file():
    sys.exit(f"record_log: {args.source} not found")

text = args.source.read_text()
for folder in sorted(folders, key=len, reverse=True):
    bare = re.escape(folder.rstrip("/").lstrip("/"))
    text = re.sub(rf"(?:\.\./)*/?{bare}(?=/|\b)", "build", text)

# Absolute folders left after the mapping
absolute = re.compile(r"(?<![\w.])/(?:var|work|tmp|home|root)/\S*")
left = [(number, line) for number, line in enumerate(text.splitlines(), 1) if absolute.search(line)]
if left:
    for number, line in left[:5]:
        print(f"record_log: {args.source}:{number} names an absolute folder: {line.strip()[:120]}")
    sys.exit(1)

args.destination.parent.mkdir(parents=True, exist_ok=True)
args.destination.write_text(text)
print(f"record_log: {args.source} -> {args.destination}")
