===================
Top-level mutants
===================

The mutant check of ``tieq_top`` runs the twelve bench runs of
``designs/tieq_top.json`` against each drawn mutant of the RTL. It draws 30
mutants over all modules and 20 more in the control logic, and a mutant is
caught when one run fails or hangs. The bars are 26 of 30 and 14 of 20.

The runs are the following. Each is one ``+test`` of ``tb/tieq_tb_tests.svh``.
Sign-off allows twelve runs, so new groups go into the run whose subject
they share. The groups of this round can also be run alone, as
``+test=test_mode`` and ``+test=first_transfer``.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - ``workload``
     - adaptation on tones, stores, loads, the loop and load figures
   * - ``registers``
     - reset values, register bits, error responses, bank words, requests that
       meet, every address one bit away from a mapped one
   * - ``reset_smp``
     - ``rst_smp_n`` in mid-traffic, in every cycle of a transfer, during loads
       and stores, with test_mode high and in functional use
   * - ``reset_ahb``, and with ``+seed=2``
     - ``hresetn`` in mid-traffic, in every cycle of a transfer, with both
       resets, and the first transfer after a read that ``hresetn`` cut short
   * - ``relock``
     - relock at each frame position, lost and extra valids, REF_CFG writes
   * - ``latency``
     - REF_LATENCY at its clamps, a load after reset at the greatest
   * - ``loads``, and with ``+seed=3``
     - loads and stores at each frame position, loads within REF_LATENCY, holds
   * - ``phases``
     - every REF_PHASE
   * - ``rounding``
     - symmetric rounding, tap saturation, MU_SHIFT limits, full-range profiles,
       saturation at both limits
   * - ``monitor``
     - MSE windows, from 2^0 to 2^6 and at 2^14, large errors, and the first
       window after a reset

All twelve take about 4.6 s of simulation in Verilator (the longest,
``reset_smp`` and ``monitor``, about 1.1 s each).

First run
=========

The run on commit 256a214 (``signoff run signoff/tieq_top.toml --only
coverage,mutants``) met both bars with 26 of 30 and 18 of 20, and left six
survivors. Two of them had a real gap in the testbench behind them.

Mutant 26 (``rtl/tieq_lms.sv:262``) sends a negative overflow of a tap of
partition 2 to +max instead of -min. The bench only reached the limits by a
random walk from the identity filter, which left most taps far from them. The
new group "saturation at both limits" in ``rounding`` loads a profile whose
taps all lie within 2^18 of a limit, with random signs, and then adapts at
MU_SHIFT = 0 on random lanes and a random reference, so that steps of up to
2^21 push the taps over both limits on every phase. A second round swaps every
sign. The group before it loads two profiles of random full-range taps and
runs random lanes on them, with adaptation off and then on.

Mutant 107 (``rtl/tieq_mse_monitor.sv:118``) keeps bit 13 of the window count
of one phase from ever being written, so a window of 2^14 or 2^15 errors never
closes. It can only be seen with such a window, and no run had one that
closed. We also found that the MSE reads of ``monitor`` were not checked at
all: a CTRL write while hits flow leaves the model unsure whether an error
near the write counts in the new window, and with one error every nine cycles
every phase has one within five cycles of the write. The new groups start
each window with HOLD set, wait 20 cycles, and then clear the sums with HOLD
released, so that no error is near the write and every MSE read is checked.
Windows of 2^0 to 2^6 are read after two windows, and one window of 2^14
(147,456 cycles) is read after it closed. The watchdog of ``monitor`` is 4 ms
for it.

.. list-table::
   :header-rows: 1

   * - Draw
     - 256a214
     - With the new tests
   * - All modules, caught
     - 26 of 30
     - 27 of 30
   * - Control logic, caught
     - 18 of 20
     - 19 of 20
   * - Survivors
     - 7, 22, 26, 27, 101, 107
     - 7, 22, 27, 101

Mutants 26 and 107 are now caught by ``rounding`` and ``monitor``. The other
four survive every run, and we judge each of them equivalent.

Equivalent mutants
==================

Mutant 7, ``rtl/tieq_window.sv:25``: ``previous_tail[9]`` of ``u_part1``
stuck at 1. That is the sign bit of element 0, lane 5 of the previous vector
(sample 8n-3). The window register takes ``span[2 * partition + i]`` for i = 0
to TAPS, and ``partition`` loads the constant ``part_id`` = 1 at every edge,
so partition 1 selects ``span[2]`` and up and never reads element 0. Only in
the first cycle after power-up can ``partition`` still hold another value,
and then the taps and the history are not yet in use.

