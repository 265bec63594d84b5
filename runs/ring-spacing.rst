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
   * - Recorded sign-offs, first
     - 7f2dbba
     - ``make signoff SIGNOFF_ARGS=--record``, ``petunia`` and then ``petunia3``, each with the
       kit's extra DRC rules and the own deck
   * - The current-density check before and after its mend
     - 3975f52 and 2343957
     - ``make ir-em`` at the place stage and on the released layouts of each level, on a fresh
       build of 3975f52's layouts (the same as c92ff56's); the check of 3975f52 run by hand on
       the same solutions; ``make ir-em-cases`` with each check
   * - Recorded sign-offs, release 1.5
     - 2343957
     - ``make signoff SIGNOFF_ARGS=--record``, ``petunia3`` and then ``petunia``, with the own
       checks and views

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
     - 52% of the allowed (TopVia2, ``u_pad_vss_south_0``); spokes TopMetal2 10%, TopMetal1 6%,
       by the check of 7f2dbba (4% and 6% by that of 2343957, below)
     - the same
   * - Idle power, ``make idle-power``
     - 9.0% (3.878 of 43.279 mW)
     - the same

The setup slack moved by 0.02 ps, through the extraction's coupling to the moved top metal.
Every other figure that ``runs/signoff.csv`` records for ``petunia-slits`` is unchanged.

``make signoff LEVEL=petunia3 SIGNOFF_ARGS=--record`` at 7f2dbba ended ``SIGNOFF FAIL
petunia3-slits (not signed off): 30 passed; failed: faults``. Every other check passed, drc
included (5,098 s, the kit's rules with the extra decks and the own deck, no counted marker),
with setup +0.65586 ns, hold +0.15463 ns and 12 of 12 goals. The faults check failed on the
clean run of its fault "four of the six VDD pads feed no spoke", ``make ir-em LEVEL=petunia3
POWER_STAGE=place``, and make stopped before the own checks and views. The layout was not the
cause; the current-density check was (next section).

The current-density check
-------------------------

The drop solver solves a wide shape as parallel lines, and the lines of its different columns
need not line up. Up to 3975f52, ``tests/power/ir_em_check.py`` gave each line of a shape the
width up to its neighbours, and took as neighbours every line of the shape that runs the same
way, wherever it lies along that way. In ``petunia3``'s place-stage solution, the VSS TopMetal1
line at y 2365.972 um, x 1878.58 to 1887.29 um, lies in the VSS spoke of ``u_pad_vss_north_1``,
one TopMetal1 box 40 um wide (x 1870.08 to 1910.08, y 2339.26 to 2382.00). Lines of other
columns lie at y 2365.401 (x 1890.29 to 1901.58) and y 2366.042 (x 1887.29 to 1890.29); neither
runs beside the piece, but together they gave it 0.32 um, so its 4.029 mA read as 12.571 mA/um,
120% of the allowed 70% (84% of the DC limit), and the check failed. The lines that run beside
it lie at y 2355.287 and 2376.657: 10.7 um of metal, 0.38 mA/um, 4% of the allowed. Moving the
north ring by 1 to 2 um moved the solution's lines so that these three came within 0.64 um of
each other. The same widths fed the spokes' rows.

From 2343957 the check takes, for each piece, the nearest line on either side whose span
overlaps the piece's own span, and the shape's edge where there is none; the layers' table and
the spokes' rows both use it. Limits, the share and the via figures are unchanged. Runs on one
fresh build of 3975f52's layouts, the check of 3975f52 against that of 2343957:

.. list-table::
   :header-rows: 1

   * - Run
     - Check of 3975f52
     - Check of 2343957
   * - ``petunia3``, place stage
     - FAIL: VSS TopMetal1 1 of 9,963 pieces over, 12.571 mA/um at (1882.9, 2366.0), 4.029 mA
       over 0.32 um
     - PASS: VSS TopMetal1 10% of the allowed, 6.471 mA over 6.00 um at (750.1, 367.9); every
       other line of the report unchanged
   * - ``petunia``, place stage
     - PASS
     - PASS, the same report line for line
   * - ``petunia3``, released layout
     - PASS; VDD TopMetal2 11%, spokes' TopMetal2 11% (6.284 mA over 5.30 um)
     - PASS; VDD TopMetal2 9% (10.080 mA over 10.00 um), spokes' TopMetal2 4% (3.220 mA over
       8.00 um); every other line unchanged: drop 0.41% and 0.65%, TopVia2 72%, spokes'
       TopMetal1 11%
   * - ``petunia``, released layout
     - PASS; VDD TopMetal2 10%, spokes' TopMetal2 10% (6.130 mA over 5.30 um)
     - PASS; VDD TopMetal2 7% (8.008 mA over 10.00 um), spokes' TopMetal2 4% (3.953 mA over
       8.00 um); every other line unchanged: drop 0.46% and 0.45%, TopVia2 52%, spokes'
       TopMetal1 6%
   * - ``make ir-em-cases``
     - FAIL: the case ``beside`` reads 13.333 mA/um over 0.30 um, 127% of the allowed, on both nets
     - PASS: ``beside`` reads 0.400 mA/um over 10.00 um; ``narrow`` fails 2 of 4 pieces on each net

