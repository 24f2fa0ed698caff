====
Runs
====

Placement runs of both levels at the slow corner (1.08 V, 125 C) with 5%
derates, the clocks' uncertainty and ideal clocks. Runs up to top-6 are on the
first synthesized netlists, and later ones on the current netlists. Each row
was made by ``make place-part`` or ``make place-top`` and ``make
route-estimate-top`` with the settings committed at that point, except top-8
to top-11 and top-14, which ran the same stages in a scratch copy of the top's
build with one setting changed. Slack
is for ``clk_smp`` (6.666 ns) and ``hclk`` (13.333 ns) together, from
``3_detailed_place.rpt``. Overflow is the top's global route on the placed
database, in gcell tracks, from ``route_estimate.log``. Hold and router DRC
are not judged before the clock tree and detailed routing, so those columns
read "not run". Area is the die, with the placed standard-cell area after it.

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
   * - part-1
     - placed
     - -0.36
     - -1.58
     - not run
     - not run
     - not run
     - 920,255 / 358,551
     - first placement, die 1101.60 x 835.38
   * - part-2
     - placed
     - -0.33
     - -1.52
     - not run
     - not run
     - not run
     - 920,255 / 358,609
     - read registers moved to the memory pins
   * - part-3
     - placed
     - -0.56
     - -6.11
     - not run
     - not run
     - not run
     - 920,554 / 359,496
     - die 1087.20 x 846.72, for a wider hub
   * - part-4
     - placed
     - 0.00
     - 0.00
     - not run
     - not run
     - not run
     - 920,554 / 360,677
     - setup repair at placement
   * - top-1
     - placed, global route
     - -1.71
     - -375.5
     - not run
     - 24,975
     - not run
     - 6,008,403 / 205,074
     - first placement, hub 880 um, density 0.60
   * - top-2
     - global route
     - not read
     - not read
     - not run
     - 8,466
     - not run
     - 6,133,261
     - strip 5537.76 x 1107.54, hub 994 um
   * - top-3
     - placed, global route
     - -4.70
     - -1239.5
     - not run
     - 6,994
     - not run
     - 6,133,261 / 205,425
     - placement density 0.40
   * - top-4
     - global route
     - not read
     - not read
     - not run
     - 2,024
     - not run
     - 6,133,261
     - less global-route reserve on Metal2, Metal4 and TopMetal1
   * - top-5
     - placed, global route
     - -2.99
     - -847.7
     - not run
     - 2,112
     - not run
     - 6,133,261
     - soft blockages beside the bank columns
   * - top-6
     - placed, global route
     - -0.77
     - -5.22
     - not run
     - 2,355
     - not run
     - 6,133,261 / 207,772
     - setup repair at placement
   * - top-7
     - placed, global route
     - 0.00
     - 0.00
     - not run
     - 5,392
     - not run
     - 6,133,261 / 210,392
     - new netlists, layout constraints with test_mode held and scan_en bounded
   * - top-8
     - placed, global route
     - 0.00
     - 0.00
     - not run
     - 11,953
     - not run
     - 6,133,261
     - write registers moved to their macro pins (not kept)
   * - top-9
     - placed, global route
     - -8.36
     - -669.3
     - not run
     - 3,597
     - not run
     - 6,133,261
     - regions for the error monitor and the AHB slave, kept through repair (not kept)
   * - top-10
     - placed, global route
     - 0.00
     - 0.00
     - not run
     - 3,226
     - not run
     - 6,133,261
     - the same regions, dropped after global placement
   * - top-11
     - placed, global route
     - 0.00
     - 0.00
     - not run
     - 3,794
     - not run
     - 6,133,261
     - hard blockages in the gaps beside the bank (not kept)
   * - top-12
     - placed, global route
     - 0.00
     - 0.00
     - not run
     - 2,500
     - not run
     - 6,133,261 / 208,832
     - TopMetal1 global-route reserve 0.05
   * - top-13
     - placed, global route
     - 0.00
     - 0.00
     - not run
     - 920
     - not run
     - 6,217,460 / 210,606
     - south band 158.76 um, strip 5575.68 x 1115.10, hub 1032 um
   * - top-14
     - placed, global route
     - 0.00
     - 0.00
     - not run
     - 907
     - not run
     - 6,217,460
     - bank columns 40 um from the hub's east edge (not kept)
   * - part-5
     - placed
     - 0.00
     - 0.00
     - not run
     - not run
     - not run
     - 1,013,974 / 358,554
     - die 1136.64 x 892.08 for 62% with scan flops, west lane, channels 57.87 um, mouth blockages, one-column via stacks, lower reserves
   * - be-4
     - global route
     - 0.00
     - 0.00
     - repaired at global route
     - 473
     - not run
     - 1,001,135
     - die 1131.84 x 884.52, channels 60 um, mouth blockages, reserves 0.35, 0.3, 0.1, 0.1
   * - be-6
     - global route
     - 0.00
     - 0.00
     - repaired at global route
     - 120
     - not run
     - 1,009,677
     - lane of 14.40 um, via stacks of one cut column
   * - be-8
     - global route
     - 0.00
     - 0.00
     - repaired at global route
     - 1
     - not run
     - 1,012,689
     - 234 rows, lane of 19.20 um, Metal2 and Metal3 reserves 0.25
   * - be-13
     - global route
     - 0.00
     - 0.00
     - repaired at global route
     - 1
     - not run
     - 1,010,120
     - channels 57.87 um, column top 0.60 um above a gcell line
   * - be-16
     - global route
     - 0.00
     - 0.00
     - repaired at global route
     - 1
     - not run
     - 1,013,974
     - lane of 24.48 um, west edge 0.48 um past a gcell line
   * - be-22
     - routed, final, views
     - 0.00
     - 0.00
     - no violation (worst +0.08 ns)
     - 0 (6 before repair)
     - 0
     - 1,013,974 / 370,095
     - Metal2 reserve 0.2 at global route, gcells cut by a memory's side edge closed on Metal2 and Metal4
   * - top-19
     - placed, global route
     - 0.00
     - 0.00
     - not run
     - 1,043
     - not run
     - 6,733,824
     - partition of part-5, strip 5802.72 x 1160.46, hub 1061.28 um
   * - top-20
     - placed, global route
     - 0.00
     - 0.00
     - not run
     - 546
     - not run
     - 6,733,824
     - bank gaps of 96, 64 and 68.16 um from west to east
   * - top-21
     - placed, global route
     - 0.00
     - 0.00
     - not run
     - 9
     - not run
     - 6,733,824 / 202,500
     - Metal4 reserve 0.1
   * - top-22
     - placed, global route
     - 0.00
     - 0.00
     - not run
     - 344
     - not run
     - 6,733,824
     - Metal5 reserve 0.2 (not kept)
   * - top-23
     - placed, global route
     - 0.00
     - 0.00
     - not run
     - 32
     - not run
     - 6,733,824
     - placed against the routed partition's views of be-22
   * - top-24
     - placed, global route
     - 0.00
     - 0.00
     - not run
     - 42
     - not run
     - 6,733,824
     - TopMetal1 via stacks of one cut column
   * - top-25
     - placed, global route
     - 0.00
     - 0.00
     - not run
     - 7
     - not run
     - 6,733,824
     - the partition's views of its next back-end run
   * - tb-1
     - global route
     - not read
     - not read
     - repaired at global route
     - 20 (29)
     - not run
     - 6,733,824
     - top-23, the placement's reserves
   * - tb-2
     - global route
     - not read
     - not read
     - repaired at global route
     - 5 (4)
     - not run
     - 6,733,824
     - Metal2 0.2, Metal3 0.25 and Metal5 0.25 at global route
   * - tb-3
     - global route
     - not read
     - not read
     - repaired at global route
     - 6 (1)
     - not run
     - 6,733,824
     - top-24
   * - tb-4
     - global route
     - not read
     - not read
     - repaired at global route
     - 964 (941)
     - not run
     - 6,733,824
     - lower reserves over the hub by region (not kept)
   * - tb-5
     - global route
     - 0.00
     - 0.00
     - repaired at global route
     - 3 (0)
     - not run
     - 6,733,824
     - Metal2 0.1, Metal3 0.2 and Metal4 0.05
   * - tb-6
     - global route
     - -0.40
     - -0.90
     - -0.01
     - 4
     - not run
     - 6,733,824
     - a full route after the repairs
   * - tb-7
     - global route
     - 0.00
     - 0.00
     - no violation (worst +0.11 ns)
     - 2
     - not run
     - 6,733,824
     - repair and incremental route after the full route
   * - tb-8
     - global route
     - 0.00
     - 0.00
     - no violation (worst +0.11 ns)
     - not read
     - not run
     - 6,733,824
     - Metal5 0.2
   * - tb-9
     - routed, final
     - -0.12
     - -0.12
     - no violation (worst +0.09 ns)
     - 0
     - 0
     - 6,733,824
     - top-25, a last full route after that repair
   * - tb-10
     - routed, final
     - 0.00
     - 0.00
     - no violation (worst +0.13 ns)
     - 0
     - 0
     - 6,733,824
     - load repair with 40% capacitance margin, repair on the extracted routes
   * - tb-11
     - routed, final, files for sign-off
     - 0.00
     - 0.00
     - no violation (worst +0.13 ns)
     - 0
     - 0
     - 6,733,824 / 232,031
     - 0.45 ns of setup in hand on the extracted routes
   * - part-6
     - placed
     - 0.00
     - 0.00
     - not run
     - not run
     - not run
     - 1,013,974
     - estimates from the slow corner's rules with the vias (runs/correlation.rst)
   * - be-23
     - routed, final, files for sign-off
     - 0.00
     - 0.00
     - no violation (worst +0.13 ns)
     - 2
     - 0
     - 1,013,974 / 376,463
     - part-6, repair on the extracted routes with 0.05 ns in hand, load repair at 10%
   * - top-26
     - placed
     - 0.00
     - 0.00
     - not run
     - not read
     - not run
     - 6,733,824
     - part-6's settings, on the views of be-23
   * - tb-12
     - routed, final, files for sign-off
     - 0.00
     - 0.00
     - no violation (worst +0.12 ns)
     - 37
     - 0
     - 6,733,824 / 228,177
     - 0.05 ns of setup in hand on the extracted routes, load repair at 10%

