Integration notes
=================

Petunia-ICS is the feedback canceller of a DVB-T gap filler, built flat in IHP SG13G2 on a die
of 2528.64 x 2532.60 um with a ring of 64 pads. It takes 12-bit I/Q pairs from the receive ADC,
subtracts the estimated coupling from the transmit antenna and drives the transmit DAC six
sample periods later. You configure it over SPI and watch it on ``mute`` and ``irq``. These
notes are for the package, board and bring-up teams. The behaviour at the pins and the
registers in full is given in the guide to ports and registers, and the design behind it in
the design specification.

Every measured figure below names its run. Unless a row says otherwise, the sections up to
Test give ``petunia`` as released in release 1.0, from the routed layout of the closure run at
commit 0f46863 (``runs/closure.rst``), whose sign-off ended ``SIGNOFF PASS``. Release 1.1 signed
``petunia`` off again on a new layout from the same RTL, with its identity value changed; section
Release 1.1 of petunia gives the figures that moved, and section The three-lane derivative
gives ``petunia3``. The power figures come from ``runs/power.rst`` and
``runs/petunia3-power.rst``, which name the layout of each. Release 1.3 laid both levels out
again, and section Release 1.3: resets and the SPI port with clk stopped gives the figures that
moved. Release 1.4 takes four delay cells off ``petunia3``'s routed layout (section Release 1.4:
setup margin of petunia3); the per-port tables of section Clocks and timing at the pins are
release 1.4's. Release 1.5 moves the core ring's TopMetal2 sides (section Release 1.5: the
ring's TopMetal2 spacing) and nothing below the top metals.


Pad ring
--------

The pads sit in one row on each side, with each bond pad (70 x 70 um) outside its pad cell.
Bond-pad centres lie about 105 um in from the die edge, and coordinates count from the die's
lower-left corner. The pad pitch is 151 um on the north side, 103 um on the south side and
109 um on the east and west sides. Positions count from west to east on the north and south
sides and from north to south on the east and west sides, as in the pin table of the guide to
ports and registers.

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The four corners hold
``sg13g2_Corner`` cells and the gaps are filled with the kit's pad fillers, so the ring's
supply rails run unbroken around the die. The table is generated from the placed layout by
``make pad-table``, and ``make pad-order`` fails when the layout's pads differ from it in any
line. The routed layout gives the same table.

.. include:: pad_table.rst


Supplies
--------

The core runs from VDD at 1.20 V and the pad drivers from IOVDD at 3.3 V. The timing corners
span 1.08 to 1.32 V on VDD and 3.0 to 3.6 V on IOVDD. Core supply enters through six VDD and six
VSS pads, a pair at two places on the north and south sides and one pair at the middle of the
east and west sides. The I/O supply has one IOVDD and one IOVSS pad on each side. Bond every
supply pad. The grid's figures below assume all six pads of each core rail.

On the die, VDD and VSS form a core ring and a mesh of 6 um straps every 60 um on TopMetal1
and TopMetal2. The north and south VDD pads reach the ring by 65 um TopMetal2 spokes, and the
north and south VSS pads by 40 um TopMetal1 spokes joined to the VSS ring by TopVia2 arrays.
The design specification, section Power grid, gives the grid in full. From release 1.2 each
spoke is slit lengthwise into straps (section Release 1.2: slits in the supply spokes).

The currents below are at the typical corner. The peak workload is the testbench's tracking
run with every memory in use, and standby is the muted chip with only the converter
interface, level detect and SPI logic clocked (``runs/power.rst``, section Workloads).

.. list-table::
   :header-rows: 1

   * - Rail
     - Peak workload
     - Standby
     - Source
   * - VDD and VSS, whole rail
     - 46.4 mA (55.7 mW of cells and SRAMs)
     - 3.0 mA (3.55 mW)
     - ``make idle-power``, 0f46863
   * - VDD and VSS, each pad
     - 7.7 mA on average, 4.5 to 10.5 mA with each pad's share of the IR solution below
       (estimate)
     - 0.5 mA on average (estimate)
     - the rail's current over six pads
   * - IOVDD and IOVSS, whole rail
     - at most 1.8 mA (5.71 mW of pad power, estimate)
     - at most 0.26 mA (0.84 mW, estimate)
     - ``make idle-power``, 0f46863
   * - VDD and VSS at 1.25 times the peak, every SRAM at one access per cycle
     - 100.7 mA a rail (120.80 mW), 9.7 to 22.6 mA a pad
     -
     - ``make ir-em``, 0f46863

The IOVDD figures charge all of the pad cells' power to IOVDD at 3.3 V, so they are upper
bounds. Most of it is the 5 pF board loads on the outputs, and in standby ``dac_clk`` alone.
The pad cells' own draw on VDD is left out of the core figures. The current of each core
supply pad and of the TopMetal vias beside it is listed in ``runs/power.rst``, section Supply
pads and their vias.

The grid holds the specification's limits at 1.25 times the peak, with every SRAM at one
access per cycle as an upper bound.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
     - Source
   * - Static drop, VDD
     - 5.48 mV (0.46%)
     - 2% of 1.20 V
     - ``make ir-em``, 0f46863
   * - Static drop, VSS
     - 6.29 mV (0.52%)
     - 2% of 1.20 V
     - ``make ir-em``, 0f46863
   * - Current density, worst
     - 52% of the allowed, on one TopVia2 cut of the spoke of ``u_pad_vss_south_0``
       (an upper bound), 14% at worst on every other layer
     - 70% of the kit's DC limit
     - ``make ir-em``, 0f46863
   * - Static drop at the workload's own power
     - 0.17% on VDD, 0.15% on VSS
     - 1.6%
     - sign-off ``ir``, 0f46863

The die holds 102,408 decap cells (89,125 ``sg13g2_decap_8`` and 13,283 ``sg13g2_decap_4``)
with 3.40 nF between VDD and VSS at 1.20 V, from the kit's typical transistor models
(``make power-figures``, on the routed layout of 0f46863). The logic's and the SRAMs' own
capacitance comes on top. No dynamic drop was analysed, so plan the package's and the board's
decoupling from the rail currents above.


Clocks and timing at the pins
-----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Notes
   * - core
     - ``clk``
     - 120 MHz (8.333 ns), 20 MHz in scan shift
     - clocks every domain in scan shift
   * - sample
     - ``adc_clk``
     - 9.14 MHz (109.409 ns)
     - forwarded by the ADC, data on both edges, timed with a 50% duty cycle
   * - DAC
     - ``dac_clk`` (output)
     - that of ``adc_clk``
     - ``adc_clk`` passed through, 2.0 ns (fast corner) to 4.7 ns (slow corner) after it at
       the pins
   * - SPI
     - ``spi_sclk``
     - 10 MHz at most (100 ns), gapped
     - low while ``spi_cs_n`` is high

``clk``, ``adc_clk`` and ``spi_sclk`` are mutually asynchronous. You may run them from
unrelated oscillators, and every crossing inside the chip is synchronized. Keep ``clk``
running whenever the chip must work. With ``clk`` stopped, the DAC sends zero, snapshot
reads return 0x0000, and register writes wait in a queue of 16 for the core.

Every input is timed with a board edge of 1.0 ns and no driving cell, and every output with a
board load of 5 pF. Each budget below counts from the named clock edge at its pin.

.. list-table::
   :header-rows: 1

   * - Pins
     - Budget
     - What it means at the board
   * - ``adc_data[11:0]``
     - input 2 ns min, 24 ns max after each edge of ``adc_clk``
     - The chip takes the word at a rising edge as I and at a falling edge as Q. Each word
       must be stable from 24 ns after the edge before its sampling edge until 2 ns after
       it, a window of 32.7 ns in every half period.
   * - ``dac_data[11:0]``
     - output 25 ns max, 0 ns min against each edge of ``dac_clk``
     - I leaves after a rising edge of ``dac_clk`` and Q after a falling edge. Sample I at
       the falling edge that follows and Q at the next rising edge. The budget gives the
       DAC 25 ns of setup and 0 ns of hold.
   * - ``spi_cs_n``, ``spi_mosi``
     - input 45 ns max after the falling edge of ``spi_sclk``
     - Mode 0. The master changes them after a falling edge and the chip samples them at
       the next rising edge.
   * - ``spi_miso``
     - output 45 ns max, 0 ns min after the rising edge of ``spi_sclk``
     - The master samples it at the next rising edge.
   * - ``mute``, ``irq``
     - output 50 ns max, 0 ns min after the rising edge of ``adc_clk``
     - Status pins. Read them as asynchronous, or at the next rising edge of ``adc_clk``.
   * - ``rst_n``
     - asynchronous, at most one core period from the pin to every reset synchronizer
     - No timing against any clock. It asserts at once and is released through each
       domain's synchronizer.

The tables below give the slack at the pins of each chip against these budgets, from its
hand-off timing models (``make views``), in the functional and the
scan shift mode at the slow, typical and fast corner. Each row gives the worst pin of its group
and the corner where it falls. ``rst_n`` has no slack of its own: the models give its setup
arcs into the three clocks, at most 4.07 ns (``petunia``) and 4.91 ns (``petunia3``) at the slow
corner, within the bound of one core period.

.. include:: port_timing_petunia.rst

.. include:: port_timing_petunia3.rst

In functional mode the SPI inputs have the least setup margin (``spi_mosi`` +2.28 ns at
``petunia`` and +0.693 ns at ``petunia3``, slow corner), and a slower ``spi_sclk`` adds its
extra half period to it. The DAC words have the least hold margin, at the fast corner. In
scan shift mode the DAC words' hold at the fast corner is thinnest at ``petunia3``
(+0.050 ns), which touches only scan testing.

The outputs switch at IOVDD. The kit's Liberty gives ``sg13g2_IOPadOut16mA`` a 16 mA drive, and
at 5 pF a delay of 3.40 ns (rise) and 3.25 ns (fall) with edges of about 2.1 ns at the slow
corner, 2.04 and 1.75 ns with edges of about 1.3 ns at the typical corner, and 1.44 and 1.13 ns
with edges of about 1.0 ns at the fast corner. Its delay tables cover 1 to 15 pF, but its
``max_capacitance`` is 2.10 pF at the slow corner, 4.21 pF at the typical and 6.50 pF at the
fast corner, so the 5 pF load lies above that bound at the slow and typical corners. The
sign-off holds these pins to the tables' range and does not judge their edges. If your board
load is above 5 pF, the DAC setup margin shrinks by the added pad delay. Each input pad
``sg13g2_IOPadIn`` presents 0.22 pF at its pad and accepts edges up to 3.5 ns.


Reset and start-up
------------------

The chip sets no supply sequence of its own. Hold ``rst_n`` low until VDD and IOVDD are up and
``clk`` and ``adc_clk`` run. The testbenches hold it low for two to four periods of
``adc_clk``. ``rst_n`` resets every domain at once, and while it is low ``mute`` is 1 and
``irq``, ``dac_data`` and ``spi_miso`` are 0. After its release each domain leaves reset two or
three of its own clock edges later. The core then clears its memories (518 core cycles), stays muted
and enters standby. The SPI logic needs two edges of ``spi_sclk``, hence the dummy byte.

A write frame is 24 bits: a 0, the 7-bit address and 16 data bits. A read frame is 32 bits: a
1, the address, a turnaround byte and 16 data bits that the chip returns. Bring the chip from
reset to tracking as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Frame or action
     - What you see
   * - 1
     - Release ``rst_n`` with ``clk`` and ``adc_clk`` running.
     - ``mute`` at 1, ``dac_data`` at 0
   * - 2
     - Send the dummy byte: ``spi_cs_n`` low, eight edges with ``spi_mosi`` at 0, then
       ``spi_cs_n`` high.
     - nothing
   * - 3
     - Read ``ID`` (0x00).
     - 0x5042 on ``petunia``, 0x5043 on ``petunia3``
   * - 4
     - Read ``STATUS`` (0x03) until ``clear_busy`` (bit 11) is 0.
     - ``muted``, and ``standby`` once the clear has ended
   * - 5
     - If you need a bulk delay other than 6, write ``DELAY`` (0x06) and read ``STATUS``
       again until ``clear_busy`` is 0.
     - the new delay in use
   * - 6
     - Write the other settings you need: ``DC_SHIFT``, ``AVG_SHIFT``, ``FLOOR``, the gains,
       ``MARGIN``, ``MUTE_TH`` and ``IRQ_ENABLE``.
     - each reads back as stored
   * - 7
     - Write ``CMD`` (0x02) = 0x0001, the unmute.
     - ``STATUS.muted`` and ``standby`` at 0, ``mute`` low within three rising edges of
       ``adc_clk``, the output at the gain ``GAIN_MIN``
   * - 8
     - Write ``CTRL`` (0x01) = 0x0001, tracking on.
     - ``STATUS.tracking`` at 1. After the warm-up blocks ``taps_valid`` rises, ``BLOCKS``
       counts the loads and the gain climbs to ``GAIN_TARGET``.

The block times and the gain ramp at the reset values are given in the guide to ports and
registers, section Tracking. Set ``IRQ_ENABLE`` for ``mute_event`` (bit 1) to learn of a mute
by the loop-gain monitor without polling.

The chip mutes by itself when a check exceeds ``MUTE_TH``, or fails where the back-off would
take the gain below ``GAIN_MIN``. It also mutes after every core reset, at ``bist_start`` and at a ``DELAY`` write.
There is no mute command, so to stop the output from the host set ``CTRL.core_reset`` and
clear it again, which keeps every register value and clears the estimate. Once muted, the chip
keeps its lanes running until zeros fill the bulk delay and the lanes' delay line (D + 28 sample
periods) and the block in progress has ended. It then stops the clocks of the lanes, transform
engine, estimator, monitor and every SRAM and sets ``STATUS.standby``, which is the standby of
section Supplies. The converters keep running in standby, so ``LEVEL`` still follows the input.
Write ``CMD.unmute`` to leave standby. After a mute by the monitor, the last loaded taps come
back at ``GAIN_MIN``.

