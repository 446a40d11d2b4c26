# ==============================================================================
# tree_picture.py : clock tree of nsu drawn over the L
# ==============================================================================
import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import Picture, box  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("dump", help="tree dump written by check_clock_tree.tcl")
parser.add_argument("picture")
parser.add_argument("--run", required=True, help="run and database named in the title")
parser.add_argument("--upper", type=int, default=12,
                    help="deepest driver level whose lines to its clock cells are drawn")
arguments = parser.parse_args()

# ------------------------------------------------------------------------------
# Dump
# ------------------------------------------------------------------------------
core = None
reach = None
macros, registers, cells, edges, far = [], [], [], [], []
for line in open(arguments.dump):
    fields = line.split()
    if not fields:
        continue
    kind = fields[0]
    if kind == "reach":
        reach = float(fields[1])
    elif kind == "core":
        core = [float(value) for value in fields[1:7]]
    elif kind == "macro":
        macros.append([float(value) for value in fields[1:5]])
    elif kind == "register":
        registers.append((float(fields[1]), float(fields[2])))
    elif kind == "cell":
        cells.append((fields[2], float(fields[3]), float(fields[4]), int(fields[5]), fields[6] == "1"))
    elif kind == "edge":
        edges.append((float(fields[1]), float(fields[2]), float(fields[3]), float(fields[4]), int(fields[5])))
    elif kind == "far":
        far.append([float(value) for value in fields[1:5]])
    elif kind != "database":
        raise SystemExit(f"tree_picture: unknown line '{line.strip()}'")
if core is None or reach is None or not cells:
    raise SystemExit(f"tree_picture: {arguments.dump} holds no outline or no clock cells")

# ------------------------------------------------------------------------------
# Level colours
# ------------------------------------------------------------------------------
# Root levels are dark blue, leaf levels yellow.
ramp = [(0x30, 0x12, 0x78), (0x2a, 0x5c, 0xaa), (0x1f, 0x9a, 0x8a), (0x6c, 0xc0, 0x4a), (0xf0, 0xd0, 0x20)]
depth = max(level for _, _, _, level, _ in cells)


def level_colour(level):
    position = max(0.0, min(1.0, (level - 1) / max(1, depth - 1))) * (len(ramp) - 1)
    index = min(int(position), len(ramp) - 2)
    share = position - index
    red, green, blue = (round(a + (b - a) * share) for a, b in zip(ramp[index], ramp[index + 1]))
    return (red << 16) | (green << 8) | blue


# ------------------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------------------
picture = Picture("clock_tree")
layer = picture.layer


def line(x0, y0, x1, y1, width):
    return db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], width)


x0, y0, x1, y1, xn, yn = core
outline = db.DPolygon([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, yn), db.DPoint(xn, yn),
                       db.DPoint(xn, y1), db.DPoint(x0, y1)])

macro_shapes = layer(0xd8dce2)
for left, bottom, right, top in macros:
    macro_shapes.insert(db.DBox(left, bottom, right, top))

register_shapes = layer(0xb4bcc8)
for x, y in registers:
    register_shapes.insert(box(x, y, 0.5))

layer(0x000000, width=2, fill=False).insert(outline)
layer(0xc03030, dither=5, width=2).insert(db.DBox(xn, yn, x1, y1))

level_shapes = {}
for level in range(0, depth + 1):
    level_shapes[level] = (layer(level_colour(level)), layer(level_colour(level)))
for x_from, y_from, x_to, y_to, level in edges:
    if level <= arguments.upper:
        level_shapes[max(level, 0)][0].insert(line(x_from, y_from, x_to, y_to, 0.35))
for kind, x, y, level, flagged in cells:
    if kind != "load":
        level_shapes[max(level, 0)][1].insert(box(x, y, 1.6))

far_shapes = layer(0xe01010)
for x_from, y_from, x_to, y_to in far:
    far_shapes.insert(line(x_from, y_from, x_to, y_to, 0.6))
flagged_shapes = layer(0xe01010, width=2, fill=False)
for kind, x, y, level, flagged in cells:
    if flagged:
        flagged_shapes.insert(box(x, y, 4.0))

# ------------------------------------------------------------------------------
# Title and legend
# ------------------------------------------------------------------------------
text = picture.text

text(f"Clock tree of {arguments.run}", x0, y1 + 10.0, 5.0)
text(f"{len(cells)} clock cells coloured by level, {len(registers)} registers in grey, "
     f"lines from drivers of levels 1 to {arguments.upper}", x0, y1 + 3.5, 3.2)
text(f"Red: drivers over {reach:g} um from their sinks. Hatched: notch", x0, y0 - 9.0, 3.2)
legend_x = x1 - 4.0 * depth - 14.0
text("level", legend_x - 6.0, y0 - 9.0, 3.0)
for level in range(1, depth + 1):
    level_shapes[level][1].insert(db.DBox(legend_x + 10.0 + 4.0 * (level - 1), y0 - 9.0,
                                          legend_x + 13.5 + 4.0 * (level - 1), y0 - 5.5))
text("1", legend_x + 10.5, y0 - 14.0, 3.0)
text(f"{depth}", legend_x + 10.0 + 4.0 * (depth - 1), y0 - 14.0, 3.0)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
picture.save(arguments.picture, db.DBox(x0 - 6.0, y0 - 17.0, x1 + 6.0, y1 + 18.0))
print(f"tree_picture: {arguments.picture}, {len(cells)} clock cells, {len(edges)} lines, {len(far)} beyond reach")
