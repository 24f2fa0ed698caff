===============================================================
Release 2.0 trial: a partition tree that leads the history read
===============================================================

The history reads its four two-port macros through one clock gate,
``u_history.u_read_gate``, which clocks both the macros' ``B_CLK`` and the
read data registers ``stored_*``. The macros give read data 5.3 to 5.5 ns
after ``B_CLK`` at the slow corner, so at 5.714 ns the read fits one cycle
only if the macro clock leads the read registers. Finding H3 of the design
review (Release 2.0 change) showed that a tree of about 1.0 ns cannot give
the 0.65 ns that this takes, and asked for a trial on release 1.2's placed
partition before the specification fixes the history's read. This record is
that trial. It compares release 1.2's planned tree with a new plan that hangs
the read gate at the clock pin and delays the registers behind it, and it
measures the read slack at both corners.

Setup
=====

Every run starts from release 1.2's placed partition
(``build/lp/flow/tieq_part/results/ihp-sg13g2/tieq_part/base/3_place.odb``,
release 1.2's netlist) with ``clk_smp`` at 5.714 ns. The stock flow's clock
tree and global route stages ran as ``flow/backend.mk`` runs them, with four
threads and the flow's seed, each in a folder of its own under
``build/g14trial``. The stage after the tree re-reads the partition
constraints in grade ``g14`` and repairs timing as
``flow/scripts/part_cts.tcl`` does.
The "tree" runs replace that step with the constraints alone, so that they
show the tree with every read register still at its macro pin.

The figures come from one timing session per corner (slow, typical, fast)
on each saved database, with that corner's libraries and RC rules and the
partition constraints with ``TIEQ_MODE=func`` and ``TIEQ_GRADE=g14`` behind
the built tree. Parasitics are estimated from placement after the tree and
from a global route after the global route stage. These are estimates: no
run was routed in detail or extracted. Insertion is the clock arrival at a
pin, midway between early and late, as in runs/clock_tree.rst. The lead is
the mean insertion of the 102 read registers less that of the four
``B_CLK`` pins, and the earliest lead is the earliest read register less
the latest ``B_CLK``.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Stages
     - Folder under build/g14trial
   * - trial-12
     - release 1.2's plan (``flow/tieq_part_lp/backend.mk``)
     - tree, repair, global route
     - ``lp12``
   * - trial-12-tree
     - release 1.2's plan
     - tree only
     - ``lp12_norepair``
   * - trial-20
     - the new plan (``flow/tieq_part_g14/backend.mk``, read lead 0.85)
     - tree, repair, global route
     - ``g14``
   * - trial-20-tree
     - the new plan
     - tree only
     - ``g14_norepair``
   * - trial-20-75, trial-20-70
     - the new plan with read lead 0.75 or 0.70
     - tree, repair, global route
     - ``g14_lead075``, ``g14_lead070``
   * - trial-20-75-tree, trial-20-70-tree
     - the same
     - tree only
     - ``g14_lead075_norepair``, ``g14_lead070_norepair``
   * - rel12-routed
     - release 1.2's routed partition with its own extraction, timed at 5.714 ns
     - as built by ``make release12``
     - ``build/lp/backend/tieq_part``

``build/g14trial/run_all.sh`` runs all of them, ``measure.tcl`` is the
timing session, and ``reports/`` holds each session's log and figures.
The plan and its settings were not committed. They ran from the working
copy at commit b569748, with ``flow/scripts/part_tree_g14.tcl`` at sha256
f20668c7 and ``flow/tieq_part_g14/backend.mk`` at f14a8ae6
(``build/g14trial/state.txt``). ``flow/scripts/part_clock_plan.tcl`` and
release 1.2's settings are unchanged.

Cause
=====

Release 1.2's plan treats the read gate like any other gate. The gate's
buffer drives two taps, and the macros' ``B_CLK`` pins join the leaf level
beside their read registers, so both arrive together. On release 1.2's
routed partition at 5.714 ns (rel12-routed) the macros lead their registers
by -0.01 ns at the slow corner, and all 102 read paths fail, the worst by
0.50 ns. The lead of about 0.25 ns that was assumed for release 1.2 is the
mean over all eight memory clock pins, four of which are the write clocks
``A_CLK`` on their own early feeders.

.. code-block:: text

   0.252    0.477 ^ u_history.u_read_gate.u_gate/GCLK (sg13g2_slgcp_1)     trial-12, slow
   0.196    0.672 ^ _00264__drive8245/X (sg13g2_buf_16)
   0.295    0.967 ^ _00264__tap8255/X (sg13g2_buf_16)
   0.175    1.142 ^ _00264__tap8056_18263/X (sg13g2_buf_16)
   0.003    1.145 ^ u_history.u_sample_sram.u_mem/B_CLK
   5.608    6.753 ^ u_history.u_sample_sram.u_mem/B_DOUT[12]
           -0.476   slack (VIOLATED)

The plan
========

``flow/scripts/part_tree_g14.tcl`` is release 1.2's plan with three
changes. A gate whose output reaches a memory clock pin is a read gate. It
hangs on a buffer of its own at the clock pin, and stands in the rows
nearest the centre of its memories' clock pins (here the channel between
the upper two macros). A buffer beside it drives one leaf cell in each channel
for the two facing ``B_CLK`` pins there, and, through delay stages, the read
registers' own leaf levels. Last, delay stages are put in front of the root
buffers at the clock pin until the registers lag the memories by the read
lead, and stages in front of the read registers' levels bring them to the
registers' mean. Each stage is the delay cell (``sg13g2_dlygate4sd3_1``,
``sg13g2_dlygate4sd1_1`` or ``sg13g2_buf_16``) that comes nearest the goal
without passing it by more than 0.03 ns. The plan compares late arrivals,
which carry the 5% derate.

