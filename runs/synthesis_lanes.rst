Trial synthesis and the lane count
==================================

The statement of work asks for about 50,000 standard-cell instances and lets the lane count lie
between 3 and 5. The first synthesis of the complete RTL was run once for each legal value of
``LANES`` to choose it.

Setup
-----

Each run used the flow's synthesis (``flow/config.mk``) with the slang frontend, corner WC,
``ASAP7_USE_VT = LVT RVT SLVT``, ``SYNTH_ARGS = -noabc`` and no adder map, and with
``DFFHQx4`` and the scan and gate cells on the don't-use list. The parameter was set through
``VERILOG_TOP_PARAMS``. The RTL was the tree of commit 27d8201. The runs took 3 to 4.5 minutes
each on 3 threads.

Results
-------

======= ============ ============ ========== ============= ====================
LANES   instances    flip-flops   clock      cell area     inverters and
                                  gates      (um2)         buffers
======= ============ ============ ========== ============= ====================
3       73,316       21,646       36         10,490        19,503
4       88,338       26,001       40         12,797        23,239
5       105,327      30,356       44         15,246        28,041
======= ============ ============ ========== ============= ====================

Instance counts include the 20 macros. Cell area leaves out the 23,406 um2 of the macros.

Each lane adds about 15,000 instances, of which about 4,350 are flip-flops and most of the rest
are the inverters that follow every ``DFFHQN`` output and the decode and match logic. The plan's
estimate of 52,500 instances at four lanes counted about 7,600 instances a lane and 4,000 for
the intake, context store, scheduler and results, where the RTL needs about 12,700 for the
queues that the design calls for. The return crossbar came out at the planned 5,120 flip-flops.

Decision
--------

``LANES = 3`` is nearest to 50,000 instances and is the default in ``art_top``. At three lanes
the engine sustains three line reads per cycle, so a lookup that touches five on-chip lines
completes every 5/3 cycles. The throughput goal is scaled to four lanes by the limits file
(``lookup_interval_x1000 * lanes / 4``), which gives exactly 1,250 at the ideal rate.

Open
----

The count is 47% above the instance target of the statement of work at the smallest legal lane
count. No logic was removed to approach it, since every register belongs to a queue or pipeline
stage of the plan. The placed count, with hold buffers and scan cells, is recorded with the
placement run.
