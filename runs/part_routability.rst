======================================
Partition: a routable outline and grid
======================================

Runs part-5 and be-4 to be-22 of the partition, and top-19 to top-22 of the
top with the new partition. Each backend run is ``make grt-part`` (placement,
clock tree and global route from the committed scripts), and be-22 went on
through ``make route-part`` and ``make views-part``. Overflow is given twice,
for the first global route and for the route left after the repairs at
global route, which is the one that detailed routing uses.

Cause
=====

The first outline was sized for 62% of synthesized cells over rows. The
scan swap, the tie cells, the clock tree and repair then filled 79% to 82% of
the rows, and the global route overflowed by about 22,000 tracks (be-3). The
new outline counts 62% on the netlist at the floorplan with its scan flops
(349,608 um2), which needs rows of 563,884 um2. The derivation is in the
floorplan document (Partition, Outline). With the strip held at 5:1 and the
hub at no less than 1032 um, the partition went from 222 to 234 rows and from
1087.20 to 1136.64 um, and it now fills 63.5% of its rows at placement and
65.5% once routed.

Area alone left 647 tracks (be-4). The congestion map of be-4 showed three
more causes, each fixed in the runs that followed:

- The read data climbs from the channels to the LMS registers placed above
  the column. Over a memory Metal2 is closed and only about 28% of Metal4 is
  free, so wires from the channels' west ends ran up the 4.8 um core inset
  west of the column, 127 tracks over. A routing lane of 24.48 um, cleared of
  rows, now stands between the column and the west core edge.
- Every TopMetal1 strap joined the Metal1 rails through via stacks as wide as
  the strap, which closed about seven Metal2 and seven Metal4 tracks at each
  strap, a tenth of the vertical tracks. Most overflow east of the column lay
  on the strap columns (gcell capacity 13 against 24 beside them). The stacks
  now have one cut column on the routing tracks.
- Metal2 kept 65% and Metal3 half of their tracks for detailed routing. The
  reserves are now a quarter on Metal2 and Metal3 at placement, a fifth on
  Metal2 at global route, and a tenth on Metal4 and Metal5.

.. figure:: tieq_part_congestion_be4.png

   Overflow of be-4 over its cells. Red marks missing north-south tracks,
   blue missing east-west tracks. The strip at the west edge beside the upper
   macros, the strap columns east of the column and the channels' mouths
   carry most of it.

The last few tracks sat in gcells that a macro edge cuts. The router's gcells
are 7.2 um squares, and a gcell with a macro over most of it keeps only a few
tracks, into which the router packs the wires that hug the macro. With the
top edge of the column 4.86 um into a gcell, the north-east corner
overflowed east-west (capacity 18 against 24). The channels went from 60 to
57.87 um so that the top edge lies 0.60 um above a gcell line (be-13), and
the lane to 24.48 um so that the west edge lies 0.48 um past one (be-16). The
memory's width leaves the east edge 2.29 um into a gcell whatever the lane,
and that gcell's Metal2 and Metal4 are now closed at global route, so the
wires along the column's east side use the whole gcells beside it (be-22).