.. code-block:: text

   [INFO FLW-0986] 3 delay stages put the registers at 1.747 ns, against a goal of 1.737 ns.
   [INFO FLW-0987] u_history.u_read_gate.u_gate: memories at 0.794 ns, 3 delay stages put its registers at 1.723 ns against 1.747 ns.

The memories' clock passes the clock pin's buffer, the gate, its buffer and the channel's
leaf cell, and arrives at 0.85 ns at the slow corner (trial-20). Driving
all four ``B_CLK`` pins from the gate's buffer saves one cell, but in an
earlier version of this trial the wire to the far channel left that pair's
clock edge above the 150 ps of the clocks check at the typical corner, so
each channel has its own leaf cell. The registers then have to sit near
1.75 ns and not at the planned 1.4 ns, or the lead falls short.

Before and after
================

Global route estimates, trial-12 against trial-20. Insertion and slew are
in ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - slow 1.2
     - slow 2.0
     - typ 1.2
     - typ 2.0
     - fast 1.2
     - fast 2.0
   * - Registers, mean
     - 1.140
     - 1.763
     - 0.729
     - 1.117
     - 0.491
     - 0.744
   * - Registers, min to max
     - 1.020 to 1.419
     - 1.636 to 2.035
     - 0.642 to 0.916
     - 1.024 to 1.299
     - 0.405 to 0.620
     - 0.669 to 0.870
   * - Skew over registers
     - 0.400
     - 0.399
     - 0.274
     - 0.275
     - 0.215
     - 0.200
   * - Port registers (378), mean
     - 1.157
     - 1.764
     - 0.741
     - 1.121
     - 0.500
     - 0.749
   * - Port registers, largest offset from the mean
     - 0.171
     - 0.187
     - 0.119
     - 0.130
     - 0.089
     - 0.098
   * - Read registers (102), mean
     - 1.211
     - 1.832
     - 0.772
     - 1.140
     - 0.515
     - 0.739
   * - History ``B_CLK``, mean
     - 1.207
     - 0.852
     - 0.771
     - 0.535
     - 0.515
     - 0.350
   * - History ``A_CLK``, mean
     - 0.511
     - 1.102
     - 0.341
     - 0.706
     - 0.241
     - 0.476
   * - Lead, mean
     - 0.003
     - 0.981
     - 0.001
     - 0.604
     - 0.001
     - 0.389
   * - Lead, earliest
     - -0.045
     - 0.905
     - -0.043
     - 0.546
     - -0.042
     - 0.344
   * - Largest slew at a clock pin
     - 0.113
     - 0.091
     - 0.077
     - 0.055
     - 0.055
     - 0.035
   * - Largest slew at any pin of the tree
     - 0.243
     - 0.221
     - 0.190
     - 0.166
     - 0.156
     - 0.136

