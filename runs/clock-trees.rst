Clock trees of the signed-off layout
====================================

Run: ``make clock-report`` at commit 68655f2 on the routed database and the sign-off's
extracted parasitics of the run at commit 54d199f, with
``CLOCK_DB=build/final/petunia.odb CLOCK_PARASITICS=build/signoff/petunia/parasitics``. The
report reads one corner and one mode in each session and writes
``build/route/clock_report_slow.txt`` and ``build/route/clock_report_fast.txt``.

Latency is the late arrival of each sink's capturing edge less that edge at the clock pad. It
carries the constraints' 5% late derate, as the sign-off times a launch, so you divide by 1.05
for the nominal figure. Skew is the largest less the smallest latency of the sinks in a row.
Depth counts the cells from the pad to the sink, the pad, muxes and gates included. The layout
has two lanes, so it holds nine SRAMs with eleven clock pins (each tap bank has two ports).

Release 1.1
-----------

Release 1.1 rebuilt ``petunia`` with the SPI domain's scan clock ten buffers up the core
clock's trunk, and its final run at commit a83375b gave these figures (``make clock-report``
on its routed database and the sign-off's extraction). Latency is in ns, min / median / max,
with skew after it. The sections after this one give the release 1.0 layout.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Slow
     - Fast
   * - ``clk_core`` registers, func
     - 7,893
     - 3.150 / 3.295 / 3.874, skew 0.724
     - 1.361 / 1.419 / 1.636, skew 0.275
   * - ``clk_core`` SRAM clock pins
     - 11
     - 1.618 / 2.179 / 2.451
     - 0.722 / 0.952 / 1.062
   * - ``clk_sample`` registers, rising and falling edges
     - 287 and 24
     - 1.996 / 2.107 / 2.208 and 3.166 / 3.194 / 3.203
     - 0.854 / 0.921 / 0.958 and 1.775 / 1.810 / 1.813
   * - ``clk_spi`` registers
     - 167
     - 2.142 / 2.191 / 2.203, skew 0.062
     - 0.899 / 0.922 / 0.926, skew 0.027
   * - ``clk_core`` registers, shift, rising edge
     - 8,347
     - 2.086 / 3.291 / 3.874, skew 1.789
     - 0.904 / 1.418 / 1.636, skew 0.732
   * - ``dac_clk`` pin, rise and fall, func
     -
     - 5.011 and 6.096
     - 2.157 and 2.786

In shift mode the SPI registers now sit at the low end of the core clock's spread (2.09 ns at
the slow corner), which widens its skew from 0.645 to 1.789 ns at the slow corner. The scan links out of the SPI
domain take hold cells for it, and the sign-off's port skew in shift mode is 1.14 ns against
its bound of 1.5 ns.

Latency and skew
----------------

Functional mode, latency in ns:

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - Count
     - Slow min / median / max
     - Slow skew
     - Fast min / median / max
     - Fast skew
     - Depth
   * - ``clk_core`` registers
     - 7,496
     - 3.131 / 3.287 / 3.776
     - 0.645
     - 1.353 / 1.421 / 1.575
     - 0.222
     - 19 to 22
   * - ``clk_core`` SRAM clock pins
     - 11
     - 1.754 / 2.053 / 2.306
     - 0.551
     - 0.755 / 0.904 / 0.983
     - 0.229
     - 9 to 14
   * - ``clk_sample`` registers, rising edge
     - 287
     - 1.791 / 1.839 / 2.000
     - 0.209
     - 0.782 / 0.805 / 0.857
     - 0.075
     - 12
   * - ``clk_sample`` registers, falling edge
     - 24
     - 2.964 / 2.989 / 3.025
     - 0.060
     - 1.697 / 1.708 / 1.730
     - 0.033
     - 12
   * - ``clk_spi`` registers
     - 179
     - 1.237 / 1.282 / 1.288
     - 0.050
     - 0.520 / 0.539 / 0.541
     - 0.021
     - 8
   * - ``clk_dac`` at pin ``dac_clk``, rise and fall
     - 1
     - 5.037 and 6.136
     -
     - 2.172 and 2.802
     -
     - 10 with the output pad

In shift mode every register runs on ``clk_core`` through the test muxes. The 7,962 registers
that capture on the rising edge see the same 3.131 to 3.776 ns (slow) and 1.353 to 1.575 ns
(fast) as in the functional mode, because the tree builder balanced the muxes' test inputs
against the core tree. The 24 falling-edge converter registers see 4.330 to 4.390 ns and 2.313
to 2.345 ns, and ``dac_clk`` forwards the scan clock at 6.377 ns (slow) and 2.774 ns (fast).

The SRAM clock pins lead the registers' median by 1.23 ns at the slow corner and 0.52 ns at the
fast one, as the clock tree stage intends. The registers behind the SRAM gates come last (up to
3.776 ns), behind their six delay buffers, and they make most of the 0.645 ns of register skew.
Within each unit's branch the skew is 0.213 ns or less at the slow corner.

