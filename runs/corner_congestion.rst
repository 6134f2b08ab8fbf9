================================
Congestion at the inner corner
================================

The first two passes did not converge in detailed routing, and their violations gathered in the
logic between the two bank rows, around x = 200 um and y = 95 um. This record finds the causes in
the global route of the second pass and judges each change at global route. All trials started
from the second pass's floorplan (RTL 8a16a51, commit 4c5f7d1) and ran ``make groute`` on 4
threads, except trial D, which ran the global route alone on the second pass's repaired database.

Cause
=====

The windows report of the second pass's global route shows the inner corner fuller than the rest
of the die on every layer, and most of all on the upper ones.

.. code-block:: text

   window usage per layer: mean share of capacity / worst gcell / gcells over capacity
   whole die     M2  81%/121%/16 M3  82%/112%/10 M4  77%/118%/30 M5  70%/117%/5 M6  49%/150%/24 M7  46%/112%/2
   inner corner  M2  88%/113%/3  M3  86%/107%/5  M4  90%/117%/8  M5  83%/109%/2 M6  84%/133%/4  M7  55%/112%/1

Two causes stand out when the global route's guides are summed by the unit that drives each net.

The first is placement. Four 768-bit register stages of the return path sit on top of one
another in the corner, x 120 to 190 um and y 90 to 135 um: the two row stations, the corner
station and the lanes' operand registers. The operand registers' loads are in the lane bodies, x
44 to 115 um, but the registers themselves sat at x 138 to 163 um, beside the corner station. An
operand register has one input from the station and fans out over its lane, so the placer is
indifferent to where it lies inside its loads' span and left it at the station. Their fan-out,
768 nets with about 90 um of guide each on average, crossed the corner. The first pass's
capacitance misses on flop outputs include ``operand_line`` at 63 fF against 46 fF.

The second is the power grid. The core grid joined every M2 rail to every M9 strap of its net by
a stack of vias with six columns of cuts, so that each strap stood over a column of 0.6 um pads
on M3 to M8, one every 0.54 um. Those pads blocked every vertical track under the straps, two
0.6 um columns in each 7.2 um. The global router's resources show the loss directly.

.. list-table:: Original capacity of the vertical layers before the routing reserves
   :header-rows: 1

   * - layer
     - six columns
     - two columns
     - one column
   * - M3
     - 1,611,628
     - 1,783,288
     - 1,823,325
   * - M5
     - 1,557,508
     - 1,689,048
     - 1,717,126
   * - M7
     - 1,461,138
     - 1,555,582
     - 1,582,193

The stacks carry little current each, so their cut count hardly bears on the drop. OpenROAD's
own estimate on the placed database, with default activity, gave 13.9 mV on VDD and 12.2 mV on
VSS with six columns and with two alike. That is an estimate and not the sign-off figure.

The bank nets take 35% of all guide length, most of it the macros' read data, 92 um a net, which
runs the length of each channel to the mouth. That follows from the macros' pins and is the
same in every trial.

Trials
======

Overflow is the global router's total of GCells over capacity after ten congestion iterations,
and the corner figures are the mean usage of the inner-corner window. Slack is at the slow
corner on the global route's parasitics.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflow
     - corner M3 / M5 / M7
     - setup / hold (ns)
   * - second pass
     - none
     - 109
     - 86% / 83% / 55%
     - -0.031 / -0.011
   * - B
     - routability-driven global placement
     - 4,116
     - 89% / 82% / 55%
     - -0.206 / -0.130
   * - C
     - B and operand registers at their loads
     - 3,170
     - 88% / 80% / 56%
     - -0.224 / -0.082
   * - D
     - reserves of 0.20 on M4 to M7
     - 837
     - not read
     - -0.112 / -0.053
   * - E
     - C and stacks of two columns
     - 631
     - 82% / 67% / 40%
     - -0.020 / -0.070
   * - G
     - operand registers at their loads and stacks of two columns
     - 82
     - 82% / 71% / 36%
     - -0.060 / -0.030
   * - H
     - G with stacks of one column
     - 62
     - 80% / 68% / 32%
     - -0.124 / -0.027

