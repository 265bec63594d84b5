Closure at the final RTL
========================

Run: ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder at commit e84437d, which
rebuilds synthesis, floorplan, scan, grid, placement, clock trees, routing and the filled GDS,
runs the whole sign-off in every mode (func, shift, bist) at the slow, typical and fast corners,
then the own checks on the routed netlist and the hand-off views. The kit's extra DRC rules are
left out as at a release.

What changed since the second full sign-off
-------------------------------------------

* The estimator's review cases 16 to 20 (design review, section Review of the estimator
  change): divisor smoothed over 32 bins and held at a level relative to the all-bin mean, no
  decision in a block without a bin above the level, the output power check between blocks at
  the same gain, the ``DELAY`` write's mute and clear, warm-up only before the first load, and
  no window on the taps. Synthesis gives 60,240 cells (60,633 before).
* The die and core are fixed at the outline of the RTL freeze (commit 238215c), so the new
  RTL raised utilization (53.5% of cells and memories at the floorplan) instead of moving the
  die.
* The DAC data pins carry the longest delay cell (commit 314258c), for hold in the chip's
  Liberty view.
* The clock tree stage repairs the slew of the test pins' nets (commits debca06, c8477f0),
  found by the first two runs below.

Runs that led here
------------------

The first run from an empty build folder (commit e7595c3) failed one check, ``electrical``::

    fail slew/func/slow_1p08V_125C: 7 pins over; worst
         u_core/u_clk_rst/g_sram[2].u_icg/u_cell/SCE 2.64 ns (at most 2.507)

The scan enable of six memory clock gates and the transform's gate hung on one ``buf_1`` with
2.3 mm of wire. The gates move beside their memories at the clock tree stage, after placement
had buffered the net for the old places. The repair that follows never saw the slew, since case
analysis holds ``test_mode`` and ``scan_en`` constant in every mode and the timer gives a
constant net no slew, while the sign-off judges it all the same. The clock tree stage now lifts
that case analysis for its ``repair_design`` and restores it from each mode's constraints.

The second run (commit debca06) failed the same way (2.686 ns): once the case analysis is
lifted, the nets that were constant carry no parasitics until they are estimated again, so the
repair still saw 0.10 ns. With the estimate inside the repair (commit c8477f0) the scan enable
tree gets buffered like any other net, which cost about 300 buffers. Every other check of both
runs passed as far as they went (both ran through ``ir`` before they were stopped).

The two scratch layouts before these runs are in ``runs/index.rst``: the frozen netlist with the
longer DAC delay cell (setup +0.198 ns, hold +0.074 ns) and the estimator before the power
check's gain condition (setup +0.102 ns, hold +0.088 ns), both judged by the sign-off's slack,
sdc, clocks and electrical checks.

The final run
-------------

The third run from an empty build folder (commit e84437d) passed ``electrical``: the scan
enable tree now has its own buffers (393 inserted at the clock tree stage, against 94 before).
It failed ``slack`` by 12 ps::

    fail setup/func/slow_1p08V_125C: -0.012093 ns (at least 0), spi_mosi to
         u_core/u_spi_regs/spi_delay[0]$_DFFE_PN0P_/D; 2 of 17629 endpoints miss, by 0.0128 ns in all

The path is the one that has set the setup margin since the ports were timed from their clock
pins. ``spi_mosi`` arrives 45 ns after the SPI clock's falling edge and is captured at the next
rising edge, 5 ns later. In scan shift the same pin is timed against the scan clock with a
minimum input delay of 0, while the SPI registers see the core clock's full latency (about
1.4 ns at the fast corner), so the hold repair puts about 1.5 ns of delay cells (four
``dlygate4sd3`` and one ``dlygate4sd2``) on the pin, which cost 3.0 ns at the slow corner. Hold
in shift mode at the fast corner keeps 0.166 ns there, above the repair's margin of 0.1 ns. The
margin on this path was +0.133, +0.198 and +0.102 ns in the earlier layouts and is now -0.012 ns:
it moves with the placement of the scan enable's new buffers.

One fix at the cause was judged at the clock tree stage, on the same placement (scratch build,
not taken further): the SPI clock mux's scan input moved eight buffers up the core clock's
trunk, so that in scan shift the SPI registers see an earlier clock and ``spi_mosi`` needs less
hold delay. The stage's timer gave:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure at the clock tree stage, slow corner, func
     - e84437d
     - scan input moved up
   * - ``spi_mosi`` to the SPI registers, setup
     - +0.025 ns
     - +0.219 ns
   * - ``rst_n`` through the reset bypass muxes, against its 8.333 ns bound
     - +2.047 ns
     - +0.007 ns
   * - Worst setup in func
     - +0.025 ns
     - +0.007 ns
   * - Delay cells after the clock tree stage
     - 145
     - 200

It gained 0.19 ns on ``spi_mosi`` but moved hold delays onto the reset pin's path, whose bound
then had nothing to spare, so it was not adopted as it stands. The reset pin's hold repair in
shift mode has to be understood first.