Note that the input pad passes a falling edge far slower than a rising one with the board's
1 ns edge (1.34 ns against 0.15 ns for ``adc_clk`` at the slow corner). A skew taken over both
edges of ``clk_sample`` therefore reads 1.23 ns, which is the pad and not the tree. The report
gives each source edge a row of its own.

Branches of the core clock
--------------------------

Registers and SRAM pins behind each clock gate, functional mode. Trunk counts the cells ahead of
the gate.

.. list-table::
   :header-rows: 1

   * - Branch
     - Sinks
     - Slow latency (skew)
     - Fast latency (skew)
     - Depth
     - Trunk
   * - no gate
     - 309
     - 3.131 to 3.345 (0.213)
     - 1.353 to 1.427 (0.074)
     - 21
     - 21
   * - ``g_lane[0]``, ``g_lane[1]``
     - 1,720 each
     - 3.204 to 3.376 (0.172)
     - 1.392 to 1.459 (0.067)
     - 20
     - 12
   * - ``spec``
     - 1,390
     - 3.161 to 3.321 (0.159)
     - 1.354 to 1.421 (0.067)
     - 20
     - 12
   * - ``xform``
     - 490
     - 3.267 to 3.399 (0.132)
     - 1.419 to 1.498 (0.079)
     - 19 to 20
     - 12
   * - ``lgm``
     - 432
     - 3.157 to 3.285 (0.127)
     - 1.367 to 1.416 (0.049)
     - 21
     - 14
   * - ``mbist``
     - 48
     - 3.234 to 3.271 (0.037)
     - 1.392 to 1.413 (0.020)
     - 21
     - 17
   * - converter, ten gates
     - 1,022
     - 3.141 to 3.355
     - 1.370 to 1.449
     - 20 to 21
     - 14 to 18
   * - SRAM gates, nine
     - 376
     - 1.754 to 3.776
     - 0.755 to 1.575
     - 9 to 22
     - 7 to 12

What sets the depth and the latency
-----------------------------------

The deepest branches set the whole tree. The latest lane register (``g_lane[0]``, 3.376 ns
slow, 1.459 ns fast, depth 20) spends its latency as follows:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Cells
     - Slow (ns)
     - Fast (ns)
   * - clock pad
     - 1
     - 0.204
     - 0.074
   * - trunk buffers, pad to the lane's gate
     - 11 (6 with one load)
     - 1.554
     - 0.631
   * - lane's root gate
     - 1
     - 0.213
     - 0.094
   * - branch buffers, gate to the registers
     - 7 (2 with one load)
     - 1.185
     - 0.471
   * - wires
     -
     - 0.219
     - 0.188

Four things set this path.

* The Liberty limits every net to a fanout of 8, and the leaves use it in full. The last two
  levels are ``sg13g2_buf_4`` cells with 7 and 8 loads, the slowest stages of the path (0.24
  and 0.23 ns at the slow corner). A lane's 1,720 registers need at least four levels under
  the gate. The tree has seven. Its first two stages only carry the clock 404 um and 319 um
  from the gate, which sits with the other root gates near the core's centre, out to the lane's
  registers, and the splits below them start with 2 to 4 loads.
* The trunk runs 2.85 mm from the clock pad (north edge, x = 391 um) to the lane's gate, which
  lies 1.7 mm away counted along x and y. With buffers at most 500 um apart, the pad and three
  single-load ``sg13g2_buf_16`` stages cover the first 1.77 mm in hops of 350 to 600 um. Five
  more levels split the clock with only 2 or 3 loads each, and three single-load stages fill
  the rest.
* The tree builder always balances the branches behind gates against the rest of the tree. Every
  branch is padded up to the deepest one (lanes, ``spec`` and ``xform``, with seven levels under
  the gate). The 309 ungated registers get 20 trunk buffers, 11 or 12 of them with a single
  load, several on nets of 8 to 15 um that serve only as delay. ``mbist`` and the converter's
  gates, with two to five levels under the gate, get 14 to 18 cells ahead of it.
* The delay sits in the cells, not in the wires. The path has 4.2 mm of wire but only 0.219 ns
  of wire delay (6%), while the wires' capacitance is counted in the driving cells' delay. Each
  buffer stage costs 0.10 to 0.24 ns at the slow corner and 0.04 to 0.11 ns at the fast one, so
  the latency follows the number of stages.

The record "First clock trees, route and GDS" gave 15 levels and 2.3 to 3.4 ns for this buffer
distance on an earlier placement, before the converter's ten gates existed. Counted from the
pad as above, the signed-off tree has 19 to 22 levels (17 to 20 buffers) and 3.13 to 3.78 ns
at the slow corner (2.98 to 3.60 ns nominal).

A shallower trunk
-----------------

The layout signs off, so the tree needs no change. A shallower trunk is worth one trial, for
two reasons that the numbers show.

