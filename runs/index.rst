Runs
====

One line per run that decided something. Slack is setup at the slow corner (1.08 V, 125 C)
with 5% derates and the specified uncertainty; hold, DRC and routed figures come with the
routing stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - Closed-loop estimator, reference model
     - 1d8307f
     - model
     - 
     - 
     - 
     - 
     - 
     - 
     - ``estimator-closed-loop.rst``
   * - Closed-loop tables at two and three lanes, reference model
     - d88f3cd
     - model
     - 
     - 
     - 
     - 
     - 
     - 
     - ``estimator-three-lanes.rst``
   * - Cell count for 2, 3 and 4 lanes
     - caa66fa
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1,580,118 with SRAMs at 2 lanes
     - ``n-lanes.rst``
   * - Three-lane placement
     - before 69b0dc9
     - detailed placement
     - +0.461
     - 0
     - not run
     - 59 edges
     - not run
     - 1,271,359 and memories
     - ``first-placement.rst``
   * - First placement, two lanes
     - b7f0500
     - detailed placement, global route in scratch
     - +0.374
     - 0
     - not run
     - 13 edges
     - not run
     - 995,545 and 700,029 of memories
     - ``first-placement.rst``
   * - Bench and stall recovery
     - d7640d8
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - ``stall-recovery.rst``
   * - Mutation check, before and after better tests
     - caa66fa, cdee4e8
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - ``mutants.rst``
   * - First clock trees, route and GDS
     - flow stages before their commit, on the b7f0500 placement
     - GDS, sign-off slack, electrical and clocks
     - +0.599 routed
     - 0
     - +0.004 fast
     - 14 edges
     - 0 router, 0 antenna
     - 55% utilization
     - ``first-route.rst``
   * - First full sign-off
     - 7bf09e3
     - filled GDS, full sign-off
     - +0.288
     - 0
     - -0.060 shift, +0.078 func
     - 14 edges
     - see record
     - 1,067,404 with clock tree, decap aside
     - ``first-signoff.rst``
   * - Second full sign-off: pin-timed ports, all modes repaired, converter clock gates
     - 6eebe92
     - filled GDS, full sign-off
     - +0.133
     - 0
     - +0.050 fast, every mode
     - 26 edges, all with free tracks
     - 0 router; sign-off drc: fill at the seal ring's corners
     - 1,077,385 with clock tree, decap aside
     - ``second-signoff.rst``
   * - Rerun after the fill's repair
     - 54d199f
     - filled GDS, full sign-off
     - +0.133
     - 0
     - +0.050 fast, every mode
     - 26 edges, all with free tracks
     - 0 router; sign-off drc and lvs pass (SIGNOFF PASS)
     - 1,077,385 with clock tree, decap aside
     - ``second-signoff.rst``
   * - Shallower clock trunk, trial
     - 4d73b7a netlist, 238215c flow
     - clock tree stage
     - +0.024
     - 0
     - -0.311 fast after repair (not adopted)
     - not run
     - not run
     - 1,066,267
     - ``clock-trees.rst``
   * - Longest delay cell at the DAC pins, frozen netlist
     - 314258c
     - routed, sign-off slack, sdc, clocks, electrical
     - +0.198
     - 0
     - +0.074 fast (DAC pins +0.208)
     - 26 edges over the adjusted capacity
     - 0 router
     - 1,071,964
     - ``closure.rst``
   * - Estimator after the review, power check without the gain condition
     - a2d3bd6 (scratch merge)
     - routed, sign-off slack, sdc, clocks, electrical
     - +0.102
     - 0
     - +0.088 fast
     - 22 edges over the adjusted capacity
     - 0 router
     - 1,097,008
     - ``closure.rst``
   * - Closure, first run from an empty build folder
     - e7595c3
     - filled GDS, sign-off up to ir (electrical failed, stopped)
     - +0.020
     - 0
     - +0.095
     - 11 edges over the adjusted capacity
     - 0 router
     - 1,083,574
     - ``closure.rst``
   * - Closure, second run
     - debca06
     - filled GDS, sign-off up to ir (electrical failed, stopped)
     - +0.004
     - 0
     - +0.092
     - 17 edges over the adjusted capacity
     - 0 router
     - 1,085,873
     - ``closure.rst``
   * - Closure, third run from an empty build folder
     - e84437d
     - filled GDS, full sign-off (SIGNOFF FAIL on slack)
     - -0.012
     - -0.013
     - +0.093 fast
     - 14 edges over the adjusted capacity
     - 0 router; sign-off drc and lvs pass
     - 1,086,867
     - ``closure.rst``
   * - Five buffers before the SPI clock mux, trial
     - e84437d placement, scratch clock tree stage
     - routed, flow's timer only
     - +0.137 (``spi_mosi`` +0.40)
     - 0
     - -0.013 fast (flow's extraction)
     - not read
     - not read
     - not read
     - ``closure.rst``
   * - Closure, eight buffers before the SPI clock mux
     - ab92cb4
     - filled GDS, sign-off up to gatesim (slack failed only on the stale pending rows, stopped)
     - +0.244
     - 0
     - +0.094 fast
     - 13 edges over the adjusted capacity
     - 0 router
     - 1,086,216
     - ``closure.rst``
   * - Closure, final run from an empty build folder
     - 0f46863
     - filled GDS, full sign-off with ``--record``: SIGNOFF PASS, 30 checks passed
     - +0.244
     - 0
     - +0.094 fast
     - 13 edges over the adjusted capacity
     - 0 router; sign-off drc and lvs pass
     - 1,086,216
     - ``closure.rst``
   * - Repeat of the final run, then the release run on its layout
     - 6a08910
     - filled GDS, full sign-off (SIGNOFF PASS, 31 passed), then ``--release`` (SIGNOFF PASS,
       31 passed)
     - +0.244
     - 0
     - +0.094 fast
     - 13 edges over the adjusted capacity
     - 0 router; sign-off drc and lvs pass
     - 1,086,216
     - ``release-1.0.rst``
   * - Fresh clone, empty build folder
     - 6a08910
     - filled GDS, full sign-off (SIGNOFF PASS, 30 passed, lock not applicable)
     - +0.244
     - 0
     - +0.094 fast
     - 13 edges over the adjusted capacity
     - 0 router; sign-off drc and lvs pass
     - 1,086,216
     - ``release-1.0.rst``
   * - ``petunia3``, first route
     - d44a68a
     - routed, flow report only
     - +0.426 (flow)
     - 0
     - -0.214 slow (flow, ``XSPEC`` inputs)
     - 62 edges over the adjusted capacity
     - 3 router shorts (VSS spokes)
     - 1,332,205
     - ``petunia3-layout.rst``
   * - ``petunia3``, sign-off timing t1
     - d44a68a and the spoke fix
     - routed, sign-off timing
     - +0.192
     - 0
     - +0.091 fast
     - not recorded
     - 0 router; 1 pin over its load limit
     - 1,341,157
     - ``petunia3-layout.rst``
   * - ``petunia3``, sign-off timing t2 to t4
     - up to 0ccfcf3
     - routed, sign-off timing
     - +0.104 to +0.299
     - 0
     - +0.038 to +0.103 fast
     - not recorded
     - 0 router
     - not recorded
     - ``petunia3-layout.rst``
   * - ``petunia3``, sign-off timing t5
     - edaa51c
     - routed, sign-off timing
     - +0.376
     - 0
     - +0.124 fast
     - 18 edges over the adjusted capacity
     - 0 router
     - 1,373,543
     - ``petunia3-layout.rst``
   * - Release 1.1, ``petunia`` from an empty build folder
     - a83375b
     - filled GDS, full sign-off with ``--record``: SIGNOFF PASS, 30 checks passed, own checks
       and views pass
     - +0.743
     - 0
     - +0.134 fast
     - not recorded
     - 0 router; sign-off drc and lvs pass
     - 1,122,161
     - ``release-1.1.rst``
   * - Release 1.1, ``petunia3`` from an empty build folder
     - a83375b
     - filled GDS, full sign-off with ``--record``: SIGNOFF PASS, 30 checks passed, own checks
       and views pass
     - +0.376
     - 0
     - +0.124 fast
     - 18 edges over the adjusted capacity
     - 0 router; sign-off drc and lvs pass
     - 1,373,543
     - ``petunia3-signoff.rst``
   * - Release 1.1, ``petunia3`` release run on the final layout
     - a83375b, record of 6f0969c
     - full sign-off with ``--release``: SIGNOFF PASS, 31 checks passed
     - +0.376
     - 0
     - +0.124 fast
     - not recorded
     - 0 router; sign-off drc and lvs pass
     - 1,373,543
     - ``release-1.1.rst``
   * - Release 1.1, ``petunia3`` fresh clone, empty build folder
     - a83375b
     - full sign-off: SIGNOFF FAIL on ``record`` alone (no row for the level at that commit),
       29 passed; routed database equal to the final run's
     - +0.376
     - 0
     - +0.124 fast
     - not recorded
     - 0 router; sign-off drc and lvs pass
     - 1,373,543
     - ``release-1.1.rst``
   * - Readout rounding, tried for an ECO, in the closed-loop tables at two and three lanes,
       reference model: the ECO's condition is not met, and no ECO was made
     - bb40c6c
     - model
     - 
     - 
     - 
     - 
     - 
     - 
     - ``rounding-closed-loop.rst``
   * - Release 1.1, ``petunia`` release run on a build from an empty folder (routed database
       equal to the final run's)
     - 627445e
     - full sign-off with ``--release``: SIGNOFF PASS, 31 checks passed
     - +0.743
     - 0
     - +0.134 fast
     - not recorded
     - 0 router; sign-off drc and lvs pass
     - 1,122,161
     - ``release-1.1.rst``
   * - Release 1.1, ``petunia3`` fresh clone with the record, empty build folder
     - 3e6c773
     - full sign-off: SIGNOFF PASS, 30 checks passed; own checks and views pass
     - +0.376
     - 0
     - +0.124 fast
     - not recorded
     - 0 router; sign-off drc and lvs pass
     - 1,373,543
     - ``release-1.1.rst``
   * - Kit's DRC deck with its extra rules on ``petunia``'s released GDS
     - 3e6c773
     - drc only: FAIL, fill width at Metal2 to Metal5 (148 markers) and four supply spokes
       without slits on TopMetal1 and TopMetal2
     - 
     - 
     - 
     - 
     - 148 fill, 8 slit
     - 
     - ``release-1.1.rst``
   * - Fresh clones of both levels after the fill's fix, empty build folders
     - 19574c2
     - full sign-off: SIGNOFF PASS at each level, 30 checks passed; own checks and views pass
     - +0.743, +0.376
     - 0
     - +0.134, +0.124 fast
     - not recorded
     - 0 router; sign-off drc and lvs pass
     - 1,122,161, 1,373,543
     - ``release-1.1.rst``
   * - Kit's DRC deck with its extra rules on both levels' GDS after the fill's fix
     - 19574c2
     - drc only: FAIL at each level on the four supply spokes without slits (TopMetal1 and
       TopMetal2) alone
     - 
     - 
     - 
     - 
     - 8 slit at each level
     - 
     - ``release-1.1.rst``
   * - ``slits`` ECO trial at both levels: the GDS comparison, the frozen check alone, pictures
     - 5ac3268, c422522
     - only the spokes' TopMetal1 and TopMetal2 differ from the release; frozen 19 of 19 at
       each level, 0 cells added, removed, moved or resized, 2 nets rerouted
     - 
     - 
     - 
     - 
     - 
     - 
     - ``slits.rst``
   * - ``petunia`` release 1.2 (``slits`` ECO), recorded sign-off with the extra DRC rules from an
       empty build folder
     - 5ac3268
     - full sign-off: SIGNOFF PASS, 30 checks passed; own checks and views pass; 112 of 115
       figures equal to release 1.1's
     - +0.743
     - 0
     - +0.134 fast
     - not recorded
     - 0, Slt.c included
     - 1,122,161
     - ``slits.rst``
   * - ``petunia3`` release 1.2 (``slits`` ECO), recorded sign-off with the extra DRC rules from
       an empty build folder
     - c422522
     - full sign-off: SIGNOFF PASS, 30 checks passed; own checks and views pass; 112 of 115
       figures equal to release 1.1's
     - +0.376
     - 0
     - +0.124 fast
     - not recorded
     - 0, Slt.c included
     - 1,373,543
     - ``slits.rst``
   * - Release runs of release 1.2 at both levels (``--release``)
     - 8a335f5, b624ac7
     - SIGNOFF PASS at each level, 31 checks passed, nothing open; the extra rules left out at
       this size, as the release bar does
     - +0.743, +0.376
     - 0
     - +0.134, +0.124 fast
     - not recorded
     - 0 (without the extra rules)
     - 1,122,161, 1,373,543
     - ``slits.rst``
   * - ``petunia`` release 1.2, fresh clone of the records' commit, empty build folder
     - a5de3af
     - full sign-off: SIGNOFF PASS, 31 checks passed with the record; own checks and views pass;
       figures equal to the record's, databases with the record's sums
     - +0.743
     - 0
     - +0.134 fast
     - not recorded
     - 0, Slt.c included
     - 1,122,161
     - ``slits.rst``
   * - ``petunia3`` release 1.2, fresh clone of the records' commit, empty build folder
     - a5de3af
     - full sign-off: SIGNOFF PASS, 31 checks passed with the record; own checks and views pass;
       figures equal to the record's, databases with the record's sums
     - +0.376
     - 0
     - +0.124 fast
     - not recorded
     - 0, Slt.c included
     - 1,373,543
     - ``slits.rst``
   * - ``petunia3`` TopVia2 trial: the ECO's layout with ``u_pad_vss_south_0``'s part cut back to
       its released width, ``make ir-em`` on it, on the ECO's layout and on release 1.1's
     - a5de3af
     - drop analysis only: worst TopVia2 cut 63% of the allowed (72% with the ECO, 62% at
       release 1.1); the array's current 19.63 mA (20.09, 19.34); the rise is the solver's
       lumping, charged to one cut
     - 
     - 
     - 
     - 
     - 
     - 
     - ``slits.rst``
   * - Gaussian white source at -12 dBFS in the closed-loop tables' first row, 16 seeds at two
       and three lanes, reference model: 13.2 to 15.9 dB and 12.0 to 13.6 dB, about 3 dB under
       the QPSK source
     - 0dba3f5
     - model
     - 
     - 
     - 
     - 
     - 
     - 
     - ``gaussian-source.rst``
   * - Mended RTL, first layouts: ``petunia3`` without ``queue_head``, ``petunia`` with it
     - the RTL of 594ef19 without ``queue_head``, then with it, in the build folders before 244e06e
     - routed, sign-off slack and electrical
     - -0.028 (``petunia3``), +0.767 (``petunia``)
     - -0.066 (``petunia3``)
     - +0.125 fast (``petunia``)
     - not read
     - 0 router; ``petunia``'s electrical failed on the scan enables
     - not read
     - ``conv-reset-and-handshakes.rst``
   * - ``petunia`` release 1.3, recorded sign-off with the extra rules
     - 244e06e
     - full sign-off: SIGNOFF PASS, 31 checks passed; own checks and views pass
     - +0.784
     - 0
     - +0.125 fast
     - not read
     - 0 router, 0 sign-off, Slt.c included
     - 1,165,500
     - ``conv-reset-and-handshakes.rst``
   * - ``petunia3`` release 1.3, recorded sign-off with the extra rules
     - 0dba3f5 (the layouts of 244e06e)
     - full sign-off: SIGNOFF PASS, 31 checks passed; own checks and views pass
     - +0.180
     - 0
     - +0.155 fast
     - not read
     - 0 router, 0 sign-off, Slt.c included
     - 1,410,865
     - ``conv-reset-and-handshakes.rst``
   * - ``petunia3`` release 1.3 built again, with the goals on setup and hold margin
     - c68fc62, with the configuration of 7004478
     - sign-off slack and goals: the setup goal fails (0.18025, at least 0.244)
     - +0.180
     - 0
     - +0.155 fast
     - not read
     - not run
     - not read
     - ``setup-margin.rst``
   * - Setup margin stage on release 1.3's routed databases: four delay cells off at
       ``petunia3``, none at ``petunia``
     - fca576e, 7004478
     - ``margin`` stage; sign-off slack, electrical and goals at ``petunia3``: both goals pass
     - +0.656
     - 0
     - +0.155 fast
     - not read
     - 0 router, 0 antenna
     - 1,410,801 (stage report)
     - ``setup-margin.rst``
   * - ``petunia3`` release 1.4, recorded sign-off with the extra rules
     - 7004478 (the layouts of fca576e)
     - full sign-off: SIGNOFF PASS, 31 checks passed, 12 of 12 goals; own checks and views pass
     - +0.656
     - 0
     - +0.155 fast
     - not read
     - 0 router, 0 sign-off, Slt.c included
     - 1,410,801
     - ``setup-margin.rst``
   * - ``petunia`` release 1.4, recorded sign-off with the extra rules (release 1.3's layout)
     - 7004478 (the layouts of fca576e)
     - full sign-off: SIGNOFF PASS, 31 checks passed, 12 of 12 goals; own checks and views pass
     - +0.784
     - 0
     - +0.125 fast
     - not read
     - 0 router, 0 sign-off, Slt.c included
     - 1,165,542
     - ``setup-margin.rst``
   * - ``petunia3`` release 1.4, release run (a first try beside CI was killed for want of memory)
     - 4a2cba4 (the layouts of fca576e)
     - ``signoff run --release``: SIGNOFF PASS, 32 checks passed, record 20 of 20, nothing open
     - +0.656
     - 0
     - +0.155 fast
     - not read
     - 0 router, 0 sign-off without the extra rules
     - 1,410,801
     - ``setup-margin.rst``
   * - Rule TM2.bR: the kit's TopMetal2 table and the own deck on release 1.4's GDS of each level
     - db2c49a (layouts), 7f2dbba (deck)
     - DRC: the kit's table reports 0 (deep and flat); the own deck 3 at ``petunia``, 2 at
       ``petunia3``
     - 
     - 
     - 
     - 
     - 3 and 2 own-deck markers
     - 
     - ``ring-spacing.rst``
   * - Release 1.5 grid (ring's TopMetal2 sides 5 um apart, north side 7 um from the core), both
       levels
     - c92ff56
     - ``make slits``: routed DEFs equal to release 1.4's but for VDD's and VSS's top metal; own
       deck 0 markers at both levels
     - 
     - 
     - 
     - 
     - 0 own-deck markers
     - 
     - ``ring-spacing.rst``
   * - ``petunia`` release 1.5, recorded sign-off with the extra rules and the own deck
     - 7f2dbba (the layouts of c92ff56)
     - full sign-off: SIGNOFF PASS, 31 checks passed, 12 of 12 goals; own checks and views pass
     - +0.784
     - 0
     - +0.125 fast
     - not read
     - 0 router, 0 sign-off, Slt.c and TM2.bR included
     - 1,165,542
     - ``ring-spacing.rst``
   * - ``petunia3`` release 1.5, recorded sign-off with the extra rules and the own deck
     - 7f2dbba (the layouts of c92ff56)
     - SIGNOFF FAIL: 30 checks passed, faults failed (the clean place-stage ``make ir-em``: the
       current-density check of that commit gave a line of a 40 um VSS spoke 0.32 um); own
       checks and views not run
     - +0.656
     - 0
     - +0.155 fast
     - not read
     - 0 router, 0 sign-off, Slt.c and TM2.bR included
     - 1,410,801
     - ``ring-spacing.rst``
   * - Current-density check: a piece's width from the lines beside it, both levels
     - 2343957 (the layouts of c92ff56)
     - ``make ir-em`` at the place stage and on the released layouts: all pass (the check of
       3975f52 fails ``petunia3``'s place stage at 120%); ``make ir-em-cases`` passes (fails with
       the check of 3975f52)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``ring-spacing.rst``
   * - ``petunia3`` release 1.5, recorded sign-off with the own checks and views
     - 2343957 (the layouts of c92ff56)
     - full sign-off: SIGNOFF PASS, 31 checks passed, 12 of 12 goals, faults 8 of 8; own checks
       and views pass
     - +0.656
     - 0
     - +0.155 fast
     - not read
     - 0 router, 0 sign-off, Slt.c and TM2.bR included
     - 1,410,801
     - ``ring-spacing.rst``
   * - ``petunia`` release 1.5, recorded sign-off with the own checks and views
     - 2343957 (the layouts of c92ff56)
     - full sign-off: SIGNOFF PASS, 31 checks passed, 12 of 12 goals, faults 7 of 7; own checks
       and views pass
     - +0.784
     - 0
     - +0.125 fast
     - not read
     - 0 router, 0 sign-off, Slt.c and TM2.bR included
     - 1,165,542
     - ``ring-spacing.rst``
