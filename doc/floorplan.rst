=====================
Havel-TIEQ floorplan
=====================

Havel-TIEQ is laid out as a 5:1 strip between the sub-ADC array on its north
side and the JESD204C transport on its south side. From west to east the strip
holds the west end, partitions P0 and P1, the hub, and partitions P2 and P3. A
north band and a south band run the full length above and below the
partitions and the hub. Every partition is the same hardened layout of
``tieq_part``, placed unrotated. This document derives the sizes of both
levels, and describes the macro placement, the power grid, the pins and the
scan chains. The scripts that build it are in ``flow/``, and
``scripts/check_floorplan.tcl`` holds every placed level to the rules given
here.

All sizes are in micrometres. Rows are 3.78 um high and sites 0.48 um wide,
so every outline and macro position below is a whole number of sites in x and
of rows (or of the 0.42 um track pitch) in y.

Partition
=========

Outline
-------

The partition starts at 62% utilization of the area outside its macros and
their halos, which is the area of its rows. We count it on the netlist as it
stands at the floorplan, with its scan flops, because the flow swaps every
register for its scan flop right after the floorplan, before any placement.
Synthesis gave 21,693 cells with 2,307 registers and 299,940 um2 of standard
cells, besides 385,066 um2 in the four memories. At the floorplan the tie
cells (2,923) replace the constant inputs and the synthesis buffers are
removed, which gives 316,121 um2, and the scan swap adds 14.5 um2 a register:

.. code-block:: text

   cells at the floorplan with scan flops   349,608 um2
   rows needed at 62%                       349,608 / 0.62 = 563,884 um2

Counted on the synthesized netlist alone, the same outline would start at
53%. The first outline was sized that way (rows of 484,109 um2), and after
scan, the clock tree and repair it held 79% to 82% of its rows, which did not
route (:doc:`../runs/part_routability`).

The macros, their 5 um halos, the gap between the pairs and the routing lane
west of the column (see below) take 431,928 um2 of the core, of which
385,067 um2 are the memories themselves. The core therefore needs about
996,000 um2. Its height and width are tied by the strip (see below): the
strip is five times as long as it is high, and the hub must stay at least
1032 um wide, which gives

.. code-block:: text

   hub = 5 x (H + 268.38) - 9.60 - 125.76 - 2 x 29.76 - 4 x W   (die H x W)

so every row added to the partition lets it grow 4.7 um wider at the same
hub. The fewest whole rows that hold the area with a hub of 1032 um or more
are 234 (884.52 um), and 2,348 sites (1127.04 um) across give the start of
61.9%.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 1136.64 x 892.08
   * - Core
     - 1127.04 x 884.52, inset 4.80 in x and 3.78 in y
   * - Row area (outside macros, halos and the lane)
     - 564,961 um2
   * - Start utilization (cells at the floorplan with scan flops over rows)
     - 61.9%
   * - Synthesized cells over rows
     - 53.1%
   * - Utilization at placement (run part-5)
     - 63.5% (at most 80% allowed by the floorplan check)
   * - Utilization after the clock tree, repair and routing (run be-22)
     - 65.5%

The check holds the start utilization between 60% and 64%, and reads the
cell area from the floorplan's database. A new synthesis whose area moves it
outside that range needs a new outline.

History macros
--------------

The four two-port 256x32 macros (702.83 x 136.97, pins on the bottom edge,
supply pins upright on Metal4) stand in one column on the south core edge,
24.48 um east of the west core edge. They form two pairs. In each pair an MX
macro lies under an R0 macro, so that the two rows of pins face each other
across a register channel. The channel's east end opens to the logic.

.. list-table::
   :header-rows: 1

   * - Macro (found by query, in name order)
     - Orientation
     - Lower left
   * - ``u_history.g_window_macro[0]``
     - MX
     - 29.28, 3.78
   * - ``u_history.g_window_macro[1]``
     - R0
     - 29.28, 198.62
   * - ``u_history.g_window_macro[2]``
     - MX
     - 29.28, 345.59
   * - ``u_history.u_sample_sram``
     - R0
     - 29.28, 540.43

