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

   make antenna-strict
   antenna deck: 1533.45 s, 3631260 kB
   build/antenna/top.lyrdb: 0 markers over 31 rules

The deck took 26 minutes and 3.6 GB on the release layout (run tb-12). It
found no marker on any of its 31 rules (Ant.a to Ant.i, each metal and via),
so nothing was changed in ``flow/scripts/top_block_diodes.tcl``.

To see that the deck finds such a fault, ``make antenna-strict-selftest``
takes the partitions' input diodes out of a copy of the GDS and runs it
again. On the release layout it took 1,551 diodes out and reported 208
markers, on the upper metals of the nets that had lost their diode, in
25 minutes:

.. code-block:: text

   build/antenna/no_diodes.gds: 1551 instances of sg13g2_antennanp taken out
   antenna deck: 1489.22 s, 3621936 kB
   Ant.b_Metal3: 32
   Ant.b_Metal4: 40
   Ant.b_Metal5: 44
   Ant.b_TopMetal1: 46
   Ant.b_TopMetal2: 46
   build/antenna/no_diodes.lyrdb: 208 markers over 31 rules

The same commands, run by hand on the tb-11 GDS before the correlated build,
found no marker there, and 689 with its 1,554 diodes taken out.

DRC with the kit's extra rules
==============================

The top's sign-off runs the kit's main DRC deck without its extra rules, as
the sign-off allows for a block of over 10,000 cells; the partition's runs
include them. ``make drc-extra`` writes a copy of the top's configuration
under ``build/drc_extra/`` without that setting and runs ``signoff run ...
--only drc`` on it, with its own output folder.

The top's configuration without that setting runs the kit's main decks
(front end, back end, wells) and six decks of extra rules. The run on the
release layout (run tb-12) started at 04:34 and was still running at 07:20,
when this was written, so it gave no verdict. The decks that had ended:

.. list-table::
   :header-rows: 1

   * - Deck
     - Markers
   * - Front end, 41 rules
     - 0
   * - Wells, 9 rules
     - 0
   * - Back end, 540 rules
     - 8 (M2.a 4, M2.b 4), inside the partitions, see below
   * - Extra rules, decks 1, 2, 3 and 5 (91 rules)
     - 0
   * - Extra rules, deck 0 (181 rules of wells, active and their fill) and
       deck 4 (the latch-up rules LU.c and LU.c1)
     - not ended after 2 hours 40 minutes each, on one core each

The eight back-end markers are the ones that the top's release run lists
too, and which the sign-off does not count there, since it checks the
partitions as black boxes passed by their own run. They lie at one spot of
each partition copy, at partition coordinates (80.74, 887.19) to (80.75,
887.32): a 5 nm by 130 nm Metal2 patch that the router put on
``part_id[0]`` to fill the step between the Metal2 of a Via2 and of a Via1
beside the input diode. Merged with the vias' metal, the patch leaves an
outline with no width or space below the rules (the union, checked with
KLayout's own width check at 0.2 um, has no marker), and the partition's own
whole run, with the extra rules, reports none. The markers name the patch's
own short edges, which no longer exist once the shapes are merged. We left
the patch as the router made it.

So the extra rules are checked on the top's own wiring only as far as decks
1, 2, 3 and 5 go. The partition's whole runs, release included, run all six
extra decks on its layout and pass. An earlier run on the tb-11 layout was
stopped after 77 minutes with the same two decks unfinished. A run of these
two decks needs more than the three hours that a session gives it here, and
stays open.
