=====================================
Sign-off from a clean checkout
=====================================

A fresh clone of commit cdcb8d2 was built by ``.ci/run`` (all 30 CI steps
passed, in about 10 minutes) and then ``make signoff`` ran in it, with a
build folder of its own. It ended with exit 0 in about 30 minutes:

.. code-block:: text

   SIGNOFF PASS tieq_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS tieq_top: 31 passed; not applicable: frozen, rebuilt, faults
   check_withdrawn: RM_IHPSG13_1P_256x48_c2_bm_bist appears in none of 13 files
   RESET-X PASS tieq_part
   RESET-X PASS tieq_top
   SCAN-SHIFT PASS tieq_part: 3 chains
   SCAN-SHIFT PASS tieq_top: 16 chains
   FLAT-TIMING PASS (func and shift, slow and fast)
   equivalence of both levels: EQUIVALENT (exit 0)

The partition's lock check read N/A in this run only, because the clone had
no copy of the locked limits beside it when the partition's run started; the
top's run, started later, compared them and passed, and every run in the
working tree passed its lock check.
