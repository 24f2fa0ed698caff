=============================================
Release 2.0: closure at 5.714 ns and sign-off
=============================================

Release 2.0 runs ``clk_smp`` at 175 MHz. This record gives the failing
classes of release 1.2 at that period and what closed each, the whole
sign-off runs of ``tieq_part_g14`` and ``tieq_top_g14``, the own checks,
and the release run. The trial of the partition tree is in
runs/trial_tree20.rst and the tree comparison of review item R2 in
runs/tree_compare20.rst.

Closure by class
================

The "before" column is the STA of release 1.2's routed levels at 5.714 ns
that the plan starts from (every endpoint with less than 0.952 ns of
slack at 150 MHz). The "after" column is ``scripts/unit_slack.tcl`` on the
layouts of the whole runs g14-part-1 and g14-top-1 below, at the slow
corner with the sign-off's own extraction: the worst setup slack of the
unit's registers and the count of them under 0.952 ns, none failing.

.. list-table::
   :header-rows: 1

   * - Level, unit
     - Release 1.2 at 5.714 ns
     - Release 2.0
     - What closed it
   * - partition, ``tieq_lms``
     - 509 endpoints, -0.73 ns
     - +0.017 ns (the profile word's input path at its 4.4 ns budget; the
       engine's own stages +0.06 ns and up)
     - per-phase saturating adders with no phase select in front, the
       rounding as the adder's carry so the step stage is a shift, an error
       copy per multiplier pair, and the copy of the taps taking the
       multipliers' load off the accumulators
   * - partition, ``tieq_fir``
     - 97, -0.54 ns
     - +0.060 ns
     - a gated copy of each tap beside its multiplier (loop 9), the second
       adder stage reduced to the rounding carry of the low byte
   * - partition, ``tieq_history``
     - 102, -0.51 ns
     - +0.178 ns
     - the planned tree leads the macros' read clock by 0.85 ns on average
       (runs/trial_tree20.rst)
   * - partition, ``tieq_window``
     - 2, -0.20 ns
     - +0.444 ns
     - no change of its own; placement of the new netlist
   * - top, ``tieq_profile_bank``
     - 142, -0.39 ns
     - +0.435 ns
     - the two-cycle read and its multicycle path
   * - top, control, scheduler, monitor, output merge, partition pins
     - 32, -0.50 ns
     - worst +0.173 ns (``tieq_out_merge``)
     - no RTL change; the top laid out again against the new partition
       views

The partition's first release 2.0 layout met setup by +0.051 ns with the
input budget at 3.5 ns. The fresh review (design review, V1) showed that
the top's side of the profile bus needed up to 4.18 ns, so the budgets were
derived again (profile word 4.4 ns). The first try put ``prof_valid`` at
4.4 ns too, and the load gate's enable then missed by 0.195 ns, since that
gate's clock comes about 0.9 ns before the registers'. With ``prof_valid``
back at 3.8 ns every check passed.

Whole sign-off runs
===================

Run g14-part-1 is ``signoff run signoff/tieq_part_g14.toml -j 12 --record``
and g14-top-1 the same for ``tieq_top_g14``, both on the build of commit
46c4265, started at 21:41 and 22:21 UTC on 2026-12-25. Both passed.

.. code-block:: text

   SIGNOFF PASS tieq_part_g14: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tieq_top_g14: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - tieq_part_g14 (g14-part-1)
     - tieq_top_g14 (g14-top-1)
   * - Setup, hold at 5.714 ns, both modes, three corners
     - +0.017 ns, +0.073 ns
     - +0.173 ns, +0.132 ns
   * - Loop, load, throughput, first transfer after hresetn
     - 9, 4, 1.0, 7 cycles
     - 9, 4, 1.0, 7 cycles
   * - Power on the workload, typical corner
     - 32.04 mW
     - 149.35 mW
   * - Coverage
     - pass
     - pass
   * - Mutants
     - 29 of 30, 19 of 20 in control logic
     - 27 of 30, 18 of 20 in control logic
   * - Cells (synthesis)
     - 22,119
     - 6,703

The record checks wrote their figures into runs/signoff.csv; the release
run compares against them.

Survivors
---------

Partition, mutant 92 (control): ``u_history.sample_write_enable`` stuck
at 1. The history is unchanged from release 1.2, and the argument of
runs/release12.rst holds: the sample memory's write registers load only
with an instant, so the stuck enable rewrites the word last written with
the same data.

Partition, mutant 18: bit 12 of ``product[k] & below_round_bit`` stuck at
0 in the LMS's rounding carry. It is not equivalent: with MU_SHIFT 14 or 15,
a negative product whose round bit is set and whose lower bits are bit 12
alone loses its rounding increment, and the accumulator steps one LSB lower
than the specification's step (for example p = -4096 at MU_SHIFT 14: step 0,
mutant -1). The bench's runs used MU_SHIFT values below 14 for the products
they check through coefficient reads, so none reached the case. Commit
7081fef adds it at the end of run ``grade``: after a reset, every lane
carries one value and the reference sits a fixed offset from the model's
output, so every hit's product is -4096 at MU_SHIFT 14 (lanes 64, error
-64) and -12288 at MU_SHIFT 15 (lanes -96, error +128), and all 64 taps are
read back and compared with the model. On a copy of the sources with the
mutant the run ends with BENCH FAIL (6,154 errors, the first on
``out_data``), and on the true sources all 12 runs pass (run time of
``grade`` 1.66 s before, 1.78 s after). The sign-off's mutant check was not
run again with the new bench.

