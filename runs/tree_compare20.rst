=====================================================
Release 2.0: the planned partition tree and the stock
=====================================================

Release 2.0's partition gets its clock tree from a plan
(``flow/scripts/part_tree_g14.tcl`` on top of release 1.2's plan), which
hangs the history's read gate at the clock pin and delays the registers
until they lag the history macros' ``B_CLK`` by 0.85 ns. On release 1.2's
netlist the planned tree cost about 0.9 mW against the flow's own tree
builder, with 0.38 ns of skew against 0.12 ns and 87 mm of clock wire
against 59 mm (runs/power.rst, runs/clock_tree.rst). Review item R2 asks
for the same comparison on release 2.0's netlist, and for the tree that the
timing and power figures favour. This record is that comparison.

Setup
=====

Both layouts start from the same placed partition of release 2.0
(``build/g14/flow/tieq_part/results/ihp-sg13g2/tieq_part/base/3_place.odb``
and ``3_place.sdc``, netlist ``build/g14/synth/tieq_part/synth.v``), with
``clk_smp`` at 5.714 ns.

.. list-table::
   :header-rows: 1

   * - Layout
     - Tree
     - Folder
   * - planned
     - release 2.0's plan (``flow/tieq_part_g14/backend.mk``), the first
       release 2.0 layout of commit 1ab0206, built by
       ``make TIEQ_RELEASE=2.0 views-part``
     - ``build/g14/backend/tieq_part``
   * - stock
     - the flow's tree builder with the settings of releases 1.0 and 1.1
       (``flow/tieq_part/backend.mk``), and the repair after the tree of
       ``flow/scripts/part_cts.tcl``
     - ``build/g14stock``

The stock layout ran the stages of ``flow/backend.mk`` (import, clock tree,
global route, detailed route, final report with the three-corner
extraction) from a scratch script, ``build/g14stock/run_stock.sh``, with
four threads and the flow's seed. Only the settings file differs from the
planned build. ``build/g14stock/inputs.sha256`` holds the hashes of its
inputs (``flow/tieq_part/backend.mk`` at 625bc00f,
``flow/scripts/part_cts.tcl`` at f80b3cd3). The planned build used
``flow/tieq_part_g14/backend.mk`` at f14a8ae6 and
``flow/scripts/part_tree_g14.tcl`` at f20668c7. Nothing of the stock build
is committed.

Three sets of figures were taken on each layout:

* The sign-off's slack, clocks and electrical checks with
  ``signoff/tieq_part_g14.toml`` and four jobs, into
  ``build/g14stock/signoff_planned`` and ``build/g14stock/signoff_stock``.
  The stock run gets its DEF through ``-D layout_def=build/g14stock/views/final.def``,
  and its layout log shows that this DEF was the one read.
* ``flow/scripts/clock_tree_report.tcl`` at slow, typical and fast, with the
  layout's own extraction and ``TIEQ_GRADE=g14``, as ``make clock-tree20``
  runs it, into ``build/g14stock/reports``. The planned layout's sessions
  repeat those of runs/clock_tree20.rst line for line.
* A timing session a corner on the same databases and extraction
  (``build/g14stock/measure.tcl``, the measurement of runs/trial_tree20.rst
  for routed layouts), for the history's ``B_CLK`` pins, the read registers
  and the slew inside the tree, in ``build/g14stock/reports/measure``.

Figures
=======

Insertion and slew are in ns at the slow corner unless a corner is named.
The read registers are the 102 ``u_history.stored_*`` flops loaded from the
history macros, and the lead is their mean insertion less that of the four
``B_CLK`` pins (earliest: the earliest read register less the latest
``B_CLK``).

.. list-table::
   :header-rows: 1

   * - Figure
     - planned
     - stock
   * - Clock cells (buffers, inverters, gates)
     - 490 (451, 3, 36)
     - 885 (365, 484, 36)
   * - Clock cell area, gates aside (um2)
     - 9,088
     - 10,524
   * - Cells from the clock pin to a register
     - 8 to 12
     - 21 to 26
   * - Routed clock wire (um)
     - 93,766
     - 88,753
   * - Registers, min to max (mean)
     - 1.708 to 2.066 (1.800)
     - 1.979 to 2.236 (2.040)
   * - Registers, mean at typ and fast
     - 1.145, 0.770
     - 1.293, 0.882
   * - Port registers, mean
     - 1.809
     - 2.026
   * - History ``B_CLK``, mean
     - 0.869
     - 1.553
   * - Read registers, mean
     - 1.762
     - 2.173
   * - Lead, mean and earliest
     - 0.893, 0.810
     - 0.621, 0.415
   * - Skew over registers, slow, typ, fast
     - 0.357, 0.237, 0.193
     - 0.257, 0.158, 0.102
   * - Largest sink slew
     - 0.077
     - 0.149 (``u_history.u_sample_sram.u_mem/B_CLK``)
   * - Largest slew inside the tree, slow and typ
     - 0.318, 0.270 (input of a memory feeder)
     - 0.202, 0.126
   * - Sign-off clocks: clock-pin slew at typ (limit 150 ps)
     - 47.9 ps
     - 77.7 ps
   * - Sign-off clocks: largest port register offset, slow (limit 0.5 ns)
     - 0.109
     - 0.062
   * - Sign-off slack: worst setup-side check, slow
     - +0.051 (recovery, ``rst_smp_n``)
     - -0.095 (recovery, ``rst_smp_n``, 82 of 624 endpoints)
   * - Sign-off slack: worst setup, slow
     - +0.138 (``prof_valid`` to the load gate)
     - +0.000 (``u_lms.pair_error[31]`` to ``u_lms.product[113]``)
   * - Sign-off slack: worst hold, fast
     - +0.086 (``A_DIN[14]`` of the sample macro)
     - +0.067 (``A_DIN[30]`` of the sample macro)
   * - History read setup, slow, typ, fast
     - +0.404, +2.585, +3.684
     - +0.059, +2.369, +3.534
   * - History read hold, fast
     - +1.431
     - +1.553
   * - Sign-off electrical
     - pass (19 of 19)
     - pass (19 of 19)
   * - Sign-off verdict of the three checks
     - all three pass
     - slack fails
   * - Sign-off power on the workload
     - not measured
     - not measured
   * - Vectorless estimate at typ, clock group (total)
     - 9.74 mW (170.1 mW)
     - 7.65 mW (167.6 mW)

The history read closes on both layouts, and none of its 102 paths fails
at any corner. The stock tree leads the macros too, because the tree builder
spends skew on the worst paths when nothing bounds it, but by 0.62 ns on
average and 0.42 ns at the worst pair, below the 0.65 ns that the
specification derives for the read. Its worst read path keeps 0.06 ns
(flow extraction, slow corner):

.. code-block:: text

   0.000    1.790 ^ u_history.g_window_macro[0].u_sram.u_mem/B_CLK        stock
   5.566    7.356 ^ u_history.g_window_macro[0].u_sram.u_mem/B_DOUT[5]
   0.001    7.812 ^ u_history.stored_window[5]$_DFF_P_/CLK
  -0.322    7.419   library setup time
            0.062   slack (MET)

   0.001    0.943 ^ u_history.g_window_macro[1].u_sram.u_mem/B_CLK        planned
   5.559    6.502 ^ u_history.g_window_macro[1].u_sram.u_mem/B_DOUT[30]
   0.002    7.365 ^ u_history.stored_window[62]$_DFF_P_/CLK
  -0.328    6.908   library setup time
            0.406   slack (MET)

The stock layout fails the sign-off's slack check on the reset input. The
path from ``rst_smp_n`` (3.5 ns of the port budget) to the LMS accumulators'
``RESET_B`` misses recovery at the slow corner by up to 0.095 ns, 3.364 ns
in all over 82 endpoints. The flow's repairs after the tree, at global route
and on the routed layout ended short of it as well (-0.092 ns in our
session on the layout's own extraction). The planned layout passes the same
check by 0.051 ns. The stock layout's other setup paths are down to zero
slack, where the planned layout keeps 0.138 ns.

As in release 1.2 the stock tree has less skew and less wire, but the gaps
are smaller, with 0.26 against 0.36 ns of skew at slow and 89 against 94 mm
of wire. It takes nearly twice the cells, in 21 to 26 levels, and its
registers sit 0.24 ns later at the slow corner.

Power
=====

The sign-off's power check could not run on either layout. It needs the
workload run of the testbench on the final netlist, and that run fails on
both in the same way (2,755 errors, the first at cycle 229:
``out_data seen/model: phase 1 -188/-186``), because the release 2.0 model
and testbench patches are not yet applied to the sources under
``build/g14/src``, so the model still has release 1.2's latencies.
The runs are in ``build/g14stock/power_planned`` and
``build/g14stock/power_stock``.

In place of it we ran a vectorless power report at the typical corner on
each layout with its own extraction and the functional constraints
(``build/g14stock/power_estimate.tcl``). It uses default activities and
counts every gated branch as running, so its totals (170 and 168 mW) are
far above the 25.5 mW that release 1.2's workload gave, and only the
difference between the trees means anything. The planned tree's clock
group draws 2.1 mW more (9.74 against 7.65 mW), mostly internal power of
its large buffers and delay stages. That is the direction of R2's 0.9 mW,
but the figure is an estimate and not the sign-off's.

Verdict
=======

The timing figures favour the planned tree, and we keep it. It passes the
sign-off's slack, clocks and electrical checks on release 2.0's netlist,
where the stock tree fails slack on the reset recovery and leaves no setup
margin elsewhere. It gives the history read 0.40 ns of setup slack at the
slow corner against 0.06 ns, with the lead that the specification asks for,
where the stock tree's lead of 0.42 to 0.62 ns holds the read only by its
last 60 ps. Its registers also sit 0.24 ns earlier, which leaves the top's
tree more room at the partition clock pins.

The power estimate favours the stock tree by about 2 mW of clock power, and
its skew, wire and inner slew are lower. None of these is a failing figure,
and a tree that fails timing cannot be signed off, so they do not change the
choice. The planned tree's cost in power stays open until the workload runs
on release 2.0's bench.

What was not run
================

* The sign-off's power check on the workload, on both layouts, for the
  reason above. R2's 0.9 mW therefore has no sign-off counterpart on
  release 2.0 yet, only the vectorless estimate.
* The top with the stock partition, its views and its timing. The stock
  partition's registers at 2.04 ns would need the top's partition pins
  0.24 ns earlier than the planned ones.
* The stock builder with any setting other than those of releases 1.0 and
  1.1 (a skew bound, for instance), and other seeds.
* The sign-off's other checks (routing, antenna, DRC, LVS, IR and the rest)
  on the stock layout, which is a scratch build only.