Mutant 22, ``rtl/tieq_ref_sched.sv:163``: ``write_slot`` loses its reset.
The slot is loaded with ``start_slot`` in the cycle of lock, and
``write_frame`` is cleared in the same cycle. Before lock ``write_slot`` only
steers ``hist_phase``, ``hist_addr`` and ``hist_tag``, and ``hist_valid`` is
low because it needs ``locked_next``. Those fields then only reach the
history's address and data registers, which no enable picks up. Reset always
clears ``locked``, and lock takes at least nine cycles, so no output changes.

Mutant 27, ``rtl/tieq_ref_sched.sv:190``: ``hist_valid`` without
``locked_next``. The history is written while unlocked too, at the addresses
of the free-running write counters. A hit is issued only when armed, from
REF_LATENCY + 1 cycles after the first cycle of lock, so it reads the entry of
a vector from after lock. Both halves of that entry are written after lock and
before the read, as in normal operation, and both pipelines keep their order,
so a stale write from before lock always lands before the fresh write to the
same half. A read therefore never sees an entry written while unlocked.

Mutant 101, ``rtl/tieq_profile_bank.sv:157`` (156 before the freeze): the
coefficient select is
loaded at every edge of the bank's clock instead of at ``start_coef``. It is
used once, at step 7 of a coefficient read, and it is loaded from
``hold_addr``, which the AHB side changes only while request and acknowledge
are both low. During a coefficient read the request stays high until the
acknowledge, which comes after step 11. Only ``hresetn`` can drop the request
earlier. Then the request is low for at least four sample cycles while the
read is active, ``req_fell`` is set, and the read's result is dropped. The
first transfer after that reset can load ``hold_addr`` before step 7, but the
readout it then steers is dropped just the same. The ``reset_ahb`` sweep of a
coefficient read and its group on the first transfer after ``hresetn`` cover
both cases and pass under the mutant.

A fresh draw
============

``signoff run signoff/tieq_top.toml --only coverage,mutants --seed 2`` drew
50 other mutants, on the RTL before the scan-test reset change (commit
3b4db18). It caught 28 of 30 and 18 of 20, and left four survivors.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Judgement
   * - 16
     - ``rtl/tieq_reset_sync.sv:20``, ``rst_in_n`` stuck at 1 in the
       ``test_mode`` bypass
     - caught now by ``reset_smp``, see below
   * - 29
     - ``rtl/tieq_lms.sv:316``, ``ret_valid`` of ``u_part2`` loses its reset
     - equivalent, see below
   * - 90
     - ``rtl/tieq_lms.sv:177``, the sample epoch compare of ``u_part3``
       stuck true
     - equivalent, see below
   * - 109
     - ``rtl/tieq_ctrl.sv:132``, ``!active`` stuck true in ``request``
     - caught now by ``reset_ahb``, see below

Mutant 29 can only keep ``ret_valid`` high for one edge after the
partition's reset asserts. The top is in reset one edge earlier, so its return
register ignores that cycle, and ``error_valid`` and ``readout_valid`` are
already cleared.

Mutant 90 needs an entry whose window and sample halves carry different
epochs. Both halves take their epoch from the same stage of the history's
instant pipeline, and a hit only reads entries written whole after the latest
lock and load, so the halves never differ.

Mutant 16 showed only with ``test_mode`` high, which no run drove, and
mutant 109 only in a transfer that the bench did not time. Both are answered
in the next section.

Resets and the first transfer after hresetn
===========================================

Mutant 16 of the seed-2 draw keeps ``rst_in_n`` at 1 in the test_mode bypass
of the reset synchronizer, so that in scan test ``rst_smp_n`` never resets
the sample domain. The specification now says what the bypass does, in
its section on the sample-domain reset, and the model follows the pin
directly while test_mode is high. ``reset_smp`` ends with six resets, alternately with test_mode high and
in functional use. Each changes the pin late in a cycle and samples
``out_valid`` just before the next edge, in the next cycle and in the one
after. With test_mode high it must be low at once, and in functional use it
must stay high until edge e2. A CTRL write posted during each reset must end
with ERROR, and CTRL, REF_CFG, three taps and STATUS are read afterwards.

