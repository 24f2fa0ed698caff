=====================
Release 1.1 run
=====================

``make release11`` ran on a clean checkout of commit 2015daa with an empty
build folder, from 20:17 to 21:27 UTC on 2026-12-24. It built release 1.0's
databases of both levels, ran the ECO stage, ran ``signoff run --release``
on the partition and then on ``tieq_top_eco``, and ran every own check of
release 1.1 with the 1.1 hand-off.

Both sign-off runs passed under the release bars:

.. code-block:: text

   SIGNOFF PASS tieq_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tieq_top_eco: 32 passed; not applicable: rebuilt, faults

The ECO stage gave the layout of run eco-8 to the cell (419 cells added, 12
removed, none moved or resized, 1,023 nets rerouted in the sign-off's count),
and the sign-off's figures equal those of run whole-2 in the main build.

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
     - 26 of 30 (2 more proved equivalent), 19 of 20 in control
   * - Frozen figures against their goals
     - moved 0 (0), added 419 (750), removed 12 (20), nets rerouted 1,023
       (1,500)

The worst paths of the release run's slack check (``func``; setup at the slow
corner, hold at the fast one), slack first:

.. code-block:: text

   setup 0.5471 u_profile_bank.g_macro[1].u_sram.u_mem -> u_profile_bank.read_word[45]$_DFF_P_
   setup 0.5666 u_profile_bank.g_macro[2].u_sram.u_mem -> u_profile_bank.read_word[88]$_DFF_P_
   setup 0.8475 u_ahb_slave.hold_wdata[0]$_DFFE_PP_ -> u_profile_bank.write_word[32]$_DFFE_PP_
   hold  0.1189 hwdata[12] -> u_ahb_slave.hold_wdata[12]$_DFFE_PP_
   hold  0.1200 u_profile_bank.write_word[45]$_DFFE_PP_ -> u_profile_bank.g_macro[1].u_sram.u_mem

The bounded crossing into ``u_ctrl.rdata`` and the mask registers, which
missed by 0.465 ns in run eco-4, is no longer among the twenty worst setup
paths.

Of the own checks, all passed but two. ``lef-pins-compare`` and its selftest
failed because release 1.0's top abstract, their reference, had not been
written: the 1.1 release run makes release 1.0's databases but not its views.

.. code-block:: text

   lef_pins_compare: build/backend/tieq_top/views/tieq_top.lef: no such file
   own checks of release 1.1 failed: lef-pins-compare lef-pins-compare-selftest

Commit da53d0e makes release 1.0's views their prerequisite. In the same
build folder, pulled to da53d0e, ``make lef-pins-compare
lef-pins-compare-selftest`` then wrote release 1.0's views and passed (318
pins, the same shapes; the selftest fails on the moved pin as it must). The
whole release run was not repeated on da53d0e within the session, so
``make release11`` has not yet passed in one run from a clean checkout.

The other own checks passed in the release run: the frozen table, the
derivation's selftest, the global-route overflow check and its selftest,
the random-start resets (24 of 24), the hand-off, both model comparisons
and their selftests at three corners, the withdrawn check (35 files), the
four-state reset and scan shift of the ECO'd top with their selftests, both
equivalence proofs and their selftests, and flat timing with its selftests.

CI ran on a clean clone of commit a7ec791 with an empty ``HOME``
(``.ci/run``), from 21:34 to 21:58 UTC, beside the whole sign-off run of
release 1.0's top: 48 steps passed and none failed, in 24 minutes. The
ECO's steps (stage, frozen table, overflow check, the sign-off's frozen
check and the ECO'd netlist's equivalence) took about 5 minutes beside the
main line.

Release 1.0 was signed off again at commit a7ec791: ``make signoff`` in the
main build folder, whose release 1.0 databases make found up to date, ran
from 21:21 to 22:25 UTC and gave ``SIGNOFF PASS tieq_part: 30 passed`` and
``SIGNOFF PASS tieq_top: 31 passed``, and every own check of release 1.0
passed (handoff, model-compare, check-withdrawn, reset-x, reset-x-placed,
reset-random, scan-shift, equiv, flat-timing, correlate, cell-counts). The
release 1.1 run above rebuilt release 1.0's databases of both levels from an
empty build folder, but ``make release`` for 1.0 itself was not run again.
