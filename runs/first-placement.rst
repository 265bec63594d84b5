First placement of the full chip
================================

Run: ``make place check-floorplan`` at commit b7f0500 (``N_LANES`` = 2), then a global route
of the placed database in a scratch session, not yet a stage of the flow, with layer
adjustments of 0.5, 0.4, 0.15 and 0.15 on Metal2 to Metal5.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells (chip, with pads)
     - 60,577, of them 7,986 registers
   * - Core and die
     - 1,789.0 x 1,791.7 um core, 2,529.1 x 2,532.6 um die
   * - Utilization at placement
     - 54.2% (cells 995,545 um2 at their scan twins' size, memories 700,029 um2)
   * - Channel heights
     - transform 114.8, spine 657.2, estimator 296.9 um
   * - Setup at the slow corner, placed
     - WNS +0.374 ns, TNS 0 (ideal clocks, 5% derates, 0.25 ns uncertainty)
   * - Scan
     - 7,986 flops swapped, four chains of 1,997, 1,997, 1,996 and 1,996
   * - Global route
     - 13 gcell edges over capacity, 15.5% of the tracks used, 4.75 m of wire

The worst setup paths are the arithmetic that the plan expected to bind::

    +0.374  u_lgm/product_low[0]          -> u_lgm/product_high[31]
    +0.448  lane 0 corr_difference[3]     -> lane 0 corr_cross_re[27]
    +0.483  lane 1 mac_sum[1]             -> lane 1 mac_common[27]
    +0.486  u_lgm/gain_at_min             -> u_conv_adc/product_i[24]
    +0.504  u_xform/twiddle_real[10]      -> u_xform/real_high[24]

The worst recovery path is the core reset's release to the transform engine, +1.108 ns.

Earlier runs
------------

* A placement of the three-lane chip, before ``N_LANES`` was set, met the period with
  +0.461 ns on a core of 1,953 um. It showed that synthesis had turned the reset
  synchronizers' test bypass into logic through which ``rst_n`` reached about 10,000 reset
  pins in functional mode. The bypass is now a kit mux (commit 69b0dc9), so only the
  synchronized release drives the functional reset trees.
* The own floorplan check was run on a copy with ``CAP_RX_E`` turned R180
  (``tests/faults/memory_rotated.patch``). It failed on the memory's orientation and pin
  side, as it should.

What this leaves
----------------

The global route's overflow sits at the east ends of the capture banks (x about 1,224 um,
y 570 to 605 um), where the transform engine's buses turn into the corridor, and at the
estimator's divider near the spectral row. Both are for the routing stage. No clock tree,
detailed route, DRC or hold analysis has been run on this layout.
