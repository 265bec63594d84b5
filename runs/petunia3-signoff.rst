Sign-off of petunia3
====================

Final run: ``make signoff LEVEL=petunia3 SIGNOFF_ARGS=--record`` from an empty build folder at
commit a83375b. It rebuilds synthesis, floorplan, scan, grid, placement, clock trees, routing
and the filled GDS of the three-lane derivative, runs the whole sign-off in every mode (func,
shift, bist) at the slow, typical and fast corners, then the own checks on the routed netlist
and the hand-off views. The kit's extra DRC rules are left out, as at ``petunia``. The layout
is that of run t5 in ``runs/petunia3-layout.rst``. ``petunia``'s final run of release 1.1 ran
at the same commit, before this one, since two sign-offs at once ran out of memory.

Sign-off
--------

The run ended ``SIGNOFF PASS`` with 30 checks passed, and frozen, rebuilt, levels and record
not applicable (the record was written to ``runs/signoff.csv``)::

    PASS  slack        63 of 63 items passed
    PASS  clocks       21 of 21 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          27 of 27 items passed
    PASS  faults       8 of 8 items passed
    figures: bench_latency_samples=6 bench_tap_update_cycles=3471 bench_cycles_per_sample=13
      synth_cells=74254 die_area_um2=7.3012e+06 cell_area_um2=1.3735e+06 wire_length_um=4.6291e+06
      power_mw=81.149 setup_slack_ns=0.37615 hold_slack_ns=0.12375
    SIGNOFF PASS petunia3: 30 passed; not applicable: frozen, rebuilt, levels, record

The least margins, each at its corner::

    setup/func/slow_1p08V_125C 0.37615 ns, u_core/g_lane[1].u_lane/corr_difference[1]$_DFFE_PP_/Q
        to u_core/g_lane[1].u_lane/corr_cross_re[27]$_DFFE_PP_/D
    hold/func/fast_1p32V_m40C 0.14432 ns, u_core/CAP_RX_E/compare_stage2$_DFF_PN0_/Q
        to u_core/CAP_TX_E/compare_stage2$_DFF_PN0_/SCD
    output_hold/func/fast_1p32V_m40C 0.12375 ns, u_core/u_conv_dac/rise_bits[0]$_DFF_PN0_/Q to dac_data[0]
    output_setup/shift/slow_1p08V_125C 0.61468 ns, u_core/u_conv_dac/fall_bits[2]$_DFF_NN0_/Q to dac_data[2]
    setup/func/fast_1p32V_m40C 2.9454 ns, spi_mosi to u_core/u_spi_regs/write_data[0]$_DFFE_PN0P_/D
    port_skew/shift/slow_1p08V_125C/clk_core 1.4279 ns (at most 1.5),
        u_core/u_spi_regs/write_addr[0]$_DFFE_PN0P_/CLK at 2.179, mean 3.606

``spi_mosi`` is no longer the worst setup path at the slow corner, where a lane's correlator
path leads. The port skew of shift mode is the thinnest margin left (0.07 ns): the SPI
registers, whose scan clock comes ten buffers up the trunk, sit 1.43 ns ahead of the mean of
the port registers at the slow corner.

Mutants: 27 of 30 caught and 17 of 20 in control logic (bars 26 and 14). The survivors are 5,
8, 17, 92, 97 and 102, the same places as at ``petunia``, which also keeps 32. Coverage is
99.65% of the lines and 98.69% of the branches. The ``rtl`` check passed with 682 of 32,555
compare points resting on 20,000 random cycles, not on a proof.

Against petunia
---------------

