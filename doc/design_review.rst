=========================
Havel-TIEQ design review
=========================

The plan was reviewed before design work by working concrete cases through
it, and again later on a second set of cases. Each row gives the failing case,
its severity, the fix now in the specification (or why there is none), and the
testbench run or flow run that covers it. Bench runs are named by their
``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A reset on one side tears an AHB access in flight: hresetn clears the
       held address after the sample side's first synchronizer stage took the
       request, or rst_smp_n clears the read data after the AHB side took the
       acknowledge, and the access runs with mixed bits or ends OKAY with 0.
     - high
     - Held registers without reset, loaded only with request and acknowledge
       low; the request rises only with the acknowledge low; the sample side
       waits to see the request low after its reset; a taken request
       finishes, a queued one is dropped.
     - bench ``reset_smp``, ``reset_ahb`` (each reset in every cycle of a
       register write, register read and bank access)
   * - R2
     - A two-stage release synchronizer on hresetn lets a NONSEQ write in the
       first cycle after release end OKAY while the slave is still in reset.
     - high
     - hresetn is used directly, released in step with hclk and timed with
       the AHB budget; hreadyout is high in reset.
     - bench ``reset_ahb`` (a write and a read in the first cycle after
       release, alone and with rst_smp_n, and a write after a read that
       hresetn cut short), and ``make reset-random`` (both resets at their
       least lengths from a random start, runs/reset_random.rst)
   * - R3
     - An offset register counted from reset release pairs seven of eight
       reference samples with the wrong lane after a sample-domain reset.
     - high
     - No offset register: the scheduler locks to the gap in ref_valid,
       relocks after any reset, and holds adaptation until lock and arming.
     - bench ``relock`` (reset at each of the nine frame positions, a stream
       that drops and gains one valid)
   * - R4
     - A tag taken from the same counter bits as the address can never fail,
       so an overwritten or half-written entry updates a tap.
     - medium
     - Frame counter mod 2048, tag from its upper four bits, tag and epoch in
       both halves of the entry, REF_LATENCY clamped to its derived range.
     - bench ``latency`` (least and greatest REF_LATENCY and values beyond)
   * - R5
     - Updates in flight when a load starts land on the loaded taps, and a
       store reads some taps before and some after an update.
     - high
     - A load or store holds hits and waits eight cycles before its first
       bank read or readout.
     - bench ``loads`` (a load and a store in each of the nine cycles of a
       frame under running adaptation)
   * - R6
     - Hits after a load carry corrected samples made with the old taps and
       pull the loaded taps back.
     - medium
     - Epoch bit in every entry, flipped by each load; the read side is also
       rearmed after each load (see R14).
     - bench ``loads`` (load right after reset at REF_LATENCY 1150)
   * - R7
     - The bands cannot carry the top's east-west wiring.
     - high
     - Band heights from a per-band wire list held to half the horizontal
       tracks; one lane bus each way; shared return buses.
     - the top's detailed route with no violation and sign-off's routing
       check, and the wire list in the floorplan document. Since the flow
       was correlated with sign-off (run tb-12), global route leaves 37
       tracks over on 37 gcell edges between the bank's rows, in the hub
       and not in the bands, which detailed routing clears
       (runs/top_backend.rst)
   * - R8
     - The profile load had no spare cycle with a transport register in the
       south band.
     - medium
     - Cycle 0 is the register driving the macros; no transport register;
       data registered at the partition input in cycle 3.
     - bench ``workload`` (figure profile_load_cycles), and the bank to
       partition paths in the top's placed timing (runs/)
   * - R9
     - The kit's stock TopMetal2 straps, fed only at the strip's ends, miss
       the top's share of the IR-drop limit.
     - medium
     - TopMetal2 straps of about 6% of the height per rail, sources at the
       east and west ends.
     - the top's sign-off ir check with sources at the strap ends only:
       1.23% at 168 mW (runs/signoff_top.rst)
   * - R10
     - A partition test_mode input would drive nothing.
     - low
     - The partition has no test_mode port.
     - the partition's structure check, passed on the placed partition
       (CI step ``layout_part``)
   * - R11
     - A reference converter whose delay is not a whole number of vectors
       moves the gap, so every hit pairs with another phase's instant.
     - high
     - REF_CFG.REF_PHASE gives the lane after the gap; lanes at or above it
       pair one cycle later.
     - bench ``phases`` (all eight alignments)
   * - R12
     - A plain arithmetic shift of the LMS product is biased and drives the
       taps to their negative limits on a quiet input.
     - high
     - Shift rounded symmetrically about zero.
     - bench ``rounding`` (quiet input at MU_SHIFT 8)
   * - R13
     - An asynchronous assertion of rst_smp_n changes the bank macros' inputs
       inside their hold window, or gives them a runt clock, and damages
       stored profiles.
     - high
     - The sample-domain reset is synchronized on both edges; the bank keeps
       its contents through a reset. From release 2.0 no register that
       reaches a bank macro's pin or the bank gate's enable has an
       asynchronous clear (specification, Profile bank under the
       sample-domain reset).
     - bench ``reset_smp`` (reset during a bank access and during a load,
       bank read back); ``make TIEQ_RELEASE=2.0 clear-timing`` (release 2.0)
   * - R14
     - Two loads within REF_LATENCY restore the old epoch, so stale errors
       update the new taps.
     - high
     - Every load restarts the read side's arming delay.
     - bench ``loads`` (two loads within REF_LATENCY)

