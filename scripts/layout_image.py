#!/usr/bin/env python3
# Picture of a placed design, cells coloured by unit

import argparse
import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the boxes that flow/image.tcl writes into a PNG.")
parser.add_argument("boxes")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1400)
parser.add_argument("--heatmap", help="routing congestion in percent per tile, as the GUI dumps it")
parser.add_argument("--spares", help="spare clusters as scripts/spares.tcl lists them, drawn over grey cells")
options = parser.parse_args()

# Colours by kind, drawn in this order
styles = {
    "die": ("#000000", False),
    "core": ("#808080", False),
    "blockage": ("#c0c0c0", True),
    "soft": ("#e0d090", True),
    "fence": ("#40a040", False),
    "macro": ("#6070a0", True),
    "pin": ("#ff0000", True),
    "cell:u_adc": ("#e6194b", True),
    "cell:u_fft": ("#3cb44b", True),
    "cell:u_disc": ("#4363d8", True),
    "cell:u_corr": ("#f58231", True),
    "cell:u_tracker": ("#911eb4", True),
    "cell:u_packer": ("#42d4f4", True),
    "cell:u_ring": ("#f032e6", True),
    "cell:u_cfg": ("#bfef45", True),
    "cell:top": ("#404040", True),
}

# Build a layout with one layer a kind
print(f"layout_image: reading {options.boxes}")
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {}
count = 0
for line in open(options.boxes):
    kind, *corners = line.split("\t")
    if kind.startswith("cell:") and kind not in styles:
        kind = "cell:top"
    if kind not in layers:
        layers[kind] = layout.layer(len(layers) + 1, 0, kind)
    x0, y0, x1, y1 = map(int, corners)
    top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))
    count += 1
print(f"layout_image: {count} boxes in {len(layers)} kinds")

# Add congestion tiles in five bands
bands = [(50, "#d0f0d0"), (70, "#f0f080"), (85, "#f0b040"), (100, "#f06030"), (float("inf"), "#b00000")]
if options.heatmap:
    tiles = 0
    for line in list(open(options.heatmap))[1:]:
        x0, y0, x1, y1, value = map(float, line.split(","))
        band = next(index for index, (limit, _) in enumerate(bands) if value < limit)
        kind = f"heat{band}"
        if kind not in layers:
            layers[kind] = layout.layer(100 + band, 0, kind)
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))
        tiles += 1
    styles = {f"heat{band}": (colour, True) for band, (_, colour) in enumerate(bands)} | {
        kind: (colour, False) for kind, (colour, _) in styles.items() if not kind.startswith("cell:")}
    print(f"layout_image: {tiles} congestion tiles")

# Mark the spare clusters, those that an ECO used in red
if options.spares:
    styles = {kind: ("#d8d8d8", True) if kind.startswith("cell:") else style for kind, style in styles.items()}
    styles |= {"spare": ("#f08000", True), "spare_used": ("#d00000", True)}
    half = 12.0
    clusters = 0
    for line in open(options.spares):
        name, x, y, cells, used = line.split("\t")
        kind = "spare_used" if int(used) else "spare"
        if kind not in layers:
            layers[kind] = layout.layer(200 + len(layers), 0, kind)
        top.shapes(layers[kind]).insert(db.DBox(float(x) - half, float(y) - half, float(x) + half, float(y) + half))
        clusters += 1
    print(f"layout_image: {clusters} spare clusters")

# Draw each kind in its colour
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "placed"
view.clear_layers()
for kind in styles:
    if kind not in layers:
        continue
    colour, filled = styles[kind]
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[kind]).layer}/0@1"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0 if filled else 1
    node.width = 1
    node.name = kind
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
box = view.box()
height = int(options.width * box.height() / box.width())
view.save_image(options.png, options.width, height)
print(f"layout_image: wrote {options.png} ({options.width} x {height})")
