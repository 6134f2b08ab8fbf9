First full pass
===============

The frozen RTL taken from a clean clone through scan, the clock trees, repair and global route,
on its way through detailed routing, GDS and ``signoff run``. The clone was made at commit
4ea3804 and updated before global route (d380b58, 3aa03fd) and before detailed route (8a16a51),
each time for a fault of a later stage, so that no earlier stage ran again. It runs as
``make -j 3 signoff NUM_CORES=14 ROUTE_ITERATIONS=2 SIGNOFF_JOBS=12``, with placement on 3
threads. At the time of this record the detailed route was running, so sign-off, the GDS and
the project's own checks on the final netlist have not run. Their figures are still to come.

An earlier pass from commit a8ac274 was stopped at global route. Its north-row macros had no
power grid: the macro grids named only the upright and side-mirrored orientations, and the
north row had been mirrored top to bottom for its clock pins::

    [WARNING PSM-0039] Unconnected instance g_bank\[1\].u_bank.u_low.u_macro/VDD
    [ERROR PSM-0069] Check connectivity failed on VDD.

The grid now names all four orientations, and this pass runs at the freeze outline of
335.772 x 223.83 um.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - stage
     - time
     - result
   * - synthesis
     - 3 min
     - 70,769 cells with the 20 macros, 33,710 um2 with them
   * - floorplan, scan swap, grid, placement
     - 7 min
     - 74,900 cells in 13,113.7 um2, 51.9% of the free area, setup +0.024 ns at ideal clocks
   * - scan stitching
     - 4 min
     - 21,783 flops in 16 chains, 1,428 or 1,429 in chains 0 to 14 and 358 on ``ring_clk``
       in chain 15, 34,580 um between flop centres, a scan-enable tree of 948 buffers
   * - clock tree
     - 4 min
     - 132 delay buffers bring every register group to 635.7 ps at SS (335.2 ps at FF)
   * - repair after the tree
     - 8 min
     - setup -0.002 ns at SS, hold +0.022 ns at SS and +0.009 ns at FF, 92,797 cells in
       15,252.9 um2 (60.4% of the free area), SLVT 10.7% of the cells
   * - global route
     - 17 min
     - 261 GCells over capacity after ten iterations, setup -0.073 ns at SS and hold -0.037 ns
       at FF on the router's wires

::

    groute: slow setup -0.073 ns, hold -0.017 ns
    groute: fast setup 0.180 ns, hold -0.037 ns
    Total          7290868       2501216           34.31%             9 /  9 / 261

The detailed router's first pass over the whole die took 27.5 minutes on 14 threads and left
123,273 violations, most of them end-of-line keep-outs and shorts on M2 and M3, for the repair
iterations to work down::

    [INFO DRT-0199]   Number of violations = 123273.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   3980      0   2300      0   1971      0    793      0    240      0    121
    Metal Spacing      448   2233      0   4748      0   1445      0   1974      0   3533      0    506
    Short                0   8655    542  18607    303   3892    172   1347     34   1668    367    620
    eolKeepOut           0  18288      0   5747      0  10701      0   3165      0   1731      0    429
    [INFO DRT-0267] cpu time = 05:54:06, elapsed time = 00:27:34, memory = 17811.86 (MB), peak = 19185.94 (MB)

Faults found on the way
-----------------------

Three faults of the flow stopped this pass, and each was fixed before the stage ran again.

* Repair on the global router's wires re-routes the changed nets and counts the whole grid's
  overflow after every change. ``repair_design`` had not passed its first report line on 95,806
  nets after 30 minutes, inside the router's incremental mode or out of it. The global-route
  stage now only reports timing, and repair runs at the clock tree and in the ECO stage.
* The detailed router stops on ``-bottom_routing_layer`` (DRT-0509), and takes its layers from
  ``set_routing_layers`` alone.
* A competing run of the earlier pass, restarted by a queued command, shared the cores for 43
  minutes of this pass's global route and was stopped.

Hold
----

The repair after the tree placed 11,937 of the kit's ``HB4xp67`` delay cells, which the
resizer's summary lines count differently (321 and 1,128 "hold buffers"). A trace of their
loads shows what they protect::

    8406 SI
    2373 A
     884 D
       3 macro:wdata_in

Almost three quarters of them guard scan shift paths, where one chain's flop feeds the next
across the skew between neighbouring leaves and gated groups. The memories, clocked about 100 ps
ahead of their registers, needed three. Ordering each chain by clock leaf as well as by place,
or stitching after the clock tree, would save most of these cells, and is the next step for
the size of the design.

Findings from the stage scripts' own tests
------------------------------------------

The GDS and view stages were tried on a filled and streamed placed database with
``signoff run --only placement,grid,drc,lvs``. Placement, grid and the GDS-to-database checks
passed, but the DRC deck marked two rules that stock blocks do not break, both on the power
grid's via stacks: M7.W.2 (4,172 markers, stack pads 0.716 um wide against 0.64 um) and M5.W.3
(118 markers, over the macros). ``flow/pdn.tcl`` is to be changed for them. Decap cells are
placed by the final stage, after routing, which the sign-off help warns can break spacing to
wires.

Not run or unchecked
--------------------

* Detailed routing was in its first repair iteration when this record was written, bounded at
  two. With violations left, the ECO stage will report and not repair. How far the repair
  iterations bring the 123,273 violations down is not known yet.
* ``signoff run`` on the final layout, the GDS, the hand-off views and the project's own
  checks on the final netlist (scan shift, four-state reset, bank figures, final floorplan
  and SLVT share) have not run on this pass. The scan shift simulation passed on the base
  placement's stitched netlist during the stage's development.
* IR drop, DRC and LVS of the routed layout are not known.
