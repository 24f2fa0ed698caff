========================
Havel-TIEQ specification
========================

Havel-TIEQ removes the bandwidth mismatch between the eight sub-ADCs of a
1.2 GS/s time-interleaved converter. Each cycle of the 150 MHz sample clock
brings one vector of eight 10-bit samples, and the block returns eight
corrected 12-bit samples. Every phase has its own FIR filter, and an LMS loop
adapts its taps against a slow 12-bit reference converter that samples the
same input once every nine samples.

The block is built on IHP SG13G2 with the kit's standard cells and SRAMs. A
top level (``tieq_top``) holds four copies of one hardened partition
(``tieq_part``, instances ``u_part0`` to ``u_part3``). Partition q owns phases
2q and 2q+1. The ports and registers are given in the Havel-TIEQ interface
description. This document covers the operation, the cycle timing, the
floorplan and the clocking.

The RTL is frozen at commit 103502c, and the outline with it: the top's die
is 5802.72 um by 1160.46 um and the partition's 1136.64 um by 892.08 um.

Parameters and names
====================

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``TAPS``, taps per phase
     - 8 (accepted range 4 to 8)
   * - Sample clock ``clk_smp``
     - 150 MHz (6.666 ns), the converter clock divided by eight
   * - AHB clock ``hclk``
     - 75 MHz (13.333 ns), asynchronous to ``clk_smp``
   * - Modes
     - ``func``; ``shift`` with both clocks at 25 MHz (40 ns);
       ``scan_en``, ``test_mode``, ``rst_smp_n`` and ``hresetn`` are held at
       1 for the whole of shift
   * - Resets
     - ``rst_smp_n`` (sample domain), ``hresetn`` (AHB domain), both active low
   * - History memory
     - four ``RM_IHPSG13_2P_256x32_c2_bm_bist`` in each partition (16 in all)
   * - Profile bank memory
     - six ``RM_IHPSG13_1P_256x32_c2_bm_bist`` at the top

The kit's single-port 256x48 is withdrawn and is used nowhere. The macro list
of the build is made from the installed kit by ``scripts/macro_list.py``, which
leaves that shape out, and ``scripts/check_withdrawn.py`` fails the build if it
appears in a netlist, a macro list or a GDS.

Size
----

The block was planned at about 134,000 standard cells as placed, about
29,000 in each partition and 18,000 at the top, with 22 SRAMs, and ``TAPS``
was to be set within 4 to 8 to come nearest that total. At ``TAPS`` = 8, the
largest accepted value, the design has 94,117 standard cells after synthesis
(21,689 in a partition and 7,361 at the top), 105,384 as placed and 116,153
as routed, counting no tap, tie or fill cells, with the 22 SRAMs as planned.
That is 79% of the planned size as placed, so ``TAPS`` stays at 8. The
counts by kind are in the run record "Cell counts, placed and routed"
(``make cell-counts`` on the release build).

Number formats
==============

Samples and taps are two's complement. A lane sample ``x`` has 10 bits. A tap
``h`` has 12 bits with 10 fractional bits, so 1.0 is 1024 and the range is
-2.0 to +1.999. Each tap is the upper 12 bits (23 to 12) of a 24-bit
accumulator, wired to the multipliers with no copy between them. The corrected
sample ``y`` and the reference sample ``r`` have 12 bits and the same scale:
a sub-ADC code ``x`` corresponds to the reference code ``4x``.

Operation
=========

Sample s of the stream is lane s mod 8 of vector s div 8. Lane i of
``lane_data`` carries bits 10i+9 to 10i, and phase i of ``out_data`` bits
12i+11 to 12i.

Correction
----------

Let ``lo = (TAPS-1) div 2`` (3 for TAPS = 8). The filter of phase p, for the
sample s = 8n + p of vector n, is

.. code-block:: text

   sum = x[s-lo]*h[p][0] + x[s-lo+1]*h[p][1] + ... + x[s-lo+TAPS-1]*h[p][TAPS-1]
   y   = saturate12((sum + 128) >>> 8)

where ``>>>`` is an arithmetic shift and ``saturate12`` limits to -2048 and
2047. For TAPS = 8 the window spans samples s-3 to s+4, so phase 7 needs the
next vector and phase 0 the previous one. The two phases of partition q use
the TAPS+1 samples 8n+2q-lo to 8n+2q+1-lo+TAPS-1, which the window unit picks
by ``part_id`` from the previous, present and next vector.

After reset every accumulator of tap ``lo`` holds 0x400000 (tap 1.0) and every
other accumulator 0, so ``out_data`` carries ``4x`` for each lane until the
taps change.

Reference instants
------------------

The reference converter samples every ninth sample. Because 9 = 8 + 1, the
instants step one lane per vector, and a frame of nine vectors holds eight
instants, one on each lane, and one vector without an instant. We number the
vectors of a frame by their slot 0 to 8. The instant of slot v (v < 8) is on
lane v, and slot 8 is empty.

The reference sample of the instant in vector n, on lane l, is presented with
``ref_valid`` in cycle

.. code-block:: text

   n + REF_LATENCY + (1 if REF_PHASE != 0 and l >= REF_PHASE else 0)

where the cycle of vector n is the one in which ``lane_data`` carries it.
REF_LATENCY and REF_PHASE are fields of the register REF_CFG. REF_PHASE is the
lane of the first reference sample after the gap in ``ref_valid``. It covers a
reference converter whose conversion delay is not a whole number of vectors: a
delay of 8N+d samples (d = 0 to 7) gives REF_LATENCY = N and
REF_PHASE = (8-d) mod 8. For example d = 3 puts the gap between lanes 4 and 5,
and REF_PHASE = 5.

So ``ref_valid`` is low in exactly one cycle of nine. We call that cycle the
gap. With REF_PHASE = 0 the gap comes after lane 7, otherwise after lane
REF_PHASE-1.

Lock
----

The scheduler keeps a slot counter (mod 9) on the reference side, and locks it
to the gap. It needs no offset register and locks again after any reset.

- While unlocked, each cycle with ``ref_valid`` low is a gap candidate. Lock
  is declared in the cycle after a gap that follows the previous gap by
  exactly nine cycles, with ``ref_valid`` high in all eight cycles between.
- While locked, ``ref_valid`` high in the gap's slot, or low in any other
  slot, drops lock from the next cycle. The first sets STATUS.GAP_ERR, the
  second STATUS.MISS_ERR, and both count in LOCK_LOSS.
- A write to REF_CFG restarts the detector in the cycle in which it takes
  effect, and that cycle is not a gap candidate. If the block was locked,
  the write drops lock, sets STATUS.CFG_RELOCK and counts in LOCK_LOSS.
- After lock is dropped the detector starts afresh: the cycle that dropped it
  is not a gap candidate.

On lock, the write side starts. With the gap in cycle g, the vector in cycle
g+1 (the first cycle of lock) is in slot (REF_PHASE + REF_LATENCY + b) mod 9
of frame 0, where b is 1 for a nonzero REF_PHASE and 0 otherwise, and the
write side's slot and frame counters (mod 9 and mod 2048) run on from there.
The write side stores an instant for every vector from cycle g+1 on, while
lock holds. The epoch of an entry is the one in force in the vector's cycle.

History
-------

Each partition holds its instants in four two-port macros, used as one
256 x 128 memory. The entry address is 2 x (frame mod 128) + phase bit, and
the upper four bits of the frame counter are the entry's tag. Port A writes
the instant's window (TAPS samples of 10 bits, the samples s-lo to
s-lo+TAPS-1 that its filter used) with the tag and epoch into macros 0 to 2
when the window is formed, and the instant's corrected sample with the same
tag and epoch into macro 3 when the filter delivers it, at the same address.
Port B reads the whole entry on a hit.

Reference hits
--------------

