#!/usr/bin/env python3
# Consistency of the hand-off views

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

# A Liberty arc may differ from flat timing by 10 ps or 1% of the arc, whichever is more, and
# LEF geometry from the database by 0.005 um. Arcs are judged with no load, with the
# specification's port load of 15 fF and with 50 fF, a load that a chip's wire to the next
# block reaches. The model lumps an output's own wire at its driver, so an output whose
# register sits far from its pin comes out short at 50 fF: release 1.0's rec_data outputs
# carried 0.2 to 0.4 pF of their own wire and were 28 to 46 ps faster in the model. A model
# written with the repository's reference-pin SDC is 20 to 44 ps off and fails at 1%.
ARC_TOLERANCE_NS = 0.010
ARC_TOLERANCE_SHARE = 0.01
GEOMETRY_TOLERANCE_UM = 0.005
JUDGED_LOADS_PF = ["0.0", "0.015", "0.05"]
LOADS_PF = "0.0 0.015 0.05"
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FREE_LAYER = "TopMetal2"

parser = argparse.ArgumentParser(description="Compare the LEF and Liberty views of savona_rx with its routed database.")
parser.add_argument("build", help="flow build folder, holding 6_final.odb and views/")
parser.add_argument("--design", default="savona_rx")
parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "2")))
parser.add_argument("--only", default="liberty,lef,constraints", help="comma-separated parts to check")
options = parser.parse_args()
parts = options.only.split(",")
sys.stdout.reconfigure(line_buffering=True)

build = pathlib.Path(options.build)
views = build / "views"
for folder in ("logs", "reports"):
    (build / folder).mkdir(parents=True, exist_ok=True)
design = options.design
failures = []


def fail(message):
    failures.append(message)
    print(f"check_views: FAIL {message}")


def start_openroad(check, corner, out, threads, **settings):
    env = dict(os.environ, CHECK=check, CORNER=corner, OUT=str(out), LOADS=LOADS_PF, BUILD=str(build),
               DESIGN=design, THREADS=str(threads), FLOW_DIR="flow", CONSTRAINTS_DIR="constraints",
               **{key.upper(): str(value) for key, value in settings.items()})
    log = build / "logs" / f"{out.stem}.log"
    stream = open(log, "w")
    process = subprocess.Popen(["openroad", "-no_init", "-exit", "scripts/check_views.tcl"], env=env,
                               stdout=stream, stderr=subprocess.STDOUT)
    return {"process": process, "stream": stream, "log": log, "out": out, "started": time.time()}


def finish_openroad(session):
    result = session["process"].wait()
    session["stream"].close()
    print(f"check_views: {session['out'].stem} took {time.time() - session['started']:.0f} s (log {session['log']})")
    if result != 0 or not session["out"].is_file():
        print("\n".join(session["log"].read_text().splitlines()[-10:]))
        sys.exit(f"check_views: session {session['out'].stem} failed; see {session['log']}")
    return [line.split("\t") for line in session["out"].read_text().splitlines()]


def run_openroad(check, corner, **settings):
    out = build / "reports" / f"check_views_{check}_{corner}.tsv"
    return finish_openroad(start_openroad(check, corner, out, options.threads, **settings))


def read_liberty(path):
    """Pins with direction and capacitance, and clock tree latencies, of a timing model."""
    pins = {}
    latency = {}
    pin = timing_type = table = None
    for line in path.read_text().splitlines():
        if match := re.match(r'\s*pin\("([^"]+)"\)', line):
            pin = match.group(1)
            pins[pin] = {}
        elif re.match(r"\s*bus\(", line):
            pin = None
        elif match := re.match(r"\s*direction : (\w+);", line):
            if pin is not None:
                pins[pin]["direction"] = match.group(1)
        elif match := re.match(r"\s*timing_type : (\w+);", line):
            timing_type = match.group(1)
        elif match := re.match(r"\s*cell_(rise|fall)\(scalar\)", line):
            table = match.group(1)
        elif match := re.match(r'\s*values\("([-0-9.eE+]+)"\);', line):
            if timing_type in ("min_clock_tree_path", "max_clock_tree_path") and table:
                latency[(pin, table, timing_type[:3])] = float(match.group(1))
            table = None
    return pins, latency


def read_lef(path):
    """Size, pins and obstructions of a LEF abstract."""
    lef = {"pins": {}, "obstructions": {}}
    pin = layer = None
    in_obstruction = False
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            lef["pins"][pin] = {"rects": [], "antenna": {}}
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] in ("DIRECTION", "USE") and pin:
            lef["pins"][pin][words[0].lower()] = words[1]
        elif re.match(r"ANTENNA(GATE|DIFF|PARTIALMETAL)AREA$", words[0]) and pin:
            lef["pins"][pin]["antenna"][words[0]] = float(words[1])
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(word) for word in words[1:5])
            if in_obstruction:
                lef["obstructions"].setdefault(layer, []).append(rect)
            elif pin:
                lef["pins"][pin]["rects"].append((layer, rect))
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
    return lef