Release 1.1: held phases
========================

The ADAPT_MASK change (see the specification, Held phases) was reviewed as an
architecture change before its patch was written, by working cases through
the requirements, the specification and the change. Cases C1 to C8 come from
that review, C9 to C11 from the review of the ECO plan. Sign-off run
whole-1 is the whole sign-off of ``tieq_top_eco`` on the layout of ECO run
eco-8, in which every check but the run record passed (runs/eco.rst).

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - C1
     - A mask write against hits in flight: hits captured in cycle T-1 or
       later must follow the new mask, and the last old-mask update lands at
       edge T+6.
     - none (holds)
     - The partition samples the per-partition enable with the hit, as it
       sampled ADAPT_EN.
     - bench ``adapt_mask`` (hits at T-2 step, hits at T-1 do not), in the
       bench and gatesim checks of sign-off run whole-1 (passed)
   * - C2
     - The specification said a mask write is taken at once while a
       coefficient read runs, but a request made after an AHB reset waits
       until the read ends.
     - low
     - Specification and interface rows corrected.
     - bench ``adapt_mask``, sign-off run whole-1 (passed)
   * - C3
     - A write taken just before rst_smp_n falls may end with OKAY, not
       ERROR, and the mask then reads 0.
     - low
     - Specification states both outcomes and the mask value.
     - bench ``adapt_mask`` (reset alone, access in the first cycle after),
       sign-off run whole-1 (passed)
   * - C4
     - Two gates (select and AND) after the phase register, placed at the
       hub's far side, use about 3.4 ns of the 3.5 ns input budget to
       partition 0, not the 0.3 ns first estimated.
     - medium
     - The enables are formed from registers ahead of the select, so the
       phase register sees one gate; the ECO reports the four paths.
     - ECO run eco-4 missed by 0.29 ns on ``u_part0/cfg_adapt_en``, with
       the select 1.1 mm off its pins. On eco-8, with each new gate at the
       mean of its pins, the four paths meet with 0.745 to 1.453 ns at the
       slow corner, and sign-off run whole-1 passes slack
   * - C5
     - "Mask at 0 behaves as release 1.0" is false in ``shift``: the eight
       new flops lengthen the top's chains.
     - medium
     - Claim limited to ``func``; the new flops are stitched into the
       nearest chain of their clock.
     - ``make equiv-eco-constrained`` and ``make eco-scan-shift`` on eco-8
       (both passed; chain 14 holds 564 flops)
   * - C6
     - A decode keyed on ``hold_addr[2:0]`` aliases 0x0020 with ID/CTRL, and a
       wider AHB decode would serve 0x0024 to 0x003C as aliases of CTRL.
     - medium (trap)
     - Word 8 is decoded on all twelve address bits on both sides.
     - bench ``adapt_mask`` (0x0024 to 0x003C still ERROR), sign-off run
       whole-1 (passed)
   * - C7
     - The old ``adapt_en`` repeaters would be left driving nothing.
     - low
     - The ECO removes cells that no longer serve and lists them.
     - frozen check of ``tieq_top_eco`` in sign-off run whole-1 (passed,
       five removed cells listed)
   * - C8
     - The mask's write and read-back cross no new boundary: the eight flops
       load held write data under the qualified request, as CTRL does.
     - none (holds)
     - No new crossing.
     - crossings check of ``tieq_top_eco`` in sign-off run whole-1
       (passed)
   * - C9
     - The ``[frozen]`` table as first planned failed on removed start cells
       and on a fill exception that matches nothing.
     - medium
     - The ``except`` list is written by the ECO stage from what it removed
       or rewired; fill is not listed.
     - frozen check of ``tieq_top_eco`` in sign-off run whole-1 (passed
       with the stage's 14 exceptions, no start cell moved)
   * - C10
     - Release 1.0 answers 0x0020 with ERROR, so "equal but on the ID read"
       is false.
     - medium
     - The equivalence proof excludes transfers to ID and 0x0020 and holds
       the mask at 0.
     - ``make equiv-eco-constrained`` on eco-8 (passed). The proof ties the
       mask registers to 0; that the mask stays 0 without a write to word 8
       rests on its one write decode and on ``make equiv-eco``, not on the
       checker
   * - C11
     - The top's clock leaves hold 8 sinks, the kit's fanout limit, so a new
       register on the nearest leaf breaks the electrical check.
     - medium
     - A new flop goes on a leaf with fanout to spare within a stated reach,
       or on a new leaf buffer from a parent with room.
     - ECO clock-net report; electrical and clocks checks of
       ``tieq_top_eco`` in sign-off run whole-1 (passed, all eight on one
       new leaf buffer); run eco-3 failed the slew limit with the registers
       spread

Release 1.2: power recovery
===========================

The plan of release 1.2 (clock gates by stage and phase, load enables, a
planned partition tree, the top laid out again) was reviewed before the RTL
was written, cases G1 to G6. The detailed gate plan was then reviewed by one
more reviewer before it was built, cases L1 to L4, and the layout work added
P1 to P4. Sign-off run lp-part-2 is the whole run of ``tieq_part_lp`` and
lp-top-1 that of ``tieq_top_lp`` (runs/release12.rst).

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - G1
     - A stage gate that opens only while its stage holds a hit stops the
       LMS engine, and one that opens only for a hit entering leaves the
       stage's valid flag set, so the hit replays every cycle.
     - serious
     - A valid flag sits behind its stage's gate only if the gate opens for
       a valid entering and for a valid held, so it clears before the clock
       stops.
     - bench ``gating`` (back-to-back, split and lone hits) in lp-part-2
       and lp-top-1; a copy whose wait gate opens only for a hit entering
       fails ``gating`` at cycle 146 and the gate bench, and
       ``make trace-compare12-selftest`` fails on it
   * - G2
     - Registers that load every cycle (hit and load data, instant tables,
       history write data, the top's hit data) take other values once
       gated, so "a gated register would have kept its value" is false.
     - serious
     - Each gets a load enable that covers every cycle in which a value
       read later is loaded. Releases 1.1 and 1.2 are compared at the top's
       ports and the partitions' pins only, the shared hit inputs while
       ``ref_valid`` is high.
     - ``make trace-compare12``: 12 bench runs, 688,526 cycles, every pin
       alike. The sequential proofs do not close (runs/release12_compare.rst)
   * - G3
     - One gate over a unit stays open, since an error returns in 8 of 9
       cycles and two instants keep the instant pipeline busy.
     - minor
     - Gates by stage and by phase: 20 in each partition, 12 more at the
       top.
     - ``make gate-cycles12`` (every gate's open cycles against the
       specification); power check of lp-part-2 and lp-top-1
   * - G4
     - A second layout of both levels pushes CI past its aim.
     - minor
     - Release 1.2's flow runs beside release 1.0's line in CI, in its own
       build folder.
     - CI time in runs/release12.rst
   * - G5
     - A mutant that forces an enable on changes no output, and the
       sign-off counts it a survivor when its proof does not end in time.
     - minor
     - The sign-off's bench may not reach inside the design, so the gates'
       open cycles are held to the specification by an own bench around
       it (``tieq_gate_tb``), which fails on a forced-open gate.
     - ``make gate-cycles12-selftest`` (wait gate forced open); mutants
       checks of lp-part-2 and lp-top-1
   * - G6
     - A gate between the history's read register and the macros' read
       clock costs the read path its slack.
     - minor
     - One gate drives the four macros' read clocks and the read register,
       with nothing between.
     - slack and clocks checks of lp-part-2
   * - L1
     - G5's cover cannot act in the sign-off's mutants check.
     - minor
     - The gate bench is an own check, and the sign-off's mutants result
       is recorded as it is.
     - as G5
   * - L2
     - The partition's worst path now starts at the tap gates' registers.
     - minor
     - The planned tree balances every gate's registers against the
       ungated ones.
     - slack check of lp-part-2; ``make clock-tree12``
   * - L3
     - ``ref_valid``, ``hist_valid`` and ``prof_valid`` drive gate enables
       with no register before them, and a gate sits above its registers.
     - minor
     - The enable latch is timed to the input budget.
     - slack and clocks checks of lp-part-2; flat timing
   * - L4
     - The specification said the shared hit inputs keep the last hit's
       values, but they are unknown until the first hit.
     - minor
     - Worded as arbitrary until the first hit after power-up.
     - four-state reset benches (``make reset-x``), trace comparison
   * - P1
     - The top's tree builder set each partition's clock pin by the
       largest insertion of its timing view, which the planned tree puts
       0.25 ns after its registers' mean, and set ``u_part3`` 0.3 ns early:
       top registers launched up to 0.79 ns after a partition's mean.
     - high
     - A step after the top's tree delays each partition's clock pin until
       its mean register insertion, written beside the partition's views,
       meets the top registers' mean.
     - ``make flat-timing`` on release 1.2: FLAT-CLOCKS PASS in both modes
       at both corners, latest launch 0.29 ns
   * - P2
     - The first planned tree hung the gates' subtrees late (up to 1.57 ns)
       and hold repair added 1,905 buffers.
     - high
     - A strong buffer beside each gate, each gate hung at the level that
       balances its registers, memory clocks led 0.6 ns.
     - flow logs: 202 + 27 hold buffers after the tree and at global route;
       ``make clock-tree12``
   * - P3
     - The sign-off's rtl check found no partner for the tap accumulators,
       which the RTL reads under the taps' names.
     - medium
     - Listed as retimed in ``tieq_part_lp``, with the routed netlist
       proved equal to the RTL by the equivalence checker.
     - rtl check of lp-part-2; ``make equiv-routed12``
   * - P4
     - The top's global route overflowed in the register channel between
       the bank's upper macro rows (33 tracks at the end of the stage).
     - high
     - The bank is placed anew (Havel-TIEQ floorplan document, Release 1.2).
     - ``make top-overflow12`` (0 tracks); its selftest fails on release
       1.0's top

Release 2.0: the 1.4 GS/s grade
===============================

The plan of release 2.0 (``clk_smp`` at 5.714 ns, the memories' read
designs, a longer loop and load, the partition's tree planned for the
history's read lead) was reviewed before the specification was written,
cases H1 to H7. The project's changes to the plan were then reviewed by one
more reviewer before the release was built, cases V1 to V7.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - H1
     - A queued second hit with a two-cycle history read puts two errors on
       one return bus in one cycle.
     - serious
     - The history keeps a one-cycle read with a led macro clock, so every
       hit keeps one latency (the trial of H3 closed).
     - runs/trial_tree20.rst; the bench assertion of at most one return
       strobe a bus and one squarer input a cycle (``g14/checks.patch``)
   * - H2
     - Enables held for both cycles of a two-cycle bank read start a second
       access at the middle edge, which the multicycle path hides.
     - serious
     - Enables high in cycle R only, address and write data held for R and
       R+1, read register loaded at R+3 under its own gate.
     - bench assertions of the three conditions on every bank read
       (``g14/checks.patch``); the exception's written reason in
       ``constraints/tieq_top.sdc``
   * - H3
     - A tree of about 1.0 ns cannot lead the history macros by 0.65 ns.
     - minor
     - Tree planned with the read gate at the clock pin and the registers
       delayed; tried on release 1.2's placement first.
     - runs/trial_tree20.rst (lead 0.98 ns, read +0.19 ns at slow); slack
       and clocks checks of ``tieq_part_g14``
   * - H4
     - The bank's 142 failing endpoints look too few for 192 read bits.
     - minor
     - Not a fault (the old top tree led the bank macros); the two-cycle
       read makes it moot.
     - slack check of ``tieq_top_g14``: the multicycle covers the 192 read
       register endpoints
   * - H5
     - The power estimate for 175 MHz.
     - minor
     - Measured figures of release 1.2 scaled, and measured again on the
       2.0 layout.
     - power and IR checks of both 2.0 configurations; runs/power.rst
   * - H6
     - The read design must be fixed before the specification.
     - minor
     - The bank's two-cycle read fixed first, the history's one-cycle read
       after the trial, then the specification.
     - the specification's cycle tables, the model patch and the bench
   * - H7
     - CI does not fit 30 minutes with two full two-level layouts.
     - minor
     - The layouts of releases 1.0 (with its ECO) and 1.2 move to their
       release targets; their benches, synthesis and gate bench stay.
     - the recorded CI time
   * - V1
     - The top's side of the 3.5 ns partition input budget is broken on the
       profile bus: the bank's read register reaches the farthest
       partition's ``prof_data`` pins 4.18 ns after its mean, and 45 input
       pins exceed 3.5 ns. Flat timing closes only on slack that the
       partition does not use.
     - serious
     - Budgets derived again from the measured strip delays: 4.4 ns on the
       profile word, 3.8 ns on the other data inputs, 3.5 ns on the reset
       (specification, Release 2.0, Partition port budgets).
     - slack check of ``tieq_part_g14`` with the new budgets; flat timing
   * - V2
     - The bank-read assertions promised by the specification and the
       constraints were in no committed patch, and a missing patch was
       skipped silently by make.
     - minor
     - The patches are listed by name in ``flow/release20.mk``, so a
       missing one stops the build; each assertion is seen to fail once on
       a broken copy.
     - the assertion selftests (``g14/README.rst``)
   * - V3
     - The specification gave no open cycles for the new gates.
     - minor
     - Rows added (specification, Gates and their open cycles, release 2.0).
     - gate bench of release 2.0
   * - V4
     - Edge counts after an AHB reset assumed hclk at exactly twice the
       sample period.
     - minor
     - Restated for 5.714 ns (fifth or sixth clk_smp edge after edge A).
     - the bench's AHB reset runs
   * - V5
     - The read-lead arithmetic did not add up (0.35 ns, not 0.65 ns).
     - minor
     - Rewritten with the derate on the macro's output delay.
     - routed read slack of ``tieq_part_g14``
   * - V6
     - The interface's ADAPT_MASK row gave T+6 for the filter's taps.
     - minor
     - Release 2.0 row added: the copy changes at T+7.
     - the bench's mask checks
   * - V7
     - ``g14/README.rst`` had no row for the checks patch, and a comment
       said a copy gate opens only before a change of the taps.
     - minor
     - Row added, comment corrected.
     - none needed

The reviewer also checked and found sound: the multicycle path covers
exactly the 192 read register endpoints (setup +4.77 ns and hold +4.20 ns
at slow, +8.89 ns and +1.52 ns at fast, on the first layout); the bank's
enables, address hold and read register load; the cycle counts of the
specification, the interface description, the RTL, model and bench
patches; the LMS rounding as the adder's carry, bit for bit against the
specification's step formula over every product, MU_SHIFT 0 to 15 and
both 24-bit limits; the filter's split rounding; the tap copy against
steps, loads, resets and coefficient reads.