The read side of the scheduler runs its frame counter REF_LATENCY cycles
behind the write side (REF_LATENCY+1 for lanes at or above a nonzero
REF_PHASE), so that each hit finds its instant's partition, phase, address and
tag without a search. A hit is a cycle with ``ref_valid`` high outside the
gap.

The read side is armed from the later of two cycles: REF_LATENCY + 1 cycles
after the first cycle of lock, and L + 1 cycles after the first cycle after
the hold of the latest profile load, where L is the REF_LATENCY in force in
the last cycle of that hold. A hit is issued to its partition when, in the
cycle it is captured, the scheduler is locked and armed and no hold is in
force. While locked, armed and held, a hit is not issued and counts in
HOLD_SKIPS. Before lock and arming, hits are neither issued nor counted.

The arming delay after each load means that no hit can pair with an instant
that was filtered before the latest load, however many loads follow each other
within REF_LATENCY. The epoch bit and the tag still guard each entry: a hit
whose stored tag or epoch (in either half of the entry) differs from what the
read side expects is skipped, does not change a tap and counts in
MISMATCH_SKIPS. The epoch flips at the end of every load.

REF_LATENCY range
-----------------

A read must follow both writes of its entry and come before the entry is
written again. Counted from the cycle n of the instant's vector (see the cycle
tables below), port A writes the window at edge n+5 and the corrected sample
at edge n+9. A hit captured in cycle c samples port B's address at edge c+3.
The earliest hit comes at c = n + REF_LATENCY, so REF_LATENCY >= 7. The same
address is written again by the vector 128 frames (1152 vectors) later, at edge
n+1157, and the latest hit comes at c = n + REF_LATENCY + 1, so
REF_LATENCY <= 1152. The register keeps one cycle of margin at the bottom
and two at the top: a write to REF_LATENCY is clamped to 8 to 1150, and the
register reads back the clamped value.

LMS
---

On an issued hit the partition forms e = r - y from the reference sample and
the stored corrected sample (13 bits), multiplies e by each stored window
sample x[k] (23 bits), and steps the accumulator of tap k of the hit's phase
by

.. code-block:: text

   step = sign(e*x[k]) * ((|e*x[k]| + half) >> MU_SHIFT),   half = 2^(MU_SHIFT-1), or 0 when MU_SHIFT = 0

saturating at the 24-bit limits. The rounding is symmetric about zero, so a
zero-mean product gives a zero-mean step: with MU_SHIFT = 8 and products of
+1 and -1, every step is 0, and the taps stay where they are on a quiet input.
A plain arithmetic shift would turn -1 into -1 and +1 into 0 and drive the
taps to their negative limits.

The accumulators only change while CTRL.ADAPT_EN is 1. With ADAPT_EN = 0 hits
are still issued, and their errors still reach the error monitor. A hit uses
the ADAPT_EN and MU_SHIFT values of CTRL that are in force in the cycle after
it is captured, which the partition samples together with the hit.

Held phases
-----------

Release 1.1 adds ADAPT_MASK, so that firmware can hold the taps of chosen
phases while the others go on adapting. Bit p holds phase p. A held phase's
hits are still issued, its partition still forms the error and returns it to
the error monitor, so MSE[p] keeps updating, but its taps are not stepped.

The top gives each partition its own ``cfg_adapt_en`` net and drives it in
the cycle of each hit with CTRL.ADAPT_EN AND NOT the mask bit of the hit's
phase. Partition q owns phases 2q and 2q+1, so its net selects bit 2q or
2q+1 with the hit's phase bit. The partition samples that net together with
the hit, as it sampled ADAPT_EN in release 1.0, so the partition is
unchanged. Outside a hit cycle the net carries no meaning.

Each new net starts in the hub at a two-way select by the scheduler's phase
register between two enables (ADAPT_EN and not mask bit 2q, ADAPT_EN and not
mask bit 2q+1), which are formed from registers ahead of the select. So the
net has one gate more than the phase itself, which leaves a register and
crosses the same distance to the partition. The select costs about 0.3 ns
(est., slow corner) of the partition's 3.5 ns input budget (see the partition
port budgets below). From the hub's far side to partition 0 the wire is about
2.9 mm, about 2.1 ns by the budget's own figure, so the path uses about
3.4 ns of the 3.5 ns only if the select sits at the far side of the hub and
the launch comes 0.4 ns late. The ECO places each select at the mean of the
pins it joins, which for partition 0 is in the north band at x 1625 um, so
the long wire is shared between the select's inputs and its output. On the
routed layout of run eco-8 the four paths meet the slow corner with 0.745,
1.453, 1.040 and 1.448 ns to spare (partitions 0 to 3, the project's
extraction). The mask registers, ADAPT_EN
and the phase register are all launch registers under the partition's
clock bound.

The rules follow from that one sampling point:

* A hit captured in cycle c uses the mask in force in cycle c+1, exactly as it
  uses ADAPT_EN. A write to ADAPT_MASK takes effect in cycle T (the interface
  description defines T), so hits captured in cycle T-1 or later follow the
  new mask, and hits captured earlier finish with the old one. The last
  accumulator write of those earlier hits is at edge T+6, and a coefficient read, which waits eight
  cycles after its hold begins, always sees every such update.
* A phase steps only while ADAPT_EN is 1 and its mask bit is 0. ADAPT_EN = 0
  holds every phase whatever the mask, and a CTRL write leaves the mask as
  it is.
* CTRL.HOLD, a load, a store and a coefficient read skip hits as before, so
  the mask has nothing to act on while they are in force. A load writes the
  accumulators of held phases like any other, so a held phase takes the
  loaded taps and keeps them. Stores and coefficient reads return the held
  taps as they stand.
* A write to ADAPT_MASK is a register write: it is taken at once, also while
  a load or store runs (their PROF_CMD write has been acknowledged), and it
  does not clear the error monitor's running sums (only a CTRL write does).
  A coefficient read holds the bus until its value returns, so no register
  access meets one, except a request made after an AHB reset, which waits
  until the read ends (see AHB reset). Bits 31 to 8 of a write are ignored,
  and a byte or halfword transfer ends with ERROR like any other.
* A held phase keeps its taps, which can be seen only through COEF reads and
  through ``out_data``. When a phase is released by a write taken in cycle
  T, its first step comes from a hit captured in cycle T-1 or later, and
  ``out_data`` shows it from cycle T+12 at the earliest.
* The sample-domain reset clears ADAPT_MASK to 0, together with the taps,
  which return to the identity filter, so every phase adapts again once
  ADAPT_EN is set. A write taken just before the reset pin falls may end with
  OKAY or ERROR, and the mask reads 0 after the reset either way. A write
  while the sample domain is in reset ends with ERROR and changes nothing.
  The AHB reset leaves ADAPT_MASK as it is.

With ADAPT_MASK at 0 the block behaves in ``func`` as release 1.0 did, at
every output and partition pin in every cycle, except that ID reads version
2 and the address 0x0020 is now served instead of answered with ERROR. In
``shift`` it does not: the eight mask registers are scan flops in the
top's chains, which are eight flops longer than in release 1.0 (see Scan).

A partition takes at most one update a cycle, and its two phases never update
in the same cycle. The next update of a phase comes nine cycles after the
previous one, so the read-modify-write of the accumulators needs no bypass.

Profile bank
------------

The profile bank holds 32 temperature bins by eight phases. A word holds the
TAPS accumulators of one phase, tap k in bits 24k+23 to 24k (192 bits, the
bits above 24 x TAPS are written as 0 and ignored), at address bin x 8 +
phase. Six single-port 256x32 macros hold it, macro m holding bits 32m+31 to
32m of every word. Over AHB each 32-bit slice is one word of the address map,
written and read alone.

