=============================
Top abstract and timing model
=============================

``make views-top`` writes the routed top's abstract and its timing models for
the chip, in the pattern of the partition's views: one session a corner
(slow, typical, fast), on the routed database of run tb-11, in the functional
mode from the constraints without their driving cells
(``flow/scripts/top_views.tcl``). Until the flow extracts each corner on its
own, the flow's one extraction stands for all three corners. Commit of the
scripts: the one that adds this record.

The models hold the functional mode only, with ``scan_en`` and ``test_mode``
at 0: setup and hold at every input against ``clk_smp`` or ``hclk``,
clock-to-output arcs, the clocks' insertion delay (2.28 to 3.35 ns for
``clk_smp`` at the slow corner, from an ideal clock edge), and the minimum
period and pulse width. The scan ports carry the arcs of their first and last
flops as timed in that mode, so no shift path is modelled, and ``rst_smp_n``
has only its setup check, since its hold is false. The writer leaves out the
crossing bounds between the clocks, which start or end inside the block. It
also takes the 5% derates into the checks but not into the clock-to-output
arcs: with the late cell derate set to 2.0, the hold arc of ``ref_valid``
moved from 2.41 to 5.27 ns and the ``out_data`` arcs did not move. So the chip
must derate the model's delay arcs as its own cells, and each Liberty file
says so in its comment.

The abstract closes Metal1 to TopMetal1 over the whole outline. The writer
closed TopMetal2 as well, where the block has only its supply straps, so the
script takes that obstruction out and leaves the straps as the pins of VDD
(seven across the strip and two pieces over the partitions at y 1066) and VSS
(eight). ``make check-abstract`` reads the LEF back with the routed DEF and
compares outline, pin names, directions, shapes, straps and obstructions:

.. code-block:: text

   ABSTRACT-CHECK PASS tieq_top: 318 pins, 2 supply pins over 17 straps, obstructed up to TopMetal1

``make check-abstract-selftest`` fails it on a LEF without the VSS pin (port
VSS has no pin, and each VSS strap is no pin shape) and on one without the
TopMetal1 obstruction.

Model against block
===================

``make model-compare`` (``scripts/model_compare.tcl``) times the routed top
with the parasitics of its whole sign-off run (runs/signoff_top.rst, same DEF
and partition views) in the functional mode, as the sign-off reads the
constraints. It then puts each corner's model into a wrapper netlist, with
the clocks propagated to the model's pins, their uncertainty, ``sg13g2_buf_4``
drivers, 20 fF loads and the 5% derates, and sets every port's delay to its
budget counted from the block's mean clock arrival (``clk_smp`` 3.231, 1.999
and 1.318 ns, ``hclk`` 0.547, 0.346 and 0.237 ns at slow, typical and fast).
Where the two time the same path, the block's figures equal the sign-off's
own reports: worst functional hold 0.218 ns (typical) and 0.123 ns (fast) at
the AHB inputs, and setup of ``ref_data[2]`` 1.886 ns against 1.885 ns at
slow.

Worst slack of each interface on the block, and the model's slack less the
block's, for the models that ``make views-top`` wrote:

.. list-table::
   :header-rows: 1

   * - Interface
     - Check
     - Block slow (ns)
     - Block typ (ns)
     - Block fast (ns)
     - Model slow (ps)
     - Model typ (ps)
     - Model fast (ps)
   * - Lanes
     - setup
     - 2.461
     - 3.073
     - 3.416
     - +145
     - +117
     - +87
   * - Lanes
     - hold
     - 0.559
     - 0.328
     - 0.199
     - +203
     - +94
     - +49
   * - Reference
     - setup
     - 1.886
     - 2.495
     - 2.838
     - +136
     - +106
     - +77
   * - Reference
     - hold
     - 0.542
     - 0.321
     - 0.208
     - +219
     - +94
     - +44
   * - Output
     - setup
     - 1.470
     - 2.446
     - 3.005
     - +257
     - +14
     - -74
   * - Output
     - hold
     - 0.475
     - 0.251
     - 0.155
     - -35
     - +36
     - +28
   * - AHB-Lite inputs
     - setup
     - 3.127
     - 4.196
     - 4.823
     - +49
     - +3
     - -16
   * - AHB-Lite inputs
     - hold
     - 0.389
     - 0.218
     - 0.123
     - +35
     - +26
     - +23
   * - AHB-Lite outputs
     - setup
     - 4.812
     - 5.255
     - 5.510
     - +64
     - +6
     - -15
   * - AHB-Lite outputs
     - hold
     - 0.520
     - 0.300
     - 0.179
     - -41
     - -19
     - -12

Thirteen differences are over 50 ps, and each has an entry with its bound in
``scripts/model_compare_explained.txt``. The target passes at all three
corners. Two causes account for them, and we checked each by running the
comparison once more with that cause taken away:

- The lanes and the reference gain up to 0.22 ns in the model, in setup and
  hold alike. The sign-off counts their budgets from one register near the
  mean, at its late arrival for setup (3.393 ns at slow) and its early arrival
  for hold (3.070 ns), with no reconvergence credit against the capture
  register, so it spends 5% of the ``clk_smp`` insertion delay on each side.
  The wrapper counts from the mean, as the budgets are defined. With the
  wrapper's delays counted from that register's arrivals instead, every input
  interface agrees within 3 ps at all corners (models written from the
  sign-off's parasitics). For ``hclk`` the same effect is under 30 ps.
- The outputs differ with the extraction. Written from the sign-off's own
  parasitics, the model's output setup differs by +62 ps at slow (from +257)
  and +25 ps at fast (from -74), and the AHB outputs' setup by -14 ps (from
  +64).
  What stays on the outputs is the reconvergence credit that the sign-off
  gives between an output register and the reference register (up to 129 ps
  at slow), which a model can't hold.

.. list-table:: Slow corner, model's slack less the block's (ps)
   :header-rows: 1

   * - Model written from
     - Budgets counted from
     - Lanes setup
     - Reference hold
     - Output setup
     - Output hold
   * - flow's extraction
     - mean arrival
     - +145
     - +219
     - +257
     - -35
   * - sign-off's extraction
     - mean arrival
     - +163
     - +159
     - +62
     - +33
   * - sign-off's extraction
     - reference register
     - +2
     - -2
     - -99
     - -129

The first row is the target itself. The other two were run once, with models
written by the same script from the sign-off's parasitics and, for the last
row, a copy of the comparison whose wrapper counts from the reference
register's early and late arrival. Neither of these is a target.

``make model-compare-selftest`` gives the slow model's ``hreadyout`` arcs
1 ns more delay. The AHB outputs' setup then differs by -774 ps and the
target ends with ``MODEL-COMPARE FAIL slow``.

Open points
===========

- The views and the hand-off's parasitics come from the flow's one
  extraction at every corner. Once each corner is extracted on its own, the
  three entries for the outputs should no longer be needed. The comparison
  does not flag an entry that is no longer used.
- Only the functional mode is compared. The scan ports, ``rst_smp_n`` and the
  shift mode are not, and the models hold no shift timing.
- The lanes' and the reference's hold at the fast corner differ by 49 and
  44 ps, just inside 50 ps without an entry.
- The LEF was read back only by the layout tool, and the models were timed
  only in the wrapper, not in a chip-level design.
- A chip team needs the block's mean clock arrival at each corner to set the
  budgets against the model. The figures above are not yet in the
  integration notes.