Both trees have 20 clock gates, no inverter, and no driver with more than
8 loads.

.. list-table::
   :header-rows: 1

   * - Figure
     - trial-12
     - trial-20
   * - Clock cells (buffers and delay cells, gates)
     - 399 (379, 20)
     - 410 (390, 20)
   * - Cells from the clock pin to a register
     - 5 to 6
     - 8 to 9
   * - Clock wire of the global route (um)
     - 106,273
     - 112,317
   * - Hold buffers added after the tree, at global route
     - 287, 23
     - 271, 27

The history read
================

Worst slack of the 102 paths from the history macros' ``B_CLK`` to the read
registers, in ns. Hold at the slow corner is above 4 ns in every run.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup, slow
     - Setup, typ
     - Setup, fast
     - Hold, fast
     - Failing
   * - rel12-routed
     - extracted
     - -0.502
     - not run
     - 3.272
     - 1.759
     - 102
   * - trial-12-tree
     - tree
     - -0.469
     - 2.021
     - 3.291
     - 1.768
     - 102
   * - trial-12
     - global route
     - -0.550
     - 1.985
     - 3.276
     - 1.758
     - 102
   * - trial-20-tree
     - tree
     - 0.419
     - 2.587
     - 3.675
     - 1.422
     - 0
   * - trial-20
     - after the repair
     - 0.239
     - 2.491
     - 3.616
     - 1.424
     - 0
   * - trial-20
     - global route
     - 0.193
     - 2.461
     - 3.597
     - 1.398
     - 0

With every read register at its pin, the new tree gives 0.42 ns of setup
slack at the slow corner. The repair after the tree then moves read
registers toward the LMS logic that they feed, and spends part of that
slack: 69 of the 102 end more than 50 um from their pin (up to 235 um), and
9 get a buffer on their data at global route. Trial-12 moves 59 of them in
the same way. Release 1.2's own build, at 6.666 ns, moves none. The worst
path of trial-20 is one of those:

.. code-block:: text

   0.001    0.900 ^ u_history.g_window_macro[1].u_sram.u_mem/B_CLK          trial-20, slow
   5.553    6.453 ^ u_history.g_window_macro[1].u_sram.u_mem/B_DOUT[23]
   0.269    6.722 ^ rebuffer14336/X (sg13g2_buf_1)
   0.002    6.724 ^ u_history.stored_window[55]$_DFF_P_/D
   0.001    7.440 ^ u_history.stored_window[55]$_DFF_P_/CLK
  -0.392    6.917   library setup time
            0.193   slack (MET)

At the fast corner the lead falls to 0.39 ns against at least 1.9 ns of
macro output delay, and the read keeps 1.40 ns of hold slack.

The macros' inputs
==================

Worst slack into the history macros' inputs at global route, in ns, after
the flow's hold repair. Port A (write) is clocked by ``A_CLK`` from release
1.2's memory feeders, which stay 0.66 ns ahead of the registers. Port B is
the read address and enables, launched by registers about 0.9 ns after
``B_CLK`` in trial-20. The macros' Liberty asks up to 1.4 ns of hold on
these pins at the slow corner, and the checks below include it.

.. list-table::
   :header-rows: 1

   * - Pins
     - Check
     - trial-12 slow
     - trial-20 slow
     - trial-12 fast
     - trial-20 fast
   * - A (168)
     - setup
     - 1.127
     - 1.262
     - 3.897
     - 4.068
   * - A
     - hold
     - 0.286
     - 0.321
     - 0.057
     - 0.087
   * - B (40)
     - setup
     - 1.982
     - 0.740
     - 4.196
     - 3.703
   * - B
     - hold
     - 0.492
     - 1.607
     - 0.120
     - 0.591

