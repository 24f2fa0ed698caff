=============================
Power of releases 1.2 and 2.0
=============================

The sign-off's power check runs the bench's workload on the final netlist
with its extracted parasitics at the typical corner, and writes the power of
every instance (``power/instances.tsv`` of the run). ``make power-groups12``
(``scripts/power_groups.py``) sums that table by group. It traces the clock
network in the routed netlist from the clock ports through buffers,
inverters and clock gates, so every flop is known to be free-running or
behind a gate, and every cell of the tree is counted as clock tree. The
same script on release 1.1's runs gives the table that the plan started
from.

Release 1.1's figures are from the sign-off runs of ``make release11`` on a
clean checkout of f49e3d1 (2026-12-24, runs/release11.rst). Release 1.2's are
from sign-off run lp-part-2, the whole run of ``tieq_part_lp`` on the build
of commit 877e329, and lp-top-1, that of ``tieq_top_lp`` (runs/release12.rst).
``make power-groups12`` on the build of ``make release12`` (commit 7e8deeb),
after its release runs of both levels, gave every release 1.2 figure below
again to the microwatt.

Partition
=========

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1 cells
     - Release 1.1 mW
     - Release 1.2 cells
     - Release 1.2 mW
   * - Flops
     - 2,307
     - 17.879
     - 2,308
     - 11.753
   * - of them free-running
     - 1,398
     - 12.752
     - 811
     - 8.518
   * - of them behind a gate
     - 909
     - 5.127
     - 1,497
     - 3.234
   * - of them under 0.2 uW of switching
     - 755
     - 3.746
     - 814
     - 1.158
   * - Clock tree (gates included)
     - 695
     - 6.272
     - 399
     - 4.996
   * - Buffers and inverters off the clock
     - 5,324
     - 4.070
     - 5,499
     - 2.524
   * - Other logic
     - 16,889
     - 6.630
     - 16,867
     - 4.958
   * - SRAMs
     - 4
     - 2.070
     - 4
     - 1.310
   * - Total (goal at most 33.0)
     -
     - 36.920
     -
     - 25.541

The gates take 6.1 mW off the flops, and the registers that no longer load
in every cycle take another 3.4 mW off the logic, the buffers and the
memories, whose inputs now change only with a value that is read later.
The planned tree saves 1.3 mW against release 1.1's tree. It has 399 cells
against 695, but larger ones and 87 mm of routed clock wire against 59 mm
(runs/clock_tree.rst), since the trunk runs whole levels across the
partition. On the same gated netlist the flow's own tree builder gave 756
cells and 4.119 mW of clock tree, and the partition 24.608 mW (a power-only
sign-off run on a scratch build, not a release figure), so the plan costs
about 0.9 mW against the builder. We keep it because release 1.2 calls for a
planned tree with fewer than 400 cells and about 1.0 ns of insertion, and
the goal holds with 7.5 mW to spare.

Top
===

The top's figure counts each partition with the power of its own run, so
the four partitions give 102.2 mW (4 x 25.54) and the top's own cells the
rest.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1 cells
     - Release 1.1 mW
     - Release 1.2 cells
     - Release 1.2 mW
   * - Flops
     - 1,774
     - 9.866
     - 1,774
     - 6.531
   * - of them free-running
     - 1,317
     - 9.159
     - 610
     - 4.469
   * - of them behind a gate
     - 457
     - 0.707
     - 1,164
     - 2.062
   * - Clock tree (gates included)
     - 662
     - 4.974
     - 784
     - 4.070
   * - Buffers and inverters off the clock
     - 6,357
     - 7.867
     - 5,576
     - 7.459
   * - Other logic
     - 4,024
     - 1.348
     - 3,707
     - 1.163
   * - SRAMs
     - 6
     - 0.012
     - 6
     - 0.012
   * - Top's own cells
     -
     - 24.067
     -
     - 19.236
   * - Partitions
     - 4
     - 147.68
     - 4
     - 102.16
   * - Total (goal at most 155)
     -
     - 171.748
     -
     - 121.4