The sequencer runs one operation at a time: a profile load, a profile store, a
coefficient read, or a bank word access from AHB. A load, a store and a
coefficient read first hold adaptation and wait eight cycles, so that every
update in flight has been written. Counted from the cycle T in which the
operation is taken (T is defined in the interface description):

.. list-table::
   :header-rows: 1

   * - Operation
     - Hold in force
     - Steps
   * - Load of bin b
     - cycles T to T+19
     - bank read requests for phases 0 to 7 in cycles T+8 to T+15; phase k's
       accumulators written at edge T+12+k; epoch flips and read side is
       rearmed at edge T+20
   * - Store to bin b
     - cycles T to T+15+8 x TAPS
     - one coefficient readout a cycle, phase by phase and tap by tap, from
       cycle T+8; phase k's word written at edge T+20+8k
   * - Coefficient read
     - cycles T to T+15
     - one readout in cycle T+8
   * - Bank word read or write
     - none
     - one macro access

Hits captured while the hold is in force are skipped and counted. The hold of
a load ends with the last accumulator write, and the arming delay then keeps
the read side off until every hit pairs with an instant filtered with the new
taps. A store and a coefficient read change no tap, so they do not rearm.

Error monitor
-------------

Each issued hit that is not skipped returns its error e with its phase to the
top. One squarer serves all phases, since at most one hit arrives a cycle. For
each phase the monitor sums e x e over 2^W errors (W = CTRL.MSE_WLOG2), then
latches the sum divided by 2^W (truncated, 24 bits) into MSE[phase] and starts
the next window. A write to CTRL taken in cycle T (interface description,
Handshake) clears the running sums and counts, and the MSE registers keep
their values. An error that reaches the top's return register (cycle c+7) in
or after cycle T counts in the new windows, one that reaches it in T-5 or
earlier counts in the old windows, and those of T-4 to T-1 count in neither.
MSE[p] holds a window's mean from cycle c+11, where c+7 is the cycle in which
the window's last error reaches the top's return register.

Cycle timing
============

Cycle numbers count clk_smp edges. "Edge k" is the rising edge that starts
cycle k, so a register loaded at edge k holds its value in cycle k. Vector n
is sampled at the pins at edge n.

Lane to output
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Where
     - Step
   * - n
     - top, north pins
     - lane capture register
   * - n+1
     - partition input
     - input register
   * - n+2
     - partition
     - vector delay: vectors n-1, n and n+1 are present
   * - n+3
     - window
     - window register; the filter reads the taps present in this cycle
   * - n+4
     - fir
     - products
   * - n+5
     - fir
     - adder tree, first stage
   * - n+6
     - fir
     - adder tree, second stage
   * - n+7
     - fir
     - rounding and saturation, partition output register
   * - n+8
     - top, south pins
     - output register: ``out_data`` holds vector n in cycle n+8

The lane-to-output latency is 8 cycles. The history writes of the instant in
vector n come at edge n+5 (window) and edge n+9 (corrected sample).

Adaptation loop
---------------

From the cycle c in which ``ref_valid`` is sampled at the pin to the cycle in
which the filter uses the new taps. The limit is 11 and the design takes 8.

.. list-table::
   :header-rows: 1

   * - Edge
     - Where
     - Step
   * - c
     - top, north pins
     - capture
   * - c+1
     - top, scheduler
     - pair with the instant; register partition, phase, address, tag and epoch
   * - c+2
     - partition input
     - register; the address reaches port B before the next edge
   * - c+3
     - history
     - port B samples the address
   * - c+4
     - history channel
     - read data registered at the macro pins
   * - c+5
     - lms
     - error e = r - y; tag and epoch compared
   * - c+6, c+7
     - lms
     - product e*x[k] and rounded shift, two stages
   * - c+8
     - lms
     - accumulator written; the filter uses the new tap in cycle c+8

So the first output sample that uses the new taps of a hit captured in cycle c
is that of vector c+5, seen on ``out_data`` in cycle c+13. The testbench takes
the loop figure as (first cycle in which ``out_data`` shows the change) - 5 - c.
The error of the hit reaches the top's return register in cycle c+7.

Profile load
------------

From the read request to data at a partition boundary. The limit is 5 and the
design takes 3.

.. list-table::
   :header-rows: 1

   * - Edge
     - Where
     - Step
   * - R
     - bank
     - read request register; its outputs drive the macros' address and enable
   * - R+1
     - bank
     - macros sample the address
   * - R+2
     - bank channel
     - read data registered at the macro pins
   * - R+3
     - partition input
     - registered inside the boundary, after up to 3.7 mm of buffered wire
       in the south band
   * - R+4
     - lms
     - the phase's accumulators written; the filter uses them in cycle R+4

The read request of phase k is R = T+8+k. The first output sample that uses
the loaded taps of phase k is that of vector R+1, seen on ``out_data`` in
cycle R+9. The testbench takes the load figure as (first cycle in which
``out_data`` shows the loaded taps of phase 0) - 6 - (T+8), with T derived
from the AHB transfer as the interface description states.

Clocks, reset and test
======================

clk_smp and rst_smp_n enter at the middle of the north edge. A clock trunk
along the north band feeds each partition's clock pin, the hub and both bands.
The top's tree balances the partitions' insertion delay, which their timing
views give. hclk serves only the west end.

Crossings use ``tieq_sync``, and data crosses only while held, qualified by a
synchronized request or acknowledge (see the AHB handshake in the interface
description). The sample domain's reset state reaches the AHB side through
``tieq_sync``.

Sample-domain reset
-------------------

``rst_smp_n`` may be asserted and released at any time. Its synchronizer
(``tieq_reset_sync``, in the hub) synchronizes both edges, so that the macros'
inputs and the clock-gate enables change only after clk_smp edges: an
asynchronous clear could change a macro's address inside its hold window, or
give it a runt clock, and damage the profile bank. The internal reset follows
the pin at the second clk_smp edge after each change (edge e2). The top's
logic is reset from edge e2, and each partition one edge later, from a
register beside it.

``test_mode`` is high only in scan test. It bypasses the synchronizer and
the partitions' reset registers, so the pin clears the top and every
partition as soon as it falls. All of them leave reset together and take
the vector sampled at the first clk_smp edge after the release, and
``out_valid`` is high from 8 cycles after that edge.

While the sample domain is in reset, ``out_valid`` is low, lanes and reference
are ignored, and AHB accesses to the sample domain end with ERROR. The reset
clears lock, arming, holds, counters, flags, the error monitor and the
sequencer, restores the identity filter and sets CTRL and REF_CFG to their
reset values. The profile bank keeps its contents. After release, the first
vector and the first reference sample taken are those sampled at edge e2+1,
where e2 is the second edge after the release, so ``out_valid`` is high from
cycle e2+9 and stays high, and the lock detector's first gap candidate is
cycle e2+1.

``rst_smp_n`` must be held low for at least 8 clk_smp cycles (53 ns), with
clk_smp running. That covers the two synchronizer stages, the partition's
reset register, and three hclk cycles for the AHB side to see the reset and
end a transfer in flight.

AHB reset
---------

``hresetn`` is asserted asynchronously and released in step with hclk by the
system, as AMBA expects, so it needs no synchronizer and its release is timed
like any AHB input. Under ``hresetn`` alone the data path runs on with its
present settings, and the sample domain finishes or drops a request in flight
by the handshake rules. ``hresetn`` must be low at two or more rising edges
of hclk, so that the sample side sees the request fall.

The slave takes a transfer at the first hclk edge at which ``hresetn`` is
high (edge A), and that transfer crosses by the handshake rules of the
interface description: its request rises at edge A+1, and the access is
taken, and a write takes effect, in cycle T. Two things left over from before
the reset can hold it back:

- An acknowledge that was high when the request fell must be seen low by the
  AHB side before the request rises.
