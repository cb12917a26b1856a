#!/usr/bin/env python3
# Cells by unit from the hierarchical synthesis statistics

import json
import re
import sys

stat_path, top, macro_libs = sys.argv[1], sys.argv[2], sys.argv[3:]
print(f"synth_units: reading {stat_path}")

# Read macro areas from their Liberty
macro_area = {}
for lib in macro_libs:
    for name, area in re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{.*?\barea\s*:\s*([\d.]+)", open(lib).read(), re.S):
        macro_area[name] = float(area)
stat = json.load(open(stat_path))
modules = stat["modules"]
names = {name.lstrip("\\") for name in modules}

# Gather each module's own cells under the unit that holds it
# Elaboration keeps one module per instance, named after its instance path.
units = {}
for name, module in modules.items():
    name = name.lstrip("\\")
    if name == top:
        unit = "top"
    else:
        match = re.fullmatch(r"[^$]+\$" + re.escape(top) + r"\.([^.]+)(\..*)?", name)
        if not match:
            sys.exit(f"synth_units: module {name} carries no instance path")
        unit = match.group(1)
    row = units.setdefault(unit, {"cells": 0, "buffers": 0, "flops": 0, "macros": 0, "area": 0.0})
    own_area = module["area"]
    for cell, count in module["num_cells_by_type"].items():
        if cell.lstrip("\\") in names:
            own_area -= count * modules[cell if cell in modules else "\\" + cell.lstrip("\\")]["area"]
            continue
        if cell.startswith("RM_IHPSG13"):
            if cell not in macro_area:
                sys.exit(f"synth_units: no Liberty area for {cell}")
            row["macros"] += count
            own_area -= count * macro_area[cell]
            continue
        row["cells"] += count
        row["buffers"] += count if cell.startswith("sg13g2_buf_") else 0
        row["flops"] += count if re.match(r"sg13g2_s?dfr", cell) else 0
    row["area"] += own_area

# Print the table
total = {"cells": 0, "buffers": 0, "flops": 0, "macros": 0, "area": 0.0}
print(f"{'unit':<12}{'cells':>8}{'buffers':>9}{'no buffers':>12}{'flops':>8}{'macros':>8}{'cell um2':>12}")
for unit in sorted(units, key=lambda unit: -units[unit]["cells"]):
    row = units[unit]
    for key in total:
        total[key] += row[key]
    print(f"{unit:<12}{row['cells']:>8}{row['buffers']:>9}{row['cells'] - row['buffers']:>12}{row['flops']:>8}{row['macros']:>8}{row['area']:>12.0f}")
print(f"{'total':<12}{total['cells']:>8}{total['buffers']:>9}{total['cells'] - total['buffers']:>12}{total['flops']:>8}{total['macros']:>8}{total['area']:>12.0f}")

# Cross-check against the whole design
design = stat["design"]
design_macro_area = sum(count * macro_area[cell] for cell, count in design["num_cells_by_type"].items() if cell.startswith("RM_IHPSG13"))
if abs(design["area"] - design_macro_area - total["area"]) > 1.0:
    sys.exit(f"synth_units: units hold {total['area']:.0f} um2, the design {design['area']:.0f}")
design_cells = design["num_cells"] - sum(count for cell, count in design["num_cells_by_type"].items() if cell.startswith("RM_IHPSG13"))
if design_cells != total["cells"]:
    sys.exit(f"synth_units: units hold {total['cells']} cells, the design {design_cells}")
print(f"synth_units: units add up to the design; cells {total['area']:.0f} um2, macros {design_macro_area:.0f} um2")
