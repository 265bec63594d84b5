Design review
=============

The plan of Petunia-ICS was reviewed before design work by readers who had
no part in it and had only the requirements and the plan. Each worked
concrete cases through it (areas and pin counts against the floorplan,
timing budgets across boundaries and corners, clock and power plans, and the
design's own hazards) and reported only faults that a failing case shows.
Every finding below was fixed in the plan before the RTL was written, and
the fixes are part of the design specification.

A test is named as you run it. Testbench runs are named by their plusargs
(``workload``, ``reflector``, ``startup``, ``stall``, ``spi_reset``,
``resets``, ``spi``, ``guard``, ``bist``, ``dcgain``), sign-off checks by the
check names of the sign-off command, and the project's own scripts by their
make targets. A row marked "planned, not yet run" names a test that does not
exist yet or has not passed yet.


First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - 1
     - Tap lag convention. The lanes applied tap k to d(n - D - k), the
       estimate used outputs at least D + 1 old, and the capture paired x(n)
       with d(n - D). Taps loaded into such lanes apply every path one sample
       late, and for DVB-T the residual is then about 2 dB worse than no
       canceller. With D = 0, tap 0 needs d(n), which depends on e(n).
     - serious
     - One convention throughout. Tap k multiplies d(n - D - k), the capture
       pairs x(n) with d(n - D), D is 2 to 17, and e(n + 1) is computed
       during the slot of x(n).
     - testbench run ``reflector`` (one path at a known lag, tap peak at
       that index, cancellation figure met). Planned, not yet run.
   * - 2
     - Startup and mute. The spectral memories, ``PREV`` and the tap banks
       hold power-up or BIST contents, so the first taps are random and
       netlist runs from random starts differ. While muted d = 0, so nothing
       can be estimated, and an unmute at full gain with zero taps
       oscillates, mutes again, and the gain only ever steps down.
     - serious
     - The sequencer clears those memories after every reset and BIST.
       ``taps_valid`` holds e(n) at zero until the first load, the first
       block loads instead of averaging, averaging and new blocks stop while
       muted, and an unmute starts at the minimum gain and climbs one step
       per passing check.
     - testbench run ``startup`` (reset, unmute, gain ramp, convergence).
       Sign-off ``gatesim`` from random starts. Planned, not yet run.
   * - 3
     - DAC FIFO. With an offset of 3 the core path, once its own slot is
       counted, takes 38 to 39 core cycles against 39.4. An underrun check
       on Gray pointers in the sample domain sees entry n only after it is
       read, so it fires on every sample, and in standby nothing wrote the
       FIFO. The fixed-offset read was not a qualified crossing.
     - serious
     - Offset 4 (latency 6 sample periods), e(n) computed in the previous
       slot, the output register enabled by the synchronized core write
       pointer, zero and a sticky flag on a miss, one entry written every
       slot, muted or not.
     - testbench runs ``workload`` (``latency_samples`` at several clock
       phases) and ``stall`` (core stalled mid-traffic, zero output and the
       sticky flag). Sign-off ``crossings``. Planned, not yet run.
   * - 4
     - Scan shift resets domains. The reset synchronizers and the soft-reset
       bits are scan flops, so a 0 shifted through a synchronizer's last
       stage, or a 1 through ``core_reset``, clears a whole domain in the
       middle of a shift.
     - serious
     - With ``test_mode`` at 1 each domain's reset comes from ``rst_n``
       directly and the soft resets are blocked. The test modes get crossing
       entries of their own.
     - ``make scan-shift-sim`` (final netlist, every chain, 0s and 1s at
       every synchronizer and soft-reset flop). Planned, not yet run.
   * - 5
     - Register handshake under ``core_reset``. The core's receiver toggle
       reset with the core while the SPI side kept its own, so after the
       reset a stale write was replayed or a later one lost, depending on
       parity. The snapshot handshake had the same fault.
     - serious
     - The core's configuration copies and both handshake receivers are
       reset by ``rst_n`` alone, and a write during ``core_reset`` is
       applied.
     - testbench runs ``spi_reset`` (one register written once and another
       twice, ``core_reset`` pulsed, both read back from the core's
       behaviour) and ``resets`` (writes during a reset and in the first
       cycle after it). Planned, not yet run.
   * - 6
     - Peak power. Capture stops the transforms 45% of the time and the
       spectral memories are idle most of a block, so a whole-block workload
       gives about 18 mW of SRAM power against about 42 mW with every memory
       active. IR drop at that power does not bound the drop at 1.25 times
       the peak, and the EM and idle-ratio figures inherit the shortfall.
     - serious
     - The power window covers the transform, averaging and divide phases,
       where every memory is accessed. The own IR and EM script works at
       1.25 times that power, with every SRAM at one access per cycle as
       the upper bound.
     - sign-off ``power`` and ``ir`` on the window of run ``workload``.
       ``make ir-em`` and ``make idle-power``. Planned, not yet run.
   * - 7
     - Floorplan fit. Two macro columns (703 and 860 um) left 117 um at
       N_LANES = 3 for four halos, the cell strips and the signal gap,
       against about 166 um needed. Stacked tap banks cut lanes 0 and 2 off
       from the subtractor, and the buses to the capture banks crossed other
       macros.
     - serious
     - A horizontal spine. The tap banks face one channel from above and
       below, the lanes sit at their pin edges, the converters at the
       spine's ends, and the buses between estimator and capture banks run
       in a corridor east of the tap banks.
     - ``make check-floorplan`` in CI (positions, orientation, channels, pin
       sides). Sign-off ``routing`` after the first full route. Planned, not
       yet run.
   * - 8
     - Die size. The kit's pad frame puts the pads' inner edge 320 um inside
       the die edge, so a 1.68 mm core needs about 2.41 mm of die, not
       2.2 mm. At 2.2 mm the utilization would be 64%.
     - serious
     - The die is derived from the core, core plus about 0.74 mm.
     - ``make check-floorplan`` (53% utilization at the first placement).
       Planned, not yet run.
   * - 9
     - SPI edges. MISO launched only on rising edges cannot present read bit
       0 on the edge that samples the last address bit. In mode 0 MOSI
       changes on the falling edge, so it has 5 ns to the sampling edge, not
       100 ns.
     - serious
     - A turnaround byte on reads. ``spi_mosi`` and ``spi_cs_n`` are
       constrained from the falling edge.
     - testbench run ``spi`` (reads and writes at 10 MHz, with a status
       snapshot). Sign-off ``slack`` on the SPI ports. Planned, not yet run.
   * - 10
     - Inverse transform overflow. Only the forward pass scaled, and a
       reflector with h(5) = 0.25 overflows the 16-bit words by the third
       inverse stage.
     - serious
     - Every stage of the inverse and of the output spectrum scales by one
       half. Data, H and the taps are 16-bit fractions.
     - testbench run ``reflector`` at full scale, with the output compared
       against the reference model. Planned, not yet run.
   * - 11
     - Bank conflicts in the first inverse stage. That stage reads and writes
       both pairs, and in natural order half of its cycles read and write
       one bank together.
     - minor
     - A butterfly order whose bank parity alternates every cycle, and an
       odd pipeline depth.
     - the assertion in every single-port SRAM wrapper, active in every
       testbench run. Planned, not yet run.
   * - 12
     - Floor rule. The plan gave both H = Sxd / max(Sdd, floor) and H = 0
       under the floor, and no reset value, so a floor of 0 with Sdd = 0
       divides 0 by 0.
     - minor
     - H = 0 where Sdd is at or under the floor, with a non-zero reset
       value.
     - testbench run ``guard`` (band-limited output, empty guard bins), and
       the same case in the reference model. Planned, not yet run.
   * - 13
     - Output pad load. The 5 pF board load is above the output pad's
       Liberty limit of 2.1 pF at the slow corner.
     - minor
     - Each output pad's outside pin is listed as a macro pin. Its delay
       tables reach 15 pF.
     - sign-off ``electrical``. Planned, not yet run.
   * - 14
     - SRAM enable setup. The plan called all SRAM input setup negative, but
       the enables need 0.3 to 1.0 ns at the slow corner.
     - minor
     - Stated in the specification's memory section, and paid out of the
       early macro clock.
     - sign-off ``slack`` at the slow corner. Planned, not yet run.
   * - 15
     - Sizing parameter. Choosing N_LANES by cell count also sets the tap
       span (2.8, 4.3 or 5.7 us) and the SRAM count (9, 10 or 11).
     - minor
     - None. The requirements set the rule, and the specification states
       the span that results.
     - the first synthesis record in the table of runs, with the cell count
       of each N_LANES tried. Planned, not yet run.


Second review
-------------

The fixes above changed the architecture, so the changed plan was reviewed
again in the same way. It found five more cases, fixed before the RTL was
written.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - 1
     - Closed-loop estimator. The estimator divided the full cross-spectrum
       of x and d by the output auto-spectrum. In the closed loop
       x = d/g + e holds exactly, so it finds 1/g plus the loaded taps. From
       zero taps and one coupling path it loads zero taps again, block after
       block, and the coupling is never seen.
     - serious
     - A correlator in each lane forms the cross-correlation of x with the
       delayed output over the tap window only, where the wanted signal is
       uncorrelated with the earlier outputs. Its transform R replaces the
       cross-spectrum, so the taps converge to the coupling.
     - testbench runs ``reflector`` (convergence from zero taps) and
       ``startup``. Planned, not yet run.
   * - 2
     - Frame abort. A frame cut short by the master left the bit counter in
       the middle of a frame, so every later frame was shifted and its
       write landed in the wrong register.
     - serious
     - ``spi_cs_n`` high clears the frame state without a clock edge,
       except in ``test_mode``.
     - testbench run ``spi`` (frames cut at several edges, each followed by
       a full frame). Planned, not yet run.
   * - 3
     - Memory test in operation. A BIST start during tracking overwrote the
       memories while the taps were in use at full gain, and an unmute
       during the clear that follows restarted with half-cleared taps.
     - serious
     - ``bist_start`` mutes, sets the minimum gain and drops
       ``taps_valid``. An unmute is ignored until the clear has ended.
     - testbench run ``bist``. Planned, not yet run.
   * - 4
     - Mute inside a block. A check that mutes during the divide phase froze
       the tap load, so ``PREV`` and the averaged spectra held an estimate
       that was never loaded, and the first check after the unmute measured
       its change against it.
     - minor
     - A block past its averaging phase finishes its divide, inverse and
       load after a mute. A block not yet past it is abandoned with no
       averaging write.
     - testbench run ``startup`` (mute by a forced check failure during a
       block). Planned, not yet run.
   * - 5
     - Standby too early. Stopping the lanes' clock at the mute froze the
       last outputs in the delay line, so after the unmute the first
       D + 13 x N_LANES estimates used outputs that were never sent.
     - minor
     - The lanes stay clocked after the mute until zeros have filled the
       bulk delay and the delay line (D + 13 x N_LANES + 2 slots), and only
       then enter standby.
     - testbench run ``startup`` (output after an unmute from standby
       against the reference model). Planned, not yet run.