- An access that the sample side took before the reset runs to its end, and
  the next access is taken only after it. After a coefficient read taken in
  cycle T0 that is cycle T0+13 (its value is ready in cycle T0+11), and after
  a bank read taken in T0 it is cycle T0+4.

So a register access in the first transfer is taken at the fifth clk_smp
edge after edge A when the reset cut nothing short, and at the ninth at the
latest, however long ``hresetn`` was held. A bank access, coefficient read or
PROF_CMD write also waits for a running load, store or coefficient read, as
at any time. For example, ``hresetn`` falls in cycle T0 of a
coefficient read and is held for two hclk cycles, so edge A comes six cycles
later. A CTRL write in the first transfer would be taken in cycle T0+11, but
waits until cycle T0+13.

Clock gates
-----------

Clock gates (``tieq_clock_gate``, with ``scan_en`` as test enable) stop the
LMS engine of each partition when no update, load or readout is in flight, and
the profile bank (its macros' clocks and registers) when it is idle. Release
1.2 replaces the engine's single gate with one gate a stage and adds gates
elsewhere (see Release 1.2 power).

Scan
----

Full scan, with chains of at most 1,500 flops, each in one clock domain, and
none ending on a synchronizer's first stage. Each partition has three chains
(``scan_in[2:0]``, ``scan_out[2:0]``), each on its own top-level port: chain c
of ``u_partq`` is ``scan_in[3q+c]``. The top's own chains are
``scan_in[14:12]`` (clk_smp) and ``scan_in[15]`` (hclk). The scan ports stand
in the RTL with the outputs tied low, and the chains are stitched by location
after global placement.

Floorplan
=========

The block is a 5:1 strip between the sub-ADC array (north) and the JESD204C
transport (south): the west end, partitions P0 and P1, the hub with the
profile bank, and partitions P2 and P3, with a north and a south band along
the full length. The outline, the partition size at 62% utilization, the hub
size, the band heights from their wire lists, the macro placement, the power
grid and the scan chains are derived in the Havel-TIEQ floorplan document.

Partition port budgets
======================

Every partition input goes to a register before any logic and every output
comes from a register, so the two levels are timed apart. The longest wire
between a partition pin and its top register is the south band's profile
path, about 3.7 mm of buffered wire (est. 2.7 ns at the slow corner). The
budgets, counted from the mean clock arrival:

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (max)
     - Output delay (max)
   * - all data inputs and outputs
     - 3.5 ns
     - 4.0 ns
   * - ``scan_in``, ``scan_out`` in ``func``
     - 1.0 ns
     - 1.0 ns
   * - every port in ``shift``
     - 10 ns
     - 10 ns

The input budget leaves the partition 3.0 ns from its pin to its input
register, and the output budget leaves it 2.5 ns from a register's clock
edge to its pin. Every minimum is 0.

Because the budgets count from the partition's mean register arrival, the
top's registers at the other end of each port must be clocked at about the
same time, and the top's tree balances the partitions' insertion delay for
that. The budgets leave room for an offset in one direction each:

.. list-table::
   :header-rows: 1

   * - Top register on a partition port path
     - Clock against the partition's mean register arrival
   * - launches into a partition input
     - at most 0.4 ns later
   * - captures a partition output
     - at most 1.0 ns earlier

A launching register has the 3.5 ns input budget for its clock-to-output
(about 0.4 ns at the slow corner) and up to 2.7 ns of wire, which leaves
0.4 ns. A capturing register has the 4.0 ns output budget for the same wire
and its setup time (about 0.3 ns), which leaves 1.0 ns. An early launch or a
late capture costs only hold margin, which the top repairs against the
partition's timing view, so no bound is set on it. The bound applies to
``clk_smp`` at the slow and fast corners, with each register's arrival taken
midway between its early and late arrival. It is held in ``shift`` as well,
since that mode runs on the same tree. Memory clock pins sit on no port
path, and ``hclk`` reaches no partition.

Release 1.1 ECO
===============

Release 1.1 is made on release 1.0's routed top, which stays where it is.
No start cell moves, and the partition, its database and its views are used
as they are. The ECO stage takes on the routed netlist with the change made,
places each new gate at the mean of the pins it joins, makes the eight mask
registers scan flops in the nearest ``clk_smp`` chain, and clocks them from
one new leaf buffer, because every leaf near ``u_ctrl`` already drives the
kit's fanout limit of 8. Only the changed nets are routed again, and the
repair on the extracted routes may add buffers and size new cells but moves
no start cell.

The sign-off's frozen check compares the final layout with a copy of release
1.0's routed layout and keeps its ports, pins, pin order, outline, placement
and clock tree. Only the start cells that the change removes and the new
sinks and buffer of the clock tree are excepted, from the list that the stage
writes. The check's figures have these goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Reason
   * - ``cells_moved``
     - 0
     - No start cell may move.
   * - ``cells_added``
     - at most 750
     - About 5 % of the top's 14,828 cells outside fill. The change brings
       66 (8 registers, 53 gates, a clock buffer and 4 antenna diodes), and
       the rest is repair of the held AHB registers' bounded crossing, which
       the new decode and read-back join.
   * - ``cells_removed``
     - at most 20
     - The derivation leaves at most 10 start cells dead (the old read-back
       and decode gates and the inverters that fed only them), and as many
       again allows for repair buffers taken out.
   * - ``nets_rerouted``
     - at most 1,500
     - About a tenth of the top's 13,900 signal nets.

The stage's global route of the final layout must show no more overflow than
the same route of the start layout.


Release 1.2 power
=================

Release 1.2 lowers the power that the block draws on the testbench's
workload, by clock gating and by a clock tree planned for the partition. The
function, the pins, the registers seen by software, the outline and every
other target stay those of release 1.1, and ID keeps version 2. Its sources
are release 1.1's with the patches in ``lp/``, which make applies to a copy
under the build folder.

Where the power goes
--------------------

Release 1.1 draws 171.7 mW on the workload in its sign-off power check: 36.92
mW in each partition, and 24.1 mW in the top's own cells. That run's
per-instance power splits as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Cells
     - mW
   * - partition
     - scan flops
     - 2,307
     - 17.9
   * - partition
     - of them, flops with under 0.2 uW of switching each
     - 755
     - 3.7
   * - partition
     - of them, behind the LMS engine gate
     - 909
     - about 5
   * - partition
     - clock tree
     - 694
     - 6.3
   * - partition
     - logic and SRAMs
     -
     - 12.7
   * - top
     - scan flops, most of them the error monitor's and the output merge's
     - 1,774
     - 9.9
   * - top
     - clock tree
     - 661
     - 5.0
   * - top
     - lane and return bus repeaters
     - 3,427
     - 6.9

A free-running flop with a quiet input draws about 5 uW at 150 MHz, nearly
all of it at its clock pin, and a flop behind the engine gate 3.8 to 5.9 uW
against about 8.5 uW for one that runs free and takes new data. So the power
that gating can save is the clock power of registers that take a new value
in most cycles although nothing reads it, and of registers that hold still
but are clocked anyway.

Power goals
-----------

The partition's goal is ``power_mw`` at most 33.0, which is 3.92 mW (10.6%)
below release 1.1. We expect about 2.5 mW from load enables and gates of
registers that are read only after a hit, an instant or a load, about 1.5 mW
from gating the LMS engine by stage instead of as one unit, and about 2 mW
from a partition clock tree of about 340 cells in place of 694. Together that is
about 6 mW, so the goal takes two thirds of it and leaves the rest for what
the layout gives back, such as hold buffers behind the new gates.

The top's figure counts the four partitions with their own run's power and
adds the top's own cells: 4 x 36.92 + 24.1 = 171.7 mW in release 1.1. Its
goal is at most 155 mW. With every partition at its goal of 33.0 mW, the
top's own cells may draw 155 - 4 x 33.0 = 23.0 mW, 1.1 mW less than now.
We expect about 2 mW from gating the error monitor and the other top
registers that are read only after a hit, and about 1.5 mW from a top tree
that no longer delays the clock by 1.6 ns, so the top keeps 2.4 mW of
margin if the partitions land exactly on their goal.

Gating rules
------------

Every new gate is a ``tieq_clock_gate`` with ``scan_en`` as its test enable,
so every gate is open in ``shift``. A gate is open in cycle t when its
enable is high in cycle t, and its registers then take edge t+1.

* A gate opens in every cycle in which a register behind it must take a
  value that is read later, or must clear. A gated register may hold a stale
  value only while nothing reads it.
* A stage's own valid flag sits behind its stage's gate only if that gate
  opens both for a valid entering the stage and for a valid held in it. The
  flag then clears at the edge after its last valid, before the gate closes.
  Every other valid flag runs on the free clock.
* Gates go by phase and by stage. On the workload an error returns to the
  top in 8 of 9 cycles, and a partition's two instants keep its instant
  pipeline busy in every cycle, so one gate over a whole unit would hardly
  ever close.
* The history's read data register stays on its macros' clock branch. One
  gate drives both the macros' read clock (``B_CLK``) and that register,
  with nothing between the macro pins and the register. The macros' write
  clock (``A_CLK``) stays on the free clock.

Registers may then hold other values than in release 1.1 while nothing reads
them, so the two releases are compared at the top's ports and the
partitions' pins only. Every top output and every partition output
(``out_data``, ``ret_*``) is the same as in release 1.1 in every cycle.
Of the partition inputs, ``ref_phase``, ``ref_addr``, ``ref_tag``,
``ref_epoch``, ``ref_data`` and ``cfg_adapt_en`` now hold arbitrary values
from power-up until the first hit and the last hit's values after it, also
through ``rst_smp_n``, because the scheduler's hit registers are gated and
have no reset. They are compared only in cycles with ``ref_valid`` high.

Note that ``ref_valid``, ``hist_valid`` and ``prof_valid`` now also drive a
gate's enable inside the partition, with no register before it. The gate's
latch takes the place of that register, and its setup to the gate's clock is
held to the same 3.5 ns input budget as the input registers.

Gates and their open cycles
---------------------------

In the partition gates' rules, R(t), H(t) and P(t) stand for the partition
pins ``ref_valid``, ``hist_valid`` and ``prof_valid`` in cycle t, and C(t)
for ``coef_valid``. U(t) is a hit that steps the taps: R(t) with
``cfg_adapt_en`` high in cycle t and an entry that matches, so that the hit
returns an error and not a skip. After reset the valid flags are plain
delays of these pins: ``hit_valid`` is R(t-1), ``wait_valid`` R(t-2),
``entry_valid`` R(t-3), ``error_valid`` R(t-4), ``product_update`` U(t-5),
``step_update`` U(t-6), ``load_valid`` P(t-1), ``readout_valid`` C(t-1) and
``instant_valid[k]`` H(t-k).

The counts are open cycles per frame of 9 cycles while the scheduler is
locked and armed, nothing holds the hits, adaptation is on and every entry
matches. A partition's two instants always come on consecutive cycles, and
so do its two hits, except in the partition whose lanes lie on both sides
of the empty slot. With REF_PHASE odd, lanes REF_PHASE-1 and REF_PHASE
belong to partition (REF_PHASE-1)/2, whose hits come two cycles apart
("split" in the tables).

Partition, paths below ``u_partq``:

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers behind it
     - Enable
     - Open in cycle t when
     - Per frame
   * - ``u_lms.u_hit_gate``
     - ``hit_phase``, ``hit_address``, ``hit_tag``, ``hit_epoch``,
       ``hit_reference``, ``hit_mu_shift``, ``hit_adapt`` (30 flops)
     - ``ref_valid``
     - R(t)
     - 2
   * - ``u_lms.u_load_gate``
     - ``load_phase``, ``load_data`` (193)
     - ``prof_valid``
     - P(t)
     - 0, and 2 in each profile load
   * - ``u_lms.u_wait_gate``
     - ``wait_valid`` and the ``wait_*`` fields (24)
     - ``hit_valid || wait_valid``
     - R(t-1) or R(t-2)
     - 3, split 4
   * - ``u_lms.u_entry_gate``
     - ``entry_valid`` and the ``entry_*`` fields (24)
     - ``wait_valid || entry_valid``
     - R(t-2) or R(t-3)
     - 3, split 4
   * - ``u_lms.u_error_gate``
     - ``error_valid``, ``error``, ``error_match``, ``error_phase``,
       ``error_mu_shift``, ``error_adapt``, ``error_window`` (101)
     - ``entry_valid || error_valid``
     - R(t-3) or R(t-4)
     - 3, split 4
   * - ``u_lms.u_product_gate``
     - ``product_update``, ``product``, ``product_phase``,
       ``product_mu_shift`` (190)
     - ``product_start || product_update``, with ``product_start`` =
       ``error_valid && error_match && error_adapt``
     - U(t-4) or U(t-5)
     - 3, split 4
   * - ``u_lms.u_step_gate``
     - ``step_update``, ``step``, ``step_phase`` (186)
     - ``product_update || step_update``
     - U(t-5) or U(t-6)
     - 3, split 4
   * - ``u_lms.g_tap[p].u_tap_gate``, p = 0, 1
     - the accumulators of phase 2q+p (192 each)
     - ``tap_enable[p]``: ``load_valid`` with ``load_phase`` = p, or
       ``step_update`` with ``step_phase`` = p
     - P(t-1) with ``prof_phase`` = p in t-1, or U(t-6) with ``ref_phase``
       = p in t-6
     - 1 each
   * - ``u_lms.u_return_gate``
     - ``ret_valid``, ``ret_kind``, ``ret_phase``, ``ret_data`` (28)
     - ``error_valid || readout_valid || ret_valid``
     - R(t-4), R(t-5), C(t-1) or C(t-2)
     - 3, split 4
   * - ``u_history.g_instant[k].u_instant_gate``, k = 1 to 7
     - stage k of the instant pipeline: address, tag and epoch (13 each)
     - ``instant_entering[k]``: ``hist_valid`` for k = 1, else
       ``instant_valid[k-1]``
     - H(t-k+1)
     - 2 each
   * - ``u_history.u_window_write_gate``
     - ``window_write_address``, ``window_write_data`` (104)
     - ``instant_valid[3]``
     - H(t-3)
     - 2
   * - ``u_history.u_sample_write_gate``
     - ``sample_write_address``, ``sample_write_data`` (40)
     - ``instant_valid[7]``
     - H(t-7)
     - 2
   * - ``u_history.u_read_gate``
     - read clock of the four history macros, and the read data register
       ``stored_*`` (102)
     - ``read_enable || read_due``, with ``read_due`` the read enable
       one cycle later
     - R(t-1) or R(t-2)
     - 3, split 4

With a phase held by ADAPT_MASK or ADAPT_EN low, its hits are not U, so the
product, step and tap gates open less or not at all. The engine gate of
release 1.1 (``u_lms.u_engine_gate``) is gone. ``hit_valid``,
``load_valid``, ``readout_valid``, ``readout_phase``, ``readout_tap``,
``instant_valid``, both write enables and ``read_due`` stay on the free
clock, as do the window unit and the filter, which take data that is read
in every cycle.

Top, paths below ``tieq_top``:

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers behind it
     - Enable
     - Open in cycle t when
     - Per frame
   * - ``u_ref_sched.u_hit_gate``
     - ``hit_phase``, ``hit_addr``, ``hit_tag``, ``hit_epoch``,
       ``hit_data`` (25)
     - ``issue``
     - some partition's ``ref_valid`` is high in cycle t+1
     - 8
   * - ``u_mse_monitor.g_phase[p].u_sum_gate``, p = 0 to 7
     - sum and count of phase p (54 each)
     - ``sum_enable[p]``: ``clear``, or ``total_valid`` with
       ``total_phase`` = p
     - a clearing CTRL write takes effect in t+1, or an error of phase p
       reached the top's return register in t-3 and no clear took effect
       in t-2 to t
     - 1 each, and 1 for each clear
   * - ``u_mse_monitor.u_mean_gate``
     - MSE[0] to MSE[7] (192)
     - ``mean_enable``: ``total_valid && total_full && !clear``
     - the error that completes a phase's window of 2^W errors reached
       the top's return register in t-3, unless a clear closes the
       window in t
     - 8 in every 9 x 2^W cycles
   * - ``u_out_merge.u_west_gate``
     - ``west_valid``, ``west_kind``, ``west_phase``, ``west_data`` (29)
     - ``part_ret_valid[0] || part_ret_valid[1] || west_valid``
     - ``ret_valid`` of ``u_part0`` or ``u_part1`` is high in t or t-1
     - 5, or 6 when the empty slot falls among lanes 0 to 3
   * - ``u_out_merge.u_east_gate``
     - ``east_valid``, ``east_kind``, ``east_phase``, ``east_data`` (29)
     - ``part_ret_valid[2] || part_ret_valid[3] || east_valid``
     - ``ret_valid`` of ``u_part2`` or ``u_part3`` is high in t or t-1
     - 5, or 6 when the empty slot falls among lanes 4 to 7

The empty slot falls among lanes 0 to 3 for REF_PHASE 1 to 3 and among
lanes 4 to 7 for REF_PHASE 5 to 7. The return fields of each side now have
an asynchronous reset, so they are 0 from reset on, as the free-running
registers of release 1.1 were one edge after it. The profile bank's gate is
unchanged: for a start strobed in cycle T-1 it is open from T-1 to T+19 for
a load, to T+15+8 x TAPS for a store, to T+15 for a coefficient read, to
T+2 for a bank read and to T for a bank write.

Load enables
------------

These registers took a new value in every cycle in release 1.1 and now load
only when their gate opens, which is their load enable: the partition's hit
and load input registers, the history's instant pipeline and both write
registers, the history's read data register, and at the top the scheduler's
hit registers. The error monitor's sums, counts and means, the accumulators
and the return registers already had enables in their logic, and now have
their own gates as well.

Estimated saving
----------------

Each gated flop's release 1.1 power, from the sign-off power check of
release 1.1, scaled by the fraction of cycles in which its clock now runs.
The fractions are the open cycles of the workload run (``+test=workload``,
seed 1) on the release 1.2 sources, for ``u_part0``. In release 1.1 the
engine gate was open in 62.1% of that run.

.. list-table::
   :header-rows: 1

   * - Gates
     - Flops
     - Release 1.1 mW
     - Clock runs, 1.1
     - Clock runs, 1.2
     - Saved mW
   * - partition hit registers
     - 30
     - 0.23
     - 100%
     - 17.6%
     - 0.19
   * - partition load registers
     - 193
     - 1.14
     - 100%
     - 0.03%
     - 1.14
   * - LMS wait, entry and error stages
     - 149
     - 0.79
     - 62.1%
     - 26.5%
     - 0.46
   * - LMS product and step stages
     - 376
     - 2.83
     - 62.1%
     - 26.5%
     - 1.63
   * - accumulators, by phase
     - 384
     - 1.50
     - 62.1%
     - 8.8%
     - 1.29
   * - return register
     - 28
     - 0.25
     - 100%
     - 27.2%
     - 0.18
   * - instant pipeline, by stage
     - 91
     - 0.53
     - 100%
     - 22.1%
     - 0.42
   * - window and sample write registers
     - 144
     - 1.42
     - 100%
     - 22.1%
     - 1.11
   * - history read register
     - 102
     - 0.67
     - 100%
     - 26.5%
     - 0.50
   * - top, scheduler hit registers
     - 25
     - 0.22
     - 100%
     - 70.1%
     - 0.07
   * - top, error monitor sums and counts
     - 432
     - 2.63
     - 100%
     - 8.8%
     - 2.40
   * - top, error monitor means
     - 192
     - 1.07
     - 100%
     - 2.7%
     - 1.04
   * - top, return buses
     - 58
     - 0.57
     - 100%
     - 49.8%
     - 0.28

That comes to about 6.8 mW in each partition and 3.7 mW in the top's own
cells, less about 0.1 mW for the new gate cells at each level. The estimate
takes a gated flop's power as proportional to its clock's open cycles. A
flop whose input still toggles behind a stopped clock keeps part of its
internal power, so the true saving of the flops is lower. The clock tree's
own saving behind closed gates is not counted. The power checks of the
release 1.2 layouts gave more: 25.54 mW a partition (11.4 mW saved) and
121.4 mW for the block, with 19.24 mW in the top's own cells (runs lp-part-2
and lp-top-1, runs/power.rst), because the logic, buffers and memories
behind the gated registers switch less as well.