The register channel is 57.87 um wide, and 12 rows (45.36 um) fit in it once
the halos are cut away. The backs of the two pairs stand 10 um apart, all of
it halo. The column is 702.83 um wide and 673.62 um high. The 211 um above it
and the 400 um east of it hold the logic. The window and filter go to the
east column near the north edge, under the lane pins, and the LMS above the
column, between the channels and the filter. Macros keep R0 or MX only,
because turning them would also turn their gates.

Each memory has 118 signal pins on nets (data in and out, addresses and
controls), and its other 254 inputs (test and mask) take tie cells, which
sit in the channel. So up to 236 wires leave each channel through its east
mouth. Inside the column only Metal5 runs east and west over the memories,
which close Metal3, so the channel's height bounds those tracks. At the
reserves of the first runs (half of Metal3 and 15% of Metal5 kept free) a
40 um channel offered about 130 tracks, and its mouths overflowed. Soft
blockages 40 um deep over each mouth keep the global placer's cells off
those tracks.

The read data also climbs from the channels to the LMS above the column.
Over a memory only about 28% of the Metal4 tracks are free and Metal2 is
closed, so many of these wires pass west of the column. The lane between the
column and the west core edge (24.48 um) carries them, and it holds no rows
(rows narrower than 20 um are cut). Without it, the 4.8 um core inset was
the only way round and overflowed by 127 tracks.

The router's gcells are 7.2 um squares from the die's origin, and a gcell
that a macro edge cuts keeps only the tracks of its free part. The column
therefore stands with its west edge 0.48 um east of a gcell line and its top
edge (677.40) 0.60 um above one. The memory width (702.83 um) leaves the east
edge 2.29 um into a gcell, and the global route closes Metal2 and Metal4 in
that gcell column, so that the wires along the column's east side use whole
gcells.

The memories give their read data 5.5 ns after the clock at the slow corner,
against a 6.666 ns period, so every register that takes a read output is
moved to the front of its pin after global placement, and the detailed placer
then sets it into the nearest channel row. In the first placement these
registers were pulled toward their loads and the read paths failed by
0.36 ns.

Pins
----

The partition routes signals on Metal1 to Metal5 only, and Metal5 runs east
and west, so the pins stand on the north and south edges on Metal4. Each
group is spread evenly over a stretch of its edge, in bit order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stretch (share of the width)
     - Ports
   * - north
     - 0.02 to 0.08
     - ``scan_en``, ``scan_in``, ``scan_out``, ``part_id``
   * - north
     - 0.08 to 0.12
     - ``rst_smp_n``
   * - north
     - 0.12 to 0.36
     - ``hist_*``, ``ref_*``
   * - north
     - 0.36 to 0.44
     - ``cfg_*``
   * - north
     - 0.49 to 0.51
     - ``clk_smp``
   * - north
     - 0.62 to 0.98
     - ``lane_data``
   * - south
     - 0.69 to 0.91
     - ``prof_*``, ``coef_*``
   * - south
     - 0.91 to 0.945
     - ``ret_*``
   * - south
     - 0.945 to 0.99
     - ``out_data``

The south pins start east of the history column (which ends at 0.64 of the
width), so none of them sits behind a macro. Scan stands on the north edge rather than
the west edge, because at the top the partition's west edge faces a 30 um
channel or the west end, while the scan wires run in the north band.

Power grid
----------

The partition's grid uses Metal1 and TopMetal1, with Metal5 over the memories.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Purpose
   * - Metal1
     - 0.44 um rails on every row
     - cell supply
   * - TopMetal1
     - 3.0 um straps, north to south, 60 um pitch, offset 15 um
     - the partition's supply pins, joined to the rails by via stacks
   * - Metal5
     - 2.0 um straps, east to west, 25 um pitch over each memory
     - cross the memories' Metal4 supply pins and join TopMetal1

