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
       its contents through a reset.
     - bench ``reset_smp`` (reset during a bank access and during a load,
       bank read back)
   * - R14
     - Two loads within REF_LATENCY restore the old epoch, so stale errors
       update the new taps.
     - high
     - Every load restarts the read side's arming delay.
     - bench ``loads`` (two loads within REF_LATENCY)