Mutant 109 of that draw drops ``!active`` from ``request``, so that the
control takes a new request while a bank or coefficient read that it took is
still running. A new request can only meet a running read when ``hresetn``
has ended that transfer and the next one has already crossed. The
specification now bounds the first transfer after ``hresetn`` (AHB reset): a
register access waits until cycle T0+13 after a coefficient read taken in
cycle T0, and until T0+4 after a bank read. The model applies that, and the
bench now times the first transfer after ``hresetn`` whenever no acknowledge
from before the reset can still be high, that is when the transfer that the
reset cut short was a read that ends after the sample side sees the request
fall, or when there was none.

Working through the cases showed less than we had expected. A bank read ends
in cycle T0+2, before any transfer after a reset of two hclk cycles can be
taken (T0+9 at the earliest). A PROF_CMD load cannot be taken early, because
the coefficient read keeps the sequencer busy until T0+15. A CTRL write taken
early changes nothing that shows, because the read holds every hit from T0
to T0+15. What does show is an early REF_CFG write. It drops lock up to four
cycles early, and the hits in the hold after that no longer count in
HOLD_SKIPS. The new group at the end of ``reset_ahb`` cuts 20 coefficient
reads short at each of the cycles T0 to T0+9, and 4 bank reads at T0, each
at two points in the cycle. The first transfer after each reset writes CTRL
or, in four cases, REF_CFG, and STATUS and the counters are read afterwards.
In 7 of the 24 cases the write waits for the read, by one to three cycles,
and all four REF_CFG writes are among them. The run checks the bound of the
specification on each case. The latest was taken at the eighth clk_smp edge
after edge A, within the bound of nine, and the run prints it as ``FIGURE
first_transfer_after_hresetn_cycles 8``. Both ``reset_ahb`` runs give the
same figures.

Both mutants were put into copies of the RTL under the build folder, one
change each, and the bench was built against each copy in Verilator:

.. list-table::
   :header-rows: 1

   * - Copy
     - Run
     - Result
   * - ``rtl/tieq_reset_sync.sv:20``, ``test_mode ? 1'b1 : stage2``
     - ``reset_smp``
     - fails, first with ``test_mode: out_valid still high after rst_smp_n
       fell``, then ``out_valid 1, model 0``
   * - ``rtl/tieq_ctrl.sv:132``, ``!active`` taken out of ``request``
     - ``reset_ahb``, and with ``+seed=2``
     - both fail with 12 errors, each a HOLD_SKIPS read two to four counts
       low, for example ``0x0014 read 0x0000013f, model 0x00000141``

Draws on the frozen RTL
=======================

The three draws were run again on the frozen RTL (103502c) with the
testbench and model of this round, each with ``-j 4``:
``signoff run signoff/tieq_top.toml --only bench,coverage,mutants``, and
``--only coverage,mutants`` with ``--seed 2`` and with ``--seed 3``. The
bench and coverage passed in each (lines 99.7%, branches 99.2%).

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules, caught
     - Control logic, caught
     - Survivors
   * - fixed
     - 27 of 30
     - 19 of 20
     - 7, 22, 27, 101, all judged equivalent above
   * - seed 2
     - 29 of 30
     - 19 of 20
     - 29, 90, judged equivalent above
   * - seed 3, first run
     - 27 of 30
     - 17 of 20
     - 7, 23, 31, 98, 103, 108
   * - seed 3, with the new groups
     - 29 of 30
     - 17 of 20
     - 23, 98, 103, 108

The seed-2 draw on the frozen RTL is not the one above, since the RTL changed
in between. Mutant 16 is the same and is caught by ``reset_smp``. The
``tieq_ctrl.sv:132`` mutant is no longer drawn, and number 109 is now a
mutant of ``tieq_lms.sv`` that ``phases`` catches, so the copy above is what
shows the old 109 caught. Mutants 29 and 90 are the same as before, with the
same judgement.

The first seed-3 run was made before the last two groups were added. Two of
its survivors had a gap in the bench behind them:

- Mutant 7 (``rtl/tieq_ahb_slave.sv:78``) holds ``haddr[9]`` at 0 in the
  decode of the coefficient window, so 0x1200 to 0x12FF read a coefficient
  instead of ending with ERROR. The error responses had 0x1100 and 0x1FFC
  but no address with bit 9 alone. The new group "address decode" of
  ``registers`` reads every address one bit away from ID, CTRL, an MSE, a
  coefficient and a bank word, 60 in all, against the model's decode.
