=================================
Flow and sign-off parasitics
=================================

Up to build tb-11 the top's routed repair kept 0.45 ns of setup in hand, and
both levels repaired loads with a 40% margin on capacitance, because the
flow's extraction read the profile bus to the far partitions about 0.45 ns
faster than sign-off did. We compared the two extractions net by net on the
same routed layouts and found two causes, both in the wire values rather than
in the layout.

Causes
======

Via resistance
   The platform's wire script sets each via's resistance with
   ``set_layer_rc -via``, in kilohms, but the value lands in the database's cut
   layers as 0.002 ohm, and extraction reads it from there. Sign-off puts the
   technology LEF's 20 ohm (Via1 to Via4) back before it extracts. A profile
   bit to ``u_part3`` crosses about 90 vias, so the flow missed about 1.8 kohm
   on a 600 fF net. A least-squares fit of each net's resistance over its
   routed length and via count (2,000 nets of the top) gives 0.440 ohm/um of
   wire at both, and 2 ohm a via in the flow against 20 ohm at sign-off.

Corner capacitance
   Sign-off extracts the kit's rules once and scales the capacitance by the
   corner: its SPEF files carry a capacitance unit of 1.12 pF at the slow
   corner and 0.88 pF at the fast one. The flow read the rules unscaled at
   every corner, so the median net had 11% less capacitance at the slow
   corner than sign-off's.

With both mended, one difference was left on clock nets. The layout tool's
current extraction engine put 7% more capacitance on nets under the tree's
non-default rule (double spacing) than sign-off's extractor, which delayed
the bank's launch clock by up to 0.12 ns in a trial on the tb-11 layout (the
50 worst paths then read 87 ps worse in the flow on the median). The engine
of an earlier commit, which the tool offers by a setting, reads clock nets
within 1% of sign-off, so we use it.

Fix
===

Every stage now reads ``flow/scripts/layer_rc.tcl``, which sources the
platform's wire values and sets the cut layers to the technology LEF's
resistance. The extraction rules of each corner are the kit's rules with the
capacitance scaled by 1.12, 1.0 and 0.88 (``scripts/rc_corner_rules.py``,
under ``build/rc/``). Estimates at placement and global route forecast the
slow corner's extraction from the same rules, and each routed level is
extracted at all three corners (``views/final_<corner>.spef``). The
partition's timing views, flat timing and the hand-off read the corner's own
file. The tool-specific settings are in ``tools/extraction.tcl``.

Results
=======

Each "before" figure is from the build of commit c8ccfdb (runs be-22 and
tb-11), and each "after" figure from the build of commit 25f80f1 (runs be-23
and tb-12). ``make correlate`` times each level's 50 worst setup endpoints
at the slow corner and its 50 worst hold endpoints at the fast corner twice,
in one timer, once on the flow's parasitics and once on sign-off's. The
sign-off column is therefore our timer on sign-off's SPEF. It gives the
sign-off runs' worst setup and hold to within 1 ps, except on the top's
``scan_out`` ports in the functional mode, which sign-off treats as inserted
ports and we time as outputs (0.505 ns against sign-off's worst of
0.554 ns).

.. list-table:: Flow slack minus sign-off slack on the same endpoints (ns)
   :header-rows: 1

   * - Level
     - Setup, median
     - Setup, range
     - Hold, median
     - Hold, range
   * - Partition, before
     - +0.074
     - +0.042 to +0.143
     - +0.006
     - -0.008 to +0.027
   * - Partition, after
     - -0.035
     - -0.070 to 0.000
     - +0.001
     - -0.003 to +0.002
   * - Top, before
     - +0.077
     - +0.005 to +0.540
     - +0.012
     - -0.001 to +0.046
   * - Top, after
     - -0.006
     - -0.025 to +0.024
     - 0.000
     - -0.001 to +0.006

.. list-table:: Wire values fitted over the top's 2,000 largest nets, slow corner
   :header-rows: 1

   * - Figure
     - Flow before
     - Flow after
     - Sign-off
   * - Wire resistance, Metal2 to Metal5 (ohm/um)
     - 0.440
     - 0.441
     - 0.441
   * - Resistance a via (ohm)
     - 2.0
     - 19.9
     - 20.0
   * - Net capacitance, sign-off over flow (median)
     - 1.109
     - 0.999
     - 1
   * - Coupling share of net capacitance
     - 0.55
     - 0.32
     - 0.32

The worst setup path of the top was the profile bit ``read_word[135]`` into
``u_part3`` in both builds. Before, the flow read it at 0.508 ns of slack and
sign-off at 0.045 ns. After, the bank's read registers into the far
partitions keep over 0.5 ns at sign-off, so the south band needs neither a
higher layer nor a transport register, and the profile load stays at 3
cycles. The full tables (fits per layer, the 50 largest loads, the 50 worst
setup paths with flow and sign-off arrival) are in the generated record
"Flow against sign-off, net by net and path by path".

Margins
=======

.. list-table::
   :header-rows: 1

   * - Margin
     - Before
     - After
     - Reason
   * - Top, setup kept by the repair on routes
     - 0.45 ns
     - 0.05 ns
     - the flow reads the 50 worst paths at most 24 ps better than sign-off
   * - Partition, setup kept by the repair on routes
     - none (no repair on routes)
     - 0.05 ns
     - the flow reads no path better than sign-off; the same repair as the
       top closes what global route estimates miss
   * - Load repair, both levels
     - 40% of capacitance
     - 10%
     - the 50 largest loads of each level read within 2.5% of sign-off
   * - Hold, both levels
     - 0.1 ns
     - 0.1 ns
     - kept for the memories' inputs at the fast corner; the fast corner's
       extraction now reads hold within 6 ps of sign-off

What was not compared
=====================

- The typical corner, and the shift mode, were not compared path by path.
- The repair on routes prices about 1,100 nets exactly and the rest within
  about 2% (the tool's own figure), so its working slack can differ from the
  final extraction by a few picoseconds. The flow's final report and the
  views read the exact extraction.
- Estimates at placement and global route were not compared with sign-off.
  Their slack after routing is what counts, and that is in the table above.
- The before figures were read from the saved files of the c8ccfdb build and
  are not rebuilt by ``make correlate``, which reads the current build.
