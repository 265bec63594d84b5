Power, IR drop and current density
==================================

This record gives the chip's power in its peak workload and in muted standby, the static drop
of the core supplies and the current density of their grid at 1.25 times the peak, and the
current of each core supply pad. The detailed figures below come from the routed layout of
the closure's third run at commit e84437d (``runs/closure.rst``). The signed-off layout of the
final run at commit 0f46863 differs from it by eight clock buffers on the SPI clock's
functional branch and by its own timing repair; the same commands on it gave the figures in
section Final layout, within 1% of these. The two drop maps are drawn from release 1.1's
layout (section Release 1.1 layout). All are at
the typical corner (1.20 V, 25 C) with the extracted wires. The runs were ``make ir-em
idle-power`` on each layout's routed netlist and ``make power-figures`` on their outputs. Where
a figure comes from another run, its row names it.

Release 1.1 layout
------------------

Release 1.1 signed ``petunia`` off again on a new layout (final run at commit a83375b,
``runs/release-1.1.rst``): the identity value changed, and the clock tree stage takes the SPI
scan clock ten buffers up the trunk, the placement puts the DAC output cells beside their pads,
and the route stage repairs load and hold with more in hand. ``make signoff`` ran ``make ir-em
idle-power`` on its routed netlist, then ``make power-figures`` drew the drop maps above from
it. The sections after this one give the release 1.0 layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (a83375b)
     - Release 1.0 (0f46863)
   * - Standard cells, peak window (584,281 to 635,153 ns)
     - 42.400 mW (sequential 18.648, combinational 10.733, clock tree 13.019)
     - 41.745 mW
   * - Standard cells, standby window
     - 3.768 mW, 8.9% of the peak (limit 15%)
     - 3.549 mW, 8.5%
   * - SRAMs (estimate) and pads, peak window
     - 13.999 and 5.713 mW
     - 13.993 and 5.713 mW
   * - Load of the IR and EM run
     - 121.63 mW, 101.4 mA at 1.20 V
     - 120.80 mW, 100.7 mA
   * - Worst drop, VDD and VSS
     - 5.28 mV (0.44%) and 6.83 mV (0.57%)
     - 5.48 mV (0.46%) and 6.29 mV (0.52%)
   * - Worst current density
     - TopVia2 beside ``u_pad_vss_south_0``, 3.645 mA a cut, 52% of the allowed
     - 3.655 mA, 52%
   * - Supply pads, largest current
     - ``u_pad_vss_west`` 22.73 mA, ``u_pad_vdd_south_0`` 22.15 mA
     - 22.61 and 22.31 mA
   * - Decoupling cells
     - 99,457 cells, 3.292 nF
     - 102,408 cells, 3.399 nF
   * - Sign-off ``power`` over the whole ``workload`` run
     - 62.56 mW
     - 61.98 mW

Final layout
------------

``make ir-em idle-power`` and ``make power-figures`` on the routed netlist of the final run
(0f46863), which ``make signoff`` runs after the sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Final run (0f46863)
     - Third run (e84437d)
   * - Standard cells, peak window
     - 41.745 mW (sequential 18.693, combinational 10.292, clock tree 12.760)
     - 41.816 mW
   * - Standard cells, standby window
     - 3.549 mW, 8.5% of the peak (limit 15%)
     - 3.532 mW, 8.4%
   * - SRAMs (estimate), peak and standby windows
     - 13.993 and 0.005 mW
     - 13.992 and 0.005 mW
   * - Pads, peak and standby windows
     - 5.713 and 0.839 mW
     - 5.714 and 0.839 mW
   * - Load of the IR and EM run, 1.25 times the peak with every SRAM at one access a cycle
     - 120.80 mW, 100.7 mA at 1.20 V
     - 120.88 mW
   * - Worst drop, VDD and VSS
     - 5.48 mV (0.46%) and 6.29 mV (0.52%)
     - 5.43 mV (0.45%) and 6.27 mV (0.52%)
   * - Worst current density
     - TopVia2 beside ``u_pad_vss_south_0``, 3.655 mA a cut, 52% of the allowed
     - 3.657 mA, 52%
   * - Supply pads, largest current
     - ``u_pad_vss_west`` 22.61 mA, ``u_pad_vdd_south_0`` 22.31 mA
     - 22.65 and 22.33 mA
   * - Decoupling cells
     - 102,408 cells, 3.399 nF
     - 102,523 cells, 3.401 nF
   * - Sign-off ``power`` over the whole ``workload`` run
     - 61.98 mW
     - 62.07 mW

Workloads
---------

The peak workload is the testbench run ``workload`` (``+test=workload +seed=1``) on the
routed netlist, with ``clk`` at 8.333 ns. After a reset and an unmute it sets three coupling
paths (taps 2, 9 and 24), feeds Gaussian noise of 363 LSB rms (-15 dBFS) on both ADC words
and tracks at unity gain with both lanes cancelling every sample. The power window is the
second block's forward transform, averaging and divide, in which every memory is accessed:
from 584,281 to 635,153 ns of the run, 50,872 ns of activity. The run first goes through the
RTL to find the window, then through the netlist, whose printed lines must equal the RTL
run's up to the window's end.