Register rules
~~~~~~~~~~~~~~

These rules hold for the RTL of the closure run, 0f46863, whose figures this guide quotes.
The guide to ports and registers gives them in full.

* A write to ``DELAY``, even of the value it holds, mutes the chip at once at ``GAIN_MIN``,
  clears ``taps_valid`` and drops the block in progress when its current phase ends. The new
  delay applies from the next slot, and a memory clear follows that empties the estimate and
  starts the averaging afresh. No interrupt is raised. An unmute is ignored until the clear has ended, so
  read ``STATUS`` until ``clear_busy`` is 0 and unmute again. Tracking then starts with
  warm-up blocks at the new lags.
* ``FLOOR`` is a 4-bit shift in bits 3 to 0, reset value 0, and bits 15 to 4 read 0. It
  sets the level, the mean auto-spectrum over all 512 bins shifted right by ``FLOOR``, so at
  the reset value the level is the mean itself. Each bin divides by its auto-spectrum smoothed
  over the 32 bins around it, or by the level where the level is larger. A bin counts when
  its smoothed auto-spectrum lies above the level, and a block in which no bin counts changes
  neither the gain nor the mute and loads no taps.
* A block is a warm-up block only while ``taps_valid`` is 0 after a memory clear, and only
  for the first 2^AVG_SHIFT - 1 blocks. Raising ``AVG_SHIFT`` once ``taps_valid`` is 1 lets
  the averaging memory grow without a new warm-up, and every later block checks and loads.
  Raised while ``taps_valid`` is still 0, it extends the warm-up to the new count.
