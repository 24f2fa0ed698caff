=====================
Release 1.1 ECO runs
=====================

Release 1.1 adds ADAPT_MASK (see the specification, Held phases) as a
functional ECO on the routed top of release 1.0. ``make eco-top`` applies the
patches in ``eco/`` to a copy of the sources, synthesizes the patched top with
release 1.0's script and settings, derives the netlist changes from the two
synthesized netlists (``scripts/eco_diff.py``), makes them in a copy of release
1.0's routed netlist, and runs ``flow/scripts/eco_top.tcl`` on release 1.0's
routed database. The runs were made on a build of release 1.0 made from
commit 31ac92a in an empty build folder. Runs eco-1 to eco-6 are the stage as
it first ran, eco-7 and eco-8 the stage with its own placement of the new
gates (commit d1f9fef).

Netlist changes
===============

Of 5,933 endpoints (register inputs, partition and memory pins, outputs) in
both syntheses, 4,670 have the same structure, 1,246 were restructured by
synthesis with the same function (each proved by a SAT query), and 17
changed: the AHB slave's ``error_first``, ``hresp``, ``waiting``,
``hrdata[8]`` and ``hrdata[9]``, ``u_ctrl.rdata[7:0]``, and the four
partitions' ``cfg_adapt_en``. The change adds eight registers and 53 logic
cells and reuses 27 nets of the routed layout.

A net of the routed layout is reused for its function in release 1.0's
routed netlist, not for its name (commit 1b975f5). Registers, ports and
partition and memory pins are matched by name, and ``scan_en`` is held at 0.
Of the 4,974 nets that keep their synthesized name and driver, 2,686 have the
same cone in the routed netlist and 2,261 were proved equal there. The other
27 carry the complement of their namesake, because repair put an inverter in
front of the driver and changed the driver's function. Each of them is
replaced by a routed net of the right function, so the fix adds no cell.
``_01228_``, for example, gives way to ``net2170``, which carries
``u_ctrl.rdata[9]`` inverted as the new ``hrdata[9]`` cone needs. Ten routed
cells become dead (``_06366_`` to ``_06369_`` and six repair inverters that
fed only them).

The routed netlist with the changes made is proved equal to the patched
synthesis at all 5,921 endpoints, with registers paired by name and
``scan_en`` held at 0. The proof covers every register's next state, reset
and clock source, every partition and memory input except the partitions'
12 scan inputs, and every output except the 16 scan outputs. ``make
eco-diff`` runs the derivation and this proof and fails when either fails.
The change file of run eco-2, which reused nets by name, fails the proof at
``u_ahb_slave.hrdata[9]``. ``make eco-diff-selftest`` shows that the proof
refuses a change file with one multiplexer's inputs swapped and one with an
inverter made a buffer, and that an unknown cell stops the derivation.

Stage runs
==========

