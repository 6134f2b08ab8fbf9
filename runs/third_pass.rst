============
Third pass
============

The third pass took the corner and grid changes of the congestion trials (record Congestion at
the inner corner, trial G) through a bounded detailed route, the ECO stage with its new
extraction, the final stage and the GDS, and then through parts of ``signoff run``. It ran in the
trial's build folder, whose stages up to the global route were made from the same files as
commit 495e55d, and its post-route stages at commit 163dba3. The route ran on 14 threads with
``ROUTE_ITERATIONS=3``, since a whole route could not end within the time at hand. Every timing,
power and drop figure rests on the abstract SRAM models and is an estimate.

The final layout, drawn by ``scripts/layout_picture.py``, with each unit's cells in its own
colour:

.. image:: art_top_third.png
   :alt: final layout of the third pass

Detailed route
==============

The router's violations fell much faster than in the first pass, which had the six-column grid
stacks and the operand registers at the corner station.

.. list-table::
   :header-rows: 1

   * - iteration
     - first pass
     - third pass
   * - 0
     - 123,273
     - 79,948
   * - 1
     - 74,749
     - 38,647
   * - 2
     - 74,395
     - 36,820
   * - 3
     - 41,154
     - 13,467
   * - 5
     - 27,827
     - not run

Iteration 0 took 26 minutes on 14 threads, against 37 minutes on 10 in the first pass, and pin
access 10 minutes. The leftover markers still gather in the inner corner, x 120 to 220 um and
y 80 to 140 um, with 1,850 and 1,675 in the two 20 um squares at x 120 to 160 um, y 80 to 100 um,
west of bank 4. Elsewhere fewer than 300 lie in any such square.

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   1321     92   1613     25    672     14    119      5     91      0      4
   eolKeepOut           0   2283      0   1191      0   1749      0    423      0     82      0     14

ECO stage
=========

The ECO stage now extracts in a session of its own and reads the SPEF at each corner, so its
slack equals sign-off's. On the first pass's route it read -0.189 ns setup at SS and -0.069 ns
hold at FF, sign-off's own figures, where it had read +0.054 ns before. The route still had
violations, so no repair round ran, and the routed database passed on unchanged with its
router patches.

.. code-block:: text

   eco: slow setup -0.192 ns, hold -0.017 ns
   eco: fast setup 0.185 ns, hold -0.033 ns
   eco: 4565 slew and 6 capacitance misses
   eco: the route has 13467 violations
   eco: no repair round while the route has violations

Against the first pass, hold at FF improved from -0.069 to -0.033 ns with the chain order by
clock leaf, and flop outputs over the capacitance limit fell from 39 to 6 with the operand
registers at their loads. The worst setup path now runs from a bank's lane register to the
north row station's clock gate in lane 2 (``u_ret_xbar.g_lane[2].g_row[0].u_row_gate``).

Sign-off
========

The sign-off checks ran as separate runs with ``--only`` beside one another on the final
layout. Timing equals the ECO stage's to the picosecond.

.. code-block:: text

   fail setup/func/SS: -0.19165 ns, g_bank[0].u_bank.out_lane[2]$_SDFF_PP0_/QN to
        u_ret_xbar.g_lane[2].g_row[0].u_row_gate.u_gate/ENA; 131 of 46090 endpoints miss, by 3.268 ns in all
   fail hold/func/FF: -0.032584 ns, u_scheduler.stage_context[63]$_DFFE_PP_/QN to
        g_lane[2].u_lane.request_slot[63]$_DFF_P_/D; 946 of 46085 endpoints miss
   fail capacitance/func/SS: 5 pins over; worst g_bank[1].u_bank.out_data[76]$_DFF_P_/QN 49.43 fF

.. list-table::
   :header-rows: 1

   * - check
     - first pass
     - third pass
   * - setup, functional, SS
     - -0.189 ns, 141 endpoints
     - -0.192 ns, 131 endpoints
   * - hold, SS, TT and FF
     - -0.047, -0.058 and -0.069 ns
     - -0.018, -0.023 and -0.033 ns
   * - hold endpoints missing at FF
     - 1,979
     - 946
   * - slew, pins over at SS
     - 5,225
     - 4,565
   * - capacitance, flop outputs over at SS
     - 37
     - 5
   * - shift-mode outputs through the reset bypass
     - six miss, -0.566 ns worst
     - all meet
   * - LVS shorts
     - 388
     - 680
   * - database shapes missing from the GDS
     - 23 on M2
     - none
   * - grid check
     - pass
     - pass
   * - routing check, router markers
     - 89,469
     - 13,149

The LVS shorts rose with the router's patches, which the layout now keeps, on a route that
still has 13,467 violations. VDD and VSS remain among the shorted nets.

The final netlist is not the synthesized one. The power check's activity run failed with wrong
lookup results from cycle 2,982, so power and the static drop were not judged on the new grid.
The gate-level check then failed every run on the final netlist and passed every run on the
synthesized one, and the same bench passed all 24 runs on the first pass's files. The
equivalence check names the registers whose next states differ.

.. code-block:: text

   fail registers: 16 of 21783 registers' next states differ from the synthesised netlist:
        g_lane[2].u_lane.decode[222], g_lane[2].u_lane.decode[223], g_lane[2].u_lane.decode[224],
        g_lane[2].u_lane.decode[229], g_lane[2].u_lane.decode[230] and 11 more

The other eleven are lane 2's ``decode`` bits 231 to 234, 288, 289 and 291, and the intake's
``dispatch_enable[2:0]`` and ``ready_q``. The equivalence check run on each stage's database with ``-D odb=`` finds where the logic
broke. The placed database, with the operand registers moved and repaired, and the stitched one
pass. The clock-tree stage's database fails with the same 16 registers, and so do the later
ones. That stage builds the trees and then orders the scan chains by clock leaf
(``flow/chain_order.tcl``), which reconnects scan inputs and removes the buffers left without
loads. The first pass, whose stage had no chain order, was equivalent. Which step of the stage
breaks the logic has not been found.

.. list-table::
   :header-rows: 1

   * - database
     - equivalence with the synthesized netlist
   * - ``3_place.odb``
     - pass
   * - ``3_2_stitch.odb``
     - pass
   * - ``4_1_cts.odb``
     - 16 registers differ
   * - ``4_2_repair.odb``
     - 16 registers differ
   * - ``final.odb``
     - 16 registers differ

.. code-block:: text

   BENCH FAIL tag 8 key 5a4e4f988d73fce671c2ceed6529ade4: result status 1 value 0000000000,
     expected status 0 value 2181c7d434 (at 3317000 ps, cycle 2982)

Not run or unchecked
====================

* The route stopped at iteration 3 with 13,467 violations, so routing, DRC and LVS cannot pass,
  and no ECO repair ran.
* Mutants, function, equivalence and structure checks were not rerun on this layout; the RTL
  and the constraints of the functional mode are those of the first pass.
* ``signoff run --record`` was not run, since no whole sign-off run was made.
* The DRC check was still running when this record was written, and its figures are not
  given. The routing check took 1,824 s, against 3,908 s in the first pass.
* ``scripts/check_gds_shapes.py`` failed on this GDS with 74,242 M2 and 25,329 M3 shapes that it
  did not find in the database. They are the router's patches, which the check's path iterator
  does not read, so the check itself needs the fix.
