===========
Fifth pass
===========

The fifth pass carries the gate clones (record Gate clones) and a new repair after the clock tree
towards a detailed route. Its clock-tree database is the gate-clone trial's, whose clock-tree
script is the same as at commit 7463143. The repair and the global route ran from a clean clone
of 7463143 on 4 threads and the detailed route on 14, with ``ROUTE_ITERATIONS=35``. The route was
stopped in iteration 17, when the slew on the global router's wires showed a fault of
the gate clones, and the repair and the global route ran again at commit fb64d3f. The detailed
route from that global route ran to its end, and the pass ran through ``make signoff`` without the
ECO round. Every timing figure rests on the abstract SRAM models and is an estimate.

Slew after the route
====================

The fourth pass's route broke the slew limit of 0.32 ns at 3,978 pins at SS, 501 at TT and 120 at
FF, though every stage before the route had repaired slew on placement estimates. The same routed
database was timed twice in one session, once on placement estimates and once on its extracted
SPEF, and the slew of each of the 3,978 pins was read in both:

.. code-block:: text

   estimate at the pins over the limit   min 88 ps, median 246 ps, 90% 293 ps, max 317 ps
   extracted over estimated              median 1.60, 90% 2.10

No margin closes that gap. With 30% on the estimates, 1,049 of the pins would still have been
missed. The nets were read from the database for the 1,889 pins whose names the script could look
up, on 1,287 nets:

.. code-block:: text

   driver SDFHx1  1,124 nets (87%)   INVx1  129   others  34
   half-perimeter  10% 62.9 um, median 97.4 um, 90% 120.8 um
   pins  3 on 841 nets, the driver and two loads

Every scan flop comes from synthesis at the smallest drive, and ``SDF*`` is among the cells that
the repair may not choose, so the repair could only buffer these nets and did not, as their
estimates were under the limit. One example, ``u_ret_xbar.g_lane[0].g_row[1].row_line[254]``,
drives a 92 um net to its lane's selector and the next flop of its chain:

.. code-block:: text

   placement estimate   wire 15.96 fF   slew at _061410_/C1  230 ps
   extracted            wire 45.30 fF   slew at _061410_/C1  767 ps

The block's extracted wire averages 0.198 fF/um, near the estimate's 0.173, so the net's route was
about two and a half times its half-perimeter long.

The five worst pins, at 2.29 ns, were the buffers of ``axi_araddr[0]`` to ``axi_araddr[4]``, the
address bits that are always low. One tie cell drove all five.

Repair after the tree
=====================

``flow/repair.tcl`` now works on these causes before it repairs timing. Each load of a tie cell
gets a tie cell of its own. Every SDFHx1 whose output net spans more than 40 um takes SDFHx2, and
more than 70 um SDFHx3, of the same Vt. ``repair_design`` then runs with margins of 15% on slew and
10% on capacitance. The stage's log:

.. code-block:: text

   [INFO RSZ-0042] Inserted 45 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 256 tie TIEHIx1_ASAP7_75t_L instances.
   repair: 3173 flops given a stronger drive
   [INFO RSZ-0034] Found 128 slew violations.
   [INFO RSZ-0038] Inserted 232 buffers in 124 nets.
   [INFO RSZ-0032] Inserted 5493 hold buffers.
   [INFO RSZ-0032] Inserted 54 hold buffers.
   repair: slow setup -0.013 ns, hold 0.017 ns
   repair: fast setup 0.159 ns, hold 0.010 ns
   groute: slow setup 0.001 ns, hold -0.016 ns
   groute: fast setup 0.188 ns, hold -0.040 ns
   inner corner  M2  87%/100%/0 M3  77%/100%/0 M4  87%/109%/1 M5  70%/100%/0 M6  80%/100%/0 M7  48%/100%/0

The global route ended with a total overflow of 3, all on M4, one GCell of it in the inner
corner. The fourth pass had 4 and the gate-clone trial none. Setup on its wires met at SS for the
first time, by 0.001 ns.

Detailed route
==============

The route's violations by iteration, against the fourth pass:

.. list-table::
   :header-rows: 1

   * - iteration
     - fourth pass
     - fifth pass
   * - 0
     - 69,471
     - 73,073
   * - 3
     - 7,833
     - 10,582
   * - 5
     - 2,724
     - 3,727
   * - 8
     - 1,073
     - 1,768
   * - 12
     - 211
     - 478
   * - 16
     - 47
     - 215
   * - 17
     - not read
     - 217

