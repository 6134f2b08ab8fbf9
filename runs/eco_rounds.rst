=======================================================
Slew drivers, memory-pin hold and the via-stack short
=======================================================

After the delay cells of the ECO stage, the fifth pass's routed database still had 65 pins over
the slew limit at SS on 25 nets, 44 memory data inputs that missed hold at FF, 3 register inputs
that missed hold at SS, and the one short at a via stack of the grid (record Delay cells in the
ECO stage). This record adds a repair for each to the stage's round at commit d5d998f and runs it
on the same route. That run's database was lost before sign-off, so its figures are the stage's
own. A later run at commit 9d2eb01 also sized the clock driver, and its first round's database was
signed off. Every timing figure rests on the abstract SRAM models and is an estimate.

Causes
======

Scratch sessions on the database of the delay-cell sign-off (commit fd26f9b), with its SPEF at
both corners, read the following.

The 44 memory pins are ``wd_in`` pins of bank 2. Each is driven by an INVx1 of the RVT flavour
that has one load and stands in the rows 14 to 48 um from its pin. The setup slack at SS through
each inverter is 738 to 774 ps, so a delay cell at the inverter's input is free to take the hold
margin, and it stands in the rows by its inverter, not across the channel under the placement
blockage.

The three ``out_data`` inputs of bank 1 read +4.4, +8.4 and +6.4 ps of hold at SS before the
round and -16.1, -11.3 and -2.4 ps after it. Their capture clock did not move. The memory output
nets got shorter:

.. code-block:: text

   before  20.9140   16.0086  196.2000  616.7678 v g_bank[1].u_bank.u_low.u_macro/rd_out[63]
                     21.3448   29.1672  645.9351 v g_bank[1].u_bank.out_data[63]$_DFF_P_/D
   after                        8.7550  625.5083 v g_bank[1].u_bank.out_data[63]$_DFF_P_/D

The round did not change these nets, so the router took them up in its search and repair and
routed them shorter. No margin set before a route can foresee
that, so the stage now runs a second round when the first one's route leaves hold endpoints
within the margin.

The 25 nets over the slew limit fall into three kinds: logic drivers too small for their load
(AO221x1, INVx1, NOR2x1, BUFx2), registers and delay cells driving nets of 65 to 136 um, and three
nets whose wire alone is too long for any size. The kit's sizes of one cell share the pin names,
and the extracted parasitics of a net stay attached while only its driver changes, so the stage
can try each size and read the slew at once.

The short joins ``g_bank[4].u_bank.write_data[204]`` to a VDD via stack at x = 179.289 um. Both
pins of that net's first branch, the Y pin of the inverter ``_070191_`` and the D pin of
``g_bank[4].u_bank.write_line[204]``, lie under the stack column, whose M3 pads stand 0.54 um
apart. The row holds no free gap of the inverter's width within 4.3 um, nor do the two rows on
either side, so moving the inverter alone leaves it where it was, as the legalizer did in a first
attempt.

The round
=========

With ``ECO_REPAIR=1``, ``flow/eco.tcl`` now does the following in its round:

#. A logic driver of a net over the slew or capacitance limit takes the smallest larger size of
   its cell that brings every pin of the net under 90% of the limit. Where no size does, the
   loads beyond half the net's reach get a BUFx6f at their centre. A register or a delay cell
   gets a BUFx6f at its output, which keeps the register's clock net as routed.
#. Delay cells go to the hold endpoints as before. A memory pin takes its cell at the input of
   its driver where that is a logic cell of one input with one load.
#. The smallest cell of a net that the route shorted to a supply, with a pin within 0.3 um of the
   marker's column, moves to the nearest place in its row or two rows on either side where only
   fillers stand and its pin is 0.35 um or more from the column. Where there is none, it swaps
   places with the nearest cell of the same width, none of whose nets has a pin under the column.
#. The changed cells are legalized, the changed nets routed again, and the database extracted,
   as before. When hold endpoints remain within 4 ps at SS or FF, a second round puts delay cells
   at them and routes again. A net on which the first round's route stopped is routed afresh in
   the second.

The run
=======

