Setup margin at petunia3 (release 1.4)
======================================

The README's targets ask for release 1.0's margins, setup +0.244 ns and hold +0.094 ns or
better, at every mode and corner. Release 1.3's ``petunia3`` signed off at +0.180 ns of setup at
the slow corner in func and bist, 0.064 ns under that margin, and no check of the sign-off held a
layout to it. Release 1.4 adds the check and mends the layout by an ECO on release 1.3's routed
database. The RTL, the constraints, the synthesis and every stage up to routing are release
1.3's; ``petunia``'s layout is release 1.3's unchanged.

What ran
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
   * - Release 1.3 built again
     - c68fc62 (release 1.3)
     - ``make gds slits LEVEL=petunia3`` from an empty build folder, in a checkout of release 1.3
   * - This tree's build
     - fca576e
     - ``make margin gds slits`` at each level from an empty build folder
   * - Goal check on release 1.3
     - c68fc62 with 7004478's configuration
     - ``signoff run signoff/petunia3-slits.toml --only slack,goals`` on release 1.3's build,
       with the configuration of 7004478 put in place of release 1.3's
   * - Goal check after the ECO
     - 7004478
     - ``signoff run signoff/petunia3-slits.toml --only slack,electrical,goals`` on this tree's
       build
   * - Recorded sign-offs
     - 7004478
     - ``make signoff SIGNOFF_ARGS=--record``, ``petunia3`` and then ``petunia``, on this tree's
       build, each with the kit's extra DRC rules; then ``make clock-report`` and ``make
       port-timing`` at each level
   * - Configuration without the slits
     - 1c30b28
     - ``signoff run signoff/petunia3.toml --only slack,goals`` on ``petunia3``'s final database
   * - Release run
     - 4a2cba4
     - ``signoff run signoff/petunia3-slits.toml --release`` on the recorded build

The start
---------

The synthesized netlist and ``6_route.odb`` of ``petunia3`` from this tree's build are equal
byte for byte to those of release 1.3 built again (sha256 ``47e2b422...`` and
``4574a3e7...``). ``petunia``'s are equal to the hashes of release 1.3's recorded build
(``2c44488c...`` and ``2dd5b2f0...``, run record of the conv_reset and handshake repairs, section
Sign-off). So the ECO below starts from release 1.3's routed databases.

Cause
-----

Release 1.3's worst setup path at ``petunia3``, from the sign-off's timing report of func at the
slow corner (release 1.3 built again):

::

    Startpoint: rst_n (input port)
    Endpoint: u_core/u_clk_rst/u_bypass_cfg/u_cell/A1 (internal path endpoint)
      1.3609    1.3609 v u_pad_rst_n/p2c (sg13g2_IOPadIn)
      0.7590    3.3211 v load_slew16666/X (sg13g2_dlygate4sd3_1)
      0.6256    4.2668 v u_core/u_clk_rst/hold23606/X (sg13g2_dlygate4sd3_1)
      ...       (hold23607 to hold23611, 0.64 to 0.65 ns each)
      0.6712    8.1522 v u_core/u_clk_rst/hold23612/X (sg13g2_dlygate4sd3_1)
                8.1528   data arrival time
      8.3330    8.3330   max_delay
                0.1803   slack (MET)

Seven delay cells of the hold repair (``hold23606`` to ``hold23612``, 4.5 ns) sit on the
``rst_n`` path into the reset bypass mux of ``rst_cfg_n``. They serve the removal check of the
scan shift mode, in which ``rst_n`` reaches the configuration registers' resets through the
bypass; func and bist time the same path for setup against one core period. The repairs of the
clock tree and route stages see every mode at both corners at once and add delay cells as long
as no setup check fails, so nothing kept them from eating the setup margin. The paths from
``spi_mosi`` into the SPI registers carry delay cells of the same repair: three of them were
under 0.4 ns of setup at the flow's own extraction (``spi_mute_th[0]`` +0.208 ns,
``spi_gain_min[0]`` +0.224 ns, ``spi_irq_enable[0]`` +0.362 ns). They gave ``spi_mosi`` +0.23 ns
of setup at the slow corner in release 1.3's hand-off models, against +1.44 ns at release 1.2.

At the fast corner the shift mode's removal check through the bypass had 0.97 ns of hold slack,
and the SPI registers' hold 0.74 ns, so the delay cells were more than the hold needs.

The ECO
-------

The ``margin`` stage (``flow/margin.tcl``, commit fca576e) runs after routing on the routed
database. It extracts the layout with the kit's rules and, for each endpoint under
``MARGIN_SETUP_NS`` (0.5 ns) at the slow corner, takes off the one delay cell of its path whose
removal leaves the most hold slack, if that slack stays at ``MARGIN_HOLD_NS`` (0.25 ns) or more
in every mode at the slow and fast corners. The removed cell's input and output nets become one
net, which is routed again; the gap takes fill. It repeats until no endpoint is under the margin,
at most four rounds. Nothing else is added, moved or resized, and with nothing to take off the
stage copies the routed database.

