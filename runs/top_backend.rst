==========================================
Top: clock tree, routing and timing closure
==========================================

Runs top-23 to top-25 and tb-1 to tb-11 of the run table. From top-23 on the
top is placed against the routed partition's views (LEF, Liberty and GDS from
the partition's back end), no longer against the placed partition's
abstract. The back end starts from a copy of the placed top (``make
import-top``) and runs the clock tree, global route, detailed route, fill,
GDS and extraction in ``build/backend/tieq_top`` with the settings of
``flow/tieq_top/backend.mk``. The files for sign-off are written to
``build/backend/tieq_top/views`` (``final.def``, ``final.gds``, ``final.v``,
``final.spef``). The DEF is written by the router itself, and the GDS holds
the partition's and the bank macros' layouts.

Clock tree
==========

The routed partition's timing views carry its internal clock tree (about
1.6 ns at the slow corner and 0.73 ns at the fast corner) as the insertion
delay of its clock pin, and the tree builder balances against it. The four
partition clock pins are therefore driven from near the root of the
``clk_smp`` trunk, and the top's own registers and the bank macros come about
1.6 ns later. ``hclk`` gets a small tree of its own at the west end. As in
the partition, leaf clusters hold 8 sinks, and the constraints are read
again once the tree is built, so that the port delays count from the
registers' mean arrival (``flow/scripts/top_cts.tcl``). Repair then keeps
0.05 ns of setup and 0.1 ns of hold in hand at the slow and fast corners.

.. code-block:: text

   [INFO CTS-0010]  Clock net "clk_smp" has 1677 sinks.
   [INFO CTS-0018]     Created 652 clock buffers.
   [INFO CTS-0010]  Clock net "hclk" has 99 sinks.
   [INFO CTS-0018]     Created 23 clock buffers.

Clock arrival on the routed top (tb-11, extracted), in ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - Partition clock pins
     - Plus the partition's tree
     - Top registers (1,667)
     - Bank macros (6)
     - ``hclk`` registers (99)
   * - slow
     - 1.40 to 1.79
     - about 3.0 to 3.4
     - 3.27 to 3.51
     - 2.79 to 2.99
     - 0.55 to 0.57
   * - fast
     - 0.59 to 0.74
     - about 1.32 to 1.47
     - 1.37 to 1.48
     - 1.18 to 1.27
     - 0.24 to 0.25

Global route
============

The first global route on the routed views (tb-1) kept the placement's
reserves and overflowed by 29 tracks, and by 20 after the repairs. The map
showed two places, both in the hub: east-west at the west mouth of the
bank's upper register channel (x 2527 to 2541 um, y 432 to 475 um), and
north-south in the gap between the bank's columns at the height of the top
row (x 2945 to 2995 um).

The fixes, in the order of the runs:

- The cells no longer move after the tree, so the global route keeps less
  than placement does: Metal2 0.2, Metal3 0.25 and Metal5 0.25 (tb-2), then
  Metal2 0.1, Metal3 0.2 and Metal4 0.05 (tb-5), and Metal5 0.2 (tb-8).
- The TopMetal1 straps reached the rails through via stacks as wide as the
  strap, which closed about seven Metal2 and seven Metal4 tracks at every
  strap, in the column gap too. The top's stacks now have one cut column on
  the routing tracks, as the partition's have (top-24, tb-3).
- The repairs after the first global route add a few hundred hold buffers,
  most of them at the bank's inputs, and the incremental routes that follow
  left their nets in gcells that were already full, by one track each
  (tb-5: 0 tracks on the first route, 3 after the repairs). The top is now
  routed again in full after the repairs (``flow/scripts/top_route_again.tcl``).
  That route's new topology cost 0.40 ns of setup on the AHB write words into
  the bank (tb-6). Repaired once more and routed incrementally, it kept 2
  tracks at the channel mouth (tb-7), so after that repair the top is routed
  in full a last time (tb-9).

A region adjustment over the hub with lower reserves (tb-4) cut the capacity
of the hub's first gcell column to 2 tracks and gave 941, so it was not kept.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          557804         50461            9.05%             0 /  0 /  0
   Metal3          585457        164242           28.05%             0 /  0 /  0
   Metal4          693901         85184           12.28%             0 /  0 /  0
   Metal5          636515        205840           32.34%             0 /  0 /  0
   TopMetal1        40967          7037           17.18%             0 /  0 /  0
   Total          2514644        512764           20.39%             0 /  0 /  0

That is the last global route of tb-11. Each partition input and each top gate that a
partition output drives gets an antenna diode in the nearest free site
before global routing (``flow/scripts/top_block_diodes.tcl``), 1,545 in all,
since the partition's views give only the pins' own antenna areas. Antenna
repair after global and detailed routing left no violation.

Detailed route and timing
=========================

Detailed routing finished with no violation in every run. The first routed
top (tb-9) met at the flow's final report but for one path (-0.12 ns), and
sign-off read the same path at -0.63 ns:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.62776 ns (at least 0), u_profile_bank.read_word[44]$_DFF_P_/Q to u_part3/prof_data[44]