Synthesis of the release 1.2 sources keeps every instantiated gate: the
partition has 21,647 cells with 20 gates and 2,308 flops (release 1.1:
21,693 cells, one gate, 2,307 flops), and the top 6,696 cells with 13 gates
(release 1.1: 7,434, one gate). The one new flop is the history's
``read_due``. The top is smaller because the error monitor's sums, counts
and means are now plain flops behind their gates, where release 1.1 gave
each of them a load-enable select.

Partition clock plan
--------------------

The partition's tree is planned from its sink map before the tree builder
runs (``flow/scripts/part_clock_plan.tcl``), and the builder adds no cell to
it. A root buffer sits at the clock pin on the north edge, and a trunk of
three levels halves the registers by count along the longer side of their
spread, which gives eight taps of about 176 registers each. Under every tap
two levels of leaf clusters of at most 8 follow, the kit's fanout limit, so
every register is five or six cells from the pin. Each clock gate is placed
at the centre of its registers with an ``sg13g2_buf_16`` beside its output,
which feeds the gate's own taps of at most 64 registers, and the gate is hung
at the trunk level that brings its registers' mean arrival closest to the
ungated registers'. The memories' clock pins are led 0.6 ns ahead of the
registers, for their 1.0 ns input hold, and each memory's read registers
stay in the tap of its clock pins.

