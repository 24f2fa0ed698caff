=======================================
Partition: clock tree and global route
=======================================

The back end of ``tieq_part`` starts from a copy of the placed database
(``make import-part``) and runs the clock tree, global route, detailed route,
fill, GDS and the views for the top from ``flow/backend.mk`` in
``build/backend/tieq_part``, with the settings of
``flow/tieq_part/backend.mk``. The runs below are on the first outline
(1087.20 x 846.72), none of which got through global route. The outline and
grid that route are described in :doc:`part_routability` (runs be-4 to
be-22). No sign-off run has been made on the partition yet.

Clock tree
==========

The tree is built with leaf clusters of 8 (the cells' fanout limit), and the
constraints are read again behind it so that the port delays count from the
registers' mean clock arrival (``flow/scripts/part_cts.tcl``). Timing repair
then runs with 0.05 ns of setup and 0.1 ns of hold in hand, at the slow and
fast corners together.

.. code-block:: text

   [INFO CTS-0010]  Clock net "clk_smp" has 2315 sinks.
   [INFO CTS-0018]     Created 678 clock buffers.
   [INFO CTS-0102]  Path depth 13 - 21
   [INFO CTS-0901]  Latency 977.7 - 1647.6 ps, skew 669.9 ps, largest slew at a register 85.7 ps, wire 50854 um
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 318 hold buffers.

The LMS clock gate got a tree of its own (163 buffers for 909 registers).
The spread of the tree is spent on internal paths. In be-1 the 778
registers on port paths lie within 53 ps of each other at the slow corner
(1.588 to 1.641 ns) and within 46 ps at the fast corner, well inside the
port-register window of the specification's limits.

Note that the partition's own clock latency is about 1.6 ns at the slow
corner and 0.73 ns at the fast corner, which the top's tree must balance. The
views written from the placed database have ideal clocks and show none of
it. A tree built to a skew bound of 150 ps came out as late (1.63 to
1.73 ns) and needed 564 hold buffers instead of 318, so the unbounded tree is
kept.

Global route
============

Global route failed on every placement of the first outline. Most of the
overflow was vertical (Metal2 and Metal4): over the whole east logic column,
and over the history macros, which wires from the register channels cross on
the free Metal4 tracks of the memories. The channel mouths at the east ends
of the two register channels overflowed horizontally.

Two faults of the stage were found and fixed on the way:

- The layer adjustments of global route are kept in the database from the
  floorplan, so the first run (be-1) still routed with the placement's
  values. ``flow/scripts/part_route_global.tcl`` now sets them again before
  global route.
- The diodes at the input pins were first legalized over the full edge rows,
  and the detailed placer then moved 6,963 cells, clock buffers among them,
  by up to 340 um (HPWL +14%). They now go into free sites only, and nothing
  else moves.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Change
   * - be-1
     - global route
     - not read
     - not read
     - repaired after the tree, 318 buffers
     - 24,934
     - not run
     - 920,554 / 373,578
     - placement from the committed scripts, layer adjustments of placement
   * - be-1a
     - global route
     - not read
     - not read
     - as be-1
     - 22,116
     - not run
     - 920,554 / 375,385
     - adjustments 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5
   * - be-2
     - global route
     - not read
     - not read
     - repaired after the tree, 353 buffers
     - 26,825
     - not run
     - 920,554 / 372,192
     - later placement, with the register placement being reworked
   * - be-3
     - global route
     - not read
     - not read
     - repaired after the tree, 318 buffers
     - 22,106
     - not run
     - 920,554 / 375,385
     - placement equal to be-1 again, diodes in free sites (no cell moved)

For be-2 the layers read:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2           44449         45368          102.07%             0 /  8 / 14742
   Metal3           81664         61632           75.47%             9 /  0 / 3392
   Metal4          127181        100006           78.63%             0 /  3 / 7442
   Metal5          218224         90606           41.52%             4 /  0 / 1249
   [INFO GRT-9011] Tightest area (115.2, 504.0) (144.0, 532.8) um: 191% of what detailed routing can fill; 32.9% of the die is above 100%.

Placement leaves the cells at 79% to 82% of the free row area (minimum
feasible density 0.824 in global placement), against the 74% that the
floorplan document expects, because scan flops, port buffers and repair add
about 17% to the synthesized area.

What the outline would need
===========================

To size the problem, the committed placement scripts were run to global
route in scratch folders with a wider die or wider channels. None of these is
a layout of the project, and the wider dies break the floorplan's start
utilization.

.. list-table::
   :header-rows: 1

   * - Die (um)
     - Register channel (um)
     - Layer adjustments, Metal2 to Metal5
     - Free-area density at placement
     - Overflow
   * - 1087.20 x 846.72
     - 40
     - 0.65, 0.5, 0.15, 0.15
     - 0.824
     - 19,981
   * - 1087.20 x 846.72
     - 80
     - 0.65, 0.5, 0.15, 0.15
     - 0.732
     - 20,300
   * - 1188.00 x 846.72
     - 80
     - 0.65, 0.5, 0.15, 0.15
     - 0.646
     - 13,116
   * - 1288.80 x 846.72
     - 40
     - 0.65, 0.5, 0.15, 0.15
     - 0.600
     - 4,005
   * - 1288.80 x 846.72
     - 40
     - 0.5, 0.4, 0.1, 0.1
     - 0.600
     - 1,023

Even a die 200 um wider leaves overflow at the channel mouths, above the
north-east corner of the macro column and along its west edge, where the
write data of the three window macros crosses the memories. Lower
adjustments on the real outline (0.25, 0.2, 0.05 and 0.05) still left 3,333.
The partition therefore needs a floorplan change (the channel mouths and the
way the window write data and read data reach the logic), not only more
area.

Later stages on the first outline
=================================

The later stages were run once on a copy of be-1 with the overflow allowed
and four router passes, only to see that they run: detailed routing left
81,302 violations, fill and the GDS merge ran, and extraction refused the
shorts, so nothing from that copy counts. Run be-22 of the new outline is the
first to route, with no router violation.