.. code-block:: text

   be-3, layers after repair (before)
   Metal2           44449         45368          102.07%             0 /  8 / 14742
   Metal3           81664         61632           75.47%             9 /  0 / 3392
   Metal4          127181        100006           78.63%             0 /  3 / 7442
   Metal5          218224         90606           41.52%             4 /  0 / 1249

   be-22, layers of the first route (after)
   Metal2          137847         42002           30.47%             0 /  0 /  0
   Metal3          142062         47004           33.09%             1 /  0 /  5
   Metal4          172505         83101           48.17%             0 /  1 /  1
   Metal5          258306         72873           28.21%             0 /  0 /  0

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - First route
     - After repair
   * - be-3
     - die 1087.20 x 846.72, 62% of synthesized cells
     - not read
     - 22,106
   * - be-4
     - die 1131.84 x 884.52 (62% with scan flops), channels 60 um, soft
       blockages at the mouths, reserves 0.35, 0.3, 0.1, 0.1
     - 647
     - 473
   * - be-5
     - lane of 14.40 um, Metal2 reserve 0.3
     - 541
     - 277
   * - be-6
     - via stacks of one cut column
     - 385
     - 120
   * - be-7
     - lane of 19.20 um without rows, 234 rows
     - 134
     - 39
   * - be-8
     - Metal2 and Metal3 reserves 0.25
     - 1
     - 1
   * - be-9
     - mouth blockages 80 um deep (not kept)
     - 7
     - 3
   * - be-10
     - placement density 0.65 (no change, see below)
     - 1
     - 1
   * - be-11
     - via stacks on the routing tracks
     - 5
     - 7
   * - be-12
     - Metal2 and Metal3 reserves 0.2 in both stages (not kept)
     - 35
     - 1
   * - be-13
     - channels 57.87 um, top edge 0.60 um above a gcell line
     - 1
     - 1
   * - be-14
     - Metal4 reserve 0.05 in both stages (not kept)
     - 295
     - 52
   * - be-15
     - Metal4 reserve 0.05 at global route only (not kept)
     - 1
     - 77
   * - be-16
     - lane of 24.48 um, west edge 0.48 um past a gcell line
     - 3
     - 1
   * - be-17
     - lane of 27.36 um, east edge past a gcell line (not kept)
     - 252
     - 27
   * - be-18
     - placement reserves 0.1 above the router's (not kept)
     - 60
     - 9
   * - be-19
     - mouth blockages extended along the upper macro of each pair (not kept)
     - 196
     - 21
   * - be-20
     - Metal2 reserve 0.2 at global route only
     - 1
     - 1
   * - be-21
     - lane of 26.88 um (not kept)
     - 9
     - 2
   * - be-22
     - Metal2 and Metal4 closed in the gcells that a memory's side edge
       leaves less than half free
     - 6
     - 0

Note that once the overflow was down to a few tracks, every change of the
outline or of the placer's reserves moved many cells and changed the
remainder by up to a few hundred tracks (be-14, be-17, be-19), while the
same inputs always gave the same result. Changes were therefore judged by
where the remaining tracks lay, not by their count alone. The placement
density made no difference at all (be-10), because the placer raises any
target under 0.72 to that value for this netlist and outline, so the setting
stays at 0.70.

Detailed route and views (be-22)
================================

Detailed routing ended with no violation, after the antenna repair of the
detailed route had fixed 91 antenna faults. Fill, extraction, the GDS and
the views for the top (LEF and the fast, typical and slow timing models)
were written.

.. list-table::
   :header-rows: 1

   * - Figure
     - be-22
   * - Clock tree
     - 583 buffers, latency 1.03 to 1.70 ns, 189 hold buffers after the tree
   * - Setup at the slow corner, extracted
     - WNS 0.00 ns, TNS 0.00 ns, worst slack +0.23 ns
   * - Hold
     - no violation in the final report, worst reported slack +0.08 ns
   * - Router DRC
     - 0
   * - Cells
     - 370,095 um2, 65.5% of the rows

Top with the new partition
==========================

The strip grew to 5802.72 x 1160.46 for the taller partition, and the hub to
1061.28 um. With the bank's columns centred (top-19) the global route
overflowed by 1,043 tracks, 639 of them in the west gap and 245 in the gap
between the columns at the height of the bank's top row, and 1 in the east
gap. The gaps were then sized by that demand (west 96 um, between 64 um, east
68.16 um), which gave 546 (top-20). Metal4 carries no pin access and the top
used 18% of it, so its reserve went from 0.2 to 0.1, which gave 9 tracks
(top-21), all east-west at the west ends of the bank's register channels. A lower Metal5 reserve (0.2, top-22) moved the hub's logic and gave
344, so it was not kept. Both levels meet at placement (worst slack +0.54 ns
in part-5, +0.46 ns in top-21), and both pass ``make check-floorplan``.

Not run
=======

The sign-off command was not run on the routed partition, so its DRC, LVS,
antenna, IR-drop and timing checks at sign-off are still open. The top has
since been placed against the routed partition's views and routed, with no
overflow left (:doc:`top_backend`).