The targets are about 1.0 ns of insertion at the port registers at the slow
corner, fewer than 400 clock cells, sink slew within the 150 ps of the
clocks check, and the port registers within 500 ps of the register mean
(the clocks check with macros). On the routed partition of release 1.2
(``make clock-tree12``, runs/clock_tree.rst) the tree has 399 cells in five
or six levels against 695 in 19 to 22, and the port registers see 1.02 to
1.32 ns at the slow corner (mean 1.14 ns) against 1.87 to 1.96 ns. The skew
over all registers grows from 0.12 to 0.38 ns, because the gated registers
and the memories' branches are balanced by whole levels, and the routed
clock wire from 59 mm to 87 mm.

Top clock tree
--------------

The top's tree is built by the tree builder as in release 1.1, which sets
each partition's clock pin by the largest insertion in the partition's
timing view. With the planned tree that insertion lies about 0.25 ns after
the registers' mean, so a step after the tree
(``flow/scripts/top_cts_lp.tcl``) delays each partition's clock pin with
buffers until the partition's mean register insertion, which the
partition's build writes beside its views, meets the mean of the top's own
registers. The bound of the partition port budgets above then holds at both
corners in both modes: in ``make flat-timing`` (runs/release12.rst) the latest launch into a
partition is 0.29 ns after its mean at the slow corner, and no capture is
more than 0.16 ns early.

Release 2.0: the 1.4 GS/s grade
===============================