``make eco NUM_CORES=14`` ran at commit d5d998f on the fifth pass's routed database, in a run
folder of its own. An earlier run of the round, whose cell move had no swap, put the inverter back
on its old site and was stopped in its route.

.. code-block:: text

   eco: 25 nets over the slew or capacitance limit after the swaps
   eco: 290 hold endpoints within the margin after the swaps
   eco: _051933_ split, 3 of 10 loads beyond 57 um buffered at 244.3 107.3, slew 506 ps before, 357 ps with BUFx24_ASAP7_75t_SL
   eco: u_ret_xbar.g_lane[2].g_row[1].row_data[134] sized from AO221x1_ASAP7_75t_SL to AO221x2_ASAP7_75t_SL, slew 361 to 216 ps
   eco: _005488_ buffered at u_ret_xbar.g_lane[1].g_row[1].row_line[206]$_DFF_P_/QN, slew 403 ps before
   eco: 8 drivers sized and 17 buffers on long wires
   eco: hold round 6, 308 delay cells, 0 endpoints still within the margin
   eco: _070191_ swapped with _070203_, -1.134 um along and 0.27 um across its row, away from the via stack column at 179.289 um
   eco: _070191_ placed with its pin 1.132 um from the column
   eco: 613 nets routed again

The first attempt of the route stopped on the scan enable pin of
``g_lane[0].u_lane.slot_valid[6]`` (DRT-1231) at 1,543 violations, as every ECO route on this
database has. The retry carries those markers, so its counts overstate by up to 1,543:

.. list-table::
   :header-rows: 1

   * - violations after iteration
     - 0
     - 1
     - 3
     - 6
     - 10
     - 13
     - last
   * - this round, 613 nets, bound 24
     - 7,136
     - 2,698
     - 1,887
     - 1,692
     - 1,632
     - 1,566
     - 1,550
   * - delay cells only (commit fd26f9b), 433 nets, bound 16
     - 2,659
     - 969
     - 609
     - 556
     - 548
     - 541
     - 541

The count stood at 1,550 from iteration 15 to the bound of 24. If all 1,543 markers of the
stopped attempt stay in the count, as the 540 of the delay-cell round did, 7 are new. The report
cannot tell the carried markers from new ones. After the retry's pin access,
iterations 0 and 1 took about 9 minutes each, iteration 23 took 28 minutes, and the route took
1 h 42 min in all.

The round's extraction and the swaps after it gave, in the stage's own session:

.. code-block:: text

   eco: round swap round 2: 0 setup and 185 hold endpoints within margin, 196 swaps faster and 1227 slower in all
   eco: round 1 leaves 5 hold endpoints within the margin and 11 nets over the limits
   eco: hold round 2, 313 delay cells, 0 endpoints still within the margin

The stage counts endpoints within 4 ps of a miss, not misses, and prints its worst slacks only
after its last round, so this run gives no slack figure. Of the 22 pins over the slew limit
after the first round, listed in ``5_3_eco_swap_electrical.rpt``, the worst are loads of the
return crossbar's row registers:

.. code-block:: text

   _061559_/C1                           320.00  502.78 -182.78 (VIOLATED)
   eco_wire_buffer_29579/A               320.00  442.68 -122.68 (VIOLATED)
   clkbuf_leaf_40_clk/A                  320.00  329.02   -9.02 (VIOLATED)

The sized drivers repaired their nets. The buffers did not. The extracted wire capacitance of the
row registers' nets was 35 to 47 fF before the round and 33 to 45 fF on the buffers' output nets
after it, so their wires kept their length, and a stronger driver at the near end did not lower
the slew at the far end, which the wire's resistance sets. The split nets' drivers went back to
BUFx2 and still drove 42 and 48 fF of wire to their new buffers. The clock net
``clknet_3_6_0_clk``, which the round leaves alone, still reaches three leaf buffers at 0.325 to
0.329 ns.

The second round put 5 delay cells at the endpoints left within the margin. It was stopped while
its cells were being placed, for lack of time. Make then deleted the stage's database, which held the first round's result, so no sign-off ran on it. Each round now
saves its database under a name of its own, ``5_3_eco_round1.odb`` and so on.