* A block's check also fails when its output power exceeds four times that of the block
  averaged before it, where both ended their averaging at the same gain. So the power test
  is idle while the gain ramps. After a memory clear the previous power is zero and never
  fails the check.


Test
----

Scan shift
~~~~~~~~~~

Four scan chains run from ``scan_in[n]`` to ``scan_out[n]`` on the south side. In scan shift
every domain runs on ``clk`` through the test clock muxes.

.. list-table::
   :header-rows: 1

   * - Pin
     - In scan shift
   * - ``test_mode``
     - 1 for the whole test. It selects ``clk`` for every domain, takes every domain's reset
       straight from ``rst_n`` and stops ``spi_cs_n`` from clearing the SPI frame state.
   * - ``scan_en``
     - 1 while shifting. It is also the test enable of every clock gate.
   * - ``clk``
     - the shift clock, 20 MHz (50 ns)
   * - ``rst_n``
     - held high, so that no chain is reset while it shifts
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - chain data. The tester's inputs may change up to 20 ns (40% of the period) after the
       rising edge of ``clk``, and the outputs are valid 20 ns before the next rising edge.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Source
   * - 0, from ``scan_in[0]`` to ``scan_out[0]``
     - 2,093
     - ``make scan-shift-sim``, routed netlist of 0f46863
   * - 1
     - 2,093
     - same run
   * - 2
     - 2,093
     - same run
   * - 3
     - 2,092
     - same run