Sign-off checks of the final run
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, placement, structure, antenna, bench, parasitics, electrical, grid,
       corners, equiv, crossings, coverage, exceptions, constrained, clocks, sdc, gatesim,
       macros, power, mutants, rtl, ir, routing, lvs, drc, goals, faults
     - pass (29)
   * - slack
     - fail, 61 of 63: setup -0.012 ns in func and bist at the slow corner (``spi_mosi`` to
       ``spi_delay[0]``, two endpoints, 0.013 ns in all), +0.794 ns in shift; hold +0.093 ns
       at worst (fast, a scan shift path into a tap bank's read register), the DAC pins
       +0.27 ns
   * - frozen, rebuilt, levels, record
     - not applicable; the record's 18 figures were written to ``runs/signoff.csv``

The verdict was ``SIGNOFF FAIL``. The ``drc`` check ran the kit's main and density decks; the
extra rules were not run at this size, and 822 markers inside the black boxes, where a bond pad
meets its I/O cell, are not counted. ``equiv`` compared with ``scan_en`` at 0 and left the scan
outputs out, and ``rtl`` passed with 516 of 26,966 compare points resting on 20,000 random
cycles rather than a proof.

Own checks on the routed netlist (``make pad-order scan-shift-sim bist-netlist-sim xcheck
ir-em idle-power FINAL_NETLIST=build/route/petunia.v``) all pass::

    PASS utilization: 54.6% (cells 1048919 um2, memories 700029 um2)
    PASS pad table: the layout's 64 pads match doc/pad_table.rst
    INFO chain 0: 2093 flops, 4194 outputs compared, 0 wrong           (SCAN SHIFT PASS)
    INFO  574571.0 ns: BIST_FAIL 0x0080 with a fault in 'tap'          (BENCH PASS)
    XCHECK PASS
    PASS IR drop VDD: 5.43 mV, 0.45% of 1.20 V (limit 2.00%)
    PASS IR drop VSS: 6.27 mV, 0.52% of 1.20 V (limit 2.00%)
    PASS idle power: 3.532 mW is 8.4% of the peak's 41.816 mW (limit 15%)

``make views`` built every hand-off view; its read-back failed one item, the slow func
Liberty view's ``spi_mosi`` setup (-0.011 ns), the same miss.

Clock trees of the final layout
-------------------------------

``make clock-report`` on the routed database and the sign-off's parasitics, one corner to a
session, func mode (``runs/clock-trees.rst`` explains the depth and what sets it):

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - Count
     - Slow: min, median, max (skew), ns
     - Fast: min, median, max (skew), ns
     - Depth
   * - ``clk_core`` registers
     - 7,893
     - 3.029, 3.149, 3.553 (0.524)
     - 1.329, 1.391, 1.528 (0.199)
     - 15 to 18
   * - ``clk_core`` memory clock pins
     - 11
     - 1.334, 2.026, 2.121 (0.787)
     - 0.639, 0.902, 0.953 (0.314)
     - 5 to 10
   * - ``clk_sample`` registers, rising edge
     - 287
     - 1.675, 1.694, 1.751 (0.076)
     - 0.735, 0.744, 0.771 (0.035)
     - 10
   * - ``clk_sample`` registers, falling edge
     - 24
     - 2.880, 2.887, 2.897 (0.017)
     - 1.671, 1.673, 1.678 (0.008)
     - 10
   * - ``clk_spi`` registers
     - 167
     - 1.126, 1.168, 1.177 (0.051)
     - 0.473, 0.490, 0.495 (0.022)
     - 7

Inside each unit's gated branch the skew is 0.123 ns or less at the slow corner. The core
registers' spread of 0.524 ns comes from the registers behind the memory clock gates, which sit
up to six buffers up the trunk and delay their registers back to the tree.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Second sign-off (54d199f)
     - Closure run (e84437d)
   * - Setup, func and bist, slow
     - +0.133 ns
     - -0.012 ns
   * - Setup, shift, slow
     - +1.386 ns
     - +0.794 ns (``dac_data[11]``, behind the longer DAC delay cell)
   * - Hold, worst
     - +0.050 ns
     - +0.093 ns
   * - Synthesized cells
     - 60,633
     - 60,211
   * - Cells, buffers and ties aside
     - 57,166
     - 57,018
   * - Registers
     - 7,986
     - 8,371
   * - Cell area
     - 1,077,385 um2
     - 1,086,867 um2
   * - Die
     - 6,404,034 um2
     - 6,404,034 um2 (frozen)
   * - Signal wire
     - 3.55 m
     - 3.50 m
   * - Power in the workload's window
     - 62.13 mW
     - 62.07 mW
   * - Tap update
     - 3,470 cycles
     - 3,458 cycles
   * - IR drop at 1.25 times peak
     - 0.49% and 0.59%
     - 0.45% and 0.52%
   * - Idle against peak cell power
     - 9.1%
     - 8.4%
   * - Mutants, all and control
     - 27 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Coverage, lines and branches
     - 99.7%, 98.7%
     - 99.7%, 98.7%

What was not run
----------------

The release run (``--release``) and a rebuild from a fresh clone were not run. The kit's extra
DRC rules were not run. The sign-off at this commit was not repeated after the setup miss, and
no fix for it has been run past the clock tree stage.