Iterations 12 to 14 took 13 to 14 minutes each, against 7 to 9 in the fourth pass, and the route
stood about four iterations behind the fourth pass's. From 14:51 to 15:18 a second copy of the
same route ran beside it in the same build folder, started by a waiting script whose pattern also
matched the global route's line in the run log, so iterations 15 and 16 took longer than the
route alone would have. The second copy
was stopped before it saved anything. Why the route converged more slowly than the fourth pass's
was not studied. This pass has the gate clones with their 1,525 delay buffers, 5,547 hold cells
against 4,306 and 3,173 flops a size larger, and its global route's overflow was much the same.

Slew on the global router's wires
=================================

Both passes' global-route databases were timed in one session each on placement estimates and
then on the router's wires, at SS and FF with ``scan_en`` and ``test_mode`` held low, as in
sign-off's functional mode:

.. list-table::
   :header-rows: 1

   * - pins over the slew limit
     - fourth pass
     - fifth pass
   * - placement estimates
     - 21
     - 204
   * - global-route wires
     - 1,830
     - 270
   * - extracted route, sign-off
     - 3,978
     - not routed

The new repair after the tree took the misses on the router's wires from 1,830 to 270. Of the
270, 206 were the test-enable pins of clock gates at up to 2.2 ns, all on one net:

.. code-block:: text

   gate_clone_187/SE                     320.00 2205.89 -1885.89 (VIOLATED)
   u_fetch.u_beat_gate.u_gate/SE         320.00 2182.21 -1862.21 (VIOLATED)
   g_lane[1].u_lane.u_clock_gate.u_gate/SE  320.00 2146.03 -1826.03 (VIOLATED)

   net3396 loads=204 driver=load_slew3412 BUFx12f_ASAP7_75t_R

The clock-tree stage connects every clone's test enable to its gate's, a net of ``test_mode``
that the stitch stage had buffered for the 41 gates alone. Functional mode holds ``test_mode`` at
0 by case analysis, so the repair after the tree did not see the net, though sign-off checks its
slew. The other 64 pins were within 25% of the limit, apart from two loads of the same net at
0.9 ns. The route was stopped, since sign-off's electrical check could not pass on it.

``flow/repair.tcl`` now lifts the case on ``test_mode`` while ``repair_design`` runs, and
``flow/groute.tcl`` reports the slew and capacitance misses on the router's wires, so that a
detailed route starts only when they are few.

Second repair and global route
==============================

The repair and the global route ran again from the same clock-tree database at commit fb64d3f, on
4 threads. The slew repair found 131 nets against 128 and added 240 buffers against 232. The hold
repair added the same 5,547 cells.

.. code-block:: text

   repair: slow setup -0.013 ns, hold 0.017 ns
   repair: fast setup 0.159 ns, hold 0.010 ns
   groute: slow setup 0.001 ns, hold -0.010 ns
   groute: fast setup 0.189 ns, hold -0.057 ns
   groute: 54 slew and 0 capacitance misses
   inner corner  M2  87%/100%/0 M3  77%/100%/0 M4  87%/100%/0 M5  70%/100%/0 M6  80%/100%/0 M7  47%/100%/0

The global route ended with a total overflow of 4, one on each of M2, M4, M5 and M6, none of it in
the inner corner. The worst slew misses on its wires are a hold delay cell and the skid-register
input of the node-write unit that it drives:

.. code-block:: text

   u_node_write.skid_data[112]$_DFF_P_/D  320.00  489.75 -169.75 (VIOLATED)
   hold5006/Y                            320.00  486.94 -166.94 (VIOLATED)
   _100220_/A                            320.00  410.08  -90.08 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure at global route
     - fourth pass
     - fifth pass, fb64d3f
   * - setup at SS (ns)
     - -0.051
     - +0.001
   * - hold at SS and FF (ns)
     - -0.022 and -0.076
     - -0.010 and -0.057
   * - pins over the slew limit on the router's wires
     - 1,830
     - 54
   * - overflow
     - 4 GCells
     - 4

The fourth pass's misses on these wires grew from 1,830 to 3,978 at sign-off. At that ratio this
pass would have about 120 after its route, which would still fail the electrical check.

Detailed route from the second global route
===========================================

The detailed route ran from the second global route at commit fb64d3f on 14 threads, with
``ROUTE_ITERATIONS=35``, from 16:40 to 20:49. It ended after iteration 35 with one violation:

.. list-table::
   :header-rows: 1

   * - iteration
     - fourth pass
     - first route, 7463143
     - second route, fb64d3f
   * - 0
     - 69,471
     - 73,073
     - 73,141
   * - 3
     - 7,833
     - 10,582
     - 10,350
   * - 8
     - 1,073
     - 1,768
     - 1,868
   * - 12
     - 211
     - 478
     - 486
   * - 16
     - 47
     - 215
     - 120
   * - 22
     - not read
     - stopped
     - 16
   * - 35
     - 4, after iteration 34
     - stopped
     - 1

