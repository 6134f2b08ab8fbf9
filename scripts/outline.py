#!/usr/bin/env python3
"""Compute the L outline of art_top from a cell area.

Usage: outline.py CELL_AREA_UM2 [--growth FACTOR]

The outline is the 3:2 box with the northeast notch removed, sized so that the placed cells fill
the target share of the rows that the macros and their halos leave. The geometry is that of
flow/floorplan.tcl.
"""

import argparse
import math
import sys

# targets from the statement of work, section Targets
UTILIZATION = 0.52
ASPECT = 1.5
NOTCH_WIDTH = 0.40
NOTCH_HEIGHT = 0.45
CORRIDOR = 20.0

# kit grids
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# floorplan geometry, as in flow/floorplan.tcl
MARGIN = 1.08
RAM_WIDTH = 16.72
RAM_HEIGHT = 84.0
CHANNEL = 13.5
BANKS_PER_ROW = 4
FILE_WIDTH = 8.36
FILE_HEIGHT = 28.0
FILE_CHANNEL = 8.0
FILES = 4
HALO_X = CHANNEL / 2 + SITE_WIDTH
HALO_Y = MARGIN


def up(value, step):
    return math.ceil(value / step - 1e-9) * step


def bank_pitch():
    high_x = up(RAM_WIDTH + CHANNEL, SITE_WIDTH)
    return up(high_x + RAM_WIDTH, SITE_WIDTH)


def free_area(width, height):
    """Row area left by the macros, their channels and the row halos around them."""
    core = (width - 2 * MARGIN) * (height - 2 * MARGIN)
    notch = NOTCH_WIDTH * width * NOTCH_HEIGHT * height
    # rows are cut whole, so each blocked height is rounded to a row
    bank_row = (BANKS_PER_ROW * bank_pitch() + HALO_X) * up(RAM_HEIGHT + HALO_Y, ROW_HEIGHT)
    files = (FILES * FILE_WIDTH + FILES / 2 * FILE_CHANNEL + 2 * HALO_X) * up(FILE_HEIGHT + 2 * HALO_Y, ROW_HEIGHT)
    return core - notch - 2 * bank_row - files


def outline(cell_area):
    needed = cell_area / UTILIZATION
    height = up(math.sqrt(needed / (1 - NOTCH_WIDTH * NOTCH_HEIGHT) / ASPECT), ROW_HEIGHT)
    while True:
        width = up(ASPECT * height, SITE_WIDTH)
        if free_area(width, height) >= needed:
            return width, height
        height += ROW_HEIGHT


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cell_area", type=float, help="synthesized or placed standard-cell area in um2")
    parser.add_argument("--growth", type=float, default=1.0, help="measured growth from scan and placement repair")
    arguments = parser.parse_args()

    cell_area = arguments.cell_area * arguments.growth
    width, height = outline(cell_area)
    free = free_area(width, height)
    print(f"cell_area_um2 {cell_area:.0f}")
    print(f"die_width_um {width:.3f}")
    print(f"die_height_um {height:.2f}")
    print(f"die_area_um2 {width * height * (1 - NOTCH_WIDTH * NOTCH_HEIGHT):.0f}")
    print(f"free_area_um2 {free:.0f}")
    print(f"utilization {cell_area / free:.3f}")

    # the north row must end west of the notch, and where the rows overlap they leave a corridor
    misses = []
    north_end = MARGIN + BANKS_PER_ROW * bank_pitch()
    notch_x = (1 - NOTCH_WIDTH) * width - MARGIN
    print(f"north_row_end_um {north_end:.2f} notch_um {notch_x:.2f}")
    if north_end > notch_x:
        misses.append(f"the north bank row ends at {north_end:.2f} um, east of the notch at {notch_x:.2f} um")
    south_start = width - MARGIN - BANKS_PER_ROW * bank_pitch()
    corridor = height - 2 * MARGIN - 2 * RAM_HEIGHT
    if south_start < north_end:
        print(f"corridor_um {corridor:.2f} over {north_end - south_start:.2f} um of overlap")
        if corridor < CORRIDOR:
            misses.append(f"the rows overlap with a corridor of {corridor:.2f} um, under {CORRIDOR} um")
    else:
        print("corridor_um none, the rows do not overlap")
    for miss in misses:
        print("FAIL " + miss)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