The muted-standby workload is ``tests/power/idle_tb.sv`` on the same netlist. It resets the
chip, sends the dummy byte, waits for the memory clear, sets ``AVG_SHIFT`` to 0 and ``MUTE_TH``
to 0, unmutes and turns tracking on, so the first block's check mutes the chip. Standby
follows at 158.8 us. The window runs from 200,000 to 250,000 ns with random full-scale ADC
words at every edge of ``adc_clk``, the forwarded ``dac_clk`` running and no SPI frame, and
``mute``, ``irq`` and ``spi_miso`` must hold still in it.

Power at the typical corner
---------------------------

The groups are those of ``report_power``. The clock group is the clock tree (1,659 buffers
counted on the clock nets), the root clock gates and the test clock muxes, whose outputs are
clock nets. Each flop's own clock-pin power counts as sequential.

.. list-table::
   :header-rows: 1

   * - Group
     - Peak window (mW)
     - Standby window (mW)
     - Source
   * - Sequential cells
     - 18.699
     - 1.205
     - ``make idle-power``
   * - Combinational cells
     - 10.364
     - 0.362
     - ``make idle-power``
   * - Clock tree
     - 12.753
     - 1.965
     - ``make idle-power``
   * - Standard cells, all
     - 41.816
     - 3.532
     - ``make idle-power``
   * - SRAMs (estimate)
     - 13.992
     - 0.005
     - ``make idle-power``
   * - Pads
     - 5.714
     - 0.839
     - ``make idle-power``
   * - Total
     - 61.522
     - 4.376
     - ``make idle-power``

Standard-cell power in standby is 8.4% of the peak's (3.532 of 41.816 mW), against the
specification's limit of 15%. The clock tree takes 56% of the standby cell power, because
the converter interface, the sequencer's state and the SPI block stay clocked and the root
gates stop only the other branches. The pads' standby power is mostly ``dac_clk`` driving its
5 pF at 3.3 V.

The sign-off's own ``power`` check of the closure run gives 62.07 mW for the whole ``workload``
run (1,102,007 ns, 68,401 nJ, mode func, typical corner), which includes its reset, warm-up and
stall phases. This is the sum of the check's power table for each cell.
The window above is the peak that the IR and EM run scales.

Static IR drop and current density
----------------------------------

``make ir-em`` loads the grid with 1.25 times the peak: the standard cells at the peak
window's activity and every SRAM at one access per cycle (the larger of a write and a read on
a single port, a read with a write on the two ports of a tap bank). The pads' own current is
left out. Each rail is fed at its six supply pads and solved with ``analyze_power_grid``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Standard cells, peak window
     - 41.82 mW
     -
   * - SRAMs at one access per cycle (estimate)
     - 54.89 mW (XSPEC 10.91, each tap bank 7.82, ASPEC and PREV 5.42 each, each capture
       bank 4.37 to 4.38)
     -
   * - Load analysed, 1.25 times their sum
     - 120.88 mW, 100.7 mA at 1.20 V
     -
   * - Worst drop, VDD
     - 5.43 mV, 0.45%, at ``clkbuf_0_u_core__2336_`` (571.4, 585.4) um
     - 2% (24 mV)
   * - Worst drop, VSS
     - 6.27 mV, 0.52%, at ``DECAP_16569`` (1235.3, 696.0) um
     - 2% (24 mV)
   * - Worst current density, VSS
     - TopVia2, 3.657 mA a cut, 52% of the allowed, at (705.4, 360.4) um
     - 70% of the DC limit (7.0 mA a cut)
   * - Next worst, VSS
     - Metal5 14%, TopVia1 13% (0.125 mA a cut at (690.1, 374.4) um)
     - 70% of the DC limit
   * - Worst current density, VDD
     - Metal5 11% (0.151 mA/um at (595.5, 380.4) um), TopVia1 10%
     - 70% of the DC limit

The worst VSS cut lies in the TopVia2 array that joins the south spoke of ``u_pad_vss_south_0``
to the VSS ring. The solver joins that array's single cuts into a few resistors, and the check
charges each resistor's current to one cut, so 3.657 mA is an upper bound for one cut. Spread
over the 128 TopVia2 cuts beside the pad it is 0.12 mA a cut. The sign-off's ``ir`` check of
the closure run, at the workload's own power (62.07 mW), found 2.04 mV (0.17%) on VDD and
1.80 mV (0.15%) on VSS against its limit of 1.6%.

.. image:: ir_drop_vdd.png
   :alt: static drop of VDD at 1.25 times the peak