The figures of both final runs of release 1.1, ``petunia`` first. The whole comparison of the
two reports is generated in ``runs/petunia3-against-petunia.rst`` (``tests/release/compare_runs.py``,
which lists 51 of 115 figures as differing by more than 2%, as expected between the levels).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``petunia``
     - ``petunia3``
   * - Synthesized cells, logic cells without buffers and ties, registers
     - 60,232, 57,028, 8,371
     - 74,254, 70,294, 10,131
   * - Die, core
     - 6,404,034 um2, 1788.48 x 1791.72 um
     - 7,301,182 um2, 1961.28 x 1961.82 um
   * - Cell area, utilization of the core
     - 1,122,161 um2, 56.9%
     - 1,373,543 um2, 56.4%
   * - Wire length
     - 3.526 m
     - 4.629 m
   * - Setup, hold at worst
     - +0.743 ns, +0.134 ns
     - +0.376 ns, +0.124 ns
   * - Port skew, shift mode
     - 1.14 ns
     - 1.43 ns
   * - Clock latency at worst, clock skew
     - 3.15 ns, 2.14 ns
     - 3.64 ns, 2.38 ns
   * - Sign-off power over the ``workload`` run
     - 62.56 mW
     - 81.15 mW (clock 16.80, memories 11.31, pads 4.49)
   * - Sign-off drop at that power
     - 0.18%
     - 0.20% (2.46 mV on VDD, 2.45 mV on VSS)
   * - Tap update, bench
     - 3,458 cycles
     - 3,471 cycles
   * - Mutants caught, all and control
     - 26 of 30, 17 of 20
     - 27 of 30, 17 of 20

Own checks
----------

``make signoff`` then ran the own checks on the routed netlist, and they passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make pad-order``
     - every side in the pin table's order, supply pairs placed as planned, and the layout's
       64 pads equal to ``doc/pad_table_petunia3.rst``
   * - ``make scan-shift-sim``
     - chains of 2,533, 2,533, 2,533 and 2,532 flops, 20,473 checks, 0 errors, 44
       synchronizer and soft-reset flops held, 1,779 reset nets watched, 7,607 shift cycles
   * - ``make bist-netlist-sim``
     - each of the ten ``BIST_FAIL`` bits rises once, with the stuck bit in that memory, and
       none in the clean runs (``runs/final-netlist-sims.rst``)
   * - ``make xcheck``
     - 1,115 checks, 0 errors
   * - ``make ir-em``
     - at 1.25 times the peak with every SRAM at one access a cycle (147.62 mW, 123.0 mA):
       drop 6.16 mV (0.51%) on VDD and 7.00 mV (0.58%) on VSS, limit 2%; current density at
       most 62% of the allowed (``runs/petunia3-power.rst``)
   * - ``make idle-power``
     - standby cell power 4.162 mW, 7.5% of the peak's 55.347 mW (limit 15%)
   * - ``make views``
     - the views read back against the pad table and the port budgets

Clock trees
-----------

``make clock-report LEVEL=petunia3`` on the routed database and this run's extraction. Latency
is in ns, min / median / max, with the constraints' 5% late derate, and skew after it, as in
``runs/clock-trees.rst``. The tree is one to two buffers deeper than ``petunia``'s, and every
clock comes 0.1 to 0.5 ns later at the slow corner.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Slow
     - Fast
   * - ``clk_core`` registers, func
     - 9,653
     - 3.610 / 3.778 / 4.289, skew 0.679
     - 1.590 / 1.650 / 1.886, skew 0.296
   * - ``clk_core`` SRAM clock pins
     - 13
     - 1.919 / 2.514 / 2.721, skew 0.802
     - 0.906 / 1.121 / 1.216, skew 0.310
   * - ``clk_sample`` registers, rising and falling edges
     - 287 and 24
     - 2.128 / 2.189 / 2.361 and 3.320 / 3.399 / 3.469
     - 0.933 / 0.966 / 1.030 and 1.858 / 1.903 / 1.949
   * - ``clk_spi`` registers
     - 167
     - 2.226 / 2.257 / 2.282, skew 0.057
     - 0.939 / 0.953 / 0.963, skew 0.023
   * - ``clk_core`` registers, shift, rising edge
     - 10,107
     - 2.291 / 3.776 / 4.289, skew 1.998
     - 1.019 / 1.648 / 1.886, skew 0.867
   * - ``dac_clk`` pin, rise and fall, func
     -
     - 5.283 and 6.358
     - 2.303 and 2.917

The SRAM clock pins lead the registers' median by 1.26 ns at the slow corner and 0.53 ns at the
fast one, as at ``petunia``. In shift mode the SPI registers form the low end of the spread
(2.29 ns at the slow corner), behind their scan clock ten buffers up the trunk.

Not run
-------

The kit's extra DRC rules; a second sign-off of this layout from a fresh clone and the release
run, which ``runs/release-1.1.rst`` gives.
