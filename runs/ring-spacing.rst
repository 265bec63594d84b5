TopMetal2 ring spacing, rule TM2.bR (release 1.5)
=================================================

The kit's rule table holds TopMetal2 lines, one of which is wider than 5.0 um, at least 5.0 um
apart where they run side by side for more than 50.0 um (rule TM2.bR, not checked inside IND
regions). Release 1.4 broke it three times at ``petunia`` and twice at ``petunia3``, and its
sign-off passed, because the kit's deck does not report these pairs. Release 1.5 draws the core
ring so that the rule holds and adds a deck of the project's own that measures it. The RTL, the
constraints, the synthesis, the cells, their places, the clock trees and every signal wire are
release 1.4's.

What ran
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
   * - Release 1.4 built again
     - db2c49a (release 1.4)
     - ``make slits`` at each level from an empty build folder; the routed database of
       ``petunia`` equals release 1.4's recorded sum (``2dd5b2f0...``)
   * - The kit's TopMetal2 table
     - db2c49a
     - the kit's ``run_drc.py --table=topmetal2`` (recommended rules on) on ``petunia``'s GDS, in
       deep and in flat mode
   * - The own deck on release 1.4
     - 7f2dbba
     - ``klayout -b -r signoff/rules/wide_space.drc`` with ``input``, ``top_cell`` and ``report``
       on release 1.4's GDS of each level
   * - This tree's build
     - c92ff56
     - ``make slits`` at each level, from the grid stage on
   * - The own deck on this tree's build
     - 7f2dbba
     - as above, on this tree's GDS of each level
   * - Recorded sign-offs
     - 7f2dbba
     - ``make signoff SIGNOFF_ARGS=--record``, ``petunia`` and then ``petunia3``, each with the
       kit's extra DRC rules and the own deck

The breaks
----------

On release 1.4's GDS the own deck reports these markers (the box of the space between the two
lines, um):

.. list-table::
   :header-rows: 1

   * - Level
     - Where
     - Lines
     - Space
   * - ``petunia``
     - x 351.1 to 2177.6, y 350.44 to 354.44 (centre 1264.32, 352.44)
     - the ring's south sides, VDD (10 um) and VSS (10 um)
     - 4.00 um over 1,820 um
   * - ``petunia``
     - x 351.1 to 2177.6, y 2178.16 to 2182.16 (centre 1264.32, 2180.16)
     - the ring's north sides, VSS and VDD
     - 4.00 um over 1,820 um
   * - ``petunia``
     - x 352.4 to 2176.2, y 2163.44 to 2168.16 (centre 1264.32, 2165.80)
     - the mesh's last TopMetal2 strap (VDD, 6 um) and the ring's north VSS side
     - 4.72 um over 1,820 um
   * - ``petunia3``
     - x 351.1 to 2350.4, y 350.44 to 354.44
     - the ring's south sides
     - 4.00 um over 1,993 um
   * - ``petunia3``
     - x 351.1 to 2350.4, y 2348.26 to 2352.26
     - the ring's north sides
     - 4.00 um over 1,993 um

The grid script drew the ring with 4 um between its sides on both top metals, and the north
side 6 um from the core, where at ``petunia`` the mesh's last TopMetal2 strap ends 1.28 um
beyond the core's top edge. At ``petunia3`` that strap lies 24.8 um below the ring.

Why the sign-off passed
-----------------------

The sign-off runs the kit's deck, recommended rules included (its note on the bond pads' Pad.fR
markers shows that). The deck measures TM2.bR as a separation between TopMetal2 and the part of
it wider than 5 um (the metal shrunk and grown by 2.5 um), with projection limits of 50 um and
with shielding on. Its TopMetal2 table, run alone on release 1.4's ``petunia``, reports no
marker in deep mode (66 s) or in flat mode (288 s). The same separation with shielding off
(``transparent``) reports the three pairs above; so does a plain space check of TopMetal2 with the
same projection limits. So the kit's measurement hides a pair of wide lines behind their own
coincident edges. This was seen on these two layouts, not traced inside KLayout.

The own deck
------------

``signoff/rules/wide_space.drc`` takes every space or notch of TopMetal2 (drawn, outside IND)
under 5.0 um with a projected run of more than 50.0 um, and keeps the ones whose gap touches a
part wider than 5.0 um. Every configuration lists it under ``[decks] own``, so the sign-off's
``drc`` check carries it as ``own/wide_space/TM2.bR``. On release 1.4's GDS it fails with the
markers above (three at ``petunia``, two at ``petunia3``); on this tree's GDS it finds none at
either level. A plain space check with the same limits also finds sixteen pairs of the west
pads' 3.33 um TopMetal2 connections at 4.26 um over 52.7 um; neither line is wider than 5 um, so
the rule does not apply and the deck does not report them.

The deck reads the drawn layer only, as the kit's does; fill has rules of its own. The slits'
gaps in the spokes are notches of 2.8 um between straps of 19.8 um (VDD, TopMetal2). The deck
takes notches too and passes them at both levels, so no open stretch of a gap runs more than
50 um; the longer of the two read by hand, at ``u_pad_vdd_north_0``, runs 41.3 um from the ring to the pad's
own metal.

