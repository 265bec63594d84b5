First full sign-off
===================

Run: ``make gds`` and then ``signoff run signoff/petunia.toml`` at commit 7bf09e3, on the
routed and filled GDS, in every mode (func, shift, bist) at the slow, typical and fast
corners, with the kit's extra DRC rules left out as at a release. The own checks ran on the
routed netlist with ``make pad-order scan-shift-sim bist-netlist-sim xcheck
FINAL_NETLIST=build/route/petunia.v`` and ``make ir-em idle-power``.

Sign-off checks
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, antenna, bench, equiv, parasitics, grid,
       electrical, coverage, corners, crossings, exceptions, constrained, clocks, gatesim,
       power, mutants, rtl, ir
     - pass
   * - slack
     - fail, 60 of 63: hold in shift mode only, -0.060 ns at the fast corner
   * - sdc
     - fail, 28 of 34: port delays at the pads
   * - macros
     - error on the bond pad's missing Liberty view and model; passes since commit 0356c78
       (``--only macros``, 23 of 23)
   * - lvs
     - pass, 27 of 27, the kit's pads and the SRAMs as black boxes
   * - routing
     - fail, 5 of 6: the 44 signal ports lie on the bond pads' TopMetal2 shapes, above the
       specification's top signal layer
   * - drc
     - fail, 3 of 8: only density rules, GatPoly global density under 15% and Metal2 to
       Metal5 coverage under 25% in eight 800 um windows; 822 markers where a bond pad meets
       its I/O cell are the kit's and not counted
   * - goals
     - pass, 3 of 3 (13 cycles a sample, 6 sample periods of latency, 3,470 cycles of tap
       update)
   * - faults
     - pass, 7 of 7: each planted fault fails its own check
   * - record
     - error: ``runs/signoff.csv`` has no row yet

The verdict was ``SIGNOFF FAIL``, 25 checks passed, with macros, routing, drc, slack, sdc and
record failed. The run took 52 minutes. Its figures include 66.8 mW of power in the
workload's window at the typical corner, 3.55 m of signal wire and a die of 6.41 mm2.

Worst slack after extraction, in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - func, bist
     - +0.288
     - +2.260
     - +0.329
     - +0.078
   * - shift
     - +0.120
     - +2.554
     - -0.002
     - -0.060

The misses::

    fail hold/shift/fast_1p32V_m40C: -0.060437 ns, adc_data[8] to u_conv_adc/capture_i[8]/D
    fail input_delay/func: adc_data[*]: [3.768, 25.77] ns against the pin edge at slow_1p08V_125C
         (min at most 2, max at least 24)
    fail output_delay/func: scan_out[*]: [-3.062, 0.2716] ns against the pin edge
         (max at least 3.3332)

Diagnosis
---------

* The port pins of the pad ring are drawn on the bond pads' top metal, so the routing check
  counts 44 signal nets above Metal5. Each bond pad also has a Metal5 shape, which the ports
  can use instead.
* The tiled fill draws Metal1 to Metal5 and Activ but no GatPoly, and it leaves some
  800 um windows of the core under a quarter of metal coverage.

* At the pads the sign-off counts port budgets from the clock pin's edge, its default there,
  while the constraints count them from the mean clock arrival at the registers. Every port
  delay is therefore off by the tree's latency, 1.3 to 3.1 ns. The pad ports must be timed
  with ``-clock`` alone, and the flow's repair must then meet them.
* In shift mode the ADC inputs are timed against the scan clock with a minimum delay of 0,
  and the capture flops sit close to their pads, so hold misses by up to 60 ps. A hold delay
  at those inputs, repaired in shift mode, closes it.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make pad-order``
     - pass, every side in the pin table's order, supply pairs where planned
   * - ``make scan-shift-sim``
     - pass, four chains of 1,997, 1,997, 1,996 and 1,996 flops, 16,010 outputs compared,
       none wrong, no reset during the shift
   * - ``make bist-netlist-sim``
     - pass, clean and with a fault in each kind of memory
   * - ``make xcheck``
     - pass, no unknown control output after reset
   * - ``make ir-em``
     - pass, 0.48% on VDD and 0.49% on VSS at 1.25 times the peak (124.95 mW, every SRAM at one
       access a cycle), worst current density 11% of the allowed 70% of the DC limit
   * - ``make idle-power``
     - fail, 17.2% of the peak cell power in standby against 15% (7.77 of 45.07 mW)

The idle power is mostly the free core clock tree (3.6 mW) and the converter's registers on
the free clock (3.7 mW). The bulk delay and the output pipeline hold only zeros in standby,
so a gate on their clock, and a leaner free tree, are the next steps.
