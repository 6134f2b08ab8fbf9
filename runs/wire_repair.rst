=====================================
Repair on the global router's wires
=====================================

The fifth pass's second global route (commit fb64d3f) met setup at SS but missed hold at 348
endpoints, though the repair after the tree had met hold on placement estimates with 15 ps to
spare. This record finds the cause in the clock tree's wires and tests a repair that times the
router's wires before the detailed route. Every session here was a scratch session on one thread
beside the fifth pass's detailed route, on that pass's saved global route. Every timing figure
rests on the abstract SRAM models and is an estimate.

Cause
=====

One session timed the global-route database on placement estimates and then on the router's
wires, at SS and FF with ``scan_en`` free, and compared the hold slack of the 24,774 endpoints
within 30 ps of a miss on the router's wires:

.. code-block:: text

   estimate minus router's wires, all 24,774        median -0.4 ps, 90% 4.1 ps, 99% 56.4 ps
   estimate minus router's wires, the 345 misses     min 14.0, median 39.7, 90% 70.3, max 88.0 ps
   misses by unit and pin   u_ret_xbar D 165, u_fetch D 67, g_bank[1] D 32, others 81

The gap lies in a tail, not in the wire model as a whole. A second session read the clock
arrival at the 21,803 register clock pins both ways. On the router's wires the clock came a median
of 8.5 ps later at FF, 53.4 ps later at the 99th percentile and 81.6 ps at most, and at the
failing endpoints a median of 47.5 ps later. A late capture clock takes the same amount from the
hold slack.

A walk up the tree from each buffer showed where the delay appears. Three nets add most of it:

.. list-table::
   :header-rows: 1

   * - net
     - loads
     - box (um)
     - added at FF on the router's wires (ps)
   * - ``clknet_6_42_0_clk_regs``
     - 9
     - 102 x 20
     - 45.6
   * - ``clknet_3_6_0_clk``
     - 10
     - 110 x 28
     - 44.1
   * - ``clknet_6_43_0_clk_regs``
     - 10
     - 103 x 18
     - 37.3

``clknet_6_42_0_clk_regs`` is driven from x 213.5, y 106.4 um, the inner corner, and its leaf
buffers lie from x 222 to 315 um along y 87 to 94 um. Its guides run 254 um, on M4 (26), M5
(117), M6 (86) and M7 (25), about twice the half-perimeter. The placement estimate takes the
Steiner length on M5, so it misses the detour round the corner's congestion.

The route does not hold still either. A trial gave each register a hold margin equal to its gap,
repaired hold on placement estimates (1,066 delay cells) and routed the whole block again. The
leaf arrivals then moved by up to 32 ps at FF and 43 ps at SS against the first route, and 826
endpoints missed hold, the worst by 0.037 ns at SS. A repair before the global route cannot aim at
wires that the next global route will draw differently.

Repair
======

The repair therefore times the router's wires and leaves the routes in place. ``repair_timing``
on the router's wires reroutes each change as it goes, and at 20 ps of margin it had not passed
its first endpoint after 20 minutes. ``flow/groute.tcl`` now makes the changes itself in rounds:

* each endpoint within 15 ps of a hold miss at SS or FF gets delay cells at its pin, sized from
  the slack, unless its setup slack at SS is less than three times the delay plus 20 ps;
* each driver whose load sees more than 70% of the library's slew limit of 320 ps gets the next
  drive of its kind, or two steps when far over;
* a flop, delay cell or memory in that place gets a BUFx4 at its output pin, and the far loads of
  a driver that was already made stronger get a BUFx4 halfway to them;
* the incremental router then routes the changed nets alone, so the clock nets keep their routes.

Nets of the clock tree, clock-gate drivers and output ports are left alone. Up to six rounds run, and the
stage saves the database after the last.

These bullets describe the stage at commit 85ff6b1. Its first version, commit f1c5694, set the
slew limit at 80% of the library's, gave one drive step a round, ran four rounds and buffered no
far loads. That version ran on the fifth pass's saved global route, in a session that was
``flow/groute.tcl`` without its first global route:

.. code-block:: text

   groute: route: slow setup 0.001 ns, hold -0.010 ns
   groute: route: fast setup 0.189 ns, hold -0.057 ns
   groute: route: 348 hold endpoints, 54 slew and 0 capacitance misses
   groute: round 1: 1533 hold endpoints, 0 kept for setup, 237 drivers resized, 40 nets buffered
   groute: round 1: fast setup 0.189 ns, hold -0.007 ns
   groute: round 4: slow setup 0.001 ns, hold 0.018 ns
   groute: round 4: fast setup 0.189 ns, hold 0.015 ns
   groute: round 4: 0 hold endpoints, 0 slew and 0 capacitance misses
   groute: 1665 delay cells, 107 buffers and 267 drivers resized on the router's wires

.. list-table::
   :header-rows: 1

   * - on the router's wires
     - fifth pass, fb64d3f
     - after the repair, f1c5694
   * - setup at SS and FF (ns)
     - +0.001 and +0.189
     - +0.001 and +0.189
   * - hold at SS and FF (ns)
     - -0.010 and -0.057
     - +0.018 and +0.015
   * - hold endpoints missed
     - 348
     - 0
   * - pins over the slew limit
     - 54
     - 0
   * - delay cells added
     - 5,547 after the tree
     - 1,665 more, 108.7 um2

The delay cells are 1,151 HB1xp67, 281 HB2xp67, 182 HB3xp67 and 51 HB4xp67. Every net of the saved
database has guides.

The stage in the flow
=====================

The figures above come from a session that loaded the saved route. In the stage itself the first
global route stays in the router's memory, and there the incremental routes of the changed nets
came out longer, so the slew misses did not clear. The stage ran from the fifth pass's repaired
clock-tree database, on one thread, at each commit of the repair:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - rounds
     - hold at SS and FF (ns)
     - slew misses after the last round
   * - f1c5694
     - first version, slew limit 80% of the library's
     - 4
     - +0.016 and +0.009
     - 15
   * - cacf826
     - two drive steps far over the limit, six rounds
     - 6
     - +0.018 and +0.015
     - 27
   * - 85ff6b1
     - far loads buffered halfway, slew limit 70% of the library's
     - 6
     - +0.018 and +0.015
     - 13, and 1 capacitance miss

At cacf826 one driver, ``_099843_``, went from BUFx2 to BUFx16f over five rounds while its far
loads stayed over the limit, up to 523 ps, since each round routed its net again and the wire's
own delay remained. From commit 8795005 the far loads of a net whose driver was already made
stronger get a buffer halfway to them. The fifth pass's extracted slew then showed that 20% of
margin is too little (record Fifth pass), and commit 85ff6b1 sets the limit 30% under the
library's. The run at 8795005 was stopped for that change before its first round ended.

The stage at 85ff6b1 ran from 20:55 to 21:32, its first global route taking 14 minutes:

.. code-block:: text

   groute: round 1: 1533 hold endpoints, 0 kept for setup, 771 drivers resized, 119 nets buffered
   groute: round 3: 0 hold endpoints, 17 slew and 1 capacitance misses
   groute: round 6: slow setup 0.001 ns, hold 0.018 ns
   groute: round 6: fast setup 0.189 ns, hold 0.015 ns
   groute: round 6: 0 hold endpoints, 13 slew and 1 capacitance misses
   groute: 1809 delay cells, 462 buffers and 919 drivers resized on the router's wires

   wire_hold_894/Y                       320.00  696.69 -376.69 (VIOLATED)
   wire_hold_561/A                       320.00  387.64  -67.64 (VIOLATED)
   _068640_/Y                            320.00  380.93  -60.93 (VIOLATED)

Hold is met with its margin at both corners, and setup is unchanged. Eight of the 13 slew misses
are at the repair's own delay cells or at their loads, so a delay cell that legalisation moves
away from its pin, or whose net the router takes round the corner, is the next thing to mend.
This database, in ``/var/cache/hustlewalk-art/pass6``, is the start of the next detailed route.

Not run or unchecked
====================

* No detailed route has run from the repaired database, so the repair's effect on the route's
  convergence and on the extracted figures is not known.
* The router's usage after the incremental rounds was not read, since the incremental router
  prints no overflow table.
* The hold margin of 15 ps is judged from the fourth pass, whose hold moved by up to 13 ps from the
  global route to sign-off, and the slew margin of 30% from the fifth pass's 51 pins. Neither has
  been checked on a route of a repaired database.
* The cause, the long tree nets through the inner corner, is not removed. A tree that puts a
  buffer at the far end of such a net, or clock routes of their own, were not tried.
* Equivalence was not checked on the repaired database. The changes add buffers and delay cells
  and resize drivers, and change no function.
