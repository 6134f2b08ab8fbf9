=======================================
Threshold swaps and the buffer round
=======================================

After the fifth pass, hold at FF, slew at SS and one setup endpoint were still missed on the
routed database, and the ECO stage's repair round did not converge on this block (record ECO
round on the fourth pass's route). This record tests two repairs on the fifth pass's routed
database (commit fb64d3f), one that needs no new route and one that routes a few nets again.
Every timing figure rests on the abstract SRAM models and is an estimate.

Threshold swaps
===============

The kit's R, L and SL flavours of a cell have the same layout but for the threshold implant
layers. Their LEF views differ only in the names of those layers, so a swap changes no wire and
the extracted parasitics stay valid. ``flow/eco.tcl`` now swaps cells in rounds before anything
else:

* the driver of a pin over the slew or capacitance limit takes the next faster flavour,
* every cell of a path within 5 ps of a setup miss at SS takes the next faster flavour,
* every cell of a path within 10 ps of a hold miss at FF takes the next slower flavour, where the
  setup slack through it exceeds 30 ps and the slew at its loads stays under 80% of the limit.

Clock cells, clock gates and memories keep their flavour, and a driver made faster for slew is
not made slower again. The rounds end when a round swaps nothing, or after four.

The stage ran at commit 0ea4f35 on the fifth pass's routed database in a scratch folder, without a
round, on one thread. Its own session times SS and FF with the scan enable free for the swaps and
held low for the figures:

.. code-block:: text

   eco: slow setup -0.001 ns, hold -0.033 ns
   eco: fast setup 0.185 ns, hold -0.060 ns
   eco: 231 slew and 1 capacitance misses
   ...
   eco: slow setup 0.009 ns, hold -0.033 ns
   eco: fast setup 0.185 ns, hold -0.048 ns
   eco: 65 slew and 1 capacitance misses

.. list-table::
   :header-rows: 1

   * - figure, ECO stage's session
     - route
     - after the swaps
   * - setup at SS (ns)
     - -0.001
     - +0.009
   * - hold at FF (ns)
     - -0.060
     - -0.048
   * - hold endpoints within 10 ps at FF, scan enable free
     - 996
     - 396
   * - slew misses at SS
     - 231
     - 65
   * - capacitance misses
     - 1
     - 1
   * - cells made faster / slower
     - 
     - 185 / 1,216

The swaps took 27 minutes. Hold at FF
needs more than the swaps can give: the worst path runs from
``g_bank[5].u_bank.lane_row[11]`` through the delay cell ``hold4510``, already an RVT cell, to a
scan input, and the launch register alone can slow down. The capacitance miss is at ``hold5006``,
an HB4xp67 driving 25.6 fF against 23.04 fF, the same limit in every flavour.

While the swaps ran, ``worst_slack`` read -1.562, -1.469 and -0.718 ns after the first three rounds
and +0.009 ns after the fourth, though no round after the second found a path within 5 ps of a
setup miss and the fourth swapped nothing. The value did not follow ``replace_cell``, so the stage takes its lists from path enumeration and gives its figures after the
rounds.

Buffer round
============

The 65 slew misses left by the swaps lie on 25 nets. The stage with ``ECO_REPAIR=1`` gives each a
BUFx4 at its driver that takes over the loads, routes those nets and the net at the route's one
marker again, extracts, and swaps once more. It ran with the ``flow/eco.tcl`` of commit 23a3ab7
on four threads:

.. code-block:: text

   eco: 25 nets over the slew or capacitance limit after the swaps
   eco: the round added 25 BUFx4_ASAP7_75t_R, 2.55 um2
   eco: 51 nets routed again
   [ERROR DRT-1231] Pin g_lane\[0\].u_lane.slot_valid\[6\]$_SDFF_PP0_/SE does not have access point
   eco: DRT-1231 on net scan_enable_0_355, whose wires are destroyed

The detailed route stopped on a pin of a net that the round had not touched, as in both earlier
rounds, and the retry began again with pin access, 32 minutes on four threads. Its violations
then went 1,873, 635, 585, 440, and stood at 427 from iteration 13 to the bound of 24:

.. code-block:: text

   243 Short   129 Lef58EolKeepOut   23 Metal Spacing   13 Lef58SpacingEndOfLine
   13 Lef58CutSpacingTable   6 Cut Short

   net:eco_wire_net_9 54   net:eco_wire_net_12 48   net:eco_wire_net_22 42   net:eco_wire_net_1 37

Nearly every marker names one of the round's new nets, which run from the buffers at the drivers
to loads up to 100 um away through the crowded region. The incremental global route ended with
congestion, and the detailed router's repair iterations did not take the crossing nets up. On the
round's extraction the stage counted 32 slew misses and no capacitance miss, against 65 and 1, but
the route is not usable. The default of ``ECO_REPAIR`` is now 0, so that ``make signoff`` runs the
swaps alone, and the buffer round stays available for a route with room.

Sign-off of the swaps
=====================

The stage without a round (``ECO_REPAIR=0``, the new default) and the stages after it ran at
commit 23a3ab7 on the fifth pass's routed database, and ``signoff run --record`` ran on the result
with 14 jobs, beside the views and the project's own checks. Sign-off read the same figures as the
stage's session:

.. code-block:: text

   SIGNOFF OPEN art_top (not signed off): 22 passed; open: mutants, routing, lvs, slack, electrical
   fail hold/func/FF | -0.048361 ns (at least 0), g_bank[5].u_bank.lane_row[11]$_DFF_P_/QN to
        g_bank[6].u_bank.after_last[20]$_SDFF_PP0_/SI; 157 of 46396 endpoints miss
   fail slew/func/SS | 65 pins over; worst _099845_/A 0.5056 ns (at most 0.32)
   vt_share: pass 9973 of 87685 standard cells are SLVT, 11.37% against at most 35%

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - fifth pass, fb64d3f
     - with the swaps, 23a3ab7
   * - setup at SS (ns)
     - -0.001, 1 endpoint
     - +0.009
   * - hold at SS (ns)
     - -0.032, 59 endpoints
     - -0.033, 58 endpoints
   * - hold at TT (ns)
     - -0.041, 53 endpoints
     - -0.040, 4 endpoints
   * - hold at FF (ns)
     - -0.060, 596 endpoints
     - -0.048, 157 endpoints
   * - slew misses at SS, TT, FF
     - 231, 32, 26
     - 65, 26, 25
   * - capacitance misses
     - 1
     - 1
   * - checks passed
     - 21
     - 22

Clocks passed, as in the fifth pass once its empty pending row had gone. Routing and LVS keep the
route's one short. The slack and electrical rows of ``signoff/pending`` now carry these figures.

What was not checked
====================

The swaps were not tried on a route from the new global-route stage, whose route did not finish
(record Sixth pass). The worst SS hold path starts at the port ``scan_in[7]``, and the swaps left it
as it was. Whether sign-off's figures repeat at another thread count was not checked.
