Slits in the supply spokes (release 1.2)
=========================================

The kit's extra DRC rules, run on both levels' released GDS with the fill of commit 19574c2
(``signoff run signoff/LEVEL-drc.toml --only drc``, run record "Release 1.1", section Extra DRC
rules), marked rule Slt.c of TopMetal1 and TopMetal2 (no piece wider than 30 um without a slit),
four markers of each layer at each level, and nothing else. Release 1.2 clears them by a
metal-only ECO on the top metals of each level's released database, named ``slits``
(``eco/slits/``). Nothing is re-implemented: ``rtl/``, the flow's scripts (the grid script
included), the testbench and its cases are release 1.1's, and the routed databases that this
tree builds are release 1.1's byte for byte (section The start).

What ran
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
   * - Extra DRC rules on the released GDS
     - 1354121
     - ``signoff run signoff/LEVEL-drc.toml --only drc`` at each level, the markers below
   * - ECO trial
     - 5ac3268, c422522
     - ``make slits`` and ``make slits LEVEL=petunia3`` in the release 1.1 build folder, with
       the GDS comparison, ``signoff run signoff/LEVEL-slits.toml --only frozen`` and ``make
       slits-picture``
   * - Release 1.1's power and clocks on this tree
     - c422522
     - ``make ir-em POWER_STAGE=route`` and ``make clock-report ECO=none`` at each level in the
       same folder (the clock report on the extraction of release 1.1's sign-off at
       ``petunia``, and of ``signoff run signoff/petunia3.toml --only parasitics`` at
       ``petunia3``): the "release 1.1" columns below
   * - Rebuilds of the start
     - 1354121, 5ac3268, c422522
     - builds from empty folders, hashed (section The start)
   * - ``petunia``'s recorded sign-off
     - 5ac3268
     - ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder:
       flow, ECO, GDS, ``signoff/petunia-slits.toml`` with the extra rules, own checks and
       views, 71 minutes; then ``make clock-report`` there, and the spokes' density from its
       drop analysis (``tests/power/ir_em_check.py --spokes`` of c422522)
   * - ``petunia3``'s recorded sign-off
     - c422522
     - the same at ``LEVEL=petunia3`` in a fresh clone, started when ``petunia``'s had ended,
       95 minutes; then ``make clock-report LEVEL=petunia3`` and the spokes' density there
   * - ``petunia3``'s release run
     - b624ac7
     - ``signoff run signoff/petunia3-slits.toml --release`` on its recorded run's build folder:
       ``SIGNOFF PASS``, 31 passed
   * - ``petunia``'s release run
     - 8a335f5
     - ``signoff run signoff/petunia-slits.toml --release`` on the recorded run's build folder:
       ``SIGNOFF PASS``, 31 passed
   * - ``petunia``'s fresh clone
     - a5de3af
     - ``make signoff`` in a fresh clone with an empty build folder, then ``make clock-report``
       there: ``SIGNOFF PASS``, 31 passed, the record check among them (section Fresh clones)
   * - ``petunia3``'s fresh clone
     - a5de3af
     - the same at ``LEVEL=petunia3``, started when ``petunia``'s had ended: ``SIGNOFF PASS``,
       31 passed, the record check among them

The markers
-----------

``eco/slits/markers.py`` reads each Slt.c marker of the release's report and finds which shape
it marks. Every marker lies wholly (100.0% of its area) inside the shapes that the grid script
drew for a spoke, so none marks a pad cell's own metal. Each covers the spoke's body from the
ring to the pad, and, where the spoke goes on into the I/O cell, its part there:

