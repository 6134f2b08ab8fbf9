#!/usr/bin/env python3
"""Utilization of art_top: placed standard-cell area over the area that macros and halos leave free.

Usage: utilization.py DATABASE.odb

The cell area is that of every placed standard cell except the physical-only ones (taps, fill and
decap), as in scripts/outline.py, which sizes the outline from the synthesized cell area. The free
area is the area of the placement rows less every part of a row that a macro with its halo or a
placement blockage (the notch, the bank and context-store channels) covers. The target of 52% holds
for the placed database, within 3 points, and the cell area grows after placement. Runs under
OpenROAD's Python (it starts it if plain python3 runs it) and exits with 1 outside the band and on
anything that cannot be read.
"""

import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-exit", "-python", os.path.abspath(__file__)] + sys.argv[1:])

UTILIZATION = 0.52
TOLERANCE = 0.03
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")


def subtract(spans, cut):
    """Remove the interval cut from a list of disjoint intervals."""
    left, right = cut
    result = []
    for low, high in spans:
        if right <= low or high <= left:
            result.append((low, high))
            continue
        if low < left:
            result.append((low, left))
        if right < high:
            result.append((right, high))
    return result


def measure(block):
    """Cell area, free area and the counts behind them, in um2, of a placed block."""
    dbu = block.getDbUnitsPerMicron()

    # obstacles: macros with their halos, and placement blockages
    obstacles = []
    macros = 0
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        macros += 1
        box = inst.getBBox()
        x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        halo = inst.getHalo()
        if halo is not None:
            x0 -= halo.xMin()
            y0 -= halo.yMin()
            x1 += halo.xMax()
            y1 += halo.yMax()
        obstacles.append((x0, y0, x1, y1))
    blockages = 0
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        obstacles.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        blockages += 1

    # free area: each row less what any obstacle covers of it
    row_area = 0
    free_area = 0
    for row in block.getRows():
        box = row.getBBox()
        spans = [(box.xMin(), box.xMax())]
        row_area += box.dx() * box.dy()
        for x0, y0, x1, y1 in obstacles:
            if y0 < box.yMax() and box.yMin() < y1:
                spans = subtract(spans, (x0, x1))
        free_area += sum(high - low for low, high in spans) * box.dy()

    # cell area
    cell_area = 0
    physical_area = 0
    cells = 0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        area = master.getWidth() * master.getHeight()
        if master.getType().startswith(PHYSICAL_TYPES):
            physical_area += area
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        cells += 1
        cell_area += area

    scale = float(dbu) * dbu
    return {
        "cells": cells,
        "unplaced": unplaced,
        "macros": macros,
        "blockages": blockages,
        "cell_area_um2": cell_area / scale,
        "physical_area_um2": physical_area / scale,
        "row_area_um2": row_area / scale,
        "free_area_um2": free_area / scale,
    }


def main():
    arguments = [a for a in sys.argv[1:] if not a.startswith("--")]
    if len(arguments) != 1:
        sys.exit(__doc__)
    if not os.path.exists(arguments[0]):
        print("utilization: FAIL no database " + arguments[0])
        return 1
    database = odb.dbDatabase.create()
    if odb.read_db(database, arguments[0]) is None:
        print("utilization: FAIL cannot read " + arguments[0])
        return 1
    block = database.getChip().getBlock()
    figures = measure(block)
    misses = []
    if figures["unplaced"]:
        misses.append(f"{figures['unplaced']} cells are not placed")
    if not figures["cells"] or figures["free_area_um2"] <= 0:
        misses.append("no placed cells or no free area")
        utilization = 0.0
    else:
        utilization = figures["cell_area_um2"] / figures["free_area_um2"]
    print(f"cells {figures['cells']}")
    print(f"macros {figures['macros']}")
    print(f"placement_blockages {figures['blockages']}")
    print(f"cell_area_um2 {figures['cell_area_um2']:.1f}")
    print(f"physical_only_area_um2 {figures['physical_area_um2']:.1f}")
    print(f"row_area_um2 {figures['row_area_um2']:.1f}")
    print(f"free_area_um2 {figures['free_area_um2']:.1f}")
    print(f"utilization_pct {100 * utilization:.2f}")
    if abs(utilization - UTILIZATION) > TOLERANCE:
        misses.append(f"{100 * utilization:.2f}% is outside {100 * UTILIZATION:.0f} +- {100 * TOLERANCE:.0f}%")
    verdict = "FAIL " + ", ".join(misses) if misses else "pass"
    print(f"utilization: {verdict}, {figures['cell_area_um2']:.1f} of {figures['free_area_um2']:.1f} um2 free, "
          f"{100 * utilization:.2f}% against a target of {100 * UTILIZATION:.0f}%")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
