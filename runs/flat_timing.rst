===========
Flat timing
===========

``make flat-timing`` times the routed top flat, with the routed partition's
netlist under each of its four instances, in both modes at the slow and fast
corners. Each corner reads its own extraction of both levels
(``final_slow.spef`` and ``final_fast.spef`` in each level's views folder),
the partition's once for each instance, and the top's constraints as the
sign-off reads them, behind the built tree (``scripts/flat_timing.tcl``).
Each of the four sessions also writes a clock report and a boundary report.
Before it, a second session times the top alone on the same parasitics with
the partition's timing view of that corner in place of its netlist
(``scripts/boundary_view.tcl``), for the boundary report to compare with.
Reports go to ``build/flat/<mode>-<corner>/``. Commit of the scripts: the
one that adds this record.

The figures below are from the build of the correlated flow (runs be-23 and
tb-12, commit 25f80f1), which the release build of commit 5783aa3 repeats
file for file; the release's own flat run gave the same verdicts
(runs/release.rst). The same scripts were also run on the
databases of commit c8ccfdb (runs be-22 and tb-11), with each level extracted
at both corners by the flow's extraction script into a scratch folder.

Setup and hold
==============

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
     - Top on the partition's view, setup / hold (ns)
   * - func
     - slow
     - 0.210
     - 0.353
     - 0.541 / 0.353
   * - func
     - fast
     - 2.827
     - 0.107
     - 2.851 / 0.107
   * - shift
     - slow
     - 0.801
     - 0.353
     - 0.801 / 0.353
   * - shift
     - fast
     - 4.327
     - 0.107
     - 4.327 / 0.107

Every mode and corner passes. The worst setup path at func slow lies inside
each partition (``u_lms.accumulator[1][3][23]`` to ``u_fir.product[1][3][21]``),
which the top alone does not see. The worst hold, 107 ps at the fast corner,
is the profile bank's write data into its macro 1.

Before and after
----------------

The earlier record read the flow's one extraction at both corners. On the
databases of c8ccfdb, reading each corner's own extraction turned the slow
corner's setup negative:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - c8ccfdb, one extraction
     - c8ccfdb, each corner's
     - be-23 and tb-12, each corner's
   * - func, slow
     - 0.192 / 0.208
     - -0.024 / 0.240
     - 0.210 / 0.353
   * - func, fast
     - 2.767 / 0.057
     - 2.787 / 0.056
     - 2.827 / 0.107
   * - shift, slow
     - 1.092 / 0.208
     - 0.885 / 0.240
     - 0.801 / 0.353
   * - shift, fast
     - 4.407 / 0.056
     - 4.468 / 0.056
     - 4.327 / 0.107

Setup and hold in ns. The miss on c8ccfdb was the profile bit from
``u_profile_bank.read_word[135]`` to ``u_part3/u_lms.load_data[135]``:

.. code-block:: text

   1.11    4.59 ^ u_profile_bank.read_word[135]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   1.51    6.10 v rebuffer3560/Y (sg13g2_inv_1)
   1.33    7.43 ^ rebuffer3556/Y (sg13g2_inv_2)
   1.07    8.50 ^ rebuffer3557/X (sg13g2_buf_2)
   0.58    9.07 ^ u_part3/input3069/X (sg13g2_buf_1)
          -0.02   slack (VIOLATED)

The top alone on the partition's view missed the same path by 38 ps on these
parasitics, but met it by 52 ps on the sign-off's own slow extraction, and
the sign-off reported 45 ps. The flow's slow extraction thus read about
90 ps more delay on this 3 mm bit than the sign-off's, which the trial with
the older extraction engine traced to clock nets (runs/correlation.rst). In
be-23 and tb-12 the bit is driven to ``u_part2`` and ``u_part3`` by one buffer,
and the worst profile path into a partition has 0.74 ns of slack.

Clocks
======

``clocks.rpt`` gives the arrival at every sink of ``clk_smp`` and ``hclk``,
by group, midway between the early and late arrival. The figures of the two
modes are the same, since they share the tree.

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Slow (ns)
     - Skew at slow (ns)
     - Fast (ns)
     - Skew at fast (ns)
   * - top registers, ``clk_smp``
     - 1,667
     - 2.828 to 3.212
     - 0.384
     - 1.159 to 1.319
     - 0.160
   * - registers of each partition
     - 2,307 each
     - 3.020 to 3.156
     - 0.118
     - 1.258 to 1.324
     - 0.057
   * - bank macros
     - 6
     - 2.441 to 2.739
     - 0.298
     - 1.014 to 1.121
     - 0.107
   * - history macros (two pins each)
     - 8 each
     - 2.479 to 2.619
     - 0.121
     - 1.039 to 1.093
     - 0.045
   * - every sink of ``clk_smp``
     - 10,933
     - 2.441 to 3.212
     - 0.771
     - 1.014 to 1.324
     - 0.310
   * - ``hclk`` registers
     - 99
     - 0.582 to 0.598
     - 0.015
     - 0.267 to 0.275
     - 0.008

The report then finds the top registers on each partition's port paths, by
following the netlist back from its inputs and forward from its outputs
through any logic, and sets their arrival against the partition's mean
register arrival. The specification bounds a launching register at 0.4 ns
later and a capturing register at 1.0 ns earlier (Partition port budgets),
and ``FLAT-CLOCKS`` fails over either. Offsets in ns, latest launch and
earliest capture:

.. list-table::
   :header-rows: 1

   * - Partition
     - Launching registers
     - Latest at slow
     - Latest at fast
     - Capturing registers
     - Earliest at slow
     - Earliest at fast
   * - ``u_part0``
     - 325
     - +0.132
     - +0.027
     - 52
     - -0.012
     - -0.055
   * - ``u_part1``
     - 325
     - +0.127
     - +0.018
     - 53
     - -0.018
     - -0.064
   * - ``u_part2``
     - 325
     - +0.145
     - +0.024
     - 52
     - -0.238
     - -0.135
   * - ``u_part3``
     - 325
     - +0.142
     - +0.027
     - 53
     - -0.241
     - -0.132

All are well inside the bound. On c8ccfdb the partitions' means lay 0.4 ns
apart at the slow corner (3.207 ns for ``u_part3``, 3.608 ns for
``u_part2``), and the extremes were +0.210 ns and -0.375 ns, also inside.
``hclk`` reaches no partition, so it is reported without a bound.

Paths across the boundaries
===========================

``boundary.rpt`` lists, for each partition, direction and check, the five
pins with the worst flat slack and the five worst on the partition's view,
with the slack through each pin in both sessions and the flat path. The
worst of each kind over the four partitions:

.. list-table::
   :header-rows: 1

   * - Direction, check
     - Flat at slow
     - View at slow
     - Flat at fast
     - View at fast
     - Largest difference
   * - input, setup
     - 0.741
     - 0.731
     - 3.837
     - 3.860
     - 31 ps
   * - input, hold
     - 1.042
     - 1.044
     - 0.321
     - 0.310
     - 21 ps
   * - output, setup
     - 0.719
     - 0.566
     - 3.487
     - 3.420
     - 155 ps
   * - output, hold
     - 0.824
     - 0.824
     - 0.350
     - 0.350
     - 24 ps

Slack in ns, func mode; shift gives the same largest differences. Every profile,
lane, reference, history and return path agrees within 31 ps. The
differences over 50 ps are all on the scan outputs of ``u_part2`` (70 to
116 ps) and ``u_part3`` (141 to 155 ps at the slow corner), and the flat
session is the better one. They come from the top's own port budgets, not
from the partition's view: the constraints count an output's budget from the
register nearest the mean clock arrival, and flat that register is chosen
among all the block's registers, so it lies inside ``u_part3``
(``u_history.window_write_data[35]``), where at the top it is
``u_mse_monitor.sums[5][18]``. A path from ``u_part3`` then shares its clock
path with the reference register into the partition:

.. code-block:: text

   u_part3/scan_out[0], func, slow     view      flat
   reference register arrival (ns)     9.569     9.583
   reconvergence credit (ns)           0.035     0.175
   slack (ns)                          0.566     0.719

On c8ccfdb the partition's views had been written from the flow's one
extraction at nominal capacitance, so the flat session saw slower trees and
wires inside the partitions than the views did. At the slow corner the
return and output data then read 150 to 190 ps worse flat in setup and 80
to 120 ps better in hold, and input hold 30 to 90 ps worse. The views of
be-23 come from each corner's extraction, and those differences are gone.

Failing inputs
==============

``make flat-timing-selftest`` reads a copy of the constraints with the sample
clock cut to 3 ns. It ends with setup at -3.456 ns and
``FLAT-TIMING FAIL func slow``.

``make flat-clocks-selftest`` runs two copies of the top's netlist. In one,
``u_part2`` takes its clock from the ``clk_smp`` port, ahead of the tree, and
the report ends with
``u_profile_bank.read_word[103]$_DFF_P_ launches 1.282 ns after the mean``
and ``FLAT-CLOCKS FAIL func slow``. In the other, two delay cells stand
before ``u_part2``'s clock pin, and it ends with
``u_out_merge.out_data[49]$_DFF_PP0_ captures 1.416 ns before the mean`` and
``FLAT-CLOCKS FAIL func slow``. Flat setup fails on both copies too.

Not checked
===========

- The typical corner is not timed flat.
- The netlists leave out the antenna diodes that the SPEF files list, so each
  diode's 1.1 fF pin load is missing from its net.
- The boundary report is not a gate. It marks differences over 50 ps, and
  only this record explains them.
- Early launch and late capture at the partitions' ports have no bound, as
  the specification sets none.
- The top's own timing on the partition's view was compared with the
  sign-off's reports only on c8ccfdb. On be-23 and tb-12, ``make
  correlate`` compares the flow's and the sign-off's parasitics in one timer
  instead (runs/correlation.rst).
