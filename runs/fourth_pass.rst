=============
Fourth pass
=============

The fourth pass is the first run of the flow from a clean clone since the return stations were
held out of the corridor (record Congestion at the inner corner, trial J) and since the scan
chain order was mended. It ran ``make groute`` on 4 threads, the thread count of trial J, and
then ``make route`` and ``make signoff`` on 14 threads, from commit 6429cc1. Every timing,
power and drop figure rests on the abstract SRAM models and is an estimate.

Equivalence
===========

The third pass's netlist had differed from the synthesized one from the clock-tree stage on. A
comparison of every input pin's driver between the stitched database and the clock-tree
database of that pass found 14 buffers whose inputs had moved to other flops. All stood on the
paths from a chain's last flop to its ``scan_out`` port. Placement repair had buffered the last
flop's output net and put functional loads behind the same buffers as the port, and the chain
order moved the first of those buffers to the new last flop, with the functional loads behind
it. Once the walk stopped at shared nets, a second fault showed. Where a port's net carried
other loads, the port alone moved, and its old net kept the port's name. The equivalence check
then read that net as the port, and in one chain of trial J this closed a loop through
``scan_out[3]``.

``flow/chain_order.tcl`` now leaves a chain alone when its last flop already reaches the port,
stops its walk at any net with other loads, and gives such a port a buffer of its own while the
old net is renamed. Checked with ``signoff run --only equiv -D odb=...``:

.. list-table::
   :header-rows: 1

   * - clock-tree database
     - chain order of the third pass
     - walk stopped at shared nets
     - port on its own buffer
   * - third pass, stitched database ordered again
     - 16 registers differ
     - 10 registers differ
     - pass
   * - trial J, stitched database ordered again
     - not run
     - 4 registers differ and a loop
     - pass
   * - fourth pass, repaired database ``4_2_repair.odb``
     - not run
     - not run
     - pass

The gate-level check passed on the fourth pass's repaired database as well, 24 of 24 items in
1,356 s.

Placement and global route
==========================

Synthesis, the floorplan, the grid, placement and the stitch reproduced trial J's databases at
the same thread count, with 73,972 cells in 13,022.6 um2 at placement. The mended chain order
added scan output buffers, and the global route that followed the clock tree and its repair had
4 GCells over capacity, 1 on M2, 2 on M4 and 1 on M6, none of them in the inner corner, where
trial J had none. The detailed route started from it.

.. code-block:: text

   repair: slow setup -0.046 ns, hold 0.012 ns
   groute: slow setup -0.051 ns, hold -0.022 ns
   groute: fast setup 0.150 ns, hold -0.076 ns
   inner corner  M2  87%/100%/0 M3  77%/100%/0 M4  86%/100%/0 M5  69%/100%/0 M6  80%/100%/0 M7  44%/100%/0

Stages up to the global route took 45 minutes. The placement, drawn by
``scripts/layout_picture.py`` with each unit's cells in its own colour, shows the corner
stations (teal) in their strip along the lanes' east edge, west of bank 4, and the south row's
station between the south mouths and the notch. The fetch unit (red) now lies under the north
row's mouths, between the lanes and the corridor.

.. image:: art_top_fourth_place.png
   :alt: placement of the fourth pass

Detailed route
==============

The router's violations by iteration, against the third pass:

.. list-table::
   :header-rows: 1

   * - iteration
     - third pass
     - fourth pass
   * - 0
     - 79,948
     - 69,471
   * - 1
     - 38,647
     - 28,294
   * - 2
     - 36,820
     - 28,467
   * - 3
     - 13,467
     - 7,833
   * - 4
     - not run
     - 3,735
   * - 5
     - not run
     - 2,724
   * - 6
     - not run
     - 1,699
   * - 7
     - not run
     - 1,304
   * - 8
     - not run
     - 1,073
   * - 9
     - not run
     - 831
   * - 10
     - not run
     - 463
   * - 11
     - not run
     - 273
   * - 12
     - not run
     - 211
   * - 16
     - not run
     - 47
   * - 22
     - not run
     - 10
   * - 28
     - not run
     - 7
   * - 34 to 39
     - not run
     - 4

Pin access took 7 minutes and iteration 0 took 13. Iterations 4 to 15 took 5 to 11 minutes each
and the later ones one to two. The route left the inner corner's congestion behind within the
first four iterations, and from iteration 34 on the same 4 violations stood. The stage runs the
router to its bound of 64 iterations unless the count reaches zero, and it was still running at
iteration 40, 3 hours 40 minutes after it began, when this record was written. Where the 4
violations lie is not known until the router writes its report at the end.

Not run or unchecked
====================

* The ECO stage, the final stage, the GDS, the views and ``signoff run --record`` follow the
  route in the same ``make signoff`` and had not run when this record was written, so this pass
  has no figure of slack on extracted parasitics, slew, DRC, LVS, power or drop yet.
* The global route started the detailed route with 4 GCells over capacity, against the rule of
  starting only from a clean global route. Trial J, whose chain order differed, had none.
* The clock tree's port-register skew and the clock gates' early clock were not worked on in
  this pass.
