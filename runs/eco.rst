=================================
Release 1.1 ECO: first stage runs
=================================

Release 1.1 adds ADAPT_MASK (see the specification, Held phases) as a
functional ECO on the routed top of release 1.0. ``make eco-top`` applies the
patches in ``eco/`` to a copy of the sources, synthesizes the patched top with
release 1.0's script and settings, derives the netlist changes from the two
synthesized netlists (``scripts/eco_diff.py``), makes them in a copy of release
1.0's routed netlist, and runs ``flow/scripts/eco_top.tcl`` on release 1.0's
routed database. These records are of the stage as it first ran, on a build of
release 1.0 made from commit 31ac92a in an empty build folder. The sign-off of
``tieq_top_eco`` was run only in part (``--only``), and the bench, coverage,
mutants, gate-level simulation, DRC, LVS and IR checks of it were not run.

Netlist changes
===============

Of 5,933 endpoints (register inputs, partition and memory pins, outputs) in
both syntheses, 4,670 have the same structure, 1,246 were restructured by
synthesis with the same function (each proved by a SAT query), and 17
changed: the AHB slave's ``error_first``, ``hresp``, ``waiting``,
``hrdata[8]`` and ``hrdata[9]``, ``u_ctrl.rdata[7:0]``, and the four
partitions' ``cfg_adapt_en``. The change adds eight registers and 53 logic
cells, reuses 27 nets of the routed layout, and leaves four old cells dead.
The old synthesized netlist with the changes made was proved equal to the new
synthesis by the equivalence checker, with registers free and with registers
paired (``make eco-diff``); a change file with one multiplexer's inputs
swapped fails that check, and an unknown cell stops the derivation
(``make eco-diff-selftest``).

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
     - Open: the misses need a fix that keeps start cells in place (sizing
       only where the row has room, or new buffers alone on the crossing and
       the partition-0 enable), judged at the stage's own timing first.

Figures of eco-2 and eco-3, from ``build/eco/backend/reports/eco.rpt`` and
``eco.log``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added (the change, scan and clock cells, diodes, repair)
     - 482, of which 61 from the change, 1 clock buffer, 4 diodes, 81 hold
       buffers and the rest repair buffers on the long wires of the far-placed
       registers
   * - Cells removed, moved
     - 4 (``_06366_``, ``_06367_``, ``_06369_``, ``rebuffer6456``), 0
   * - Global route overflow
     - 0 in the incremental session before the edit, 14 on 14 edges after it
       (release 1.0's own last global route reported 37); the ECO adds
       overflow, which is open
   * - Detailed route
     - 0 violations
   * - Sign-off (``--only frozen,slack,clocks,electrical,routing,antenna``,
       eco-2)
     - slack PASS (setup +0.552 ns, hold +0.110 ns), routing PASS, antenna
       PASS; frozen, clocks and electrical failed as above
   * - Sign-off (``--only equiv,crossings``, eco-2)
     - crossings PASS; equiv FAIL: the next state of
       ``u_ahb_slave.hrdata[9]`` differs from the patched synthesis

The ``hrdata[9]`` miss comes from the change file, not from the stage. The
change reuses the routed net ``_01228_`` as the synthesized netlist's
``_01228_``, which is ``u_ctrl.rdata[9]`` inverted. In the routed netlist
the same cell ``_06818_`` still drives that net, but repair has put an
inverter (``rebuffer2170``) in front of it, so the routed ``_01228_``
carries ``rdata[9]`` itself, and the new ``hrdata[9]`` cone loads the
inverse of the read data. The derivation checks that a reused net keeps its
driver, and not the function of the driver's inputs in the routed netlist.
The fix is to judge every reused net by its function in the routed netlist
(or to prove the changed routed netlist against the patched synthesis before
the stage takes it on); it is open.

Bench run of the change
=======================

The model patch and the bench run ``adapt_mask`` (``eco/model.patch``,
``eco/tb.patch``) were run in a scratch tree built as make builds
``build/eco/src``, with the sign-off's bench (``--only bench``): all 13 runs
pass, 17 of 17 items, with the figures unchanged (1 vector per cycle, loop 8,
load 3, first transfer after ``hresetn`` 8). ``adapt_mask`` simulates about
83,400 clk_smp cycles in about 1 s. It fails on release 1.0's RTL (309
errors) and on five faulty copies of the patched RTL: mask bit off by one,
mask ignored, mask not cleared by ``rst_smp_n``, upper bits read as ones, and
the mask one cycle late (2,918 errors, all in the hits-in-flight section).

Open: the sign-off's design check allows at most 12 bench runs, and
``designs/tieq_top_eco.json`` lists 13, so the design check of
``tieq_top_eco`` fails until one run is folded into another. The random-start
reset runs were not made on the patched sources.
