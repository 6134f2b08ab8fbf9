#!/usr/bin/env python3
"""Hold the GDS of art_top to its database, shape by shape on each metal and via layer.

Usage: check_gds_shapes.py DATABASE.odb STREAM.gds

The database gives the rectangles of the signal wires, their vias and the detailed router's
patches, of the supply wires and their vias, and of the top-level pins. The GDS gives the shapes
of the top cell and of its via cells, on the drawn datatype, without the cells of the library
and the memories. A database shape is missing when the GDS's metal on its layer does not cover
it whole, and a GDS shape is extra when the database's metal does not cover it whole. The plain
counts of the two sides differ, since the stream draws a wire of several segments as one path.

Runs under OpenROAD's Python (it starts it if plain python3 runs it). Exits with 1 on any
missing or extra shape, and on anything that it cannot read or compare.
"""

import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-exit", "-python", os.path.abspath(__file__)] + sys.argv[1:])

import klayout.db as kdb

LISTED = 5

failures = []


def fail(message):
    print("check_gds_shapes: FAIL " + message)
    failures.append(message)


def stop(message):
    fail(message)
    sys.exit(1)


if len(sys.argv) != 3:
    sys.exit(__doc__)
database_file, stream_file = sys.argv[1:]
for path in (database_file, stream_file):
    if not os.path.isfile(path):
        stop(f"no file {path}")

# layer map of the platform's stream
flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    stop("FLOW_HOME is not set")
technology = os.path.join(flow_home, "platforms", "asap7", "KLayout", "asap7.lyt")
if not os.path.isfile(technology):
    stop(f"no file {technology}")
with open(technology) as handle:
    entries = re.findall(r"'(\w+) : (\d+)/(\d+)'", handle.read())
gds_layer = {name: (int(number), int(datatype)) for name, number, datatype in entries}

# database
database = odb.dbDatabase.create()
if odb.read_db(database, database_file) is None:
    stop(f"cannot read {database_file}")
block = database.getChip().getBlock()
tech = database.getTech()
layers = [layer.getName() for layer in tech.getLayers() if layer.getType() in ("ROUTING", "CUT")]
used = set()

stream = kdb.Layout()
stream.read(stream_file)
top = stream.cell(block.getName())
if top is None:
    stop(f"{stream_file} has no cell {block.getName()}")
scale = round(1.0 / (tech.getDbUnitsPerMicron() * stream.dbu))
if abs(scale * tech.getDbUnitsPerMicron() * stream.dbu - 1.0) > 1e-9:
    stop(f"the GDS grid of {stream.dbu} um is no divisor of the database's")

wanted = {name: kdb.Region() for name in layers}
for region in wanted.values():
    region.merged_semantics = False


def add(layer, x0, y0, x1, y1):
    name = layer if isinstance(layer, str) else layer.getName()
    if name not in wanted:
        stop(f"a shape on {name}, which is neither a metal nor a via layer")
    used.add(name)
    wanted[name].insert(kdb.Box(x0 * scale, y0 * scale, x1 * scale, y1 * scale))


via_boxes = {}


def add_via(via, x, y):
    name = via.getName()
    if name not in via_boxes:
        via_boxes[name] = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in via.getBoxes()]
    for layer, x0, y0, x1, y1 in via_boxes[name]:
        add(layer, x0 + x, y0 + y, x1 + x, y1 + y)


# signal wires and their vias
path = odb.dbWirePath()
part = odb.dbWirePathShape()
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    walk = odb.dbWirePathItr()
    walk.begin(wire)
    while walk.getNextPath(path):
        while walk.getNextShape(part):
            shape = part.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                add_via(shape.getTechVia() or shape.getVia(), x, y)
            else:
                add(shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())

# router patches
# The path iterator passes over the detailed router's patches (RECT in the DEF's wiring), so each
# wire is decoded a second time for them. The decoder's getRect takes output references that the
# Python binding cannot fill, so the four offsets are read from the wire's data after the opcode.
# The opcode values are those of the database's wire encoding, and any other sequence stops.
RECT_OPCODE = 14
OPERAND_OPCODE = 11
OPCODE_MASK = 0x1F
patches = 0
decoder = odb.dbWireDecoder()
path_starts = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    decoder.begin(wire)
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in path_starts:
            point = None
        elif opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            codes = [wire.getOpcode(index + step) & OPCODE_MASK for step in range(4) if index + step < wire.length()]
            if point is None or codes != [RECT_OPCODE] + [OPERAND_OPCODE] * 3:
                stop(f"cannot read the patch at wire index {index} of {net.getName()}")
            x0, y0, x1, y1 = (wire.getData(index + step) for step in range(4))
            x, y = point
            add(decoder.getLayer(), x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1))
            patches += 1
print(f"check_gds_shapes: {patches} router patches in the database")

# supply wires and their vias
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                x, y = box.getViaXY()
                add_via(box.getTechVia() or box.getBlockVia(), x, y)
            elif box.getDirection() == odb.dbSBox.OCTILINEAR:
                stop(f"{net.getName()} has an octilinear wire, which this check does not compare")
            else:
                add(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())

# top-level pins
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            add(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())

for name in sorted(used):
    if name not in gds_layer:
        stop(f"the platform's layer map has no GDS layer for {name}")

# GDS: the top cell and its via cells, not the library's cells
masters = {master.getName() for lib in database.getLibs() for master in lib.getMasters()}
library_cells = [cell.cell_index() for cell in stream.each_cell() if cell.name in masters]
placed = {inst.getMaster().getName() for inst in block.getInsts()}
absent = sorted(name for name in placed if stream.cell(name) is None)
if absent:
    stop(f"{stream_file} lacks the cells {', '.join(absent[:LISTED])}")


def places(region):
    centres = sorted((polygon.bbox().center().x, polygon.bbox().center().y) for polygon in region.each())
    return ", ".join(f"{x * stream.dbu:.3f} {y * stream.dbu:.3f}" for x, y in centres[:LISTED])


print(f"{'layer':6} {'database':>10} {'GDS':>10} {'missing':>8} {'extra':>8}")
for name in layers:
    drawn = kdb.Region()
    drawn.merged_semantics = False
    if name in gds_layer:
        index = stream.find_layer(*gds_layer[name])
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells(library_cells)
            drawn = kdb.Region(shapes)
            drawn.merged_semantics = False
    wanted_shapes = wanted[name]
    if wanted_shapes.is_empty() and drawn.is_empty():
        continue
    wanted_shapes.merged_semantics = True
    drawn.merged_semantics = True
    difference = wanted_shapes ^ drawn
    gaps = difference & wanted_shapes if not difference.is_empty() else kdb.Region()
    surplus = difference - gaps
    wanted_shapes.merged_semantics = False
    drawn.merged_semantics = False
    missing = wanted_shapes.overlapping(gaps).count() if not gaps.is_empty() else 0
    extra = drawn.overlapping(surplus).count() if not surplus.is_empty() else 0
    print(f"{name:6} {wanted_shapes.count():>10} {drawn.count():>10} {missing:>8} {extra:>8}")
    if missing:
        fail(f"{missing} {name} shapes of the database are not in the GDS, at {places(gaps)} um")
    if extra:
        fail(f"{extra} {name} shapes of the GDS are not in the database, at {places(surplus)} um")

if failures:
    sys.exit(1)
print("check_gds_shapes: pass")