The core has no Metal5 straps. The rails reach TopMetal1 through via stacks
of one cut column on the routing tracks. A stack as wide as the strap closed
about seven tracks of Metal2 and of Metal4 at every strap, a tenth of the
vertical tracks, and the global route overflowed along every strap column.
One cut carries a row's current with a wide margin. Leaving Metal5 free keeps
the partition's only upper east-west signal layer for routing, and over the
memories the 2 um straps at 25 um take about a tenth of it, where the global
route shows no east-west overflow. The memory straps run over the macros, where the memories
block Metal1 to Metal4 anyway. VDDARRAY! joins VDD by global connection. The
IR-drop share inside the partition is 1.2%. The release run reads 0.363%
on the worse rail (VSS), fed at the partition's TopMetal1 pins (Static IR
drop record).

Routing reserves
----------------

The global router keeps part of each layer's tracks free for the detailed
router. Metal2 carries the cells' pin access and Metal3 the first east-west
wires, so both keep a quarter of their tracks at placement and Metal2 a fifth
at global route, where the placement is fixed. Metal4 and Metal5 reach no
pins and keep a tenth. The first runs kept 65% of Metal2 and half of Metal3,
which left Metal2, the only vertical layer besides Metal4, with a third of
its tracks. Run be-22 routed with these reserves and no violation.

Scan
----

The registers are swapped for their scan flops after the floorplan and before
the grid (``sg13g2_dfrbpq_1`` becomes ``sg13g2_sdfrbpq_1`` and so on), with
``scan_en`` on every scan enable. After a first global placement the flops are
ordered along a serpentine of 37.8 um bands, from south to north, and cut into
three chains of nearly equal length. The detailed placement then runs with
the chain wires in place, and the resizer builds the buffer tree of
``scan_en``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk_smp``
     - 769
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``clk_smp``
     - 769
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``clk_smp``
     - 769

The gated LMS registers share the chains with the others, since they are on
the same clock and ``scan_en`` holds their gate open in shift.

Top level
=========

Strip
-----

The strip's height is the partition's height plus the two bands, and its
length is five times its height:

.. code-block:: text

   H = 892.08 + 109.62 + 158.76 = 1160.46   (307 rows)
   L = 5 x H = 5802.30, rounded up to whole sites: 5802.72

Along the length the core (4.80 in from each end) holds, from west to east:

.. list-table::
   :header-rows: 1

   * - Region
     - From
     - Width
   * - west end
     - 4.80
     - 125.76
   * - P0
     - 130.56
     - 1136.64
   * - channel
     - 1267.20
     - 29.76
   * - P1
     - 1296.96
     - 1136.64
   * - hub
     - 2433.60
     - 1061.28
   * - P2
     - 3494.88
     - 1136.64
   * - channel
     - 4631.52
     - 29.76
   * - P3
     - 4661.28
     - 1136.64

The partition outline and the strip were solved together. With the
partition's core area fixed, a taller partition is narrower and makes the
strip longer, which widens the hub. The hub must hold the profile bank's two
columns (2 x 416.64 um) with room beside them for the wires that leave the
bank. A hub of 880 um left only 47 um in all beside and between the columns
and overflowed badly at global route, and 1032 um (top-13) was the narrowest
hub that came close, so it is the floor of the partition's derivation above.
The partition of 234 rows gives a hub of 1061.28 um, with 228 um of gaps
beside and between the bank's columns.

Bands
-----

Partitions close Metal1 to Metal5 and TopMetal1 over their whole area, and
TopMetal2 carries power, so every east-west wire of the top runs in a band,
on Metal3 or Metal5. Both have a 0.42 um pitch, so a band offers 4.76 tracks
per um, and we hold its wires to half of that, 2.38 wires per um.

