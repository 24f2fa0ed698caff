=====================================================
Release 2.0: the reset's clear at the profile bank
=====================================================

The specification (Sample-domain reset) synchronizes both edges of
``rst_smp_n`` so that the bank macros' inputs and the clock-gate enables
change only after clk_smp edges, and the bank keeps its contents through
the reset. The synchronizer only moves the clear to just after an edge.
Whether a register's asynchronous clear then reaches a macro's pins outside
its hold window, and the bank gate's enable before the next edge, is a
timing question that neither the sign-off nor the flat timing answered:
the timer does not time through a register's clear pin unless its clear
and preset arcs are turned on. This record holds the check that answers it
(``make TIEQ_RELEASE=2.0 clear-timing``), its run on release 2.0 as first
released, the change that followed, and its run on the new layout.

The check
=========

``scripts/clear_timing.tcl`` loads the flat block as the flat timing does
(``scripts/flat_load.tcl``: the routed top with the routed partition's
netlist and parasitics under each instance, the corner's extraction, the
sign-off's constraints of the mode). With the clear arcs still off it lists
every register whose output reaches an input pin of the bank's six macros
(every pin but the clock) or the enable of ``u_profile_bank.u_clock_gate``,
which clocks them. Each clear and preset pin of those registers is held at 1
(by a tie in the netlist or by the mode's constants) or active. It then turns
the clear arcs on and times setup and hold through each active pin into the
macros and into the gate. It fails on a negative slack and on an active pin
through which it finds no path. ``make clear-timing`` runs it in ``func``
and ``shift`` at the slow and fast corners; ``make clear-timing-selftest``
runs it at ``func`` slow on a copy of the top's netlist in which the bank's
request registers are cleared by the internal reset again, through four
delay cells (``scripts/drive_clear_pins.awk``), and must fail.

Run clear-20-before: release 2.0 as released
============================================

Build of commit e167512, whose sources and layout are release 2.0's of
40cb3d4 (flat timing again func slow +0.115 / +0.304 ns, fast hold
+0.023 ns, as in runs/release20.rst); check of commit 0e79b6e.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Verdict
     - Setup into macros / gate
     - Hold into macros / gate
   * - func slow
     - FAIL
     - +0.299 / -2.000 ns
     - +1.349 / +3.931 ns
   * - func fast
     - PASS
     - +3.611 / +2.588 ns
     - +0.509 / +1.533 ns
   * - shift slow, shift fast
     - PASS
     - no active clear
     - no active clear

In ``func`` 247 registers reach the pins and 39 of them have an active
clear: ``seen_low``, ``ack`` and ``active`` of ``tieq_ctrl`` (through the
sequencer's start strobes) and the bank's ``busy``, ``step``, ``op``,
``req_enable``, ``req_write``, ``req_addr``, ``rd_valid``, ``rd_wait``,
``rd_done``, ``prof_valid`` and ``coef_valid``. Through 22 of them the clear
reaches the gate's enable after the next edge at the slow corner. In
``shift`` the mode's constants hold ``rst_smp_n`` and ``test_mode`` at 1,
so every clear pin is held.

The worst path (``build/g14/flat/clear-func-slow/clear_setup.rpt``, clock
tree rows left out)::

  Endpoint: u_profile_bank.u_clock_gate.u_gate
            (rising clock gating-check end-point clocked by clk_smp)
     0.01    2.88 ^ u_reset_sync.stage2$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     0.35    3.23 v u_reset_sync.stage2$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     0.21    3.44 v _06398_/X (sg13g2_mux2_1)
     ...     (12 buffers of the reset net)
     0.42    5.91 v load_slew7343/X (sg13g2_buf_1)
     0.77    6.69 v u_profile_bank.coef_valid[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
     0.78    7.47 ^ _05434_/Y (sg13g2_nor4_1)
     0.46    7.93 ^ _05435_/X (sg13g2_and4_1)
     0.20    8.13 v _05437_/Y (sg13g2_nand3_1)
     0.22    8.35 v rebuffer7678/X (sg13g2_buf_8)
     0.03    8.37 v u_profile_bank.u_clock_gate.u_gate/GATE (sg13g2_slgcp_1)
             8.37   data arrival time
     0.00    6.69 ^ u_profile_bank.u_clock_gate.u_gate/CLK (sg13g2_slgcp_1)
    -0.20    6.49   clock uncertainty
     0.08    6.57   clock reconvergence pessimism
    -0.20    6.37   library setup time
            -2.00   slack (VIOLATED)

The reset net takes 2.7 ns from the synchronizer to the bank's registers,
and the bank's gate sits 1.9 ns earlier on the tree than the synchronizer,
so that it can clock the macros ahead of the registers. At the fast corner
the same clear meets the gate's setup, so at some corner in between it can
land inside the latch's window, which is the runt clock that the
specification's reset rule guards against. The hold at the macros' pins
held at both corners.

The change
==========

``g14/reset.patch`` (commit b62bf63) takes the asynchronous clear off
every register of ``tieq_profile_bank`` and off ``seen_low``, ``ack``,
``active`` and ``req_fell`` of ``tieq_ctrl``: they are cleared through their
data input at edge e2+1, and the bank's gate is open while the internal
reset is asserted, so that its registers take the clear. The paths from
the internal reset into the gate's enable and into those registers are
then ordinary paths, timed by the sign-off and by the layout's repair. The
partition is unchanged (specification, Profile bank under the sample-domain
reset).

The twelve sign-off bench runs passed on the changed RTL in the simulator
before layout (``reset_smp``: 129,859 output checks, 0 errors, with the
reset swept across bank writes, bank reads, coefficient reads, loads and
stores and each word read back).

Run clear-20-after: the new top layout
======================================

The first layout of the changed top (build of b62bf63) passed the check but
failed two other own checks, and commit 1db6ce0 changed two of the top's
layout settings for release 2.0 (its commit message has the causes): the
last global route ended 3 tracks over on TopMetal1 above the bank
(``make top-overflow20``), and the flat timing missed hold by 0.043 ns at
the fast corner on the output ports, since one alignment buffer had put
the partitions' registers 0.2 ns behind the top's. The figures below are
from the build of 1db6ce0, whose layout the release builds.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Verdict
     - Registers reaching the pins
     - Active clear pins
   * - func slow, func fast
     - PASS
     - 248
     - 0 (all 248 held at 1 by ties)
   * - shift slow, shift fast
     - PASS
     - 247
     - 0

The ordinary paths that replace the clear, from the synchronizer's second
stage (the check's own lines, func mode): into the gate's enable setup
+1.998 ns at slow and hold +1.120 ns at fast; into the data inputs of the
registers that reach the pins setup +1.122 ns at slow and hold +0.265 ns at
fast. In ``shift`` the reset comes from its pin and is held, so there are
none. Flat timing of the layout: func slow +0.067 / +0.329 ns, fast
+1.851 / +0.075 ns; shift slow +0.129 / +0.329 ns, fast +3.392 /
+0.075 ns; FLAT-CLOCKS PASS at both corners in both modes.

Selftest on the layout of b62bf63 and again on that of 1db6ce0: 15 active
clear pins, setup into the gate's enable -2.620 and -2.423 ns at func slow,
FLAT-CLEAR FAIL as required.

What the check leaves out
=========================

- The partitions' history macros and their gates are not checked: their
  contents are not kept through the reset (the read side is armed again
  and every entry is guarded by its tag and epoch), and the partition's
  registers keep their asynchronous clear.
- Releases 1.0 to 1.2 keep the asynchronous clear at the bank; the check
  was not run on their layouts.
- The check judges the paths that the timer builds through clear arcs with
  the sign-off's derates and uncertainties; it does not model metastability
  of the synchronizer itself.
