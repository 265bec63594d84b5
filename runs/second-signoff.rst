Second full sign-off
====================

Run: ``make gds`` and then ``signoff run signoff/petunia.toml --record`` at commit 6eebe92, on
the routed and filled GDS, in every mode (func, shift, bist) at the slow, typical and fast
corners, with the kit's extra DRC rules left out as at a release. The own checks ran on the
routed netlist with ``make pad-order scan-shift-sim bist-netlist-sim xcheck ir-em idle-power
FINAL_NETLIST=build/route/petunia.v``.

What changed since the first full sign-off
------------------------------------------

* Port delays count from the clock pins (commit 1d29084). The clock tree and routing stages
  repair the three modes at once, each at the slow and fast corners, so the hold that shift
  mode needs at the ADC, SPI, reset and scan inputs (up to 2.9 ns against the scan clock's
  latency) is in the layout.
* Each scan output is gated by test mode (commit e5a185c), so the pads stay low outside
  test mode; the own scan checks follow the chains through the gate (11d01dc, 8fa8712).
* The converter's slot pipeline and DAC FIFO words run on clock gates (commit 1f42b47), for
  the idle power bar.
* The signal ports are drawn on the bond pads' Metal5 (commit 92f78d2).
* The fill draws GatPoly over the Activ fill and cuts Metal2 to Metal5 from a square grid
  (commit 6eebe92).

Sign-off checks
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, placement, structure, antenna, bench, parasitics, equiv,
       electrical, crossings, corners, coverage, grid, exceptions, clocks, constrained,
       gatesim, macros, power, mutants, rtl, ir, lvs, goals, faults
     - pass
   * - slack
     - pass, 63 of 63: setup +0.133 ns (slow, func: ``spi_mosi`` to an SPI register, where
       the shift-mode hold delays sit), hold +0.050 ns
   * - sdc
     - pass, 34 of 34: every port budget against the pin edge
   * - routing
     - pass on the layout (no net above Metal5); failed only on its stale pending row
   * - drc
     - fail, 3 of 12: every density rule passes now, but the new fill broke four filler
       rules (below); the two density pending rows were stale
   * - record
     - failed only on its stale pending row; ``runs/signoff.csv`` was written by this run

The verdict was ``SIGNOFF FAIL``, 28 checks passed, with routing, drc and record failed. The
run took 59 minutes. Its figures: 62.13 mW in the workload's window at the typical corner,
57,166 cells (buffers and ties aside), 3.55 m of signal wire, a die of 6.40 mm2, mutants 27
of 30 and 17 of 20, coverage 99.7% of lines and 98.7% of branches.

The DRC misses::

    fail rule/GFil.d: 12 of 'GatPoly:filler space to Activ, GatPoly, Cont, pSD, nSD:block,
         SalBlock is 1.1 um' at (49.50, 44.90) and 11 more
    fail rule/M3Fil.c: 98, rule/M4Fil.c: 107, rule/M5Fil.c: 98 of 'MetalN:filler space to
         MetalN is 0.42 um' at (160.16, 192.20), (2320.99, 2285.88) and more
    fail rule/metal3_filler_Offgrid: 778, metal4: 770, metal5: 778 at (2338.41, 2332.80)
         and more

Diagnosis
---------

* All DRC markers lie at the seal ring's slanted corners. The GatPoly fill kept only the
  cells' outlines at 1.1 um, not the seal ring's Activ and implants. The Metal3 to Metal5
  pieces were cut against the seal ring's 45-degree edges: the cut left vertices off the
  5 nm grid, and the opening that drops narrow pieces let their corners come nearer than
  0.42 um. The fill now keeps off every slanted edge by its box and 1.5 um, and keeps the
  GatPoly fill 1.1 um from the seal ring's front-end layers.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make pad-order``
     - pass, every side in the pin table's order, supply pairs where planned
   * - ``make scan-shift-sim``
     - pass, four chains of 1,997, 1,997, 1,996 and 1,996 flops through their output gates
   * - ``make bist-netlist-sim``
     - pass, clean and with a fault in each kind of memory
   * - ``make xcheck``
     - pass, no unknown control output after reset
   * - ``make ir-em``
     - pass, 0.49% on VDD and 0.59% on VSS at 1.25 times the peak (121.05 mW, every SRAM at
       one access a cycle), worst current density 11% of the allowed 70% of the DC limit
   * - ``make idle-power``
     - pass, 9.1% of the peak cell power in standby (3.83 of 41.94 mW)

Rerun after the fill's repair
-----------------------------

Run: the fill's repair (commits 545630d and 54d199f) on the same routed database,
``make gds`` again, then ``signoff run signoff/petunia.toml --record`` at commit 54d199f, in
every mode at every corner, the kit's extra DRC rules left out as above. The routed database,
netlists and every timing, power and IR figure are those of the run above.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, placement, structure, antenna, bench, parasitics, equiv,
       electrical, slack, crossings, corners, coverage, grid, exceptions, clocks, constrained,
       sdc, gatesim, macros, power, mutants, rtl, ir, routing, lvs, drc, goals, faults
     - pass
   * - record
     - not compared: this run wrote the 18 figures of ``runs/signoff.csv``
   * - frozen, rebuilt, levels
     - not applicable: nothing is frozen, no view is rebuilt, the design is flat

The verdict was ``SIGNOFF PASS``, 30 checks passed. The run took 68 minutes. Excerpts of
its report::

    PASS  slack        63 of 63 items passed
    PASS  sdc          34 of 34 items passed
    PASS  routing      6 of 6 items passed      (0 nets above Metal5, 0 of 69607 nets open)
    PASS  lvs          27 of 27 items passed    (compared 203708 instances, 69611 nets, 48 ports)
    PASS  drc          3 of 3 items passed      (ran 591 KLayout rules, density)
    PASS  faults       7 of 7 items passed
    SIGNOFF PASS petunia: 30 passed; not applicable: frozen, rebuilt, levels, record

Notes that the run printed and that stand: the SRAMs, pads, bond pads and pad fillers are the
kit's black boxes, not checked inside by DRC or LVS; 822 markers where a bond pad meets its
I/O cell lie inside those black boxes and are not counted; the kit's extra DRC rules were not
run (``[decks] extra_rules = false`` at this size); the router's checker skips some
LEF58_ENCLOSURE rules of the LEF.

Before the run, the kit's own deck (``run_drc.py``, tables metalnfiller, gatpolyfiller and
activfiller, density left out) found no violation in the die's four 400 um corners, clipped
from the new GDS; that look is not part of the sign-off.

