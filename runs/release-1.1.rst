Release 1.1
===========

Release 1.1 adds ``petunia3``, the three-lane derivative, beside ``petunia``, both from the RTL
of commit a83375b. ``petunia``'s identity value and its flow settings changed in this release,
so it was signed off again from an empty build folder.

Final runs
----------

Both ran from an empty build folder at commit a83375b, one after the other: two sign-offs at
once had run out of memory (the machine has 47 GB), which stopped an earlier ``petunia3`` run
after its ``rtl`` check.

.. list-table::
   :header-rows: 1

   * - Level
     - Command
     - Verdict
     - Own checks and views
     - Record
   * - ``petunia``
     - ``make signoff SIGNOFF_ARGS=--record``
     - ``SIGNOFF PASS``, 30 passed; frozen, rebuilt, levels and record not applicable
     - all passed
     - ``runs/power.rst``, ``runs/clock-trees.rst``, ``runs/final-netlist-sims.rst``, each in
       its section Release 1.1
   * - ``petunia3``
     - ``make signoff LEVEL=petunia3 SIGNOFF_ARGS=--record``
     - ``SIGNOFF PASS``, 30 passed; frozen, rebuilt, levels and record not applicable
     - all passed
     - ``runs/petunia3-signoff.rst``, ``runs/petunia3-power.rst``

The record ``runs/signoff.csv`` holds both levels' main figures from these runs. An earlier
pair of runs at commit b36ba80 failed only the ``faults`` check at ``petunia``: the four-state
run and the standby run still expected the release 1.0 identity 0x5049 on a clean copy, and
commit a83375b made both take the level's lane count::

    error miso_without_reset: the command fails without the fault: ERROR 6003.0 ns: ID reads 0x5042, expected 0x5049
    error lanes_clocked_in_standby: the command fails without the fault: ERROR 5166.0 ns: ID 0x5042

Release run
-----------

``signoff run signoff/petunia3.toml --release`` on the final layout of ``petunia3`` (design
of a83375b, record of 6f0969c) ended ``SIGNOFF PASS`` with 31 checks passed and nothing open;
its record check compared the figures with ``runs/signoff.csv`` and passed (20 of 20). Its 115
figures equal the final run's, but for the RTL simulation's run time::

    PASS  drc          3 of 3 items passed, 2496 s
    PASS  lvs          27 of 27 items passed, 3149 s
    PASS  faults       8 of 8 items passed, 336 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS petunia3: 31 passed; not applicable: frozen, rebuilt, levels

Fresh clone
-----------

A fresh clone of the repository, checked out at a83375b with an empty build folder, ran
``make signoff LEVEL=petunia3`` once. It ended ``SIGNOFF FAIL`` on one check, ``record``, with
29 checks passed and lock not applicable (a clone has no locked limits beside it)::

    PASS  lvs          27 of 27 items passed, 3210 s
    PASS  faults       8 of 8 items passed, 315 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for petunia3: run once with --record, and commit it
    SIGNOFF FAIL petunia3 (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, levels

The clone was taken at a83375b, the commit of the final runs, whose ``runs/signoff.csv`` predates
the record that those runs wrote (committed at 6f0969c). The check that failed compares the run
with that record, so the clone should have been taken at 6f0969c or later; it was not repeated
there. Every other check passed, its routed database is byte-identical to the final run's
(``6_route.odb`` and the routed DEF have the same SHA-256), and 114 of its 115 figures equal the
final run's, the other being the RTL simulation's run time. ``make signoff`` stopped at the
failed sign-off, so the clone's own checks and views did not run.

Its figures against the final run in the checkout are generated in
``runs/release-1.1-figures.rst`` (``tests/release/compare_runs.py``, the checkout's report as the
reference). Against the README:

.. list-table::
   :header-rows: 1

   * - Figure
     - README (final run)
     - Fresh clone
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL, record only
   * - Setup, hold at worst
     - +0.376 ns, +0.124 ns
     - +0.376 ns, +0.124 ns
   * - Synthesized cells
     - 74,254
     - 74,254
   * - Die
     - 7,301,182 um2
     - 7,301,182 um2
   * - Power over the workload run
     - 81.15 mW
     - 81.15 mW
   * - Tap update, cycles per sample, latency
     - 3,471, 13, 6
     - 3,471, 13, 6
   * - Drop at the workload's power
     - 0.20%
     - 0.20%
   * - Own checks and views
     - passed
     - not run

Release run of petunia
----------------------

``signoff run signoff/petunia.toml --release`` ran once on the layout of a build from an empty
folder at 627445e, whose routed database is byte-identical to the final run's (section
Rebuilds). It passed with nothing open, in about 30 minutes::

    PASS  drc          3 of 3 items passed, 1313 s
    PASS  lvs          27 of 27 items passed, 1590 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       7 of 7 items passed, 180 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS petunia: 31 passed; not applicable: frozen, rebuilt, levels

Its figures equal the final run's: setup +0.743 ns, hold +0.134 ns, 60,232 synthesized cells,
62.56 mW. As at any release of over 10,000 cells, the kit's extra DRC rules were left out.

Fresh clone of petunia3 with the record
---------------------------------------

