===================================
Floorplan check on a bad database
===================================

``scripts/check_floorplan.tcl`` was run on a copy of the part-2 database in
which one history macro (``u_history.g_window_macro[1]``) had been turned to
MX and the pin ``out_data[0]`` moved to the west edge on Metal3. It failed
with exit code 1:

.. code-block:: text

   FAIL keepout:halo: 733 cells within 5 x 5 um of a macro
   FAIL pins:sides: 1 of 389 pins misplaced {out_data[0] on west at 0.479, wanted south 0.6423656499636893 to 1.000}
   FAIL macros:arrangement: 4 macros, 3 faults {u_history.g_window_macro\[1\].u_sram.u_mem is MX, wanted R0} ...
   10 passed, 3 failed

Turning the macro about its origin also moved it over the cells of the
channel, which the keep-out check found. On the unchanged database the same
check gave 13 passed, 0 failed. A run in which the database could not be read
also ended with exit code 1. Not tried on a bad input: the scan and layer
checks.
