===========
Flat timing
===========

``make flat-timing`` times the routed top (run tb-11) flat, with the routed
partition's netlist (run be-22) under each of its four instances, the top's
parasitics, and the partition's parasitics read once for each instance
(``scripts/flat_timing.tcl``). The top's constraints are read as the
sign-off reads them, for each mode, behind the built tree. Both levels'
parasitics come from the flow's one extraction and are read at both corners,
so the fast corner's figures leave out the minimum-RC spread that the
sign-off applies. Commit of the scripts: the one that adds this record.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - slow
     - 0.192
     - 0.208
   * - func
     - fast
     - 2.767
     - 0.057
   * - shift
     - slow
     - 1.092
     - 0.208
   * - shift
     - fast
     - 4.407
     - 0.056

Every path across a partition's boundary meets in both modes at both
corners. The worst hold, 56 ps at the fast corner, sits inside the 50 ps
hold uncertainty that the constraints already add.

``make flat-timing-selftest`` reads a copy of the constraints with the
sample clock cut to 3 ns. It ends with setup at -3.474 ns and
``FLAT-TIMING FAIL func slow``, so the target sees the failure.
