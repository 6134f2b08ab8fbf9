Clock tree and hold
===================

The first clock trees left thousands of hold misses at the FF corner, most of them on the
memories' write data. These runs found two causes, the memories' clock taps and the spread of
the gated branches, and rebuilt the clock stage around measured arrivals. Each ran on 4 threads
from a placed database with the scan inputs still tied to D, so every register counted three
endpoints (D, SI and SE).

First trees
-----------

The first stage built the trees with the memories' clock pins held off, as planned, and joined
each pin to the nearest free-running leaf net. On the trial placement the hold repair stopped
with the memories still far off::

    [INFO RSZ-0046] Found 13687 endpoints with hold violations.
        0 |    0 |    0 | 0 | +0.0% | -234.145 | -308072.500 | g_bank[7].u_bank.u_high.u_macro/wd_in[122]
    final |  251 | 3119 | 0 | +2.3% | -153.720 |  -57630.645 | g_bank[7].u_bank.u_high.u_macro/wd_in[4]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

One leaf had taken four macros of banks 6 and 7 over a long wire, so bank 7's clock pin arrived
at 681 ps at SS against about 495 ps at its registers. With the bank cells at their mouths the
taps were near, but a north bank still missed by 144 ps, with 155 ps of wire between the leaf
and the macro's clock pin::

      58.41  331.21 ^ clkbuf_leaf_3_clk/Y (BUFx8_ASAP7_75t_L)
     155.20  486.41 ^ g_bank[3].u_bank.u_high.u_macro/clk (fakeram_256x128)

The macro's clock, enable, write enable and address pins lie at the top of its pin edge
(83.6 um of 84), so in the north row they faced the top edge of the die, 84 um from the mouth,
where no row stands. The read data pins lie at the other end.

The gated branches were the second cause. The tree builder delays the free-running tree to
match the gates' branches only coarsely, and the mean arrival of the 41 gated register groups
spread from 523 to 683 ps at SS.

Fix
---

* The north row is mirrored top to bottom, half a track off the M4 grid so that the pins stay on
  their tracks. Its clock and control pins now face the mouth, like the south row's.
* Each bank, and the context store, gets a clock buffer of its own two rows in front of its
  macros. Its tap is chosen from the free-running tree and chosen again, up to three times,
  until the arrival at the macros lies within 15 ps of 100 ps ahead of the registers. A memory
  needs 50 ps of hold on each input, and an early clock also gives its read data more time.
* The free-running tree gets a chain of buffers ahead of its root buffers, and each gate one
  ahead of its clock input, so that every register group's mean arrival comes to the latest
  group's. Two passes are made, since the chains and taps load the tree.
* Hold is repaired twice, the second time on the legal placement, because the first round
  stopped short on a few shift paths into free-running reset copies that sit among gated flops.

Results
-------

On the trial netlist with the north row mirrored, the registers came to 634 ps at SS and the
memories to 519 to 551 ps. The repair after the tree then met hold but for a few picoseconds::

    [INFO RSZ-0046] Found 10375 endpoints with hold violations.
        0 |    0 |    0 | 0 | +0.0% | -109.817 | -195107.219 | u_node_write.skid_data[4]$_DFF_P_/SE
    final |    0 |  214 | 0 | +1.1% |   -0.533 |      -0.533 | u_fetch.axi_arid[5]$_SDFFE_PP0P_/SI
    repair: slow setup 0.017 ns, hold 0.012 ns
    repair: fast setup 0.231 ns, hold -0.009 ns

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - run
     - hold endpoints
     - worst before repair (ps)
     - worst after repair (ps)
     - commit
   * - first tree, trial placement
     - 13,687
     - -234
     - -154
     - 4a35b64
   * - taps at the leaves, bank cells at the mouths
     - 16,017
     - -144
     - -89
     - 46642d1 with a draft of the stage
   * - mirrored north row, bank clock buffers, balanced groups
     - 10,375
     - -110
     - -9
     - e7c733b
   * - the same, stitched chains, two rounds of hold repair
     - 13,583
     - -114
     - +10
     - a8ac274

On the stitched design (commit a8ac274, 12 threads, a pass that was stopped at global route
for the power-grid fault described in the record of the first full pass), the first round
stopped at -54 ps on a shift path into a reset copy, and the second round on the legal placement
closed it::

    [INFO RSZ-0046] Found 13583 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2692 hold buffers.
    [INFO RSZ-0046] Found 875 endpoints with hold violations.
        0 |    5 |    0 | 0 | +0.0% | -54.184 | -12451.579 | g_bank[5].u_reset.copy$_DFF_P_/SI
    final |    5 |  206 | 0 | +0.3% |  10.003 |      0.000 | u_ctx_store.entry_context[716]$_SDFFCE_PN0P_/D
    repair: slow setup -0.002 ns, hold 0.026 ns
    repair: fast setup 0.225 ns, hold 0.010 ns

Not checked
-----------

The balance is made at the SS corner alone. At FF the same groups spread by about 30 ps, which
the hold repair covers. The memories' clock is taken from the register tree's buffers, so a
change of the tree moves it too, and the stage prints every memory's arrival at both corners.