The four chains hold all 8,371 flops of the design, and the placed layout of 0f46863 has no
flop outside them.

Falling-edge flops lead each chain, no chain ends on the first stage of a synchronizer, and each
scan output carries its chain's last flop uninverted. Each ``scan_out`` pad is driven through a gate that ``test_mode``
opens, so the scan outputs stay at 0 in functional use. The sign-off timed shift mode at
every corner. Setup slack is +5.42 ns at ``scan_in`` and +21.33 ns at ``scan_out``, and hold
slack +21.75 ns and +2.62 ns (closure run, 0f46863). Only shift is defined. No capture mode is
constrained, and no test patterns were generated.

Memory test
~~~~~~~~~~~

The memory BIST runs March C- at speed on ``clk`` through the SRAMs' own test ports, in three
groups, and takes about 10,260 core cycles (86 us at 120 MHz). Start it over SPI in functional
mode, with ``test_mode`` and ``scan_en`` at 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Frame
     - What you see
   * - 1
     - Write ``CMD`` (0x02) = 0x0002, ``bist_start``.
     - The chip mutes at once at ``GAIN_MIN`` and ``taps_valid`` falls. The test starts when
       the sequencer's current phase has ended.
   * - 2
     - Read ``STATUS`` (0x03) until ``bist_done`` (bit 4) is 1, or wait for ``irq`` with
       ``IRQ_ENABLE`` bit 3 set.
     - ``bist_busy`` (bit 3) at 1 while the test runs. ``bist_fail`` (bit 5) is the OR of
       the fail flags.
   * - 3
     - Read ``BIST_FAIL`` (0x14).
     - One flag per memory, bits 0 to 8 in the order ``CAP_RX_E``, ``CAP_RX_O``,
       ``CAP_TX_E``, ``CAP_TX_O``, ``XSPEC``, ``ASPEC``, ``PREV``, ``TAP0``, ``TAP1``
   * - 4
     - Write 1 to ``IRQ_STATUS`` bit 3, read ``STATUS`` until ``clear_busy`` is 0, then
       unmute.
     - Tracking starts afresh with warm-up blocks.

Unmutes are ignored from ``bist_start`` until the memory clear after the test has ended, and
a core reset during the test stops it with ``BIST_FAIL`` and ``bist_done`` at 0. The sign-off
timed the bist mode at every corner with the functional clocks, with the same +0.244 ns setup
slack at ``spi_mosi`` as in functional mode. ``make bist-netlist-sim`` ran the test on the
routed netlist of 0f46863, clean and with a fault in each kind of memory, and passed.


Release 1.1 of petunia
----------------------

Release 1.1 rebuilt ``petunia`` at commit a83375b and signed it off from an empty build folder
(``SIGNOFF PASS``, 30 checks passed; ``runs/release-1.1.rst``). Its pins, pads, pad table, die
and supplies are unchanged. ``ID`` now reads 0x5042 (0x5049 at release 1.0). The clock tree
stage takes the SPI domain's scan clock ten buffers up the core clock's trunk, the placement
puts the DAC output cells beside their pads, and the route stage repairs load and hold with more
in hand, so its timing and power figures moved as below. The per-port figures of section Clocks
and timing at the pins are release 1.1's, from the hand-off views of its final runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (a83375b)
     - Release 1.0 (0f46863)
   * - Setup and hold at worst
     - +0.743 ns (DAC data pins, shift mode), +0.134 ns
     - +0.244 ns (``spi_mosi``), +0.094 ns
   * - ``spi_mosi`` setup, slow corner
     - at least +0.818 ns (not among the worst paths)
     - +0.244 ns
   * - Power over the ``workload`` run, sign-off
     - 62.56 mW
     - 61.98 mW
   * - Standby against peak cell power
     - 8.9% (3.768 of 42.400 mW)
     - 8.5%
   * - Load at 1.25 times the peak, every SRAM at one access a cycle
     - 121.63 mW, 101.4 mA, 11.7 to 22.7 mA a pad
     - 120.80 mW, 100.7 mA
   * - Static drop at that load, VDD and VSS
     - 5.28 mV (0.44%) and 6.83 mV (0.57%)
     - 5.48 mV (0.46%) and 6.29 mV (0.52%)
   * - Current density, worst
     - 52% of the allowed, TopVia2 beside ``u_pad_vss_south_0``
     - 52%
   * - Decap cells
     - 99,457, 3.292 nF
     - 102,408, 3.399 nF


