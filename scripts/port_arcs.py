#!/usr/bin/env python3
# Liberty arcs of the record port against flat timing, per pin, load and corner
#
# Reads the tables that scripts/check_views.py leaves in BUILD/reports
# (check_views_flat_CORNER.tsv and check_views_model_CORNER.tsv) and prints, for each rec_*
# pin, the largest difference of the model from flat timing over its arcs (edges and
# sides) at each load and corner, in ps, with the flat arc it belongs to. It judges nothing:
# make check-views does.

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("build", help="flow build folder that make check-views has run in")
parser.add_argument("--ports", default=r"rec_.*", help="regular expression of the ports to list")
options = parser.parse_args()

reports = pathlib.Path(options.build) / "reports"
corners = ("slow", "fast")
table = {}
loads = set()
for corner in corners:
    arcs = {}
    for side in ("flat", "model"):
        path = reports / f"check_views_{side}_{corner}.tsv"
        if not path.is_file():
            sys.exit(f"port_arcs: {path} is missing; run make check-views")
        for row in (line.split("\t") for line in path.read_text().splitlines()):
            if row[0] == "arc" and re.fullmatch(options.ports, row[1]):
                arcs.setdefault(tuple(row[1:5]), {})[side] = float(row[5])
    for (port, edge, kind, load), values in arcs.items():
        if "flat" not in values or "model" not in values:
            sys.exit(f"port_arcs: {port} {edge} {kind} at {load} pF is in only one of the tables")
        loads.add(load)
        difference = values["model"] - values["flat"]
        key = (port, corner, load)
        if key not in table or abs(difference) > abs(table[key][0]):
            table[key] = (difference, values["flat"])
if not table:
    sys.exit(f"port_arcs: no arc of a port matching {options.ports}")

def order(name):
    match = re.match(r"(\D+)(?:\[(\d+)\])?", name)
    return (match.group(1), int(match.group(2) or -1))

loads = sorted(loads, key=float)
columns = [(corner, load) for corner in corners for load in loads]
print("Model less flat timing, largest over each pin's arcs, ps (flat arc in ns)")
print(f"{'Pin':<13}" + "".join(f" {corner[:4]} {float(load) * 1000:>3.0f}fF       " for corner, load in columns))
for port in sorted({key[0] for key in table}, key=order):
    cells = []
    for corner, load in columns:
        difference, flat = table[(port, corner, load)]
        cells.append(f" {difference * 1000:+6.1f} ({flat:6.3f})")
    print(f"{port:<13}" + "".join(cells))
for corner, load in columns:
    worst = max((value for key, value in table.items() if key[1:] == (corner, load)), key=lambda value: abs(value[0]))
    print(f"largest at {corner} {float(load) * 1000:.0f} fF: {worst[0] * 1000:+.1f} ps")
