Closure at the final RTL
========================

Final run: ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder at commit 0f46863,
which rebuilds synthesis, floorplan, scan, grid, placement, clock trees, routing and the filled
GDS, runs the whole sign-off in every mode (func, shift, bist) at the slow, typical and fast
corners, then the own checks on the routed netlist and the hand-off views. The kit's extra DRC
rules are left out as at a release. The runs before it, at e7595c3, debca06, e84437d and
ab92cb4, are described below.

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
* The SPI clock pin's branch into its clock mux carries eight buffers (commit ab92cb4), found
  by the third run below.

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

The third run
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

Sign-off checks of the third run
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

The fix: a later functional SPI clock
------------------------------------

In functional mode the SPI registers are clocked from the ``spi_sclk`` pin through the SPI
clock mux's first input; in scan shift, from the core clock through its second. Only the
shift-mode clock sets the hold that puts the delay cells on ``spi_mosi``, and only the
functional clock times the frame's last bit. The clock tree stage now puts eight ``buf_4``
between the ``spi_sclk`` pad's tree root and the mux's first input (``flow/cts.tcl``), which
delays the functional SPI clock at the registers and adds that delay to the setup from
``spi_mosi``, while shift mode keeps its clock. ``spi_miso`` has about 47 ns in hand against
its budget, ``spi_cs_n`` more than 4 ns, and the crossings to and from the SPI clock are bound
with ``-ignore_clock_latency``, so none of them depends on the delay.

Five buffers were judged first, from the placement of the run at e84437d (scratch build): the
routed stage's timer gave setup from ``spi_mosi`` +0.40 ns, against +0.137 ns worst in func at
the same stage of that run, and hold -0.013 ns at the fast corner on two scan shift paths into
a capture register, against 0.0 ns there before (the sign-off gave that run +0.093 ns). Eight
buffers were committed (ab92cb4). The run from an empty build folder at ab92cb4 met setup at
+0.244 ns and hold at +0.094 ns in the sign-off; its sign-off was stopped after the checks up
to ``gatesim``, all of which passed except ``slack``, which failed only because the two
pending rows of the setup miss now had nothing under them. The pending list was emptied
(c30980a), and the comment giving the delay was corrected to the clock report's figure
(0f46863). The layouts of ab92cb4 and 0f46863 are the same: their routed databases are equal
byte for byte, as is that of the fresh clone's run (``runs/release-1.0.rst``).

The clock reaches the SPI registers 1.03 ns later at the slow corner (2.194 ns median against
1.168 ns) and 0.43 ns later at the fast corner, but setup from ``spi_mosi`` gained only
0.256 ns, because the hold repair put six ``dlygate4sd3`` on the pin this time (3.84 ns at the
slow corner) where the third run had four and a ``dlygate4sd2`` (3.0 ns). Hold in shift mode at
``spi_mosi`` is now +0.39 ns at the fast corner (sign-off's parasitics), against +0.166 ns in
the third run, so the repair overshot its margin of 0.1 ns by about 0.29 ns. The cause was not
traced; the flow's repair runs with both corners and every mode in one session, on estimated
wires.

The final run
-------------

``make signoff SIGNOFF_ARGS=--record`` from an empty build folder at 0f46863 ended
``SIGNOFF PASS``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, placement, structure, antenna, bench, parasitics, electrical, grid,
       corners, equiv, crossings, coverage, exceptions, constrained, clocks, sdc, gatesim,
       macros, power, mutants, rtl, ir, routing, lvs, drc, goals, faults, slack
     - pass (30)
   * - frozen, rebuilt, levels, record
     - not applicable; the record's 18 figures were written to ``runs/signoff.csv`` and
       committed (6a08910)

``slack`` passed every mode at every corner: setup +0.244 ns in func and bist at the slow
corner (``spi_mosi`` to ``write_data[0]`` of the SPI registers), +0.856 ns in shift, 1.661 ns
at the typical corner and 2.485 ns at the fast corner in func; hold +0.094 ns at worst (fast,
a scan shift path into the scan input of ``u_spec/power_prev[20]``), 0.176 ns at worst at the
typical corner and 0.288 ns at the slow corner. The ``drc`` check ran the kit's main and
density decks with no marker outside the black boxes; the extra rules were not run. ``rtl``
passed with 518 of 26,966 compare points resting on random cycles rather than a proof.
Coverage was 99.65% of lines and 98.69% of branches, and the mutants 26 of 30 and 17 of 20
(control logic), with the same seven survivors as before (``runs/mutants.rst``).

The port budgets at the worst corner of func mode, from the sign-off's parasitics (setup and
hold margin in ns):

.. list-table::
   :header-rows: 1

   * - Port
     - Setup or recovery
     - Hold or removal
   * - ``adc_data``, both edges
     - +23.86
     - +1.01
   * - ``dac_data`` against ``dac_clk``
     - +25.55
     - +0.27
   * - ``spi_mosi``
     - +0.244
     - +0.39 (shift, fast)
   * - ``spi_cs_n``
     - +4.07 (recovery)
     - --
   * - ``spi_miso``
     - +47.52
     - +2.24
   * - ``mute``, ``irq``
     - +52.38
     - +2.10
   * - ``rst_n``
     - +1.14 (bound), +1.96 (recovery)
     - --
   * - ``scan_in`` (shift)
     - +5.42
     - +21.75
   * - ``scan_out`` (shift)
     - +21.33
     - +2.62

The flow's own figures at the routed stage, on its own extraction: worst setup in func
+0.456 ns, hold -0.013 ns at the fast corner on two scan shift paths (the sign-off's extraction
gives these paths more than +0.09 ns), 13 congested edges in the global route's report, and no
DRC marker after detailed routing.

