==========================================
Top, release 1.2: the bank's upper channel
==========================================

Runs grt12-1 to grt12-7 were made in scratch build folders, before release
1.2's own netlist existed; release 1.2's build then gave the result of the
last section. Each run places the top from release 1.0's
synthesized netlist and the release 1.0 partition views (LEF, Liberty and
GDS, copied), and runs the floorplan, placement, clock tree and global route
stages as ``flow/flow.mk`` and ``flow/backend.mk`` do, with four threads and
the flow's seed. Runs marked with seeds 2 to 4 repeat the same settings with
``GLOBAL_PLACEMENT_ARGS=-random_seed N``, to see how much of a result is the
draw. Overflow is the count of the last global route of the stage
(``5_1_grt.log``, the final congestion report), in tracks.

Cause
=====

Run grt12-1 rebuilds tb-12 and gives its figures to the track: the last
global route leaves 33 gcell edges one track over their reserve, and the
router's running count ends at 37, since it still counts the four partition
clock nets, which keep their double spacing at the partitions' clock pins
until the last round.

.. code-block:: text

   Metal3          585457        165003           28.18%             1 /  0 /  8
   Metal5          636515        207275           32.56%             1 /  0 / 13
   TopMetal1        40967          6285           15.34%             0 /  1 / 12
   Total          2514644        514485           20.46%             2 /  1 / 33

Every edge lies in the register channel between the middle and the top row
of the west column (x 2520 to 2945 um, y 403 to 482 um): east-west on Metal3
and Metal5 at the channel's two ends, and north-south on TopMetal1 just above
and below it, where the wires climb over the macros. The channel has the
pins of two memories on its edges, and Metal2 to Metal4 are closed over the
memories, so every wire of a cell in it leaves through its ends. The placer
had filled it with 607 cells: 225 tie cells of the two memories, 194 repair
buffers of long nets, 99 gates of the sequencer's per-bit logic, 35 hold
cells, 21 clock buffers and only 30 bank registers. At the west end 126 nets
crossed on about 130 tracks (62 on Metal3, 64 on Metal5), and 130 at the east
end. A TopMetal1 strap crosses the channel every 30 um, with a via stack
down to each row's rail, and the stacks' Metal3 and Metal5 pads take two or three
tracks of the gcell they stand in: 15 of the 18 east-west gcells over lie in
such a gcell (capacity 23 to 25, against 26 to 28 beside). The other seeds overflowed by 7, 10 and 21 tracks, in the same channel.

Fix
===

One change at a time, each on four seeds. Slack is the flow's, for the
flow's own seed; placement slack is given for all four seeds.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (seeds 1 to 4)
     - Placement slack (seeds 1 to 4)
     - Setup, hold at global route, seed 1 (ns)
   * - grt12-1
     - release 1.0
     - 33, 7, 10, 21
     - 0.45, 0.49, 0.21, 0.43
     - -0.51, +0.11
   * - grt12-2
     - top row MX, facing the logic north of the bank
     - 4, 0, 6, 10
     - 0.54, 0.46, 0.54, 0.54
     - -0.22, +0.10
   * - grt12-3
     - soft blockage over the upper channel, rows as in release 1.0
     - 1, 0, 0, 2
     - 0.35, 0.15, 0.36, 0.36
     - +0.18, +0.10
   * - grt12-4
     - both
     - 0, 4, 0, 2
     - 0.34, 0.36, 0.37, 0.43
     - -0.04, +0.10
   * - grt12-5
     - and each pin edge 0.3 to 1.0 um inside a gcell line
     - 1, 0, 0, 0
     - 0.50, 0.20, 0.35, 0.51
     - +0.30, +0.10
   * - grt12-6
     - and the gap between the columns 76 um, the west gap 90 um
     - 0, 0, 0, 0
     - 0.47, 0.52, 0.35, 0.40
     - +0.57, +0.10
   * - grt12-7
     - grt12-6 with release 1.0's rows
     - 0, 0, 1, 0
     - 0.20, 0.05, 0.36, 0.27
     - +0.11, +0.10

With the top row turned, the channel holds the middle row's pins alone, but
the placer still fills it, and its west end carried 127 nets, as before. The
soft blockage empties it. What was left after both lay in the gap between
the columns at the top row's height (seed 2), which then carried about as
many wires as it has tracks while the west gap used about 60% of its own,
and, in two other tries, at the top row's pin edge, which stood 4.66 um
into a gcell that the macro covered for the most part. In
grt12-6 the channel holds 249 cells (109 tie cells, 72 repair buffers, 36
hold cells, 30 clock buffers), and 52 to 64 nets cross each end. Every
global route of its stage ends at zero, the first one included. With
release 1.0's rows (grt12-7) the same measures nearly close the route too,
but they push the registers of two rows out of the channel, and placement
slack falls by about 0.2 ns, on the bank's read paths (memory to read
register, profile bus, read-back).

Timing
======

.. list-table::
   :header-rows: 1

   * - Stage (flow, slow corner for setup)
     - grt12-1 (release 1.0)
     - grt12-6
   * - Placement, worst slack
     - +0.45
     - +0.47
   * - Clock tree, after repair (setup, hold)
     - +0.729, +0.100
     - +0.777, +0.100
   * - Global route, last route (setup, hold)
     - -0.51, +0.11
     - +0.57, +0.10
   * - Detailed route, router violations
     - 0
     - 0
   * - Repair on the extracted routes (setup, hold)
     - +0.541, +0.121
     - +0.607, +0.138
   * - Final report, worst slack
     - +0.54
     - +0.61

Hold at the last global route is 0.01 ns under release 1.0's, at the hold
margin of the repair before it (0.1 ns), and the repair on the extracted
routes ends 0.017 ns above release 1.0's. The last global route is not
repaired, and its setup varies with the draw: grt12-6 reads +0.49, +0.49
and -0.83 ns on seeds 2 to 4 (release 1.0: -0.21, -0.31 and +0.17). The
path of seed 4 ends at the read-back choice into ``u_ctrl.rdata``, whose
single-drive gates see that route's new wires unrepaired. Routed and
repaired, seed 4 ends at +0.125 ns of setup and +0.144 ns of hold.

Not run
=======

Nothing here used release 1.2's netlist or partition views, which were not
built yet. No GDS, extraction or sign-off check was run on these layouts, and
the floorplan check (``scripts/check_floorplan.tcl``) was not run, since it
holds the bank to release 1.0's orientations.

On release 1.2's build
======================

Release 1.2's own top (its synthesized netlist and the new partition's
views), built with the committed settings at commit 66fa5f4, ends global
route with no overflow: ``make top-overflow12`` reads the final congestion
report of each global route of the stage and gives 0, 1 and 0 tracks, so
the routes that detailed routing takes are clean. Its selftest fails on
release 1.0's top (24, 25 and 33).