.. image:: ir_drop_vss.png
   :alt: static drop of VSS at 1.25 times the peak

Each picture shows the worst drop in every 10 um square of the die at the cells' and SRAMs'
supply pins, the worst pin (x) and the current of each supply pad of the rail. Grey areas hold
no supply pin in the solution (the SRAMs' inner area and the pad ring). ``tests/power/ir_map.py``
draws them from the solution's pin voltages (``make power-figures``); the pictures are those
of release 1.1's final run (a83375b).

Supply pads and their vias
--------------------------

``tests/power/pad_currents.py`` sums the solver's currents that cross each pad's outline, and
those through the TopVia2 and TopVia1 arrays beside the pad (60 um either side of it and 80 um
in from its inner edge, which takes in the spoke's join to the ring, the ring's crossings with
the nearest straps and the straps' first vias down to Metal5). The worst array is the most
loaded one, per cut, charged as in the check above. All figures are at the load of 120.88 mW.

.. list-table::
   :header-rows: 1

   * - Pad
     - Current (mA)
     - TopVia2 cuts, current (mA)
     - TopVia2 worst (mA a cut, use)
     - TopVia1 cuts, current (mA)
     - TopVia1 worst (mA a cut, use)
   * - ``u_pad_vdd_north_0``
     - 17.72
     - 72, 11.31
     - 0.272, 4%
     - 54, 2.00
     - 0.070, 7%
   * - ``u_pad_vdd_north_1``
     - 16.57
     - 72, 10.61
     - 0.247, 4%
     - 60, 1.11
     - 0.055, 6%
   * - ``u_pad_vdd_east``
     - 12.49
     - 70, 9.77
     - 0.264, 4%
     - 286, 0.08
     - 0.000, 0%
   * - ``u_pad_vdd_south_0``
     - 22.33
     - 45, 10.08
     - 0.283, 4%
     - 36, 2.25
     - 0.096, 10%
   * - ``u_pad_vdd_south_1``
     - 15.39
     - 60, 7.45
     - 0.167, 2%
     - 96, 0.01
     - 0.000, 0%
   * - ``u_pad_vdd_west``
     - 16.28
     - 70, 13.04
     - 0.350, 5%
     - 286, 0.11
     - 0.001, 0%
   * - ``u_pad_vss_north_0``
     - 16.89
     - 101, 10.56
     - 2.907, 42%
     - 36, 1.94
     - 0.106, 11%
   * - ``u_pad_vss_north_1``
     - 13.24
     - 101, 7.86
     - 2.084, 30%
     - 48, 1.06
     - 0.075, 8%
   * - ``u_pad_vss_east``
     - 15.69
     - 156, 15.64
     - 0.169, 2%
     - 459, 0.16
     - 0.001, 0%
   * - ``u_pad_vss_south_0``
     - 20.81
     - 128, 15.09
     - 3.657, 52%
     - 54, 2.42
     - 0.125, 13%
   * - ``u_pad_vss_south_1``
     - 9.66
     - 152, 8.57
     - 1.520, 22%
     - 96, 0.01
     - 0.000, 0%
   * - ``u_pad_vss_west``
     - 22.65
     - 156, 22.00
     - 0.237, 3%
     - 459, 0.27
     - 0.001, 0%

The six pads of a rail carry 12.5 to 22.3 mA (VDD) and 9.7 to 22.7 mA (VSS), against an even
share of 16.8 mA. The pads nearest the capture banks, in the south-west of the core, carry the
most. A via zone's current is not its pad's current, because the ring also carries current
past the pad.

Decoupling on the die
---------------------

``tests/power/decaps.py`` counts the decap cells of the routed layout and simulates each kind
between VDD and VSS at 1.20 V and 1 MHz with the kit's typical transistor models at 27 C.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Capacitance each (fF)
     - Total (nF)
   * - ``sg13g2_decap_8``
     - 89,168
     - 35.46
     - 3.162
   * - ``sg13g2_decap_4``
     - 13,355
     - 17.92
     - 0.239
   * - All
     - 102,523
     -
     - 3.401

The count leaves out the intrinsic capacitance of the logic and the SRAMs.

Estimates and what was not run
------------------------------

These figures rest on the SRAMs' typical Liberty models and are estimates: the SRAM power in
both windows, the 54.89 mW of the IR and EM load and so every drop, density and pad current
above, and the sign-off's macro power. The activity comes from zero-delay netlist
simulations, so glitch power is left out. The IR and EM figures are static. No dynamic drop,
package or bond-wire model, IOVDD and IOVSS grid, or pad-ring current was analysed.

Each figure stands in the outputs named here and is refreshed by running the same targets on
a new routed layout: ``make ir-em idle-power`` write ``build/power/route/ir_em.rpt`` and
``build/power/route/idle_power.rpt``, and ``make power-figures`` writes
``build/power/route/pad_currents.rpt``, ``build/power/route/decaps.rpt`` and the two pictures.
