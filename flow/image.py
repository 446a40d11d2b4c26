# ==============================================================================
# image.py : small PNG of a placed nsu from its DEF
# ==============================================================================
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
macros = {"fakeram7_128x64", "fakeram_256x64", "fakeram7_256x32", "fakeram_256x128"}

# ------------------------------------------------------------------------------
# Cell sizes from the LEF files
# ------------------------------------------------------------------------------
sizes = {}
for lef in glob.glob(os.path.join(platform, "lef", "*.lef")):
    name = None
    for line in open(lef):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            name = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and name:
            sizes[name] = (float(found.group(1)), float(found.group(2)))

# ------------------------------------------------------------------------------
# Die, components and pins from the DEF
# ------------------------------------------------------------------------------
text = open(definition).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [(float(x), float(y)) for x, y in
       re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
if len(die) == 2:
    (x0, y0), (x1, y1) = die
    die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
placed = re.findall(r"-\s+\S+\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                    components)

pins = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
pin_places = re.findall(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pins)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
layout = db.Layout()
layout.dbu = 1.0 / units
canvas = layout.create_cell("nsu")
layers = {
    "cells": (layout.layer(1, 0), 0xb8c2cf, 0),
    "macros": (layout.layer(2, 0), 0x2f5fa8, 0),
    "pins": (layout.layer(3, 0), 0x202020, 0),
    "die": (layout.layer(4, 0), 0x000000, 1),
}

canvas.shapes(layers["die"][0]).insert(db.Polygon([db.Point(int(x), int(y)) for x, y in die]))
for master, x, y, orient in placed:
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("N", "S", "FN", "FS"):
        box = db.Box(int(x), int(y), int(x) + int(width * units), int(y) + int(height * units))
    else:
        box = db.Box(int(x), int(y), int(x) + int(height * units), int(y) + int(width * units))
    canvas.shapes(layers["macros" if master in macros else "cells"][0]).insert(box)
for x, y in pin_places:
    canvas.shapes(layers["pins"][0]).insert(db.Box(int(x) - 300, int(y) - 300, int(x) + 300, int(y) + 300))

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for name in ("cells", "macros", "pins", "die"):
    index, color, dither = layers[name]
    node = lay.LayerPropertiesNode()
    node.source_layer_index = index
    node.source_cellview = 0
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = dither
    node.width = 2 if name == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 900, 620)
print(f"image {picture}: {len(placed)} instances, {len(pin_places)} pins")