Top, mutants 7, 23 and 28 (all) and 91 and 103 (control): the same
mutations as release 1.2's survivors 6, 24, 29, 91 and 103 on lines that
release 2.0 does not change (a bit of ``previous_tail`` in ``u_part1``'s
window, which ``u_part1`` never selects; the lost reset of
``step_update``, caught by a four-state run only; ``hist_valid`` held true
in the scheduler, which writes entries that no hit reads before they are
written again, since the read side is armed only REF_LATENCY + 1 cycles
after lock; ``west_valid``'s lost reset; ``start_coef`` held in the bank's
coefficient select). Their arguments are in runs/release12.rst and
runs/mutants.rst.

Own checks on the main build
----------------------------

On the same build, with ``make TIEQ_RELEASE=2.0`` and two threads a step
(2026-12-25, 21:40 to 23:20 UTC): reset-x (RTL and synthesized netlists,
ID reads 0x54450308), reset-x-placed, eco-reset-x (ADAPT_MASK reads back
0), reset-random (12 of 12), scan-shift (partition 3 chains, top 16 chains,
at most 866 flops), equiv and equiv-routed20, top-overflow20 (0, 0, 0
tracks over in the stage's three global routes), gate-cycles20 (158 gates
as stated) and its selftest, assertions20-selftest, macro-table20 (the
bank's macros where release 1.2 put them), check-withdrawn, flat-timing,
flat-clocks-selftest, views-shift, handoff20 and lef-pins20 passed.
flat-timing-selftest failed at first, because its cut of the period to
3 ns matched only release 1.0's period, and model-compare failed because
its model session set ``clk_smp`` to 6.666 ns; both were fixed (commits
ac80455 and 25bb8db) and pass.

.. code-block:: text

   flat timing func slow: setup 0.115 ns, hold 0.304 ns
   FLAT-CLOCKS PASS func slow
   MODEL-COMPARE lanes slow setup 1.621 1.456 166 explained
   MODEL-COMPARE PASS slow

The constraints limit no clock-path slew beyond Liberty's, so the
slew of every clock-tree pin is held to the clocks and electrical checks of
the sign-off alone; no own check was written for it.

Release run
===========

``make release20`` ran on a clean clone of commit 40cb3d4 with an empty
build folder, started 2026-12-25 23:03:54 UTC and ended 2026-12-26
00:53:45 UTC (110 minutes; a CI trial ran beside it for the first 27).
Both levels were built from release 2.0's sources, the views written one
corner a session, then ``signoff run --release`` on each level and every
own check.

.. code-block:: text

   release 2.0 of 40cb3d4, started 2026-12-25 23:03:54
   SIGNOFF PASS tieq_part_g14: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tieq_top_g14: 31 passed; not applicable: frozen, rebuilt, faults
   LEF-PINS PASS tieq_top: 318 pins, size 5802.72 by 1160.46, the same shapes on Metal3, Metal4, TopMetal2
   flat timing func slow: setup 0.115 ns, hold 0.304 ns
   flat timing func fast: setup 1.789 ns, hold 0.023 ns
   flat timing shift slow: setup 0.475 ns, hold 0.304 ns
   flat timing shift fast: setup 3.735 ns, hold 0.023 ns
   own checks of release 2.0 passed: handoff20 model-compare model-compare-shift lef-pins20 check-withdrawn reset-x reset-x-placed eco-reset-x reset-random scan-shift equiv equiv-routed20 flat-timing top-overflow20 top-overflow20-selftest gate-cycles20 gate-cycles20-selftest assertions20-selftest macro-table20
   RELEASE PASS 2.0 40cb3d4, ended 2026-12-26 00:53:45

The partition's figures equal those of g14-part-1 (setup +0.017 ns, hold
+0.073 ns, 32.04 mW, mutants with survivors 18 and 92), the top's those of
g14-top-1 (survivors 7, 23, 28, 91 and 103), and both ``record`` checks
passed against runs/signoff.csv (18 and 20 items). FLAT-CLOCKS passed at
both corners in both modes, every chain shifted (3 and 16 chains), 12 of 12
random-start resets passed and the model comparisons passed at three
corners. The hand-off is in ``build/handoff20`` of that clone (GDS, LEF,
DEF, netlists, the partition database, Liberty at three corners for both
modes, SPEF per corner, SDC per mode). Flat hold at the fast corner is
0.023 ns, the thinnest margin of the release.