def write_top(pins, path):
    """A top that holds the block once, with the block's signal pins as its ports."""
    buses = {}
    for name, pin in pins.items():
        base, index = (re.match(r"(\w+)\[(\d+)\]$", name).groups() if "[" in name else (name, None))
        entry = buses.setdefault(base, {"direction": pin["direction"], "indices": []})
        if index is not None:
            entry["indices"].append(int(index))
    lines = [f"module {design}_top ({', '.join(buses)});"]
    for base, entry in buses.items():
        width = f"[{max(entry['indices'])}:{min(entry['indices'])}] " if entry["indices"] else ""
        lines.append(f"  {entry['direction']} {width}{base};")
    connections = ", ".join(f".{base}({base})" for base in buses)
    lines.append(f"  {design} u_block ({connections});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def near(first, second, tolerance):
    return abs(first - second) <= tolerance


# Read the views
lef_path = views / f"{design}.lef"
for path in [lef_path] + [views / f"{design}_{name}.{kind}" for name in CORNERS.values() for kind in ("lib", "spef")]:
    if not path.is_file():
        sys.exit(f"check_views: {path} is missing; run make views")
lef = read_lef(lef_path)
signal_pins = {name: pin for name, pin in lef["pins"].items() if pin.get("use") == "SIGNAL"}
top = build / "reports" / "check_views_top.v"
write_top({name: {"direction": pin["direction"].lower()} for name, pin in signal_pins.items()}, top)

# Time the block flat and through its model at each corner
database = None
for corner, suffix in CORNERS.items():
    if "liberty" not in parts and (database or "lef" not in parts):
        continue
    flat = run_openroad("flat", corner)
    database = database or flat
    if "liberty" not in parts:
        continue
    model = run_openroad("model", corner, top=top)
    flat_arcs = {tuple(row[1:5]): float(row[5]) for row in flat if row[0] == "arc"}
    model_arcs = {tuple(row[1:5]): float(row[5]) for row in model if row[0] == "arc"}

    # Compare every port arc
    worst = {}
    for key in sorted(set(flat_arcs) | set(model_arcs)):
        port, edge, side, load = key
        if key not in model_arcs:
            fail(f"{corner}: {port} {edge} {side} at {load} pF is timed flat but has no arc in the Liberty model")
            continue
        if key not in flat_arcs:
            fail(f"{corner}: {port} {edge} {side} at {load} pF has a Liberty arc but no flat path")
            continue
        difference = model_arcs[key] - flat_arcs[key]
        if abs(difference) >= abs(worst.get(load, (0.0,))[0]):
            worst[load] = (difference, key)
        tolerance = max(ARC_TOLERANCE_NS, ARC_TOLERANCE_SHARE * abs(flat_arcs[key]))
        if load in JUDGED_LOADS_PF and abs(difference) > tolerance:
            fail(f"{corner}: {port} {edge} {side} at {load} pF, {model_arcs[key]:.4f} ns in the model, "
                 f"{flat_arcs[key]:.4f} ns flat")
    ports = sorted({key[0] for key in flat_arcs})
    print(f"check_views: {corner}, {len(flat_arcs)} arcs of {len(ports)} ports at loads {LOADS_PF} pF")
    for load, (difference, key) in sorted(worst.items()):
        judged = "" if load in JUDGED_LOADS_PF else ", reported only"
        print(f"check_views: {corner}, largest difference at {load} pF {difference * 1000:+.1f} ps "
              f"({key[0]} {key[1]} {key[2]}){judged}")

    # Compare the clock latencies
    liberty_pins, liberty_latency = read_liberty(views / f"{design}_{suffix}.lib")
    for row in flat:
        if row[0] != "latency":
            continue
        clock, edge, side, value = row[1], row[2], row[3], float(row[5])
        key = (clock, edge, side)
        if key not in liberty_latency:
            fail(f"{corner}: {clock} {side} clock tree latency ({edge}) is missing from the Liberty model")
        elif not near(liberty_latency[key], value, ARC_TOLERANCE_NS):
            fail(f"{corner}: {clock} {side} clock tree latency ({edge}) {liberty_latency[key]:.4f} ns in the model, "
                 f"{value:.4f} ns flat")
        else:
            print(f"check_views: {corner}, {clock} {side} latency ({edge}) {value:.3f} ns, model {liberty_latency[key]:.3f} ns")

    # Compare the model's pins with the LEF's
    model_signals = {name: pin["direction"] for name, pin in liberty_pins.items() if name in lef["pins"]
                     and lef["pins"][name].get("use") == "SIGNAL"}
    if set(model_signals) != set(signal_pins):
        fail(f"{corner}: Liberty and LEF differ in signal pins: {sorted(set(signal_pins) ^ set(model_signals))[:8]}")
    for name, direction in model_signals.items():
        if direction.upper() != signal_pins[name]["direction"]:
            fail(f"{corner}: {name} is {direction} in the Liberty model and {signal_pins[name]['direction']} in the LEF")

# Compare the block constraints with the repository's
# Each pair of sessions runs side by side on half the threads.
if "constraints" in parts:
    for mode in ("func", "shift"):
        for corner in CORNERS:
            sessions = [start_openroad("constraints", corner, build / "reports" / f"check_views_{mode}_{which}_{corner}.tsv",
                                       max(1, options.threads // 2), sdc=sdc)
                        for which, sdc in (("repository", f"constraints/{mode}.sdc"), ("view", views / f"{design}_{mode}.sdc"))]
            repository, view = ({tuple(row[1:5]): float(row[5]) for row in finish_openroad(session)} for session in sessions)
            worst = (0.0, "none")
            for key in sorted(set(repository) | set(view)):
                if key not in repository or key not in view:
                    fail(f"{mode} {corner}: port {key[0]} is timed by only one of the SDC files")
                    continue
                difference = view[key] - repository[key]
                if abs(difference) >= abs(worst[0]):
                    worst = (difference, key[0])
                if abs(difference) > ARC_TOLERANCE_NS:
                    fail(f"{mode} {corner}: port {key[0]} {key[2]} slack {view[key]:.4f} ns with the view, "
                         f"{repository[key]:.4f} ns with constraints/{mode}.sdc")
            print(f"check_views: {mode} {corner}, {len(repository)} ports, largest slack difference of the view "
                  f"{worst[0] * 1000:+.1f} ps ({worst[1]})")

if "lef" in parts:
    # Compare the LEF's outline with the database
    die = [float(value) for value in next(row for row in database if row[0] == "die")[1:5]]
    width, height = die[2] - die[0], die[3] - die[1]
    if "size" not in lef or not (near(lef["size"][0], width, GEOMETRY_TOLERANCE_UM) and near(lef["size"][1], height, GEOMETRY_TOLERANCE_UM)):
        fail(f"LEF size {lef.get('size')} differs from the die {width:.3f} x {height:.3f} um")

    # Compare every pin shape with the database
    database_pins = {}
    for row in database:
        if row[0] == "pin":
            name, iotype, sigtype, layer = row[1:5]
            rect = tuple(float(value) - die[index % 2] for index, value in enumerate(row[5:9]))
            entry = database_pins.setdefault(name, {"iotype": iotype, "sigtype": sigtype, "rects": []})
            entry["rects"].append((layer, rect))
    if set(database_pins) != set(lef["pins"]):
        fail(f"LEF and database differ in pins: {sorted(set(database_pins) ^ set(lef['pins']))[:8]}")
    edges = {}
    for name in sorted(set(database_pins) & set(lef["pins"])):
        ours, theirs = sorted(database_pins[name]["rects"]), sorted(lef["pins"][name]["rects"])
        unmatched = [shape for shape in ours if not any(
            shape[0] == other[0] and all(near(a, b, GEOMETRY_TOLERANCE_UM) for a, b in zip(shape[1], other[1]))
            for other in theirs)]
        if len(ours) != len(theirs) or unmatched:
            fail(f"pin {name}: LEF shapes {theirs[:2]} differ from the database's {ours[:2]}")
        if database_pins[name]["sigtype"] == "SIGNAL":
            layer, (x0, y0, x1, y1) = ours[0]
            edge = ("west" if x0 <= GEOMETRY_TOLERANCE_UM else "east" if x1 >= width - GEOMETRY_TOLERANCE_UM
                    else "south" if y0 <= GEOMETRY_TOLERANCE_UM else "north" if y1 >= height - GEOMETRY_TOLERANCE_UM else "inside")
            edges.setdefault((edge, layer), []).append(name)
            if edge == "inside":
                fail(f"pin {name} does not touch the die edge")
            if lef["pins"][name].get("direction", "").lower() != database_pins[name]["iotype"].lower():
                fail(f"pin {name} is {lef['pins'][name].get('direction')} in the LEF and {database_pins[name]['iotype']} in the database")
    print("check_views: signal pins by edge and layer: "
          + ", ".join(f"{edge} {layer} {len(names)}" for (edge, layer), names in sorted(edges.items())))

    # Check the obstructions and the antenna figures
    for layer in BLOCKED_LAYERS:
        if (0.0, 0.0, width, height) not in [tuple(round(value, 3) for value in rect) for rect in lef["obstructions"].get(layer, [])]:
            fail(f"LEF does not block {layer} over the whole die")
    used = set(lef["obstructions"]) | {layer for pin in lef["pins"].values() for layer, _ in pin["rects"]}
    if FREE_LAYER in used:
        fail(f"LEF uses {FREE_LAYER}, which belongs to the chip")
    for name, pin in signal_pins.items():
        kind = "ANTENNAGATEAREA" if pin["direction"] == "INPUT" else "ANTENNADIFFAREA"
        if pin["antenna"].get(kind, 0.0) <= 0.0:
            fail(f"pin {name} has no {kind}")
    print(f"check_views: LEF size {width:.3f} x {height:.3f} um, {len(lef['pins'])} pins, "
          f"obstructions on {' '.join(sorted(lef['obstructions']))}")

if failures:
    print(f"check_views: FAILED, {len(failures)} differences over {ARC_TOLERANCE_NS * 1000:.0f} ps or {GEOMETRY_TOLERANCE_UM} um")
    sys.exit(1)
print("check_views: PASSED")
