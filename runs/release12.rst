==================
Release 1.2 build
==================

Release 1.2's sources are release 1.1's with the patches in ``lp/``, and its
build runs release 1.0's targets on them under ``build/lp``
(``make TIEQ_RELEASE=1.2 ...``, flow/lp_context.mk).

Release 1.2 is commit 7e8deeb: ``make release12`` on a clean checkout of it
with an empty build folder gave RELEASE PASS (section Release run below).
The sections after it record the earlier build of commit 877e329 in the main
build folder, whose every stage key, recomputed at that commit, matched it,
and its whole sign-off runs: lp-part-2 is
``signoff run signoff/tieq_part_lp.toml -j 8 --record`` on that build
(started 08:47 UTC on 2026-12-25), and lp-top-1 the same for
``tieq_top_lp`` (started 09:51 UTC). The release run gave the same figures
as those runs in every row that both report.

Release run
===========

``make release12`` on a clean clone of commit 7e8deeb, with ``build`` a link
to an empty folder, started 2026-12-25 11:50:47 UTC and ended 13:35:39 UTC
(105 minutes; the machine was shared with the tiled DRC below from 12:16
and with ``make release11`` from 13:29). It synthesized and laid out both
levels from release 1.2's sources, wrote their views, ran
``signoff run --release`` on ``tieq_part_lp`` and then on ``tieq_top_lp``
with 8 threads, and then every own check of ``make own-checks12``:

.. code-block:: text

   SIGNOFF PASS tieq_part_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... synth_cells=21643 ... power_mw=25.541 period_ns=6.666
     setup_slack_ns=0.22144 hold_slack_ns=0.1147
   SIGNOFF PASS tieq_top_lp: 31 passed; not applicable: frozen, rebuilt, faults
   figures: ... synth_cells=6690 ... power_mw=121.4 period_ns=6.666
     setup_slack_ns=0.48005 hold_slack_ns=0.072888
   own checks of release 1.2 passed: handoff12 model-compare model-compare-shift
     lef-pins12 check-withdrawn reset-x reset-x-placed eco-reset-x reset-random
     scan-shift equiv equiv-routed12 flat-timing top-overflow12
     top-overflow12-selftest trace-compare12 trace-compare12-selftest
     gate-cycles12 gate-cycles12-selftest macro-table12
   RELEASE PASS 1.2 7e8deeb, ended 2026-12-25 13:35:39

Both power goals are met: 25.54 mW for the partition (goal 33.0) and
121.4 mW for the top with its four partitions (goal 155), each by the
sign-off's ``goals`` check. The ``record`` checks passed (18 and 19 items):
every recorded figure matches its row in runs/signoff.csv, which runs
lp-part-2 and lp-top-1 wrote, within the check's tolerance (equal but for
the rounding of the partition's wire length). Slack, clocks (port registers within 0.251 ns of the
mean at slow, slew 126 ps at typical; the top's within 0.143 ns, 82 ps),
IR drop (0.33% and 1.08%), coverage and the mutant counts are those of the
tables below. Two notes of the release run are written down here as they
stand: the ``rtl`` check of the partition compares 212 of its 5,701 points
(``u_fir.sum[0][10]`` and 211 more) over 20,000 random cycles rather than
by proof, and that of the top one point of 7,706
(``u_mse_monitor.high_low[7]``); ``make equiv-routed12`` proves both levels'
routed netlists equal to release 1.2's sources with the equivalence checker
in the same run. The kit's extra DRC rules are left out of the top's and the
partition's release runs at this size, as for releases 1.0 and 1.1; the
tiled run below stands in for decks 0 and 4 at the top.

The own checks gave what the table under Own checks lists, with one
difference in the top's global route: the stage's three global routes ended
6, 0 and 0 tracks over in the release build, where the build of 877e329
logged 0, 1 and 0, so the last route is clean in both. ``make picture12``,
``make power-groups12`` and the checks' figures (flat timing, LEF pins,
trace comparison, gate cycles) gave the same results on the release build as
on the earlier one: the picture is byte for byte runs/tieq_top_lp_routed.png,
and the power groups are those of runs/power.rst. ``make clock-tree12`` was
not run on the release build, since it also reads release 1.1's ECO'd top,
which ``make release12`` does not build.

