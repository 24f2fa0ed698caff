=====================
First synthesis run
=====================

Both levels were synthesized from commit 9c375ce (partition RTL of 4871e83,
top RTL of 9c375ce) with ``TAPS`` = 8, by ``make synth``. Synthesis read the
slow corner (1.08 V, 125 C) of the cells and memories, the technology LEF for
wire loads, and each level's flow constraints, in which the test controls are
free. At the top the partition is a black box, so the top's figures leave out
its four instances. Each level took under 10 s on 4 threads.

Results
=======

The figures come from ``build/synth/LEVEL/counts.txt`` and the tool's closing
note in ``synth.log``. Logic cells are all cells less buffers, tie cells and
macros. Synthesis leaves high-fanout buffering to layout, so the buffer count
will grow there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Whole block
   * - Cells (macros included)
     - 21,693
     - 7,922
     - 94,694
   * - Buffers
     - 560
     - 450
     - 2,690
   * - Logic cells, without buffers and ties
     - 21,131
     - 7,470
     - 91,994
   * - Flops on clk_smp
     - 2,307
     - 1,664
     - 10,892
   * - Flops on hclk
     - 0
     - 99
     - 99
   * - SRAM macros
     - 4
     - 6
     - 22
   * - Clock gates
     - 1
     - 1
     - 5
   * - Cell area, macros included (um2)
     - 685,006
     - 437,824
     - 3,177,850
   * - Macro area (um2)
     - 385,067
     - 296,931
     - 1,837,197
   * - Slack at 6.666 ns, layout estimate
     - +0.002 ns
     - +0.04 ns
     -
   * - Slack at 6.666 ns, ideal clocks, before repair
     - -0.797 ns
     - -0.514 ns
     -

The whole-block column counts the partition four times. The two slack rows
differ in what they assume. The layout estimate (the tool's FLOW-040 note)
counts wires, the clock tree and the buffers that placement will add, while
the second row times the netlist as it stands, with fan-out wires and no
repair.

.. code-block:: text

   tieq_part: 21693 cells, 2307 of them registers, area 685006.3; the clock of
     6.67 ns is met with 0.002 ns to spare, by an estimate of the layout
   tieq_part: the latest path runs from u_lms.step_phase to u_lms.accumulator[0][6][13]
   tieq_top: 7926 cells, 1763 of them registers, area 437824.4; the clock of
     6.67 ns is met with 0.04 ns to spare, by an estimate of the layout
   tieq_top: the latest path runs from u_mse_monitor.square_phase[2] to u_mse_monitor.total[38]

Size against the plan
=====================

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Share
   * - Partition
     - 29,000
     - 21,693
     - 75%
   * - Top
     - 18,000
     - 7,922
     - 44%
   * - Whole block
     - 134,000
     - 94,694
     - 71%

The block comes out smaller than planned at the largest accepted ``TAPS``, so
``TAPS`` stays at 8. Scan flops, the clock trees, hold buffers on the SRAM
inputs and timing repair are still to come in layout.

What was not checked
====================

The partition's estimate leaves only 2 ps, on the LMS accumulator update,
and the layout must confirm it. Equivalence of the netlists with the RTL was
not run. Synthesis warned that ``rtl/tieq_profile_bank.sv`` line 327 can read
past the end of a 192-bit word (SV-276), and that one select ahead of a
synchronizer's first register is built from gates because no mux cell may be
used there (MAP-008).
