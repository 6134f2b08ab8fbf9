Timing correlation of the ECO stage
===================================

In the first full pass the ECO stage reported setup +0.054 ns at SS on the routed database,
where sign-off reported -0.189 ns on the same layout. The gap had three causes, each found on
that pass's own databases by timing the layout with one change at a time, and two of them are
fixed in ``flow/extraction.tcl`` and ``flow/eco.tcl``. Every figure rests on the abstract SRAM models
and is an estimate.

Causes
------

``extract_parasitics`` fills the database and gives the timer nothing. The stage's extracted
timing was therefore timing without any wire, which is why it read 243 ps better than sign-off
at SS. Right after the extraction, on the pass's final database::

    Found 95806 unannotated drivers.
    Found 0 partially unannotated drivers.

The same session gave +0.054 ns and -0.095 ns at SS before and after the extraction. With
sign-off's SPEF read at each corner by ``read_spef -corner``, it gave -0.1886 ns and
-0.0470 ns, sign-off's figures to the tenth of a picosecond. The SPEF that the flow writes from
its own extraction equals sign-off's line for line. Giving the cut layers sign-off's via
resistances first changed nothing in it.

The constraints were read before any parasitics. ``at_mean_arrival`` then picked the port
budgets' reference register on a tree without wires, so port paths at FF read +0.161 ns against
sign-off's +0.178 ns. Read after the SPEF, the reference register is that of the extracted tree,
and the port paths agree within 1.5 ps at both corners.

The flow reads the Liberty files that sign-off reads, corner by corner (``WC_NLDM_LIB_FILES``
and ``BC_NLDM_LIB_FILES`` of the kit, and the memories' one view at both). The kit's FF view of
the RVT simple cells is a later release than its SS view, and its XOR, XNOR and half-adder
cells have state-dependent arcs that the SS view lacks. With both corners in one session the
timer maps the FF cells onto the SS cells' arcs and keeps only their default arcs::

    [WARNING STA-1111] cell asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XNOR2x2_ASAP7_75t_R A -> Y
    timing group combinational not found in cell asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120/XNOR2x2_ASAP7_75t_R.

On the worst FF hold path through such a cell, ``_104200_`` (``XNOR2x2_ASAP7_75t_R``) takes
19.07 ps in a session with FF alone, as in sign-off, and 24.87 ps with both corners. The flow
cannot give each corner its own arcs, since repair needs both corners at once. This cause
remains, and the ECO stage's hold margin of 10 ps covers it. Sign-off's run-time copies of the
sequential libraries, which drop one ``when`` condition of the clock gates, and sign-off's
gated-clock and recovery checks changed no figure.

Fix
---

``read_extraction`` in ``flow/extraction.tcl`` extracts a written database in an OpenROAD session of
its own and reads the SPEF at each corner. A session of its own is needed for a second reason.
``extract_parasitics`` rewrites the routed wires of the database in memory, and the ECO stage of
the first pass wrote that database as ``5_3_eco.odb``. Counted as wire entries::

    5_2_route.odb, as routed               14,945,467
    5_2_route.odb, after the extraction     6,410,848
    5_3_eco.odb of the first pass           6,410,848

``flow/eco.tcl`` now reads the SPEF first and the constraints after it, and extracts the
repaired database only once it is written.

Results
-------

Worst slack in functional mode, in ns. The stage figures are those of its own session. The
corrected stage ran on a copy of the pass's ``5_2_route.odb``.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - corner
     - check
     - ECO stage, first pass
     - ECO stage, corrected
     - sign-off, first pass
   * - SS
     - setup
     - +0.054
     - -0.189
     - -0.189
   * - SS
     - hold
     - -0.095
     - -0.047
     - -0.047
   * - FF
     - setup
     - +0.273
     - +0.178
     - +0.178
   * - FF
     - hold
     - -0.056
     - -0.069
     - -0.069

Endpoint by endpoint, on the pass's final database with sign-off's SPEF and the corrected
reading, against sign-off's own tables (``timing/func/CORNER/sta.tsv``):

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 24 24

   * - corner
     - check
     - endpoints
     - largest difference
     - misses, flow and sign-off
   * - SS
     - setup
     - 46,210
     - 1.5 ps on 1,149 port paths and their registers
     - 135 and 141
   * - SS
     - hold
     - 46,205
     - 0.8 ps
     - 234 and 234
   * - FF
     - setup
     - 46,210
     - 9.0 ps on 22, otherwise 0.5 ps
     - 0 and 0
   * - FF
     - hold
     - 46,205
     - 5.8 ps on 22, otherwise 0.3 ps
     - 1,979 and 1,979

The six SS setup misses that the flow does not count lie within 1.5 ps of zero. The 22 FF
endpoints read better in the flow, through the RVT XOR, XNOR and half-adder cells above.

Not checked
-----------

* TT was not compared, since the flow times only SS and FF. The shift mode was not compared.
* The repaired database has not been through sign-off, so the figures after the ECO round
  are the stage's own.
* The repair round itself ran only in trials on the first pass's route. In the committed
  stage it runs only on a clean route, so the third pass, whose route still had violations,
  made no repair.