The mend
--------

``flow/grid.tcl`` (commit c92ff56) sets the ring's spacing per layer, 4 um on TopMetal1 and
5 um on TopMetal2, and its core offsets to 6 um on the west, south and east sides and 7 um on
the north side. The TopMetal2 sides run north and south, so the outer VDD side moves 1 um
outward on the south side, and on the north side VSS moves 1 um and VDD 2 um outward; the
TopMetal1 sides, east and west, keep their places and grow 1 um at the south end and 2 um at the
north end. The spokes
follow the ring, as the grid script and the ``slits`` stage find it by query.

.. list-table::
   :header-rows: 1

   * - Shape (``petunia``, y in um)
     - Release 1.4
     - Release 1.5
   * - South VDD side (TopMetal2)
     - 340.44 to 350.44
     - 339.44 to 349.44
   * - South VSS side (TopMetal2)
     - 354.44 to 364.44
     - 354.44 to 364.44
   * - Last TopMetal2 strap (VDD)
     - 2157.44 to 2163.44
     - 2157.44 to 2163.44
   * - North VSS side (TopMetal2)
     - 2168.16 to 2178.16
     - 2169.16 to 2179.16
   * - North VDD side (TopMetal2)
     - 2182.16 to 2192.16
     - 2184.16 to 2194.16

Every stage from the grid on ran again at both levels (``make slits``, 8 threads each). The
routed DEFs of both levels, after the ``slits`` stage, have the same COMPONENTS, NETS, VIAS and
ROWS sections as release 1.4's, byte for byte, and the same special-net shapes on every layer
below TopMetal1. What differs is VDD's and VSS's TopMetal1 and TopMetal2 shapes, their TopVia2
arrays, and the grid's pin shapes on those layers: so the cells, their places, the clock trees
and every signal wire are release 1.4's. The ``slits`` stage's own GDS comparison passes at both
levels. The pictures of the routed layouts are equal to release 1.4's byte for byte (they draw
no supplies); the floorplan pictures, which draw the grid, are new.

Sign-off
--------

``make signoff LEVEL=petunia SIGNOFF_ARGS=--record`` at 7f2dbba on this tree's build: ``SIGNOFF
PASS petunia-slits: 31 passed``, 12 of 12 goals, then every own check and ``VIEWS PASS``. Its
``drc`` check (3,327 s) ran the kit's 863 rules with the extra rules and density, and the own
deck:

.. code-block:: text

   PASS  drc          4 of 4 items passed, 3327 s
     own/wide_space   pass   1 rules ran
     gds/wires        pass   0 shapes of the database are missing from the GDS
     gds/cells        pass   0 cells differ between the GDS and the database
     deck             pass   ran 863 KLayout rules, density
   PASS  frozen       19 of 19 items passed, 417 s
   SIGNOFF PASS petunia-slits: 31 passed; not applicable: rebuilt, levels, record

The figures that the grid could move, against release 1.4's recorded run:

.. list-table::
   :header-rows: 1

   * - Figure (``petunia``)
     - Release 1.5
     - Release 1.4
   * - Setup and hold at worst, sign-off
     - +0.783839 ns, +0.125447 ns
     - +0.783857 ns, +0.125447 ns
   * - Static drop at 1.25 times the peak (122.79 mW), ``make ir-em``
     - 5.46 mV (0.46%) VDD, 5.44 mV (0.45%) VSS
     - 0.46% VDD, 0.45% VSS
   * - Worst current density, ``make ir-em``
     - 52% of the allowed (TopVia2, ``u_pad_vss_south_0``); spokes TopMetal2 10%, TopMetal1 6%
     - the same
   * - Idle power, ``make idle-power``
     - 9.0% (3.878 of 43.279 mW)
     - the same

The setup slack moved by 0.02 ps, through the extraction's coupling to the moved top metal.
Every other figure that ``runs/signoff.csv`` records for ``petunia-slits`` is unchanged.

``make signoff LEVEL=petunia3 SIGNOFF_ARGS=--record`` at 7f2dbba ended ``SIGNOFF FAIL
petunia3-slits (not signed off): 30 passed; failed: faults``. Every other check passed, drc
included (5,098 s, the kit's rules with the extra decks and the own deck, no counted marker),
with setup +0.65586 ns, hold +0.15463 ns and 12 of 12 goals. The faults check failed because
its clean run of ``make ir-em`` fails: one VSS TopMetal1 piece, 0.32 um wide at (1882.9,
2366.0) near ``u_pad_vss_north_1``, carries 4.029 mA, 12.571 mA/um, 120% of the allowed 70%
(84% of the DC limit). The piece lies on the VSS spoke of ``u_pad_vss_north_1``, 1.7 um beyond
the moved north VDD side of the ring; its cause is not traced and it is not mended. So ``petunia3`` is not signed off at release 1.5, and make
stopped before the own checks and views.