Runs be-4 to be-22 are the partition's back end (``make grt-part``, and for
be-22 ``make route-part views-part``) from a placement made with the same
settings. Their overflow is the global route left after the repairs at that
stage, and the table keeps the runs whose change was kept. Area of the
partition runs is the die, with the routed standard-cell area after it for
be-22. The intermediate runs are listed in :doc:`part_routability`.

In top-1 to top-6 nearly all negative slack starts at ``test_mode`` and
``scan_en``, which the layout constraints then timed at the functional period
(see :doc:`top_hub_congestion`). From top-7 on, the layout constraints hold
``test_mode`` at 0 and bound ``scan_en`` by its shift budget, and both clocks
meet at placement (worst slack +0.23 ns in top-13). Runs top-8 to top-14 and
their scratch copies are described in :doc:`top_hub_placement`, and top-19
to top-22, on the new partition outline, in :doc:`part_routability`. The
partition's netlist did not change, and part-4 stands for the first outline
and part-5 for the current one. Every run made
in the build itself passed ``make check-floorplan``, and its failure on a bad
database is recorded in :doc:`check_floorplan_bad_input`.

Runs tb-1 to tb-11 are the top's back end (``make grt-top``, and from tb-9
on ``make route-top final-top``) on the placement of the run named in their
row, top-24 from tb-3 and top-25 from tb-9. Their overflow is the one left
for detailed routing, with that of the first global route in brackets where
it differs, and WNS and hold are read at global route up to tb-8 and on the
extracted routes from tb-9. Sign-off's own timing of tb-9 to tb-11 is in
:doc:`top_backend`, and tb-11 passes its routing, slack, clocks and
electrical checks. Area of tb-11 is the die, with the top's own routed
standard-cell area after it.