- Mutant 31 (``rtl/tieq_mse_monitor.sv:99``) takes the reset off the window
  counts of the error monitor. Every run wrote CTRL after a reset, which
  clears the counts as well, and so hid it. The new group "monitor after a
  reset" fills part of a window, resets the sample domain, and then writes no
  register at all: the reference matches REF_CFG's reset value, and CTRL's
  gives windows of 2^10 errors. The MSE of each phase is read after the first
  window, and under the mutant that window closes about 400 errors early.

Copies of the RTL with each of these two changes fail ``registers``
(``0x1224  read: OKAY where ERROR is due``) and ``monitor`` (``0x0040 read
0x00009502, model 0x0000f424``, a window closed after about 625 errors
instead of 1024).

The other four survive every run, and we judge them equivalent.

Mutants 23 and 103, ``rtl/tieq_lms.sv:177``: the window tag compare of
``u_part0`` and of ``u_part1`` stuck true. They are the tag form of mutant
90. Both halves of an entry are written for the same instant with the same
tag, a hit only reads entries written whole after the latest lock and load,
and the REF_LATENCY clamp keeps every read ahead of the next window write to
that address. So the window tag differs from the expected one only when the
sample tag does too, and the sample compare still skips the hit.

Mutant 98, ``rtl/tieq_history.sv:94``: ``sample_write_enable`` of
``u_part2`` loses its reset. If it was high when the partition's reset
asserted, it stays high through the reset, and macro 3 is written at
whatever address the instant pipeline holds. After the release it follows
``instant_valid``, which the reset did clear, so such writes happen only in
reset. Lock takes at least nine cycles after the release, and a hit only
reads entries of instants from after lock, whose two halves are written
again before the read.

Mutant 108, ``rtl/tieq_ctrl.sv:291``: any register write clears
MISMATCH_SKIPS, not only a write to it. The counter is 0 in every run: the
twelve runs read it 112 times, and every value was 0. By the argument for
mutants 23, 90 and 103 no issued hit can mismatch while REF_LATENCY is within
its clamp, so there is never a count to clear.

The partition's draw
====================

The partition's configuration runs the same twelve runs, with the partition
tested where it stands in the top, and draws its mutants in the partition's
modules only, so neither mutant 16 nor 109 can be drawn there. ``signoff run
signoff/tieq_part.toml --only bench,coverage,mutants`` on the frozen RTL with
this round's testbench caught 30 of 30 and 18 of 20. Its two survivors lose a
reset in the LMS engine, and we judge both equivalent:

- Mutant 109, ``rtl/tieq_lms.sv:316``: ``ret_valid`` is never reset. This is
  mutant 29 of the top's seed-2 draw, with the same argument.
- Mutant 108, ``rtl/tieq_lms.sv:182``: ``error_valid`` is never reset. It can
  stay high only until the first engine clock edge in reset, since it keeps
  the engine's clock gate open and ``entry_valid`` is already cleared. The
  two registers that it feeds, the return register and ``product_update``,
  are held in reset meanwhile.

Not checked
===========

The tag and epoch compare of the LMS engine and the MISMATCH_SKIPS counter
are a second guard behind the arming delay and the REF_LATENCY clamp, and no
stimulus at the ports reaches them: a mismatch needs an entry written apart
from those rules. So no run shows that a mismatching hit is skipped and
counted, and the mutants that weaken this guard (90, 23, 103 and 108 of the
draws above) survive. A test of it would have to write the history from
outside the ports, which the testbench does not do. Coverage agrees: the
skip arm of the return kind (``rtl/tieq_lms.sv:325``) is one of the two
branches that no run reaches.

Release 1.1
===========

Release 1.1 adds ADAPT_MASK (see the specification, Held phases) and the
bench run ``adapt_mask``. Sign-off still allows twelve runs, so in the ECO's
design file ``phases`` no longer runs alone: ``latency`` runs it after its own
groups. Both runs work on REF_CFG, and each of the eight REF_PHASE groups
makes the same 27 checks inside ``latency`` as it did alone. ``+test=phases``
still runs the group by itself. Release 1.0's design file keeps its twelve
runs.