Release 2.0 runs the same eight-way converter at 1.4 GS/s, so ``clk_smp``
runs at 175 MHz (5.714 ns), still the converter clock divided by eight. It
is a drop-in for the same chip floorplan: the function, the top pins and
their edges, the outline of both levels, the power grid, the routing layers,
the 22 SRAMs and ``TAPS`` = 8 stay as released, and so do the registers and
their addresses. ID reads version 3, so that software can tell the grade.
Its sources are release 1.2's with the patches in ``g14/``, which make
applies after those of ``eco/`` and ``lp/`` to a copy under the build
folder, so it keeps release 1.2's clock gates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
   * - ``clk_smp`` in ``func``
     - 5.714 ns
     - 0.2 ns, 0.05 ns
   * - ``clk_smp`` in ``shift``
     - 40 ns
     - 0.2 ns, 0.05 ns
   * - ``hclk``
     - 13.333 ns (75 MHz), in both grades
     - 0.4 ns, 0.05 ns

The constraints take the grade from ``TIEQ_GRADE`` (``g12`` or ``g14``).
Both corners carry 5% OCV, and every other budget of the earlier releases
holds. The testbench gives ``hclk`` its own period, so a 5.714 ns sample
clock does not drag the AHB clock to 87.5 MHz.

Memory reads
------------

A macro read cannot fit one cycle at the slow corner from a clock balanced
with its read register. The single-port macro's Liberty gives 5.02 to
5.44 ns from ``A_CLK`` to ``A_DOUT`` at the slow corner and the two-port
macro's 5.3 to 5.5 ns from ``B_CLK``, against 5.714 - 0.2 ns of uncertainty
- 0.36 ns of scan-flop setup = 5.15 ns. The read design is fixed per memory.

Profile bank
~~~~~~~~~~~~

The bank reads in two cycles. The request register is loaded at edge R and
holds the address and write data for cycles R and R+1. The macros' enables
are high in cycle R only, so edge R+1 samples the request and edge R+2
starts nothing. The read register at the macro pins loads only at edge R+3,
and the next request is registered at edge R+2 at the earliest, so no other
access is sampled between the sampling edge and the load. Reads are
therefore spaced by two cycles.

The constraints carry this as a multicycle path of 2 (setup) and 1 (hold)
from the bank macros' clock pins to the bank's read registers alone. The
setup check then falls at edge R+3, two periods after the sampling edge
(11.43 - 0.2 - 0.33 = 10.9 ns against at most 5.71 ns of output delay with
OCV), and the hold check stays at the sampling edge, where the macro's
output delay (at least 1.9 ns at the fast corner) covers the read
register's hold. An enabled macro edge at R+2 would start a second access
whose output could change within the read register's window at R+3 while
the exception hides it, so the testbench asserts on every bank read that no
macro edge is enabled between the sampling edge and the load, that the
address and write data are steady in cycles R and R+1, and that no other
access is sampled in between.

History
~~~~~~~

The history keeps its one-cycle read, so every hit keeps the release 1.2
latency up to the accumulator. The partition's tree leads the macros'
``B_CLK`` pins over the read registers that they feed. At the slow corner
the read data comes 5.5 ns after ``B_CLK`` at worst, 5.78 ns with the 5%
late derate, and the read register needs it 0.2 ns (uncertainty) and
0.36 ns (scan-flop setup) before its edge, so 5.714 + lead >= 5.78 + 0.56,
a lead of at least 0.62 ns, which the plan rounds to 0.65 ns. Release 1.2's
tree gives about none. The tree hangs the read gate on a buffer of its own at the
clock pin, drives the macros from it through one leaf cell a channel, and
delays every register until it lags the macro clock by 0.85 ns on average
(see Partition clock plan, release 2.0). A trial on release 1.2's placed
partition (runs/trial_tree20.rst, run trial-20, global-route parasitics)
gave a lead of 0.98 ns on average and 0.91 ns at the worst pair, read setup
slack +0.19 ns at the slow corner where release 1.2's tree gave -0.55 ns,
and read hold slack +1.40 ns at the fast corner, where the lead falls to
0.34 ns against at least 1.9 ns of output delay. The macros' own inputs
come from registers clocked after them and keep 0.74 ns (port B) and
1.26 ns (port A) of setup at the slow corner and 0.09 ns of hold at the
fast corner in that trial.

Had the trial failed, the history would have taken the bank's two-cycle
read, and every hit would then have been padded to the latency of a queued
second hit (loop 10), since an unpadded first hit would put two errors on
one return bus in one cycle.

Cycle timing
------------

The lane-to-output latency stays 8 cycles, with the table of Lane to output
unchanged. The adaptation loop grows from 8 to 9 cycles (limit 11) and the
profile load from 3 to 4 (limit 5).

Adaptation loop
~~~~~~~~~~~~~~~

The filter now reads a copy of the taps that sits beside its multipliers,
so the accumulators no longer drive the multipliers across the partition.
The copy takes a phase's accumulators one cycle after they are written, and
every hit has the same latency.

.. list-table::
   :header-rows: 1

   * - Edge
     - Where
     - Step
   * - c to c+7
     - top, partition
     - as in release 1.2: capture, pairing, partition input, history read,
       error, product and rounded shift
   * - c+8
     - lms
     - accumulator written
   * - c+9
     - fir
     - tap copy written; the filter uses the new tap in cycle c+9

So the first output sample that uses the new taps of a hit captured in
cycle c is that of vector c+6, seen on ``out_data`` in cycle c+14, and the
testbench's loop figure is c+14 - 5 - c = 9. The error of the hit still
reaches the top's return register in cycle c+7, so the error monitor and
its windows keep their timing. A phase released by an ADAPT_MASK write taken
in cycle T shows its first step on ``out_data`` from cycle T+13 at the
earliest.

Profile load
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Where
     - Step
   * - R
     - bank
     - read request register, enables high in cycle R only
   * - R+1
     - bank
     - macros sample the address
   * - R+3
     - bank channel
     - read register at the macro pins loads, two cycles after sampling
   * - R+4
     - partition input
     - registered inside the boundary
   * - R+5
     - lms, fir
     - the phase's accumulators and its tap copy written; the filter uses
       them in cycle R+5

The read request of phase k is R = T+8+2k. The first output sample that
uses the loaded taps of phase 0 is that of vector R+2, seen on ``out_data``
in cycle R+10, and the testbench's load figure is R+10 - 6 - (T+8) = 4.

Sequencer
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Operation
     - Hold in force
     - Steps
   * - Load of bin b
     - cycles T to T+27
     - bank read requests for phases 0 to 7 in cycles T+8, T+10 to T+22;
       phase k's accumulators and tap copy written at edge T+13+2k; epoch
       flips and the read side is rearmed at edge T+28
   * - Store to bin b
     - cycles T to T+15+8 x TAPS
     - as in release 1.2
   * - Coefficient read
     - cycles T to T+15
     - as in release 1.2: one readout in cycle T+8, value ready in T+11
   * - Bank word read
     - none
     - request in T, read register at T+3, data ready one cycle later than
       in release 1.2
   * - Bank word write
     - none
     - as in release 1.2

A load, a store and a coefficient read still wait eight cycles after their
hold begins: the last hit captured before the hold writes its accumulator
at edge T+7 and its tap copy at T+8, before any readout or load touches
them. The bank's clock gate is open from T-1 to T+27 for a load and to T+3
for a bank word read. After an AHB reset, an access that the sample side
took before the reset runs to its end: after a bank read taken in cycle T0
the next access is taken in cycle T0+5.

Partition port budgets
----------------------

