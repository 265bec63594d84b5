Power, IR drop and current density of petunia3
==============================================

Run: ``make ir-em idle-power`` on the routed netlist of ``petunia3``'s final run at commit
a83375b (``runs/petunia3-signoff.rst``), which ``make signoff LEVEL=petunia3`` runs after the
sign-off, and ``make power-figures LEVEL=petunia3`` on their outputs. All figures are at the
typical corner (1.20 V, 25 C) with the extracted wires. The method is that of
``runs/power.rst``, whose release 1.1 section gives ``petunia``'s figures from the same
commit, shown beside these.

Workloads
---------

The peak workload is the testbench run ``workload`` (``+test=workload +seed=1``) at three
lanes, with ``clk`` at 8.333 ns. It sets paths at taps 2, 9, 24 and 37, so every lane
cancels, feeds Gaussian noise of 363 LSB rms on both ADC words and tracks at unity gain. The
power window is the second block's forward transform, averaging and divide, in which every
memory is accessed: 584,281 to 635,153 ns of the run on the netlist (50,872 ns), the same
window as at two lanes. The standby workload is ``tests/power/idle_tb.sv``: the chip mutes on
its first check, reaches standby, and the window runs from 200,000 to 250,000 ns with random
full-scale ADC words and ``dac_clk`` running.

Power
-----

.. list-table::
   :header-rows: 1

   * - Group
     - Peak window (mW)
     - Standby window (mW)
     - ``petunia``, peak and standby (mW)
   * - Sequential cells
     - 24.567
     - 1.222
     - 18.648 and 1.206
   * - Combinational cells
     - 13.957
     - 0.465
     - 10.733 and 0.382
   * - Clock tree (1,957 buffers, gates and muxes)
     - 16.824
     - 2.476
     - 13.019 and 2.180
   * - Standard cells, all
     - 55.347
     - 4.162
     - 42.400 and 3.768
   * - SRAMs (estimate)
     - 17.263
     - 0.007
     - 13.999 and 0.005
   * - Pads
     - 5.775
     - 0.836
     - 5.713 and 0.839

Standard-cell power in standby is 7.5% of the peak's (4.162 of 55.347 mW), against the
specification's limit of 15% (8.9% at ``petunia``). The third lane is gated in standby like the
others, so standby grows only by the larger tree's clock power. The sign-off's own ``power``
check gives 81.15 mW over the whole ``workload`` run (1,106,414 ns, 89,784 nJ, mode func), where
the plan estimated about 72 mW (``petunia``: 62.56 mW).

Static IR drop and current density
----------------------------------

``make ir-em`` loads the grid with 1.25 times the peak: the standard cells at the peak window's
activity and every SRAM at one access per cycle, 62.75 mW for the ten (each tap bank 7.83 to
7.85 mW). The load is 147.62 mW, 123.0 mA at 1.20 V, against the plan's estimate of about
141 mW (``petunia``: 121.63 mW).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``petunia3``
     - ``petunia``
     - Limit
   * - Worst drop, VDD
     - 6.16 mV, 0.51%, at ``clkbuf_6_0_0__026_`` (1159.9, 1681.6) um
     - 5.28 mV, 0.44%
     - 2% (24 mV)
   * - Worst drop, VSS
     - 7.00 mV, 0.58%, at ``DECAP_108157`` (1299.6, 785.8) um
     - 6.83 mV, 0.57%
     - 2% (24 mV)
   * - Worst current density, VSS
     - TopVia2 beside ``u_pad_vss_north_0``, 4.366 mA a cut, 62% of the allowed, at
       (945.4, 2344.2) um
     - 3.645 mA, 52%
     - 70% of the DC limit
   * - Next worst, VSS
     - TopMetal1 58% (3.745 mA over 0.62 um at (1882.9, 2365.6) um), Metal5 19%, TopVia1 16%
     - Metal5 14%, TopVia1 13%
     - 70%
   * - Worst current density, VDD
     - Metal5 13%, TopVia1 10%
     - Metal5 11%, TopVia1 10%
     - 70%
   * - Sign-off ``ir`` at the workload's power
     - 2.46 mV (0.20%) on VDD, 2.45 mV (0.20%) on VSS
     - 0.18%
     - 1.6%

