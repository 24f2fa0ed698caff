=====================
Reset from an unknown
=====================

Both levels start with every register, latch and memory output unknown, and
their clocks running. The bench drives every input to a known value from the
start, with ``test_mode`` and ``scan_en`` low, and holds each reset for the
least time that the specification allows: ``rst_smp_n`` for 8 clk_smp cycles
and ``hresetn`` for 2 hclk cycles, both asserted at time zero. The lanes carry
pseudo-random samples throughout. After the release every output below is
sampled in the middle of each cycle, and a single unknown bit fails the run.
These benches are in ``tests/reset_x/`` and are not the project testbench.

Outputs judged
==============

.. list-table::
   :header-rows: 1

   * - Level
     - Output
     - Judged
     - Why
   * - top
     - ``hreadyout``, ``hresp``
     - every hclk cycle after ``hresetn`` rises
     - an unknown ends or stalls the AHB transfer of any master
   * - top
     - ``out_valid``
     - every clk_smp cycle after ``rst_smp_n`` rises
     - it qualifies ``out_data`` for the receiver
   * - top
     - ``out_data``
     - every cycle with ``out_valid`` high
     - data, judged only where it is valid
   * - top
     - ``hrdata``
     - at the end of a read of ID (hclk) and of CTRL (sample domain)
     - data, valid only in a read's last data cycle
   * - partition
     - ``ret_valid``, ``ret_kind``, ``ret_phase``
     - every cycle after ``rst_smp_n`` rises
     - they steer the top's return-bus decoding
   * - partition
     - ``out_data``
     - every cycle from cycle 12 after the release
     - it has no valid of its own, and the window holds TAPS + 1 samples
   * - partition
     - ``ret_data``
     - every cycle with ``ret_valid`` high
     - data

``scan_out`` is not judged, because it only carries chain data in test.
The run also requires ``out_valid`` to rise within 40 cycles, so that the
check on ``out_data`` is never empty.

Results
=======

The runs were made at commit f1bcce0. The placed databases were built from
that commit with the layout scripts of the working tree, which were not yet
committed, so the netlists are named by the first digits of their SHA-256.

.. list-table::
   :header-rows: 1

   * - Target
     - Design
     - Result
   * - ``make reset-x-rtl``
     - both levels' RTL with the kit's SRAM and clock-gate models
     - pass
   * - ``make reset-x-netlist``
     - ``build/synth/tieq_part/synth.v`` (f03109166b0c), and
       ``build/synth/tieq_top/synth.v`` (35d52d8c2101) with that partition
       netlist under each instance
     - pass
   * - ``make reset-x-placed``
     - netlists written from both levels' ``3_place.odb``
       (9f36f20e4251 and 656e60502c30)
     - pass
   * - ``make reset-x-selftest``
     - copies of the synthesized netlists with one reset tied off
     - fails as it must

Every passing run printed the same lines, for example at the top:

.. code-block:: text

   read 0x0000: hresp 0 hrdata 54450108
   read 0x0004: hresp 0 hrdata 00000a80
   RESULT tieq_top: 120 cycles after an 8-cycle reset and a 2-cycle hresetn, out_valid from cycle 11, 0 errors

Cycle 0 is the first half cycle after the release, so ``out_valid`` rises at
e2 + 9 as the specification gives. The partition's ``out_data`` was known from
cycle 0, because the lanes fill the window while the reset is held.

For the bad inputs, ``scripts/netlist_fault.py`` ties ``RESET_B`` high on
``u_lms.wait_valid`` of the partition and on ``u_out_merge.out_valid`` of the
top. The partition then shows ``ret_valid x ret_kind 0x ret_phase x`` from
cycle 2 after the release, and the top shows ``out_valid x`` from cycle 0.
Both benches end with their failure line.

Not run
=======

- The routed and final netlists, which do not exist yet. Set
  ``RESET_X_PART_NETLIST`` and ``RESET_X_TOP_NETLIST`` to run them.
- The top netlist over the partition's RTL. Only the partition netlist was
  put under it.
- A reset asserted again during operation, and ``hresetn`` alone, which the
  project testbench covers in its reset tests.
- A run with ``ret_valid`` high. No hit, load or readout is sent, so
  ``ret_data`` was not judged.
