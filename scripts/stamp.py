#!/usr/bin/env python3
# Content stamp of a flow stage

import argparse
import hashlib
import pathlib
import sys

parser = argparse.ArgumentParser(description="Rewrite STAMP only when the content of its inputs changes.")
parser.add_argument("stamp")
parser.add_argument("inputs", nargs="*")
parser.add_argument("--value", action="append", default=[], help="a setting that the stage depends on")
options = parser.parse_args()

# Hash every input file and setting
lines = []
for name in options.inputs:
    path = pathlib.Path(name)
    if not path.is_file():
        sys.exit(f"stamp: input {name} is missing")
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    lines.append(f"{digest.hexdigest()}  {name}")
for value in options.value:
    lines.append(f"{hashlib.sha256(value.encode()).hexdigest()}  value {value.splitlines()[0] if value else ''}")
text = "\n".join(lines) + "\n"

# Keep the old stamp, and its date, when nothing changed
stamp = pathlib.Path(options.stamp)
if stamp.is_file() and stamp.read_text() == text:
    print(f"stamp: {stamp.name} unchanged")
else:
    old = set(stamp.read_text().splitlines()) if stamp.is_file() else set()
    changed = [line.split("  ", 1)[1] for line in lines if line not in old]
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp.name} changed in {', '.join(changed) or 'its input list'}")
