==========
Scan shift
==========

The chains are stitched in the layout after global placement, so this check
runs on a Verilog netlist written from each level's ``3_place.odb``. A script
(``tests/scan_shift/trace_chains.py``) first traces every chain from
``scan_out[n]`` back to ``scan_in[n]`` through buffers, inverters and the scan
flops' ``Q`` and ``SCD`` pins, and fails when a chain ends anywhere else or a
scan flop is on no chain. At the top, chain 3q + c must run through chain c of
``u_partq``, whose length comes from the partition's own trace. The bench then
holds ``scan_en`` and ``test_mode`` high and both resets off, shifts a
pseudo-random pattern of the chain's length plus 256 bits into each chain on
its own clock (hclk for chain 15, clk_smp for the others), and requires
every bit out of ``scan_out`` to be the bit that went in exactly that many
edges before. The clock gates are open in shift, because their test enable is
``scan_en``.

The runs were made at commit f1bcce0, on placed databases built with the
layout scripts of the working tree, which were not yet committed. The
netlists written from them begin 9f36f20e4251 (partition) and 656e60502c30
(top) in SHA-256.

Results
=======

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops traced
     - Shift
   * - partition 0, 1, 2
     - 769 each
     - pass, out after 769 edges
   * - top 0 to 11 (through the partitions)
     - 769 each
     - fail, pattern never appears
   * - top 12
     - 554
     - pass
   * - top 13, 14
     - 555 each
     - pass
   * - top 15 (hclk)
     - 99
     - pass

The traced lengths are those of the floorplan document, and every one of the
2,307 scan flops of the partition and 1,763 of the top is on a chain. So
``make scan-shift-part`` passes and ``make scan-shift-top`` fails:

.. code-block:: text

   ERROR: tests/scan_shift/tieq_scan_chain.sv:60: chain 0: 769 flops, 129 of 257 bits wrong, pattern found after no number of edges
   ERROR: tests/scan_shift/tieq_top_scan_tb.sv:85: SCAN-SHIFT FAIL tieq_top: 12 of 16 chains

Cause
=====

Each partition's ``rst_smp_n`` comes from the register beside it in
``tieq_top`` (``g_part_reset``, the ``part_rst_n`` registers). That stage has
no test-mode bypass, unlike the two stages of ``tieq_reset_sync``. It was
swapped for a scan flop and stitched into the top's chains (``part_rst_n[0]``
and ``[1]`` at positions 259 and 262 of chain 13, ``[2]`` and ``[3]`` at 527
and 553 of chain 14). During shift those registers therefore carry pattern
bits, and every 0 that passes clears the whole partition, chains included.

To confirm it, we ran the top again with the bench's ``SCAN_HOLD_PART_RESET``
define (``make scan-shift-top SCAN_TOP_DEFINES=SCAN_HOLD_PART_RESET``), which
forces the four partition reset pins high. The twelve partition chains then
pass with 769 edges each. Chains 13 and 14 fail in that run only because the
force also holds the ``part_rst_n`` outputs, which feed the next flop of their
chains.

The fix belongs in the RTL. The partition reset must follow the pin in test
mode, for example by selecting the synchronized reset instead of
``part_rst_n`` while ``test_mode`` is high, as ``tieq_reset_sync`` does. After
that, the placement must be run again and ``make scan-shift-top`` repeated.

After the fix
=============

The partitions' resets now take ``rst_smp_n`` straight from the pin while
``test_mode`` is high (commit 3b4db18). On the top placed from that RTL (run
top-18), ``make scan-shift-top`` passes: all sixteen chains shift their
pattern out after exactly their length.

.. code-block:: text

   chain 0: 769 flops, pattern out after 769 edges
   ...
   chain 11: 769 flops, pattern out after 769 edges
   SCAN-SHIFT PASS tieq_top: 16 chains

Bad input
=========

``make scan-shift-selftest`` cuts chain 1 of a copy of the placed partition
at its middle flop (``u_history.instant_address[39]``), whose ``SCD`` is tied
low. The trace refuses it (``chain 1 broken after 385 flops``, 384 flops on
no chain), and the shift with the intact lengths fails on chain 1 alone
(``125 of 257 bits wrong``), so the target passes.

Not run
=======

- Routed and final netlists, which do not exist yet. Set ``SCAN_PART_ODB``
  and ``SCAN_TOP_ODB`` to the later databases.
- Capture cycles and any pattern beyond shifting. Only shift is checked.