Repeaters and the clock driver
==============================

After this run the stage was changed as the reports above suggest. A net that no size repairs,
and every net of a register or a delay cell, now gets its BUFx6f halfway between the driver and
the centre of the loads beyond half the net's reach, and the driver keeps its size. The swaps may
give a clock driver over the slew limit its faster flavour, so ``clkbuf_3_6_0_clk`` becomes
``BUFx12f_ASAP7_75t_SL``. The stage ran at that code on the same database up to its route and was
stopped there:

.. code-block:: text

   eco: 243 hold endpoints within the margin after the swaps
   eco: _005488_, 1 of 2 loads beyond 63 um take a repeater at 191.6 115.2, slew 403 ps before, 403 ps with SDFHx3_ASAP7_75t_SL
   eco: 8 drivers sized and 17 buffers on long wires
   eco: hold round 6, 263 delay cells, 0 endpoints still within the margin
   eco: _070191_ placed with its pin 1.132 um from the column
   eco: 535 nets routed again

With the clock driver's faster flavour, 243 hold endpoints lay within the margin after the swaps,
against 290, and the round placed 263 delay cells against 308. That code was routed only with the
clock buffer's size below.

Clock buffer size, two rounds and their sign-off
================================================

The swaps' faster flavour left ``clknet_3_6_0_clk`` at 0.323 ns in the stage's session, so at
commit 9d2eb01 the round also sizes a clock buffer over the slew limit. It takes the smallest
larger size that brings its net under 97% of the limit, or else the size that brings it lowest
under the limit. The size was judged on the extracted wires of the route. A first run at commit
96d3dc6 asked for 97% alone, found no such size, and was stopped before its route.

``make eco NUM_CORES=14`` then ran at commit 9d2eb01 on the fifth pass's route, in the same run
folder, with the stage's route bound now 16 iterations:

.. code-block:: text

   eco: clock net clknet_3_6_0_clk with BUFx16f_ASAP7_75t_SL, slew 315 ps, 24 ps at its input
   eco: clock net clknet_3_6_0_clk with BUFx24_ASAP7_75t_SL, slew 311 ps, 24 ps at its input
   eco: clock net clknet_3_6_0_clk sized from BUFx12f_ASAP7_75t_SL to BUFx24_ASAP7_75t_SL, slew 323 to 311 ps, 24 ps at its input
   eco: 9 drivers sized and 17 buffers on long wires
   eco: hold round 6, 303 delay cells, 0 endpoints still within the margin
   eco: _070191_ placed with its pin 1.132 um from the column
   eco: 599 nets routed again

The first attempt of the route stopped on DRT-1231 at the same scan enable pin as before, at 1,591
violations. The retry counted 6,885 after iteration 0, 2,793 after iteration 1, 2,023 after
iteration 3, 1,767 after iteration 6, 1,659 after iteration 10 and 1,636 after iteration 16, the
last. It took 1 h 25 min. The round's extraction and swaps then read:

.. code-block:: text

   eco: round swap round 3: 0 setup and 468 hold endpoints within margin, 192 swaps faster and 1364 slower in all
   eco: round 1 leaves 166 hold endpoints within the margin and 4 nets over the limits

The clock net's three far leaves read 0.326 to 0.329 ns again. A scratch session on the round's
extraction tried the driver's sizes on the new wires:

.. list-table::
   :header-rows: 1

   * - driver of ``clknet_3_6_0_clk``
     - slew at ``clkbuf_leaf_40_clk/A``, route's wires
     - the same, round's wires
   * - BUFx12f, L flavour
     - 0.328 ns
     - 0.346 ns
   * - BUFx12f, SL flavour
     - 0.322 ns
     - 0.341 ns
   * - BUFx16f, SL flavour
     - 0.315 ns
     - 0.334 ns
   * - BUFx24, SL flavour
     - 0.311 ns
     - 0.329 ns

