=============================
Havel-TIEQ integration notes
=============================

Havel-TIEQ goes into the converter chip as one hardened block, ``tieq_top``,
a strip of 5802.72 um by 1160.46 um that stands between the sub-ADC array
(north) and the JESD204C transport (south). It holds four copies of the
hardened partition ``tieq_part`` and six SRAM macros of its own. The chip
team can place and connect it from these notes and the hand-off views,
without opening its layout. The ports and registers are described in the
Havel-TIEQ interface description, and the operation and cycle timing in the
Havel-TIEQ specification.

Hand-off views
==============

``make handoff`` collects the views of both levels from the routed databases
into ``build/handoff/``, after clearing that folder. Every file is rebuilt
from the repository, and none is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tieq_top/tieq_top.gds``
     - routed top, with the partitions' and the SRAMs' GDS merged in
   * - ``tieq_top/tieq_top.lef``
     - abstract: outline, signal pins, the supply straps as pins, and
       Metal1 to TopMetal1 obstructed over the whole outline
   * - ``tieq_top/tieq_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models (see below)
   * - ``tieq_top/tieq_top.def``, ``tieq_top.v``
     - routed DEF and netlist
   * - ``tieq_top/tieq_top_pg.v``
     - routed netlist with supply pins, for the chip's LVS
   * - ``tieq_top/tieq_top_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - the flow's extraction of the routed top at each corner
   * - ``tieq_top/tieq_top_func.sdc``, ``tieq_top_shift.sdc``
     - the block's own constraints of each mode, as read on the built clock
       tree
   * - ``tieq_part/tieq_part.odb``
     - the partition's routed database
   * - ``tieq_part/tieq_part.def``, ``.gds``, ``.v``, ``.lef``
     - the partition's routed DEF, GDS, netlist and abstract
   * - ``tieq_part/tieq_part_slow.lib``, ``_typ.lib``, ``_fast.lib`` and
       ``.spef`` of each corner
     - the partition's timing models and parasitics

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). The ``.odb`` file is the layout tool's own database (see
``tools/README.rst``). Other tools should read the DEF with the kit's LEF.
The SDC files resolve the port budgets against the register nearest the
mean clock arrival (``-reference_pin``), so they serve to time the block on
its own netlist and parasitics, not to constrain the chip.

Pins
====

Signal pins stand on the north and south edges on Metal4 and on the west
edge on Metal3. The block routes its signals on Metal1 to TopMetal1, and its
abstract closes those layers over the whole outline, so the chip reaches the
block only through the pins below and may route over it on TopMetal2 between
the supply straps. The table is generated from the routed DEF by ``make
pin-table``, which fails when the committed table no longer matches. A
position is the range of the pin centres along the edge.

.. include:: pin_table.rst

Power hookup
============

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' array supply
joins ``VDD`` inside the block. Both rails are carried on TopMetal2 straps
10 um wide, which run east to west over the whole strip, from x = 0 to
x = 5802.72. Each rail has a strap every 150 um, and the two rails
alternate at 75 um, which leaves 65 um of free TopMetal2 between neighbours.

.. list-table::
   :header-rows: 1

   * - Rail
     - Straps
     - Centre y (um)
   * - ``VDD``
     - 7
     - 118.78 + 150 k, k = 0 to 6
   * - ``VSS``
     - 8
     - 43.78 + 150 k, k = 0 to 7

The chip's grid must continue every strap at both the east and the west
edge. These 30 strap ends are the block's only feed, and the top's IR
analysis puts its ideal supplies at them (x = 1.0 and x = 5801.72 on each
strap centre) and nowhere else. A strap that is fed at one end only, or not
at all, raises the drop beyond the figures below.

Two shorter ``VDD`` pieces lie in the north band at y = 1066 (x 108.30 to
2451.30 and 3468.30 to 5797.92). They stop short of the edges and need no
feed, but they are ``VDD`` pin shapes in the abstract, so the chip must keep
its own TopMetal2 off them.