A fresh clone at 3e6c773, which holds the record of the final runs, ran ``make signoff
LEVEL=petunia3`` from an empty build folder in 53 minutes. It ended ``SIGNOFF PASS`` with 30
checks passed (lock not applicable in a clone), the record check among them, and every own
check and the views passed::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS petunia3: 30 passed; not applicable: lock, frozen, rebuilt, levels
    PASS IR drop VDD: 6.16 mV, 0.51% of 1.20 V (limit 2.00%), at clkbuf_6_0_0__026_ (1159.9, 1681.6)
    PASS IR drop VSS: 7.00 mV, 0.58% of 1.20 V (limit 2.00%), at DECAP_108157 (1299.6, 785.8)
    IDLE PASS
    VIEWS PASS

Its routed database is byte-identical to the final run's (section Rebuilds), and
``tests/release/compare_runs.py`` finds none of its 115 figures more than 2% from the final
run's.

Extra DRC rules and the fill
----------------------------

The kit's DRC deck with its extra rules ran once on ``petunia``'s released GDS
(``signoff run signoff/petunia-drc.toml --only drc``, 46 minutes, the other DRC rules and the
black boxes as in the level's own run). It failed on two causes::

    FAIL  drc          3 of 9 items passed, 2748 s
            fail rule/M2Fil.a1: 66 of 'Min. Metal2:filler width = 1.00' at (1535.19, 1956.36) ...
            fail rule/M3Fil.a1: 52 of 'Min. Metal3:filler width = 1.00' at (1662.48, 1901.55) ...
            fail rule/M4Fil.a1: 18 of 'Min. Metal4:filler width = 1.00' at (1438.56, 1368.57) ...
            fail rule/M5Fil.a1: 12 of 'Min. Metal5:filler width = 1.00' at (1766.43, 1391.99) ...
            fail rule/Slt.c.TM1: 4 of 'Max. TopMetal1 width without requiring a slit = 30.00' ...
            fail rule/Slt.c.TM2: 4 of 'Max. TopMetal2 width without requiring a slit = 30.00' ...

The fill markers stand where two fill pieces of Metal2 to Metal5 overlap: each piece is at
least 1 um wide, but their union makes a step narrower than 1 um. The fill step now merges the
pieces and drops those that fail a 1 um width check (commit 19574c2, ``flow/gds.py``). A width
check of the fill layers in KLayout gave the deck's counts on the old GDS and none on the new,
where 234, 72, 32 and 15 pieces of Metal2 to Metal5 went. The routed databases do not change.

On the new GDS the same run (``-j 3``) leaves only the slit markers, at ``petunia`` in 58
minutes and at ``petunia3`` (``signoff/petunia3-drc.toml``) in 72 minutes, four of each rule
at each level::

    FAIL  drc          3 of 5 items passed, 3473 s
            fail rule/Slt.c.TM1: 4 of 'Max. TopMetal1 width without requiring a slit = 30.00' ...
            fail rule/Slt.c.TM2: 4 of 'Max. TopMetal2 width without requiring a slit = 30.00' ...

The slit markers are the four supply spokes that join the north and south supply pads to the
core ring: 40 um of TopMetal1 and 65 um of TopMetal2, where the rule asks for slits above
30 um. Slitting them or splitting each into two straps changes the power grid and so the
drop and density figures, and is left for the next layout change of either level.

Fresh clones with the new fill
------------------------------

Fresh clones at 19574c2 ran ``make signoff LEVEL=petunia3`` and ``make signoff``, each from an
empty build folder, one after the other. Both ended ``SIGNOFF PASS`` with 30 checks passed,
``drc`` and ``lvs`` on the new GDS among them (``petunia3`` 1,505 s and 2,208 s, ``petunia``
1,343 s and 1,855 s, cumulative), and every own check and the views passed. Their routed
databases are byte-identical to the final runs', and ``tests/release/compare_runs.py`` finds
114 of each run's 115 figures equal to the final run's and the other a run time.

Rebuilds
--------

Release 1.1 rebuilds from the tree: each level's routed database (``route/6_route.odb``) and
routed DEF came out byte-identical from every build from an empty build folder. The SHA-256
sums (``sha256sum``):

.. list-table::
   :header-rows: 1

   * - Level
     - Builds from an empty folder
     - File
     - SHA-256
   * - ``petunia``
     - final run at a83375b; ``make route gds`` at 627445e; fresh clone at 19574c2
     - ``6_route.odb``
     - 1e769f9a10c086d4f0c83bceeec966ff8a6a18b3992daa6af1f49acd2257eb81
   * - ``petunia``
     - the same
     - routed DEF
     - 405696899bdaddf57d9bcdbeaaccef47ed1ccdba2d5c539e95070f42e266b37f
   * - ``petunia3``
     - final run and fresh clone at a83375b; ``make route gds LEVEL=petunia3`` at 627445e;
       fresh clones at 3e6c773 and 19574c2
     - ``6_route.odb``
     - b4b033c6a61ab5c3a36cfa9d59ec999e9e0cd4302e4ff0ad0c8a7c516ad3f2a8
   * - ``petunia3``
     - the same
     - routed DEF
     - f91ca55dbaef2f11928168cd650177f2960898c3e4f5b6254aba5e1ca37bdbce

Not run
-------

The release run and the fresh clone were run for ``petunia3``, the level that this release
adds, and later the release run of ``petunia`` (section Release run of petunia). The kit's extra
DRC rules ran once on each level's GDS as above; the release runs leave them out, as they do
for any release of over 10,000 cells. The release runs were not repeated on the new fill.
Release 1.0 stays rebuildable from the tag ``release-1.0``.

