===========================================
Release 1.2 against release 1.1 at the pins
===========================================

Release 1.2 gates registers that release 1.1 clocks in every cycle, so the
two may hold other values inside while nothing reads them. The
specification (Release 1.2 power, Gating rules) therefore compares them at
the top's ports and the partitions' pins only, in every cycle, with the six
hit fields of each partition (``ref_phase``, ``ref_addr``, ``ref_tag``,
``ref_epoch``, ``ref_data``, ``cfg_adapt_en``) compared only in cycles with
that partition's ``ref_valid`` high. We compared the two releases in two
ways: by the traces of every bench run, which passes, and by a sequential
proof of the partition, which does not close.

The record below is of the working tree over commit ab21d65 with these
targets added. Release 1.2's patched sources were the same as at 49c2b6e,
which committed ``lp/tb.patch`` as it had been applied here.

Traces of every bench run
=========================

``make trace-compare12`` builds release 1.1's sources (``build/lp/eco/src``)
and release 1.2's (``build/lp/src``), and runs each bench run of the two
release 1.2 design files on both, with release 1.2's testbench and model.
The runs are read from the design files, so a run added to either file is
compared too. At ab21d65 both files hold the same twelve, with
``+test=gating`` last. A monitor bound into the bench
(``tests/trace/tieq_trace.sv``) writes six streams in each run:

.. list-table::
   :header-rows: 1

   * - Stream
     - Written at
     - Contents
   * - ``top``
     - every clk_smp edge
     - the sample-side and test ports of ``tieq_top``
   * - ``ahb``
     - every hclk edge
     - the AHB-Lite ports and ``hresetn``
   * - ``u_part0`` to ``u_part3``
     - every clk_smp edge
     - every pin of the partition, the six hit fields only with
       ``ref_valid`` high

``tests/trace/compare_traces.py`` then compares the streams line by line
and prints one verdict line. A run counts only if the simulator exited 0
and the bench printed its pass line on both releases, and a stream without
its end line is a difference. The folders are ``build/lp/trace/1.1/RUN``
and ``build/lp/trace/1.2/RUN``, each with ``sim.log``, ``exit`` and the
streams.

.. code-block:: text

   TRACE-COMPARE PASS: 12 runs, 6 streams each, 3442630 partition and top clk_smp lines alike between 1.1 and 1.2

That is 688,526 clk_smp cycles over the twelve runs, in about 7 minutes
with two simulations at a time. Every run passed on both releases. An
earlier run on the design files of 0d9be13, whose thirteen runs had
``adapt_mask`` and ``phases`` in place of ``gating``, passed as well
(663,872 cycles in 1 minute 44 seconds).

``make trace-compare12-selftest`` runs the design files' first run
(``workload``) on release 1.1, on release 1.2 and on a copy of release 1.2
whose wait stage gate lacks its hold term (``wait_enable = hit_valid``).
Release 1.2 itself passes, and both bad inputs fail:

.. code-block:: text

   TRACE-COMPARE FAIL: first difference workload, u_part0: cycle 224: ret_valid 0/1, ret_phase 0/1, ret_data 000000/0000f0 (1.1/fault); 1 of 1 runs differ, 1 did not pass
   TRACE-COMPARE FAIL: first difference workload, u_part2: the cut trace stops after cycle 11635, with no end line; 1 of 1 runs differ

The second is release 1.2's own ``u_part2`` stream with its last 100
lines taken off.

Sequential proof of the partition
=================================

``make equiv12-part`` runs the equivalence checker with release 1.1's
partition RTL as the reference and release 1.2's synthesized partition as
the design under proof, since the checker takes only a netlist there. That
netlist is proved equal to release 1.2's RTL by ``make TIEQ_RELEASE=1.2
equiv-part`` (passed in 14 s). The partition's inputs are free, so its
outputs must agree for any inputs. ``scan_en`` is held at 0, the run starts
from the 8-cycle reset, and the budget is 20 minutes. Neither attempt
closes, so both targets fail:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``make equiv12-part``, memories compared at their pins
     - a difference at ``u_history.u_sample_sram.u_mem.A_DIN[27]``, 2 cycles
       after the reset
     - 10 s
   * - ``make equiv12-model``, memories as registers
     - no answer in the budget, 460 points undecided, no run found in which
       the designs part
     - 1,119 s

The first difference is real but harmless. Release 1.2 loads the history's
write data and address registers only when their gate opens (G2 of the
design review), and release 1.1 in every cycle, so the macros' ``A_DIN`` and
``A_ADDR`` differ in cycles with the write enable low, when the macro does
not read them. The checker compares a memory at its pins in every cycle,
since it knows nothing of what the macro does inside, and it has no way to
compare a pin only while an enable is high. The read clock ``B_CLK``, which
release 1.2 gates, would differ in the same way. So no proof with the
memories as black boxes can close.

The second attempt gives both releases the same register model of the
two-port macro (``tests/equiv/sram_2p_model.sv``, written after the kit's
behavioural model for the pins that the wrapper drives), so that the
memories become state, 32,768 bits, and lets the registers that no reset
sets start from any value after the reset, as they do in the RTL. It is
then a search for a relation between registers, and that search used up
its 20 minutes. The checker's suspects are gated registers of the LMS
engine (``ret_kind``, ``ret_phase``, ``load_phase`` and the load gate),
whose values in release 1.2 equal release 1.1's only while their stage
holds a valid entry. Such a relation holds under a condition, and the
checker found none within the budget. A run of the same job by hand
without the unset registers ended the same way (1,157 s, 482 points
undecided). The proof of the top was not tried, because the partition's
does not close.

The checker's closing lines of both runs are in the tools folder's log
excerpts.

What is not covered
===================

- The proof does not close, and the comparison of the two releases rests
  on the traces of the bench's runs alone, which cover what the bench
  drives and no other input sequence. Closing it would take either a
  comparison of memory pins only while their enables are high, or
  relations under a valid flag given to the checker as hints, neither of
  which was tried.
- The second attempt holds only for a memory that behaves as the register
  model, which leaves out the macro's BIST port and its timing.
- The top was compared in the traces only, with its partitions inside.
- Without the qualification by ``ref_valid``, the traces differ from cycle
  3 of ``workload`` on, at ``ref_data`` of ``u_part0`` (0 in release 1.1,
  unknown in release 1.2 until the first hit), as the specification
  expects. This was a probe by hand with a copy of the monitor, and is not
  a target.

The trace comparison and its selftest passed again among the own checks of
the build of commit 877e329 (runs/release12.rst), with the same 12 runs and
688,526 cycles alike.
