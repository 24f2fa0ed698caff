=============================
Havel-TIEQ integration notes
=============================

Havel-TIEQ is handed to the converter's chip integration as one hardened
block, ``tieq_top``, which holds four copies of the hardened partition
``tieq_part``. Every view is rebuilt from the repository by ``make signoff``
and lands under ``build/``.

Hand-off views
==============

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Routed top GDS, partitions and SRAMs merged
     - ``build/backend/tieq_top/views/final.gds``
   * - Top DEF and netlist
     - ``build/backend/tieq_top/views/final.def``, ``final.v``
   * - Top parasitics
     - ``build/backend/tieq_top/views/final.spef``
   * - Partition database, GDS, DEF, netlist, parasitics
     - ``build/backend/tieq_part/views/``
   * - Partition abstract and timing models (slow, typical, fast)
     - ``build/backend/tieq_part/views/tieq_part.lef``,
       ``tieq_part_slow.lib``, ``tieq_part_typ.lib``, ``tieq_part_fast.lib``
   * - Constraints by mode
     - ``constraints/tieq_top.sdc`` with ``TIEQ_MODE`` set to ``func`` or
       ``shift``

The top's own abstract and timing model for the chip level are written the
same way as the partition's (one session a corner, from constraints without
the driving cells) and are not yet part of ``make signoff``.

The block at chip level
=======================

The strip is 5802.72 um by 1160.46 um. The lanes, the reference and
``clk_smp``/``rst_smp_n`` enter at the middle of the north edge, ``out_data``
and ``out_valid`` leave on the south edge, and AHB-Lite, ``hclk``,
``hresetn``, the test controls and the scan ports sit on the west edge.
Signals use Metal1 to TopMetal1. Power is carried on TopMetal2 straps of
10 um at a 150 um pitch over the whole strip, and the chip's grid must
continue them at the east and west edges, where the block is fed. At 168 mW
on the workload, the block's static drop is 1.23% of the supply fed that way,
within its 1.8% share of the 3% limit, and the partition's own drop stays in
its 1.2% share.

Port timing is counted from the mean clock arrival at the block's registers:
lanes 2.4 ns in, reference 3.0 ns in, outputs 2.7 ns out, AHB-Lite 7.0 ns in
and out. ``rst_smp_n`` is asynchronous and must stay low for at least 8
``clk_smp`` cycles; ``hresetn`` must be released in step with ``hclk`` and
stay low for at least 2 ``hclk`` cycles.

The profile bank after the memory release
=========================================

The release withdraws the single-port 256x48, which held the profile bank as
four 192-bit macros. The bank is now six single-port 256x32 macros used as one
256 x 192 memory: macro m holds bits 32m+31 to 32m of every word. The load
still takes 3 cycles from the read request to data at a partition boundary,
against a limit of 5 (bench figure ``profile_load_cycles``), because the
request register drives the macros directly, the read register sits at their
pins and no transport register stands in the south band.

The six macros stand in the hub in two columns of three, unrotated. The
lowest row (R0) faces the south band, where the profile bus leaves for the
partitions, and the upper two rows face each other across a register channel
(R0 over MX). The placement and the widths of the gaps beside and between the
columns are given in the Havel-TIEQ floorplan document. The withdrawn shape
appears in no netlist, macro list or GDS of the build (``make
check-withdrawn``).
