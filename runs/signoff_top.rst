========================
Top sign-off, first pass
========================

The whole sign-off run of ``tieq_top`` on commit 103502c, made by
``signoff run signoff/tieq_top.toml --record`` after the partition's own
whole run had passed in ``build/signoff/tieq_part`` (commit ad0e918, the same
GDS). The layout is run tb-11 (runs/top_backend.rst). The run took about 18
minutes, most of it in DRC, which runs without the kit's extra rules at this
level (the partition's run includes them).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  structure    7 of 7 items passed, 14 s
   PASS  equiv        6 of 6 items passed, 61 s
   PASS  bench        16 of 16 items passed, 64 s
   PASS  crossings    7 of 7 items passed, 68 s
   PASS  coverage     3 of 3 items passed, 97 s
   PASS  grid         7 of 7 items passed, 109 s
   PASS  placement    3 of 3 items passed, 110 s
   PASS  antenna      1 of 1 items passed, 121 s
   PASS  parasitics   3 of 3 items passed, 158 s
   PASS  electrical   19 of 19 items passed, 159 s
   PASS  slack        48 of 48 items passed, 160 s
   PASS  corners      12 of 12 items passed, 164 s
   PASS  gatesim      24 of 24 items passed, 174 s
   PASS  macros       11 of 11 items passed, 179 s
   PASS  routing      6 of 6 items passed, 189 s
   PASS  clocks       16 of 16 items passed, 195 s
   PASS  constrained  19 of 19 items passed, 196 s
   PASS  exceptions   3 of 3 items passed, 196 s
   PASS  power        4 of 4 items passed, 210 s
   PASS  sdc          23 of 23 items passed, 222 s
   PASS  rtl          7 of 7 items passed, 304 s
   PASS  mutants      2 of 2 items passed, 310 s
   PASS  ir           2 of 2 items passed, 316 s
   PASS  lvs          11 of 11 items passed, 536 s
   PASS  drc          3 of 3 items passed, 907 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_vectors_per_cycle=1 bench_adapt_loop_cycles=8 bench_profile_load_cycles=3 synth_cells=7361 die_area_um2=6.7338e+06 core_area_um2=6.6789e+06 cell_area_um2=2.3203e+05 wire_length_um=3.6076e+06 power_mw=168.27 period_ns=6.666 setup_slack_ns=0.045244 hold_slack_ns=0.12347 timed_endpoints=11511 exceptions=11 excepted_endpoints=4194 max_delays_ns=6.666
   SIGNOFF PASS tieq_top: 30 passed; not applicable: frozen, rebuilt, faults, record

This run fed the IR analysis over the TopMetal2 pin shapes, which run the
strip's whole length. The requirement feeds the top only where its straps
meet the east and west edges, so the configuration now names those end points
as sources (commit ce47103), and ``--only power,ir --record`` was run
again: the drop is 1.23% (14.75 mV) at 168 mW, within the top's 1.8% share,
and its figures replace the first ones in ``runs/signoff.csv``.

.. code-block:: text

   PASS  power        4 of 4 items passed, 93 s
   PASS  ir           2 of 2 items passed, 177 s
           note: static, with ideal supplies: VDD at the 14 points of power.sources; VSS at the 16 points of power.sources

The levels check passed on the partition's run. The top is timed with the
partition's Liberty views, so flat timing across the hierarchy is the
project's own check (runs/flat_timing.rst).
