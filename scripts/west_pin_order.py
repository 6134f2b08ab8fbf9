#!/usr/bin/env python3
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-exit", "-python", os.path.abspath(__file__)] + sys.argv[1:])

USAGE = "usage: west_pin_order.py [--check] DATABASE.odb PIN_ORDER.txt"
LISTED = 10

HEADER = [
    "# West-edge pin order of art_top from south to north, the order in which the host command block",
    "# meets the pins along its own edge. Offsets are from the south-west corner of the outline to the",
    "# pin centres, and each pitch is the distance from the pin to the south of it, all in um.",
    "# Written by scripts/west_pin_order.py from the final database with 'make pin-order';",
    "# the pins are placed by flow/floorplan.tcl, so edit that script, not this file.",
]


def pin_order(path):
    if not os.path.exists(path):
        sys.exit("no database " + path)
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit("cannot read " + path)
    block = database.getChip().getBlock()
    dbu = database.getTech().getDbUnitsPerMicron()
    west = block.getDieArea().xMin()
    south = block.getDieArea().yMin()
    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() != "SIGNAL":
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.xMin() != west:
                    continue
                centre = (box.yMin() + box.yMax()) // 2 - south
                pins.append((centre, bterm.getName(), box.getTechLayer().getName()))
    if not pins:
        sys.exit("no pin lies on the west edge of " + path)
    lines = list(HEADER)
    lines.append(f"# {'pin':<19} {'layer':<5} {'offset':>9} {'pitch':>7}")
    below = None
    for centre, name, layer in sorted(pins):
        pitch = "-" if below is None else f"{(centre - below) / dbu:.3f}"
        lines.append(f"{name:<21} {layer:<5} {centre / dbu:9.3f} {pitch:>7}")
        below = centre
    return lines


arguments = [a for a in sys.argv[1:] if not a.startswith("--")]
if len(arguments) != 2 or set(sys.argv[1:]) - set(arguments) - {"--check"}:
    sys.exit(USAGE)
database_path, order_path = arguments
layout = pin_order(database_path)
pin_count = sum(not line.startswith("#") for line in layout)

if "--check" not in sys.argv:
    with open(order_path, "w") as stream:
        stream.write("\n".join(layout) + "\n")
    print(f"pin order: {pin_count} west-edge pins written to {order_path}")
    sys.exit(0)

if not os.path.exists(order_path):
    sys.exit(f"FAIL pin order: {order_path} does not exist")
with open(order_path) as stream:
    committed = stream.read().split("\n")
if committed and committed[-1] == "":
    committed.pop()

# The comparison is of whole lines, comments included, so that a file written by another
# generator fails too.
differences = 0
for number in range(max(len(layout), len(committed))):
    written = committed[number] if number < len(committed) else "(missing)"
    placed = layout[number] if number < len(layout) else "(missing)"
    if written != placed:
        differences += 1
        if differences <= LISTED:
            print(f"FAIL pin order: line {number + 1} of {order_path} reads '{written}', the layout gives '{placed}'")
if differences:
    print(f"FAIL pin order: {differences} lines of {order_path} differ from {database_path}; 'make pin-order' writes it again")
    sys.exit(1)
print(f"PASS pin order: {order_path} holds the {pin_count} west-edge pins of {database_path}")