.. code-block:: text

   [INFO DRT-0267] cpu time = 30:34:35, elapsed time = 03:58:21, memory = 28483.35 (MB), peak = 31828.88 (MB)
   violation type: Short
           srcs: net:g_bank\[4\].u_bank.write_data\[204\] net:VDD
           bbox = (179.2800, 99.0730) - (179.2980, 99.1070) on Layer M3

The last short lies on the grid's via stack at x 179.3 um, where the fourth pass had three of its
four. Iterations 12 to 15 took 10 to 12 minutes each with about two of the 14 threads busy, so a
few large workers set the pace of the late iterations. The stubborn-tile iterations from 22 on
took the memory from 16 to 31.8 GB.

Extracted timing
================

The ECO stage ran without its repair round and timed the extracted route, in the flow's
two-corner session:

.. code-block:: text

   eco: slow setup -0.001 ns, hold -0.033 ns
   eco: fast setup 0.185 ns, hold -0.060 ns
   eco: 231 slew and 1 capacitance misses
   eco: after the round: slow port registers from -31.6 to 57.2 ps of the mean, 3 of 1114 beyond 30 ps

The slew misses are the same nets as on the router's wires, and worse. At the 51 pins that both
lists hold, the extracted slew was a median of 1.17 times that on the router's wires and at most
1.39 times, for example ``hold5006/Y`` at 487 ps on the router's wires and 600 ps extracted. The
other 180 pins lay under the limit on the router's wires. Hold moved from -0.010 to -0.033 ns at
SS and from -0.057 to -0.060 ns at FF. These figures led to the repair on the router's wires
(record Repair on the global router's wires), whose slew limit is 30% under the library's.

Sign-off
========

``make signoff NUM_CORES=14 SIGNOFF_JOBS=14 ECO_REPAIR=0`` ran on the routed database in the same
build folder, from 20:49 to 21:31:

.. code-block:: text

   SIGNOFF FAIL art_top (not signed off): 21 passed; failed: clocks; open: mutants, routing, lvs, slack, electrical
   fail pending/port_skew* | nothing fails under the pending row art_top:clocks:port_skew*: remove the row
   fail shorts | 1 shorts: VDD to g_bank[4].u_bank.write_data[204] on M3 at 179.289 99.090 um
   fail setup/func/SS | -0.001414 ns (at least 0), u_scheduler.new_fifo_read[0]$_SDFF_PP0_/QN to u_ctx_store.g_macro[2].u_sram.u_macro/raddr_in[0]
   fail hold/func/FF | -0.0599 ns (at least 0), g_bank[5].u_bank.lane_row[11]$_DFF_P_/QN to g_bank[6].u_bank.after_last[20]$_SDFF_PP0_/SI; 596 of 46396 endpoints miss
   fail slew/func/SS | 231 pins over; worst u_node_write.skid_data[112]$_DFF_P_/D 0.6058 ns (at most 0.32)

The clocks check failed only because its pending row had nothing left to cover. Port skew passed
at every corner, and the row is removed. Which change of this pass brought the late chain-end
register back within the limit was not studied. DRC passed.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - fourth pass, release 1.0
     - fifth pass, fb64d3f
   * - router violations after the route
     - 4
     - 1
   * - LVS shorts
     - 2
     - 1
   * - setup at SS (ns)
     - -0.024
     - -0.001
   * - hold at SS, TT and FF (ns)
     - -0.035, -0.049, -0.073
     - -0.032, -0.041, -0.060
   * - hold endpoints missed at FF
     - 70
     - 596
   * - pins over the slew limit at SS
     - 3,978
     - 231
   * - pins over the capacitance limit
     - 1
     - 1
   * - port registers over the skew limit
     - 1
     - 0
   * - cell area (um2)
     - 14,402.8
     - 15,103.4

The routed layout, drawn by ``scripts/layout_picture.py`` from the final database with each
unit's cells in its own colour:

.. image:: art_top_fifth.png
   :width: 600

Mutants stay at 25 of 30, under their own row. The build is not a release, and
``runs/signoff.csv`` still holds the release run's figures.

Not run or unchecked
====================

* Why the late iterations keep so few threads busy was not studied. The workers that run longest
  were not identified.
* Equivalence was not checked on the new repaired database. The stronger flops and the tie cells
  change no function, and the gate-clone trial's repaired database passed.
* This route carries no repair on the router's wires. That repair came after it.