Release 1.2: slits in the supply spokes
---------------------------------------

Release 1.2 changes only the supply spokes on the top metals, by an ECO on release 1.1's routed
layout (``runs/slits.rst``). Each VDD spoke (65 um of TopMetal2) is now three straps of 19.8 um
and each VSS spoke (40 um of TopMetal1) two of 18.6 um, with 2.8 um gaps running from the core
ring up to the pad's pin, so that the GDS meets the kit's slit rule. Pins, pads, pad table, pad
order, die, bond pads, cells, signal wires and timing are unchanged, and so are the abstract
(LEF) and the netlists; the GDS of the hand-off views changes on TopMetal1 and TopMetal2 inside
the spokes alone. Bond and supply the pads as before.

.. list-table::
   :header-rows: 1

   * - Figure at 1.25 times the peak, every SRAM at one access a cycle
     - ``petunia``, release 1.2 (5ac3268)
     - ``petunia``, release 1.1
     - ``petunia3``, release 1.2 (c422522)
     - ``petunia3``, release 1.1
   * - Static drop, VDD and VSS
     - 5.40 mV (0.45%) and 6.85 mV (0.57%)
     - 5.28 mV (0.44%) and 6.83 mV (0.57%)
     - 6.28 mV (0.52%) and 7.00 mV (0.58%)
     - 6.16 mV (0.51%) and 7.00 mV (0.58%)
   * - Current density, worst
     - 53% of the allowed 70% (37% of the DC limit), TopVia2 beside ``u_pad_vss_south_0``
     - 52% (36%)
     - 72% (50%), TopVia2 beside ``u_pad_vss_south_0``
     - 62% (44%), TopVia2 beside ``u_pad_vss_north_0``
   * - Current density in the spokes
     - TopMetal2 10% of the allowed (7% of the limit), TopMetal1 6% (4%)
     - TopMetal2 4% (3%), TopMetal1 6% (4%)
     - TopMetal2 11% (7%), TopMetal1 11% (8%)
     - TopMetal2 4% (3%), TopMetal1 58% (41%)
   * - Each VDD and VSS pad
     - 11.7 to 22.9 mA
     - 11.7 to 22.7 mA
     - 14.9 to 27.9 mA
     - 14.9 to 27.9 mA
   * - Static drop at the workload's own power (sign-off ``ir``)
     - 2.255 mV (0.19%)
     - 2.216 mV (0.18%)
     - 2.494 mV (0.21%)
     - 2.459 mV (0.20%)

Standby and peak power (8.9% of the peak in standby), the per-port timing of section Clocks
and timing at the pins and the clock trees are release 1.1's unchanged: the hand-off views of
release 1.2's recorded runs (5ac3268 and c422522) give the same per-port tables. At
``petunia3`` the worst TopVia2 cut carries more than at release 1.1 (72% of the allowed density
against 62%), within the limit. That figure charges a node of the drop solver, which lumps
several cuts, to one cut; the array beside ``u_pad_vss_south_0`` carries 20.09 mA over 71 cuts,
against 19.34 mA at release 1.1 (``runs/slits.rst``, section The TopVia2 trial).


Release 1.3: resets and the SPI port with clk stopped
-----------------------------------------------------

Release 1.3 changes the RTL in three places and lays both levels out again
(``runs/conv-reset-and-handshakes.rst``). Pins, pads, pad table, pad order, die, supplies and
clocks are unchanged, so bond, supply and clock the chip as before. What changes for you:

* ``conv_reset`` still sets ``mute`` and clears ``dac_data`` and ``irq`` at edge 24 of its write.
  The core sees it 2 to 3 core cycles later and starts no slot from then on. The slot in
  progress completes, so the estimate after the release goes on with the outputs in step, and
  only then are the FIFOs reset. As before, every pair from the fifth rising edge of ``adc_clk``
  after the release leaves the DAC at the six-period latency.
* With ``clk`` stopped every read of a snapshot register returns 0x0000.
* Register writes made while ``clk`` is stopped wait in a queue of 16 and reach the core, in
  order, when ``clk`` runs again. Write no more than 16 times while ``clk`` is stopped.

