====
Runs
====

Placement runs of both levels, on the first synthesized netlists, at the slow
corner (1.08 V, 125 C) with 5% derates, the clocks' uncertainty and ideal
clocks. Each row was made by ``make place-part`` or ``make place-top`` and
``make route-estimate-top`` with the settings committed at that point. Slack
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

In top-1 to top-6 nearly all negative slack starts at ``test_mode`` and
``scan_en``, which the layout constraints time at the functional period (see
:doc:`top_hub_congestion`). Without them, the worst functional path of top-6
meets. Every run passed ``make check-floorplan``, and its failure on a bad
database is recorded in :doc:`check_floorplan_bad_input`.

Records: :doc:`part_read_registers`, :doc:`top_hub_congestion`,
:doc:`check_floorplan_bad_input`.
