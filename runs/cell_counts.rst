==============================
Cell counts, placed and routed
==============================

``make cell-counts`` counts the cells of both levels by kind, from their DEF,
and writes the table below to ``build/reports/cell_counts.rst``. The run read the
release build of commit 5783aa3: the partition of run be-23 and the top of
run tb-12, each as placed and as routed. The first version of this record
read the build of commit c8ccfdb (be-22 and tb-11), whose figures the
comparison with the plan keeps beside the new ones.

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
Every other name or master stops the count with an error. In the first run
(c8ccfdb build) every cell counted as logic was also found by name in the
synthesized netlist of its level. That comparison was a separate look at the
files, is not part of the target, and was not repeated on the release
build.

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
     - 20,366
     - 20,328
     - 6,817
     - 6,764
     - 88,281
     - 88,076
   * - Logic cells rebuilt by timing repair (remap)
     - 209
     - 209
     - 0
     - 31
     - 836
     - 867
   * - Port buffers
     - 386
     - 386
     - 303
     - 303
     - 1,847
     - 1,847
   * - Repair buffers (rebuffer, fanout, load_slew, max_cap)
     - 2,695
     - 2,820
     - 3,639
     - 3,724
     - 14,419
     - 15,004
   * - Hold buffers
     - 0
     - 778
     - 1
     - 928
     - 1
     - 4,040
   * - Clock tree buffers and inverters
     - 0
     - 694
     - 0
     - 660
     - 0
     - 3,436
   * - Tie cells
     - 1,323
     - 1,323
     - 849
     - 857
     - 6,141
     - 6,149
   * - Antenna diodes
     - 0
     - 333
     - 0
     - 1,551
     - 0
     - 2,883
   * - Tap cells
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Fill and decap cells
     - 0
     - 54,422
     - 0
     - 541,698
     - 0
     - 759,386
   * - All standard cells
     - 24,979
     - 81,293
     - 11,609
     - 556,516
     - 111,525
     - 881,688
   * - Standard cells without tap, tie and fill cells
     - 23,656
     - 25,548
     - 10,760
     - 13,961
     - 105,384
     - 116,153
   * - Port, repair, hold and tree buffers of these
     - 3,081
     - 4,678
     - 3,943
     - 5,615
     - 16,267
     - 24,327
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
to 14,818 and the partition's to 26,871, the figures that the sign-off's
placement check reports for the same files.

The clock tree and hold rows agree with the back end's own logs. The tree
builder reports, for the partition and for the top's two clocks:

.. code-block:: text

   [INFO CTS-0018]     Created 694 clock buffers.
   [INFO CTS-0018]     Created 630 clock buffers.
   [INFO CTS-0018]     Created 30 clock buffers.

Hold repair inserted 778 buffers in the partition's back end (245, 18 and
515 in its rounds after the tree, at global route and on the extracted
routes), and 928 in the top's, which the routed layouts hold.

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
     - 23,656 (23,585)
     - 25,548 (24,958)
     - 82%
   * - Top
     - 18,000
     - 7,361
     - 10,760 (11,561)
     - 13,961 (14,650)
     - 60%
   * - Whole block
     - 134,000
     - 94,117
     - 105,384 (105,901)
     - 116,153 (114,482)
     - 79%

Figures in brackets are those of the c8ccfdb build.

The SRAM count matches the plan, with 4 in each partition and 6 at the
top. The cell count stays below it at every stage. ``TAPS`` sets the size of
the filters, the sample history and the LMS engine, and it was chosen at the
first synthesis (:doc:`synthesis`) within its accepted range of 4 to 8, to
come nearest the planned total. The design came out smaller than planned
even at ``TAPS`` = 8, the top of that range, so ``TAPS`` stays at 8, and the
range allows none larger. As placed, layout adds repair, port and hold
buffers and logic rebuilt by repair, and removes some of the netlist's
buffers and inverters, a net gain of 11,267 cells. Routing adds 10,769 more,
mostly the clock trees (3,436), antenna diodes (2,883) and hold buffers
(4,039). The block then ends at 79% of the plan as placed and 87% as routed.
The top is furthest from its share, at 60% as placed.

The first synthesis run records 7,922 cells at the top, and 94,694 for the
whole block with the macros, from the top's RTL of commit 9c375ce. The top
netlist that the current layouts were built from has 7,367 cells with its
macros (7,361 without), so the whole block has 94,139 with macros and 94,117
without.

What was not checked
====================

The counts cover the layouts of be-22 and tb-11, and of be-23 and tb-12. The placed counts are
those of the placements these back ends started from, not of earlier
placement runs in the run table. The names that the script accepts come from
the flow as it stands. A repair step that names its cells otherwise (for
example a gate clone) will stop the count until the script learns the name.
``make cell-counts-selftest`` shows the count failing on an unknown name, an
unknown master, a hold name on a logic cell, a COMPONENTS section shorter
than its header, and a missing file, and passing on clean samples.
