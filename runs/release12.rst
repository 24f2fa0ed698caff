==================
Release 1.2 build
==================

Release 1.2's sources are release 1.1's with the patches in ``lp/``, and its
build runs release 1.0's targets on them under ``build/lp``
(``make TIEQ_RELEASE=1.2 ...``, flow/lp_context.mk). Both levels were laid
out again in the main build folder on 2026-12-25, and every stage key of
that build, recomputed at commit 877e329, matches it, so the build is what
that commit's files make. Sign-off run lp-part-2 is
``signoff run signoff/tieq_part_lp.toml -j 8 --record`` on that build
(started 08:47 UTC), and lp-top-1 the same for ``tieq_top_lp`` (started
09:51 UTC). ``make release12`` from a clean
checkout has not been run yet.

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

(The top's run lp-top-1 is recorded here when it ends.)

Own checks
==========

Each ran on the same build, ``make TIEQ_RELEASE=1.2 CHECK`` (the list of
``make own-checks12``), and passed:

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
     - global route 0, 1 and 0 tracks over, the last route clean; fails on
       release 1.0's top (33)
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
