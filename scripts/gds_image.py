#!/usr/bin/env python3
# Layout picture of the final GDS

import argparse
import os

import klayout.lay as lay

parser = argparse.ArgumentParser(description="Render a GDS to a PNG with the kit's layer colours.")
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--size", type=int, default=1200, help="width of the picture in pixels")
options = parser.parse_args()

# Load the layout with the flow platform's layer properties
layer_properties = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.lyp")
view = lay.LayoutView()
view.load_layout(options.gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()

# Show metals and macros, not every device layer
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
height = int(options.size * 1436.4 / 1867.3)
print(f"gds_image: rendering {options.gds} at {options.size} x {height}")
view.save_image(options.png, options.size, height)
print(f"gds_image: wrote {options.png}")
