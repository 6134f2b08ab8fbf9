============================
Hustlewalk-ART design review
============================

Before design work began, the architecture was read against the statement of work by working
concrete cases through it, in ordinary operation, at its limits, on errors and on mode changes,
and by recomputing its area, pin and timing budgets. Every finding below was shown with a failing
case. The design carries each fix, and the last column names the testbench run (``+test=NAME``)
or the flow run that covers it. Rows DR-13 onward come from a second reading of the architecture,
made once the RTL existed. Each of them was worked through the RTL as well, and the row says
whether the RTL already handled it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Off-chip lines could enter a lane only at an empty ``OPD`` slot. Under full on-chip
       traffic every freed slot is refilled at ``REQ``, so returned lines never enter, the fetch
       buffer fills and off-chip lookups starve. With the AXI4 address queue full as well, every
       context in a lane can only replay, and the engine locks up.
     - high
     - A returned context enters at ``REQ`` like any dispatch, ahead of new lookups, with pass
       FETCH and no bank read, and the lane takes its line from the fetch buffer at ``OPD``.
       Going off-chip never waits on AXI4, because the read is issued from the pending-read
       vector with the address read from the context store.
     - ``+test=axi``, which mixes on-chip and off-chip lookups with ``axi_arready`` and
       ``axi_rready`` held low for long stretches. Every lookup must complete with the model's
       result.
   * - DR-2
     - In one cycle the intake and two lanes going off-chip all need the context store's single
       write port. A refused write had no replay, so a context could be dropped and its tag never
       returned.
     - high
     - A write-back queue of one entry per lane has the write port ahead of the intake, which
       holds ``lookup_ready`` low instead. A write-back that finds the queue full stays in its
       lane with pass OFFCHIP and tries again one turn later.
     - ``+test=axi``, with every lane sending contexts off-chip in the same cycles while
       lookups arrive.
   * - DR-3
     - A core reset alone while AXI4 reads are outstanding. After the reset a new lookup reuses
       context 5, and an old beat with ``axi_rid`` 5 is taken as its line, giving a wrong result
       with good status. Dropping ``axi_arvalid`` before ``axi_arready`` would also break AXI4
       unless the fabric resets too.
     - high
     - ``rst_n`` is the reset of the AXI4 port, and the fabric's port resets with it. A beat
       whose ``axi_rid`` has no read outstanding is dropped and counted in ``STALE_COUNT``.
     - ``+test=core_reset``, a core reset alone in mid-traffic with reads outstanding, and
       ``+test=axi``, which injects a stale beat after the reset and reads the counter.
   * - DR-4
     - A core reset alone returns the core's copies of the root pointer, region bounds and lane
       enables to their reset values while the ring still holds the programmed values and never
       sends them again. Lookups then hang or miss.
     - high
     - When a core reset ends, the core asks the ring domain to send every held register again,
       and ``lookup_ready`` stays low until the copy has arrived.
     - ``+test=core_reset``, a core reset alone after configuration, then lookups offered from
       the first cycle after the reset. The first is held off, and every later one is correct.
   * - DR-5
     - A synchronous reset cannot reach flip-flops behind a closed clock gate, so an idle or
       disabled lane keeps stale slots that later collide with reused context numbers. A gated
       bank output register keeps driving its last line into the AND-OR return merge and
       corrupts the next line for that lane.
     - high
     - Every functional gate enable is ORed with the synchronized reset. The valid and
       lane-select registers of the return path are never gated, and each merge ANDs the data
       with them.
     - ``+test=core_reset``, a reset from a random start with lanes idle and disabled, and
       ``+test=bank``, in which one lane reads two banks of one row back to back, then one bank
       in each row.
   * - DR-6
     - Clearing a lane's enable while it holds 10 contexts stops its clock while five lines are
       still in the banks, so those lookups are lost or later end on an all-zero line as wrong
       misses.
     - high
     - The enable only stops dispatch. The lane drains, its gate closes once it is disabled and
       empty, and the ring reads a drained bit. ``lookup_ready`` is low while no lane is
       enabled.
     - ``+test=ring``, which disables and enables a lane again in mid-traffic. Every lookup
       completes correctly, and the drained bit rises.
   * - DR-7
     - Firmware inserting a key into a node16 rewrites its key line and a pointer line while a
       lookup is between its two reads, and the lookup takes the wrong child with good status.
     - medium
     - A line write is atomic and seen by every later lookup. A multi-line node is replaced by
       a copy and one parent-line write, and its old lines are reused only after the earlier
       lookups have returned, as the interface specification states in section Node writes and
       lookups.
     - ``+test=writes``, which races inserts made by that procedure against lookups. Every
       result matches the old tree or the new one.
   * - DR-8
     - At 52% utilization with the bank channels counted as free area, the outline is about
       290 um wide. The north arm (0.6 of the width) is then short of the 180 to 190 um that four
       banks need, and the logic outside the channels sits at about 80%.
     - high
     - The channels are placement keep-outs of about 13.5 um, counted as halo, with a bank
       pitch of about 47 um. The trial outline is 318 × 212 um, and the freeze outline is
       derived from the measured cell area.
     - The run record Trial placement: the trial outline leaves 19,492 um² free, 65% full
       before repair, so the outline of that run was derived by the outline script at
       336.15 × 224.10 um, 52.1% after repair. The freeze outline comes from the same script.
   * - DR-9
     - With every station at the inner corner, about 2,700 wires (four merged return buses, the
       north row's return chain, node writes and requests) cross the overlap of the rows, against
       about 3,800 tracks on M4 and M6 less the power via stacks.
     - high
     - The lanes sit directly below the north row, which returns straight down into them. The
       rows merge at the corner station on the lanes' east edge, and node writes reach the north
       row from the west.
     - The run record Trial placement: at the inner corner the mean usage is 76 to 89% of
       capacity on M3 to M6 with 135 GCells over capacity on M2 to M7, against 18,501 overflow over the
       whole die.
   * - DR-10
     - From one station per row, a request to bank 7 must cross about 200 um, be arbitrated and
       multiplexed, and pass the macros' hold buffers in one cycle, about 1,055 to 1,145 ps
       against 1,111 ps at SS.
     - high
     - A request register at each bank's channel mouth takes the request straight from
       ``REQ``. Arbitration and the macro address start from there, and the bank latency stays
       6 cycles.
     - The run record Trial placement: the macro-address paths keep +0.400 ns and the macro
       enables +0.333 ns at SS. ``+test=bank`` measures 6 cycles in every bank.
   * - DR-11
     - The size estimate left out part of the return crossbar (5,120 flip-flops, 4,096 AND-OR and
       1,024 OR cells), part of each lane's context registers, and about three hold buffers on
       each of the 2,776 macro inputs.
     - medium
     - The estimate is 52,500 instances at synthesis and about 65,000 placed, in about
       11,400 um². ``LANES`` is still set from the first synthesis.
     - The run records Trial synthesis and the lane count, and Trial placement: 73,316
       instances at 3 lanes in the first synthesis, 71,398 in the placed netlist's synthesis and
       75,467 placed cells in 13,204.5 um², before hold buffers.
   * - DR-12
     - At each channel mouth about 523 wires cross 11.5 um, and up to 1,380 hold buffers compete
       with them for M1 to M3.
     - medium
     - The channels are widened to about 13.5 um and hold no cells, and the hold buffers sit at
       the mouth beside the bank registers.
     - The run record Trial placement, for the congestion at the channel mouths (at most 33
       GCells over capacity on M3 at a mouth), and the clock-tree run, for the hold buffers per
       bank. The clock-tree run has not yet been run.
   * - DR-13
     - With 4 lanes, every lane full and every lookup on one bank, each lane asks for the bank in
       every cycle, and a single round-robin pointer gives lane 0 the bank in cycles 0, 4, 8 and so
       on. A losing context asks again 10 cycles later, so a context of lane 0 that asks in cycle 1
       asks again in cycles 11, 21 and 31, at 3, 1 and 3 modulo 4, and never wins. Half of the
       contexts stall while the traffic lasts (80% at 5 lanes). The bank still reads a line per
       cycle, so only the latency shows it. At 3 lanes the loop length and the lane count share no
       factor, and the RTL passed by chance.
     - high
     - Each bank keeps one round-robin pointer for each of the 10 turns of the loop, in a line of
       10 registers, so the contexts that meet on a turn are served in rotation, and each wins
       within ``LANES`` turns, node writes aside. The earlier RTL had one pointer, and at 4 lanes
       a lookup took 5,376 cycles in ``+test=bank``.
     - ``+test=review``, and ``make bench-lanes``, which runs the same fairness test in 4-lane
       and 5-lane builds of the RTL.
   * - DR-14
     - Firmware replaces a node16 root by a node48. It writes the copy, then ``ROOT`` through the
       ring, and the new value reaches the core tens of ``clk`` cycles later. Lookups accepted in
       that gap still start at the old root, and if firmware reuses the old lines after waiting
       only for lookups accepted before its ring write, such a lookup decodes the new contents as
       a node16 and returns a wrong result.
     - high
     - Already in the RTL. Bit 0 of ``STATUS`` stays high until the core has taken the new copy.
       Firmware reads ``STATUS`` until bit 0 is low, and reuses the old root's lines only after
       every lookup accepted before that read returned has returned its result.
     - ``+test=review``: lookups before, during and after the switch, then the old lines
       overwritten.
   * - DR-15
     - Reads are outstanding and accepted contexts wait for dispatch when firmware clears every
       lane enable. Dispatch stops in every lane, so no waiting context can go on, four returned
       lines fill the fetch buffer, ``axi_rready`` falls and the remaining beats stay in the
       fabric. Firmware that waits for its results before changing the region bounds waits for
       ever.
     - high
     - ``lookup_ready`` falls at once, and the lane that was enabled last keeps taking
       dispatches until every context number is free. Only then does it stop and report drained.
       The earlier RTL stopped every lane.
     - ``+test=review``, which clears every enable with reads outstanding and the fetch buffer
       filling.
   * - DR-16
     - Several lanes send contexts off-chip in one cycle. If each context set its pending-read bit
       on entering the write-back queue, the fetch unit could pick the last one before the store
       holds it and read the old entry, issuing the read at the root pointer or a previous line.
     - high
     - Already in the RTL. The pending-read bit is set in the cycle after the context's own store
       write, and the fetch unit reads the address from the store one cycle later at the
       earliest.
     - ``+test=review``, with every lane going off-chip in the same cycles. The bench checks the
       line of every AXI4 read against its context.
   * - DR-17
     - The ring input had no ready. The upstream node sends the first byte of a write in the
       first ``ring_clk`` cycle after ``ring_rst_n`` rises, while the ring logic is still in the
       synchronizer's reset. The byte is lost, and the following bytes are read from the wrong
       place in the frame, which can write a wrong register.
     - high
     - The ring links are valid and ready links, with ``ring_in_ready`` and ``ring_out_ready``.
       ``ring_in_ready`` comes from a register and the synchronized reset, and is low while the
       ring domain is in reset and while the skid register behind the output register is full. A
       held-off byte keeps its place in the frame. The earlier RTL had no ready.
     - ``+test=review``: the first byte of a write offered in the first cycle after
       ``ring_rst_n`` rises and held until taken, then read back.
   * - DR-18
     - Firmware writes a copied node line and ``node_wr_ready`` takes it, and a core reset takes
       effect one cycle later, while the line is in the skid register or the row station. With
       the valid bits of that path reset, the line is never written, and firmware, which relies
       on a write accepted before a lookup being seen, then links the copy and sends lookups to
       stale contents.
     - high
     - The node-write path from the skid register to the macro write has no reset. With
       ``node_wr_ready`` low from the second cycle of the reset, it empties within three cycles,
       and every accepted write is stored. The earlier RTL reset that path.
     - ``+test=review``: writes in the last cycles before a core reset, then lookups that read
       them.
