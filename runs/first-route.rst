First clock trees, route and GDS
================================

Run: ``make cts route gds`` on the placement of ``first-placement.rst`` (``N_LANES`` = 2),
then ``signoff run signoff/petunia.toml --only slack,electrical,clocks`` on the routed DEF.
Stage figures come from the stage reports, which load one corner at a time; the routed ones
are extracted with the kit's rules.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - After the trees (estimated)
     - Routed (extracted)
   * - Setup WNS, slow
     - -0.865 ns (scan inputs, see below)
     - +0.599 ns
   * - Hold WNS, slow
     - +0.254 ns
     - +0.075 ns
   * - Setup WNS, fast
     - +1.833 ns
     - +2.281 ns
   * - Hold WNS, fast
     - -0.247 ns (DAC pins, see below)
     - +0.004 ns
   * - Utilization
     - 55%
     - 55%
   * - Clock buffers, hold delays
     - 1,579 and 89
     - 1,579 and 136
   * - Global route
     -
     - 14 gcell edges over the adjusted capacity, all with free tracks
   * - Router violations, antenna violations
     -
     - 0 and 0
   * - Decoupling capacitors, fill cells
     -
     - 103,258 and 31,783

Sign-off on the routed DEF:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - electrical
     - pass, 28 of 28
   * - clocks
     - pass, 27 of 27 (clock slew 54 ps, port skew 1.11 ns against 2.19 ns)
   * - slack
     - fail, 61 of 63: setup of func and bist at the slow corner, -0.352 ns, scan_in[1] to
       u_conv_dac/fall_bits[9]/SCD, four chain heads. Hold worst +0.015 ns (shift, fast,
       adc_data[8]). Shift setup +0.013 ns (DAC pins).

Clock tree
----------

With buffers 150 um apart the core tree had 29 levels and 3.6 to 4.8 ns of latency, because
the tree builder pads every free branch to the deepest gated one. At 500 um it has 15 levels
and 2.3 to 3.4 ns. Moving each unit's clock gate to the middle of its registers made the tree
deeper (5.0 to 6.1 ns), so the unit gates stay where placement put them, at the root of their
branches.

The first route left the memories' clock gates beside the sequencer. A memory clock then ran
1.2 mm from an X1 gate, and hold into ``CAP_RX_E`` address missed by 2.8 ns. With each gate
moved to its memory's clock pin, hold into ``ASPEC`` still missed by 0.50 ns once routed,
because the memories hold address and enables 0.85 to 1.0 ns at the slow corner::

    u_spec/auto_address[3]  ->  ASPEC/u_macro/A_ADDR[3]   library hold time 1.003   slack -0.500

Each memory's gate now takes its clock six buffers up the trunk, the memory hangs on the
gate's first buffer, and six buffers put the registers behind the gate back on the tree.
Routed hold went to +0.075 ns at the slow corner and +0.004 ns at the fast one.

DAC pins
--------

With both corners in one repair session, hold at the DAC pins showed misses that one corner
does not, and the repair put a 1.45 ns delay cell ahead of ``dac_data[1]``. Sign-off then
failed shift-mode output setup by 0.156 ns, and by 0.623 ns on the next run. The repairs now
leave the DAC pins' hold alone, the forwarded clock is taken four buffers up the sample tree,
and each DAC pin has one small delay cell, because the pads pass a falling edge faster than a
rising one. Routed fast-corner hold at the DAC pins is +0.063 ns.

What this leaves
----------------

* The four scan chains start on falling-edge sample-clock registers. In func and bist modes
  ``scan_in`` is timed on the core clock from its mean arrival (3.0 ns), while the crossing
  bound of 8.333 ns ignores only the capture latency, so the chain heads miss by up to
  0.35 ns. The path is a constraint matter: in these modes ``scan_en`` is held low.
* Hold at the fast corner is thin in places (+0.004 ns in the stage report, +0.015 ns in
  sign-off). Shift-mode setup at the DAC pins is +0.013 ns.
* The GDS has not been through DRC or LVS. The kit's density deck ran on a GDS with metal fill
  and no Activ fill: the global Metal1 to Metal5 rules passed, Activ read 34.6% (AFil.g, 35% at
  least) and GatPoly 13.2% (GFil.g, 15% at least), and the deck stopped in the local window
  rules. Activ fill now adds 385,665 um2 (about 6 points, not yet checked by the deck). No
  GatPoly fill is drawn, so GFil.g still fails.
