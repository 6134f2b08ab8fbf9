import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-exit", "-python", os.path.abspath(__file__)] + sys.argv[1:])

import klayout.db as kdb
import klayout.lay as klay

if len(sys.argv) != 3:
    sys.exit("usage: layout_picture.py DATABASE.odb PICTURE.png")

# cells are coloured by the unit that their instance name starts with
UNITS = [
    ("g_lane", "#e06c2c"),
    ("g_bank", "#3a7bd5"),
    ("u_ret_xbar", "#2aa198"),
    ("u_node_write", "#8e44ad"),
    ("u_fetch", "#c0392b"),
    ("u_ring", "#f1c40f"),
    ("u_", "#7f8c8d"),
]
MACRO_COLOUR = "#404040"
OTHER_COLOUR = "#b0b0b0"
OUTLINE_COLOUR = "#000000"

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

layout = kdb.Layout()
layout.dbu = 1.0 / block.getDbUnitsPerMicron()
top = layout.create_cell("art_top")
layers = {}
for index, (prefix, colour) in enumerate(UNITS):
    layers[prefix] = layout.layer(10 + index, 0)
macro_layer = layout.layer(1, 0)
other_layer = layout.layer(2, 0)
outline_layer = layout.layer(3, 0)

points = block.getDieAreaPolygon().getPoints()
top.shapes(outline_layer).insert(kdb.Polygon([kdb.Point(p.getX(), p.getY()) for p in points]))

for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    box = inst.getBBox()
    shape = kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if master.isBlock():
        top.shapes(macro_layer).insert(shape)
        continue
    name = inst.getName()
    for prefix, _ in UNITS:
        if name.startswith(prefix):
            top.shapes(layers[prefix]).insert(shape)
            break
    else:
        top.shapes(other_layer).insert(shape)

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def add_layer(layer, colour, fill):
    node = klay.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = "%d/%d" % (info.layer, info.datatype)
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), node)


add_layer(other_layer, OTHER_COLOUR, True)
for prefix, colour in UNITS:
    add_layer(layers[prefix], colour, True)
add_layer(macro_layer, MACRO_COLOUR, True)
add_layer(outline_layer, OUTLINE_COLOUR, False)
view.zoom_fit()
view.max_hier()
view.save_image(sys.argv[2], 1000, 680)
