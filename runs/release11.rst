=====================
Release 1.1 run
=====================

``make release11`` ran on a clean checkout of commit f49e3d1 with an empty
build folder, from 22:48:32 on 2026-12-24 to 00:07:32 UTC on 2026-12-25 (79
minutes, on this machine's 15 cores beside the extra-rule DRC below). It
built release 1.0's databases of both levels, ran the ECO stage, ran
``signoff run --release`` on the partition and then on ``tieq_top_eco``, and
ran every own check of release 1.1 with the 1.1 hand-off. It ended with

.. code-block:: text

   SIGNOFF PASS tieq_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tieq_top_eco: 32 passed; not applicable: rebuilt, faults
   own checks of release 1.1 passed: eco-frozen eco-diff-selftest eco-overflow
     eco-overflow-selftest eco-reset-random handoff-eco lef-pins-compare
     lef-pins-compare-selftest model-compare-eco model-compare-eco-selftest
     model-compare-shift model-compare-shift-selftest eco-check-withdrawn
     eco-reset-x eco-reset-x-selftest eco-scan-shift eco-scan-shift-selftest
     equiv-eco equiv-eco-selftest equiv-eco-constrained
     equiv-eco-constrained-selftest eco-flat-timing eco-flat-timing-selftest
   RELEASE PASS 1.1 f49e3d1, ended 2026-12-25 00:07:32

(the list of own checks is wrapped here). So ``make release11`` passed in
one run from a clean checkout, and release 1.1 is commit f49e3d1. Commits
after da53d0e changed records and the patience of ``make eco-drc-extra``
only, which the release run does not use.

The ECO stage gave the layout of run eco-8 to the cell: its DEF and its
netlist are byte for byte those of run eco-8 in the main build folder, and
its GDS differs from eco-8's only in the dates of its library and cell
records (compared record by record). The sign-off's figures equal those of
run whole-2 in the main build.

.. list-table::
   :header-rows: 1

   * - Figure (tieq_top_eco)
     - Value
   * - Setup and hold, both modes, three corners
     - +0.547 ns, +0.119 ns
   * - Power, IR drop
     - 171.7 mW, 1.22%
   * - Coverage
     - 99.7% of lines, 99.2% of branches
   * - Mutants
     - 26 of 30 (86.7%; 2 more proved equivalent), 19 of 20 in control
   * - Frozen figures against their goals
     - moved 0 (0), added 419 (750), removed 12 (20), resized 0, nets
       rerouted 1,023 (1,500)

Own checks of that run, in figures: the edit session's global route
overflows by 0 tracks before the edit and 0 on the final layout (4 on 4
edges right after the edit, which the selftest shows); the LEF pin
comparison found 318 pins with the same shapes (the antenna figures of 11
pins differ and are not compared; the selftest reports the moved pin);
flat timing on the ECO'd top's own extraction gave setup +0.210 ns and hold
+0.377 ns in ``func`` at the slow corner, +2.826 and +0.119 ns at the fast
corner, and +0.861/+0.377 and +4.269/+0.119 ns in ``shift``; both
equivalence proofs (ECO'd netlist against the patched RTL, and the
constrained one against release 1.0's routed top) were EQUIVALENT and their
selftests NOT-EQUIVALENT; the withdrawn check read 35 files; the partition's
figures were those of release 1.0 (setup +0.247 ns, hold +0.125 ns,
36.9 mW, IR 0.363%).

The worst paths of the release run's slack check (``func``; setup at the slow
corner, hold at the fast one; from its setup.rpt and hold.rpt), slack first:

.. code-block:: text

   setup 0.5471 u_profile_bank.g_macro[1].u_sram.u_mem -> u_profile_bank.read_word[45]$_DFF_P_
   setup 0.5666 u_profile_bank.g_macro[2].u_sram.u_mem -> u_profile_bank.read_word[88]$_DFF_P_
   setup 0.5732 u_profile_bank.g_macro[4].u_sram.u_mem -> u_profile_bank.read_word[138]$_DFF_P_
   hold  0.1189 hwdata[12] -> u_ahb_slave.hold_wdata[12]$_DFFE_PP_
   hold  0.1192 hwdata[5] -> u_ahb_slave.hold_wdata[5]$_DFFE_PP_
   hold  0.1200 u_profile_bank.write_word[45]$_DFFE_PP_ -> u_profile_bank.g_macro[1].u_sram.u_mem

The bounded crossing into ``u_ctrl.rdata`` and the mask registers, which
missed by 0.465 ns in run eco-4, is no longer among the twenty worst setup
paths.

The run before it
==================

An earlier ``make release11`` on a clean checkout of commit 2015daa (20:17
to 21:27 UTC on 2026-12-24) gave the same two SIGNOFF PASS verdicts and the
same figures, but two own checks failed: ``lef-pins-compare`` and its
selftest lacked release 1.0's top abstract, their reference, which the 1.1
run did not make.

.. code-block:: text

   lef_pins_compare: build/backend/tieq_top/views/tieq_top.lef: no such file
   own checks of release 1.1 failed: lef-pins-compare lef-pins-compare-selftest

Commit da53d0e made release 1.0's views their prerequisite; the run above,
on f49e3d1, is the first in which every own check passed in one run.

Other runs
==========

CI ran on a clean clone of commit a7ec791 with an empty ``HOME``
(``.ci/run``), from 21:34 to 21:58 UTC, beside the whole sign-off run of
release 1.0's top: 48 steps passed and none failed, in 24 minutes. The
ECO's steps (stage, frozen table, overflow check, the sign-off's frozen
check and the ECO'd netlist's equivalence) took about 5 minutes beside the
main line.

