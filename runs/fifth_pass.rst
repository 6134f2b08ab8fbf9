===========
Fifth pass
===========

The fifth pass carries the gate clones (record Gate clones) and a new repair after the clock tree
towards a detailed route. Its clock-tree database is the gate-clone trial's, whose clock-tree
script is the same as at commit 7463143. The repair and the global route ran from a clean clone
of 7463143 on 4 threads and the detailed route on 14, with ``ROUTE_ITERATIONS=35``. The route was
stopped in iteration 17, when the slew on the global router's wires showed a fault of
the gate clones, and the repair and the global route ran again at commit fb64d3f. Every timing
figure rests on the abstract SRAM models and is an estimate.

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

Not run or unchecked
====================

* The detailed route from the second global route has not run, so nothing here has been checked
  by extraction or sign-off, and the route's slower convergence with the gate clones is not yet
  understood.
* Equivalence was not checked on the new repaired database. The stronger flops and the tie cells
  change no function, and the gate-clone trial's repaired database passed.
* The hold misses that remain on the router's wires have no repair before the detailed route.