Not run at this commit: ``make release12`` and ``make release11`` (see the
README, Closed and open), the kit's extra-rule DRC decks at the top, and
the sign-off's mutant check with run ``grade``'s rounding case of 7081fef.

Synchronous clear of the profile bank
=====================================

``make clear-timing`` (runs/clear_timing20.rst) found that on the layout of
40cb3d4 the sample-domain reset's asynchronous clear reached the bank
gate's enable up to 2.0 ns after the next edge at the slow corner.
``g14/reset.patch`` (commit b62bf63) clears the bank's registers and the
handshake registers that reach it synchronously, and commit 1db6ce0 set two
of the top's layout settings for release 2.0 (TopMetal1's routing reserve
and the partitions' clock alignment; runs/clear_timing20.rst). The
partition's sources and layout are unchanged.

Whole runs
----------

Run g14-part-2 is ``signoff run signoff/tieq_part_g14.toml -j 8`` and
g14-top-2 ``signoff run signoff/tieq_top_g14.toml -j 8 --record``, both on
the build of b392278 (layout of 1db6ce0), started at 11:55 and 12:58 UTC on
2026-12-26, beside a CI trial. Both passed.

.. code-block:: text

   SIGNOFF PASS tieq_part_g14: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tieq_top_g14: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - tieq_part_g14 (g14-part-2)
     - tieq_top_g14 (g14-top-2)
     - tieq_top_g14 (g14-top-1)
   * - Setup, hold at 5.714 ns, both modes, three corners
     - +0.017 ns, +0.073 ns
     - +0.110 ns, +0.118 ns
     - +0.173 ns, +0.132 ns
   * - Loop, load, throughput, first transfer after hresetn
     - 9, 4, 1.0, 7 cycles
     - 9, 4, 1.0, 7 cycles
     - 9, 4, 1.0, 7 cycles
   * - Power on the workload, typical corner
     - 32.04 mW
     - 149.18 mW
     - 149.35 mW
   * - Static IR drop
     - 0.41%
     - 1.28%
     - 1.22%
   * - Coverage, lines and branches
     - 100%, 98.1%
     - 99.7%, 99.3%
     - 99.7%, 99.3%
   * - Mutants
     - 30 of 30, 19 of 20 in control logic
     - 27 of 30, 17 of 20 in control logic
     - 27 of 30, 18 of 20 in control logic
   * - Cells (synthesis)
     - 22,119
     - 6,760
     - 6,703

The partition's figures equal g14-part-1's and its record check matched (18
items), except that mutant 18 is now caught, by run ``grade``'s rounding
case of 7081fef. g14-top-2 wrote the top's figures into runs/signoff.csv.

Survivors of g14-top-2: 7, 23 and 28 (all), and 91 and 101 (control) are
g14-top-1's 7, 23, 28, 91 and 103, with the arguments above. Mutant 109
(control) is new: the profile bank's ``rd_done`` loses its synchronous
clear. The register takes ``rd_wait && !rd_load`` at every edge of the
bank's clock, which is open through the reset, and ``rd_wait`` is cleared
at the reset's first edge, so ``rd_done`` is clear from the second. While
it is still set the handshake's ``active`` has been cleared, so no
acknowledge or read data follows from it, and the reset lasts at least 8
cycles; no bench run can tell it from the design.

Own checks on the build of b392278
----------------------------------

reset-x, reset-x-placed, eco-reset-x, reset-random (12 of 12), scan-shift,
equiv, equiv-routed20, top-overflow20 (0, 0, 0) and its selftest,
gate-cycles20 and its selftest, assertions20-selftest, macro-table20,
check-withdrawn, flat-timing, clear-timing and clear-timing-selftest, and
model-compare at three corners passed; handoff20, lef-pins20 and
model-compare-shift run in the release run.

