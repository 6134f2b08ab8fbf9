#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of art_top, against the limit of 35%.

Usage: vt_share.py DATABASE.odb | NETLIST.v

A standard cell is every instance of a kit cell except the physical-only ones (taps, fill and
decap, LEF classes CORE WELLTAP, CORE SPACER and ENDCAP) and the macros. A cell is SLVT when its
master ends in _SL. A database runs under OpenROAD's Python (it starts it if plain python3 runs
it). Exits with 1 above the limit and on anything that cannot be read.
"""

import os
import re
import sys

SLVT_LIMIT = 0.35
MASTER = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_NAME = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")

arguments = [a for a in sys.argv[1:] if not a.startswith("--")]
if len(arguments) != 1:
    sys.exit(__doc__)
source = arguments[0]
if not os.path.exists(source):
    print("vt_share: FAIL no file " + source)
    sys.exit(1)

if source.endswith(".odb"):
    try:
        import odb
    except ImportError:
        os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-exit", "-python", os.path.abspath(__file__)] + sys.argv[1:])


def fail(message):
    print("vt_share: FAIL " + message)
    sys.exit(1)


def database_masters(path):
    """Master name and area of every instance, with physical-only and macro instances counted apart."""
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        fail("cannot read " + path)
    block = database.getChip().getBlock()
    dbu = database.getTech().getDbUnitsPerMicron()
    cells = []
    physical = 0
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += 1
        elif master.getType().startswith(PHYSICAL_TYPES) or PHYSICAL_NAME.match(master.getName()):
            physical += 1
        else:
            cells.append((master.getName(), master.getWidth() * master.getHeight() / dbu / dbu))
    return cells, physical, macros


def netlist_masters(path):
    """Master of every instance of the netlist's modules; a netlist carries no area."""
    cells = []
    physical = 0
    macros = 0
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
    with open(path) as netlist:
        text = netlist.read()
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    for master in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M):
        if master in keywords or master in defined:
            continue
        if PHYSICAL_NAME.match(master):
            physical += 1
        elif MASTER.match(master):
            cells.append((master, None))
        elif master.startswith(("fakeram", "fakeregfile")):
            macros += 1
        else:
            fail(f"{master} in {path} is neither a kit cell nor a macro")
    return cells, physical, macros


if source.endswith(".odb"):
    cells, physical, macros = database_masters(source)
elif source.endswith(".v"):
    cells, physical, macros = netlist_masters(source)
else:
    fail(f"{source} is neither a database (.odb) nor a netlist (.v)")
if not cells:
    fail("no standard cells in " + source)

counts = {"R": 0, "L": 0, "SL": 0}
areas = {"R": 0.0, "L": 0.0, "SL": 0.0}
for name, area in cells:
    match = MASTER.match(name)
    if not match:
        fail(f"{name} has no threshold suffix")
    counts[match.group(1)] += 1
    if area is not None:
        areas[match.group(1)] += area

total = len(cells)
share = counts["SL"] / total
print(f"standard_cells {total}")
print(f"excluded_physical {physical}")
print(f"excluded_macros {macros}")
for threshold in ("SL", "L", "R"):
    print(f"cells_{threshold.lower()}vt {counts[threshold]}")
print(f"slvt_share_pct {100 * share:.2f}")
if cells[0][1] is not None:
    print(f"slvt_area_share_pct {100 * areas['SL'] / sum(areas.values()):.2f}")
verdict = "pass" if share <= SLVT_LIMIT else "FAIL"
print(f"vt_share: {verdict} {counts['SL']} of {total} standard cells are SLVT, {100 * share:.2f}% "
      f"against at most {100 * SLVT_LIMIT:.0f}%")
sys.exit(0 if share <= SLVT_LIMIT else 1)
