import os
import re
import subprocess
import sys

import klayout.db as kdb

build = os.environ["BUILD_DIR"]
flow_home = os.environ["FLOW_HOME"]
design = "art_top"
definition = os.path.realpath(os.path.join(build, "final.def"))
stream = os.path.join(build, "final.gds")

# platform settings
variables = {}
with open(os.path.join(build, "vars.tcl")) as handle:
    for line in handle:
        match = re.fullmatch(r'set env\((\w+)\) "(.*)"', line.strip())
        if match:
            variables[match.group(1)] = match.group(2).replace("$::env(FLOW_HOME)", flow_home)

# technology file
# KLayout finds the LEF files of a technology file relative to the folder of the DEF that it
# reads, and a DEF whose LEF files are not found streams without its vias, with warnings only.
# The run-time copy therefore names them from the DEF's folder, and each is checked from there.
sys.path.insert(0, os.path.join(flow_home, "util"))
from generate_klayout_tech import generate_klayout_tech

work = os.path.join(build, "gds")
os.makedirs(work, exist_ok=True)
technology = os.path.join(work, "klayout.lyt")
lefs = [variables["TECH_LEF"], variables["SC_LEF"]] + variables["ADDITIONAL_LEFS"].split()
generate_klayout_tech(
    template_lyt=os.path.join(variables["PLATFORM_DIR"], "KLayout", "asap7.lyt"),
    output_lyt=technology,
    lef_files=lefs,
    reference_dir=os.path.dirname(definition),
    map_files=[],
    use_relative_paths=True,
)
with open(technology) as handle:
    settings = handle.read()
for lef in re.findall(r"<lef-files>(.*?)</lef-files>", settings):
    if not os.path.isfile(os.path.join(os.path.dirname(definition), lef)):
        sys.exit(f"gds: {lef} is not found from the folder of {definition}")

# Placement blockages are no layout, and the reader would draw them on a spare layer (31/0).
blockages = "<produce-placement-blockages>true</produce-placement-blockages>"
if blockages not in settings:
    sys.exit(f"gds: {technology} does not say whether placement blockages are drawn")
settings = settings.replace(blockages, blockages.replace("true", "false"))
with open(technology, "w") as handle:
    handle.write(settings)

# merge with the cell layouts
# The memories have no layout in the platform and stay empty cells, as the platform's flow leaves
# them. Every other cell must find its layout.
environment = dict(os.environ, GDS_ALLOW_EMPTY="fakeram.*|fakeregfile.*")
command = [
    "klayout", "-zz",
    "-rd", f"design_name={design}",
    "-rd", f"in_def={definition}",
    "-rd", f"in_files={variables['GDSOAS_FILES']}",
    "-rd", "seal_file=",
    "-rd", f"out_file={stream}",
    "-rd", f"tech_file={technology}",
    "-rd", "layer_map=",
    "-r", os.path.join(flow_home, "util", "def2stream.py"),
]
result = subprocess.run(command, env=environment)
if result.returncode:
    sys.exit(f"gds: def2stream.py stopped with {result.returncode} errors")

# pin metal
# The DEF reader draws the top level's pins on the pin datatype (251) alone, so a label whose wire
# ends short of its centre lies on no metal. The pin shapes, which the router counts as metal, are
# therefore copied to the drawn datatype (0) of their layer.
layout = kdb.Layout()
layout.read(stream)
top = layout.cell(design)

# joined wire ends
# The DEF reader joins a wire's end segment that is shorter than half the wire's width to the
# segment before it ("Joining path" in its log), and so draws no extension at the point between
# them. The database gives that point half the width as extension, as at every inner point of a
# wire, and the router's checks count that metal. Each joined path is therefore split back into
# the database's segments.
split = 0
for index in layout.layer_indexes():
    shapes = top.shapes(index)
    for shape in [s for s in shapes.each(kdb.Shapes.SPaths) if s.path.num_points() > 2]:
        path = shape.path
        points = list(path.each_point())
        half = path.width // 2
        for number, (start, end) in enumerate(zip(points, points[1:])):
            begin = path.bgn_ext if number == 0 else half
            finish = path.end_ext if number == len(points) - 2 else half
            shapes.insert(kdb.Path([start, end], path.width, begin, finish, path.round), shape.prop_id)
        shapes.erase(shape)
        split += 1
print(f"gds: {split} joined wire paths split into their segments")

copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawn = top.shapes(layout.layer(info.layer, 0))
    present = {shape.bbox() for shape in drawn.each(kdb.Shapes.SBoxes | kdb.Shapes.SPaths)}
    for shape in top.shapes(index).each(kdb.Shapes.SBoxes | kdb.Shapes.SPolygons | kdb.Shapes.SPaths):
        if shape.is_box() and shape.bbox() in present:
            continue
        drawn.insert(shape)
        copied += 1
if copied == 0:
    sys.exit(f"gds: {stream} has no pin shapes on datatype 251")
layout.write(stream)
print(f"gds: {copied} pin shapes copied to the drawn layers")
