==============================
Partition sign-off, first pass
==============================

The whole sign-off run of ``tieq_part`` on commit 0cbd5ee, made by
``signoff run signoff/tieq_part.toml --record``, on the layout of run be-22
with the capacitance margin of load repair at 40%. It took about 12 minutes,
most of it in DRC. The figures went into ``runs/signoff.csv``.

Two earlier whole runs of the same layout had failed. The first (on commit
5632c45) missed branch coverage at the partition, 86% against 90%, because
its bench ran only the workload, so the filter's and the accumulators'
saturation arms were never taken inside the partition's own count. It also
missed electrical on one pin: the history read register
``u_history.stored_window[75]`` drove 334 fF against the 300 fF limit.
Extraction reads long nets' loads up to a third over the global route's
estimate, and a 20% margin in load repair still left two repair buffers at
317 fF. With all twelve bench runs at the partition and a 40% margin, every
check passes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    6 of 6 items passed, 16 s
   PASS  antenna      1 of 1 items passed, 27 s
   PASS  grid         7 of 7 items passed, 39 s
   PASS  placement    3 of 3 items passed, 49 s
   PASS  equiv        6 of 6 items passed, 49 s
   PASS  crossings    2 of 2 items passed, 87 s
   PASS  bench        15 of 15 items passed, 94 s
   PASS  macros       7 of 7 items passed, 95 s
   PASS  parasitics   3 of 3 items passed, 116 s
   PASS  electrical   19 of 19 items passed, 116 s
   PASS  slack        42 of 42 items passed, 119 s
   PASS  corners      12 of 12 items passed, 119 s
   PASS  coverage     3 of 3 items passed, 148 s
   PASS  routing      6 of 6 items passed, 155 s
   PASS  exceptions   3 of 3 items passed, 158 s
   PASS  clocks       10 of 10 items passed, 158 s
   PASS  constrained  19 of 19 items passed, 158 s
   PASS  sdc          20 of 20 items passed, 158 s
   PASS  lvs          10 of 10 items passed, 234 s
   PASS  gatesim      24 of 24 items passed, 248 s
   PASS  mutants      2 of 2 items passed, 252 s
   PASS  power        3 of 3 items passed, 252 s
   PASS  ir           2 of 2 items passed, 294 s
   PASS  rtl          7 of 7 items passed, 336 s
   PASS  drc          3 of 3 items passed, 684 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_vectors_per_cycle=1 bench_adapt_loop_cycles=8 bench_profile_load_cycles=3 synth_cells=21689 die_area_um2=1.014e+06 core_area_um2=9.9689e+05 cell_area_um2=3.714e+05 wire_length_um=1.8075e+06 power_mw=36.099 period_ns=6.666 setup_slack_ns=0.091982 hold_slack_ns=0.051864 timed_endpoints=10562 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS tieq_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The mutants of the top's draw, and which survive, are discussed in
:doc:`mutants`. The ``rtl`` check proves 7,687 of 8,217 compare points and
rests the other 530, inside the LMS products, on 20,000 random cycles, as
its note says.