The wires were counted at the two cuts beside the hub on the placed top, by
``flow/scripts/band_wires.tcl`` (target ``route-estimate-top``). A net crosses
a cut when it has pins on both sides, and it is counted in the north band when
the mean height of its pins lies above the middle of the strip.

.. list-table::
   :header-rows: 1

   * - Band
     - Wires west of the hub
     - Wires east of the hub
     - Height
     - Half the tracks
   * - north
     - 155
     - 158
     - 109.62
     - 261
   * - south
     - 376
     - 292
     - 158.76
     - 377

The north band carries the lane bus each way, the reference, history and
settings buses, the AHB handshake bundle from the west end to the hub, the
clock trunk, resets and scan. The south band carries the profile bus each
way, the partitions' outputs toward the middle of the south edge and the
shared return bus of each side. The south band was first 151.20 um high,
and the count on that placement gave 369 wires west of the hub, 2.5% over its
360 wires. At 2.38 wires per um that needs 155 um, so the band was made 42
rows (158.76 um) high. The count puts every AHB wire whose pins lie low on the
west edge in the south band, so it is somewhat high. The figures above are
from run top-25 of the run table, on the routed partition's views. The south
band west of the hub is at its limit there, and the routed top (tb-11) has no
global-route overflow in either band.

Partitions and profile bank
---------------------------

The four partitions stand unrotated on top of the south band, at the x
positions above, with 29.76 um channels between P0 and P1 and between P2 and
P3 (at most 30 um allowed).

The six single-port 256x32 macros (416.64 x 118.78) of the profile bank stand
in the hub in two columns of three, unrotated. The lowest row is R0, with its
pins facing the south band across a 30 um register channel, where the profile
bus leaves for the partitions. The upper two rows face each other across a
40 um register channel, MX under R0, and the backs of the lower two rows stand
10 um apart.

The gaps beside and between the columns are sized by the wires that cross
the bank's top row in them. With the columns centred in the wider hub
(84 um beside each, 60 um between, run top-19) the west gap lacked about 38
tracks at every gcell row of the top row and the middle gap about 14, while
the east gap had room. The west gap is therefore 96 um, the gap between the
columns 64 um, and the east gap takes the remaining 68.16 um.

Hub logic and global route
--------------------------

The bank's sequencer, the reference scheduler and the control registers are
left to the placer, which puts them north of the bank, near the north band
where the AHB handshake bundle arrives. The error monitor (about 3,700 cells,
with 17 wires in and 24 out) is steered into the hub's north-east quarter
above the bank, and the AHB slave into the west end, by placement regions.
Left free, the placer spread the monitor along the south band under P1, where
it took the band's tracks and sent its wires up the gap beside the bank.

A region takes its module's registers by name, since synthesis names only
registers by module, and every gate whose loads all lie in the region. The
placer keeps every other cell out of a region's area, and repair buffers join
no region, so the regions steer the global placement only and are dropped
before repair and detailed placement. The gaps beside and between the bank
columns carry soft blockages, which keep the global placer's cells out of
them.

Over the bank, Metal2 to Metal4 are closed, so the wires between the upper
register channel and the logic north of the bank cross the top row in the
gaps or on TopMetal1. The top uses only about 17% of its TopMetal1 tracks, and
its 2.28 um pitch leaves the router little to fill, so the top's global route
keeps 5% of them in reserve rather than the 30% of Metal2, Metal3 and Metal5.
Metal4 keeps 10%. It carries no pin access, the top uses 16% of it, and in
the gaps, which hold no cells, it is the main north-south layer.