The static drop may reach 3% on each rail. The levels share that limit
because their drops add. The top has 1.8%, down to the partitions' pins, and
the partition has 1.2% below its TopMetal1 pins. The figures below are those
of :doc:`../runs/ir_drop`, at the workload's power at the typical corner
(171.6 mW for the block, 36.9 mW a partition), from the whole sign-off runs
of release 1.0 (commit 5783aa3, layouts be-23 and tb-12), the top fed at
the strap ends.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top, fed at the strap ends
     - Partition
     - Sum
     - Limit
   * - ``VDD``
     - 1.210%
     - 0.313%
     - 1.52%
     - 3%
   * - ``VSS``
     - 1.213%
     - 0.363%
     - 1.58%
     - 3%

The sum is an upper bound, because the top's worst point lies in the north
band over the hub, where no partition stands. The drop in the chip's own
grid up to the strap ends is not part of these figures.

Clocks and resets
=================

Both clocks enter as plain inputs, and the block builds its own trees.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional mode
     - Scan shift
     - Clocks
   * - ``clk_smp``
     - north, middle
     - 150 MHz (6.666 ns), the converter clock divided by eight
     - 25 MHz
     - the sample domain, the four partitions and the profile bank
   * - ``hclk``
     - west
     - 75 MHz (13.333 ns), asynchronous to ``clk_smp``
     - 25 MHz
     - the AHB-Lite slave at the west end

Each reset may be asserted alone. Its least length is the one that the
specification derives (sections Sample-domain reset and AHB reset).

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Timing
     - Least length
     - Asserted alone
   * - ``rst_smp_n``
     - north, middle
     - Asserted and released at any time, since both edges are
       synchronized inside the block.
     - 8 ``clk_smp`` cycles with ``clk_smp`` running
     - Holds ``out_valid`` low, ignores lanes and reference, and ends AHB
       accesses to the sample domain with ERROR. It clears lock, arming,
       holds, counters, flags, the error monitor and the sequencer, and
       restores the identity filter and the reset values of CTRL and
       REF_CFG. The profile bank keeps its contents.
   * - ``hresetn``
     - west
     - Asserted at any time, released in step with ``hclk`` and timed as an
       AHB-Lite input.
     - low at 2 or more rising edges of ``hclk``
     - Resets the AHB-Lite slave, which holds ``hreadyout`` high and
       ``hresp`` low meanwhile. The data path runs on with its settings. An
       access that the sample side has taken finishes there, and one not yet
       taken is dropped once the sample side sees the request fall.

After ``rst_smp_n`` is released, ``out_valid`` rises 8 cycles after the first
vector is taken and stays high. After ``hresetn`` is released, the slave
takes a transfer in the first ``hclk`` cycle. The specification gives the
cycles of both. ``test_mode`` is 0 in functional use. In scan test it
bypasses the reset synchronizer and the partitions' reset registers.

Port timing
===========

Every port budget is counted from the block's mean clock arrival, the mean
time at which a clock edge reaches the block's registers after it reaches
the block's clock pin. To the chip, each port therefore behaves as if a
register stood at the port, clocked by the pin's edge plus that mean
arrival. Every minimum is 0, every input is assumed to be driven by an
``sg13g2_buf_4``, and every output to carry 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (max)
     - Output (max)
   * - ``lane_data``
     - ``clk_smp``
     - 2.4 ns
     -
   * - ``ref_data``, ``ref_valid``
     - ``clk_smp``
     - 3.0 ns
     -
   * - ``out_data``, ``out_valid``
     - ``clk_smp``
     -
     - 2.7 ns
   * - AHB-Lite inputs, ``hresetn`` included
     - ``hclk``
     - 7.0 ns
     -
   * - AHB-Lite outputs
     - ``hclk``
     -
     - 7.0 ns
   * - ``scan_in``, ``scan_out`` in functional mode
     - ``hclk`` for bit 15, ``clk_smp`` for the others
     - 1.0 ns
     - 1.0 ns
   * - ``scan_en``, ``test_mode`` in functional mode
     - both
     - 1.0 ns
     -
   * - every port in scan shift
     - as above, at 40 ns
     - 10 ns
     - 10 ns

``rst_smp_n`` has no budget. Its wire to the synchronizer is held within one
``clk_smp`` period inside the block, and it has no hold check.

