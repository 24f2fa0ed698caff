==========================================
Top: the bank's data registers and the hub
==========================================

Runs top-15 to top-18, on the top netlist after the profile bank's write word
was changed from a shift register to direct loads of each tap, and its
read-back to a one-hot choice (commit 2d5d358), and after the read register
lost its enable (commit 2847880). The partition's placement and abstract are
those of run part-4.

The write word's bits used to move 24 places at a time across the six
macros' slices, so we expected its wires to be the ones that cross the bank's
top row between the upper register channel and the hub logic north of the
bank. With each bit loaded straight from the return bus or the AHB data, the
overflow did not fall. Moving the bank's registers to their macro pins after
global placement (a script run after the regions are dropped) made it worse:
the hold and choice logic in front of each write register stays north with
the sequencer, and each of the 192 bits then carries its own wire across the
row instead of sharing the two buses.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - WNS (ns)
   * - top-13
     - before these changes
     - 920
     - 0.00
   * - top-15
     - direct loads, one-hot read-back
     - 1,088
     - 0.00
   * - top-16
     - read registers moved to their pins
     - 2,090
     - 0.00
   * - top-17
     - read and write registers, with up to three levels of their input
       logic, moved to their pins
     - 8,045
     - 0.00
   * - top-18
     - moves dropped, read register without enable (kept)
     - 1,261
     - 0.00

The moving script was dropped. The overflow that is left (top-18: 1,247
vertical and 14 horizontal gcell tracks, worst slack +0.49 ns at placement)
sits where it did in top-13, at the height of the bank's top row. The cause
is where the sequencer's per-bit logic is placed rather than how the word is
loaded, and the next fix is to steer the bank's data logic into the hub's
part beside the upper channel, or to change the bank's arrangement, which
needs a new review.
