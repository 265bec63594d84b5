First synthesis and the number of lanes
=======================================

Run: synthesis of ``petunia_core`` alone at the slow corner (1.08 V, 125 C) for
``N_LANES`` = 2, 3 and 4, with the register policy that keeps every register of the source,
at commit caa66fa (``make synth BUILD=... SYNTH_TOP=petunia_core SYNTH_PARAMETERS=N_LANES=n``).

.. list-table::
   :header-rows: 1

   * - ``N_LANES``
     - Cells
     - Registers
     - Area with SRAMs (mm2)
     - SRAMs
     - Tap span
   * - 2
     - 60,613
     - 7,986
     - 1.580
     - 9
     - 26 taps, 2.8 us
   * - 3
     - 74,799
     - 9,746
     - 1.876
     - 10
     - 39 taps, 4.3 us
   * - 4
     - 89,190
     - 11,506
     - 2.175
     - 11
     - 52 taps, 5.7 us

Each lane adds about 14,200 cells and 1,760 registers. The correlator that the closed-loop
estimator needs (13 accumulators of 2 x 34 bits and a second complex multiplier per lane) is
about 40% of a lane, and it was not in the plan's 32,000-cell estimate. The rest of the core
is about 32,000 cells, of which the transform engine is about 7,500, the estimator about
10,000 and the monitor about 3,000.

Decision: ``N_LANES`` = 2, the value nearest 32,000 cells, as the specification's sizing rule
says. The chip is then about twice the planned cell count, which stays within the
specification's ceiling of 64,000 cells (1.5 times that for the synthesized netlist).

The outputs of the core alone carry the 5 pF board load in these runs, so their DAC path
misses its clock here. That does not change the counts, and the chip top, whose pads drive
the load, meets it.
