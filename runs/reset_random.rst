===========================
Resets from a random start
===========================

The top starts with every register and every memory word drawn at random,
two-state, and then takes its resets at the least lengths that the
specification allows: ``rst_smp_n`` for 8 clk_smp cycles and ``hresetn`` for
2 hclk cycles. Each run is a run of the project testbench, with the reference
model checking every output cycle and every register read after the first
reset, so a state that a reset fails to clear shows as a mismatch. The
simulator draws the start state from its own seed, and the bench uses the
same number for its stimulus. ``make reset-random`` runs three cases for
seeds 1 to 4 and passes only when all twelve runs pass.

.. list-table::
   :header-rows: 1

   * - Case
     - Power-on
     - Bench run after it
   * - ``smp``
     - ``hresetn`` first, while the sample domain is still random, then
       ``rst_smp_n`` alone
     - ``reset_smp``: ``rst_smp_n`` alone in mid-traffic, in every cycle of a
       transfer, during loads and stores, and in test_mode
   * - ``ahb``
     - ``rst_smp_n`` first, while the AHB side is still random, then
       ``hresetn`` alone
     - ``reset_ahb``: ``hresetn`` alone in mid-traffic and in every cycle of
       a transfer, both resets, and the first transfer after ``hresetn``
   * - ``both``
     - both resets from the same moment
     - ``reset_both``: both resets at their least lengths, twelve times, in
       either order or overlapping, with a write in flight and another in
       the first cycle after

No transfer is taken while the logic behind it is in reset
==========================================================

In these runs the bench drives the bus during every reset. While ``hresetn``
is low it presents a write to CTRL or to the bank at every hclk edge, and
three cycles into every ``rst_smp_n`` it posts a CTRL write. A checker bound
into the testbench (``tests/reset_random/tieq_reset_check.sv``) then judges
the ports:

- At every hclk edge with ``hresetn`` low, ``hreadyout`` must be high and
  ``hresp`` low.
- A transfer other than an ID access whose address phase is taken while the
  sample domain is in reset must end with ERROR. The sample domain counts as
  in reset from the second clk_smp edge after ``rst_smp_n`` falls to the
  second after it rises, or while the pin is low with ``test_mode`` high.

The rule for the sample domain holds for any reset of the least length or
longer. The AHB side sees the reset within two hclk edges and ends a waiting
transfer with ERROR, long before the reset ends, and after its reset the
sample side ignores the request until it has seen it low. A run passes only
when the checker judged at least one transfer in each kind of reset, since an
empty check proves nothing. A write taken in reset would also change CTRL,
which the model then finds at the next read.

Results
=======

The runs were made on the frozen RTL, with the testbench, model and checker
of this record, by ``make reset-random`` (1 min 12 s on one core).

.. list-table::
   :header-rows: 1

   * - Case
     - Seeds passed
     - Transfers judged in a sample-domain reset
     - hclk edges in ``hresetn``, transfers presented
   * - ``smp``
     - 1, 2, 3, 4
     - 142 in each
     - 2, 2
   * - ``ahb``
     - 1, 2, 3, 4
     - 3, 2, 1, 1
     - 193, 108 to 110
   * - ``both``
     - 1, 2, 3, 4
     - 5, 6, 5, 4
     - 26, 15 to 17

The ``smp`` runs take about 12 s each and the others 1 to 2 s. Every run ended
with the bench's pass line and, for example for ``ahb`` with seed 1:

.. code-block:: text

   SUMMARY reset_ahb seed 1: 13266 output checks, 345 transfers, 9928 hits, 8432 updates, 0 errors
   BENCH PASS
   RESET-CHECK 3 transfers inside a sample-domain reset, 193 hclk edges in hresetn with 108 transfers presented, 0 violations
   RESET-CHECK PASS

Bad inputs
==========

``make reset-random-selftest`` makes three broken copies of the RTL under the
build folder and runs one case on each, which must fail:

.. list-table::
   :header-rows: 1

   * - Copy
     - Case
     - Result
   * - CTRL's MU_SHIFT keeps its value through ``rst_smp_n``
     - ``smp``, seed 1
     - fails: ``0x0004 read 0x00000a10, model 0x00000a80`` at the first
       read of CTRL after a reset
   * - the AHB side ignores the sample-domain reset, and the control is
       reset by ``hresetn`` instead, so the handshake runs on through
       ``rst_smp_n``
     - ``smp``, seed 1
     - fails in the checker: ``0x0004 taken with OKAY while the sample
       domain is in reset``
   * - the AHB slave has no reset
     - ``ahb``, seed 1
     - fails in the checker: ``hresetn low, but hreadyout 0 hresp 0``

In the second copy the bench itself found the leak only later, through STATUS
and counter reads, because a write taken with OKAY is applied by the model at
the end of an untimed transfer. The checker is what ties it to the reset.

Not run
=======

- Netlists. The runs are on the RTL with the kit's memory and clock-gate
  models, and the random start covers the memories' contents too.
- Resets shorter than the least lengths, which the specification does not
  allow.
- More seeds. Four give twelve runs, and each seed draws a new start state
  for the whole top.
- The power-on ``hresetn`` lasts exactly two hclk periods, but the pulses of
  ``reset_ahb`` and ``reset_both`` span two hclk edges, which is between one
  and two periods. Some of them are therefore shorter than the least length,
  which only brings the first transfer after them closer to the reset.