After the clock tree the cells no longer move, and the global route keeps
10% of Metal2, 20% of Metal3 and Metal5, and 5% of Metal4 and TopMetal1. The
repairs after the first global route put a few hundred hold buffers at the
bank's inputs, in the channel mouths and the gaps, so the top is routed again
in full once they are placed (:doc:`../runs/top_backend`).

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Stretch (share of the length or height)
     - Ports
   * - north
     - 0.455 to 0.495
     - ``lane_data``
   * - north
     - 0.497 to 0.503
     - ``rst_smp_n``, ``clk_smp``
   * - north
     - 0.505 to 0.515
     - ``ref_data``, ``ref_valid``
   * - south
     - 0.46 to 0.54
     - ``out_data``, ``out_valid``
   * - west
     - 0.10 to 0.60
     - AHB-Lite data, address, control and responses
   * - west
     - 0.62 to 0.66
     - ``hresetn``, ``hclk``
   * - west
     - 0.70 to 0.95
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

North and south pins are on Metal4, west pins on Metal3.

Power grid
----------

The top's own regions (west end, hub, bands and channels) have Metal1 rails
and 3.0 um TopMetal1 straps at 60 um. TopMetal2 straps of 10 um at a 150 um
pitch run the whole strip for each rail, about 6.7% of the height per rail,
and reach the east and west die edges, where the chip's grid feeds them. They
are the top's supply pins. As in the partition, the rails reach the
TopMetal1 straps through via stacks of one cut column on the routing tracks,
which leaves the gaps between the bank's columns their vertical tracks. A
macro grid joins them to the partitions'
TopMetal1 pins by vias alone, and the bank macros get Metal5 straps across
their Metal4 pins as in the partition. The IR-drop share at the top is 1.8%,
to the partitions' pins. Fed only at the east and west ends of the straps,
the release run reads 1.213% on the worse rail (VSS), so the two levels add
up to 1.58% of the 3% (Static IR drop record).

Clock tree
----------

The ``clk_smp`` trunk runs from its pin at the middle of the north edge along
the north band. Each partition's timing view gives its internal tree as the
insertion delay of its clock pin (about 1.6 ns at the slow corner and
0.73 ns at the fast corner), and the top's tree is built against it. The
partitions' clock pins are therefore fed from near the root, and the top's
registers and the bank macros come about that much later, so that the
registers on the two sides of a partition port are clocked within about
half a nanosecond of each other at the slow corner and 0.15 ns at the fast
corner. ``hclk`` has a small tree of its own
at the west end, where all its 99 registers stand. The figures of the routed
top are in :doc:`../runs/top_backend`.

Scan
----

The top's registers are swapped and stitched as in the partition. Chains are
kept to one clock, and the first stage of every synchronizer is put into its
chain just ahead of its second stage, so that no chain ends on a first stage.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 12
     - ``scan_in[12]``, ``scan_out[12]``
     - ``clk_smp``
     - 554
   * - 13
     - ``scan_in[13]``, ``scan_out[13]``
     - ``clk_smp``
     - 555
   * - 14
     - ``scan_in[14]``, ``scan_out[14]``
     - ``clk_smp``
     - 555
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 99

Chain c of ``u_partq`` uses ``scan_in[3q+c]`` and ``scan_out[3q+c]``, which the
RTL wires straight to the partition.

Release 1.2
-----------

Release 1.2 keeps the strip, the partitions, the bands, the pins and the grid
of release 1.0 described above, and places the profile bank anew
(``flow/tieq_top_lp/config.mk`` and ``flow/scripts/top_macros_lp.tcl``).

Release 1.0's global route ended with 33 gcell edges one track over their
reserve (run grt12-1, a rebuild of tb-12). All of them lie in the
register channel between the upper two rows of the west column, at its two
ends on Metal3 and Metal5, or on the TopMetal1 tracks just above and below
it. That channel had the pins of two memories on its edges, and Metal2 to
Metal4 are closed over the memories, so every wire of a cell in the channel
had to leave through its ends. The placer had also filled it with 607 cells,
of which only 30 were bank registers: 225 were the memories' tie cells, 194
repair buffers of long nets and 99 gates of the sequencer. At the west end
126 nets crossed the channel on about 130 tracks. Placed with three other
seeds of the global placer, the same floorplan overflowed by 7 to 21 tracks,
always in that channel.

