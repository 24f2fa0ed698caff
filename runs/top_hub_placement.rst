=====================================
Top: hub placement and the south band
=====================================

Runs top-7 to top-14 of the run table, on the current netlists and the layout
constraints that hold ``test_mode`` and bound ``scan_en``.

Starting point
==============

With the new constraints the top meets at placement (top-7, worst slack
+0.03 ns on both clocks), but its global route overflowed by 5,392 gcell
tracks. The congestion map and the placed cells showed two causes:

- The error monitor and part of the control logic sat in the south band under
  P1 (2,308 unnamed gates there), which gave 2,282 tracks of east-west
  overflow in that band and sent their wires up the gap west of the bank.
- North-south overflow of about 2,700 tracks in the hub, in the gaps west of
  and between the bank columns, over the bank's full height. The nets there
  are the bank's read and write words and the monitor and control registers.

.. code-block:: text

   Metal2          348127         52111           14.97%             0 /  5 / 1425
   Metal3          455933        184344           40.43%             2 /  0 / 1013
   Metal4          469058         68671           14.64%             0 /  4 / 885
   Metal5          487344        173822           35.67%             3 /  0 / 1467
   TopMetal1        36709          6206           16.91%             0 /  1 / 602
   Total          1797171        485154           27.00%             5 / 10 / 5392

Changes tried
=============

Write registers at the pins (top-8). Every register whose output reaches one
memory input was moved to that pin after the first global placement and held
there through the main placement. The register channels then filled, and the
write word's shift path (bit i takes bit i+24, which crosses from macro to
macro) and its loads from ``start_data`` and ``ret_data`` crossed the lower
rows instead. Overflow rose to 11,953. Moving the read registers to the upper
channel as well (they reach their pins through a hold gate, not a buffer)
gave 17,333 and -5.76 ns, because each read word bit must still reach the
profile bus in the south band and the read-back multiplexer north of the bank.
Neither was kept, and the bank's registers stay where the placer puts them.

Regions (top-9, top-10). The error monitor goes into the hub's north-east
quarter above the bank and the AHB slave into the west end. A region takes
its registers by name and every gate whose loads all lie in it (3,722 cells
for the monitor, 391 for the slave). Kept through repair (top-9), the regions
broke timing: repair buffers join no region and are kept out of its area, so
the reset tree to the monitor became a chain of more than 20 buffers
(-8.36 ns, a recovery check). Dropped after global placement (top-10), the regions keep
their effect on placement, the south band is clear and timing meets again.

Hard gap blockages (top-11). Blocking the gaps beside the bank outright
pushed the channels' spill-over cells to the channel mouths and gave 3,794,
worse than the soft blockages (3,226), so the soft ones stay.

TopMetal1 reserve (top-12). The remaining overflow lay at the height of the
bank's top row, where only TopMetal1 runs north and south over the macros.
The top uses 17% of its TopMetal1 tracks, so its reserve went from 0.2 to
0.05, which gave 2,500.

South band and strip (top-13). The wire count of top-7 gave 369 wires in the
south band west of the hub against 360, which needs 155 um. The band was
made 42 rows (158.76 um) high, and the 5:1 strip grew to 5575.68 x 1115.10,
which widened the hub from 994 to 1032 um and each gap beside the bank from
50.4 to 69.36 um. Overflow fell to 920, and the band's count is 355 against
377.

Shifting both columns 29 um east (top-14, east gap 40 um) moved overflow from
the west gap to the others and gave 907, which is no real change, so the
columns stay centred.

Results
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (tracks)
     - Vertical
     - Horizontal
     - Worst slack (ns)
   * - top-7
     - 5,392
     - 2,912
     - 2,480
     - +0.03
   * - top-13
     - 920
     - 877
     - 43
     - +0.23

.. figure:: tieq_top_congestion.png

   Overflow of top-13 over its placed cells. Red marks missing north-south
   tracks and blue missing east-west tracks.

The remaining overflow is all north-south, in the hub at the height of the
bank's top row: the gaps (about 415 tracks west, 270 between the columns, 85
east) and the TopMetal1 strap columns over the top row. The nets there join
the upper register channel to the logic north of the bank, mostly the write
word and the read word on its way to the read-back multiplexer. The top does
not yet meet the zero-overflow target. Hold, the clock tree and detailed
routing were not run.
