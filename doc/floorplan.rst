========================
Hustlewalk-ART floorplan
========================

This note gives the floorplan of ``art_top`` as ``flow/floorplan.tcl``, ``flow/pdn.tcl`` and
``flow/place.tcl`` build it, with the bank figures that the statement of work asks for. It is part
of the reference of the specification, whose section Floorplan gives the plan that these scripts
carry out. Coordinates are in um from the southwest corner of the die.

Measured figures come from the release run of release 1.0, at commit 8f2359b on the fourth pass's
routed database, or, where a table says so, from the first full pass at commit 8a16a51. Both have
the frozen RTL, and neither is signed off.
Figures that rest on the abstract SRAM models are marked as estimates.

Outline
=======

The outline is a 3:2 box, *W* wide and *H* high, less a northeast notch of 0.4\ *W* by
0.45\ *H*. ``scripts/outline.py`` sizes it so that the placed standard cells fill 52% of the area
that the macros, their channels and their halos leave free in the rows.

The free area is the core less the notch, the two bank rows and the context store, each blocked
area rounded up to whole rows of 0.27 um:

.. math::

   A_\mathrm{free} = (W - 2m)(H - 2m) - 0.18\,WH - 2\,(4p + h)\,r_\mathrm{bank}
                     - (4w_c + 2c_c + 2h)\,r_\mathrm{store}

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - term
     - meaning
     - value
   * - *m*
     - core margin inside every edge, four rows
     - 1.08 um
   * - *p*
     - bank pitch, two macros of 16.72 um and a channel of 13.5 um, each edge rounded up to the
       site width of 0.054 um
     - 46.98 um
   * - *h*
     - row halo beside a macro, half a channel and one site
     - 6.804 um
   * - *r*\ :sub:`bank`
     - height of a bank row, 84 um and one margin, rounded up to rows
     - 85.32 um
   * - *w*\ :sub:`c`, *c*\ :sub:`c`
     - width of a context-store macro and of the channel of each pair
     - 8.36 um, 8.0 um
   * - *r*\ :sub:`store`
     - height of the context store, 28 um and two margins, rounded up to rows
     - 30.24 um

The script starts from the height that the L would need with no macros, raises *H* one row at a
time with *W* = 1.5\ *H* rounded up to the site width, and stops at the first outline whose free
area holds the cells at 52%. It then checks the two bounds of the specification, section
Floorplan: the north row must end west of the notch, and where the rows overlap they must leave
a corridor of at least 20 um.

The frozen RTL placed 13,120.2 um² of cells in the earlier outline of 336.150 x 224.10 um. At 52%
these need 25,231.2 um² of free area.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - result of ``scripts/outline.py 13120.2``
     - value
   * - *H*, 829 rows
     - 223.83 um
   * - *W*
     - 335.772 um
   * - core, notch
     - 73,951.8 um², 13,528.1 um²
   * - two bank rows, context store
     - 2 x 16,613.9 um², 1,906.6 um²
   * - free area, and the share that the cells fill
     - 25,289.4 um², 51.9%
   * - end of the north row, start of the notch at the core edge
     - 189.00 um, 200.38 um
   * - corridor where the rows overlap
     - 53.67 um high over 42.23 um

Both bounds hold, so the floorplan stands as designed. The outline is fixed, and the die area
is a limit of the specification.

Utilization, first full pass:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure, as ``scripts/utilization.py`` measures it
     - value
   * - free area of the placed rows
     - 25,263.1 um²
   * - standard cells at placement
     - 74,900 cells, 13,113.7 um², 51.91%
   * - standard cells after the clock tree and repair
     - 92,797 cells, 15,252.9 um², 60.4%

Banks
=====

A bank is two ``fakeram_256x128`` macros, line bits 127:0 to the west and 255:128 to the east,
with their pin edges facing a channel between them. Neighbouring banks stand back to back. The
north row runs from the west edge toward the notch with its macros mirrored top to bottom, so that
the clock, enable and address pins of every macro face its mouth. The south row ends at the east
edge. No macro is turned by 90 degrees, because the pins are horizontal M4 stubs, and every
macro sits on the site grid in x and on the M4 tracks in its pins.

.. list-table::
   :header-rows: 1
   :widths: 8 10 22 22 20 18

   * - bank
     - row
     - bits 127:0, x
     - bits 255:128, x
     - channel, x
     - mouth, y
   * - 0
     - north
     - 1.080 to 17.800
     - 31.320 to 48.040
     - 17.800 to 31.320
     - 122.70 to 138.70
   * - 1
     - north
     - 48.060 to 64.780
     - 78.300 to 95.020
     - 64.780 to 78.300
     - 122.70 to 138.70
   * - 2
     - north
     - 95.040 to 111.760
     - 125.280 to 142.000
     - 111.760 to 125.280
     - 122.70 to 138.70
   * - 3
     - north
     - 142.020 to 158.740
     - 172.260 to 188.980
     - 158.740 to 172.260
     - 122.70 to 138.70
   * - 4
     - south
     - 146.502 to 163.222
     - 176.742 to 193.462
     - 163.222 to 176.742
     - 85.10 to 101.10
   * - 5
     - south
     - 193.482 to 210.202
     - 223.722 to 240.442
     - 210.202 to 223.722
     - 85.10 to 101.10
   * - 6
     - south
     - 240.462 to 257.182
     - 270.702 to 287.422
     - 257.182 to 270.702
     - 85.10 to 101.10
   * - 7
     - south
     - 287.442 to 304.162
     - 317.682 to 334.402
     - 304.162 to 317.682
     - 85.10 to 101.10