The mean arrivals below were measured by ``make model-compare`` on the
routed top of release 1.0 (run tb-12), with the parasitics of the top's
whole sign-off run (:doc:`../runs/top_model`).

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk_smp``
     - 3.028
     - 1.887
     - 1.259
   * - ``hclk``
     - 0.581
     - 0.379
     - 0.268

For example, at the slow corner the lane bits launched for one edge of
``clk_smp`` must be stable at their pins 3.028 + 2.4 = 5.428 ns after that
edge reaches the clock pin, and may change from 3.028 ns after the next
edge.

Timing model
============

``make views-top`` writes the Liberty models of the routed top, one session
a corner, each from that corner's extraction by the flow and from the
functional constraints without their driving cells. A model holds:

- setup and hold at every input against ``clk_smp`` or ``hclk``,
- clock-to-output arcs at every output,
- each clock's insertion delay, and the minimum period and pulse width.

Its limits are these:

- It holds the functional mode only, with ``scan_en`` and ``test_mode`` at
  0. No shift path is modelled. The scan ports carry the arcs of their first
  and last flops as the functional mode times them.
- ``rst_smp_n`` has its setup check only, since its hold is not timed.
- The bounds on the crossings between ``clk_smp`` and ``hclk`` start and end
  inside the block, so the model leaves them out. The block meets them on its
  own.
- The 5% derates are in the setup, hold, period and pulse-width checks but
  not in the clock-to-output arcs, so the chip must derate those arcs as it
  derates its own cells. Each Liberty file says so in its comment.
- The models count the budgets from the mean arrival, as the budgets are
  defined. The block's own sign-off counts them from one register near the
  mean, with no reconvergence credit, and extracts the layout itself. On
  the layout of release 1.0 the model's slack differed from the block's by
  -0.03 to +0.18 ns. ``make model-compare`` bounds each difference over
  50 ps with a written cause, and passed at all three corners there
  (:doc:`../runs/top_model`).

The partition database
======================

The partition is hardened. Its GDS, abstract, timing models, netlist and
parasitics form one set, which passes the partition's own whole sign-off run
(:doc:`../runs/signoff_part`) and which the top's sign-off reads as a macro.
The outline (1136.64 um by 892.08 um) is fixed with the RTL. The same layout
stands four times, unrotated, with its lower-left corner at y = 158.76 on
top of the south band and at x = 130.56 (``u_part0``), 1296.96
(``u_part1``), 3494.88 (``u_part2``) and 4661.28 (``u_part3``). The top ties
each copy's ``part_id``, which picks its two phases, so the layout itself
does not depend on where it stands.

A derivative of the block may:

- move the partitions, as long as the floorplan's rules still hold (every
  partition unrotated on top of the south band, at most 30 um between the
  two of a pair, and a hub wide enough for the bank's columns and the wire
  gaps beside them, as the Havel-TIEQ floorplan document derives in Strip),
- re-place, re-route and re-time the top around them.

It must then build the top's clock tree against the partition's insertion
delay, which its timing models give, meet the partition port budgets of the
specification at every partition pin, join the partition's TopMetal1 supply
straps (3 um at a 60 um pitch) from above, and keep the top's drop within its
1.8% share. It must also run the top's whole sign-off again.

A derivative may not change the partition's pins, outline, layers or
supply straps, and may not edit its layout or netlist. Any such change,
including a different ``TAPS`` or an ECO inside the partition, makes a new
partition, which must pass its own whole sign-off run before the top reads
its views.

The profile bank after the memory release
=========================================

The memory release withdraws the single-port 256x48, of which the profile
bank was first built as four 192-bit macros. The bank is now six single-port
256x32 macros used as one 256 x 192 memory, in which macro m holds bits
32m+31 to 32m of every word. A profile load still takes 3 cycles from the
read request to data at a partition boundary, against a limit of 5, because
the request register drives the macros directly, the read register sits at
their pins, and no transport register stands in the south band. The cycle
table is in the specification (Cycle timing, Profile load). The testbench
measures 3 (figure ``profile_load_cycles``, sign-off bench check of commit
2847880).