The round routed the clock net again, since its driver changed, and the new route of the net is
18 ps slower at its far leaves for every size, with nearly the same capacitance (54.8 fF before,
55.3 fF after). The net runs from x = 190 um to leaves at x = 79 um, so its wire sets the slew, and
a larger driver is worth only what the old wires keep. The size alone helps only if the driver
keeps its routed wires, which the stage does not yet do.

The second round put 189 delay cells at the 166 endpoints and asked the global router for 339
nets. The incremental global route took up 822, since it also reroutes every net through a GCell
over capacity. The detailed route counted 25,949 violations after iteration 0, 8,059, 6,793 and
4,584 after iterations 1 to 3, against 6,885, 2,793, 2,616 and 2,023 in the first round. It then
stopped on DRT-1231 at the scan enable pin of ``u_fetch.entry_data[384]``, and the retry counted
28,941, 11,100 and 9,786 after its first three iterations. That route was stopped for time, so the
stage saved no database of its second round.

Sign-off of the first round
---------------------------

The first round's database, ``5_3_eco_round1.odb``, was saved after its route and before its
own swaps and second round. It went through final, GDS and ``signoff run --record`` at commit
9d2eb01 in a run folder of its own, with the views and the project's own checks beside it. A first
sign-off, run beside the second round's route, was ended by the kernel's out-of-memory killer and
was run again alone. The verdict is SIGNOFF FAIL with 21 passed, drc and clocks failed, and
mutants, routing, lvs, slack and electrical open.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - delay cells (commit fd26f9b)
     - first round (commit 9d2eb01)
   * - setup at SS
     - +0.010 ns
     - +0.009 ns
   * - hold at SS
     - -0.016 ns, 3 endpoints
     - -0.011 ns, 9 endpoints
   * - hold at TT
     - met
     - met, +0.010 ns
   * - hold at FF
     - -0.0135 ns, 44 endpoints
     - -0.0027 ns, 27 endpoints
   * - slew misses at SS / TT / FF
     - 65 / 26 / 25
     - 12 / 6 / 7
   * - capacitance misses
     - 1
     - 0
   * - ports on logic with no buffer
     - 16
     - 16
   * - routing check
     - 1 short
     - 45 markers
   * - LVS shorts
     - 1
     - 4
   * - DRC beyond a stock block's
     - none
     - M4.S.1 and V3.S.2, 2 each
   * - port-register skew at TT / FF
     - met
     - 58.8 / 60.6 ps against 55.6 ps

The 45 routing markers lie in two places. 28 are in the 20 um round the via-stack column at
x = 179.29 um, where the write data of bank 4 and the leaf net ``clknet_2_3__leaf_gate_clone_net_46``
cross, and both DRC rules fail there, at 179.24, 100.15 um. 16 lie round 123.8, 132.7 um. The
moved inverter left the column, but the flop's D pin and its neighbours' nets stay under it. The
port-register skew fails at one register, ``g_bank[1].u_bank.write_line[219]``, 0.482 ns against a
mean of 0.423 ns at TT. The hold misses at SS are again the ``out_data`` inputs of bank 1, and those
at FF are lane request registers into bank 2's row registers, which the round's own swaps and
second round were to repair.

The port-buffer item of the electrical check had failed on the same 16 ports in every sign-off
since the threshold swaps, under the electrical row of the pending list, whose text named only
slew and capacitance. The stage gave ports their buffers only at ``ECO_REPAIR=2``. At commit
f576239 it gives them in the first round at every level. A run of the stage up to its route at that
commit gave 19 ports a buffer, among them ``axi_arready``, ``axi_rid[0]`` and ``rst_n``, and
legalized them with the round's other cells. That round has not been routed.

.. image:: art_top_eco_round1.png
   :width: 100%

Not checked
===========

The record has no layout picture of the run at commit d5d998f, since its database was lost. The
second round of the run at commit 9d2eb01 was stopped in its route, so its delay cells were never
timed after a route, and the sign-off above is of a database without the first round's own swaps.
The cause of DRT-1231 on the first attempt of every ECO route was not found. The cause of the
second round's higher route counts was read only from the global router's net count. Whether a
second round in a session of its own, which would start the detailed router without the first
round's markers, routes better was not tried. The clock driver's size with its routed wires kept
was not tried.