Before any hold repair (the tree runs), port A's hold at the fast corner is
-0.033 ns in trial-12-tree and -0.014 ns in trial-20-tree, and the repair
clears it in both. Port B's inputs now get about 4 ns from their
registers' clock to the macro's setup at the slow corner, of which the worst
path leaves 0.74 ns, and their hold at the fast corner grows from 0.17 to
0.63 ns before repair. The read gate's enable keeps 1.29 ns of setup slack at the
slow corner (trial-20, after the repair).

The read lead
=============

A smaller read lead puts the registers nearer the planned 1.4 ns, at the
slow corner:

.. list-table::
   :header-rows: 1

   * - Read lead setting
     - Runs
     - Registers, tree (ns)
     - Lead, mean and earliest, tree (ns)
     - Read setup, tree (ns)
     - Registers, global route (ns)
     - Read setup, global route (ns)
   * - 0.85
     - trial-20-tree, trial-20
     - 1.723
     - 0.884, 0.792
     - 0.419
     - 1.763
     - 0.193
   * - 0.75
     - trial-20-75-tree, trial-20-75
     - 1.646
     - 0.767, 0.675
     - 0.307
     - 1.679
     - 0.031
   * - 0.70
     - trial-20-70-tree, trial-20-70
     - 1.521
     - 0.686, 0.595
     - 0.231
     - 1.554
     - 0.103

At 0.70 the earliest read register is only 0.60 ns behind the latest
``B_CLK``, below the 0.65 ns of H3. After the repair the read slack no
longer follows the lead, since it is what the repair leaves after moving
read registers. We keep 0.85, the setting with the most slack with the
registers at their pins.

Decision
========

The read closes at both corners with margin on this placement: at the slow
corner 0.42 ns of setup slack with the registers at their pins and 0.19 ns
after the flow's repairs, and at the fast corner 1.40 ns of hold. The
history therefore keeps a one-cycle read, with the partition tree planned by
``flow/scripts/part_tree_g14.tcl``, and the two-cycle fallback (H1, H3) is
not needed.

The price is a later partition tree. Its registers sit at 1.76 ns at the
slow corner and 0.74 ns at the fast one (global route), against 1.13 ns
and 0.52 ns routed in release 1.2 and the 1.4 ns of the plan. The top
delays each partition's clock pin until the partition's mean meets its own
registers' mean, so its partition pins must now arrive about 0.6 ns
earlier at the slow corner, near 1.2 ns if the top's registers stay near
release 1.2's 2.94 ns. Release 1.1's top, which added no delay, reached its
partition pins at 1.17 ns (runs/clock_tree.rst), so this leaves the top
little room, and its plan should check it first.

What was not run
================

* Detailed routing, extraction and the sign-off's timing and clocks checks
  on a trial tree. For release 1.2's plan the estimate after the tree
  (trial-12) came within 0.02 ns of the routed and extracted insertion
  (1.115 against 1.131 ns, rel12-routed) and within 0.03 ns of its read
  slack (-0.476 against -0.502 ns).
* Release 2.0's own netlist and placement, and other seeds. The trial ran
  on release 1.2's netlist, whose other paths still fail before repair
  (trial-20-tree: 689 endpoints in the LMS engine and 96 in the filter,
  worst -0.72 ns). After the repairs of the global route stage trial-20
  shows no failing endpoint at the slow corner and trial-12 shows 292
  besides the read, but these are estimates on a netlist that release 2.0
  replaces.
* The shift mode, and the top with the new partition insertion.
* Keeping the read registers at their macro pins through the repair after
  the tree. They moved on this netlist, and a placement that holds them
  would keep more of the 0.42 ns.
* Internal pins of the tree above 150 ps at the typical corner: 0.166 ns at
  the input of a leaf buffer under ``u_history.u_sample_write_gate``, and in
  trial-12 0.190 ns at a memory feeder's input, both from release 1.2's
  hanging of gates and feeders. The clock pins of trial-20 stay within
  55 ps.
* ``flow/g14_context.mk`` lists ``part_clock_plan*.tcl`` among the inputs
  of the partition's clock tree stage, not ``part_tree_g14.tcl``, so a change
  of the new plan alone does not rebuild that stage yet.
