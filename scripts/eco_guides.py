"""eco_guides.py : the start's global-route guides of the nets inside a window.

Run with ``openroad -python``. A repair pass of the ECO route (a window with
the router's own iterations) routes again every net that has guides, and
rips up other nets of a tile with a marker, whose pins it then may find
without access points (DRT-1231). Each net whose start guides all lie
inside the window gets them back for the pass, so that the router routes it
as one of its own. The guides come from the database that the route stage
starts from, where every net that the patch did not touch keeps the global
route of release 1.0.

Environment: NSU_GUIDES_ODB (start database), NSU_GUIDES_WINDOW
('x0 y0 x1 y1' in um), NSU_GUIDES_OUT (one line a guide: net, layer, via
layer, x0 y0 x1 y1 in database units).
"""
import os
import sys

import odb


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["NSU_GUIDES_ODB"])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    window = [float(v) * dbu for v in os.environ["NSU_GUIDES_WINDOW"].split()]
    if len(window) != 4:
        sys.exit("eco_guides: bad window")
    nets = 0
    guides = 0
    crossing = 0
    with open(os.environ["NSU_GUIDES_OUT"], "w") as handle:
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            boxes = []
            inside = 0
            outside = 0
            for guide in net.getGuides():
                box = guide.getBox()
                if (box.xMin() < window[0] or box.yMin() < window[1] or
                        box.xMax() > window[2] or box.yMax() > window[3]):
                    outside += 1
                else:
                    inside += 1
                via = guide.getViaLayer()
                boxes.append((guide.getLayer().getName(), via.getName() if via else "-",
                              box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            if not inside:
                continue
            if outside:
                crossing += 1
                continue
            nets += 1
            for layer, via, x0, y0, x1, y1 in boxes:
                handle.write(f"{net.getName()}\t{layer}\t{via}\t{x0} {y0} {x1} {y1}\n")
                guides += 1
    print(f"eco_guides: {nets} nets with {guides} start guides inside the window, {crossing} nets cross it")


main()