Runs part-6, be-23, top-26 and tb-12 are the build of the correlated flow
(commit 25f80f1, repeated file for file by the release build of commit
5783aa3): ``make place-part views-part place-top final-top``. Their WNS is
from the placement's report and the flow's final report, hold from the
repair on the extracted routes, and overflow from the last global route.
Sign-off's figures for them are in :doc:`release`, and the comparison of the
flow's extraction with sign-off's in :doc:`correlation`.

Records: :doc:`correlation`, :doc:`layout_checks`, :doc:`release`,
:doc:`part_read_registers`, :doc:`top_hub_congestion`,
:doc:`top_hub_placement`, :doc:`check_floorplan_bad_input`,
:doc:`part_backend`, :doc:`part_routability`, :doc:`top_backend`.

Release 1.1 is an ECO on the routed top of tb-12. Its stage runs eco-1 to
eco-8 and the tries beside them, with the sign-off runs whole-1 and whole-2
on eco-8's layout, are in :doc:`eco`, and the release run (commit f49e3d1,
which passed in one run and made eco-8's layout again) in :doc:`release11`. :download:`tieq_top_eco_hub.png` shows the hub of eco-8
with the added cells in red, drawn by ``make eco-picture``.

Release 1.2 lays both levels out again from its patched sources under
``build/lp``. Its release run (``make release12`` on a clean checkout of
commit 7e8deeb), the build of commit 877e329 with the sign-off runs
lp-part-2 and lp-top-1, and its own checks are in :doc:`release12`, the
power by group
in :doc:`power`, the clock trees of both releases in :doc:`clock_tree`, the
comparison with release 1.1 at the pins in :doc:`release12_compare`, and the
runs grt12-1 to grt12-7 that placed the bank anew in
:doc:`top_lp_global_route`. :download:`tieq_top_lp_routed.png` is its routed
top, drawn by ``make picture12``.