The case ``beside`` is a 40 um TopMetal1 box whose 4 mA line has lines of other columns 0.3 um
away, and ``narrow`` a 2 um strap carrying 25 mA beside a line hemmed in 0.2 um away by lines
that run beside it; the target fails unless ``beside`` passes and ``narrow`` fails as stated.

A piece whose neighbour overlaps only part of its span takes that neighbour's line for the whole
span, which can only narrow it.

Sign-off of release 1.5
-----------------------

``make signoff SIGNOFF_ARGS=--record`` at 2343957, on the same build of the layouts, ``petunia3``
and then ``petunia``; each ran the kit's deck with the extra rules and the own deck, then every
own check on the netlist after the ``margin`` stage and on the slits' layout, and the views.
``runs/signoff.csv`` did not change: every recorded figure equals the earlier record's.

``petunia3``: ``SIGNOFF PASS petunia3-slits: 31 passed``, 12 of 12 goals, then every own check
(``IR EM PASS``, idle power 7.8%, 4.300 of 55.048 mW) and ``VIEWS PASS``. Setup +0.655856 ns
(shift, slow), hold +0.154626 ns (func, fast):

.. code-block:: text

   PASS  drc          4 of 4 items passed, 4265 s
     own/wide_space   pass   1 rules ran
     gds/wires        pass   0 shapes of the database are missing from the GDS
     gds/cells        pass   0 cells differ between the GDS and the database
     deck             pass   ran 863 KLayout rules, density
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       8 of 8 items passed, 254 s
     vdd_pads_without_spokes  pass  the command exited with 2 and printed 'FAIL supply pad'
   SIGNOFF PASS petunia3-slits: 31 passed; not applicable: rebuilt, levels, record

``petunia``: ``SIGNOFF PASS petunia-slits: 31 passed``, 12 of 12 goals, then every own check
(``IR EM PASS``, idle power 9.0%, 3.878 of 43.279 mW) and ``VIEWS PASS``. Setup +0.783839 ns,
hold +0.125447 ns:

.. code-block:: text

   PASS  drc          4 of 4 items passed, 3446 s
     own/wide_space   pass   1 rules ran
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       7 of 7 items passed, 231 s
     vdd_pads_without_spokes  pass  the command exited with 2 and printed 'FAIL supply pad'
   SIGNOFF PASS petunia-slits: 31 passed; not applicable: rebuilt, levels, record

Not run at release 1.5: ``signoff run ... --release`` at either level, a fresh clone through
the whole sign-off, ``make clock-report`` and ``make port-timing`` (the clock trees and signal
wires are release 1.4's).
