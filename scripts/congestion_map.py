#!/usr/bin/env python3
"""Draw the global-route usage of art_top as a PNG heat map, one pixel square per GCell.

Usage: congestion_map.py DATABASE.odb MAP.png [--layers M2,M3,M4,M5,M6,M7] [--scale 2]

Each GCell shows its usage over capacity summed over the layers given. Grey is a macro or the
notch, white is unused, yellow is half full, red is full and black is over capacity on the sum.
The count printed is of GCells over capacity on any one of the layers. Runs under
OpenROAD's Python (it starts it if plain python3 runs it).
"""

import os
import struct
import sys
import zlib

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-exit", "-python", os.path.abspath(__file__)] + sys.argv[1:])

arguments = [a for a in sys.argv[1:] if not a.startswith("--")]
options = dict(a[2:].split("=", 1) for a in sys.argv[1:] if a.startswith("--") and "=" in a)
if len(arguments) != 2:
    sys.exit(__doc__)
layers = options.get("layers", "M2,M3,M4,M5,M6,M7").split(",")
scale = int(options.get("scale", "2"))

database = odb.dbDatabase.create()
if odb.read_db(database, arguments[0]) is None:
    sys.exit("congestion_map: cannot read " + arguments[0])
block = database.getChip().getBlock()
tech = database.getTech()
grid = block.getGCellGrid()
if grid is None:
    sys.exit("congestion_map: the database holds no GCell grid, so it was not routed globally")
xs = grid.getGridX()
ys = grid.getGridY()
columns = len(xs) - 1
rows = len(ys) - 1
found = [tech.findLayer(name) for name in layers]
if None in found or not columns or not rows:
    sys.exit("congestion_map: unknown layer or empty grid")

# macro outlines and the notch
macros = []
die = block.getDieArea()
for point in block.getDieAreaPolygon().getPoints():
    if die.xMin() < point.getX() < die.xMax() and die.yMin() < point.getY() < die.yMax():
        macros.append((point.getX(), point.getY(), die.xMax(), die.yMax()))
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macros.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def colour(share):
    if share > 1.0:
        return (0, 0, 0)
    if share <= 0.5:
        return (255, 255, int(255 * (1 - share / 0.5)))
    return (255, int(255 * (1 - (share - 0.5) / 0.5)), 0)


pixels = []
over = 0
for j in reversed(range(rows)):
    y = (ys[j] + ys[j + 1]) // 2
    line = []
    for i in range(columns):
        x = (xs[i] + xs[i + 1]) // 2
        if any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in macros):
            rgb = (150, 150, 150)
        else:
            capacity = used = 0
            full = False
            for layer in found:
                c = grid.getCapacity(layer, i, j)
                u = grid.getUsage(layer, i, j)
                capacity += c
                used += u
                full = full or u > c
            over += full
            rgb = colour(used / capacity) if capacity else (150, 150, 150)
        line.extend(rgb * scale)
    row = bytes(line)
    pixels.extend([row] * scale)

# PNG, 8-bit RGB
width = columns * scale
height = rows * scale
raw = b"".join(b"\x00" + row for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(arguments[1], "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
print(f"congestion_map: {columns} x {rows} GCells, {over} over capacity on {','.join(layers)}, written to {arguments[1]}")