Every partition input still goes to a register before any logic and every
output comes from a register, but at 5.714 ns the strip's wires take a
larger share of the period. On the first release 2.0 layout the top's
side of the profile bus, from the bank's read register to a partition pin,
takes 3.05 to 3.85 ns at the slow corner (1.08 ns of clock to output from
the bank's read register and up to 2.8 ns of buffered wire in the south
band), and reaches the farthest partition 4.18 ns after its mean register
arrival. Other inputs reach their pins up to 3.62 ns after it. The
partition's input paths need under 1 ns (0.60 ns from pin to register and
0.32 ns of setup on the profile bus), so the budgets move toward the top:

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (max)
     - Output delay (max)
   * - ``prof_phase``, ``prof_data``
     - 4.4 ns
     - -
   * - ``rst_smp_n``
     - 3.5 ns
     - -
   * - every other data input and output
     - 3.8 ns
     - 4.0 ns
   * - ``scan_in``, ``scan_out`` in ``func``, every port in ``shift``
     - as before
     - as before

The partition then has 1.1 ns from a profile pin to its register, 1.7 ns
from any other input pin and 1.5 ns from a register's clock edge to an
output pin. ``rst_smp_n`` keeps 3.5 ns, because its recovery paths fan out
to every register behind the partition's reset register. ``prof_valid``
stays with the other inputs at 3.8 ns: it opens the load gate, whose clock
pin sits about 0.9 ns before the registers' mean, and at 4.4 ns that enable
missed by 0.195 ns on the first layout with these budgets.

The offset bound of the flat-timing clock report stays as before: a top
register on a partition port path launches at most 0.4 ns later and
captures at most 1.0 ns earlier than the partition's mean register arrival,
at the slow and fast corners in both modes. For the lane and control inputs
3.8 - 0.4 (clock to output) - 2.7 (wire) leaves 0.7 ns, and for the
profile bus 4.4 - 1.08 - 2.8 leaves 0.5 ns, so 0.4 ns covers both. On the
output side 4.0 - 2.7 - 0.3 (setup) still leaves 1.0 ns.

On the first release 2.0 layout (``make TIEQ_RELEASE=2.0 flat-timing``)
the latest launch is 0.257 ns after the partition's mean at the slow corner
(the bank's read register) and the earliest capture 0.012 ns before it; at
the fast corner every top register on a port path is at or before the
mean, by at most 0.127 ns. Flat timing gives setup +0.110 ns and hold
+0.335 ns at the slow corner and hold +0.055 ns at the fast corner in
``func``.

Partition clock plan, release 2.0
---------------------------------

Release 1.2's plan is kept, with the history's read lead added
(``flow/scripts/part_tree_g14.tcl``, settings in
``flow/tieq_part_g14/backend.mk``). A gate that clocks memories is taken as
a read gate and hangs on a buffer of its own at the clock pin. One leaf cell
a channel drives the facing ``B_CLK`` pins from it, and the read registers
behind the same gate get their own leaf levels behind delay stages. Delay
stages in front of the other root buffers set every register to the later
of a 1.47 ns floor and the memory clock plus the 0.85 ns read lead, compared
as late arrivals at the slow corner. The 0.85 ns mean lead keeps 0.2 ns
above the 0.65 ns that the read needs, for the spread of the read registers
and memory clocks and for the derate.

The memories' clock cannot come earlier than about 0.85 ns at the slow
corner: a single buffer driving all four ``B_CLK`` pins reached them at
0.70 ns but broke the 150 ps slew limit at the far pair. The registers
therefore sit at about 1.75 ns rather than the planned 1.4 ns. On the
routed partition (runs/clock_tree20.rst, ``make clock-tree20``) the tree has
482 cells in 8 to 10 levels and 94 mm of routed wire, against release 1.2's
399 cells in 5 to 6 levels and 87 mm. The registers see 1.66 to 1.86 ns at
the slow corner (mean 1.75 ns), the port registers 1.66 to 1.83 ns, and the
memory clock pins 0.87 to 1.22 ns. Skew over the registers is 0.21 ns at
slow and the largest sink slew 75 ps.

Top clock tree, release 2.0
---------------------------

The top's tree is built as in release 1.2 against the partitions' new
insertion, and the step after the tree delays each partition's clock pin
until the partition's mean register arrival meets the top's register mean,
leaving out a delay buffer that would move it further from that mean than
it was (``flow/scripts/top_cts_g14.tcl``). With the deeper partition tree
the partition clock pins now sit at 1.28 to 1.33 ns at the slow corner
(1.75 to 1.85 ns in release 1.2), with no delay buffer, and the partitions'
registers 0.05 ns (slow) and 0.06 ns (fast) after the top's. The tree has 748 cells in 30 to 38
levels from the port to a register and 89 mm of wire, with the top's
registers at 3.00 ns mean at the slow corner, against release 1.2's 758
cells in 27 to 33 levels and 2.94 ns. The depth is that of the long trunk
along the strip and the hub's local tree, as before. The top's paths into
and out of the partitions close with the partitions' timing views (setup
+0.067 ns at the slow corner on the top's own worst path, inside the bank),
so the depth does not limit them, and the distribution along the strip is
kept.

Gates and their open cycles, release 2.0
----------------------------------------

Release 1.2's gates keep their enables and rules, with these changes and
additions. A hit captured in cycle c steps its phase's accumulators at edge
c+8 and its tap copy at c+9, and a profile word taken by the partition's
load register at edge R+4 is written into both at R+5.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
     - Open in cycle t when
   * - ``u_fir.g_copy[p].g_tap[k].u_copy_gate`` (16 a partition)
     - tap copy of phase p, tap k (12)
     - ``copy_enable[p]``
     - the load register holds a word of phase p in t, or phase p's
       accumulators stepped at edge t (a hit of phase p captured in t-8)
   * - ``u_profile_bank.u_read_gate``
     - the bank's read register at the macro pins (192)
     - ``rd_wait``
     - t = R+2 of a read requested in cycle R: T+2 for a bank word read,
       T+10+2k for phase k of a load
   * - ``u_profile_bank.u_clock_gate``
     - the bank's sequencer
     - as in release 1.2, or the internal reset
     - from T-1 to T+27 for a load (T+19 in release 1.2), to T+3 for a bank
       word read (T+2), and in every cycle of the internal reset
   * - ``u_lms.u_error_gate``
     - now also the error copies ``pair_error`` (52)
     - as in release 1.2
     - as in release 1.2

A copy gate opens after every step of its phase, also when the step leaves
the upper 12 bits of the accumulator as they were.

Resets and the AHB handshake at 5.714 ns
----------------------------------------

The reset rules hold as written. ``rst_smp_n`` must still be held for 8
clk_smp cycles, now 45.7 ns, which still covers three hclk cycles (40 ns).
Counts of clk_smp edges after an hclk edge now depend on the phase between
the two clocks, because two hclk periods (26.67 ns) no longer end on a
clk_smp edge. A register access in the first transfer after an AHB reset
is taken at the fifth clk_smp edge after edge A when the first clk_smp
edge comes 1.905 ns or more after edge A, and at the sixth otherwise. The
handshake's rules, which count edges of each clock, are unchanged.

Profile bank under the sample-domain reset
------------------------------------------

No register whose output reaches a bank macro's input pin or the enable of
the bank's gate has an asynchronous clear: the bank's registers, and
``seen_low``, ``ack``, ``active`` and ``req_fell`` of the handshake's sample
side in ``tieq_ctrl``, which reach them through the sequencer's start
strobes, are cleared synchronously, at edge e2+1. The bank's gate is open in
every cycle of the internal reset, so that its registers take the clear.
Those pins therefore change only after clock edges, on paths that the
ordinary setup and hold checks time. Every other register of the top is
cleared from edge e2 as before, and with ``test_mode`` high these are
cleared at the first clk_smp edge after the pin falls.

A bank access whose request is registered at edge e2 is made at edge e2+1,
and a store cut by the reset has written phase k's word if its edge
T+20+8k is e2+1 or earlier. A word holds its old or its new value, never a
mix. Releases 1.0 to 1.2 clear these registers asynchronously from e2.