.. list-table::
   :header-rows: 1

   * - Level
     - Rule
     - Marker box (um)
     - What it marks
   * - ``petunia``
     - Slt.c.TM2, 4
     - (556.50, 281.50) to (621.50, 350.44) and three more of 65.00 x 68.34 to 68.94 um
     - each VDD spoke on TopMetal2, its body and its 65.00 x 38.50 um part inside the I/O cell
       up to the pad's pin (``u_pad_vdd_south_0``, ``_south_1``, ``_north_0``, ``_north_1``)
   * - ``petunia``
     - Slt.c.TM1, 4
     - (670.08, 300.00) to (710.08, 364.44) and three more
     - each VSS spoke on TopMetal1, its 40 um body and its 20 um part inside the I/O cell
       (40.00, 30.42, 38.58 and 32.58 um wide)
   * - ``petunia3``
     - Slt.c.TM2, 4
     - (583.50, 281.50) to (648.50, 350.44) and three more
     - as at ``petunia``: each VDD spoke with its 65.00 x 38.50 um part inside the I/O cell
   * - ``petunia3``
     - Slt.c.TM1, 4
     - (730.08, 300.00) to (770.08, 364.44) and three more
     - three VSS spokes with their part inside the I/O cell (30.42, 40.00 and 40.00 um wide);
       at ``u_pad_vss_north_1`` the body alone, (1870.08, 2338.26) to (1910.08, 2382.00),
       since its part inside the cell is only 22.58 um wide: that is the neck of section The
       neck

The ECO
-------

``eco/slits/slits.tcl`` runs in OpenROAD on ``build/final/petunia.odb`` (the database that the
sign-off reads) and writes ``build/slits/``. It finds the spokes by query: shapes of VDD or VSS
on TopMetal1 or TopMetal2, wider than 30 um on both sides, outside the core. It found the eight
spokes of each level and no other shape. Each is drawn again as straps of equal width, as few as
keep each at most 28 um, with gaps of 2.8 um in the metal itself, lengthwise, so along the
current; the kit's slit layer is not used. The part of a VSS spoke inside its pad is drawn as
wide as the spoke within the pad's outline and slit the same way. A gap stops short of a row of
via cuts only where cuts lie within 1.4 um of it, keeping 2 um of metal beyond the row; no via
is moved, added or removed.

.. list-table::
   :header-rows: 1

   * - Spoke
     - Width
     - Straps
     - Gaps, and metal kept across them
   * - VDD, TopMetal2
     - 65.0 um
     - three of 19.8 um
     - two of 2.8 um, from the ring to the pad's pin; at the spokes that a VDD mesh strap's
       TopVia2 array meets at the ring, metal is kept across that gap over the ring's 10 um and
       2 um more (two spokes at ``petunia``, three at ``petunia3``)
   * - VSS, TopMetal1
     - 40.0 um
     - two of 18.6 um
     - one of 2.8 um on the centre line of the mesh's VSS strap, open from the pad's rail to
       the end of that 6 um strap, which runs under the gap from there; metal is kept across
       the gap over the strap's TopVia2 array onto the VSS ring and 2 um more

Every gap runs through the spoke's part inside the I/O cell up to the pad's own metal: the VDD
pad's pin band (141.5 to 156.5 um from its outer edge) and the VSS pad's rail. The pads' own top
metal is already slit; the pictures below show the VDD pad's two 5 um slits above its pin band.
``build/slits/slits.txt`` lists every spoke's old box, its gaps and its new shapes, and
``build/slits/shapes.csv`` the same as a table, which the GDS comparison, the pictures and the
density report read.

The neck
~~~~~~~~

The mesh's VSS strap nearest ``u_pad_vss_north_1`` at ``petunia3`` lies 29.9 um off the pad's
centre, and release 1.1 kept the spoke's part inside the pad to the pad's width less 7.5 um a
side: 22.58 um under a 40 um body. With the centre gap at the strap, that part would have
joined the left strap over only 1.18 um. The ECO draws the part as wide as the spoke within the
pad's outline, 1880.00 to 1910.08 um (30.08 um), so the left strap joins it over 8.68 um and the
right over 18.60 um. After the ECO the drop analysis puts 14% of the allowed density at worst
on any TopMetal1 shape of ``petunia3`` and 11% on the spokes' TopMetal1, against 58% at the
release's neck. The same rule widens the part of ``petunia3``'s ``u_pad_vss_south_0`` and
``petunia``'s ``u_pad_vss_south_1`` (30.42 to 37.92 um) and ``petunia``'s two north VSS parts,
which lost 1.42 and 7.42 um to the inset (to 40.00 um). The part stays inside the pad's outline,
where the I/O fillers beside it cannot be reached. The release's "0.62 um neck" was the width
that the drop analysis gave the line of its solution at (1882.9, 2365.6) in the spoke's body,
not a drawn width.

The start
---------