The six macros stand in the hub (x 2433.60 to 3494.88) in two columns of
three. Every signal pin of the macro lies on its south edge in the kit's
LEF, so the orientation sets the edge that each pin row faces. The lowest
row is R0 and faces the south band across a register channel, where the
profile bus leaves for the partitions. The middle row is MX and the top row
R0, so those two face each other across a second register channel. The
table is generated from the routed DEF and the kit's LEF by ``make
macro-table``, which fails when the committed table no longer matches.

.. include:: macro_table.rst

The channel widths and the gaps beside and between the columns are derived
in the Havel-TIEQ floorplan document (Partitions and profile bank). The
withdrawn shape appears in no netlist, macro list, GDS or hand-off file of
the build (``make check-withdrawn``).

Release 1.2
-----------

Release 1.2 keeps the six macros, their bit slices and the two columns of
three, and places them anew in the same hub. The lowest row is still R0 and
faces the south band. The middle and top rows are both MX, so the top row
faces the logic north of the bank, and the register channel between them
holds the pins of the middle row alone. Release 1.0's global route
overflowed in that channel, where the pins of two rows and the cells that
the placer put between them had to leave through the channel's two ends.

.. include:: macro_table12.rst

The table is generated from release 1.2's routed top by ``make
macro-table12``, which fails when it differs from the DEF. The placement
moves no register stage, so the cycle table of the profile load stays as
above. The derivation of the rows, the channel and the gaps is in the
Havel-TIEQ floorplan document (Release 1.2).

What was run on each view
=========================

The sign-off record is :doc:`../runs/release`, the release runs of both
levels on the layouts of runs be-23 and tb-12.

.. list-table::
   :header-rows: 1

   * - View
     - Run on it
     - Not run on it
   * - Top GDS
     - DRC with the kit's deck and LVS, in the top's whole sign-off run.
       The withdrawn-shape check.
     - The kit's extra DRC rules, which the top's sign-off run leaves out at
       this size. ``make drc-extra`` runs them by hand: four of the six
       extra decks found no marker, and the wells and latch-up decks had not
       ended after 2 h 40 min. ``make antenna-strict`` runs a stricter
       antenna deck, which found no marker (:doc:`../runs/layout_checks`).
       No DRC in the chip's context.
   * - Top DEF
     - The sign-off's placement, macros, grid, routing, antenna, power and
       ir checks. The pin and macro tables, the cell counts, and the
       abstract check.
     - IR drop with the chip's grid.
   * - Top netlist
     - Equivalence with the RTL (in CI, with scan held off). Flat timing
       with the partition's routed netlist and parasitics. The sign-off's
       gate-level simulation, equivalence, rtl, structure and crossing
       checks, on the netlist that it takes from the same layout.
     - Scan shift and the four-state reset simulation, which run on the
       placed netlists. Simulation with back-annotated delays.
   * - Top netlist with supply pins
     - The withdrawn-shape check.
     - LVS or simulation against it.
   * - Top parasitics
     - Read by the timing models and the flat timing. ``make correlate``
       compares them with the sign-off's extraction: the 50 worst setup
       paths within 25 ps, hold within 6 ps (:doc:`../runs/correlation`).
     - The sign-off's timing, which extracts its own.
   * - Top constraints
     - The withdrawn-shape check.
     - Read back by a timing run.
   * - Top abstract
     - ``make check-abstract``: outline, pins, directions, shapes, straps
       and obstructions against the routed DEF, read by the layout tool.
     - Read by any other tool, or placed in a chip floorplan.
   * - Top timing models
     - ``make model-compare``, functional mode at three corners.
     - The shift mode, the scan ports and ``rst_smp_n``. Timing in a
       chip-level design.
   * - Partition GDS, DEF, netlist and parasitics
     - The partition's whole sign-off run, DRC with the kit's extra rules
       included. Equivalence of the routed netlist with the RTL (in CI).
       Flat timing, on the netlist and parasitics. The top's DRC over the
       merged GDS.
     - Scan shift and four-state reset on the routed netlist.
   * - Partition abstract and timing models
     - Read by the top's layout and by the top's sign-off, whose macros
       check holds the pins of the abstract and the models to agree.
     - A comparison of the models with the partition's own timing, as
       ``make model-compare`` makes for the top.
   * - Partition database
     - The source of the partition's other views.
     - Read back after it is copied.