The routability-driven mode made every trial worse. Its first pass found 18.5% of the GCells
over capacity, its cell inflation never lowered the congestion, and it ended on a placement that
the global route could not clear. Larger reserves on the upper layers moved demand without room
to take it. Moving the operand registers and narrowing the stacks both helped, and G is the flow
now. One column gained a further 20 GCells of overflow, but its setup at global route was
0.064 ns worse, so it is left for a later pass together with a corner redesign.

G's remaining overflow lies mostly in one GCell column at x = 146.5 um, y 80 to 92 um, where the
west end of bank 4's mouth meets the corridor. The heat maps below show the global route's usage
summed over M2 to M7 before and after, drawn by ``scripts/congestion_map.py``.

.. image:: congestion_second_pass.png
   :alt: global-route usage of the second pass

.. image:: congestion_operand_grid.png
   :alt: global-route usage of trial G

Detailed route
==============

Trial G's global route was the input of the third pass's detailed route, on 14 threads and
bounded at iteration 3. Its violations fell from 79,948 after iteration 0 to 13,467 after
iteration 3, where the first pass had 123,273 and 41,154 (record Third pass). The leftover
markers still gather in the inner corner, so the corner needs more room or fewer wires before a
whole route can be expected to close.

Return stations
===============

Trial G's corner still held three 768-bit register stages of the return path. Left free, the
placer had put the north station at the north mouths of banks 2 and 3 (mean x 158.6 um, y 125.5
um), the corner station in the corridor (161.0, 108.9) and the south station east of it (210.2,
109.1), all inside x 113 to 236 um and y 88 to 137 um, together with the mouth logic of banks 3
to 5. The south station's 768 outputs and the fetch buffer's data met the corner station there,
and the corner station's outputs left it again for the lanes.

The placement script now holds two stations in boxes through global placement, as it holds the
bank logic at the mouths, and the placer moves the rest around them. The corner station and the
return valid and error registers stand in a strip along the lanes' east edge below the corridor,
x 124 to 139 um and y 4 to 84 um, beside the fetch buffer. The south station stands between the
south row's mouths and the notch, x 212 to 300 um and y 101.6 to 121.6 um, where the bank logic
of the row leaves room. Its bus to the corner station then runs over the south row's macros on M5
to M7, which the macros leave free, and not along the corridor. Trial K also held the north
station under the north mouths of banks 1 and 2.

Both trials started from trial G's power grid and ran on 4 threads, with the scan chain order of
the time, which changes no wire of the global route.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflow
     - corner M3 / M5 / M7
     - setup / hold (ns)
     - wire length (um)
   * - G
     - none
     - 82
     - 82% / 71% / 36%
     - -0.060 / -0.030
     - 1,644,067
   * - J
     - corner and south stations held
     - 0
     - 75% / 66% / 45%
     - -0.009 / -0.032
     - 1,643,196
   * - K
     - J and the north station held
     - 44
     - 77% / 65% / 35%
     - -0.026 / -0.025
     - 1,750,129

Trial J is the first global route of the design with no GCell over capacity, and it is the flow
now. Its wire length is that of trial G, so the stations' wires only moved out of the corridor.
Holding the north station as well cost 6.5% more wire, since the north banks return into the
lanes below them and the held station pulled that traffic sideways. The inner corner is still
the fullest window, with 87% of M2 and 82% of M6 used, and the heat map below shows it.

.. image:: congestion_stations.png
   :alt: global-route usage of trial J

A detailed route of trial J on 10 threads, bounded at two iterations to judge it, listed 71,274
violations after iteration 0, where trial G's third pass had 79,948. It was stopped during
iteration 1 to give its cores to the fourth pass, which routes the same placement.

Not run or unchecked
====================

* No trial reached zero overflow, so the detailed route started with 82 GCells over capacity,
  against the rule of starting only from a clean global route.
* A global route with 30 congestion iterations in place of 10 was started on trial C and stopped
  at iteration 21, unread.
* The stacks of two columns were not run through the sign-off DRC deck on a placed database.
  Their pads are narrower than the six-column ones that passed M5.W.3 and M7.W.2.
* The drop figures above are OpenROAD's own estimate. The sign-off drop is in the third pass's
  record.