The hand-off in ``build/handoff12``: for the partition its GDS, LEF, DEF,
netlist, database, and Liberty and SPEF at slow, typical and fast; for the
top its GDS, LEF, DEF, netlist with and without supplies, SDC of both modes,
SPEF at three corners, and Liberty at three corners for each mode.
``check-withdrawn`` found the withdrawn memory in none of its 36 files and
the build's netlists.

Partition
=========

.. code-block:: text

   SIGNOFF PASS tieq_part_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=21643 ... power_mw=25.541 period_ns=6.666
     setup_slack_ns=0.22144 hold_slack_ns=0.1147

Run lp-part-2 passed every check (63 minutes with 8 threads, most of it the
simulator's build of the bench and the rtl and equiv proofs). Its
``record`` check reads N/A because the run wrote its figures into
runs/signoff.csv. The run before it, lp-part-1 on the same layout, failed
only ``rtl``: the tap accumulators, written per phase under their own
gates, have no partner in the RTL, which reads their bits under the names
of the taps they feed. ``tieq_part_lp`` now lists them as retimed, and
``make equiv-routed12`` proves the routed netlist equal to the RTL with the
equivalence checker.

.. list-table::
   :header-rows: 1

   * - Figure (tieq_part_lp, run lp-part-2)
     - Value
   * - Setup and hold, both modes, three corners
     - +0.221 ns, +0.115 ns
   * - Clocks
     - port registers at most 0.251 ns from the mean (limit 0.5); sink slew
       at typical 126 ps (limit 150); mean insertion 1.135 ns slow, 0.524
       ns fast; skew 0.380 ns
   * - Power, IR drop
     - 25.541 mW (goal 33.0); 0.33%
   * - Coverage
     - 100% of lines, 97.8% of branches (the skip arm of the return
       register, ``MISMATCH_SKIPS``, as before)
   * - Mutants
     - 30 of 30, 19 of 20 in control logic
   * - DRC with the kit's extra rules, LVS, antenna, routing
     - pass

The control survivor, mutant 92, sticks ``u_history.sample_write_enable``
at 1. It is equivalent in release 1.2: the sample memory's write address and
data registers are gated and load only with an instant, so with the enable
stuck they write the word they last wrote, with the same data, in every
cycle, and the memory never holds another value than with the enable as
designed. The same mutant was caught in release 1.1, where those registers
loaded every cycle.

Top
===

Run lp-top-1 read the partition's report of lp-part-2 and passed every
check (60 minutes with 10 threads, beside a CI trial):

.. code-block:: text

   SIGNOFF PASS tieq_top_lp: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... synth_cells=6690 ... power_mw=121.4 period_ns=6.666
     setup_slack_ns=0.48005 hold_slack_ns=0.072888

.. list-table::
   :header-rows: 1

   * - Figure (tieq_top_lp, run lp-top-1)
     - Value
   * - Setup and hold, both modes, three corners
     - +0.480 ns, +0.073 ns (release 1.1: +0.547, +0.119)
   * - Clocks
     - port registers at most 0.143 ns from the mean; sink slew at typical
       82 ps; ``clk_smp`` mean insertion 2.914 ns at slow
   * - Power
     - 121.4 mW (goal 155): each partition at the 25.54 mW of its own run,
       and 19.24 mW in the top's own cells
   * - IR drop
     - 1.08% (limit 1.8%)
   * - Coverage
     - 99.7% of lines, 99.2% of branches (``tieq_ref_sched.sv:92``, the
       skip arm at ``tieq_lms.sv:427``, as in release 1.1)
   * - Mutants
     - 27 of 30 (2 more proved equivalent), 18 of 20 in control logic
       (1 proved equivalent, 1 set aside)
   * - Levels
     - the partition's report says PASS
   * - DRC, LVS, antenna, routing
     - pass; the kit's extra rules are left out at this size, as for
       releases 1.0 and 1.1

Of the three survivors, mutant 6 (a bit of ``previous_tail`` in
``u_part1``'s window unit stuck at 1) and mutant 29 (``hist_valid`` held
true in the scheduler) are the survivors 7 and 27 of release 1.1's draw,
with the arguments of runs/mutants.rst. Mutant 24 takes the reset of
``step_update`` in ``u_part0``'s engine. It survives because the sign-off's
runs start from random two-state values: the flag's gate opens whenever the
flag is 1, so the first clock edge inside ``rst_smp_n`` loads the 0 of
``product_update``, which is reset, and the accumulators are held in reset
all the while. In four states the flag starts unknown and the gate with it,
and the faulty copy with this change fails the ``gating`` run in the
simulator at cycle 25 (faulty copies, under Bench). So it is caught by a four-state run but not by the sign-off's
draw, and no test of the sign-off's bench can catch it.

The control draw of the release run leaves two survivors (lp-top-1 counted
the same 18 of 20; its survivors' names were not written down). Mutant 103 sticks ``start_coef`` at 1 as the condition that
loads the bank's coefficient select (``tieq_profile_bank.sv:157``). It is
mutant 101 of release 1.1's fixed draw, on the same line of a file that
neither release 1.1 nor release 1.2 changes, and the argument of
runs/mutants.rst (Release 1.1) holds as written: the select is used once, at
step 7 of a coefficient read, and is loaded from ``hold_addr``, which does
not change while a read is under way. Mutant 91 takes the reset of
``west_valid`` in the output merge (``tieq_out_merge.sv:91``), a register
that release 1.2 put behind the west return gate. The gate's enable is the
OR of the two west partitions' ``ret_valid`` and ``west_valid`` itself, so
while the register holds 1 the gate is open and it loads the partitions'
``ret_valid``, and while it holds 0 it stays 0 until a partition returns.
The partitions enter reset one edge after the top's logic (specification,
Sample-domain reset), so from any start value the register is 0 by the
second clk_smp edge of the internal reset and stays 0 until the reset ends;
``rst_smp_n`` is held for at least 8 cycles with the clock running. From
then on it takes the values it takes with its reset. Its other fields keep
their reset, and the merge's ``ret_valid`` is read only by the control
block's counters, the profile bank and the error monitor, which are held in
the same internal reset while the register may differ. We judge it equivalent. The four-state reset
bench of the top (``make TIEQ_RELEASE=1.2 eco-reset-x-rtl``) was run on a
copy of release 1.2's sources with this reset removed, on a scratch folder:
it passed, as on the true sources (RESET-X PASS, 0 errors in 120 cycles),
since even from an unknown start the register is 0 after the first edges
of the reset.
No test at the pins can tell the two apart.

Bench
=====

Release 1.2's bench patch adds ``+test=gating`` to the sign-off's bench and
the gate bench ``tieq_gate_tb`` beside it (lp/README.rst). ``gating`` passed
in the simulator on release 1.1's sources (31.5 s) and on release 1.2's
(20.9 s) with the same summary line (113,293 output checks, 23,592 hits),
and in the sign-off's bench check of both levels. Each was run once on a
faulty copy of release 1.2's RTL in the simulator, on a scratch folder:

.. list-table::
   :header-rows: 1

   * - Fault
     - ``gating``
     - Gate bench
   * - wait gate opens only for a hit entering (G1)
     - fails at cycle 146 (``out_data`` of phase 1)
     - fails, 41 gates
   * - step gate without its hold term
     - fails at cycle 146
     - fails, 12 gates
   * - tap gate without its load term
     - fails at cycle 12,451 (load into an idle engine)
     - fails, 8 gates
   * - return gate without ``readout_valid``
     - fails (a coefficient read returns 0)
     - fails, 4 gates
   * - read gate without ``read_due``
     - fails at cycle 137 (``out_data`` unknown)
     - fails, 9 gates
   * - mean gate without ``total_full``
     - fails (an MSE read)
     - fails (open 8,190 cycles, rule 312)
   * - ``error_valid`` without reset
     - fails at cycle 19,008 (``rst_smp_n`` across a hit)
     - passes
   * - ``step_update`` without reset
     - fails at cycle 25 (unknown after power-up)
     - passes
   * - wait gate forced open
     - passes (no change at a pin)
     - fails (open 11,693 cycles, rule 3,098)
   * - instant gates forced open
     - passes
     - fails, 28 gates
   * - scheduler hit gate forced open
     - passes
     - fails (open 11,693, rule 8,203)

The committed selftests repeat two of these with make:
``trace-compare12-selftest`` (the wait gate of the first row) and
``gate-cycles12-selftest`` (the wait gate forced open). The gate bench
covers the workload run only, in which ADAPT_EN is never 0 and no phase is
held, so the rules' branches for a hit that does not adapt are not
exercised there; ``gating`` exercises them at the pins.

Own checks
==========

Each ran on the build of 877e329, ``make TIEQ_RELEASE=1.2 CHECK`` (the list
of ``make own-checks12``), and passed; each passed again in the release run,
with the same figures except where a row says otherwise:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``reset-x``, ``reset-x-placed``, ``eco-reset-x``
     - RESET-X PASS for both levels on the RTL, the synthesized and the
       placed netlists, and for the top with its ADAPT_MASK read-back on
       the RTL, synthesized and routed netlists
   * - ``reset-random``
     - 12 of 12 runs
   * - ``scan-shift``
     - the partition's 3 chains (769, 769 and 770 flops, within the
       floorplan's 1,500) and the top's 16 chains (up to 770 flops through a
       partition, 558 to 559 in the top's own three, 99 on ``hclk``) shift
   * - ``equiv``, ``equiv-routed12``
     - both levels' synthesized and routed netlists EQUIVALENT to release
       1.2's sources
   * - ``trace-compare12`` and selftest
     - 12 runs, 688,526 cycles, every top port and partition pin alike with
       release 1.1; fails on a gate without its hold term and on a cut
       trace (runs/release12_compare.rst)
   * - ``gate-cycles12`` and selftest
     - GATES PASS 93 gates over cycles 33 to 11,725 of the workload; fails
       with the wait stage gate forced open
   * - ``top-overflow12`` and selftest
     - global route 0, 1 and 0 tracks over (6, 0 and 0 in the release
       run), the last route clean; fails on release 1.0's top (33)
   * - ``flat-timing``
     - setup +0.208 ns, hold +0.262 ns (func slow), +2.782/+0.049 ns (func
       fast), +0.455/+0.262 and +4.165/+0.049 ns (shift); FLAT-CLOCKS PASS
       in all four, latest launch 0.287 ns after a partition's mean
   * - ``lef-pins12``
     - 318 pins, size 5802.72 by 1160.46, the same shapes as release 1.0's
       abstract
   * - ``handoff12``, ``check-withdrawn``
     - hand-off in ``build/handoff12``; the withdrawn memory in none of 36
       files
   * - ``macro-table12``
     - the generated table equals the routed DEF
   * - ``model-compare``, ``model-compare-shift``
     - MODEL-COMPARE PASS and MODEL-COMPARE-SHIFT PASS at slow, typical and
       fast, against the parasitics of run lp-top-1; every difference over
       50 ps is one of the causes already written down (the reference
       register's derate, clock-to-output arcs without derate), up to
       186 ps on the lanes' setup at slow

CI
==

``.ci/run`` on a clean clone of commit 9fbe196 with an empty HOME: 56
passed, 0 failed, in 27 minutes (10:02 to 10:29 UTC, on a machine shared
with run lp-top-1). Release 1.2's steps ran beside release 1.0's line: its
bench check on the top (16 minutes, most of it the simulator's build), the
gate bench, both levels through detailed routing in 2 and 3 minutes, the
routed checks of both levels and the top's overflow check. Nothing of
release 1.2 had to move to the release targets.

Again on a clean clone of commit 14a63d0 (the release records after
7e8deeb) with an empty HOME, from 14:49 to 15:09 UTC on 2026-12-25, beside
the tiled DRC: 56 passed, 0 failed, in 20 minutes.
And on a clean clone of commit b443fbf (the deep DRC targets added) with an
empty HOME, from 16:15 to 16:39 UTC, beside the deep and tiled DRC runs: 56
passed, 0 failed, in 24 minutes.

Extra-rule DRC in tiled mode
============================

``make drc-tiled`` runs the kit's extra-rule decks 0 (wells and active, 179
rules) and 4 (latch-up) on copies made at run time in KLayout's tiled mode:
the operations that reach a known distance (booleans, sizing, edges and
distance checks) run in 500 um tiles with borders of 75 um (deck 0, the
reach of its largest rule) and 20 um (deck 4), and the operations on whole
shapes run flat. ``make drc-tiled-selftest`` cut a 400 um window of release
1.1's ECO'd top with 52 planted faults; the kit's own deck run flat found
4,079 markers over 272 rules there, and the tiled copies covered the same
area with their markers on every rule of both decks (tiling splits some
markers at tile lines, so six rules count a few more). The comparison fails
on a report with one marker removed.

The tiled run on the whole ECO'd top of release 1.1 (its GDS unchanged since
2026-12-24 17:31), with 3 threads, started at 08:30 UTC. At 10:51 it was
still in the latch-up deck, whose flat operations had logged 34 steps, the
last one the deck's universal ``drc`` operation at line 890 of the copy,
which had run since 09:15; no rule had reported. It ended with the
session, so it gave no verdict.

Release 1.2's top
-----------------

Both decks ran on a copy of the release run's top GDS
(``build/lp/backend/tieq_top/views/final.gds`` of the build of 7e8deeb,
SHA-256 46654055...8c28, written at 11:53 UTC and not changed after), each
deck in a ``make drc-tiled`` of its own, side by side from 12:16 UTC on
2026-12-25: the wells deck with 3 threads, the latch-up deck with 2. From
15:10 and 15:23 the same decks ran on the same copy in the kit's deep
(hierarchical) mode, ``make drc-latchup-deep`` with 8 threads (of commit
a944ed9; b443fbf renamed it ``make drc-deep-latchup`` with the same command)
and ``make drc-deep-wells`` with 6: a copy of each deck keeps the kit's deep mode and
only adds log lines. ``make drc-deep-selftest`` ran both deep copies on the
selftest window, where the kit's deck run flat found 3,174 markers of the
wells rules and 52 of LU.c: each deep report, with each marker placed at
every instance of its cell, covered the same area rule by rule, and the
comparison failed with one marker of NW.a or of LU.c left out (LU.c1 has
no marker in the window, so it is not exercised there).

What ended, as of 16:30 UTC, when this was written (the runs went on until
the session landed):

- Wells deck: the same 43 rule outputs ended in both modes, each with 0
  markers: NW.a, NW.c, NW.c1, NW.d, NW.d1, NW.e, NW.e1, NW.f, PWB.a to
  PWB.c, NBL.a, NBLB.a to NBLB.d, Act.c, Act.d, Act.e, AFil.a, AFil.a1,
  AFil.b, AFil.i, TGO.a to TGO.e, Gat.a3, Gat.a4, Gat.b1, Gat.c (two
  outputs), Gat.e, Gat.f, GFil.a, GFil.b, GFil.c, GFil.f, GFil.j, pSD.a,
  pSD.b and pSD.c. The tiled run took 2 h 46 min to get there, the deep run
  41 minutes. Both then stood in pSD.d (pSD space to N+ active in the
  p-well), the tiled run since 15:02 and the deep run since 16:04; the other
  135 rules of the deck had not run.
- Latch-up deck: no rule ended in either mode. Both stood in the deck's
  ``ext_interacting`` helper on its second call, which selects the N+ active
  shapes that touch a butted substrate tie: the tiled run since 12:38, the
  deep run since 15:16.

The cause is the same in both decks and both modes. A window of 600 by 600
um of the top (x 2,000 to 2,600 um, y 100 to 700 um), read by KLayout's
Python module, holds 61,166 merged N+ active shapes, while the merged
substrate tie strips along the rows reach 4,432 corners within the window
alone, and across a row of the top they run for millimetres. The helper
(``ext_interacting``, and in pSD.d the deck's handling of touching edges
in ``ext_separation``) works through the N+ shapes one by one against the
strips or the pSD shapes that they touch, so each step scans such a long
shape again for every one of millions of small ones. Tiles do not help,
since these steps select whole shapes and run flat in the tiled copy; the
deep run stalled at the same steps, which fits strips merged across the
cells of a row (not examined further).
A copy of the GDS without the SRAMs' contents stopped at the same step, so
the memories are not the cause.

Both decks are kept open: the 43 rules above found nothing, and the rest
of deck 0 and all of deck 4 have no verdict on the top. A run that ends
would need the helpers to test a shape against only the part of a strip
near it (a change of the kit's rules as written, with a test of its own
against the kit's deck), or a machine and a session long enough for the
runs as they stand; neither was done. The partitions' own runs of
``tieq_part_lp`` with the extra rules (lp-part-2) passed every deck on the
partition's layout.