Own checks on the routed netlist (``make pad-order scan-shift-sim bist-netlist-sim xcheck
ir-em idle-power`` and ``make views``, run by ``make signoff`` after the sign-off) all passed,
with the figures above. The run's build folder was lost when its machine was replaced, so the
lines below are those of the repeat at 6a08910 (``runs/release-1.0.rst``), whose routed
database equals the final run's byte for byte and whose sign-off figures equal it::

    PASS utilization: 54.6% (cells 1048919 um2, memories 700029 um2)
    PASS pad table: the layout's 64 pads match doc/pad_table.rst
    INFO chain 0: 2093 flops, 4194 outputs compared, 0 wrong
    INFO chain 1: 2093 flops, 4194 outputs compared, 0 wrong
    INFO chain 2: 2093 flops, 4194 outputs compared, 0 wrong
    INFO chain 3: 2092 flops, 4195 outputs compared, 0 wrong
    SCAN SHIFT PASS
    INFO  574571.0 ns: BIST_FAIL 0x0080 with a fault in 'tap'
    BENCH PASS
    XCHECK PASS
    PASS IR drop VDD: 5.48 mV, 0.46% of 1.20 V (limit 2.00%), at clkbuf_0_u_core__2336_ (571.4, 585.4)
    PASS IR drop VSS: 6.29 mV, 0.52% of 1.20 V (limit 2.00%), at DECAP_16565 (1235.3, 696.0)
      TopVia2        1138     3.655     7.000    52%  (705.4, 360.4)     3.655 mA over 1 cuts mA/cut pass
    IR EM PASS
    PASS idle power: 3.549 mW is 8.5% of the peak's 41.745 mW (limit 15%)
    PASS lib func slow_1p08V_125C spi_mosi: setup slack 0.246 ns (clk_spi fall to rise, ...)
    VIEWS PASS

Clock trees of the final layout
-------------------------------

``make clock-report`` on the final routed database and the sign-off's parasitics, one corner to
a session, func mode (``runs/clock-trees.rst`` explains the depth and what sets it). The figures
were read on the run at ab92cb4, whose routed database equals the final run's:

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - Count
     - Slow: min, median, max (skew), ns
     - Fast: min, median, max (skew), ns
     - Depth
   * - ``clk_core`` registers
     - 7,893
     - 3.013, 3.133, 3.553 (0.540)
     - 1.309, 1.375, 1.519 (0.210)
     - 15 to 18
   * - ``clk_core`` memory clock pins
     - 11
     - 1.314, 2.003, 2.112 (0.798)
     - 0.624, 0.896, 0.934 (0.310)
     - 5 to 10
   * - ``clk_sample`` registers, rising edge
     - 287
     - 1.672, 1.691, 1.749 (0.077)
     - 0.734, 0.742, 0.769 (0.036)
     - 10
   * - ``clk_sample`` registers, falling edge
     - 24
     - 2.878, 2.886, 2.895 (0.017)
     - 1.669, 1.671, 1.677 (0.008)
     - 10
   * - ``clk_spi`` registers
     - 167
     - 2.149, 2.194, 2.201 (0.052)
     - 0.905, 0.924, 0.927 (0.022)
     - 15 (7 in the third run)

Inside each unit's gated branch the skew is 0.131 ns or less at the slow corner. The core
registers' spread of 0.540 ns comes from the registers behind the memory clock gates, which sit
up to six buffers up the trunk and delay their registers back to the tree. In the third run
(e84437d) the figures were within 0.025 ns of these, except ``clk_spi`` at 1.126, 1.168 and
1.177 ns (slow) and 0.473, 0.490 and 0.495 ns (fast), before the eight buffers.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Second sign-off (54d199f)
     - Third run (e84437d)
     - Final run (0f46863)
   * - Setup, func and bist, slow
     - +0.133 ns
     - -0.012 ns
     - +0.244 ns
   * - Setup, shift, slow
     - +1.386 ns
     - +0.794 ns (``dac_data[11]``, behind the longer DAC delay cell)
     - +0.856 ns
   * - Hold, worst
     - +0.050 ns
     - +0.093 ns
     - +0.094 ns
   * - Synthesized cells
     - 60,633
     - 60,211
     - 60,211
   * - Cells, buffers and ties aside
     - 57,166
     - 57,018
     - 57,018
   * - Registers
     - 7,986
     - 8,371
     - 8,371
   * - Cell area
     - 1,077,385 um2
     - 1,086,867 um2
     - 1,086,216 um2
   * - Die
     - 6,404,034 um2
     - 6,404,034 um2 (frozen)
     - 6,404,034 um2 (frozen)
   * - Signal wire
     - 3.55 m
     - 3.50 m
     - 3.50 m
   * - Power in the workload's window
     - 62.13 mW
     - 62.07 mW
     - 61.98 mW
   * - Tap update
     - 3,470 cycles
     - 3,458 cycles
     - 3,458 cycles
   * - IR drop at 1.25 times peak
     - 0.49% and 0.59%
     - 0.45% and 0.52%
     - 0.46% and 0.52%
   * - Idle against peak cell power
     - 9.1%
     - 8.4%
     - 8.5%
   * - Mutants, all and control
     - 27 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Coverage, lines and branches
     - 99.7%, 98.7%
     - 99.7%, 98.7%
     - 99.7%, 98.7%

What was not run
----------------

The kit's extra DRC rules were not run at any of these runs. The shift-mode hold repair's
overshoot at ``spi_mosi`` (above) was not traced. The shallower trunk of ``runs/clock-trees.rst``
was not taken past the clock tree stage. The release run and the fresh clone's rebuild are in
``runs/release-1.0.rst``.