The TopMetal1 figure of 58% sits in the spoke of ``u_pad_vss_north_1``. The mesh's VSS strap
nearest that pad lies off the pad's centre, and the spoke's last 20 um, which keeps inside the
pad's width (``runs/petunia3-layout.rst``), overlaps the strap-centred part of the spoke by only
0.62 um, so the pad's current passes a narrow neck there. It holds the limit, but a wider join
(the channel between the rings and the pad spanning both the spoke and the pad) would remove
it. This was found in this record and is not changed in the released layout.

.. image:: petunia3_ir_drop_vdd.png
   :alt: static drop of VDD at 1.25 times the peak, petunia3

.. image:: petunia3_ir_drop_vss.png
   :alt: static drop of VSS at 1.25 times the peak, petunia3

``tests/power/ir_map.py`` draws each picture from the solution's pin voltages (``make
power-figures LEVEL=petunia3``): the worst drop in every 10 um square, the worst pin (x) and the
current of each supply pad of the rail.

Supply pads and their vias
--------------------------

``tests/power/pad_currents.py`` sums the currents that cross each pad's outline and those
through the TopVia2 and TopVia1 arrays beside it, at the load of 147.62 mW. The worst group of
each pad is the most loaded via array of its zone, per cut, against 70% of the DC limit (7.0 mA
a TopVia2 cut, 0.98 mA a TopVia1 cut). As at ``petunia``, the solver lumps an array's cuts, so
the worst figure is an upper bound for one cut.

.. list-table::
   :header-rows: 1

   * - Pad
     - Side
     - Pad current (mA)
     - TopVia2 cuts, worst group
     - TopVia1 cuts, worst group
   * - ``u_pad_vdd_east``
     - east
     - 22.35
     - 85, 6%
     - 297, 0%
   * - ``u_pad_vdd_north_0``
     - north
     - 19.58
     - 45, 4%
     - 54, 9%
   * - ``u_pad_vdd_north_1``
     - north
     - 18.76
     - 45, 3%
     - 90, 0%
   * - ``u_pad_vdd_south_0``
     - south
     - 23.99
     - 45, 4%
     - 36, 10%
   * - ``u_pad_vdd_south_1``
     - south
     - 17.81
     - 60, 3%
     - 96, 0%
   * - ``u_pad_vdd_west``
     - west
     - 20.59
     - 85, 6%
     - 297, 0%
   * - ``u_pad_vss_east``
     - east
     - 14.92
     - 67, 1%
     - 442, 1%
   * - ``u_pad_vss_north_0``
     - north
     - 25.64
     - 128, 62%
     - 36, 16%
   * - ``u_pad_vss_north_1``
     - north
     - 19.98
     - 152, 52%
     - 72, 7%
   * - ``u_pad_vss_south_0``
     - south
     - 27.87
     - 152, 54%
     - 72, 16%
   * - ``u_pad_vss_south_1``
     - south
     - 19.21
     - 128, 37%
     - 72, 0%
   * - ``u_pad_vss_west``
     - west
     - 15.90
     - 67, 1%
     - 442, 1%

The worst group follows its pad's current, as the plan expected: the north and south VSS pads
join their ring through one TopVia2 array each, and the most loaded of them, at the busiest
pad, reaches 62% against the plan's estimate of 61%. The grid was kept as released, since every
group holds the limit; the next lever is a second join for the north and south VSS spokes.
The six pads of a rail carry 17.8 to 24.0 mA (VDD) and 14.9 to 27.9 mA (VSS).

Decoupling
----------

The routed layout holds 120,195 decap cells (103,232 ``sg13g2_decap_8`` and 16,963
``sg13g2_decap_4``) with 3.965 nF between VDD and VSS at 1.20 V (``make power-figures``).

Estimates and what was not run
------------------------------

The SRAM power rests on the kit's typical Liberty, so the SRAM figures and every drop, density
and pad current that includes them are estimates. No dynamic drop, no package model and no
analysis of IOVDD and IOVSS were run. Glitch power is left out, since the activity comes from a
simulation without cell delays.
