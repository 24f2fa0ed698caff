=============================
Top abstract and timing model
=============================

``make views-top`` writes the routed top's abstract and its timing models for
the chip, in the pattern of the partition's views: one session a corner
(slow, typical, fast), each reading that corner's own extraction, in the
functional mode from the constraints without their driving cells
(``flow/scripts/top_views.tcl``). The figures below are from the release
build of commit 5783aa3 (run tb-12); the first version of this record read
run tb-11 with the flow's one extraction at every corner.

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
budget counted from the block's mean clock arrival (``clk_smp`` 3.028, 1.887
and 1.259 ns, ``hclk`` 0.581, 0.379 and 0.268 ns at slow, typical and fast).
On run tb-11, where the two time the same path, the block's figures equal
the sign-off's own reports to 1 ps.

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
     - 2.428
     - 3.068
     - 3.420
     - +176
     - +107
     - +70
   * - Lanes
     - hold
     - 0.520
     - 0.292
     - 0.172
     - +126
     - +80
     - +55
   * - Reference
     - setup
     - 1.899
     - 2.508
     - 2.851
     - +178
     - +109
     - +71
   * - Reference
     - hold
     - 0.554
     - 0.318
     - 0.189
     - +116
     - +75
     - +52
   * - Output
     - setup
     - 1.655
     - 2.562
     - 3.064
     - +53
     - +36
     - +10
   * - Output
     - hold
     - 0.744
     - 0.403
     - 0.214
     - +97
     - +57
     - +35
   * - AHB-Lite inputs
     - setup
     - 3.368
     - 4.346
     - 4.921
     - +16
     - +12
     - +9
   * - AHB-Lite inputs
     - hold
     - 0.374
     - 0.205
     - 0.119
     - +25
     - +17
     - +12
   * - AHB-Lite outputs
     - setup
     - 4.683
     - 5.200
     - 5.484
     - -16
     - -17
     - -12
   * - AHB-Lite outputs
     - hold
     - 0.588
     - 0.325
     - 0.193
     - -25
     - -5
     - -4

Fifteen differences are over 50 ps, and each has an entry with its bound in
``scripts/model_compare_explained.txt``. The target passes at all three
corners. Two causes account for them:

- The lanes and the reference gain 52 to 178 ps in the model, in setup and
  hold alike. The sign-off counts their budgets from one register near the
  mean, at its late arrival for setup and its early arrival for hold, with
  no reconvergence credit against the capture register, so it spends 5% of
  the ``clk_smp`` insertion delay on each side. The wrapper counts from the
  mean, as the budgets are defined. On run tb-11, with the wrapper's delays
  counted from that register's arrivals instead, every input interface
  agreed within 3 ps at all corners (table below).
- The outputs gain 53 ps in setup and 97 ps in hold at the slow corner, and
  57 ps in hold at the typical one. The model's clock-to-output arcs carry no
  derate, while the block's output paths take 5% on a clock and data path of
  about 2 ns. The chip must derate the arcs itself.

With each corner's own extraction the outputs' differences of run tb-11
(+257 ps setup at slow, -74 ps at fast), which came from the flow's one
extraction, are gone, and so are their entries.

The table below is from run tb-11, with the flow's one extraction.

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

- Only the functional mode is compared. The scan ports, ``rst_smp_n`` and the
  shift mode are not, and the models hold no shift timing.
- The models' clock-to-output arcs carry no derate (see above), and the
  writer leaves out exceptions with ``-through`` or ``-to``.
- The LEF was read back only by the layout tool, and the models were timed
  only in the wrapper, not in a chip-level design.
