==============
Static IR drop
==============

The supply may drop by at most 3% on each rail, shared between the levels
because their drops add: 1.8% at the top, down to the partitions' pins, and
1.2% inside a partition, below its TopMetal1 pins. Both figures come from the
sign-off's ir check, which solves the grid statically with ideal supplies at
the feed points, at the power of the workload at the typical corner
(1.20 V). Each level's own limit is in its sign-off configuration.

Runs
====

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Fed at
     - Power
     - VDD
     - VSS
     - Limit
   * - Partition
     - release, whole run of commit 5783aa3 (layout be-23)
     - its 57 TopMetal1 pin shapes on each rail
     - 36.9 mW
     - 0.313% (3.75 mV)
     - 0.363% (4.35 mV)
     - 1.2%
   * - Top
     - release, whole run of commit 5783aa3 (layout tb-12)
     - the east and west ends of its TopMetal2 straps, 14 points for VDD and
       16 for VSS
     - 171.6 mW
     - 1.210% (14.5 mV)
     - 1.213% (14.6 mV)
     - 1.8%

The figures were read from the ir items of each run's ``report.json``. The
ir check reports the worse rail of a run as its ``ir_drop_pct`` figure: 0.363
for the partition and 1.213 for the top. The runs' notes give the feed:

.. code-block:: text

   top:        note: static, with ideal supplies: VDD at the 14 points of power.sources; VSS at the 16 points of power.sources
   partition:  note: static, with ideal supplies: VDD over its 57 pin shapes on TopMetal1; VSS over its 57 pin shapes on TopMetal1

The worst points are where one would expect them. At the top, fed from the
ends, they lie in the north band over the hub, about halfway along the strip
(VDD at ``rebuffer2323``, 2792.66 um, 1058.85 um, and VSS at
``rebuffer2301``, 2739.73 um, 1061.93 um). Inside the partition they lie at
a clock buffer (VDD, ``clkbuf_leaf_139_clk_smp``) and at a hold buffer
(VSS, ``hold8633``), both near the north-east corner.

The first version of this record read the layouts of be-22 and tb-11: the
partition at 0.299% (VDD) and 0.310% (VSS), and the top at 1.229% and
1.187% in a ``--only power,ir`` run with the same feed points.

Sum of the levels
=================

.. list-table::
   :header-rows: 1

   * - Rail
     - Top, fed at the strap ends
     - Partition
     - Sum
     - Limit
   * - VDD
     - 1.210%
     - 0.313%
     - 1.52%
     - 3%
   * - VSS
     - 1.213%
     - 0.363%
     - 1.58%
     - 3%

Both rails stay about half the way to the limit, and each level stays
within its own share. The sum is an upper bound, because it adds the top's
worst point, which lies over the hub where no partition stands, to the
partition's worst. The top's analysis draws each partition's power at one
node near its middle, which stands for all 57 pin shapes of a rail, so we
do not use that node's drop as the top's drop at the partitions' pins.

What was not checked
====================

- Only static drop at the typical corner was analysed. Dynamic drop, the
  other corners and current density were not judged. The sign-off writes
  each segment's current, but no check reads it.
- The partition's analysis assumes an ideal supply at its TopMetal1 pins, and
  the top's assumes ideal supplies at the strap ends. The chip's grid beyond
  the block's edges is not part of either.