The ECO reads one file, the level's ``build/final/petunia.odb``, which ``flow/export.tcl`` writes
from the routed DEF. Builds from empty folders give the same bytes, and the ECO gives the same
database and DEF from them:

.. list-table::
   :header-rows: 1

   * - File (SHA-256)
     - ``petunia``
     - ``petunia3``
   * - ``build/final/petunia.odb``, the ECO's start
     - d2542d53281688a8cd731c8a7a88a768114b9104cd90deac0584a65e62c9d7aa
     - de1e4f31de66b25bce19e324a1163fb49fabce1193cba5b15670f82f873271ed
   * - ``build/slits/petunia.odb``
     - 8f90e1b96b208001b9557069024826c79e08965fe5a4e748599e0324acbf9478
     - 0bdda6efab188bb59b3041357109a3573f541051256aa3f96fa72c04cc1c2236
   * - ``build/slits/petunia.def``
     - fab3540cc122960b5b6cd1f899857bf23bbeec8fa0a83c8098c2d7b718b03fae
     - bfd0f7171fc6f3997673ea9167416e93abbbe8dda0b5122b67b9bfdf9a763efe

At each level the three builds are the release 1.1 folder, a build from an empty folder at
1354121 and the recorded sign-off's (5ac3268 at ``petunia``, c422522 at ``petunia3``). Each of them
rebuilt the routed database and DEF with release 1.1's sums (run record "Release 1.1", section
Rebuilds). The fresh clones of section Fresh clones, and at ``petunia3`` the build of section
The TopVia2 trial, gave the same sums again. The GDS files differ in their header's time stamp
only: the comparison below finds their content equal outside the spokes.

The GDS comparison
------------------

``make slits`` ends with ``eco/slits/compare_gds.py``, an own check: the ECO's GDS against the
released GDS, cell by cell and layer by layer, with every instance of the top cell (cells, pads,
memories, vias, seal ring and every fill cell). It passes only when the top cell's own TopMetal1
and TopMetal2 drawing alone differs, and only inside the spoke shapes that the ECO replaced or
drew. Both levels pass::

    petunia   Instances of the top cell: 828725 released, 828725 ECO, 0 missing, 0 added
              126/0 TopMetal1: 776.368 (449.568 removed, 326.800 added), 0.000 outside the spokes' boxes
              134/0 TopMetal2: 1302.336 (1302.336 removed, 0.000 added), 0.000 outside the spokes' boxes
    petunia3  Instances of the top cell: 1020540 released, 1020540 ECO, 0 missing, 0 added
              126/0 TopMetal1: 749.008 (449.008 removed, 300.000 added), 0.000 outside the spokes' boxes
              134/0 TopMetal2: 1295.616 (1295.616 removed, 0.000 added), 0.000 outside the spokes' boxes

So every fill layer, TopMetal fill included, is as released, and no fill lies in a gap. Seen
failing: given the table of shapes less the rows of ``petunia``'s ``u_pad_vss_south_1``, the
same GDS gives ``FAIL TopMetal1 differs outside the spokes' boxes, within (1948.680, 300.000) to
(1968.000, 340.440)`` and exit 1.

Sign-off of ``petunia``
-----------------------

``make signoff SIGNOFF_ARGS=--record`` from an empty build folder at 5ac3268 ended::

    PASS  frozen       19 of 19 items passed, 385 s
    PASS  lvs          27 of 27 items passed, 1912 s
    PASS  drc          3 of 3 items passed, 3102 s
            note: not counted: 822 markers inside black boxes, where a bond pad meets its I/O cell
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       7 of 7 items passed, 201 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.74298 hold_slack_ns=0.13358 ...
    SIGNOFF PASS petunia-slits: 30 passed; not applicable: lock, rebuilt, levels, record

The DRC ran the deck's 863 rules with the extra rules, Slt.c.TM1 and Slt.c.TM2 among them, and
found no marker outside the kit's black boxes; the 822 uncounted ones are the bond pads' joins
to their I/O cells, as at release 1.1. ``lock`` is not applicable in a clone, which has no locked limits
beside it; ``signoff lock`` passes in the working tree. The frozen check's
figures: 0 cells added, removed, moved and resized, and 2 nets rerouted (VDD and VSS), with
every kept item and layer from Metal1 to TopVia2 unchanged. Every own check then passed on the
ECO's layout and the routed netlist: floorplan and pad order, pad table, scan shift, netlist
BIST, unknown outputs, IR drop and current density, idle power; and ``make views`` ended
``VIEWS PASS``, its GDS equal to ``build/slits/petunia.gds``.