The north macros span y = 138.696 to 222.696 and the south macros y = 1.104 to 85.104, so the
corridor between the rows is 53.59 um high where they overlap, from x = 146.502 to 188.980.

The mouth is a band 16 um deep in front of the bank's macros and as wide as the bank. Each bank's
590 cells (request register, arbiter, output register, clock gates and reset copy) are spread
over it by ``flow/place.tcl`` and held there through global placement, because the placer left
free had put the output registers of the south row west of it and sent their read data over the
macros.

Bank figures
============

Every bank has the same stations, so every bank returns its line 6 cycles after ``REQ``. A read
leaves the lane's ``REQ`` slot at edge 0, is taken by the bank's request register at its mouth at
edge 1, reaches the macros at edge 2 and the bank's output register at edge 3, and passes the row
station of its bank row at edge 4 and the corner station of its lane at edge 5, to reach ``OPD``
at edge 6 (the specification, section Lane pipeline). The placement script holds the corner
stations in a strip along the lanes' east edge below the corridor, from x = 124 to 139 and y = 4
to 84, and the south row's station between the south row's mouths and the notch, from x = 212 to
300 and y = 101.6 to 121.6. The north row's station is left to the placer. In the fourth pass's
placement the north row's station lies below bank 3 at x = 143, y = 122, the south row's at
x = 252, y = 111, and the corner stations at x = 131, y = 43, below the lanes' ``OPD`` registers
at x = 109 to 119 and y = 17 to 76. These are the centres of the register groups.

The testbench's bank run measures each bank on the routed netlist. It times a one-line lookup on
an idle engine from its handshake to ``result_valid`` and subtracts the 4 cycles of intake, the 3
of decode and the 2 of the result, and it reads a bank with every lane at once, three lines per
lookup, and counts the lines returned per cycle. The run was ``make check-banks``, which runs
``scripts/bank_figures.py`` with ``+test=bank`` at a period of 1.111 ns on
``build/art_top/final.v``.

The distances are Manhattan distances between the centres of the register groups in the final
placement, for the farthest of the three lanes. The request runs from the lane's ``REQ`` slot to
the bank's request register. The return runs from the bank's output register through the row
station and the corner station to ``OPD``.

Bank figures. Latency and bandwidth come from the release run, commit 8f2359b, ``make
check-banks`` on the final netlist, and the first full pass, commit 8a16a51, gave the same. The
stations and distances are those of the first full pass's placement:

.. list-table::
   :header-rows: 1
   :widths: 8 16 18 18 20 20

   * - bank
     - access latency (cycles)
     - conflict-free read bandwidth (lines per cycle)
     - stations between output register and ``OPD``
     - request distance (um)
     - return distance (um)
   * - 0
     - 6
     - 1.000
     - 2
     - 159
     - 182
   * - 1
     - 6
     - 1.000
     - 2
     - 111
     - 136
   * - 2
     - 6
     - 1.000
     - 2
     - 102
     - 89
   * - 3
     - 6
     - 1.000
     - 2
     - 149
     - 42
   * - 4
     - 6
     - 1.000
     - 2
     - 116
     - 150
   * - 5
     - 6
     - 1.000
     - 2
     - 163
     - 103
   * - 6
     - 6
     - 1.000
     - 2
     - 210
     - 141
   * - 7
     - 6
     - 1.000
     - 2
     - 257
     - 188

Each bank took 15 cycles from handshake to ``result_valid`` and returned 4,500 lines in 4,500
cycles, and no lookup took longer than 242 cycles with every lane on one bank. The counts come
from a simulation without delays, with the testbench's models of the macros, so they hold on the
routed layout only where its timing holds, and that timing is an estimate. The latency bound of
6 cycles from the request register to the operand register is met by every bank, the farthest,
bank 7, included (Hustlewalk-ART design review, DR-10).

Inner corner
============

The inner corner of the L is at x = 201.463, y = 123.107. The rows overlap west of it, from
x = 146.5 to 189.0, with a corridor 53.6 um high between them. The plan puts the lanes below the
north row, which returns straight down into them, and the corner stations on the lanes' east edge,
so that only the south row's merged buses cross the overlap (Hustlewalk-ART design review, DR-9).
Left to the placer, both row stations and the corner stations had gathered in the corridor, and
no global route of the corner came out under capacity (record Congestion at the inner corner).
With the stations held as given under Bank figures, the south row's buses run over the south
row's macros on M5 to M7, which the macros leave free, to the corner stations below the
corridor, and the corridor carries the bank logic of the mouths, the node-write bus and the
request buses.

