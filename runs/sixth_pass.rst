===========
Sixth pass
===========

The sixth pass is the first detailed route from the global-route stage that repairs hold and
slew on the router's wires (record Repair on the global router's wires). Its databases up to the
clock-tree repair are the fifth pass's. The global-route stage ran at commit 85ff6b1 on one
thread, and the detailed route ran from it at commit 4764d59 with
``make route NUM_CORES=14 ROUTE_ITERATIONS=35``. From iteration 5 on, the route's violations
stood two to four and a half times above the fifth pass's at the same iteration. It was stopped
in iteration 12, after 4 h 7 min, since it could not have ended within the working window. No
figure of this pass comes from sign-off. Every timing
figure rests on the abstract SRAM models and is an estimate.

Global route
============

The stage's log at the end of its six repair rounds:

.. code-block:: text

   groute: round 6: slow setup 0.001 ns, hold 0.018 ns
   groute: round 6: fast setup 0.189 ns, hold 0.015 ns
   groute: round 6: 0 hold endpoints, 13 slew and 1 capacitance misses
   groute: 1809 delay cells, 462 buffers and 919 drivers resized on the router's wires

The worst of the 13 slew misses and the capacitance miss lie on one delay cell:

.. code-block:: text

   wire_hold_894/Y    320.00  696.69 -376.69 (VIOLATED)     slew, ps
   wire_hold_894/Y     23.04   29.51   -6.47 (VIOLATED)     capacitance, fF

``wire_hold_894`` is an HB1xp67 at x 105.8, y 134.5 um. It drives the write-data pin
``wd_in[121]`` of ``g_bank[2].u_bank.u_low.u_macro`` on the memory's edge. Three other misses are
delay cells that the legalizer put 22 to 26 um from the skid registers of the node-write unit in
the inner corner, for example ``wire_hold_664`` at x 203.7 um for a flop at x 177.9 um.

The distance from each added cell to its farthest load, read from the saved database:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - median (um)
     - 90% (um)
     - over 10 um
     - in the inner corner, x 170 to 230, y 70 to 120 um
   * - delay cells
     - 1,809
     - 0.5
     - 7.7
     - 138
     - 75
   * - buffers, placed at their drivers
     - 462
     - 44.9
     - 77.1
     - 462
     - 121

Detailed route
==============

The violations by iteration, against the fifth pass's route from its second global route
(commit fb64d3f):

.. list-table::
   :header-rows: 1

   * - iteration
     - fifth pass
     - sixth pass
   * - 0
     - 73,141
     - 84,995
   * - 1
     - 32,123
     - 42,617
   * - 3
     - 10,350
     - 18,858
   * - 5
     - 4,115
     - 9,753
   * - 8
     - 1,868
     - 6,040
   * - 11
     - 590
     - 2,610
   * - 12
     - 486
     - stopped
   * - 35
     - 1
     - not reached

Iterations 10 and 11 took about 20 minutes each. From 22:25 to 02:12 scratch sessions of the ECO
stage ran beside the route on one to four threads (record Threshold swaps and the buffer round),
so its iterations ran slower than the route alone would have. The violation counts do not depend on the thread count.

Cause and what was not checked
==============================

The route's markers are written only at its end, so where the extra violations lay was not
read. The pass differs from the fifth in the cells that the global-route stage added, 1,809
delay cells and 462 buffers, 196 of them in the inner corner, and in 919 drivers a size larger.
The buffers stand at their drivers and carry wires of 45 um at the median to their loads, and the
delay cells of the hold repair concentrate where the clock arrives late, which is also where the
routing is crowded. Which of these slows the route was not measured. The next step is to place
each delay cell where there is room on its path and to judge the change by a bounded detailed
route that writes its markers, since the global route's overflow does not show it.
