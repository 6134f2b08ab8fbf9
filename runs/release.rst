===========
Release 1.0
===========

Release 1.0 of ``art_top`` is commit 8f2359b. It is not signed off. It is made from the best
routed database so far, that of the fourth pass (record Fourth pass), and the hand-off views,
the figures in the README and the line in ``runs/signoff.csv`` come from the run described here.

Run
===

The run was ``make signoff NUM_CORES=14 SIGNOFF_JOBS=14 ROUTE_ITERATIONS=35 ECO_REPAIR=0`` at
commit 8f2359b, in a copy of the fourth pass's build folder. That folder was built from a clean
clone of commit 6429cc1, and every stage up to the detailed route has the same scripts and sources
at 8f2359b, so the stages' digests matched and their databases were kept. The detailed route had
been run with the same bound. ``ECO_REPAIR=0`` passed the routed database through the ECO stage
unchanged, since the stage's repair round had stopped in its own detailed route on the same
database (record Fourth pass, section ECO stage in the run).

From the start of the ECO stage to the end of the own checks the run took 2,869 s, on 15 cores.
The ECO stage with its extraction, the final stage and the GDS took 7 minutes. ``signoff run
--record`` took 48 minutes with 14 jobs, beside the views and the own checks on 2 cores each.

Verdict
=======

.. code-block:: text

   SIGNOFF FAIL art_top (not signed off): 19 passed; failed: power, ir, drc, record; open: mutants, routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Power, drop, DRC and the record failed only on pending rows that had nothing left to cover. Those
rows are removed in commit 6025de9, and a run of those four checks with routing, LVS and clocks on
the same layout then passed the four and left the other three open under their rows. The open
checks, with their figures, are in ``signoff/pending``.

Project checks
==============

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``check-scan``
     - pass, 16 chains traced and shifted
   * - ``check-x``
     - pass on RTL and on the final netlist, no unknown on the 7 control outputs
   * - ``check-util``
     - pass, 51.55% at placement against 52%
   * - ``check-vt``
     - pass, 11.78% SLVT cells against at most 35%
   * - ``check-banks``
     - pass, latency 6 cycles and bandwidth 1.000 lines per cycle in every bank
   * - ``check-final-floorplan``
     - pass
   * - ``check-gds``
     - pass
   * - ``check-abstract``
     - pass, with and without an OVERLAP layer
   * - ``check-pin-order``
     - pass, 459 west-edge pins

Hand-off views
==============

``make views`` wrote the abstract, the SPEF, the SDC of both modes and the timing model of each
corner, the GDS and both netlists under ``build/art_top/views``, as Hustlewalk-ART integration,
section Hand-off views, lists them. No view is committed.

Not run or unchecked
====================

* The ECO stage's repair round, so the release carries no repair of slack, slew, capacitance or
  port skew after the route.
* The run did not rebuild the stages before the route at commit 8f2359b. It took their databases
  from the clean clone of 6429cc1, whose stage scripts and sources are the same.