Usage of the global route in the window from x = 161.5 to 201.5 um and y = 83.1 to 123.1 um,
from ``scripts/congestion.py`` on the first full pass and on the fourth pass (commit 6429cc1):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - window
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - inner corner, mean usage, first pass
     - 89%
     - 90%
     - 91%
     - 88%
     - 85%
     - 67%
   * - inner corner, GCells over capacity, first pass
     - 19
     - 27
     - 16
     - 7
     - 22
     - 2
   * - whole die, mean usage, first pass
     - 81%
     - 83%
     - 77%
     - 72%
     - 50%
     - 49%
   * - inner corner, mean usage, fourth pass
     - 87%
     - 77%
     - 86%
     - 69%
     - 80%
     - 44%
   * - inner corner, GCells over capacity, fourth pass
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - whole die, mean usage, fourth pass
     - 82%
     - 79%
     - 78%
     - 65%
     - 49%
     - 42%

The first pass had 261 GCells over capacity on the whole die, and most of the detailed router's
violations and of its DRC markers lay around x = 200 um and y = 95 um, in this window. The fourth
pass had 4, none of them in the window.

Channels and keep-outs
======================

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - keep-out
     - extent
     - made by
   * - bank channel, 8
     - between the two macros of each bank, 13.52 um wide and the macros' 84 um high, with only
       the macros' pin wiring in it (Hustlewalk-ART design review, DR-8 and DR-12)
     - placement blockage
   * - context-store channel, 2
     - between the macros of each pair, x = 68.840 to 76.842 and 93.572 to 101.574, y = 30.0 to
       58.0
     - placement blockage
   * - row halo
     - no row within 6.804 um beside a macro or within 1.08 um above or below it
     - tap cell insertion
   * - core margin
     - 1.08 um inside every edge of the die, the notch edges included
     - the core outline
   * - grid halo
     - 0.5 um around each macro
     - the macro grids of the power grid
   * - notch
     - the whole notch
     - no rows, a placement blockage and an obstruction on every routing layer

The four context-store macros (``fakeregfile_64x64``, 8.36 x 28 um) stand side by side at
y = 30.0 in two pairs, from x = 60.480 to 109.934, each pair facing its own channel. The bank
channels count as halo in the free area of the section Outline, and no cell lies in a bank
channel, as ``scripts/check_floorplan.py`` checks.

Notch
=====

The notch belongs to the flash ECC block, and its vertices are given in Hustlewalk-ART
integration, section Outline. It holds no row, cell, wire, power strap or pin, and the straps of
the grid stop short of it. The north row ends at x = 188.98, 12.48 um west of it.

Power grid
==========

The grid has one supply, ``VDD``, and one ground, ``VSS``. Its straps lie on M8 and M9, above the
rails on M1 and M2, so that M3 to M7 carry only signals and the grid's via stacks.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - layer
     - direction
     - straps
   * - M1, M2
     - horizontal
     - Rails 0.018 um wide on every row edge.
   * - M8
     - horizontal
     - 0.3 um wide, over every eleventh rail, so that the straps of the two nets alternate
       2.97 um apart. A strap spans the rows at its height, stops at the notch, and is cut where
       a via stack of the other net passes over a macro.
   * - M9
     - vertical
     - 0.8 um wide at a pitch of 7.2 um for each net, the two nets 3.6 um apart. These straps are
       the block's power pins.

Via stacks join the rails to M9, and the macros' M4 supply stripes to M9. Where an M8 strap
crosses an M9 strap of its own net with no stack, an array of cuts joins them. The current
``flow/pdn.tcl`` makes its stacks with a cut pitch of 0.116 um and at most six columns. On a
trial this removed the M5 and M7 width errors of the first full pass's stacks, which were drawn
at 0.114 um with no limit on the columns (the run record Chain order, grid vias and decaps). The
platform gives M8 and M9 no resistance, so ``flow/pdn.tcl`` sets them from the extraction
rules.

Static IR drop, release run, commit 8f2359b, sign-off at TT on the testbench's workload, every M9
pin an ideal source (estimates, since the macros' power rests on their abstract models and on the
specification's 3.0 mW per node-store macro and 1.5 mW per context-store macro):

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - rail
     - drop
     - limit
     - worst point
   * - ``VDD``
     - 2.58%, 18.0 mV
     - 3%
     - context-store macro 2, at x = 89.39, y = 43.92
   * - ``VSS``
     - 2.28%, 16.0 mV
     - 3%
     - context-store macro 0, at x = 64.66, y = 43.92

The analysis ran at 0.70 V with the block's power given in Hustlewalk-ART integration, section
Power. The first full pass, with the earlier stacks, read 2.51% on ``VDD`` and 2.22% on ``VSS``
at the same points.
