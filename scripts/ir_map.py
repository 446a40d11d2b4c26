#!/usr/bin/env python3
# ==============================================================================
# ir_map.py : picture of one rail's static drop over the die
# ==============================================================================
import argparse
import csv
import math
import re
import sys
import tomllib

import klayout.db as db
import klayout.lay as lay

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
TILE = 1.08
DBU = 0.001


def fail(text):
    print(f"ir_map: {text}", file=sys.stderr)
    sys.exit(1)


def um(value):
    return int(round(value / DBU))


parser = argparse.ArgumentParser()
parser.add_argument("voltages")
parser.add_argument("picture")
parser.add_argument("--rail", required=True, choices=["VDD", "VSS"])
parser.add_argument("--workload", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--def", dest="definition", required=True)
parser.add_argument("--sources")
parser.add_argument("--supply", type=float, default=0.7)
arguments = parser.parse_args()

# ------------------------------------------------------------------------------
# Die outline
# ------------------------------------------------------------------------------
outline = None
units = None
try:
    with open(arguments.definition) as definition:
        for line in definition:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
            if line.startswith("DIEAREA"):
                outline = [(float(x) / units, float(y) / units)
                           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
except OSError as error:
    fail(f"cannot read {arguments.definition}: {error}")
if not outline or units is None:
    fail(f"no UNITS or DIEAREA in {arguments.definition}")
if len(outline) == 2:
    (x0, y0), (x1, y1) = outline
    outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
die = db.Polygon([db.Point(um(x), um(y)) for x, y in outline])
die_box = die.bbox()

# ------------------------------------------------------------------------------
# Voltages
# ------------------------------------------------------------------------------
# Each line is one instance terminal. The drop of VDD is counted down from the
# supply and that of VSS up from 0 V.
tiles = {}
worst = None
count = 0
try:
    with open(arguments.voltages, newline="") as voltages:
        reader = csv.reader(voltages)
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{arguments.voltages}: header {header}, expected {COLUMNS}")
        for fields in reader:
            where = f"{arguments.voltages}:{reader.line_num}"
            if len(fields) != len(COLUMNS):
                fail(f"{where}: {len(fields)} fields in '{','.join(fields)}'")
            instance, terminal, _layer, x, y, voltage = fields
            if terminal != arguments.rail:
                fail(f"{where}: terminal {terminal} on the {arguments.rail} map")
            try:
                x, y, voltage = float(x), float(y), float(voltage)
            except ValueError:
                fail(f"{where}: not a number in '{','.join(fields)}'")
            if not all(math.isfinite(value) for value in (x, y, voltage)):
                fail(f"{where}: not a finite number in '{','.join(fields)}'")
            if not die.inside(db.Point(um(x), um(y))):
                fail(f"{where}: {instance} at ({x}, {y}) lies off the die")
            drop = 1000.0 * (arguments.supply - voltage if arguments.rail == "VDD" else voltage)
            key = (int(x // TILE), int(y // TILE))
            tiles[key] = max(tiles.get(key, drop), drop)
            if worst is None or drop > worst[0]:
                worst = (drop, x, y, instance)
            count += 1
except OSError as error:
    fail(f"cannot read {arguments.voltages}: {error}")
if count == 0:
    fail(f"{arguments.voltages}: no voltages")

sources = []
if arguments.sources:
    try:
        with open(arguments.sources, "rb") as toml:
            sources = tomllib.load(toml)["power"]["sources"][arguments.rail]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"no {arguments.rail} sources in {arguments.sources}: {error}")

# ------------------------------------------------------------------------------
# Colour scale
# ------------------------------------------------------------------------------
# Bands of a round step, at most twelve, from blue at no drop to red.
worst_drop, worst_x, worst_y, worst_instance = worst
step = next(step for step in (0.5, 1.0, 2.0, 2.5, 5.0, 10.0, 20.0, 50.0)
            if math.ceil(worst_drop / step) <= 12)
bands = max(1, math.ceil(worst_drop / step))
anchors = [(0x2c, 0x7b, 0xb6), (0xab, 0xd9, 0xe9), (0xff, 0xff, 0xbf), (0xfd, 0xae, 0x61), (0xd7, 0x19, 0x1c)]


def band_colour(band):
    position = band / max(1, bands - 1) * (len(anchors) - 1)
    low = min(int(position), len(anchors) - 2)
    fraction = position - low
    red, green, blue = (round(a + (b - a) * fraction) for a, b in zip(anchors[low], anchors[low + 1]))
    return (red << 16) | (green << 8) | blue


# ------------------------------------------------------------------------------
# Layout of the picture
# ------------------------------------------------------------------------------
layout = db.Layout()
layout.dbu = DBU
top = layout.create_cell("ir_map")
layers = []


def add_layer(colour, solid=True):
    index = layout.layer(len(layers) + 1, 0)
    layers.append((index, colour, solid))
    return top.shapes(index)


def text(shapes, string, x, y, align=db.HAlign.HAlignLeft):
    label = db.Text(string, db.Trans(db.Point(um(x), um(y))))
    label.halign = align
    label.valign = db.VAlign.VAlignCenter
    shapes.insert(label)


band_regions = [db.Region() for _ in range(bands)]
for (column, row), drop in tiles.items():
    band = min(bands - 1, int(drop // step))
    band_regions[band].insert(db.Box(um(column * TILE), um(row * TILE),
                                     um((column + 1) * TILE), um((row + 1) * TILE)))
covered = db.Region()
for band, region in enumerate(band_regions):
    region = region.merged() & db.Region(die)
    add_layer(band_colour(band)).insert(region)
    covered += region

# Tiles without a terminal, mostly inside macros, stay grey.
add_layer(0xd8d8d8).insert(db.Region(die) - covered.merged())
add_layer(0x000000, solid=False).insert(die)

ink = add_layer(0x000000)
for _layer, x, y in sources:
    ink.insert(db.Box(um(x - 0.6), um(y - 0.6), um(x + 0.6), um(y + 0.6)))

# Worst point
ring = db.Region(db.Polygon.ellipse(db.Box(um(worst_x - 4), um(worst_y - 4), um(worst_x + 4), um(worst_y + 4)), 64))
ring -= db.Region(db.Polygon.ellipse(db.Box(um(worst_x - 3), um(worst_y - 3), um(worst_x + 3), um(worst_y + 3)), 64))
ink.insert(ring)
ink.insert(db.Box(um(worst_x - 7), um(worst_y - 0.25), um(worst_x + 7), um(worst_y + 0.25)))
ink.insert(db.Box(um(worst_x - 0.25), um(worst_y - 7), um(worst_x + 0.25), um(worst_y + 7)))
if worst_x < die_box.center().x * DBU:
    text(ink, f"worst {worst_drop:.1f} mV", worst_x + 8, worst_y)
else:
    text(ink, f"worst {worst_drop:.1f} mV", worst_x - 8, worst_y, db.HAlign.HAlignRight)

# Title
percent = 100.0 * worst_drop / (1000.0 * arguments.supply)
top_edge = die_box.top * DBU
text(ink, f"{arguments.rail} static drop, {arguments.workload}, {arguments.run}", 0, top_edge + 14)
text(ink, f"worst {worst_drop:.1f} mV ({percent:.2f}% of {arguments.supply:.2f} V) at {worst_instance} "
          f"({worst_x:.1f}, {worst_y:.1f}) um", 0, top_edge + 6)

# Legend, in the notch where there is one
notch = (db.Region(die_box) - db.Region(die)).bbox()
legend_x, legend_y = (notch.left * DBU + 10, notch.top * DBU - 8) if not notch.empty() else (0, top_edge + 22)
text(ink, "grey: no cell terminal (macro interiors)", legend_x, legend_y)
if sources:
    text(ink, f"black squares: {arguments.rail} supply sources", legend_x, legend_y - 7)
text(ink, "drawn by make ir-maps", legend_x, legend_y - 14)

# Colour bar
bar_x = die_box.right * DBU + 8
bar_height = min(9.0, 0.8 * die_box.height() * DBU / bands)
for band in range(bands):
    bar = add_layer(band_colour(band))
    bar.insert(db.Box(um(bar_x), um(band * bar_height), um(bar_x + 6), um((band + 1) * bar_height)))
for band in range(bands + 1):
    text(ink, f"{band * step:g}", bar_x + 8, band * bar_height)
text(ink, "mV", bar_x, bands * bar_height + 4)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for index, colour, solid in layers:
    node = lay.LayerPropertiesNode()
    node.source_layer_index = index
    node.source_cellview = 0
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if solid else 1
    node.width = 0 if solid else 2
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.max_hier()
view.zoom_fit()
view.save_image_with_options(arguments.picture, 1400, 1000, 0, 0, 0.5, db.DBox(), False)
print(f"ir_map: {arguments.rail} {arguments.workload}: worst {worst_drop:.1f} mV ({percent:.2f}%) "
      f"at {worst_instance} ({worst_x:.2f}, {worst_y:.2f}) from {count} terminals, {arguments.picture}")
