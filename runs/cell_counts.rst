==============================
Cell counts, placed and routed
==============================

``make cell-counts`` counts the cells of both levels by kind, from their DEF,
and writes the table below to ``build/reports/cell_counts.rst``. The run read
the build of commit c8ccfdb: the partition of run be-22 and the top of run
tb-11, each as placed and as routed.

- Placed: a DEF written from the placed database that each level's back end
  imported (``build/backend/LEVEL/results/.../3_place.odb``). Both databases
  are byte for byte those of the placement stage in ``build/flow``.
- Routed: ``build/backend/LEVEL/views/final.def``, the files that the whole
  sign-off runs of both levels read.

``scripts/cell_counts.py`` sorts every component first by its master (SRAM
macro, partition, fill and decap, tap, tie, antenna diode) and then by the
name that layout gives the cells it adds: ``clkbuf_`` and ``clkload_`` for the
clock tree, ``hold`` for hold repair, ``input`` and ``output`` for the port
buffers, ``rebuffer``, ``fanout``, ``load_slew`` and ``max_cap`` for repair
buffers, and ``remap`` for logic cells that timing repair made anew. Any other
kit cell counts as logic only if its name is one that synthesis gives (a
numbered cell, a register named after its RTL signal, or an RTL instance).
Every other name or master stops the count with an error. In this run every
cell counted as logic was also found by name in the synthesized netlist of
its level. That comparison was a separate look at the files and is not part
of the target.

.. list-table::
   :header-rows: 1

   * - Cells
     - Partition, placed
     - Partition, routed
     - Top, placed
     - Top, routed
     - Whole block, placed
     - Whole block, routed
   * - Logic cells of synthesis, registers and clock gates included
     - 20,378
     - 20,326
     - 6,813
     - 6,782
     - 88,325
     - 88,086
   * - Logic cells rebuilt by timing repair (remap)
     - 217
     - 270
     - 11
     - 21
     - 879
     - 1,101
   * - Port buffers
     - 386
     - 386
     - 300
     - 299
     - 1,844
     - 1,843
   * - Repair buffers (rebuffer, fanout, load_slew, max_cap)
     - 2,600
     - 2,831
     - 4,432
     - 4,540
     - 14,832
     - 15,864
   * - Hold buffers
     - 4
     - 230
     - 5
     - 779
     - 21
     - 1,699
   * - Clock tree buffers and inverters
     - 0
     - 583
     - 0
     - 675
     - 0
     - 3,007
   * - Tie cells
     - 1,317
     - 1,317
     - 840
     - 848
     - 6,108
     - 6,116
   * - Antenna diodes
     - 0
     - 332
     - 0
     - 1,554
     - 0
     - 2,882
   * - Tap cells
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Fill and decap cells
     - 0
     - 55,975
     - 0
     - 540,771
     - 0
     - 764,671
   * - All standard cells
     - 24,902
     - 82,250
     - 12,401
     - 556,269
     - 112,009
     - 885,269
   * - Standard cells without tap, tie and fill cells
     - 23,585
     - 24,958
     - 11,561
     - 14,650
     - 105,901
     - 114,482
   * - Port, repair, hold and tree buffers of these
     - 2,990
     - 4,030
     - 4,737
     - 6,293
     - 16,697
     - 22,413
   * - SRAM macros
     - 4
     - 4
     - 6
     - 6
     - 22
     - 22
   * - Partitions
     - 0
     - 0
     - 4
     - 4
     - 4
     - 4

The whole block is the top plus four times the partition. The kit has no
tap cell, so that row stays at zero. Antenna diodes are counted among the
standard cells without tap, tie and fill cells, and are all added at global
and detailed route. The routed top's standard cells less its fill cells come
to 15,498 and the partition's to 26,275, the figures that the sign-off's
placement check reports for the same files.

The clock tree and hold rows agree with the back end's own logs. The tree
builder reports, for the partition and for the top's two clocks:

.. code-block:: text

   [INFO CTS-0018]     Created 583 clock buffers.
   [INFO CTS-0018]     Created 652 clock buffers.
   [INFO CTS-0018]     Created 23 clock buffers.

Hold repair inserted 226 buffers in the partition's back end, on top of the
4 from placement. In the top's back end it inserted 776, on top of 5 from
placement, and the routed top holds 779 of them.

Against the planned size
========================

The planned size of the block is about 134,000 standard cells as placed
(29,000 in each partition and 18,000 at the top) with 22 SRAMs. The
synthesized figures are those of the current netlists, macros left out, as
the sign-off's size check reads them.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Synthesized
     - Placed, without tap, tie and fill
     - Routed, without tap, tie and fill
     - Placed share of the plan
   * - Partition
     - 29,000
     - 21,689
     - 23,585
     - 24,958
     - 81%
   * - Top
     - 18,000
     - 7,361
     - 11,561
     - 14,650
     - 64%
   * - Whole block
     - 134,000
     - 94,117
     - 105,901
     - 114,482
     - 79%

The SRAM count matches the plan, with 4 in each partition and 6 at the
top. The cell count stays below it at every stage. ``TAPS`` sets the size of
the filters, the sample history and the LMS engine, and it was chosen at the
first synthesis (:doc:`synthesis`) within its accepted range of 4 to 8, to
come nearest the planned total. The design came out smaller than planned
even at ``TAPS`` = 8, the top of that range, so ``TAPS`` stays at 8, and the
range allows none larger. As placed, layout adds 17,576 cells (repair, port
and hold buffers, and logic rebuilt by repair) and removes about 5,800 of the
netlist's, its buffers and some inverters among them, a net gain of 11,784.
Routing adds 8,581 more, mostly the clock trees (3,007), antenna diodes
(2,882) and hold buffers (1,678). The block then ends at 79% of the plan as
placed and 85% as routed. The top is furthest from its share, at 64% as
placed.

The first synthesis run records 7,922 cells at the top, and 94,694 for the
whole block with the macros, from the top's RTL of commit 9c375ce. The top
netlist that the current layouts were built from has 7,367 cells with its
macros (7,361 without), so the whole block has 94,139 with macros and 94,117
without.

What was not checked
====================

The counts cover the layouts of be-22 and tb-11 only. The placed counts are
those of the placements these back ends started from, not of earlier
placement runs in the run table. The names that the script accepts come from
the flow as it stands. A repair step that names its cells otherwise (for
example a gate clone) will stop the count until the script learns the name.
``make cell-counts-selftest`` shows the count failing on an unknown name, an
unknown master, a hold name on a logic cell, a COMPONENTS section shorter
than its header, and a missing file, and passing on clean samples.
