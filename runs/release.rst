===========
Release 1.0
===========

Release 1.0 is commit 5783aa3. It was built by ``make release`` in a fresh
clone of that commit, with the build folder a link to an empty cache folder.
The target checks that the checkout has no change and that the build folder
holds nothing but the macro list, which make writes from the kit before any
target, and then runs ``make signoff SIGNOFF_ARGS=--release``: the whole flow
of both levels to GDS and their views, ``signoff run --release`` on the
partition and then on the top, at 8 cores each, and every own check. The run
started at 04:50:08 and ended at 05:31:08 (41 minutes), with exit 0:

.. code-block:: text

   release of 5783aa3, started 2026-12-24 04:50:08
   SIGNOFF PASS tieq_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tieq_top: 31 passed; not applicable: frozen, rebuilt, faults
   check_withdrawn: RM_IHPSG13_1P_256x48_c2_bm_bist appears in none of 39 files
   RESET-X PASS tieq_part
   RESET-X PASS tieq_top
   reset-random: 12 of 12 runs passed
   SCAN-SHIFT PASS tieq_part: 3 chains
   SCAN-SHIFT PASS tieq_top: 16 chains
   verdict EQUIVALENT (exit 0) (both levels)
   FLAT-TIMING PASS, FLAT-CLOCKS PASS (func and shift, slow and fast)
   MODEL-COMPARE PASS slow, typ, fast
   own checks passed: handoff model-compare check-withdrawn reset-x reset-x-placed reset-random scan-shift equiv flat-timing correlate cell-counts
   RELEASE PASS 5783aa3, ended 2026-12-24 05:31:08

The release bars leave nothing open: ``signoff/pending`` is empty, and each
level's record check found its figures within 2% of ``runs/signoff.csv``.
The layouts are runs be-23 and tb-12 of the run table. The flow gave the same
DEF files, byte for byte, as the builds in which those runs were made.

Sign-off figures
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup, worst over modes and corners (ns)
     - +0.247
     - +0.554
   * - Hold, worst over modes and corners (ns)
     - +0.125
     - +0.104
   * - Clock skew (ns)
     - 0.112
     - 0.375
   * - Static IR drop, worse rail
     - 0.363%
     - 1.213%
   * - Power on the workload (mW)
     - 36.9
     - 171.6
   * - Lines and branches covered
     - 100%, 97.7%
     - 99.7%, 99.2%
   * - Mutants caught, all and in control
     - 30 of 30, 18 of 20
     - 27 of 30, 19 of 20
   * - Router and DRC violations
     - 0, 0
     - 0, 0
   * - Standard cells placed (sign-off's count, fill left out)
     - 26,871
     - 14,818

The partition's DRC ran with the kit's extra rules. The top's ran without
them, as the release bars allow at over 10,000 cells, and took 22 minutes
(1,323 s). It treats the partitions as black boxes checked by their
own run. Its report lists 8 markers (M2.a and M2.b, four of each) inside the
partitions, at one spot of each copy, which it does not count. They lie on a
5 nm router patch of ``part_id[0]`` between two vias at the partition's
north edge. The partition's own run of the same GDS, where the patch merges
with the vias' metal, reports none (runs/layout_checks.rst).

Own checks
==========

The hand-off (``build/handoff/``) holds, for the top, the merged GDS, DEF,
netlist and netlist with supplies, LEF, Liberty and SPEF at the slow,
typical and fast corners, and the constraints of each mode; and for the
partition its routed database, DEF, GDS, LEF, netlist, and Liberty and SPEF
at three corners. The target listed 26 files with their sizes, from 135 kB
(the constraints) to 96 MB (the top's GDS).

The flat timing, clock report, model comparison, correlation and cell counts
of the release build are the same as those in runs/flat_timing.rst,
runs/top_model.rst, runs/correlation.rst and runs/cell_counts.rst, which
were written on the same layouts.

What the release did not run
============================

- The top's DRC with the kit's extra rules, and the stricter antenna deck,
  are run by hand on the same layout (runs/layout_checks.rst).
- CI (``.ci/run``, 43 steps) ran on a clean clone of the same commit beside
  the release and passed all 43 in 17.5 minutes. It is not part of ``make
  release``.

Later run
=========

``make release`` ran again on a clean checkout of commit f49e3d1, which
holds release 1.1's ECO files beside the frozen ones, from 00:13:42 to
01:23:10 UTC on 2026-12-25: ``SIGNOFF PASS`` on both levels under the release
bars, every own check passed, and the same figures as above (top setup
+0.554 ns, hold +0.104 ns, 171.6 mW). runs/release11.rst has its lines.

At release 1.2's commit
=======================

``make release`` ran again on a clean checkout of commit 7e8deeb, the
release 1.2 commit, with ``build`` a link to an empty folder, from 14:12:55
to 14:49:10 UTC on 2026-12-25 (36 minutes, beside the tiled DRC):

.. code-block:: text

   SIGNOFF PASS tieq_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tieq_top: 31 passed; not applicable: frozen, rebuilt, faults
   own checks passed: handoff model-compare check-withdrawn reset-x reset-x-placed reset-random scan-shift equiv flat-timing correlate cell-counts
   RELEASE PASS 7e8deeb, ended 2026-12-25 14:49:10

with the figures above: top setup +0.554 ns, hold +0.104 ns, 171.6 mW, IR
1.21%; flat timing ``func`` slow setup +0.210 ns, fast hold +0.107 ns; the
top's mutants 27 of 30 (three more proved equivalent) and 19 of 20.
Release 1.2's files beside release 1.0's leave release 1.0's build as it was.
