=====================================
Partition: read registers at the pins
=====================================

Runs part-1, part-2 and part-4 of the run table.

In the first placement of the partition (part-1) every failing path started at
a history memory's read output. The memory gives its data 5.53 ns after the
clock at the slow corner, and the register that takes it had been pulled
toward the LMS, several hundred micrometres from the pin:

.. code-block:: text

   u_history.g_window_macro[0].u_sram.u_mem/B_DOUT[18]   5.53   5.53 ^
   max_cap6471/X (sg13g2_buf_2)                          0.40   5.93 ^
   rebuffer3356/Y (sg13g2_inv_8)                         0.38   6.31 v
   rebuffer3357/Y (sg13g2_inv_8)                         0.18   6.49 ^
   u_history.stored_window[18]$_DFF_P_/D                        6.49
   slack (VIOLATED)                                            -0.36

The plan puts these registers at the macro pins. ``flow/scripts/macro_registers.tcl``
now runs after global placement: it follows each memory output through single
loads (buffers and inverters that timing-driven placement added) to the
register's data input and moves that register, with its buffers, to the front
of the pin, where the detailed placer legalizes it into the channel. The first
version followed buffers only and moved 45 registers, and the inverter pairs
kept the worst ones away. Following inverters too moved 102, and the read
paths met (part-2).

What was left was the error times window multiply in the LMS
(``u_lms.error_window`` to ``u_lms.product``, -0.33 ns, then -0.56 ns once
the outline changed in part-3), a one-cycle 13 x 10 multiply behind a flop of
drive 1. The stock flow repairs only slew and load before the clock tree, so
``flow/scripts/place_repair.tcl`` adds a setup repair after the resizer
(part-4).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - part-1
     - -0.36
     - -1.58
     - 12, all memory read data
   * - part-2
     - -0.33
     - -1.52
     - 9, LMS product
   * - part-4
     - 0.00
     - 0.00
     - 0

Not checked: hold (the read registers now sit at the pins, so the memories'
input hold padding is untouched), and whether the moved registers keep their
slack after the clock tree.
