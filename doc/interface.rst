====================================
Havel-TIEQ interface description
====================================

This document gives what is seen at the ports and registers of Havel-TIEQ,
fully enough to verify the block from them. Operation and cycle timing are in
the Havel-TIEQ specification.

Top-level ports
===============

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Edge
     - Use
   * - ``clk_smp``
     - in
     - 1
     -
     - north
     - sample clock, 150 MHz
   * - ``rst_smp_n``
     - in
     - 1
     - async
     - north
     - sample-domain reset, active low
   * - ``lane_data``
     - in
     - 80
     - clk_smp
     - north
     - lane i (phase i) in bits 10i+9 to 10i, two's complement, one vector
       every cycle
   * - ``ref_data``
     - in
     - 12
     - clk_smp
     - north
     - reference sample, two's complement
   * - ``ref_valid``
     - in
     - 1
     - clk_smp
     - north
     - ``ref_data`` holds a new reference sample
   * - ``out_data``
     - out
     - 96
     - clk_smp
     - south
     - corrected phase i in bits 12i+11 to 12i
   * - ``out_valid``
     - out
     - 1
     - clk_smp
     - south
     - ``out_data`` holds a corrected vector
   * - ``hclk``
     - in
     - 1
     -
     - west
     - AHB clock, 75 MHz
   * - ``hresetn``
     - in
     - 1
     - hclk
     - west
     - AHB reset, active low, released in step with hclk
   * - ``hsel``, ``haddr[13:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - west
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - hclk
     - west
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - west
     - test controls, 0 in functional use
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     -
     - west
     - scan chains; bits 3q+2 to 3q belong to ``u_partq``, 14 to 12 to the
       top's clk_smp domain, 15 to its hclk domain

``lane_data`` carries a new vector in every cycle. After reset, ``out_data``
of vector n appears 8 cycles after vector n is sampled, and ``out_valid`` is
high in every cycle once the pipeline has filled (see the specification,
Sample-domain reset).

Partition ports
===============

A partition's inputs go to registers before any logic, and its outputs come
from registers. The cycle given is the one in which the top presents the
signal at the partition's pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Use
   * - ``clk_smp``
     - in
     - 1
     - sample clock
   * - ``rst_smp_n``
     - in
     - 1
     - the top's synchronized reset, registered beside the partition
   * - ``part_id``
     - in
     - 2
     - partition number q, tied at the top
   * - ``lane_data``
     - in
     - 80
     - vector n in cycle n
   * - ``hist_valid``, ``hist_phase``, ``hist_addr[6:0]``, ``hist_tag[3:0]``,
       ``hist_epoch``
     - in
     - 14
     - in cycle n: vector n holds an instant on lane 2q + ``hist_phase``, to
       be stored at entry 2 x ``hist_addr`` + ``hist_phase`` with its tag and
       epoch
   * - ``ref_valid``, ``ref_phase``, ``ref_addr[6:0]``, ``ref_tag[3:0]``,
       ``ref_epoch``, ``ref_data[11:0]``
     - in
     - 26
     - in cycle c+1: a hit captured at the top in cycle c, on phase 2q +
       ``ref_phase``, for entry 2 x ``ref_addr`` + ``ref_phase``, with the
       expected tag and epoch and the reference sample
   * - ``cfg_mu_shift[3:0]``, ``cfg_adapt_en``
     - in
     - 5
     - CTRL.MU_SHIFT and CTRL.ADAPT_EN, sampled with each hit
   * - ``prof_valid``, ``prof_phase``, ``prof_data[24*TAPS-1:0]``
     - in
     - 194
     - in cycle R+2 (R+3 in release 2.0): the profile word of phase 2q +
       ``prof_phase``, written into its accumulators at edge R+4 (R+5)
   * - ``coef_valid``, ``coef_phase``, ``coef_tap[2:0]``
     - in
     - 5
     - coefficient readout request
   * - ``ret_valid``, ``ret_kind[1:0]``, ``ret_phase``, ``ret_data[23:0]``
     - out
     - 28
     - return: kind 0 is a hit's error (sign-extended), kind 1 a skipped
       hit (tag or epoch mismatch), kind 2 a coefficient (the 24-bit
       accumulator)
   * - ``out_data``
     - out
     - 24
     - corrected samples of phase 2q (bits 11 to 0) and 2q+1 (bits 23 to 12)
       of vector n in cycle n+7
   * - ``scan_en``
     - in
     - 1
     - scan enable, also the clock gates' test enable
   * - ``scan_in[2:0]``, ``scan_out[2:0]``
     - in, out
     - 3
     - scan chains

In release 1.2 the partition's outputs are the same as in release 1.1 in
every cycle. Its inputs ``ref_phase``, ``ref_addr``, ``ref_tag``,
``ref_epoch``, ``ref_data`` and ``cfg_adapt_en`` hold arbitrary values until
the first hit after power-up and the last hit's values after it, and carry
meaning only with ``ref_valid``, as before.
``ref_valid``, ``hist_valid`` and ``prof_valid`` also drive the enables of
clock gates inside the partition, whose latches are timed to the same input
budget as the input registers.

A readout request in cycle k returns on ``ret_*`` in cycle k+2. An issued hit
returns its error or skip in cycle c+6 (the top registers it in cycle c+7).
At most one partition drives ``ret_valid`` in a cycle, and ``ret_kind``,
``ret_phase`` and ``ret_data`` are 0 while ``ret_valid`` is low, so the top
can merge two partitions' return buses with an OR.

Address map
===========

Addresses are byte addresses on ``haddr[13:0]``. Only word transfers are
served.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Contents
   * - 0x0000
     - ID
     - RO
     - hclk
     - 0x5445_03nn
     - bits 31 to 16 0x5445, bits 15 to 8 version (3 in release 2.0, 2 in
       releases 1.1 and 1.2, 1 in release 1.0), bits 7 to 0 TAPS
   * - 0x0004
     - CTRL
     - RW
     - smp
     - 0x0000_0A80
     - bit 0 ADAPT_EN, bit 1 HOLD, bits 7 to 4 MU_SHIFT, bits 11 to 8
       MSE_WLOG2
   * - 0x0008
     - REF_CFG
     - RW
     - smp
     - 0x0000_0040
     - bits 10 to 0 REF_LATENCY (clamped to 8 to 1150 on write), bits 18 to 16
       REF_PHASE
   * - 0x000C
     - STATUS
     - RO, W1C
     - smp
     - 0
     - bit 0 LOCKED, bit 1 ARMED, bit 2 BUSY (a load, store or coefficient
       read is running, see Handshake, rule 3), bit 3 HELD (a hold is in
       force), bit 4 EPOCH; sticky flags, cleared by writing 1: bit 8
       GAP_ERR, bit 9 MISS_ERR, bit 10 CFG_RELOCK
   * - 0x0010
     - LOCK_LOSS
     - RO, write clears
     - smp
     - 0
     - bits 15 to 0: times lock was dropped, saturating
   * - 0x0014
     - HOLD_SKIPS
     - RO, write clears
     - smp
     - 0
     - bits 15 to 0: hits skipped in a hold, saturating
   * - 0x0018
     - MISMATCH_SKIPS
     - RO, write clears
     - smp
     - 0
     - bits 15 to 0: hits skipped on a tag or epoch mismatch, saturating
   * - 0x001C
     - PROF_CMD
     - RW
     - smp
     - 0
     - bits 4 to 0 BIN, bit 8 LOAD, bit 9 STORE; a write with exactly one of
       LOAD and STORE starts that operation on BIN, any other write only
       stores the value; reads return BIN, LOAD and STORE of the last write
   * - 0x0020
     - ADAPT_MASK (release 1.1)
     - RW
     - smp
     - 0
     - bits 7 to 0: bit p set holds the taps of phase p. Release 1.0
       answers this address with ERROR
   * - 0x0040 + 4p
     - MSE[p], p = 0 to 7
     - RO
     - smp
     - 0
     - bits 23 to 0: mean of e x e over the last complete window of phase p
   * - 0x1000 + 32p + 4k
     - COEF[p][k], p = 0 to 7, k < TAPS
     - RO
     - smp
     -
     - accumulator of tap k of phase p, sign-extended from 24 bits; read
       through a coefficient readout
   * - 0x2000 + 32a + 4m
     - BANK[a][m], a = 0 to 255, m = 0 to 5
     - RW
     - smp
     -
     - slice m (bits 32m+31 to 32m) of profile bank word a = bin x 8 + phase

Bits that a register's row does not name read 0 and are ignored on write.
Every other address, a write to a read-only register (ID, MSE, COEF), a
transfer whose ``hsize`` is not a word, and one whose ``haddr[1:0]`` is not 0
end with an ERROR response. So does any transfer to a sample-domain address
while the sample domain is in reset, as the AHB side sees it (Resets during
a transfer).

AHB-Lite behaviour
==================

A transfer is taken in its address phase, at an hclk edge where ``hsel``,
``hready`` and ``htrans[1]`` are high. IDLE and BUSY transfers get a zero
wait-state OKAY response. The slave takes a transfer in the first cycle after
``hresetn`` is released, and ``hreadyout`` is high and ``hresp`` low during
reset.

ID is answered in its data phase with no wait state. An ERROR response takes
two cycles, the first with ``hreadyout`` low and ``hresp`` high, the second
with both high. The ERROR response to an unmapped address, a write to a
read-only register, a size other than a word or an unaligned address takes
the first two cycles of the data phase, with no wait state before it.
Every access to a sample-domain address crosses over a four-phase request
and acknowledge handshake, and ``hreadyout`` stays low until it ends.

Handshake
---------

The AHB side holds the address, write flag and write data in registers without
reset, loaded only while request and acknowledge are both low. The sample side
holds the read data the same way, loaded only while the request is high and
the acknowledge low. The request rises only while the synchronized acknowledge
is low. After its own reset, the sample side acts on a request only once it
has seen the request low.

Counted in edges of each clock:

1. The address phase is sampled at hclk edge A, and the write data at edge
   A+1. The request rises at edge A+1, or at the third hclk edge after the
   acknowledge falls if that is later (rule 5).
2. The sample side's synchronizer takes the request at the first and second
   clk_smp edges after it rises (S1 and S2). The access is taken in cycle
   T = S2+1: a register write takes effect in cycle T, and a read samples the
   register in cycle T-1 (the value it held just before edge T).
3. A bank access, coefficient read or PROF_CMD write that finds the sequencer
   busy waits. A load, a store or a coefficient read runs, for BUSY and for
   an access waiting behind it, in the cycles of its hold in the
   specification's sequencer table. A waiting access is taken in the cycle
   after the hold.
4. The acknowledge rises when the access is done: at edge T for a register
   access, a PROF_CMD write and a bank write, with the read data of a bank
   read, and with the value of a coefficient read. A load or store started by
   PROF_CMD runs on after the acknowledge.
5. The AHB side takes the acknowledge through a two-stage synchronizer on
   hclk, and the sample domain's internal reset (the top's, from edge e2 in
   the specification's Sample-domain reset) through another. It acts on a
   change at the third hclk edge after it. At that edge after the
   acknowledge rises, the request falls and ``hreadyout`` rises, so the
   transfer ends with OKAY and, for a read, the held read data in the next
   cycle. The sample side drops the acknowledge once it sees the request
   low.

Testbenches that place hclk edges apart from clk_smp edges can compute T
exactly from A with these rules.

When requests meet
==================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two AHB transfers
     - served in bus order; the second waits in its data phase until the
       first has ended
   * - Bank access, coefficient read or PROF_CMD write against a running load
       or store
     - waits until the operation ends, then runs
   * - A load against a store (a PROF_CMD write while either runs)
     - the second waits until the first ends, then runs; operations never
       overlap
   * - Register access during a load or store
     - served at once (STATUS.BUSY can be polled)
   * - A hit during a hold (CTRL.HOLD, load, store or coefficient read)
     - not issued, counted in HOLD_SKIPS
   * - A hit that pairs with a stale entry
     - skipped, counted in MISMATCH_SKIPS, no tap changes
   * - AHB bank access against the sequencer on one macro
     - cannot meet: the sequencer runs one operation at a time
   * - REF_CFG write while locked
     - lock is dropped, CFG_RELOCK set, LOCK_LOSS counts, relock needed; a
       hit captured in cycle T-1 is still issued, and is paired with the old
       REF_LATENCY and REF_PHASE
   * - CTRL write while hits are in flight
     - each hit is held by CTRL.HOLD of its capture cycle c and uses
       ADAPT_EN, MU_SHIFT and ADAPT_MASK of cycle c+1
   * - A write that clears a counter or a STATUS flag against a counted
       event
     - a write taken in cycle T keeps an event of cycle T-1 (a held hit
       captured in T-1, or a lock dropped from cycle T): the counter then
       reads 1 and the flag stays set
   * - ADAPT_MASK write while hits are in flight (release 1.1)
     - each hit uses the mask of the cycle after its capture: hits captured
       in cycle T-1 or later follow the new mask, earlier ones finish with
       the old one, the last of them writing its taps at edge T+6
   * - ADAPT_MASK against CTRL.ADAPT_EN (release 1.1)
     - a phase steps only with ADAPT_EN = 1 and its bit 0; neither register
       changes the other
   * - ADAPT_MASK write during a hold, load or store (release 1.1)
     - served at once; a load writes held phases' taps like any other, and
       the error monitor is not cleared
   * - ADAPT_MASK write made after an AHB reset against a running
       coefficient read (release 1.1)
     - waits until the read ends, as every request after an AHB reset does
   * - Port A and port B of the history on one address in one cycle
     - cannot meet while REF_LATENCY is in its range, which the register
       enforces

Resets during a transfer
========================

.. list-table::
   :header-rows: 1

   * - Reset
     - Transfer
     - Outcome
   * - ``rst_smp_n`` alone
     - register read or write in flight
     - ERROR; a write that was taken before the reset is lost with the reset
   * - ``rst_smp_n`` alone
     - bank write in flight
     - ERROR; the word holds the old or the new value, never a mix, since
       the slice is written at one edge
   * - ``rst_smp_n`` alone
     - bank read or coefficient read in flight
     - ERROR
   * - ``rst_smp_n`` alone
     - load running
     - stops; the taps return to the identity filter; the bank is unchanged
   * - ``rst_smp_n`` alone
     - store running
     - stops; phases whose word was written hold the new word, the others
       the old one
   * - ``rst_smp_n`` alone
     - new transfer while in reset
     - ERROR, until the AHB side sees the sample domain out of reset; an
       ADAPT_MASK write is not made, and the mask reads 0 after the reset
       (release 1.1)
   * - ``hresetn`` alone
     - request taken by the sample side (cycle T passed)
     - the access finishes on the sample side; the AHB side is idle after
       reset and waits for the acknowledge to fall before its next request
   * - ``hresetn`` alone
     - request not yet taken (waiting behind the sequencer, or before T)
     - dropped if the sample side sees the request fall first
   * - ``hresetn`` alone
     - ADAPT_MASK (release 1.1)
     - keeps its value, as every sample-domain register does
   * - ``hresetn`` alone
     - first transfer after release
     - taken in the first cycle; its data phase waits for the old
       acknowledge to fall and for an access taken before the reset to end
       (see the specification, AHB reset)
   * - both
     - any
     - both sides start afresh; the sample side ignores the request until
       it has seen it low

At the third hclk edge after the sample domain's internal reset asserts
(Handshake, rule 5), a transfer still waiting starts its ERROR response,
and the reset wins over an acknowledge at the same edge. A transfer to a
sample-domain address whose address phase comes while the synchronized
reset is asserted gets ERROR at once.

Release 1.2
===========

Release 1.2 changes nothing at the top's ports or in the address map, and
every register reads and behaves as in release 1.1. ID keeps version 2,
because software sees no difference. The release lowers power with clock
gates that are open in every cycle in which a register behind them must
take a value, so the gates are invisible at the ports (see the
specification, Release 1.2 power).

Release 2.0
===========

Release 2.0 is the 1.4 GS/s grade: ``clk_smp`` runs at 175 MHz (5.714 ns)
and ``hclk`` stays at 75 MHz. The ports, their edges and the address map
are those of release 1.2, and ID reads version 3, so that software can tell
the grade. The handshake rules above hold unchanged. What changes is the
number of cycles that some responses take, because the profile bank reads
its macros in two cycles and the filter multiplies by a copy of its taps
(see the specification, Release 2.0).

.. list-table::
   :header-rows: 1

   * - Response
     - Release 1.2
     - Release 2.0
   * - Adaptation loop, as the testbench counts it
     - 8 cycles
     - 9 cycles
   * - Profile load, as the testbench counts it
     - 3 cycles
     - 4 cycles
   * - Hold of a load taken in cycle T
     - T to T+19, rearmed at edge T+20
     - T to T+27, rearmed at edge T+28
   * - Acknowledge of a bank word read taken in cycle T
     - edge T+3
     - edge T+4
   * - Next access after a bank read taken in T0, after an AHB reset
     - T0+4
     - T0+5
   * - ``out_data`` shows a phase released by ADAPT_MASK in cycle T
     - from T+12
     - from T+13
   * - ADAPT_MASK write taken in cycle T: the last hit captured before it
       writes its accumulators at edge T+6
     - the filter's taps change at T+6
     - the filter's taps (the copy) change at T+7
   * - Coefficient read, bank word write, register access
     - as in release 1.2
     - unchanged

At the partition's pins the profile word arrives in cycle R+3 for a read
request registered in cycle R, and is written into the phase's accumulators
and its tap copy at edge R+5. Every other partition pin keeps its cycle: a
readout request in cycle k returns in cycle k+2, and a hit's error or skip
in cycle c+6.