``tests/release/compare_runs.py`` on release 1.1's final report and this one: 115 figures
compared, 112 equal, 2 within the tolerance (the sign-off's drop at the workload's power, 2.216
to 2.255 mV, 0.185% to 0.188%), one run time, and the frozen check's five figures in this run
only. Every setup and hold slack of every mode and corner, the port skew of shift mode and the
clock skew are equal to release 1.1's.

Sign-off of ``petunia3``
------------------------

``make signoff LEVEL=petunia3 SIGNOFF_ARGS=--record`` from an empty build folder at c422522
ended::

    PASS  frozen       19 of 19 items passed
    PASS  lvs          27 of 27 items passed, 2635 s
    PASS  drc          3 of 3 items passed, 4223 s
            note: not counted: 822 markers inside black boxes, where a bond pad meets its I/O cell
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       8 of 8 items passed, 289 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS petunia3-slits: 30 passed; not applicable: lock, rebuilt, levels, record

As at ``petunia``: no DRC marker outside the kit's black boxes with the extra rules, the frozen
check's figures 0, 0, 0, 0 and 2 nets rerouted, every own check passed on the ECO's layout and
the routed netlist, and ``make views LEVEL=petunia3`` ended ``VIEWS PASS`` with its GDS equal to
``build/petunia3/slits/petunia.gds``. Against release 1.1's final report: 115 figures compared,
112 equal, the sign-off's drop at the workload's power within the tolerance (2.459 to
2.494 mV), one run time, and the frozen check's five figures in this run only. Every slack, the
shift mode's port skew (1.428 ns) and the clock reports are equal to release 1.1's. The routed
database, DEF, start and ECO outputs had the sums of section The start.

Release runs
------------

``signoff run signoff/petunia-slits.toml --release`` at 8a335f5, on the recorded run's build
folder, 39 minutes::

    PASS  drc          3 of 3 items passed, 1521 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS petunia-slits: 31 passed; not applicable: lock, rebuilt, levels

``signoff run signoff/petunia3-slits.toml --release`` at b624ac7, on ``petunia3``'s recorded
run's build folder, 48 minutes, ended the same way: ``SIGNOFF PASS petunia3-slits: 31 passed;
not applicable: lock, rebuilt, levels``, ``record`` 20 of 20 items passed, and the same note on
the extra rules.

Nothing was open in either, and every recorded figure was within its bar of
``runs/signoff.csv``. As the
note says, a release run leaves the extra rules out at this size whatever the configuration
asks, so Slt.c is shown clean by the recorded runs above, not by this one.

Fresh clones
------------

Fresh clones of the repository at a5de3af, which holds both levels' records, ran ``make
signoff`` from empty build folders, one level after the other, with ``signoff`` 1.6d. Both
signed off with the extra rules, and every figure that they measure equals the record's.

``petunia``: 62.5 minutes of make, ending::

    PASS  frozen       19 of 19 items passed, 334 s
    PASS  lvs          27 of 27 items passed, 1545 s
    PASS  drc          3 of 3 items passed, 2775 s
            note: not counted: 822 markers inside black boxes, where a bond pad meets its I/O cell
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       7 of 7 items passed, 161 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS petunia-slits: 31 passed; not applicable: lock, rebuilt, levels

The DRC ran the deck's 863 rules with the six decks of the extra rules, Slt.c among them, and
each extra deck's report holds no marker. The record check compared the run's figures with the
rows ``petunia-slits`` of ``runs/signoff.csv``, each within its bar. Every own check then
passed on the ECO's layout and the routed netlist (``PASS`` lines of make's log: utilization
54.5%, pad order and pad table, ``SCAN SHIFT PASS`` with 2,093, 2,093, 2,093 and 2,092 flops
and no wrong output, the netlist BIST bench, ``XCHECK PASS``, ``IR EM PASS``, ``IDLE PASS``),
the GDS comparison against the release passed with the areas of section The GDS comparison,
and ``make views`` ended ``VIEWS PASS``. ``make clock-report`` ran in the clone afterwards.