The stage's report on ``petunia3`` (``build/petunia3/margin/margin.txt``):

::

    Round 1: 4 endpoints under 0.5 ns
         0.208 ns  u_core/u_spi_regs/spi_mute_th[0]$_DFFE_PN0P_/D
         0.209 ns  u_core/u_clk_rst/u_bypass_cfg/u_cell/A1
         0.224 ns  u_core/u_spi_regs/spi_gain_min[0]$_DFFE_PN0P_/D
         0.362 ns  u_core/u_spi_regs/spi_irq_enable[0]$_DFFE_PN0P_/D
      ...spi_mute_th[0]$_DFFE_PN0P_/D: take off hold25101 (sg13g2_dlygate4sd3_1), hold slack after 0.507 ns
      .../u_bypass_cfg/u_cell/A1: take off u_core/u_clk_rst/hold23606 (sg13g2_dlygate4sd3_1), hold slack after 0.826 ns
      ...spi_gain_min[0]$_DFFE_PN0P_/D: take off hold25086 (sg13g2_dlygate4sd3_1), hold slack after 0.521 ns
      ...spi_irq_enable[0]$_DFFE_PN0P_/D: take off hold25088 (sg13g2_dlygate4sd2_1), hold slack after 0.547 ns
    Round 2: 0 endpoints under 0.5 ns
    Taken off: 4 delay cells: hold25101, u_core/u_clk_rst/hold23606, hold25086, hold25088
    Routed again: 4 nets: net13913, net23366, net23368, net23381

The router ended with 0 violations and the antenna check with 0 net and 0 pin violations. At the
flow's extraction, func and bist setup at the slow corner went from +0.208 to +0.674 ns, shift
stayed at +0.551 ns, and hold at the fast corner stayed at +0.134 ns. At ``petunia`` no endpoint
is under 0.5 ns (+0.744 ns at worst at the flow's extraction), and the stage copies the routed
database, DEF and netlist unchanged.

The flow's extraction and the sign-off's differ: the stage's figures are its own guide, and the
figures below are the sign-off's.

The goal
--------

Each level's configuration, with the slits and without, has goals on ``setup_slack_ns`` (at
least 0.244) and ``hold_slack_ns`` (at least 0.094), the worst over every mode and corner
(commit 7004478). On release 1.3's ``petunia3``:

::

    PASS  slack        63 of 63 items passed, 93 s
    FAIL  goals        1 of 11 items passed, 0 s
            fail setup_slack_ns: 0.18025 (at least 0.244)
    figures: period_ns=8.333 setup_slack_ns=0.18025 hold_slack_ns=0.15463

After the ECO, on this tree's build:

::

    PASS  slack        63 of 63 items passed, 116 s
    PASS  electrical   28 of 28 items passed, 116 s
    figures: period_ns=8.333 setup_slack_ns=0.65587 hold_slack_ns=0.15463

The configuration without the slits (``signoff run signoff/petunia3.toml --only slack,goals`` on
the final database before the slits, after 1c30b28) gave the same figures, ``setup_slack_ns``
0.65587 and ``hold_slack_ns`` 0.15463, and passed both margin goals.

The other goals of those runs name figures of checks that ``--only`` left out (the bench,
the die area, the slits' frozen check) and ended as errors; the recorded sign-offs below judge
every goal.

.. list-table::
   :header-rows: 1

   * - ``petunia3``, slow corner
     - Release 1.3
     - After the ECO
   * - func and bist setup
     - +0.180 ns, ``rst_n`` to ``u_bypass_cfg/u_cell/A1``
     - +0.692 ns, ``u_spec/corr_idx[3]`` to a lane's correlator accumulator
   * - shift recovery
     - +0.656 ns, ``rst_n`` to ``u_conv_dac/fall_bits[1]``
     - +0.656 ns, the same path
   * - func and bist recovery
     - +0.757 ns, ``rst_n`` to ``u_sync_fifo_sample/u_stage2``
     - +1.050 ns, ``u_sync_core/u_stage2`` to ``u_xform/engine_address[22]``
   * - Hold, worst (fast corner)
     - +0.155 ns, ``u_spec/cross_new[3]`` to ``XSPEC`` ``A_DIN[3]``
     - +0.155 ns, the same path

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran on this tree's build at 7004478, ``petunia3`` (about 80
minutes with its own checks and views) and then ``petunia`` (about 64 minutes), each with the
kit's extra DRC rules. ``make clock-report`` and ``make port-timing`` followed at each level.