Release 1.1
===========

Release 1.1 is release 1.0's routed top with one register added by a
functional ECO. The partition, the outline, the pins, the supplies and the
clocks stay as they were, and the sections above still hold unless this one
says otherwise. ``make handoff-eco`` collects the views into
``build/handoff11/`` with the same files and names as release 1.0's hand-off,
plus the shift-mode timing models. The figures below are from the ECO's run
eco-8 and the sign-off run of its layout; the release 1.1 run (commit
f49e3d1, ``make release11`` from a clean checkout) made the same DEF and
netlist to the byte and gave the same sign-off figures.

Registers
---------

ADAPT_MASK at 0x0020 is new. It is a sample-domain register, reset to 0 by
``rst_smp_n`` and left alone by ``hresetn``. Setting bit p holds the taps of
phase p, while the other phases go on adapting and MSE[p] keeps updating.
Bits 31 to 8 read 0. ID reads version 2 (0x5445_02nn), so firmware can tell
the two releases apart. With ADAPT_MASK at 0 the block behaves in the
functional mode as release 1.0 did, except that 0x0020 is served where
release 1.0 answered it with ERROR. The register is described in the
Havel-TIEQ interface description (Registers), and its timing against hits in
flight in the specification (Held phases).

Pins and abstract
-----------------

Nothing changes at the pins. ``make lef-pins-compare`` holds the abstract of
release 1.1 to release 1.0's and finds the same outline, the same 318 pins
with the same directions and uses, and the same shapes on Metal3, Metal4 and
TopMetal2. Only the antenna figures of 11 pins differ, because the ECO
rerouted their nets, so the chip's antenna check must read the new abstract.
A chip floorplan made for release 1.0 needs no other change.

Scan
----

The eight mask registers are scan flops in the chain of ``scan_in[14]``,
which grows from 556 to 564 flops. The other chains keep their lengths, and
the test program must take the new length of chain 14.

Timing views
------------

The functional models of release 1.1 are written as release 1.0's were and
replace them. At the port budgets the slow models give these slacks:

.. list-table::
   :header-rows: 1

   * - Interface
     - Release 1.0 setup / hold (ns)
     - Release 1.1 setup / hold (ns)
   * - Lanes
     - 2.604 / 0.645
     - 2.603 / 0.648
   * - Reference
     - 2.077 / 0.670
     - 2.073 / 0.672
   * - Output
     - 1.708 / 0.841
     - 1.712 / 0.884
   * - AHB-Lite inputs
     - 3.384 / 0.399
     - 1.398 / 0.399
   * - AHB-Lite outputs
     - 4.666 / 0.563
     - 3.976 / 0.576

The AHB-Lite side loses setup margin at the slow corner (2.0 ns at its
inputs and 0.7 ns at its outputs), because the change rebuilt the read data
bits 8 and 9 and the response logic of the AHB slave and repair buffered
their wires. The typical and fast corners keep at least 3.2 and 4.2 ns at
the inputs. The slow model's minimum period for ``clk_smp`` is 6.132 ns
(release 1.0: 6.125 ns).

Release 1.1 also hands over a timing model of the scan shift mode at each
corner (``tieq_top_shift_slow.lib``, ``_typ.lib`` and ``_fast.lib``), which
release 1.0 left out. It times shift as the block's constraints do, at
25 MHz on both clocks with ``scan_en``, ``test_mode`` and ``rst_smp_n`` held
at 1 and 10 ns outside every port. It holds setup and hold at every input
against ``clk_smp`` or ``hclk`` (``scan_in[15]`` and the AHB-Lite inputs
against ``hclk``), clock-to-output arcs at every output, ``scan_out``
included, and the clocks' insertion delay. ``scan_en``, ``test_mode`` and
``rst_smp_n`` have no arcs in it. ``scan_en``, ``test_mode``, ``rst_smp_n``
and ``hresetn`` are held at 1 for the whole of shift. ``make
model-compare-shift`` compares these models with the block timed in shift,
as ``make model-compare`` does for the functional ones, and bounds each
difference over 50 ps with a written cause.