Figure by figure against the README's table of release 1.2 and this record's figures, the
clone gives the same values:
setup +0.743 ns (shift, slow) and +0.818 ns in func and bist, 2.01 ns typical and 2.73 ns
fast; hold +0.134 ns (fast); 60,232 cells synthesized, 57,028 without buffers and ties, 8,371
registers; die 2528.64 x 2532.60 um; 62.56 mW over the workload run; the sign-off's drop
2.255 mV (0.19%); 13 cycles a sample, 6 sample periods, 3,458 cycles to new taps; mutants 26
of 30 (86.7%) and 17 of 20 in control logic (85.0%); coverage 99.65% of lines and 98.69% of
branches; the shift mode's port skew 1.144 ns; DRC 0 with the extra rules; the frozen check
0, 0, 0, 0 and 2 nets rerouted; drop at 1.25 times the peak 5.40 mV (0.45%) on VDD and
6.85 mV (0.57%) on VSS; current density 53% of the allowed at worst (TopVia2 beside
``u_pad_vss_south_0``), spokes' TopMetal2 10% and TopMetal1 6%; idle power 8.9% (3.768 of
42.400 mW); clock trees of ``clk_core`` 3.150 to 3.874 ns at the slow corner (skew 0.724),
1.361 to 1.636 ns fast, SRAM pins 1.618 to 2.451 ns slow. Its routed database and DEF have
release 1.1's sums (run record "Release 1.1", section Rebuilds), and the ECO's start, database
and DEF the sums of section The start.

``petunia3``: ``make signoff LEVEL=petunia3``, started when ``petunia``'s had ended, 85.0
minutes of make, ending::

    PASS  frozen       19 of 19 items passed, 449 s
    PASS  lvs          27 of 27 items passed, 2298 s
    PASS  drc          3 of 3 items passed, 3817 s
            note: not counted: 822 markers inside black boxes, where a bond pad meets its I/O cell
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       8 of 8 items passed, 231 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS petunia3-slits: 31 passed; not applicable: lock, rebuilt, levels

As at ``petunia``: the six extra decks hold no marker, the record check compared the figures
with the rows ``petunia3-slits``, and every own check passed (utilization 54.1%, pad order
and pad table, ``SCAN SHIFT PASS`` with 2,533, 2,533, 2,533 and 2,532 flops and no wrong
output, the netlist BIST bench, ``XCHECK PASS``, ``IR EM PASS``, ``IDLE PASS``), the GDS
comparison passed with the areas of section The GDS comparison, ``make views LEVEL=petunia3``
ended ``VIEWS PASS``, and ``make clock-report LEVEL=petunia3`` ran in the clone afterwards.
Against the README's table and this record: setup +0.376 ns in func and bist (slow), +0.615 ns
in shift, 1.90 ns typical and 2.67 ns fast; hold +0.124 ns (fast); 74,254 cells synthesized,
70,294 without buffers and ties, 10,131 registers; die 2701.44 x 2702.70 um; 81.15 mW over the
workload run; the sign-off's drop 2.494 mV; 13 cycles a sample, 6 sample periods, 3,471 cycles
to new taps; mutants 27 of 30 and 17 of 20 in control logic; coverage 99.65% and 98.69%; the
shift mode's port skew 1.428 ns; DRC 0 with the extra rules; the frozen check 0, 0, 0, 0 and 2;
drop at 1.25 times the peak 6.28 mV (0.52%) on VDD and 7.00 mV (0.58%) on VSS; current density
72% of the allowed at worst (the TopVia2 cut of section The TopVia2 trial), spokes' TopMetal2
11% and TopMetal1 11%; idle power 7.5% (4.162 of 55.347 mW); clock trees of ``clk_core`` 3.610
to 4.289 ns slow (skew 0.679), 1.590 to 1.886 ns fast, SRAM pins 1.919 to 2.721 ns slow. Its
routed database and DEF have release 1.1's sums, and the ECO's start, database and DEF those
of section The start. One figure differs from the README: the floorplan check's utilization
of the placed core, 54.1% here, which the README gave as 54.0% for ``petunia3``; the database
is release 1.1's byte for byte, so the README's figure was wrong, and it now reads 54.1%.