* Hold in shift mode sets the chip's worst setup path. The SPI registers see the scan clock at
  3.19 to 3.24 ns (slow) and 1.38 to 1.40 ns (fast), behind 15 trunk buffers that pad them to the
  core tree. Hold at ``spi_mosi`` in shift mode has +0.177 ns at the fast corner, and the delay
  cells that give it also make the functional setup at ``spi_mosi`` the worst on the chip
  (+0.133 ns at the slow corner). Delays at the slow corner run about 2.3 times those at the
  fast one, so each 0.1 ns less latency at the fast corner frees about 0.2 ns of those delay
  cells at the slow corner.
* Of the lane's 11 trunk buffers, only three carry distance. A trunk with two or three
  repeaters and splits of up to 8 loads needs about six levels, which would save about 0.5 ns
  at the slow corner and 0.2 ns at the fast one, and the balancing passes that saving on to
  every branch. It also takes buffers out of the part of the tree that runs in standby.

Stronger buffers alone gain little, because the wires hold only 6% of the latency. The saving
must come from fewer stages, with the unit gates left where placement put them, at the roots of
their branches (moving them into their units made the tree deeper in that record).

The change to try in ``flow/cts.tcl`` is in the tree call alone. It takes
``-distance_between_buffers`` from 500 to 1000 and adds ``-tree_buf sg13g2_buf_16``, so that
every level above the sink clusters uses the strongest buffer over hops of up to 1 mm:

.. code-block:: tcl

    clock_tree_synthesis -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_16 \
        -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
        -sink_clustering_size 8 -distance_between_buffers 1000 -max_skew 0.18

The rest stays as it is: the gates and clock muxes kept untouched, eight sinks to a cluster
(the Liberty's limit), the 0.18 ns skew limit, the memory gates six buffers up the trunk and the
DAC clock four buffers up the sample tree. The comment above the call then says that buffers up
to 1 mm apart keep the trunk short.

Then run ``make cts route clock-report`` and the sign-off's slack and electrical checks, and
compare the depth and latency of the lanes (20, 3.20 to 3.38 ns slow), the register range
(3.13 to 3.78 ns slow, 1.35 to 1.58 ns fast), the clock slew, setup at ``spi_mosi``
(+0.133 ns) and shift-mode hold there (+0.177 ns fast), and the idle power (9.1%). Two effects
need a close look. The SRAMs' lead over their registers (1.23 ns slow, 0.52 ns fast) is counted
in trunk buffers, so fewer and faster trunk stages shorten it, while the memories need 0.85 to
1.0 ns of hold on address and enables at the slow corner. The call builds the sample and SPI
trees too, so the DAC pins' timing against the forwarded clock changes as well.

Trial of the shallower trunk
----------------------------

The change above was run once, through the clock tree stage with its timing repair, on the same
placed netlist and frozen outline (``make cts``, four threads, placement of the RTL at 1f42b47).
The clock tree stage's own figures at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Signed-off tree (54d199f)
     - Shallower trunk
   * - ``clk_core`` latency, tree builder's estimate
     - 3.04 to 4.03 ns
     - 2.06 to 3.06 ns
   * - ``clk_core`` registers' spread by the timer
     - 580 ps
     - 390 ps
   * - Clock buffers created
     - 1,549
     - 1,335
   * - Worst hold at the start of hold repair
     - -2.698 ns (``spi_track_en``)
     - -3.110 ns (``capture_i[7]`` in ``conv_adc``)
   * - Hold delay buffers inserted
     - 274, then 14
     - 612
   * - Hold left after repair, fast corner
     - +0.100 ns
     - -0.311 ns (``spi_mute_th[0]``), repair stopped (RSZ-0064)

The trunk lost about 1 ns of latency and 200 buffers, as the stage delays predicted. The earlier
core clock, though, moves the port registers' clocks against their pins: the ADC capture and the
SPI registers, whose budgets follow the tree, need more than twice the hold delays, and the
repair ended 0.311 ns short at the fast corner where the signed-off tree had 0.1 ns to spare.
The same call also rebuilds the sample and SPI trees. The trunk was therefore not adopted, and
the design keeps the signed-off tree call. The trial was not taken to global routing.

A later functional SPI clock
----------------------------

The closure's third run (e84437d) missed setup at ``spi_mosi`` by 0.012 ns. The fix is in the
tree, but not in the trunk: the clock tree stage now puts eight ``buf_4`` between the
``spi_sclk`` pad's tree root and the SPI clock mux's functional input, so the SPI registers
see the functional clock about 1.0 ns later at the slow corner (2.15 to 2.20 ns) and 0.43 ns
later at the fast corner, while scan shift keeps the core clock's latency through the mux's
other input. Their depth in func mode goes from 7 to 15. ``runs/closure.rst`` gives the
figures of the final layout and what the change gained.

What was not run
----------------

The shallower trunk was run through the clock tree stage only, so its figures are the tree
builder's and the placement-based timer's, not extracted. The report covers the functional and shift modes at the slow and fast corners.
The BIST mode has the functional clocks and was not reported, nor was the typical corner.