Release 1.2
===========

Release 1.2 is commit 7e8deeb, built and signed off from a clean checkout
by ``make release12`` (runs/release12.rst, section Release run). It draws
less power and is otherwise release 1.1 to the chip: the
same outline, the same 318 pins with the same shapes (``make lef-pins12``
against release 1.0's abstract), the same supplies and clocks, the same
registers, and ID still reads version 2, so software cannot tell the two
releases apart. ``make handoff12`` collects the views into
``build/handoff12/`` with the same files and names as release 1.1's
hand-off. The sections above still hold unless this one says otherwise.

Power
-----

On the bench's workload at the typical corner the block draws 121.4 mW
against 171.7 mW in release 1.1: 25.54 mW in each partition (36.9) and
19.24 mW in the top's own cells (24.1), from the sign-off runs lp-part-2 and
lp-top-1 (runs/power.rst); the release run gave the same figures. The static IR drop is 1.08% at the top and
0.33% in a partition. The saving comes from clock gates that stop the clock
of registers that hold no value in use, so the figures hold for traffic like
the workload's: a partition whose hits and profile loads come more often
opens its gates more often and draws more, up to about release 1.1's
figure.

Clock arrival at the boundary
-----------------------------

The top's timing views state the insertion delay of each clock at its pin,
which the chip's tree must balance the block against. Release 1.2's planned
partition tree is shorter, and the top's tree now sets each partition's
clock pin against the partition's mean register arrival, so the spread of
arrivals inside the block is wider at its start:

.. list-table::
   :header-rows: 1

   * - Clock and corner (rising edge, input slew 0)
     - Release 1.1 min / max (ns)
     - Release 1.2 min / max (ns)
   * - ``clk_smp``, slow
     - 2.404 / 3.166
     - 2.154 / 3.146
   * - ``clk_smp``, fast
     - 1.000 / 1.306
     - 0.955 / 1.412
   * - ``hclk``, slow
     - 0.532 / 0.546
     - 0.527 / 0.541
   * - ``hclk``, fast
     - 0.248 / 0.256
     - 0.226 / 0.234

The earliest ``clk_smp`` sinks are the profile bank's memories and, inside
the partitions, the history memories, whose clocks lead the registers by
about 0.6 ns for their input hold. The chip should balance the block's
``clk_smp`` pin against its mean register arrival, as for release 1.1.

Timing views
------------

The functional and shift-mode models of release 1.2 are written as release
1.1's were and replace them. At the port budgets the slow functional models
give these slacks (``make model-compare`` on release 1.2, which passes at
all three corners, as ``make model-compare-shift`` does for the shift-mode
models):

.. list-table::
   :header-rows: 1

   * - Interface
     - Release 1.1 setup / hold (ns)
     - Release 1.2 setup / hold (ns)
   * - Lanes
     - 2.603 / 0.648
     - 2.574 / 0.646
   * - Reference
     - 2.073 / 0.672
     - 2.085 / 0.685
   * - Output
     - 1.712 / 0.884
     - 1.501 / 0.579
   * - AHB-Lite inputs
     - 1.398 / 0.399
     - 2.852 / 0.408
   * - AHB-Lite outputs
     - 3.976 / 0.576
     - 3.556 / 0.559

The AHB-Lite inputs get back 1.45 ns of the margin that release 1.1's ECO
took, since the top is placed and repaired anew. The sample outputs keep
1.50 ns of setup and 0.58 ns of hold, 0.21 and 0.31 ns less than in release
1.1; the cause of that change was not traced, and both stay well inside the
budgets.

Layout checks
-------------

The release runs of both levels passed DRC with the kit's deck, LVS,
antenna and routing on release 1.2's layouts, without the kit's extra
rules at this size, as for releases 1.0 and 1.1. Of the extra rules at the
top, the wells deck ended 43 of its rule outputs with no marker, and the
rest of it and the latch-up deck gave no verdict in KLayout's tiled mode or
in the kit's deep mode (runs/release12.rst, Extra-rule DRC). The
partition's whole run lp-part-2 passed every extra deck on its own layout.
A chip's DRC over the block should include the extra decks.

Release 2.0: the 1.4 GS/s grade
===============================

Release 2.0 is the same block for a converter at 1.4 GS/s. It drops into
the same chip floorplan: the outline, the pins and their edges, the power
grid and its hookup, the routing layers and the macros are those of
release 1.2, and ``make lef-pins20`` finds the abstract's pins equal to
release 1.0's. ``make handoff20`` collects the views into
``build/handoff20/`` with the same files and names as release 1.2's
hand-off. The sections above still hold unless this one says otherwise.

Clocks
------

``clk_smp`` runs at 175 MHz (5.714 ns), the converter clock divided by
eight, with the same uncertainties (0.2 ns setup, 0.05 ns hold). ``hclk``
stays at 75 MHz. The top port budgets in ns are unchanged (lanes 2.4 ns
in, reference 3.0 ns in, output 2.7 ns out, AHB-Lite 7.0 ns, counted from
the block's mean register arrival), so at the higher rate the chip's wires
to the block keep the same time and the block's own paths got faster.
Constraints for both grades are in ``constraints/tieq_top.sdc``; a chip
that takes release 2.0 sets ``TIEQ_GRADE`` to ``g14`` when it reads them,
and the hand-off's SDC files are already written for the grade.

Response cycles and ID
----------------------

Software sees ID version 3. Registers and addresses are unchanged. A bank
word read is acknowledged one clk_smp cycle later than in release 1.2, a
profile load holds adaptation for 28 cycles instead of 20, the adaptation
loop takes 9 cycles and the profile load 4 (limits 11 and 5), as the
interface description's Release 2.0 section lists. The handshake rules
hold, but edge counts across the two clocks now depend on their phase,
since two hclk periods no longer end on a clk_smp edge (specification,
Release 2.0, Resets and the AHB handshake). ``rst_smp_n`` keeps its rules;
inside, the profile bank takes its clear synchronously, so that a bank
access whose request is registered at the reset's edge e2 is made at edge
e2+1 and a word holds its old or its new value (specification, Release
2.0, Profile bank under the sample-domain reset).

Clock arrival at the boundary
-----------------------------

The partition's tree is deeper, since it leads the history memories by
0.85 ns, and the top's tree sets each partition's clock pin earlier to
match (1.30 ns at the slow corner against 1.80 ns in release 1.2). The
top's timing views carry the insertion from the ``clk_smp`` pin as
clock-tree-path arcs; the block's registers see 2.89 to 3.17 ns at the
slow corner (mean 3.00 ns) and 1.21 to 1.32 ns at the fast corner
(``make clock-tree20``, runs/clock_tree20.rst), against 2.76 to 3.14 ns and
1.10 to 1.30 ns in release 1.2. The chip should balance the block's
``clk_smp`` pin against that mean register arrival, as for the earlier
releases. The earliest sinks are the history memories' read clocks inside
the partitions, about 0.9 ns before the partitions' registers.

Power
-----

On the bench's workload at 175 MHz and the typical corner the block draws
149.18 mW: 32.04 mW in each partition and 21.03 mW in the top's own cells
(whole runs g14-part-2 and g14-top-2, runs/power.rst). Release 1.2 scaled
to 175 MHz would draw about 141.6 mW; the difference is in the tap and
error copies and in the deeper partition tree. The static IR drop is 1.28%
at the top and 0.41% in a partition, within 1.8% and 1.2%.

Timing views
------------

``make model-compare`` passes at all three corners on release 2.0's views,
with ``clk_smp`` at 5.714 ns in both sessions. At the slow corner the model
gives 1.493 ns of setup on the lanes, 0.994 ns on the reference and
0.880 ns on the output, against 1.677, 1.171 and 0.955 ns in the block's
own timing (build of b392278); the differences on the lanes and reference are the
reference-register derate that the comparison explains, as in earlier
releases.