Before and after
----------------

Release 1.1's figures come from this tree's ``make ir-em POWER_STAGE=route`` and ``make
clock-report ECO=none``, whose drops and densities equal release 1.1's records; the ECO's from
the recorded sign-off. Densities are the worst piece, as a share of the allowed 70% of the DC
limit and of the limit itself.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``petunia``, release 1.1
     - ``petunia``, slits
     - ``petunia3``, release 1.1
     - ``petunia3``, slits
   * - Slt.c markers, TopMetal1 and TopMetal2
     - 4 and 4
     - 0 and 0
     - 4 and 4
     - 0 and 0
   * - Other markers of the extra rules (outside black boxes)
     - 0
     - 0
     - 0
     - 0
   * - Drop at 1.25 times the peak, VDD
     - 5.28 mV (0.44%)
     - 5.40 mV (0.45%)
     - 6.16 mV (0.51%)
     - 6.28 mV (0.52%)
   * - Drop at 1.25 times the peak, VSS
     - 6.83 mV (0.57%)
     - 6.85 mV (0.57%)
     - 7.00 mV (0.58%)
     - 7.00 mV (0.58%)
   * - Spokes' TopMetal2 (VDD)
     - 0.439 mA/um, 4% (3% of the limit)
     - 1.167 mA/um, 10% (7%)
     - 0.464 mA/um, 4% (3%)
     - 1.176 mA/um, 11% (7%)
   * - Spokes' TopMetal1 (VSS)
     - 0.589 mA/um, 6% (4%)
     - 0.639 mA/um, 6% (4%)
     - 6.080 mA/um over 0.62 um, 58% (41%), the neck
     - 1.152 mA/um, 11% (8%)
   * - TopMetal1, every shape
     - 8% (6%), VSS
     - 10% (7%), VSS
     - 58% (41%), the neck
     - 14% (10%), VSS
   * - TopMetal2, every shape
     - 8% (5%), VDD
     - 10% (7%), VDD spoke
     - 9% (7%), VDD
     - 11% (7%), VDD spoke
   * - TopVia2, worst cut
     - 52% (36%), ``u_pad_vss_south_0``
     - 53% (37%), the same cut
     - 62% (44%), ``u_pad_vss_north_0``
     - 72% (50%), ``u_pad_vss_south_0``
   * - TopVia1, Metal5
     - 13% (9%), 14% (10%)
     - 12% (9%), 14% (10%)
     - 16% (11%), 19% (13%)
     - 16% (11%), 19% (13%)
   * - Worst setup, worst hold (sign-off)
     - +0.743 ns, +0.134 ns
     - +0.743 ns, +0.134 ns
     - +0.376 ns, +0.124 ns
     - +0.376 ns, +0.124 ns
   * - Shift mode's port skew (sign-off)
     - 1.144 ns
     - 1.144 ns
     - 1.428 ns
     - 1.428 ns
   * - Clock report, slow and fast
     - release 1.1's
     - equal, line for line
     - release 1.1's
     - equal, line for line
   * - Frozen check
     -
     - 0 cells added, removed, moved, resized; 2 nets rerouted
     -
     - 0, 0, 0, 0; 2
   * - Idle against peak cell power
     - 8.9%
     - 8.9%
     - 7.5%
     - 7.5%

The VDD spokes' worst density rises where a strap meets the ring, since each strap carries a
third of the spoke's current: about 1.17 mA/um against 11.2 mA/um allowed at 70% of the limit.
At ``petunia`` the VSS spokes change little. At ``petunia3`` the release's TopMetal1 neck is
gone (58% to 14% of the allowed at worst), but the worst TopVia2 cut rose from 62% to 72% of
the allowed (44% to 50% of the DC limit) and moved to the east end of the VSS ring array of
``u_pad_vss_south_0`` (765.4, 360.4 um, 5.02 mA), whose pad carries 27.9 mA before and after.
That cut stands under the east strap, which now joins the pad's part over 16.5 um where the
part ended at 760.5 um before the ECO widened it to 768.0 um. Section The TopVia2 trial finds
the cause: the widened part moves the solver's nodes, not the array's current. The cut holds its
limit with 20 points of the DC limit to spare; it is the one figure that the ECO made worse,
and it stays listed.

