===================================
Equivalence of netlists and the RTL
===================================

Each level's synthesized netlist is proved equal to a reference that is
written from the same level's RTL, on the sources of commit 6f67c08. SRAM
macros are compared at their pins, and at the top the four ``tieq_part``
instances are black boxes compared at their pins in the same way, so the
partition's inside is covered only by its own run. Both runs use 3 threads.
The checker's own verdict lines are kept in ``tools/equiv_log.rst``.

What a pass claims
==================

A pass says that, from a reset held for 8 clk_smp cycles (the specification's
minimum for ``rst_smp_n``), every output and every macro or box pin of the
netlist follows the RTL in every later cycle, whatever the inputs do.
Registers are matched by function, not one to one by name. We tried the
stricter one-to-one pairing on the partition first, and it ended with no
answer because synthesis drops 14 bits of ``u_fir.sum`` that nothing reads
(``registers.tsv`` lists them as removed, unused).

At the top the two clocks are asynchronous, so glitches on clocks and resets
and the crossings themselves are not judged here. The AHB hold registers have
no reset by design, so they may hold any value after the reset, in both
designs alike. Neither run holds ``scan_en``, since the synthesized netlists
have no scan chains and their scan outputs are tied low, as in the RTL.

Results
=======

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Command
     - Result
     - Wall time
   * - Partition
     - ``build/synth/tieq_part/synth.v``
     - ``make equiv-part``
     - equal (1,290 compare points, 4 macros at their pins)
     - 5 s
   * - Top, first attempt
     - ``build/synth/tieq_top/synth.v``
     - by hand, all registers taken as reset
     - no answer, counted as a failure
     - 854 s
   * - Top
     - ``build/synth/tieq_top/synth.v``
     - ``make equiv-top``
     - no answer, counted as a failure (make exit 2)
     - 1,204 s
   * - Top, after the bank's read-back change
     - ``build/synth/tieq_top/synth.v`` of commit 2847880
     - ``make equiv-top``
     - equal, certificate accepted, 10 boxes compared at their pins
     - 2 s

The first attempt on the top took every register without a reset to power up
as it does in the reference. It found 32 points at ``u_ctrl.rdata`` that it
could neither prove nor show failing, and ran out of its time. Those registers
are held AHB read data, which the RTL deliberately leaves without a reset, so
the target now lets both designs start them from any value after the reset.
The second run, through ``make equiv-top``, stopped the same way at the same
32 points after 1,204 s. The top is therefore not proved. The next step is to
look at how synthesis built the enable of ``u_ctrl.rdata``, or to prove the
control block on its own.

The cause lay upstream of those registers. The bank's read-back chose a slice
with ``read_word[32*read_slice +: 32]``, whose index can run past the 192-bit
word for slices 6 and 7 (synthesis warned of it, SV-276). Those slices are
refused on the AHB side and never read, but the reference leaves the
out-of-range bits open, so the held read data could not be settled either
way. Once the read-back picks its slice one-hot (commit 2d5d358), the top is
proved equal in 2 s, in CI's trial run as well as by hand.

Routed netlists
===============

The last netlist of each level's flow, written with the routed layout, was
proved equal to the RTL with scan held off, on commit ad0e918:

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Command
     - Result
     - Wall time
   * - Partition
     - ``build/backend/tieq_part/views/final.v``
     - ``make equiv-part EQUIV_NETLIST_PART=...``
     - equal, with ``scan_en`` held at 0 and the scan outputs taken off
     - 19 s
   * - Top
     - ``build/backend/tieq_top/views/final.v``
     - ``make equiv-top EQUIV_NETLIST_TOP=...``
     - equal, likewise, 10 boxes at their pins
     - 3 s

CI runs both after routing.

Altered netlist
===============

To see the target fail, one gate of a copy of the partition's netlist was
changed. Cell ``_30128_``, which drives the next state of
``u_fir.out_data[3]``, was changed from an AND-OR-invert (``sg13g2_a21oi_1``)
into an OR-AND-invert (``sg13g2_o21ai_1``) with the same pins::

   sed '93205s/sg13g2_a21oi_1 _30128_/sg13g2_o21ai_1 _30128_/' \
     build/synth/tieq_part/synth.v > build/equiv/altered/synth.v
   make equiv-part EQUIV_NETLIST_PART=build/equiv/altered/synth.v EQUIV_SCAN_PART=0

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
     - Wall time
     - make
   * - synthesized
     - equal
     - 5 s
     - exit 0
   * - altered copy
     - not equal, at ``u_history.u_sample_sram.u_mem.A_DIN[3]`` after 16 cycles, with ``_30128_`` named as the suspect
     - 12 s
     - exit 2 (the rule failed)

The difference shows at the history macro's write data because the corrected
sample is written there before it leaves on ``out_data``.

Scan netlists
=============

A netlist other than synthesis's own, given as ``EQUIV_NETLIST_PART`` or
``EQUIV_NETLIST_TOP``, is taken to hold stitched scan chains. The target then
holds ``scan_en`` at 0 and takes ``scan_out`` off the reference and off a copy
of the netlist, so the chains' order is left to the scan shift simulation.
That path was run once on an unchanged copy of the partition's netlist
(``build/equiv/copy/synth.v``), which was proved equal in 5 s. No placed
netlist has been checked yet, because the placement flow does not write one
so far.

Not checked
===========

- Scan shift paths, clock-domain crossings and glitches, which other checks
  cover.
