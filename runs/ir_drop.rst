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
     - whole sign-off run, commit ad0e918 (``build/signoff/tieq_part``)
     - its 57 TopMetal1 pin shapes on each rail
     - 36.1 mW
     - 0.299% (3.59 mV)
     - 0.310% (3.72 mV)
     - 1.2%
   * - Top
     - ``--only power,ir --record`` with the feed points of commit ce47103
       (``build/so_top_ir_rec``)
     - the east and west ends of its TopMetal2 straps, 14 points for VDD and
       16 for VSS
     - 168.3 mW
     - 1.229% (14.75 mV)
     - 1.187% (14.2 mV)
     - 1.8%
   * - Top, not the required feed
     - whole sign-off run, commit 103502c (``build/signoff/tieq_top``)
     - its TopMetal2 pin shapes over the whole strap length, 23 for VDD and
       24 for VSS
     - 168.3 mW
     - 0.447% (5.37 mV)
     - 0.506% (6.07 mV)
     - 1.8%

The figures were read from the ir items of each run's ``report.json`` and
from its analysis logs (``ir/VDD.log``, ``ir/VSS.log``). All three runs read
the same layouts: the partition of run be-22 and the top of run tb-11. The
partition's earlier whole run, on commit 0cbd5ee, gave the same drops. The ir
check reports the worse rail of a run as its ``ir_drop_pct`` figure. So the
top's whole run gives 0.506, the VSS drop fed over the full straps, while the
end-fed run that the README quotes gives 1.229, the VDD drop. The whole run
of the top started before commit ce47103 named the strap ends as sources, so
it still fed the rails over their pin shapes:

.. code-block:: text

   whole run:  note: static, with ideal supplies: VDD over its 23 pin shapes on TopMetal2; VSS over its 24 pin shapes on TopMetal2
   end-fed:    note: static, with ideal supplies: VDD at the 14 points of power.sources; VSS at the 16 points of power.sources
   partition:  note: static, with ideal supplies: VDD over its 57 pin shapes on TopMetal1; VSS over its 57 pin shapes on TopMetal1

The worst points are where one would expect them. At the top, fed from the
ends, they lie in the north band over the hub, about halfway along the
strip (VDD at ``u_lane_capture.lane_data[48]``, 2794.13 um, 1058.89 um, and
VSS at ``rebuffer2429``, 2739.73 um, 1061.93 um). Inside the partition they
lie at a logic cell in the core (VDD, ``_31818_``) and at a hold buffer near
the north edge (VSS, ``hold7961``).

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
     - 1.229%
     - 0.299%
     - 1.53%
     - 3%
   * - VSS
     - 1.187%
     - 0.310%
     - 1.50%
     - 3%
   * - Worst of each level
     - 1.229%
     - 0.310%
     - 1.54%
     - 3%

Both rails stay about half the way to the limit, and each level stays
within its own share. The sum is an upper bound, because it adds the top's
worst point, which lies over the hub where no partition stands, to the
partition's worst. The top's analysis draws each partition's 36.1 mW at one
node near its middle, and that node sees at most 9.08 mV on VDD (0.76%, at
``u_part1``) and 8.53 mV on VSS (0.71%, at ``u_part1``). We do not use those
as the top's drop at the partitions' pins, since one node stands for all 57
pin shapes of a rail.

What was not checked
====================

- A whole sign-off run of the top with the end points as sources was made
  from a clean checkout of commit cdcb8d2, but its build folder is not on
  this machine, so its ir figures were not read here. The figures above for
  the end feed come from the ``--only power,ir`` run.
- Only static drop at the typical corner was analysed. Dynamic drop, the
  other corners and current density were not judged. The sign-off writes
  each segment's current, but no check reads it.
- The partition's analysis assumes an ideal supply at its TopMetal1 pins, and
  the top's assumes ideal supplies at the strap ends. The chip's grid beyond
  the block's edges is not part of either.