The checks ran on the patched sources that ``make eco-src`` writes under
``build/eco/src``, with the ECO's configuration:
``signoff run signoff/tieq_top_eco.toml --only bench,coverage,mutants -j 4``,
and ``--only coverage,mutants`` with ``--seed 2`` and with ``--seed 3``. The
bench passed all twelve runs (16 of 16 items), and coverage reached 99.7% of lines
(716 of 718) and 99.2% of branches (258 of 260). The two points not reached
are those of release 1.0 (``tieq_ref_sched.sv:91`` and the skip arm at
``tieq_lms.sv:325``), so every line and branch of the change is covered.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules, caught
     - Control logic, caught
     - Survivors
   * - fixed
     - 27 of 30
     - 19 of 20
     - 7, 22, 27, 101
   * - seed 2
     - 29 of 30
     - 19 of 20
     - 30, 90
   * - seed 3
     - 28 of 30
     - 17 of 20
     - 16, 23, 99, 104, 109

The fixed draw is release 1.0's to the mutant, because the draw follows each
expression's own text and none of the new lines was drawn. Its four
survivors are the ones judged equivalent above, and each argument still
holds: the change touches none of the window, the scheduler, the history or
the bank's coefficient read, and an ADAPT_MASK access loads ``hold_addr``
under the same handshake rules as any register access. In the seed-2 draw,
mutant 30 is the lost reset of ``ret_valid`` in ``u_part2`` (mutant 29 of
release 1.0's seed-2 draw) and mutant 90 is the epoch compare of
``u_part3``, both with the arguments above.

The seed-3 draw is close to release 1.0's. Mutants 23 and 104 are the
window tag compare of ``u_part0`` and ``u_part1`` stuck true (23 and 103
there), 99 is the lost reset of ``sample_write_enable`` in ``u_part2`` (98
there), and 109 clears MISMATCH_SKIPS on any register write (108 there). All
four keep the judgements above. MISMATCH_SKIPS still reads 0 in every run:
the twelve runs read it 114 times, ``adapt_mask`` twice. Mutant 16 holds the engine clock gate of
``u_part0``'s LMS open. The same change in ``u_part1`` was proved equivalent
in the fixed draw (mutant 12), and the proof of this one did not finish in
its time while other jobs loaded the machine. We judge it equivalent: the
gate's enable is the OR of every stage flag of the engine and of
``hit_valid`` and ``load_valid``, so in a cycle that it would gate the flags
load the zeros they already hold. Every data register of a stage is loaded
together with its flag and read only while that flag is set, so the values
it takes while idle are never used. Three mutants of this draw (11, 14, 110) hang
a run and count as caught.

Each of the two seeded draws put one mutant into the new logic, and both are
caught. In the seed-2 draw, number 18 sticks the mask's write decode true
(``tieq_ctrl.sv:241``), so that every register write also writes
ADAPT_MASK, and ``relock`` fails because the mask then holds phases whose
taps the model steps. In the seed-3 draw, number 91 inverts
``take_register`` in the mask's write enable, and ``adapt_mask`` fails. The
five faulty copies of the patched RTL in the ECO record each still fail
``adapt_mask`` with the final testbench.

No survivor needed a new test. The partition's draw was not run again for
release 1.1, since the partition is unchanged and its own configuration runs
release 1.0's bench. In a second run of the fixed draw, mutant 12 was set
aside by the sign-off's rule instead of proved, with the same figures.

Whether the sign-off proves a mutant equivalent within its time depends on
the machine's load. The release 1.1 run counted 26 of 30 caught with two
more proved equivalent, and a later ``make release11`` on a clean checkout of
37a63d3 (42 minutes) counted 27 of 30 with three proved equivalent, all
other figures equal. The gated engine's mutants above (12 and 16) are of the
kind whose proof ends in one run and not in the next, so the fixed draw of
the top reads 26 or 27 of 30 by the load alone, both over the bar.

Release 1.2
===========

Release 1.2's draws ran on its gated sources in the sign-off runs of
``tieq_part_lp`` and ``tieq_top_lp`` (lp-part-2 and lp-top-1, and again in
``make release12`` on commit 7e8deeb with the same counts): partition 30 of
30 and 19 of 20, top 27 of 30 (two more proved equivalent) and 18 of 20.
Every survivor, with its test or its argument, is in runs/release12.rst
(sections Partition and Top): the partition's 92, the top's 6, 24 and 29 of
all modules, and 91 and 103 of the control draw.
