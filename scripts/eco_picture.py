# ==============================================================================
# eco_picture.py : the ECO patch's cells and its widest nets drawn over the L
# ==============================================================================
import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import Picture, box  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("dump", help="dump written by scripts/eco_dump.tcl")
parser.add_argument("picture")
parser.add_argument("--run", required=True, help="run and database named in the title")
parser.add_argument("--widest", type=int, default=10, help="number of widest nets drawn as boxes")
arguments = parser.parse_args()

die, macros, cells, nets = None, [], [], []
for line in open(arguments.dump):
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "die":
        values = [float(value) for value in fields[1:]]
        die = list(zip(values[0::2], values[1::2]))
    elif fields[0] == "macro":
        macros.append([float(value) for value in fields[1:5]])
    elif fields[0] == "cell":
        cells.append((fields[1], float(fields[2]), float(fields[3])))
    elif fields[0] == "net":
        nets.append(([float(value) for value in fields[1:5]], int(fields[5]), fields[6]))
    else:
        raise SystemExit(f"eco_picture: unknown line '{line.strip()}'")
if die is None or not cells or not nets:
    raise SystemExit(f"eco_picture: {arguments.dump} holds no die, no patch cell or no net")

picture = Picture("eco")
layer = picture.layer

macro_shapes = layer(0xd8dce2)
for left, bottom, right, top in macros:
    macro_shapes.insert(db.DBox(left, bottom, right, top))
layer(0x000000, width=2, fill=False).insert(db.DPolygon([db.DPoint(x, y) for x, y in die]))

# The route window of the first pass is the box of every named net's pins.
xs = [net[0][0] for net in nets] + [net[0][2] for net in nets]
ys = [net[0][1] for net in nets] + [net[0][3] for net in nets]
window = db.DBox(min(xs), min(ys), max(xs), max(ys))
layer(0x2060c0, width=2, fill=False).insert(window)

widest = sorted(nets, key=lambda net: -((net[0][2] - net[0][0]) + (net[0][3] - net[0][1])))
net_shapes = layer(0xe08020, width=1, fill=False)
for (left, bottom, right, top), _, _ in widest[:arguments.widest]:
    net_shapes.insert(db.DBox(left, bottom, right, top))

colours = {"gate": 0x208040, "register": 0xc02020, "hold": 0x8030c0}
shapes = {kind: layer(colour) for kind, colour in colours.items()}
for kind, x, y in cells:
    shapes[kind].insert(box(x, y, 1.6 if kind != "register" else 2.4))

text = picture.text

x0 = min(x for x, _ in die)
y0 = min(y for _, y in die)
x1 = max(x for x, _ in die)
y1 = max(y for _, y in die)
count = {kind: sum(1 for cell in cells if cell[0] == kind) for kind in colours}
text(f"ECO patch of {arguments.run}", x0, y1 + 10.0, 5.0)
text(f"green: {count['gate']} gates and clock gates, red: {count['register']} registers, "
     f"purple: {count['hold']} hold buffers", x0, y1 + 3.5, 3.2)
text(f"orange: pin boxes of the {arguments.widest} widest of {len(nets)} patch nets; "
     f"blue: box of all their pins", x0, y0 - 9.0, 3.2)

picture.save(arguments.picture, db.DBox(x0 - 6.0, y0 - 17.0, x1 + 6.0, y1 + 18.0))
print(f"eco_picture: {arguments.picture}, {len(cells)} patch cells, {len(nets)} nets, "
      f"window ({window.left:.1f}, {window.bottom:.1f}) to ({window.right:.1f}, {window.top:.1f}) um")
