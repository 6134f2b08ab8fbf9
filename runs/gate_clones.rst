===========
Gate clones
===========

The trial reran the clock-tree stage, its repair and the global route on the fourth pass's
stitched database, on 4 threads, with one change to ``flow/cts.tcl``. Every timing figure rests
on the abstract SRAM models and is an estimate.

Cause
=====

At the fourth pass's global route the worst setup path ran from ``axi_rvalid`` to the enable of
the fetch buffer's clock gate. A gate's enable is checked against the gate's own clock, and the
tree builder had put the gate's 256 registers below two or three levels of buffers, so the gate
was clocked 240 ps before its registers. The input has 611 ps of external delay, 55% of the
period, and the kit's gate needs 81 ps of setup on its enable, so little was left for the wire.
The bank request gates and the row-station gates of the earlier passes missed in the same way.

A first attempt replaced each leaf buffer below a gate by a clone of the gate after the tree was
built. Only the eight bank request gates had trees in which no net carried both registers and
buffers, and the stage was stopped there.

Change
======

Before the tree is built, each gate's registers are split by position into groups of at most 64.
Every group beyond the first gets a clone of the gate at its centre, on the gate's clock, enable
and test enable. ``repair_design`` then buffers the enables, which now drive every clone, and the
tree builder puts a shallow tree below each gate. 33 of the 41 gates were split, into 344 gates in
all.

.. code-block:: text

   cts: 33 gates with 311 clones
   cts: 1525 delay buffers bring every register group to 588.1 ps
   repair: slow setup -0.014 ns, hold 0.011 ns
   groute: slow setup -0.003 ns, hold -0.032 ns
   groute: fast setup 0.191 ns, hold -0.044 ns
   inner corner  M2  87%/100%/0 M3  76%/100%/0 M4  87%/100%/0 M5  67%/100%/0 M6  82%/100%/0 M7  47%/100%/0

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - fourth pass
     - gate clones
   * - setup at SS after the tree's repair (ns)
     - -0.046
     - -0.014
   * - setup at SS on global-route wires (ns)
     - -0.051
     - -0.003
   * - hold at SS and FF on global-route wires (ns)
     - -0.022 and -0.076
     - -0.032 and -0.044
   * - GCells over capacity
     - 4
     - 0
   * - clock gates
     - 41
     - 352
   * - delay buffers ahead of the register groups
     - 83
     - 1,525
   * - clock-net drivers
     - 2,931
     - 4,423
   * - hold delay cells
     - 4,216
     - 5,245
   * - standard cells and their area at global route
     - 84,364 and 14,402.8 um2
     - 86,935 and 14,967.9 um2

The worst path after the tree's repair still ends at a clone of the fetch buffer's gate, at
-0.014 ns, with the clone clocked 166 ps before the mean arrival. On the global route's wires it
moves to ``axi_arready`` into a register of the fetch unit clocked 82 ps before the mean, which
the ECO stage's port balance serves.

Equivalence with the synthesized netlist passes on the trial's repaired database, checked with
``signoff run --only equiv -D odb=build/art_top/4_2_repair.odb``, 6 of 6 items in 63 s.

Not run or unchecked
====================

* The trial stopped at the global route. No detailed route, extraction or sign-off has run with
  the clones, and the gate-level simulation was not run on its netlist.
* The groups' means are brought to the latest of 352 groups by delay chains, which cost 1,525
  buffers against 83. A target below the latest group, or groups by arrival rather than by
  position, was not tried.
* Groups of 64 were the only size tried.
