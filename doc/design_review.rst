============================
Hustlewalk-ART design review
============================

Before design work began, the architecture was read against the statement of work by working
concrete cases through it, in ordinary operation, at its limits, on errors and on mode changes,
and by recomputing its area, pin and timing budgets. Every finding below was shown with a failing
case. The design carries each fix, and the last column names the testbench run (``+test=NAME``)
or the flow run that covers it.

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