The new layouts move the figures below. The per-port tables of section Clocks and timing at the
pins come from the hand-off views of these layouts (``make port-timing`` after the recorded
sign-offs).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``petunia``, release 1.3
     - ``petunia``, release 1.2
     - ``petunia3``, release 1.3
     - ``petunia3``, release 1.2
   * - Setup and hold at worst, sign-off
     - +0.784 ns (DAC data pins, shift mode), +0.125 ns
     - +0.743 ns, +0.134 ns
     - +0.180 ns (``rst_n`` to a reset bypass mux), +0.155 ns
     - +0.376 ns, +0.124 ns
   * - Power over the ``workload`` run, sign-off
     - 63.35 mW
     - 62.56 mW
     - 80.97 mW
     - 81.15 mW
   * - Standby against peak cell power
     - 9.0% (3.878 of 43.279 mW)
     - 8.9%
     - 7.8% (4.300 of 55.048 mW)
     - 7.5%
   * - Load at 1.25 times the peak, every SRAM at one access a cycle
     - 122.79 mW, 102.3 mA, 11.7 to 22.3 mA a pad
     - 121.63 mW
     - 147.32 mW, 122.8 mA, 14.8 to 28.1 mA a pad
     - 147.62 mW
   * - Static drop at that load, VDD and VSS
     - 5.46 mV (0.46%) and 5.44 mV (0.45%)
     - 5.40 mV (0.45%) and 6.85 mV (0.57%)
     - 4.89 mV (0.41%) and 7.76 mV (0.65%)
     - 6.28 mV (0.52%) and 7.00 mV (0.58%)
   * - Current density, worst
     - 52% of the allowed 70% (36% of the DC limit), TopVia2 beside ``u_pad_vss_south_0``
     - 53% (37%)
     - 72% (50%), TopVia2 beside ``u_pad_vss_south_0``
     - 72% (50%)
   * - ``clk_core`` insertion delay at the registers, slow corner
     - 3.01 to 3.46 ns (skew 0.46 ns)
     - 3.15 to 3.87 ns (skew 0.72 ns)
     - 3.71 to 4.18 ns (skew 0.47 ns)
     - 3.61 to 4.29 ns (skew 0.68 ns)

   * - Scan chains, flops, shifted on the routed netlist
     - 2,183, 2,183, 2,182, 2,182 (8,730 flops)
     - 2,093, 2,093, 2,093, 2,092
     - 2,623, 2,623, 2,622, 2,622 (10,490 flops)
     - 2,533, 2,533, 2,533, 2,532

Release 1.2's figures come from its recorded runs (5ac3268 and c422522), release 1.3's from its
recorded runs on the build of 244e06e, each with ``make ir-em``, ``make idle-power``, ``make
scan-shift-sim`` and ``make clock-report`` after the sign-off.


Release 1.4: setup margin of petunia3
-------------------------------------

Release 1.4 keeps release 1.3's RTL and layouts and adds a stage after routing that takes delay
cells of the hold repair off paths under 0.5 ns of setup, where hold keeps 0.25 ns in every mode
(``runs/setup-margin.rst``). At ``petunia3`` it took four: one on the path from ``rst_n`` to the
reset bypass of the configuration registers, and three on the paths from ``spi_mosi`` into SPI
registers. ``petunia``'s layout is release 1.3's unchanged. Pins, pads, die, supplies, clock trees
and the register map are unchanged, so nothing changes for package, board or software. The
figures that moved at ``petunia3``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``petunia3``, release 1.4
     - ``petunia3``, release 1.3
   * - Setup and hold at worst, sign-off
     - +0.656 ns (``rst_n`` recovery, shift mode), +0.155 ns
     - +0.180 ns (``rst_n`` to a reset bypass mux), +0.155 ns
   * - Setup in func and bist, slow corner
     - +0.692 ns (a lane's correlator path)
     - +0.180 ns
   * - ``spi_mosi`` setup at the slow corner, hand-off models
     - +0.693 ns
     - +0.234 ns

Power, IR drop, current density, idle power, clock insertion delay and skew, and scan chains are
release 1.3's figures at both levels in the release 1.4 runs (``make signoff`` with its own checks,
``make clock-report``).


Release 1.5: the ring's TopMetal2 spacing
-----------------------------------------

Release 1.5 draws the core ring's TopMetal2 sides, north and south, 5 um apart in place of 4 um,
and its north side 7 um from the core in place of 6 um, so that the kit's rule TM2.bR (5 um
beside a line wider than 5 um over a run of more than 50 um) holds (``runs/ring-spacing.rst``).
The outer VDD sides move outward by 1 um (south) and 2 um (north), the north VSS side by 1 um,
and the spokes and TopMetal1 straps follow them. Cells, their places, clock trees and signal
wires are release 1.4's, so pins, pads, die, timing at the pins, supplies and the register map
are unchanged for package, board and software.

Both levels are signed off at release 1.5 by ``make signoff SIGNOFF_ARGS=--record`` at commit
2343957, with the own checks and views (``runs/ring-spacing.rst``, section Sign-off). The grid's
figures at 1.25 times the peak, every SRAM at one access a cycle, typical corner (``make ir-em``
on the released layouts at 2343957):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``petunia``
     - ``petunia3``
   * - Static drop, VDD and VSS
     - 5.46 mV (0.46%) and 5.44 mV (0.45%), 122.79 mW
     - 4.89 mV (0.41%) and 7.76 mV (0.65%), 147.32 mW
   * - Current density, worst
     - 52% of the allowed 70% (36% of the DC limit), a TopVia2 cut beside ``u_pad_vss_south_0``
     - 72% (50%), a TopVia2 cut beside ``u_pad_vss_south_0``
   * - Current density in the spokes
     - TopMetal2 4% of the allowed (3% of the limit), TopMetal1 6% (4%)
     - TopMetal2 4% (3%), TopMetal1 11% (8%)
   * - Each VDD and VSS pad
     - 11.7 to 22.3 mA
     - 14.8 to 28.1 mA
   * - Idle cell power against the peak
     - 9.0% (3.878 of 43.279 mW)
     - 7.8% (4.300 of 55.048 mW)