.. list-table::
   :header-rows: 1

   * - Run
     - What it showed
     - Fix
   * - eco-1
     - The chain trace stopped at the first inverter pair, so it found none
       of the top's chains, and clock leaves behind the bank's clock gate
       were taken for the new registers. Stopped in detailed routing.
     - The trace follows buffers, inverters and delay cells; a leaf behind a
       clock gate is never taken.
   * - eco-2
     - Chains 557, 562, 556 and 99 flops; 4 diodes at the re-driven partition
       pins; setup +0.16 ns, hold +0.10 ns after repair on the extracted
       routes. The sign-off's frozen check failed on the four removed cells
       and nine new clock-tree cells, and its electrical check on eight
       ``haddr`` ports that met new logic without their port buffer. Fill
       cells placed anew were counted as resized.
     - The stage writes the frozen table with those 13 names; new loads of an
       input port move behind its buffer; fill is not counted.
   * - eco-3
     - Same layout as eco-2 with the port loads behind their buffers. The
       clocks check failed on the new leaf: 397 ps of slew at the typical
       corner (limit 150 ps) on seven mask registers that the netlist step
       had put beside their loads, up to 1.1 mm apart, with the leaf buffer
       268 um from their middle.
     - New registers go to the middle of their own module's registers
       before the clock and scan steps.
   * - eco-4
     - All eight mask registers on one new leaf buffer, placed among
       ``u_ctrl``'s registers. Sign-off (``--only
       frozen,slack,clocks,electrical,goals``): frozen PASS with the stage's
       13 exceptions (cells added 144, removed 11, resized 0, moved 0, nets
       rerouted 798), clocks PASS, electrical PASS; slack FAIL, setup
       -0.465 ns on 19 endpoints: the bounded crossing from the held AHB
       registers into ``u_ctrl.rdata`` and the mask registers (the new
       decode of word 8 lies on it), and ``u_part0/cfg_adapt_en`` at
       -0.29 ns in the stage's own timing, 2.9 mm from the hub as the
       review expected. Global route overflow 3 on 3 edges after the edit.
     - The repair on the routes gets its further rounds (eco-5).
   * - eco-5
     - The same figures as eco-4 to the cell (152 cells added by the
       stage's count, setup -0.84 ns and TNS -4.55 ns in its own timing
       after repair), so the further rounds changed nothing. The misses run
       through start cells, which the stage holds fixed during the repair.
     - Start cells are released for the repair and the report counts any
       that moved (eco-6).
   * - eco-6
     - Setup met (+0.51 ns, hold +0.10 ns, TNS 0 in the stage's timing),
       but the repair sized 469 start cells and moved 1,181 to make room,
       with 936 cells added, which the frozen placement forbids. Rejected:
       the committed stage holds start cells through the repair, as in
       eco-5.
     - The netlist step had put the mask's decode and write muxes up to
       1.1 mm from their registers and the read-back muxes 170 um from theirs.
       The stage places each new gate itself (eco-7).
   * - try-1
     - Each new gate at the mean of its nets' other pins (30 rounds, start
       cells, registers and pins fixed), then legalized with every start cell
       locked. Sign-off (``--only frozen,slack,clocks,electrical``): all
       pass, setup +0.382 ns, hold +0.119 ns; 369 cells added. Still on the
       change file that reused ``_01228_`` by name.
     - The derivation's fix for ``hrdata[9]`` (commit 1b975f5).
   * - eco-7, eco-8
     - The same placement on the fixed change file. Sign-off (``--only
       frozen,slack,clocks,electrical,equiv,routing,antenna``, eco-7): all
       seven pass, setup +0.547 ns, hold +0.119 ns. eco-8 is the same stage
       after its router commands moved into procedures, and gave the same
       layout to the cell (423 added, 5 removed).
     - Kept (commit d1f9fef).
   * - try-A, try-B
     - Two tries at fewer added cells on eco-7's placement: hold repair
       without its padding of narrow ends (try-A: 351 cells added, setup
       +0.15 ns in the stage's timing), and repair held to the nets the
       change touched (try-B: 73 cells added, setup -1.82 ns, since the
       crossing's start nets then get no buffers). A clamp of the new gates
       out of the hub's macro channel had no effect, because the legalizer
       finds no free row nearer than that channel.
     - Not kept: try-A gains only unneeded cells, try-B misses setup.

Figures of eco-8
================

From ``build/eco/backend/reports/eco.rpt`` and the sign-off run of eco-7,
whose layout is the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added (stage's count)
     - 423: 8 registers and 53 gates of the change, 1 clock
       buffer, 4 diodes at re-driven partition pins, 267 repair buffers and
       inverters (mostly on the held AHB registers' crossing in the hub), 73
       hold buffers, 7 tie cells that repair split and 10 slew buffers
   * - Cells removed, resized, moved (stage's count)
     - 5 (``_06366_``, ``_06367_``, ``_06368_``, ``rebuffer2169``,
       ``rebuffer6456``), 0, 0
   * - Sign-off's frozen figures (eco-7)
     - cells added 419, removed 12, resized 0, moved 0, nets rerouted 1,023
   * - Scan
     - the eight mask flops follow ``u_profile_bank.write_word[163]`` in
       chain 14, which grows from 556 to 564 flops (limit 1,500)
   * - Clock nets touched
     - ``clknet_29_9__f_clk_smp``: fanout 7 of 8, slew 0.132 ns and arrival
       2.904 ns at each leaf buffer; ``eco_clknet_leaf_clk_smp`` (new):
       fanout 8 of 8, slew 0.091 ns, arrival 3.141 to 3.142 ns at the mask
       flops (the stage's timing, slow corner)
   * - Global route of the edit session
     - 0 on 0 edges for the start layout, 4 tracks on 4 edges (each with
       free tracks) right after the edit, 0 on 0 edges for the final layout
       (``make eco-overflow`` compares the first and the last, and its
       selftest fails on the second)
   * - Global route from scratch, all wires removed (``make
       eco-overflow-scratch``)
     - release 1.0: 31 tracks on 26 gcells; eco-8: 59 on 50. The same route
       of try-A gave 41 on 37 and of try-B, which adds the fewest cells, 58
       on 52, all in the channel between the bank's macro rows where
       release 1.0's own global route left 37. This route moves by tens of
       tracks with any change of the netlist, so no verdict is drawn from
       it, but by it the ECO does add overflow in that channel.
   * - Partition enables at the slow corner (project's extraction)
     - slack 0.745, 1.453, 1.040 and 1.448 ns at ``u_part0`` to
       ``u_part3`` ``cfg_adapt_en``
   * - Detailed route
     - 0 violations after the repair's last route

Whole sign-off of eco-8
=======================

Run whole-1 is ``signoff run signoff/tieq_top_eco.toml -j 8`` on eco-8's
layout (17:37 to 18:21 UTC). Every check passed but the run record, which
wanted a row of figures for ``tieq_top_eco`` in ``runs/signoff.csv``. Run
whole-2 is the same with ``--record`` after the bench's final patch (19:25 to
20:13 UTC), and ended with ``SIGNOFF PASS tieq_top_eco: 31 passed``. Its
figures: setup +0.547 ns and hold +0.119 ns over both modes and three
corners, 171.7 mW, IR drop 1.22%, coverage 99.7% of lines and 99.2% of
branches, mutants 26 of 30 (2 more proved equivalent) and 19 of 20 in
control, and the frozen figures above within their goals. The gate-level
bench ran on the patched synthesis and on the ECO'd netlist (24 items). The
drc check counts no marker; its back-end deck lists the eight markers inside
the partitions that release 1.0's runs list too (see DRC with the kit's
extra rules below).

Bench run of the change
=======================

The model patch and the bench run ``adapt_mask`` (``eco/model.patch``,
``eco/tb.patch``) run on the patched sources that ``make eco-src`` writes.
Sign-off allows twelve bench runs, so the ECO's design file runs ``phases``
inside ``latency``, and ``adapt_mask`` takes its place. Every REF_PHASE group
makes the same checks there as alone. With ``signoff run
signoff/tieq_top_eco.toml --only bench,coverage,mutants -j 4`` the twelve
runs pass (16 of 16 items), with release 1.0's figures: 1 vector per cycle,
loop 8, load 3, and the first transfer after ``hresetn`` at 8. ``adapt_mask``
simulates about 83,000 clk_smp cycles. Coverage reached 99.7% of lines and
99.2% of branches, and the mutants were caught 27 of 30 and 19 of 20 (see
the top-level mutants record, section Release 1.1).

``adapt_mask`` fails in the simulator on release 1.0's RTL (307 errors, the first at the ID
read) and on five faulty copies of the patched RTL:

.. list-table::
   :header-rows: 1

   * - Copy
     - Errors
   * - mask bit off by one (phase 2q+2 for 2q+1)
     - 70,181
   * - mask ignored
     - 70,238
   * - mask not cleared by ``rst_smp_n``
     - 3,079
   * - upper bits of ADAPT_MASK read as ones
     - 104
   * - mask one cycle late
     - 2,918, all in the hits-in-flight section

The random-start reset runs (``make reset-random``, release 1.0's three
cases for seeds 1 to 4) pass on the patched sources, 12 of 12, with the
same figures as release 1.0. The make variables ``RESET_RANDOM_RTL``,
``RESET_RANDOM_BENCH`` and ``RESET_RANDOM_OPTIONS`` were set on the command
line to the files and include folder under ``build/eco/src``.

We also ran ``adapt_mask`` from a random start, with each of the three
power-on orders for seeds 1 to 4. At first 11 of the 12 runs failed, each
with one HOLD_SKIPS read one count above the model:

.. code-block:: text

   MISMATCH 404447918 ns cycle 60673: 0x0014 read 0x000000fe, model 0x000000fd (T 60666)
   CHECK adapt_mask in a hold         149 checks, 1 errors

The run cleared HOLD_SKIPS while CTRL.HOLD was in force. A hold skips a hit
in eight of every nine cycles, so one is nearly always skipped in cycle T-1
of the clear. The RTL counts that skip after the clear (its counters load
the event bit on a clear), and the model drops it. The interface
description does not say which is right. Release 1.0's runs clear a counter
only while its event cannot occur, and the sign-off run of ``adapt_mask``
passed only because cycle T-1 of its clear fell in the frame's gap. The run
now clears HOLD_SKIPS before the hold, and all 12 random-start runs of
``adapt_mask`` pass, as does the run in the sign-off's bench.

.. list-table::
   :header-rows: 1

   * - Random-start runs
     - Before
     - After
   * - ``reset_smp``, ``reset_ahb``, ``reset_both``, seeds 1 to 4
     - 12 of 12
     - 12 of 12
   * - ``adapt_mask`` after each power-on order, seeds 1 to 4
     - 1 of 12
     - 12 of 12

``make eco-reset-random`` runs release 1.0's three cases and ``adapt_mask``
after each power-on order, for seeds 1 to 4, on the patched sources: 24 of
24 passed. The bench on the ECO'd netlist ran in the gatesim check of
sign-off run whole-1 (passed). Not run: the partition's mutant draw (the
partition is unchanged) and further seeds of the reset runs.

DRC with the kit's extra rules
==============================

``make eco-drc-extra`` ran the kit's decks with the extra rules on the GDS of
run eco-8, which did not change while it ran (17:34 to 20:45 UTC, four
cores). The sign-off ended it with ``klayout had not finished after 180
minutes`` on deck 4, so it gave no verdict.

.. list-table::
   :header-rows: 1

   * - Deck
     - Markers
   * - Front end, wells, extra decks 1, 2, 3 and 5
     - 0
   * - Back end
     - 8 (M2.a 4, M2.b 4), at partition coordinates (80.74, 887.19) in each
       partition copy, the same Metal2 patch on ``part_id[0]`` that release
       1.0's run shows (runs/layout_checks.rst), inside the partitions that
       the top's check takes as black boxes
   * - Extra deck 0 (wells, active and their fill) and deck 4 (latch-up)
     - not ended after 180 minutes each, on one core each

So on the ECO'd layout, as on release 1.0's, decks 0 and 4 need more than
the three hours that the sign-off's patience gives them.

A second run, started at the beginning of the next session on the same GDS
(the release 1.1 run of f49e3d1 made it again; it differs only in the dates
of its records), gave the sign-off 1.8 times its patience (``make
eco-drc-extra``, 22:48 on 2026-12-24 to 04:20 UTC on 2026-12-25). The front
end, wells and extra decks 1, 2, 3 and 5 again found no marker, and the back
end the same 8 markers inside the black-boxed partitions. Decks 0 and 4 ran
on one core each in the sign-off's flat mode from 22:56 and ended with

.. code-block:: text

   ERROR drc          2 of 3 items passed, 19922 s
           error run: klayout had not finished after 324 minutes (patience = 3 triples every time-out); see .../drc/extra4.log
   SIGNOFF FAIL tieq_top_eco (not signed off): 0 passed; failed: drc

Neither wrote a log line or a report, so how far they went inside the deck
is not known. Beside them, ``make eco-drc-extra-deep`` ran the kit's whole
extra-rule deck in its deep (hierarchical) mode with ten threads, outside
sign-off (03:29 to 04:24 UTC): it loaded the GDS and set its switches in 9
seconds, then used about three cores and logged nothing more until its
55-minute limit ended it. So decks 0 and 4 stay open without a verdict on
the ECO'd layout, with more than 5 hours 24 minutes of flat run behind them.
Its marker count (flow/scripts/lyrdb_count.py) was seen to fail on the
back-end report of the sign-off run above (8 markers, exit 1) and on a
missing report (exit 2). No marker was found in the top's own wiring by any
deck that ended.
