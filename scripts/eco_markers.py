"""eco_markers.py : the ECO route's markers, pass by pass.

The ECO route's first pass routes the patch's nets over the die and ends
after the router's iteration 0; each later pass repairs one window with the
router's own iterations (flow/eco_route.tcl). The router reports markers only
where it works, so the markers left are kept here from pass to pass: after a
pass, the markers whose centre lies in its window are replaced by those that
it reported, and the others stay.

A reported marker with the type, layer and box of one of the router's check
of the start database (flow/eco_check_drc.tcl) is the start's and does not
count.

  eco_markers.py update REPORT START STATE WINDOW
      REPORT: the pass's marker report; START: the start's check;
      STATE: JSON list of the markers left, read and rewritten (absent
      before the first pass); WINDOW: 'x0 y0 x1 y1' in um, or 'die'.
      Prints 'eco_markers: R reported, S of the start, L left'.
  eco_markers.py window STATE SIZE STEP X0 Y0 X1 Y1
      Prints the square of SIZE um on a STEP um grid inside the die
      (X0 Y0 X1 Y1) that holds the most markers left, as 'x0 y0 x1 y1'.
"""
import json
import os
import re
import sys


def read_markers(path):
    """List of [type, layer, x0, y0, x1, y1, nets] from a router report."""
    markers = []
    text = open(path).read()
    blocks = re.split(r"^violation type: ", text, flags=re.M)
    if blocks and blocks[0].strip():
        sys.exit(f"eco_markers: {path}: text before the first marker")
    for block in blocks[1:]:
        lines = block.strip().splitlines()
        kind = lines[0].strip()
        nets = []
        box = None
        for line in lines[1:]:
            line = line.strip()
            if line.startswith("srcs:"):
                nets = [src[4:] for src in line.split()[1:] if src.startswith("net:")]
            elif line.startswith("bbox"):
                match = re.match(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$", line)
                if not match:
                    sys.exit(f"eco_markers: {path}: unparsed line: {line}")
                box = [match.group(5)] + [float(match.group(i)) for i in range(1, 5)]
            elif line:
                sys.exit(f"eco_markers: {path}: unparsed line: {line}")
        if box is None:
            sys.exit(f"eco_markers: {path}: marker without a box: {kind}")
        markers.append([kind] + box + [sorted(nets)])
    return markers


def centre_in(marker, window):
    x = (marker[2] + marker[4]) / 2
    y = (marker[3] + marker[5]) / 2
    return window[0] <= x <= window[2] and window[1] <= y <= window[3]


def update(report, start, state, window):
    reported = read_markers(report)
    start_keys = {tuple(m[:6]) for m in read_markers(start)}
    own = [m for m in reported if tuple(m[:6]) not in start_keys]
    if window == "die":
        left = own
    else:
        box = [float(v) for v in window.split()]
        if len(box) != 4:
            sys.exit(f"eco_markers: bad window '{window}'")
        before = json.load(open(state)) if os.path.exists(state) else []
        left = [m for m in before if not centre_in(m, box)] + own
    with open(state, "w") as handle:
        json.dump(left, handle)
    print(f"eco_markers: {len(reported)} reported, {len(reported) - len(own)} of the start, {len(left)} left")


def window(state, size, step, die):
    left = json.load(open(state))
    if not left:
        sys.exit("eco_markers: no marker left to choose a window by")
    best = None
    x = die[0]
    while True:
        y = die[1]
        while True:
            box = (x, y, min(x + size, die[2]), min(y + size, die[3]))
            count = sum(1 for m in left if centre_in(m, box))
            if best is None or count > best[0]:
                best = (count, box)
            if y + size >= die[3]:
                break
            y += step
        if x + size >= die[2]:
            break
        x += step
    print("%.3f %.3f %.3f %.3f" % best[1])


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "update":
        update(*sys.argv[2:6])
    elif len(sys.argv) == 9 and sys.argv[1] == "window":
        window(sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), [float(v) for v in sys.argv[5:9]])
    else:
        sys.exit(__doc__)


main()