From release 1.5 (commit 2343957) the own current-density check gives each piece of the drop
solver's solution the width of the metal beside it: up to halfway to the nearest line on either
side whose span overlaps the piece's own. The spokes' figures of the sections above, read before
that commit, also counted lines of other columns that lie close by without running beside the
piece, and so read higher in the spokes' TopMetal2 (10% and 11% of the allowed at release 1.2);
their worst figures, on the TopVia2 cuts, do not depend on widths.

The three-lane derivative
-------------------------

``petunia3`` is the same chip with three cancellation lanes (39 taps, 4.3 us of coupling
path) and ten SRAMs, on a larger die of 2701.44 x 2702.70 um (7,301,182 um2). Its pins, pad
cells, pad order, supplies, clocks, modes and pin budgets are those of ``petunia``, so the
sections above apply to it, with its own bond-pad coordinates and figures below. Software
tells the two apart by the identity register ``ID``, which reads 0x5042 on ``petunia`` and
0x5043 on ``petunia3`` (0x5040 plus the number of lanes). ``MARGIN`` resets to 0x3000 on
``petunia3`` and 0x2000 on ``petunia``, and the registers whose range follows the tap count
(``TAP_PEAK``, ``BIST_FAIL``) are given for both in the guide to ports and registers.

Bond every supply pad, as on ``petunia``. The derivative's pad pitch is 164 um on the north
side, 112 um on the south side and 119 um on the east and west sides. The table is generated
from its placed layout by ``make pad-table LEVEL=petunia3``, and ``make pad-order
LEVEL=petunia3`` fails when the layout differs from it.

.. include:: pad_table_petunia3.rst

The derivative's figures, from its final run at commit a83375b (``runs/petunia3-signoff.rst``
and ``runs/petunia3-power.rst``), at the typical corner where a power is given:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``petunia3``
     - Source
   * - Setup and hold at worst, every mode and corner
     - +0.376 ns (a lane's correlator path), +0.124 ns; every port within its budget
     - sign-off slack and sdc
   * - VDD and VSS, whole rail, peak workload
     - 60.5 mA (72.6 mW of cells and SRAMs)
     - ``make idle-power``
   * - VDD and VSS, whole rail, standby
     - 3.5 mA (4.17 mW)
     - ``make idle-power``
   * - IOVDD and IOVSS, peak and standby
     - at most 1.8 mA and 0.25 mA (5.78 and 0.84 mW of pad power, estimate)
     - ``make idle-power``
   * - VDD and VSS at 1.25 times the peak, every SRAM at one access a cycle
     - 123.0 mA a rail (147.62 mW), 14.9 to 27.9 mA a pad
     - ``make ir-em``
   * - Static drop at that load, VDD and VSS
     - 6.16 mV (0.51%) and 7.00 mV (0.58%), limit 2%
     - ``make ir-em``
   * - Current density, worst
     - 62% of the allowed, on the TopVia2 array of ``u_pad_vss_north_0``'s spoke (an upper
       bound), limit 70%
     - ``make ir-em``
   * - Power over the ``workload`` run, sign-off
     - 81.15 mW, drop 0.20% at that power (limit 1.6%)
     - sign-off ``power`` and ``ir``
   * - Decap cells
     - 120,195 cells, 3.965 nF
     - ``make power-figures``
   * - Scan chains
     - 2,533, 2,533, 2,533, 2,532 flops, shifted on the routed netlist
     - ``make scan-shift-sim``
   * - Memory test
     - ten memories in three groups, each ``BIST_FAIL`` bit seen to rise alone
     - ``make bist-netlist-sim``

The hand-off views of the derivative come from ``make views LEVEL=petunia3`` into
``build/petunia3/views``, with the same names and cell name (``petunia``) as those of
``petunia``, so keep the two levels' views apart by folder.