The monitor's sums and means behind their gates and the other gated
registers take 3.3 mW off the flops. The top's tree has more cells than in
release 1.1 (784 against 662, among them the 8 buffers that set the
partitions' clock pins and the 13 gates), but draws 0.9 mW less, since the
gated registers' leaves stop with their gates. The lane and return bus
repeaters are most of the buffers and still switch with every sample.

Both goals are met at the first attempt, with 7.5 mW to spare in a
partition and 33.6 mW at the top, so no further attempt was needed.

Release 2.0 at 175 MHz
======================

Release 2.0 has no power goal. Its figures are from the whole sign-off runs
of ``tieq_part_g14`` on the build of commit 57d6794 and of ``tieq_top_g14``
on the build of b392278, whose top clears the profile bank synchronously
(runs g14-part-1 and g14-top-2, runs/release20.rst), summed by ``make
power-groups20``; run g14-part-2 on the build of b392278 gave the
partition's figures again. The script now
also traces the clock through the delay cells (``sg13g2_dlygate4sd*``) that
release 2.0's partition tree uses; release 1.2's figures above do not
change with that, since its trees have none. Release 1.2's figures are at
150 MHz; at 175 MHz its dynamic power would be about 7/6 of them, 29.8 mW a
partition and 141.6 mW at the top.

.. list-table::
   :header-rows: 1

   * - Group, partition
     - Release 1.2 cells
     - Release 1.2 mW
     - Release 2.0 cells
     - Release 2.0 mW
   * - Flops
     - 2,308
     - 11.753
     - 2,598
     - 14.543
   * - of them free-running
     - 811
     - 8.518
     - 849
     - 10.138
   * - of them behind a gate
     - 1,497
     - 3.234
     - 1,749
     - 4.405
   * - Clock tree (gates included)
     - 399
     - 4.996
     - 482
     - 6.327
   * - Buffers and inverters off the clock
     - 5,499
     - 2.524
     - 5,561
     - 3.724
   * - Other logic
     - 16,867
     - 4.958
     - 17,722
     - 5.895
   * - SRAMs
     - 4
     - 1.310
     - 4
     - 1.548
   * - Total
     -
     - 25.541
     -
     - 32.038

.. list-table::
   :header-rows: 1

   * - Group, top
     - Release 1.2 cells
     - Release 1.2 mW
     - Release 2.0 cells
     - Release 2.0 mW
   * - Flops
     - 1,774
     - 6.531
     - 1,775
     - 7.415
   * - Clock tree (gates included)
     - 784
     - 4.070
     - 773
     - 4.101
   * - Buffers and inverters off the clock
     - 5,576
     - 7.459
     - 5,892
     - 8.244
   * - Other logic
     - 3,707
     - 1.163
     - 3,794
     - 1.254
   * - SRAMs
     - 6
     - 0.012
     - 6
     - 0.013
   * - Top's own cells
     -
     - 19.236
     -
     - 21.027
   * - Partitions
     - 4
     - 102.16
     - 4
     - 128.15
   * - Total
     -
     - 121.4
     -
     - 149.18

A partition draws 2.2 mW more than release 1.2 scaled to 175 MHz. Most of
it is in the 290 new flops (the 192 tap copies and the 52 error copies of
the LMS, 4.4 mW behind gates in all against 3.8 mW scaled) and in the
deeper tree (482 cells against 399, 6.33 mW against 5.83 mW scaled), whose
delay stages lead the history memories. The top's own cells draw 21.0 mW
against 22.4 mW scaled, and the block 149.18 mW against 141.6 mW scaled.
The top's first release 2.0 layout, with the bank's asynchronous clear,
drew 21.2 mW in its own cells and 149.35 mW in all (run g14-top-1).
