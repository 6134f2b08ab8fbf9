#!/usr/bin/env python3
"""Report global-route GCell usage of art_top at the inner corner of the L and the channel mouths.

Usage: congestion.py DATABASE.odb

Runs under OpenROAD's Python (it starts it if plain python3 runs it). The database must hold the
GCell grid of a global route.
"""

import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-exit", "-python", os.path.abspath(__file__)] + sys.argv[1:])

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CORNER_SIZE = 40.0
MOUTH_DEPTH = 20.0
MOUTH_SIDE = 5.0

arguments = [a for a in sys.argv[1:] if not a.startswith("--")]
if len(arguments) != 1:
    sys.exit(__doc__)
database = odb.dbDatabase.create()
if odb.read_db(database, arguments[0]) is None:
    sys.exit("cannot read " + arguments[0])
block = database.getChip().getBlock()
tech = database.getTech()
dbu = tech.getDbUnitsPerMicron()
grid = block.getGCellGrid()
if grid is None:
    sys.exit("congestion: the database holds no GCell grid, so it was not routed globally")
xs = grid.getGridX()
ys = grid.getGridY()


def usage(window):
    """Usage over capacity of the GCells whose centres lie in the window, per layer."""
    x0, y0, x1, y1 = (round(v * dbu) for v in window)
    columns = [i for i in range(len(xs) - 1) if x0 <= (xs[i] + xs[i + 1]) / 2 < x1]
    rows = [j for j in range(len(ys) - 1) if y0 <= (ys[j] + ys[j + 1]) / 2 < y1]
    result = {}
    for name in LAYERS:
        layer = tech.findLayer(name)
        capacity = used = full = worst = 0
        for i in columns:
            for j in rows:
                c = grid.getCapacity(layer, i, j)
                u = grid.getUsage(layer, i, j)
                capacity += c
                used += u
                if u > c:
                    full += 1
                if c:
                    worst = max(worst, u / c)
        result[name] = (used / capacity if capacity else 0.0, worst, full)
    return len(columns) * len(rows), result


def report(label, window):
    count, result = usage(window)
    cells = " ".join(f"{name} {share:4.0%}/{worst:4.0%}/{full}" for name, (share, worst, full) in result.items())
    print(f"{label:<22} ({window[0]:6.1f} {window[1]:6.1f}) ({window[2]:6.1f} {window[3]:6.1f}) {count:4d} gcells  {cells}")


print("window usage per layer: mean share of capacity / worst gcell / gcells over capacity")
die = block.getDieArea()
corner = None
for point in block.getDieAreaPolygon().getPoints():
    if die.xMin() < point.getX() < die.xMax() and die.yMin() < point.getY() < die.yMax():
        corner = (point.getX() / dbu, point.getY() / dbu)
if corner is None:
    sys.exit("congestion: the outline has no notch")
report("whole die", (die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu))
report("inner corner", (corner[0] - CORNER_SIZE, corner[1] - CORNER_SIZE, corner[0], corner[1]))

# channel mouths: the gap between the two macros of a bank, on the side that faces the core
rams = {}
for inst in block.getInsts():
    if inst.getMaster().getName() != "fakeram_256x128":
        continue
    found = re.search(r"g_bank\\?\[(\d+)\\?\]", inst.getName())
    box = inst.getBBox()
    rams.setdefault(int(found.group(1)), []).append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
middle = (die.yMin() + die.yMax()) / 2 / dbu
for bank in sorted(rams):
    left, right = sorted(rams[bank])[:2]
    if left[1] > middle:
        window = (left[2] - MOUTH_SIDE, left[1] - MOUTH_DEPTH, right[0] + MOUTH_SIDE, left[1])
    else:
        window = (left[2] - MOUTH_SIDE, left[3], right[0] + MOUTH_SIDE, left[3] + MOUTH_DEPTH)
    report(f"mouth of bank {bank}", window)
