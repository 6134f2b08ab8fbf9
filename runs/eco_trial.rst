========================================
ECO round on the fourth pass's route
========================================

The trial ran the ECO stage's repair round on the fourth pass's routed database, in a scratch
session on 6 threads, to see whether the round's own detailed route can finish once the round
changes few nets. The session was ``flow/eco.tcl`` of commit 8f2359b with two edits. It left out
``repair_design``, whose 3,663 buffers had made the round of the fourth pass route 7,111 nets, and
it gave each load of a tie cell a tie cell of its own. It read the route's SPEF, so the figures
before the round are sign-off's. No database of the trial is kept in the flow. Every timing
figure rests on the abstract SRAM models and is an estimate.

Round
=====

.. code-block:: text

   eco: slow setup -0.024 ns, hold -0.036 ns
   eco: fast setup 0.185 ns, hold -0.073 ns
   eco: 3978 slew and 1 capacitance misses
   eco: 20 ports given a buffer: axi_arid[3], axi_arid[4], axi_arid[5], axi_arready, ...
   eco: balance round 3, 1 buffers, 3 raised: slow port registers from -25.8 to 28.3 ps of the mean, 0 of 1115 beyond 30 ps
   eco: 299 tie cells added
   eco: hold repair added 304 HB4xp67_ASAP7_75t_R, 31.03 um2
   eco: 940 nets routed again

Setup repair resized 5 cells. The incremental global route rerouted 920 nets.

Detailed route
==============

The router stopped at 90% of its first iteration on the same pin as in the fourth pass's round,
which the round had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin g_bank\[2\].u_bank.write_line\[100\]$_DFF_P_/D does not have access point
   eco: DRT-1231 on net net2248, whose wires are destroyed

The net is the flop's data input, driven by a wire buffer 37 um away. With its wires destroyed,
the second attempt passed that point. Its violations by iteration:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
   * - 0
     - 10,602
   * - 1
     - 5,209
   * - 2
     - 4,992
   * - 3
     - 4,519
   * - 6
     - 4,342
   * - 23
     - 4,328

The count stood near 4,330 from iteration 5 to the bound of 24. The markers are shorts (2,085),
end-of-line keep-outs (1,417), metal and cut spacing. They lie over the whole block, with the most
in the southwest of the west arm (885 in the 50 um square at x 50, y 0), round x 100 to 150, y 100
to 150 (840), and in the inner corner (1,055). 964 of them name a net of the new tie cells. The
likely cause is that the changed nets found no room among the wires of the nets that the round
kept, which the incremental route does not take up. That was not checked further. The second
attempt took 1 h 47 min, part of it at low priority beside the fifth pass's route.

After the round, on a new extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - routed database
     - after the round
   * - setup at SS (ns)
     - -0.024
     - -0.147
   * - hold at SS and FF (ns)
     - -0.036 and -0.073
     - -0.042 and -0.068
   * - pins over the slew limit
     - 3,978
     - 4,053
   * - port registers beyond 30 ps at SS
     - 4
     - 1, at +174.1 ps
   * - router violations
     - 4
     - 4,328

Conclusion
==========

On this block's route even a round of some 300 cells leaves thousands of violations that the
router's later iterations do not clear, so the last repairs cannot wait for the ECO stage. The
round stays in the flow for a route whose changes are few, and the repairs move ahead of the
route (record Fifth pass). The register at +174.1 ps is the last flop of scan chain 0, which moving
to its leaf buffer's input did not bring back.

Not run
=======

* The trial did not try destroying the wires of the nets beside the changed ones, or of every net,
  before the round's route.
* ``repair_design`` was left out, so the trial says nothing of the slew repair in the round.