What was run and what was not
-----------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Release 1.5 of ``petunia``: ``make signoff`` with ``--record`` at 7f2dbba on the build
       of c92ff56's layouts, with the kit's extra DRC rules and the own TM2.bR deck
     - ``SIGNOFF PASS``, 31 checks passed with 12 of 12 goals, no DRC marker, every own check
       and the views passed (``runs/ring-spacing.rst``)
   * - Release 1.4: ``make signoff`` with ``--record`` at 7004478 on the build of fca576e's
       layouts, ``petunia3`` and then ``petunia``, with the kit's extra DRC rules, then ``make
       clock-report`` and ``make port-timing``
     - ``SIGNOFF PASS`` each, 31 checks passed with 12 of 12 goals, no DRC marker with the extra
       rules, every own check and the views passed (``runs/setup-margin.rst``)
   * - Release 1.4 of ``petunia3``: ``signoff run --release`` on that build at 4a2cba4
     - ``SIGNOFF PASS``, 32 checks passed with the record, nothing open
   * - Release 1.3 of ``petunia``: ``make signoff`` with ``--record`` at 244e06e, on the build
       of its layout laid out again from the synthesis, with the slits stage and the kit's extra
       DRC rules, then ``make clock-report`` and ``make port-timing``
     - ``SIGNOFF PASS``, 31 checks passed, no DRC marker with the extra rules, every own check
       and the views passed (``runs/conv-reset-and-handshakes.rst``)
   * - Release 1.3 of ``petunia``: ``signoff run --release`` on that build at e3ffffe
     - ``SIGNOFF PASS``, 32 checks passed with the record, nothing open
   * - Release 1.3 of ``petunia3``: the same at 0dba3f5, which changes documents alone
     - ``SIGNOFF PASS``, 31 checks passed, no DRC marker with the extra rules, every own check
       and the views passed (``runs/conv-reset-and-handshakes.rst``)
   * - Release 1.2 of ``petunia``: ``make signoff`` with ``--record`` from an empty build folder
       at 5ac3268, with the ``slits`` ECO and the kit's extra DRC rules, the own checks and the
       views
     - ``SIGNOFF PASS``, 30 checks passed, no DRC marker with the extra rules, every own check
       and the views passed (``runs/slits.rst``)
   * - Release 1.2 of ``petunia3``: the same at c422522
     - ``SIGNOFF PASS``, 30 checks passed, no DRC marker with the extra rules, every own check
       and the views passed (``runs/slits.rst``)
   * - Release 1.2 of both levels: ``make signoff`` from fresh clones at a5de3af, which holds
       the records, ``petunia`` and then ``petunia3``
     - ``SIGNOFF PASS`` each, 31 checks passed with the record check, no DRC marker with the
       extra rules, every own check and the views passed, the same figures
       (``runs/slits.rst``)
   * - Release 1.1: ``make signoff`` with ``--record`` from an empty build folder at a83375b,
       ``petunia`` and then ``petunia3``, the own checks and the views of each
     - both ``SIGNOFF PASS``, 30 checks passed each, and every own check passed
       (``runs/release-1.1.rst``)
   * - ``signoff run --release`` on ``petunia``, and ``make signoff`` for both levels from
       fresh clones at 19574c2, after the GDS fill's fix
     - ``SIGNOFF PASS`` each (31 checks passed at the release run), every own check and the
       views passed, routed databases equal to the final runs' byte for byte
       (``runs/release-1.1.rst``)
   * - Sign-off of the routed, filled GDS in modes func, shift and bist at the slow, typical
       and fast corners (closure run, 0f46863)
     - ``SIGNOFF PASS``, 30 checks passed; setup +0.244 ns and hold +0.094 ns at worst.
       ``runs/closure.rst`` gives every check's result.
   * - ``signoff run --release`` on that layout, and ``make signoff`` from a fresh clone
     - both ``SIGNOFF PASS`` at 6a08910, the routed layout equal to 0f46863's byte for byte,
       and the fresh clone's figures within 2% of the record (``runs/release-1.0.rst``)
   * - ``make pad-order`` on the placed layout of 0f46863, with the pad table of this guide
     - pass, and it fails on a table that differs from the layout
   * - ``make scan-shift-sim``, ``make bist-netlist-sim``, ``make xcheck`` on the routed
       netlist of 0f46863
     - pass
   * - ``make ir-em`` and ``make idle-power`` on the routed netlist of 0f46863
     - pass, figures in section Supplies and ``runs/power.rst``
   * - ``make power-figures`` on those outputs
     - pad and via currents, drop maps and decap capacitance in ``runs/power.rst``
   * - ``make port-timing`` (``tests/views/port_timing.py``) on the views check of release
       1.1's final runs at a83375b, at both levels
     - the per-port tables of section Clocks and timing at the pins; every pin passes its
       budget in both modes at every corner

The following was not run or is not covered, as the records say.

* The kit's extra DRC rules mark the four north and south supply spokes of release 1.1 at each
  level, which stand without slits (40 um of TopMetal1 and 65 um of TopMetal2, against 30 um).
  The ``slits`` stage clears them at both levels: release 1.2's release runs and fresh clones
  passed, and the recorded runs of releases 1.3 and 1.4 passed with the extra rules. At release 1.4
  only ``petunia3`` had a release run, and no fresh clone went through the whole sign-off. DRC and LVS
  take the SRAMs, pads, bond pads and pad fillers as the kit's black boxes, and 822 markers
  where a bond pad meets its I/O cell, inside those boxes, are not counted (second sign-off,
  54d199f).
* No dynamic IR drop, no package or bond-wire model, and no IR analysis of IOVDD and IOVSS.
  The SRAM power rests on the kit's typical Liberty and is an estimate, and so is every IR,
  current density and pad current figure that includes it. Glitch power is left out.
* Only scan shift is defined and simulated. There is no capture mode, no test pattern and no
  fault coverage figure.
* The output pads' 5 pF load lies above their Liberty ``max_capacitance`` at the slow and
  typical corners (section Clocks and timing at the pins).
* No silicon has been measured. Every figure is from simulation and static analysis.