The path is a bit of the profile bus, from its read register in the bank's
upper register channel (x 2586 um) to the pin of ``u_part3`` at x 5501 um on
the south edge, about 3.2 mm of wire. Its register and three repair cells
each drove about 0.3 pF, near the cells' limit, with edges of 0.7 to 1.8 ns, and on
those edges sign-off's extraction at the slow corner's maximum wire values
reads far more delay than the flow's own. Two changes followed:

- Load repair at global route keeps 40% of the capacitance limit in hand
  (``CAP_MARGIN``), and runs again after the full re-route, and the routed
  top gets a repair on its extracted routes, by the router's own command
  (``tools/routed_repair.tcl``), with the usual margins (tb-10).
  Sign-off then read -0.10 ns on the same path, whose register now drives
  0.13 pF, while the flow read +0.32 ns.
- The repair on the extracted routes now keeps 0.45 ns of setup in hand,
  about the gap between the two readings of that path, and 0.1 ns of hold
  (tb-11). It resized six cells, added 387 hold buffers, routed again with no
  violation and kept the round.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow setup (ns)
     - Flow hold (ns)
     - Sign-off setup (ns)
     - Sign-off hold (ns)
     - Router violations
   * - tb-9
     - -0.12
     - +0.09
     - -0.628
     - +0.084
     - 0
   * - tb-10
     - +0.32
     - +0.13
     - -0.101
     - +0.123
     - 0
   * - tb-11
     - +0.49
     - +0.13
     - +0.045
     - +0.123
     - 0

The sign-off figures are from ``signoff run signoff/tieq_top.toml --only
routing,slack,clocks,electrical`` on each layout, in both modes and at the
slow, typical and fast corners. For tb-11 all four checks pass: worst setup
+0.045 ns (func, slow), worst hold +0.123 ns (fast), clock skew at the port
registers 0.129 ns, clock slew 57 ps, no electrical violation, and no open,
short or router violation. The timing uses the partition's Liberty views, not
the partition's own netlist and parasitics.

Whole sign-off run
==================

A whole run of ``signoff run signoff/tieq_top.toml`` on tb-11 passed every
check up to and including ir (structure, equivalence, bench, crossings,
coverage, mutants, placement, antenna, grid, parasitics, electrical, slack,
corners, gate-level simulation, macros, power, clocks, constraints, routing,
sdc and rtl). The lvs check failed on one item only:

.. code-block:: text

   error inside/tieq_part: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The check wants the partition's own passing run for the same GDS. With the
partition's ``[[macro]]`` entry pointing at the report of its whole run
(``report = "build/so_part_full/report.json"``, which passed on the same
``final.gds``), a separate ``--only lvs`` run passed all 11 items.

Not run
=======

The drc check of that whole run had not finished when this was written,
so the top's DRC is still open. The kit's stricter antenna deck (which counts a diffusion only where a lower
metal joins it) and flat timing across the partitions have not been run on
the routed top. Its timing uses the partition's Liberty views as they stood
at top-25, and a new partition layout needs the top placed and routed again
from ``make place-top``.

Correlated build (tb-12)
========================

From commit 25f80f1 every stage reads the vias' resistance and the slow
corner's capacitance as sign-off does (runs/correlation.rst), so placement
and repair size the hub's long nets for their real delay. Run tb-12 is the
top's back end of that build (``make final-top`` after ``make place-top``,
on the partition of be-23). The release build of commit 5783aa3 repeats it
file for file.

.. list-table::
   :header-rows: 1

   * - Figure
     - tb-11
     - tb-12
   * - Global route overflow left for detailed routing (tracks, gcell edges)
     - 0
     - 37 on 37 (4 edges short)
   * - Router violations after detailed routing
     - 0
     - 0
   * - Setup on the extracted routes, flow (ns)
     - +0.49 (0.45 kept in hand)
     - +0.54
   * - Setup and hold at sign-off (ns)
     - +0.045, +0.123
     - +0.554, +0.104

The overflow of tb-12 lies in the hub, in the channel between the bank's
macro rows (x 2520 to 2930 um, y 440 to 476 um), where the read and write
words of the bank cross the repair buffers of the profile bus. Detailed
routing clears it with no violation, and sign-off's routing and DRC checks
pass. Two tries at global route, on scratch copies of tb-12 with a
``make grt-top`` each, lowered the reserves of Metal3 and Metal5:

.. list-table::
   :header-rows: 1

   * - Reserves at global route
     - Overflow left
     - Setup at global route (ns)
   * - Metal2 0.1, Metal3 0.2, Metal4 0.05, Metal5 0.2 (kept)
     - 37 on 37
     - -0.51
   * - Metal3 and Metal5 at 0.1
     - 9 on 9
     - -0.41
   * - every layer at 0.05
     - 6 on 6
     - -0.67

Neither reached zero, since four gcell edges at the macros' top and bottom
edges stay one track short in every try. The kept setting was left as it is,
and the overflow stays an open item of R7.