In release 1.2 the bank is arranged as follows:

- The top row is MX, so that its pins face the logic north of the bank. The
  register channel between the middle and the top row then holds the pins of
  the middle row alone, under the back of the top row. With release 1.0's
  rows and the other changes below, global route also ended at 0 or 1 track
  (run grt12-7), but the registers of both rows were pushed out of the
  channel, and the worst slack after placement fell to 0.05 to 0.36 ns
  (release 1.0: 0.21 to 0.49 ns, release 1.2: 0.35 to 0.52 ns, on the same
  four seeds).
- A soft blockage covers that channel, so that the global placer puts no
  cells there. It holds the middle row's tie cells and the buffers that
  repair puts at its pins (249 cells in run grt12-6), and 52 to 64 nets
  cross each of its ends.
- Each row stands with its pin edge 0.3 to 1.0 um inside a line of the
  router's 7.2 um gcells, so that the gcell in front of the pins keeps nearly
  all its tracks. In release 1.0 the pin edges lay 1.1 to 4.3 um inside such
  a gcell, and the macro covered 60% to 85% of it.
- With the channels emptied, the gap between the columns takes the wires of
  both columns' channel ends. At the height of the top row it carried about
  as many wires as it has tracks (run grt12-4), while the west gap used about
  60% of its tracks and the east gap under half. The gap between the columns
  is therefore widened from 64 to 76 um, and the west gap narrowed from 96
  to 90 um.
- The error monitor's region starts one register channel (40 um) above the
  top row, so that the top row's registers can stand at its pins.

.. list-table::
   :header-rows: 1

   * - Row
     - Orientation
     - Lower edge (y)
     - Pin edge (y)
     - Pins face
   * - lowest
     - R0
     - 193.62
     - 193.62, 0.78 under the gcell line at 194.40
     - the south band, across a 34.86 um channel
   * - middle
     - MX
     - 328.02
     - 446.80, 0.40 over the gcell line at 446.40
     - the register channel, 39.98 um high
   * - top
     - MX
     - 486.78
     - 605.56, 0.76 over the gcell line at 604.80
     - the logic north of the bank

The columns stand at x 2523.84 and 3016.32. The gaps are 90.24 um west of
the bank, 75.84 um between the columns and 61.92 um east of the bank, and
the backs of the lowest and middle rows stand 15.62 um apart.

.. list-table::
   :header-rows: 1

   * - Run
     - Bank
     - Overflow at global route (tracks, 4 seeds)
     - Setup and hold at global route (ns)
   * - grt12-1
     - release 1.0
     - 33, 7, 10, 21
     - -0.51, +0.11
   * - grt12-6
     - release 1.2
     - 0, 0, 0, 0
     - +0.57, +0.10

Overflow is the final count of the stage's last global route, on release
1.0's top netlist and partition views, and the slack is that of the flow's
own seed. The router's running count ends four edges higher (37 in release
1.0), since the four partition clock nets keep their double spacing at the
partitions' clock pins until the last round, where they drop it. In run
grt12-6 detailed routing ended with no
violation, and repair on the extracted routes left +0.607 ns of setup and
+0.138 ns of hold (release 1.0: +0.541 and +0.121).

Figures
=======

.. figure:: ../runs/tieq_part_place.png

   The placed partition, from run part-5 of the run table.

.. figure:: ../runs/tieq_part_congestion_be22.png

   The routed partition's cells with the overflow of its first global route,
   from run be-22 (6 tracks, none left after repair). The lane west of the
   column and the soft blockages at the channels' mouths are free of cells.

.. figure:: ../runs/tieq_top_place.png

   The placed top, from run top-21 of the run table. Standard cells are green
   and the partitions and bank macros grey.

.. figure:: ../runs/tieq_top_congestion.png

   Global-route overflow of the placed top, from run top-21. Red marks gcells
   whose north-south edges lack tracks, blue those whose east-west edges do,
   brighter for more missing tracks.