.. code-block:: text

   flat timing func slow: setup 0.067 ns, hold 0.329 ns
   flat timing func fast: setup 1.851 ns, hold 0.075 ns
   flat timing shift slow: setup 0.129 ns, hold 0.329 ns
   flat timing shift fast: setup 3.392 ns, hold 0.075 ns
   FLAT-CLEAR PASS func slow: no active clear reaches the macros or the gates: all 248 clear pins of the 248 registers are held at 1
   MODEL-COMPARE lanes slow setup 1.677 1.493 184 explained

CI trial on a clean clone of b392278 with an empty HOME: ``ci: 56 passed,
0 failed`` in 31 minutes, beside the two whole runs.

Release run
-----------

``make release20`` ran on a clean clone of commit 4929a82 with an empty
build folder, started 2026-12-26 13:57:20 UTC and ended at 15:48 UTC (111
minutes). Both levels were
built from release 2.0's sources, then ``signoff run --release`` on each
level and every own check.

.. code-block:: text

   release 2.0 of 4929a82, started 2026-12-26 13:57:20
   SIGNOFF PASS tieq_part_g14: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tieq_top_g14: 31 passed; not applicable: frozen, rebuilt, faults
   LEF-PINS PASS tieq_top: 318 pins, size 5802.72 by 1160.46, the same shapes on Metal3, Metal4, TopMetal2
   flat timing func slow: setup 0.067 ns, hold 0.329 ns
   flat timing func fast: setup 1.851 ns, hold 0.075 ns
   FLAT-CLEAR PASS func slow: no active clear reaches the macros or the gates: all 248 clear pins of the 248 registers are held at 1
   MODEL-COMPARE-SHIFT scan_inputs slow setup 25.4101 25.5457 -136 unexplained
   MODEL-COMPARE-SHIFT FAIL slow: 1 checks with an unexplained difference over 50.0 ps or with paths missing or out of place
   own checks of release 2.0 failed: model-compare-shift

Both levels' figures equal those of g14-part-2 and g14-top-2, their
``record`` checks passed against runs/signoff.csv, the survivors are the
same, and both routed DEFs are byte for byte those of the main build of
b392278. Every other own check passed in that run, clear-timing and its
selftest among them (15 active clear pins, gate enable -2.423 ns, as it
must fail).

``model-compare-shift`` failed on the scan inputs' setup at the slow
corner: the model keeps 136 ps less slack than the block (77 ps at the
typical corner, 29 ps at fast). Both sides' worst path runs from
``scan_in[9]`` on the west edge to the first register of ``u_part3``'s chain
0 at the east end, and the model lumps the wire ahead of the input's first
cell into the pin (685 fF, against 52 fF at ``scan_in[0]``), so the
wrapper's driver takes 0.80 ns into it against 0.38 ns in the block. Commits
d778421 and c12ca2b write that cause into
``scripts/model_compare_shift_explained.txt`` for the slow and typical
corners. In the same clone, pulled to c12ca2b, ``make TIEQ_RELEASE=2.0
model-compare-shift`` passed at all three corners and then ``make
own-checks20`` passed (below). ``make release20`` was not run again in one
piece.

Release 1.0's top, which the run builds for the comparison of the
abstracts' pins, ended its stage's global routes 17, 9 and 3 tracks over;
runs/top_lp_global_route.rst records 24, 25 and 33 for it. Release 1.0 was
not signed off again here, so whether its layout still equals the released
one is not known; the selftest that reads it still fails as it must.

.. code-block:: text

   MODEL-COMPARE-SHIFT scan_inputs slow setup 25.4101 25.5457 -136 explained
   MODEL-COMPARE-SHIFT PASS slow
   MODEL-COMPARE-SHIFT PASS typ
   MODEL-COMPARE-SHIFT PASS fast
   own checks of release 2.0 passed: handoff20 model-compare model-compare-shift lef-pins20 check-withdrawn reset-x reset-x-placed eco-reset-x reset-random scan-shift equiv equiv-routed20 flat-timing clear-timing clear-timing-selftest top-overflow20 top-overflow20-selftest gate-cycles20 gate-cycles20-selftest assertions20-selftest macro-table20

The hand-off is in ``build/handoff20`` of that clone (GDS, LEF, DEF,
netlists, the partition database, Liberty at three corners for both
modes, SPEF per corner, SDC per mode).
