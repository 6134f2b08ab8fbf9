Trial placement
===============

The first placement of the complete RTL at three lanes, from synthesis through the floorplan, the
swap to scan flip-flops, the power grid and global placement with timing repair. It answers the
design review's findings DR-8 to DR-12 as far as a placed design can. The RTL is that of commit
4a35b64 and the flow that of commit d8abd90. The run used 8 threads for placement.

Outline
-------

The trial outline of 318 x 212 um leaves 19,492 um2 of rows once the macros, the bank channels
and the context-store channels are taken out. The scan-swapped cells alone take 12,693 um2 of
it, 65% before any repair, so the trial outline does not reach the 52% utilization of the
statement of work. This confirms DR-8. The outline was therefore derived from the measured cell
area by ``scripts/outline.py``, which keeps the 3:2 box and the notch of 40% by 45% and sizes
the box so that the placed cells fill 52% of the free area. With the synthesized area and a
growth of 1.215 measured on the first attempt (1.144 from the scan swap, 1.062 from repair), it
gives 336.15 x 224.10 um.

::

    cell_area_um2 13178
    die_width_um 336.150
    die_height_um 224.10
    north_row_end_um 189.00 notch_um 198.67
    corridor_um 51.78 over 45.09 um of overlap

The north row of four banks ends 9.7 um short of the notch, and the rows leave a corridor of
51.8 um where they overlap.

Placement
---------

With the stock density penalty the placer diverged while it spread the cells into the two arms
of the L and fell back to a snapshot with a quarter of the cells overlapping (GPL-0998, overflow
0.247), which the legalizer could not resolve (DPL-0036). A slower rise of the penalty
(``-max_phi_coef 0.95``) converged at overflow 0.0996 in about 5 minutes. Timing-driven global
placement was dropped, because its first repair pass had not finished after 20 minutes at this
size, and timing is repaired once after placement instead. Repair buffers on long wires can land
between the macros, so the legalizer's window was widened to 100 um.

::

    [INFO GPL-1002] Placed Cell Area            12952.3463
    [INFO GPL-1003] Available Free Area         25321.9316
    [INFO RSZ-0038] Inserted 4090 buffers in 1620 nets.
    [INFO RSZ-0094] Found 270 endpoints with setup violations.
    place: worst setup slack 0.014 ns, total negative slack 0.0 ns, 75467 cells in 13204.5 um2

.. image:: art_top_place.png
   :width: 600

Lanes are orange, banks blue, the return crossbar green, node writes purple, the fetch red, the
ring yellow and the host units grey. The bank logic sits at the channel mouths, the context
store stands in the west of the lower arm, and the notch holds no cell.

Timing
------

Timing is at SS in functional mode with the SDC's derates and uncertainty, ideal clocks and the
placer's parasitic estimate. It rests on the abstract SRAM models, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - path
     - slack (ns)
   * - worst, core reset synchronizer to ``g_bank[1].u_bank.out_lane[2]``
     - +0.014
   * - worst into a macro address pin (DR-10), ``g_bank[2]`` arbiter to ``addr_in[5]``
     - +0.400
   * - worst into a macro enable pin, ``g_bank[1]``
     - +0.333
   * - worst crossing, ring held copy to the core copy (bound 1.111 ns)
     - +0.729

The worst path is the distribution of the synchronized core reset, about 950 ps of buffer tree
from one flip-flop to the far banks. The request and macro-address paths that DR-10 feared keep
0.4 ns, since the request register at each channel mouth starts them there.

Congestion
----------

A global route with a quarter of every layer's tracks kept for the detailed router, stopped
after 3 rip-up iterations, left overflow.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              977015        293143           30.00%             6 /  2 / 604
    M3             1173828        476751           40.62%             0 /  6 / 2613
    M4             1020831        466768           45.72%             5 /  1 / 6967
    M6             1132428        487833           43.08%             6 /  0 / 8242
    Total          6382982       2198992           34.45%            19 / 16 / 18501

``scripts/congestion.py`` reports the usage of the GCells in windows at the inner corner of the
L (DR-9) and at each channel mouth (DR-12), as the mean share of capacity, the worst GCell and the
count of GCells over capacity.

.. list-table::
   :header-rows: 1

   * - window
     - M3
     - M4
     - M6
   * - inner corner, 40 x 40 um
     - 76%, 131%, 115
     - 89%, 109%, 8
     - 88%, 112%, 4
   * - mouth of bank 2
     - 87%, 119%, 30
     - 93%, 125%, 13
     - 94%, 122%, 5
   * - mouth of bank 4
     - 73%, 131%, 33
     - 91%, 109%, 4
     - 92%, 111%, 2
   * - mouth of bank 7
     - 49%, 106%, 4
     - 43%, 100%, 0
     - 39%, 89%, 0
   * - whole die
     - 81%, 140%, 1720
     - 80%, 142%, 4351
     - 69%, 175%, 5398

The inner corner and the mouths are busy but hold few GCells over capacity. Most of the
overflow lies elsewhere on M4 and M6, and where it lies has not been mapped yet.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - trial outline
     - derived outline
   * - die (um)
     - 318 x 212
     - 336.15 x 224.10
   * - free area (um2)
     - 19,492
     - 25,322
   * - synthesized instances, with the 20 macros
     - 71,398
     - 71,398
   * - placed cells, without macros and taps
     - not placed
     - 75,467
   * - cell area (um2)
     - 12,693 after the scan swap
     - 13,204.5
   * - utilization of the free area
     - 65% before repair
     - 52.1%
   * - worst setup slack at SS (ns)
     - not placed
     - +0.014
   * - global-route overflow
     - not routed
     - 18,501

Not done
--------

No clock tree was built, so the hold buffers per bank (DR-12), clock skew and hold slack are not
known. The scan chains are not stitched and ``scan_en`` drives nothing, so the scan-enable
network is missing from the timing. The global route was stopped after 3 iterations, the
overflow has not been mapped to its cause, and no detailed route was run. The reset tree that
sets the worst path is to be pipelined per unit before the clock tree.
