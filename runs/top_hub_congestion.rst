=========================
Top: congestion in the hub
=========================

Runs top-1 to top-6 of the run table.

The top's first global route (top-1) overflowed by 24,975 gcell tracks, almost
all on the vertical layers inside the hub, at the bank columns' sides and in
the gap between them. The hub was 880 um wide, which left 47 um beside the
two 416.64 um columns. The bands had no overflow. The nets in the crowded
gcells are mostly the bank's 192-bit read and write words
(``u_profile_bank.read_word``, ``u_profile_bank.write_word``): four of the six
macros have their pins in the upper register channel, so their data and
address wires pass the lowest row vertically on their way to the south band
and to the sequencer above.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
   * - top-1
     - hub 880 um, placement density 0.60
     - 24,975
   * - top-2
     - partition 222 rows high, strip 5537.76 x 1107.54, hub 994 um
     - 8,466
   * - top-3
     - placement density 0.40, which spread the hub's logic off the bank
     - 6,994
   * - top-4
     - global-route reserve 0.3 on Metal2, 0.2 on Metal4 and TopMetal1
     - 2,024
   * - top-5
     - soft blockages over the gaps beside the bank columns
     - 2,112
   * - top-6
     - setup repair at placement
     - 2,355

Soft blockages did not help, so the gaps are crowded by wires, not by cells.
The overflow that remains is all in the hub (903 vertical and 49 horizontal
gcell edges in top-6), so the top does not yet meet the zero-overflow target.

Timing. In every top run nearly all negative slack starts at ``test_mode``
(through the reset synchronizer's bypass to every reset pin) and at
``scan_en`` (to every scan enable across the 5.5 mm strip). The layout
constraints leave both free and time them at the 6.666 ns functional period
with a 1.0 ns input delay, although both are static in functional mode and
``scan_en`` switches only at the 25 MHz shift clock. In top-6 these two are
the only failing starts (-0.77 ns and -0.61 ns), and every functional path
meets.

.. code-block:: text

   failing endpoints 19
   -0.771349 test_mode
   -0.605928 scan_en

Open: the hub's vertical overflow, and the constraint on the two test
controls in the layout's SDC.
