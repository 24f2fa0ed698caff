=====================================
Layout checks beyond the sign-off
=====================================

Two checks of the routed top are left to the project. Both run by hand on the
top's merged GDS (``build/backend/tieq_top/views/final.gds``), since each
takes over 20 minutes, and CI leaves them out. The GDS is the one of the
correlated build (runs be-23 and tb-12, commit 25f80f1 and later; the release
build of the same flow gives the same DEF).

Stricter antenna deck
=====================

The kit's antenna deck passes a gate whose net reaches a diode only through a
higher metal, which is the case for every net into a partition's pin, since
the partition's abstract has no antenna figures and the flow puts a diode
(``sg13g2_antennanp``) beside each of them. ``make antenna-strict`` builds a
stricter copy of the deck under ``build/antenna/`` by three edits: no diode
is taken as present, and a diode of over 0.16 um2 on the net sets its ratio
to zero only where it is joined on the layer being checked. The copy is made
afresh at each run and never committed.

.. code-block:: text

   make antenna-strict          # klayout -b -r strict.drc, 2 threads
   antenna deck: 1354 s
   build/antenna/top.lyrdb: 0 markers over 31 rules

The deck took 22 minutes and 3.9 GB. It found no marker on any of its 31
rules (Ant.a to Ant.i, each metal and via), so nothing was changed in
``flow/scripts/top_block_diodes.tcl``.

To see that the deck finds such a fault, ``make antenna-strict-selftest``
takes the 1,554 diodes out of a copy of the GDS and runs it again. That run
took 22 minutes and reported 689 markers, every one on a net into a
partition's pin:

.. code-block:: text

   Ant.b_Metal3: 124
   Ant.b_Metal4: 136
   Ant.b_Metal5: 143
   Ant.b_TopMetal1: 143
   Ant.b_TopMetal2: 143
   build/antenna/no_diodes.lyrdb: 689 markers over 31 rules

An earlier run of the deck on the tb-11 GDS (build of c8ccfdb) also found no
marker.

DRC with the kit's extra rules
==============================

The top's sign-off runs the kit's main DRC deck without its extra rules, as
the sign-off allows for a block of over 10,000 cells; the partition's runs
include them. ``make drc-extra`` writes a copy of the top's configuration
under ``build/drc_extra/`` without that setting and runs ``signoff run ...
--only drc`` on it, with its own output folder.

The result of this run is given below once it has ended.
