===================
Top-level mutants
===================

The mutant check of ``tieq_top`` runs the twelve bench runs of
``designs/tieq_top.json`` against each drawn mutant of the RTL. It draws 30
mutants over all modules and 20 more in the control logic, and a mutant is
caught when one run fails or hangs. The bars are 26 of 30 and 14 of 20.

The runs are the following. Each is one ``+test`` of ``tb/tieq_tb_tests.svh``.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - ``workload``
     - adaptation on tones, stores, loads, the loop and load figures
   * - ``registers``
     - reset values, register bits, error responses, bank words, requests that meet
   * - ``reset_smp``
     - ``rst_smp_n`` in mid-traffic, in every cycle of a transfer, during loads and stores
   * - ``reset_ahb``, and with ``+seed=2``
     - ``hresetn`` in mid-traffic, in every cycle of a transfer, with both resets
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
     - MSE windows, from 2^0 to 2^6 and at 2^14, and large errors

All twelve take 3.4 s of simulation in Verilator (the longest, ``monitor``,
0.9 s).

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

Mutant 101, ``rtl/tieq_profile_bank.sv:156``: the coefficient select is
loaded at every edge of the bank's clock instead of at ``start_coef``. It is
used once, at step 7 of a coefficient read, and it is loaded from
``hold_addr``, which the AHB side changes only while request and acknowledge
are both low. During a coefficient read the request stays high until the
acknowledge, which comes after step 11. Only ``hresetn`` can drop the request
earlier. Then the request is low for at least four sample cycles while the
read is active, ``req_fell`` is set, and the read's result is dropped. The
``reset_ahb`` sweep of a coefficient read covers that case and passes under
the mutant.

A fresh draw
============

``signoff run signoff/tieq_top.toml --only coverage,mutants --seed 2`` drew
50 other mutants. It caught 28 of 30 and 18 of 20, and left four survivors.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Judgement
   * - 16
     - ``rtl/tieq_reset_sync.sv:20``, ``rst_in_n`` stuck at 1 in the
       ``test_mode`` bypass
     - shows only with ``test_mode`` = 1, which no run drives, because the
       model covers the ``func`` mode alone
   * - 29
     - ``rtl/tieq_lms.sv:316``, ``ret_valid`` of ``u_part2`` loses its reset
     - equivalent, see below
   * - 90
     - ``rtl/tieq_lms.sv:177``, the sample epoch compare of ``u_part3``
       stuck true
     - equivalent, see below
   * - 109
     - ``rtl/tieq_ctrl.sv:132``, ``!active`` stuck true in ``request``
     - catchable, no test yet

Mutant 29 can only keep ``ret_valid`` high for one edge after the
partition's reset asserts. The top is in reset one edge earlier, so its return
register ignores that cycle, and ``error_valid`` and ``readout_valid`` are
already cleared.

Mutant 90 needs an entry whose window and sample halves carry different
epochs. Both halves take their epoch from the same stage of the history's
instant pipeline, and a hit only reads entries written whole after the latest
lock and load, so the halves never differ.

Mutant 109 lets the control take a new request while a bank or coefficient
read is still active. That only happens after ``hresetn`` ends a read early
and the next transfer arrives before the read is done. A REF_CFG write or a
PROF_CMD load taken that way runs twice, once early, and the early lock drop
or the second load should show in STATUS, HOLD_SKIPS and the outputs. The
transfer right after ``hresetn`` is not timed by the bench, so the model can
only apply it at its end, and such a test needs the model to bound that write's
cycle first.