::

    SIGNOFF PASS petunia3-slits: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS petunia-slits: 31 passed; not applicable: rebuilt, levels, record

``goals`` passed 12 of 12 at each level, the two margins among them. The frozen check of the
slits against each final database found 0 cells added, removed, moved or resized and 2 nets
rerouted, as at release 1.3; the final database is the ``margin`` stage's, so the four cells
that the stage took off at ``petunia3`` are outside that check. Every own check passed on the
netlists after the ``margin`` stage and on the slits' layouts (floorplan, pad order and table,
scan shift, netlist BIST, unknown outputs, reset-domain crossings, IR drop and current density,
idle power), and ``make views`` ended ``VIEWS PASS`` at both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``petunia`` 1.3
     - ``petunia`` 1.4
     - ``petunia3`` 1.3
     - ``petunia3`` 1.4
   * - Setup, worst (slow corner)
     - +0.784 ns (DAC pins, shift)
     - +0.784 ns, the same path
     - +0.180 ns (``rst_n`` to a bypass mux)
     - +0.656 ns (``rst_n`` recovery, shift)
   * - Setup in func and bist (slow corner)
     - +0.822 ns
     - +0.822 ns
     - +0.180 ns
     - +0.692 ns
   * - Hold, worst (fast corner)
     - +0.125 ns
     - +0.125 ns
     - +0.155 ns
     - +0.155 ns
   * - Cells, buffers and ties aside
     - 58,219
     - 58,219
     - 70,926
     - 70,926
   * - Wire length as recorded, millions of um
     - 3.69963
     - 3.69963
     - 4.52088
     - 4.52086
   * - Power over the workload run
     - 63.35 mW
     - 63.35 mW
     - 80.97 mW
     - 80.97 mW
   * - Static drop at 1.25 times peak, VDD and VSS
     - 0.46%, 0.45%
     - 0.46%, 0.45%
     - 0.41%, 0.65%
     - 0.41%, 0.65%
   * - Worst TopVia2 cut, share of the allowed density
     - 52%
     - 52%
     - 72%
     - 72%
   * - Idle against peak cell power
     - 9.0%
     - 9.0%
     - 7.8%
     - 7.8%
   * - ``clk_core`` at the registers, slow corner
     - 3.01 to 3.46 ns
     - 3.01 to 3.46 ns
     - 3.71 to 4.18 ns
     - 3.71 to 4.18 ns
   * - ``spi_mosi`` setup in the hand-off models, slow corner
     - +2.28 ns
     - +2.275 ns
     - +0.234 ns
     - +0.693 ns
   * - Mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - ``rtl`` compare points on random simulation
     - 522 of 28,043
     - 522 of 28,043
     - 669 of 33,632
     - 678 of 33,632

Cells count delay cells among the buffers, so the four cells that the stage took off leave the
count unchanged; the cell area went from 1,410,865 to 1,410,801 um2 (stage report). The ``rtl``
check draws its random cycles afresh, so its share of compare points moves between runs of the
same netlist.

``spi_mosi`` at ``petunia3`` has +0.693 ns after the ECO against +1.44 ns at release 1.2. Its path
in the sign-off's report still carries six delay cells (``hold23655`` to ``hold23659`` after the
pad's inverter and ``hold25100`` before the register, about 3.6 ns at the slow corner), which the
scan shift mode's hold at that pin needs: the hand-off models leave it +0.379 ns of hold at the
fast corner in shift. The stage leaves paths over 0.5 ns alone.


Release run
-----------

``signoff run signoff/petunia3-slits.toml --release`` ran at 4a2cba4 on the recorded build. A
first try, started with CI on a clean clone beside it, was killed by the kernel for want of
memory after the ``frozen`` check (exit 137) and gave no result. The second ran alone in about
54 minutes:

::

    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       8 of 8 items passed, 293 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS petunia3-slits: 32 passed; not applicable: rebuilt, levels

At a release of over 10,000 cells the run leaves the kit's extra DRC rules out, as it notes; the
recorded run above ran them. ``petunia``'s release run was not repeated: its layout is release
1.3's, whose release run passed at e3ffffe with the configuration before the goals. No fresh
clone went through the whole sign-off at either level.

The stage reports
-----------------

``make route`` and ``make cts`` write each stage's worst slacks per mode and corner
(``report_slow.txt``, ``report_fast.txt``, ``flow/report.tcl``). For a routed database the
script extracted the layout, but the extraction reaches the timer only through a SPEF file that
is read back, so the routed reports timed the layout without its wires. The script now writes
and reads that file (commit fca576e). No figure in the README, the integration notes or the run
records names those reports as its source; the sign-off's figures come from its own extraction.