``make release`` for release 1.0 then ran on another clean checkout of
f49e3d1 with an empty build folder, from 00:13:42 to 01:23:10 UTC on
2026-12-25 (70 minutes, beside the extra-rule DRC and, from 00:41, a CI
trial). It rebuilt release 1.0 and ended with

.. code-block:: text

   SIGNOFF PASS tieq_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tieq_top: 31 passed; not applicable: frozen, rebuilt, faults
   own checks passed: handoff model-compare check-withdrawn reset-x reset-x-placed reset-random scan-shift equiv flat-timing correlate cell-counts
   RELEASE PASS f49e3d1, ended 2026-12-25 01:23:10

with release 1.0's figures (runs/release.rst): top setup +0.554 ns and hold
+0.104 ns, 171.6 mW, IR 1.21%; flat timing ``func`` slow setup +0.210 ns,
fast hold +0.107 ns. So the frozen sources and scripts still build and sign
off release 1.0 beside the ECO's files.

Earlier, at commit a7ec791, ``make signoff`` in the main build folder, whose
release 1.0 databases make found up to date, ran from 21:21 to 22:25 UTC on
2026-12-24 and gave the same two verdicts with every own check of 1.0.

CI ran again on a clean clone of commit fcc893d with an empty ``HOME``, from
00:41 to 01:17 UTC, beside the release 1.0 run above and the extra-rule
DRC: 48 steps passed and none failed, in 36 minutes, over the 30-minute aim
with the machine shared; the run of a7ec791 above took 24 minutes beside a
sign-off run.

At release 1.2's commit
=======================

Release 1.2 adds its own build context beside releases 1.0 and 1.1, so
``make release11`` ran again on a clean clone of commit 7e8deeb, the release
1.2 commit, with ``build`` a link to an empty folder, from 13:29:22 to
14:12:23 UTC on 2026-12-25 (43 minutes, beside the end of ``make release12``
on another clone and the tiled DRC). It rebuilt release 1.0's databases of
both levels and the ECO, and ended with

.. code-block:: text

   SIGNOFF PASS tieq_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tieq_top_eco: 32 passed; not applicable: rebuilt, faults
   own checks of release 1.1 passed: eco-frozen eco-diff-selftest eco-overflow
     eco-overflow-selftest eco-reset-random handoff-eco lef-pins-compare
     lef-pins-compare-selftest model-compare-eco model-compare-eco-selftest
     model-compare-shift model-compare-shift-selftest eco-check-withdrawn
     eco-reset-x eco-reset-x-selftest eco-scan-shift eco-scan-shift-selftest
     equiv-eco equiv-eco-selftest equiv-eco-constrained
     equiv-eco-constrained-selftest eco-flat-timing eco-flat-timing-selftest
   RELEASE PASS 1.1 7e8deeb, ended 2026-12-25 14:12:23

with release 1.1's figures: partition setup +0.247 ns, hold +0.125 ns,
36.92 mW; ECO'd top setup +0.547 ns, hold +0.119 ns, 171.7 mW, IR 1.21%;
frozen moved 0, added 419, removed 12, rerouted 1,023; coverage 99.7% and
99.2%; mutants 27 of 30 (three more proved equivalent) and 19 of 20 at the
top, 30 of 30 and 18 of 20 in the partition. ``make release`` for release
1.0 at the same commit is in runs/release.rst (section At release 1.2's commit).