The TopVia2 trial
~~~~~~~~~~~~~~~~~

A trial on a build of ``petunia3`` from an empty folder at a5de3af, whose ECO database had the
hash of section The start, cut the east strap of ``u_pad_vss_south_0``'s part back to the
released east end (751.48 to 760.50 um in place of 768.00 um) with ``eco/slits/trial_part.tcl``,
which writes a DEF alone, into ``build/petunia3/slitsx``; ``make ir-em LEVEL=petunia3
POWER_STAGE=slitsx`` then ran on it with the ECO's own netlist and activity. The same build ran
``make ir-em`` on the ECO's layout and ``POWER_STAGE=route`` on release 1.1's, each giving the
recorded figures above. ``eco/slits/array_nodes.py`` read the array's part of each run's VSS
currents, the box (725, 340) to (775, 370) um with ``--shapes`` and ``--net VSS``. The trial
script refuses a box that matches no shape (seen failing on (751.48, 300) to (767, 320) um), and
the node script a box with no resistor or cut (seen failing on (1, 1) to (2, 2) um and on
``--net VDD``). The trial is not a release, and no other shape changed: its DEF differs from the
ECO's in that one line.

.. list-table::
   :header-rows: 1

   * - ``petunia3``, VSS
     - Release 1.1
     - Slits
     - Slits, part cut back (trial)
   * - Worst TopVia2 cut, as the check charges it
     - 62% (44%), ``u_pad_vss_north_0``, (945.4, 2344.2)
     - 72% (50%), ``u_pad_vss_south_0``, (765.4, 360.4)
     - 63% (44%), ``u_pad_vss_north_0``, (945.4, 2344.2)
   * - Current through ``u_pad_vss_south_0``'s ring array (71 cuts)
     - 19.34 mA
     - 20.09 mA
     - 19.63 mA
   * - The solver's TopMetal2 nodes in that array, and their largest current
     - 8, 3.79 mA at 763.44 um
     - 9, 5.02 mA at 765.40 um
     - 10, 3.72 mA at 737.96 um
   * - Drop at 1.25 times the peak, VSS
     - 7.00 mV
     - 7.00 mV
     - 7.03 mV

The solver joins an array's single cuts into a few resistors at nodes on the shapes' centre
lines, and ``tests/power/ir_em_check.py`` charges each node's current to the one cut whose box
holds it: an upper bound for one cut, as the power records say. The array carries within 4% of
the same current in all three layouts, 0.27 to 0.28 mA a cut spread over its 71 cuts, against
7.0 mA allowed. The widened part's centre line moved the east strap's nodes, so that one
TopMetal2 node at 765.40 um takes 5.02 mA from two TopMetal1 nodes (2.80 and 2.22 mA), where
release 1.1 had two nodes at 763.44 and 767.36 um with 3.79 and 2.09 mA; with the part cut back
the east end again has two nodes (3.52 and 1.98 mA), and the worst cut is
``u_pad_vss_north_0``'s, as at release 1.1. So the rise is in the check's charge of a lumped
node to one cut, not in the current that the array carries. The check cannot give one cut's
own current where the solver lumps cuts; that weakness of the check stands, and its figure
stays pessimistic.

The pictures
------------

``make slits-picture`` (``eco/slits/picture.py``) draws a north VDD spoke on TopMetal2 and a
north VSS spoke on TopMetal1, with their TopVia2 cuts, from the released GDS and from the ECO's,
the pad cells' own metal and the fill included.

.. image:: slits_petunia.png
   :alt: a north VDD and a north VSS spoke of petunia, before and after the slits ECO

.. image:: slits_petunia3.png
   :alt: a north VDD and a north VSS spoke of petunia3, before and after the slits ECO

Both pictures are of the ECO trial's layouts, whose databases have the hashes above, drawn at
commit c422522.

What stays open
---------------

* At ``petunia3`` the worst TopVia2 cut rose from 62% to 72% of the allowed density; the trial
  of section The TopVia2 trial puts the rise in the solver's lumping of cuts, which the check
  charges to one cut, but the released figure is 72%.
* The grid script still draws release 1.1's solid spokes; a re-implementation or a derivative
  must take the slits into its grid.
