Design review
=============

The plan of Petunia-ICS was reviewed before design work by readers who had
no part in it and had only the requirements and the plan. Each worked
concrete cases through it (areas and pin counts against the floorplan,
timing budgets across boundaries and corners, clock and power plans, and the
design's own hazards) and reported only faults that a failing case shows.
Every finding below was fixed in the plan before the RTL was written, and
the fixes are part of the design specification. The rows describe the design
as built, with two cancellation lanes.

The last column gives the test or run that covers each row and what it gave
at commit cdee4e8. Testbench runs are named by their ``+test`` plusarg
(``workload``, ``reflector``, ``startup``, ``stall``, ``spi_reset``,
``resets`` at two seeds, ``spi``, ``guard``, ``bist``, ``dcgain`` and
``mute``). All 12 runs pass on the RTL, both in the sign-off's ``bench`` check (17 of 17) and
four-state in the simulator (``make sim``). The mutation check catches 28 of
30 mutants and 18 of 20 in control logic, and the runs cover 99.7% of the
lines and 98.7% of the branches. Sign-off checks are named as the sign-off
command names them, and the project's own checks by their make targets. The
own checks that need a netlist ran on the placed netlist and again on the
routed one (run record "First full sign-off", commit 7bf09e3). The reference
model's self-test
(``python3 -m model.selftest``) passes all 14 of its checks.

A check marked "not yet run" exists but has no result yet. The first full
sign-off on the routed and filled GDS ran every check of the sign-off
command, and its record gives the DRC, LVS and routing results.


First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 33 8 27 26

   * - Item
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
       and the correlator pair x(n) with d(n - D - j), D is 2 to 17, and
       e(n + 1) is computed during the slot of x(n).
     - ``reflector`` passes. Its path at lag D + 9 gives ``TAP_PEAK`` index
       9, with the magnitude and the cancellation inside the case's bounds.
       ``mute`` passes with a path at lag 10 for D = 6 and at lag 8 for
       D = 4, both read at index 4.
   * - 2
     - Startup and mute. The spectral memories, ``PREV`` and the tap banks
       hold power-up or BIST contents, so the first taps are random and
       netlist runs from random starts differ. While muted d = 0, so nothing
       can be estimated, and an unmute at full gain with zero taps
       oscillates, mutes again, and the gain only ever steps down.
     - serious
     - The sequencer clears those memories after every reset and BIST.
       ``taps_valid`` holds e(n) at zero until the first load. After a clear
       the averaging memory grows from a load, and warm-up blocks load
       nothing (second review, cases 1b and 1c). Averaging and new blocks
       stop while muted, and an unmute starts at the minimum gain and climbs
       one step per passing check.
     - ``startup`` passes (reset, unmute, warm-up, the exact gain ramp and
       convergence). ``make xcheck`` passes, with no control output unknown
       after reset over 90,537 samples. The sign-off's ``gatesim`` passes
       (24 of 24, both netlists, three random starts and all ones).
   * - 3
     - DAC FIFO. With an offset of 3 the core path, once its own slot is
       counted, takes 38 to 39 core cycles against 39.4. An underrun check
       on Gray pointers in the sample domain sees entry n only after it is
       read, so it fires on every sample, and in standby nothing wrote the
       FIFO. The fixed-offset read was not a qualified crossing.
     - serious
     - Offset 4 (latency 6 sample periods), e(n) computed in the previous
       slot, the output register enabled by the synchronized core write
       pointer (one to three entries ahead and moving), zero and a sticky
       flag on a miss, one entry written every slot, muted or not. The core
       path is 12 core cycles in steady state against 26.
     - The runs give ``latency_samples`` 6 against the limit of 7, each from
       a random phase of the core and sample clocks. ``resets`` measures it
       again after ``rst_n``, ``core_reset`` and ``conv_reset``. ``stall``
       passes with stalls of 2, 4 and 7 sample periods (zero output and the
       sticky flag). The sign-off's ``crossings`` check passes 11 of 11 in
       ``func`` and ``bist`` on the placed layout.
   * - 4
     - Scan shift resets domains. The reset synchronizers and the soft-reset
       bits are scan flops, so a 0 shifted through a synchronizer's last
       stage, or a 1 through ``core_reset``, clears a whole domain in the
       middle of a shift.
     - serious
     - With ``test_mode`` at 1 each domain's reset comes from ``rst_n``
       directly and the soft resets are blocked. The test modes get crossing
       entries of their own.
     - ``make scan-shift-sim`` passes on the placed netlist. It shifts the
       four chains (1,997, 1,997, 1,996 and 1,996 flops) with 0s and 1s held
       at the 44 synchronizer and soft-reset flops, compares 16,012 outputs
       and sees no reset during the shift. A planted soft-reset fault makes
       it fail.
   * - 5
     - Register handshake under ``core_reset``. The core's receiver toggle
       reset with the core while the SPI side kept its own, so after the
       reset a stale write was replayed or a later one lost, depending on
       parity. The snapshot handshake had the same fault.
     - serious
     - The core's configuration copies and both handshake receivers are
       reset by ``rst_n`` alone, and a write during ``core_reset`` is
       applied.
     - ``spi_reset`` passes (one register written once and another twice,
       ``core_reset`` with a write and a command inside it, both values
       checked in the datapath), and so does ``resets`` (a write right after
       each release).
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
     - ``workload`` passes and prints the window. The sign-off's ``power``
       and ``ir`` checks pass on it. ``make ir-em`` passes (0.48% on VDD and
       0.49% on VSS at 1.25 times the peak, 11% of the allowed current
       density at worst). ``make idle-power`` failed at 17.2% against 15%
       until the converter's slot pipeline and DAC FIFO words got clock
       gates (commit 1f42b47); on the routed netlist it then passed at 9.1%.
       One surviving mutant clocks the transform engine in standby, which
       only the power checks can see.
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
       in a corridor east of the tap banks. At N_LANES = 2 one column of
       tap banks is used.
     - ``make check-floorplan`` passes on the placed layout (orientation,
       pin sides, keep-outs, pad sides and routing layers). A global route
       of that placement outside the flow left 13 gcell edges over
       capacity. The routed layout has no router or antenna violation
       (run record "First clock trees, route and GDS").
   * - 8
     - Die size. The kit's pad frame puts the pads' inner edge 320 um inside
       the die edge, so a 1.68 mm core needs about 2.41 mm of die, not
       2.2 mm. At 2.2 mm the utilization would be 64%.
     - serious
     - The die is derived from the core, which is derived from the
       synthesized cell and SRAM area at 53%. The die is the core plus
       370 um on each side.
     - ``make check-floorplan`` passes with 54.2% utilization at the first
       placement. ``make pad-order`` passes, with every pad on its side and
       in the order of the pin table.
   * - 9
     - SPI edges. MISO launched only on rising edges cannot present read bit
       0 on the edge that samples the last address bit. In mode 0 MOSI
       changes on the falling edge, so it has 5 ns to the sampling edge, not
       100 ns.
     - serious
     - A turnaround byte on reads. ``spi_mosi`` and ``spi_cs_n`` are
       constrained from the falling edge.
     - ``spi`` passes (every field, clamps, unknown addresses and snapshots
       at 10 MHz). The sign-off's early run passes its ``sdc``,
       ``constrained`` and ``exceptions`` checks on the placed layout. The
       first full run's ``sdc`` check found the pad ports' delays counted
       from the mean clock arrival instead of the pin edge; since commit
       1d29084 they count from the clock pins, every mode is repaired in
       the layout, and the second full run's ``slack`` and ``sdc`` checks
       pass (SPI setup at MOSI +0.133 ns, the worst path of the chip).
   * - 10
     - Inverse transform overflow. Only the forward pass scaled, and a
       reflector with h(5) = 0.25 overflows the 16-bit words by the third
       inverse stage.
     - serious
     - Every stage of the inverse and of the output spectrum scales by one
       half. Data, H and the taps are 16-bit fractions.
     - The reference model's self-test passes, with the scaled forward and
       inverse transforms within 4.01 and 4.51 LSB of the exact ones (limit
       6). On periodic chirps whose estimate the model predicts exactly,
       ``mute`` reads ``TAP_PEAK`` 12/75 and ``spi`` reads 2/255 for a
       saturated estimate, both as the model gives, at every seed tried.
   * - 11
     - Bank conflicts in the first inverse stage. That stage reads and writes
       both pairs, and in natural order half of its cycles read and write
       one bank together.
     - minor
     - A butterfly order whose bank parity alternates every cycle, and an
       odd pipeline depth.
     - The assertion in every single-port SRAM wrapper is active in the
       four-state runs of ``make sim``, and all 12 runs pass there without
       it firing. The reference model's self-test finds the operands of
       every first-stage butterfly in different banks.
   * - 12
     - Floor rule. The plan gave both H = Sxd / max(Sdd, floor) and H = 0
       under the floor, and no reset value, so a floor of 0 with Sdd = 0
       divides 0 by 0.
     - minor
     - H = 0 where Sdd is at or under the floor, or where no bin lies above
       it, with a reset value of 0x0002 (second review, case 1a).
     - The reference model's self-test passes its divide check. ``guard``
       passes (band-limited output, empty guard bins). In ``mute`` and
       ``spi`` a block with ``FLOOR`` at 0xFFFF gives H = 0 and
       ``TAP_PEAK`` 0, and both runs pass.
   * - 13
     - Output pad load. The 5 pF board load is above the output pad's
       Liberty limit of 2.1 pF at the slow corner.
     - minor
     - Each output pad's outside pin is listed as a macro pin. Its delay
       tables reach 15 pF.
     - The sign-off's ``electrical`` check passes (28 of 28), with the 20
       listed pad pins held to their delay tables' range.
   * - 14
     - SRAM enable setup. The plan called all SRAM input setup negative, but
       the enables need 0.3 to 1.0 ns at the slow corner.
     - minor
     - Stated in the specification's memory section, and paid out of the
       early macro clock.
     - The sign-off's ``slack`` check passes setup at the slow corner in
       func and bist (WNS +0.288 ns after extraction), with each SRAM hung
       on its clock gate's first buffer so that its address hold is met.
   * - 15
     - Sizing parameter. Choosing N_LANES by cell count also sets the tap
       span (2.8, 4.3 or 5.7 us) and the SRAM count (9, 10 or 11).
     - minor
     - None, since the requirements set the rule. The count at 2 lanes lies
       nearest the plan, so N_LANES is 2, with 26 taps, 2.8 us of span and
       nine SRAMs. The specification states the span and why the chip is
       about twice the planned count.
     - Synthesis at 2, 3 and 4 lanes, kept in the table of runs as the
       record "First synthesis and the number of lanes". The sign-off's
       ``size`` check passes with 60,548 synthesized cells.


Second review
-------------

The fixes above changed the architecture, so the changed plan was reviewed
again in the same way. It found five more cases, fixed before the RTL was
written. The fix of case 1 was then run in closed loop in the reference
model, from the register reset values that the plan gave, and that showed
the failing cases 1a to 1d. Their fixes are part of the plan, the model and
the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 33 8 27 26

   * - Item
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - 1
     - Closed-loop estimator. The estimator divided the full cross-spectrum
       of x and d by the output auto-spectrum. In the closed loop the
       residual is the output over the gain, so x = d/g + e holds exactly,
       and the estimator finds 1/g plus the loaded taps. From zero taps and
       one coupling path it loads zero taps again, block after block. In the
       model the estimate stayed at the loaded taps to -40 dB, and a path of
       0.28 was cancelled by 0.7 dB.
     - serious
     - A correlator in each lane forms the cross-correlation of x with
       d(n - D - j) over the 26 lags of the taps only. An output depends
       only on earlier inputs and an OFDM signal is white over a few
       samples, so at lags of D and more the wanted signal is uncorrelated
       with the outputs. In that window the cross-correlation is the
       coupling convolved with the output's autocorrelation, whatever taps
       are loaded. The transform R of the correlation replaces the
       cross-spectrum, so the taps converge to the coupling. It costs about
       40% of each lane's cells.
     - The reference model's self-test converges from the reset values to
       ``TAP_PEAK`` 9/97 and 15.5 dB at block 33. ``reflector``, ``guard``
       and ``startup`` pass with the tap peak at index 9. ``workload``
       (three paths) measures 7.5 dB after the third load against its bound
       of 5 dB, where the model gives 7.0 to 10.1 dB.
   * - 1a
     - Per-bin divisor. The correlator's spectrum is smooth, but a single
       block's output periodogram is noisy, and dividing by it per bin blows
       up in its dips. With a band-limited output and a floor of 0 the
       cancellation ranged from -10.5 to 4.5 dB.
     - serious
     - The divisor was the mean of the averaged output auto-spectrum over
       the bins above an absolute ``FLOOR``, one per block. Items 16 and 20
       below replaced it by the auto-spectrum smoothed over 32 bins and held
       at a level relative to the all-bin mean.
     - The reference model's self-test passes its check of the smoothed
       divisor, the level and saturation. ``guard`` passes. The checks that
       read ``TAP_PEAK`` 0 with no bin above the floor were replaced, since
       such a block now loads nothing (item 16).
   * - 1b
     - First block loads. With a fixed averaging weight the first block after
       a clear dominates the averages for about 2^AVG_SHIFT blocks, and its
       taps made the coupling 3 to 7 dB worse for about 10 blocks.
     - serious
     - A growing memory. Block b since the clear averages with the shift
       min(``AVG_SHIFT``, floor(log2(b + 1))), so block 0 loads and every
       later block has about the same weight until the memory is full.
     - The reference model's self-test gives the planned shifts of blocks 0
       to 19. ``startup`` passes with its load times. In ``mute`` an
       ``AVG_SHIFT`` written during a loading block's averaging leaves that
       block a load (``TAP_PEAK`` 12/75).
   * - 1c
     - Gain ramp from reset. In the first blocks the estimate's noise falls
       as 1/G, so the check statistic G x max abs(dH) sits near the margin
       at any gain. From the reset values the check of block 0 came out at
       1.4 times the margin, the back-off from 8 fell below ``GAIN_MIN`` and
       the chip muted for good.
       With ``AVG_SHIFT`` at 2 the ramp muted in 24 of 24 runs.
     - serious
     - Warm-up blocks. The blocks whose shift is still below ``AVG_SHIFT``
       average and write ``PREV``, but their check takes no decision and
       they load no taps. ``AVG_SHIFT`` resets to 4, ``MARGIN`` and
       ``MUTE_TH`` keep 0x2000 and 0x6000. In 63 model runs from the reset
       values none muted.
     - The reference model's self-test gives 15 quiet warm-up blocks from
       the reset values, then the gain from 8 to 32 in six checks and no
       mute. ``startup`` passes with 7 warm-up blocks at ``AVG_SHIFT`` 3
       and the exact gain steps from 8 to 32. Since item 18, raising
       ``AVG_SHIFT`` with taps loaded brings no warm-up back, and ``mute``
       passes with loads in the blocks after such a raise.
   * - 1d
     - Warm-up that never ends. A block count that stopped at 15 gives a
       shift of at most 4, so with ``AVG_SHIFT`` of 5 to 7 no block would
       ever check or load.
     - minor
     - The block count has 7 bits and stops at 127, so warm-up ends for
       every ``AVG_SHIFT`` up to 7.
     - Not yet covered. No testbench run or model check reaches the end of
       warm-up with ``AVG_SHIFT`` above 4.
   * - 2
     - Frame abort. A frame cut short by the master left the bit counter in
       the middle of a frame, so every later frame was shifted and its
       write landed in the wrong register.
     - serious
     - ``spi_cs_n`` high clears the frame state asynchronously, without a
       clock edge, except in ``test_mode``, where a scan shift must not
       reset it.
     - ``spi`` passes (frames cut after 3, 5, 20 and 23 edges, and
       ``spi_cs_n`` toggled without a clock, each followed by a full
       frame), and so does ``resets`` (a write cut at edge 20).
   * - 3
     - Memory test in operation. A BIST start during tracking overwrote the
       memories while the taps were in use at full gain, and an unmute
       during the clear that follows restarted with half-cleared taps.
     - serious
     - ``bist_start`` mutes, sets the minimum gain and clears
       ``taps_valid`` at once, and the block in progress is dropped when
       its phase ends. The mute is held, and every unmute ignored, until the
       clear after the test has ended.
     - ``bist`` passes (a test started while tracking unmuted, unmutes sent
       during the test ignored, ``taps_valid`` 0 in the test, and tests
       clean and with one stuck bit in each kind of memory).
       ``make bist-netlist-sim`` passes the same run on the placed netlist,
       clean and with faults.
   * - 4
     - Mute inside a block. A check that mutes during the divide phase froze
       the tap load, so ``PREV`` and the averaged spectra held an estimate
       that was never loaded, and the first check after the unmute measured
       its change against it.
     - minor
     - A block past its averaging phase finishes its divide, inverse and
       load after a mute. A block not yet past it is dropped with no
       averaging write.
     - ``mute`` passes. A failing check mutes the chip, and the muting
       block still loads (``BLOCKS`` one higher, its ``TAP_PEAK`` read
       back).
   * - 5
     - Standby too early. Stopping the lanes' clock at the mute froze the
       last outputs in the delay line, so after the unmute the first
       D + 13 x N_LANES estimates used outputs that were never sent.
     - minor
     - The lanes stay clocked after the mute until zeros have filled the
       bulk delay and the delay line (D + 13 x N_LANES + 2 slots) and a
       loaded page has been swapped in, and only then enter standby.
     - ``mute`` passes. It sees standby with the taps kept, then compares
       the first outputs after the unmute with an estimate from zeros.


Review of the estimator change
------------------------------

The estimator's change after the first full sign-off was reviewed once more
by a reader who had no part in it, working cases through the specification as
built. Each case below has a closed-loop case in the reference model
(``python3 -m model.review_cases``) and a check inside an existing testbench
run. Both were run on the design as it stood (commit 28ed375), and the fixes
then went into the specification, the model, the RTL and the cases together.
The results are for commit e7595c3, where all twelve testbench runs pass
(``make sim``) and the model's self-test passes its 17 checks.

.. list-table::
   :header-rows: 1
   :widths: 6 33 8 27 26

   * - Item
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - 16
     - Absolute floor against the gain ramp. A source filling 80% of the
       channel at -12 dBFS has a band near 40 at ``GAIN_MIN`` and near 645
       at the gain 32. ``FLOOR`` 2 counts the guard bins at the target gain,
       ``FLOOR`` 0x40 hides the whole band during warm-up, so all-zero taps
       load with ``taps_valid`` at 1. No value serves every gain and level.
     - serious
     - The divisor of each bin is held at or above a level, the all-bin
       mean shifted right by ``FLOOR`` (4 bits, reset 0), so it follows the
       output power. No bin is zeroed by the level, and a block with no bin
       above it takes no decision and loads nothing. A floor under the mean
       made the guard bins next to the band give saturated estimates and
       mute the chip, which the model showed before the level was set.
     - Model case 16 passes: three runs each at -12 and -20 dBFS with the
       gain ramp, no mute, no failing check, no all-zero load, 8.1 to
       8.5 dB. ``guard`` passes: a silent input takes no decision and loads
       nothing, and the band-limited source with ``FLOOR`` at 15 loads a
       nonzero estimate. ``resets`` and ``spi`` check the field's width
       and reset value. On the RTL of 28ed375 these checks failed.
   * - 17
     - ``DELAY`` change. After a write of ``DELAY``, every tap applies one
       lag late, no block runs to back off, and the averages keep the old
       lags, so the checks pass and the old estimate stays for tens of
       blocks. A write during a capture mixes lags in a block that still
       loads.
     - serious
     - Any ``DELAY`` write mutes at ``GAIN_MIN``, clears ``taps_valid``,
       drops the block in progress at its phase end and runs the memory
       clear. An unmute during the clear is ignored, and the next unmute
       starts warm-up at the new lags.
     - Model case 17 passes in three ways (tracking cleared first, a write
       in a capture, a write between a check and its load), with 16.1 to
       16.8 dB at the new lags. ``mute`` passes: a write in a capture mutes
       at once with ``taps_valid`` 0, ignores an unmute, clears, drops the
       block without a load or interrupt, and restarts with warm-up. The
       check failed on the RTL of 28ed375.
   * - 18
     - ``AVG_SHIFT`` raised after start-up. Warm-up was b < 2^AVG_SHIFT - 1
       on the live register, so raising it from 4 to 7 at block 20 made
       blocks 20 to 126 warm-up blocks again, with no decision, mute or
       load for about 12 ms.
     - serious
     - Warm-up only while ``taps_valid`` is 0 after a clear. A raise only
       lets s(b) grow. The model then showed that a large coupling step at
       ``AVG_SHIFT`` 7 moves the change check too little to be seen, so a
       block whose output power exceeds four times the previous block's,
       at the same gain, fails the check as well.
     - Model case 18 passes: after the raise every block checks and loads,
       and the step of 0.75 + 0.75j at tap 4 fails the power check in the
       first block in 3 of 3 runs (11.4 to 13.7 times). ``mute`` passes
       with checks and loads in the blocks after ``AVG_SHIFT`` is raised
       with taps loaded, and with a block at about 8 times the power that
       fails and backs off to 24.
       Open: after the back-off the gain returns to 32 within two blocks
       while the average still holds the old coupling, and the loop then
       settles at the ADC's full scale with 2.2 to 2.5 dB, at ``AVG_SHIFT``
       7 and in 1 of 3 runs at 4 (specification, section Closed-loop
       behaviour).
   * - 19
     - Window taper. The taper of taps 22 to 25 was applied afresh at
       every load and never made up, so a path at tap 24 loaded as 0.375 of
       itself and one at tap 25 was cancelled by about 1 dB.
     - minor
     - No window. The taps are h(k) unchanged.
     - Model case 19 passes: 18.6 dB with paths at taps 24 and 25 against
       18.5 dB at taps 8 and 9. ``dcgain`` passes a path of 0.3 at taps
       12, 24 and 25 with equal loaded magnitudes, where the RTL of 28ed375
       loaded 28 and 9 against 75.
   * - 20
     - Mean divisor against a narrowband component. A component holding a
       fraction a of the output power makes H = (1 - a) C in every other
       bin, so the cancellation cannot pass 12 dB at a = 0.25, and the
       check stays silent.
     - serious
     - Each bin divides by the auto-spectrum smoothed over 32 bins, the
       resolution of the 26-lag window, held at the level. The model then
       showed that the divisor was not the limit: a carrier in the source
       correlates with its own earlier outputs inside the window, which
       biases the estimate at its bins by about 1/g whatever the divisor.
       No fix of the divisor removes that, and the specification states
       the limit.
     - ``dcgain`` passes: a coloured chirp cancels above 12 dB with the
       per-bin divisor, where the mean divisor of 28ed375 gave 5.7 dB
       against 21.2 dB on the flat chirp. Model case 20 fails and stays
       listed: 1.4 dB at a = 0.1 and -3.2 dB at a = 0.25, against 16.4 dB
       for the white source and the case's bounds of 4 and 10 dB.

Review of the three-lane derivative
-----------------------------------

The plan for ``petunia3`` (three lanes, 39 taps, ten SRAMs, from the same RTL) was reviewed
by a reader who had no part in it, working from the plan, the released specification, its
records, the floorplan scripts and the RTL. The rows below give what each case led to and the
test or run that covers it. Testbench results are for commit b36ba80, where all twelve runs
pass at both lane counts, in the sign-off's bench (Verilator) and four-state in the simulator
(``make sim`` and ``make sim LEVEL=petunia3``). Layout results name the run that gave them.

.. list-table::
   :header-rows: 1
   :widths: 6 33 8 27 26

   * - Item
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - 21
     - Check margin at three lanes. Each bin of the change that the monitor checks sums the
       noise of every lag, so 39 lags raise it by about 1.22 times. At two lanes the statistic
       reached 0.24 in steady state against ``MARGIN`` 0.25, so three lanes would back off in
       normal tracking from reset.
     - serious
     - The closed-loop tables were repeated at three lanes in the reference model
       (``model/closed_loop_tables.py --lanes 3``, ``runs/estimator-three-lanes.rst``). At
       0x2000, 22 of 108 runs at -12 dBFS backed off at the gain 32 (statistic up to 0.36),
       where two lanes had none. ``MARGIN`` now resets to 0x3000 from three lanes on, and
       two lanes keep 0x2000. ``AVG_SHIFT`` 5 was rejected: it still failed in 4 runs and
       doubled the time to the first load.
     - Model at 0x3000: no back-off in the 108 runs, none from -6 to -21 dBFS, gain 32 at
       block 20. ``startup`` at three lanes adds a convergence from ``rst_n`` with no write
       but ``track_en`` and the unmute. It failed on the RTL at 0x2000 (the first check after
       the ramp backed off from 32 to 24) and passes at 0x3000, with no back-off, mute or
       ``check_fail`` in the ten loads after the ramp. The specification gives the tables.
   * - 22
     - Place of ``TAP2``. The plan put it in the lower spine row, where the floorplan script
       and check allow only odd lanes, and the check held the released outline.
     - minor
     - ``TAP2`` stands above the spine in the east column, R0, pins down, as the floorplan
       script places even lanes. The check holds each level to its own outline and checks
       that the tap banks stand in their columns and rows.
     - ``make check-floorplan LEVEL=petunia3`` passes, tap banks included. With
       ``tests/faults/tap_bank_lower_row.patch`` it fails ("FAIL tap banks"), a fault that
       the sign-off plants at ``petunia3``.
   * - 23
     - The third lane carries no path. The peak workload had paths at taps 2, 9 and 24, and
       the last-tap tests used taps 24 and 25, so lane 2 (taps 26 to 38) held only noise.
     - serious
     - At three lanes the workload adds a path of 0.05 - 0.04j at tap 37, and the last-tap
       tests move to taps 37 and 38. The power window comes from that run.
     - ``workload`` passes at three lanes (7.8 to 8.8 dB after the third load). The paths at
       taps 37 and 38 give 20.0 dB and load the magnitude of tap 12. The power record of
       ``petunia3`` takes its window from this run. The lane-2 path is small, so a dead
       lane-2 MAC would not fail the workload's 5 dB bound; the tap 37 and 38 blocks check
       lane 2's bank, lags and chain instead.
   * - 24
     - Identity. ``ID`` read the same at both levels.
     - moderate
     - ``ID`` reads 0x5040 plus the number of lanes.
     - The bench reads 0x5042 at two lanes and 0x5043 at three in every run that reads
       ``ID``. The guide to ports and registers gives both.
   * - 25
     - Setup from ``spi_mosi`` (risk). Release 1.0 closed at +0.244 ns, and the shift-mode
       hold repair on that pin, whose overshoot was not traced, costs setup as the core tree
       grows.
     - risk
     - Read at the clock tree stage of ``petunia3``: in shift mode the pin's hold counts
       against the SPI domain's scan clock, which came from the leaf of a 15-buffer trunk, so
       about 1.5 ns (fast corner) of delay cells stood on the pin, and they stand in the
       functional path too, where the pin has 5 ns. The scan clock now comes ten buffers up
       the trunk at both levels. The overshoot was traced to the hold repair of the clock
       tree stage: right after it the pin read +0.27 ns in the repair's own parasitic
       estimate against the 0.1 ns asked, and the repair's options for the amount kept in
       hand did not change it. Its cause inside the repair is not known. The SPI clock
       branch's delay stays: without it the pin's setup was 0.22 ns on the flow's estimate.
     - ``runs/petunia3-layout.rst``. The final runs of release 1.1 at commit a83375b:
       ``petunia3`` setup +0.376 ns, with ``spi_mosi`` no longer the worst path (+2.95 ns at
       the fast corner), and hold +0.124 ns; ``petunia`` setup +0.743 ns and hold +0.134 ns.
       The overshoot of the repair remains.

Review of the readout rounding ECO plan
---------------------------------------

The plan for release 1.2 rounded the correlator readout half up, as an ECO on both levels'
routed layouts, with spare cells. It was reviewed by a reader who had no part in it, working
from the plan, the released specification and records, the RTL, the testbench and the flow.
The plan's first step was the evidence in the reference model, and the ECO was to go ahead
only if rounding removed the mutes at -30 dBFS and made no row of the closed-loop tables worse.
It did not (run record "Readout rounding in the closed loop"): one mute of 30 is left at two
lanes, and the statistic settled at the gain 32 rises at the lowest levels. No ECO was made,
so the fixes below that belong to the ECO itself were not carried out, and the rows say so.

.. list-table::
   :header-rows: 1
   :widths: 6 33 8 27 26

   * - Item
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - 26
     - The start cannot be rebuilt or shown identical as planned. No record held a checksum
       of the released layouts, ``petunia`` had been built once at release 1.1, tags do not
       reach every clone, and the plan edited the frozen design in place.
     - serious
     - The release record keeps the SHA-256 of each level's routed database and DEF from
       builds from empty folders. The patch, its cases and its sign-off configurations were
       planned for ``eco/rounding/``; they were not made, since no ECO was made.
     - Every build from an empty folder gives the same hashes: three of ``petunia`` (the final
       run at a83375b, a build at 627445e, a fresh clone at 19574c2) and five of ``petunia3``
       (the final run and a fresh clone at a83375b, a build at 627445e, fresh clones at
       3e6c773 and 19574c2). The fresh clones at 3e6c773 and 19574c2 signed off with the
       record (run record "Release 1.1", sections Rebuilds and Fresh clones with the new
       fill).
   * - 27
     - The planned bench check cannot see a lag. No pin or register gives a lag at LSB
       resolution, and ``TAP_PEAK`` is in steps of 128 LSB, so a readout check passes on the
       released RTL too.
     - serious
     - A model-generated case with a seed for which the two rules give different DAC words
       or ``TAP_PEAK``, compared bit-exactly. Not made, since no ECO was made.
     - Not run.
   * - 28
     - Spare flops fail the own scan checks: plain flops fail the floorplan check's count of
       unswapped flops, scan flops the chain check's count of flops on no chain.
     - serious
     - Plain spare flops with tied-off clocks, named ``spare_*``, left out by name in both
       checks. Not made, since no spare cells went in without the ECO.
     - Not run.
   * - 29
     - No free sites. The released route fills every gap with decaps or fill, so with every
       start cell locked neither the patch nor the spares can be placed.
     - serious
     - The ECO's first stage takes out fill and decaps and its last puts them back. Not made.
     - Not run.
   * - 30
     - Wrong path in the budget, and the clock wires. The +0.376 ns path at ``petunia3`` is the
       correlator's multiplier stage, which the change does not touch. The paths that it
       lengthens (the load and accumulate leg, and the readout from ``spec``'s lag index
       through the lane's 13-way mux and ``saturate_lag`` to ``spec``'s host write data) had
       no recorded slack, and an add ahead of the saturation would put a 21-bit carry chain on
       the readout.
     - serious
     - Round by loading 2^13 with a block's first product, a constant on the existing load
       leg. Read both paths' slack on the released databases first. The ECO itself, and the
       clock reports before and after it, were not made.
     - The path report of commit 06134cc (``eco/flow/paths.tcl``) on the released routed
       databases, functional mode, kit's extraction rules. ``petunia``: accumulate setup
       +2.070 ns (slow corner), hold +0.226 ns (fast); readout setup +3.721 ns, hold
       +0.564 ns. ``petunia3``: accumulate setup +1.762 ns, hold +0.226 ns; readout setup
       +3.658 ns, hold +0.628 ns. Both legs have over 1.5 ns of setup in hand.

Review of the spoke slit ECO plan
---------------------------------

The plan for release 1.2 (architecture, section After release 1.1: slits in the supply spokes)
slits the north and south supply spokes of both released layouts by a metal-only ECO on the top
metals. It was reviewed by a reader who had no part in it, working from the plan, the grid, GDS
and make scripts, the power records and their scripts, the kit's slit rules and technology LEF,
and the sign-off command's help, and by working the rule's geometry on test shapes. The plan was
corrected where a finding held. The runs are in run record "Slits in the supply spokes". Each
finding below has its run, at both levels.

.. list-table::
   :header-rows: 1
   :widths: 6 33 8 27 26

   * - Item
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - 31
     - Claimed: the VDD pad cell's own TopMetal2 sheet is unslit, so Slt.c marks it wherever a
       spoke joins it. Checked on the kit's pad: the sheet carries two 5 um slits up to its pin
       band, which is 15 um tall, and the rule finds nothing on the pad with three straps of
       19.8 um (or on the VSS pad with two of 18.6 um).
     - not a fault
     - None; the plan states that the pads' own metal is slit.
     - Every release marker lies wholly inside the spokes' drawn shapes, none on a pad's own
       metal (``eco/slits/markers.py``). ``petunia``'s recorded sign-off with the extra rules
       (5ac3268) and ``petunia3``'s (c422522): no Slt.c.TM1 or Slt.c.TM2 marker at any supply
       pad; the pictures show the VDD pad's slits above the straps.
   * - 32
     - Gaps kept out of the pad's outline leave the VDD spoke solid for 65 x 38.5 um inside the
       I/O cell, which the rule still marks; the same holds for a solid widening of the VSS neck.
     - serious
     - The gaps run the whole spoke up to the pad's pin, and the VSS part inside the pad,
       widened to the spoke's width within the pad's outline, is slit like the rest.
     - The release markers cover each spoke's part inside the I/O cell (65.00 x 38.50 um of
       every VDD spoke). Both levels' recorded sign-offs with the extra rules: Slt.c clean. The
       pictures of a north VDD and VSS spoke at both levels show the gaps through the cell.
   * - 33
     - A goal of zero nets rerouted cannot pass: the frozen check counts a net whose wiring
       changes on any layer, and compares each via by name and place, so a re-drawn TopVia2
       array fails.
     - serious
     - Goals of exactly two nets rerouted (VDD, VSS) and no cell added, removed, moved or
       resized; the ECO draws no via and moves none, and stops a gap short of cut rows.
     - Both levels' recorded sign-offs: frozen 19 of 19 items, ``layer/TopVia1`` and
       ``layer/TopVia2`` 0 changes, figures 0, 0, 0, 0 and 2 nets rerouted, goals 10 of 10.
   * - 34
     - make would measure and hand off the unslit layout: the drop analysis read the route
       stage's DEF, the views the final folder's GDS.
     - moderate
     - The ECO has its own folder, ``build/slits``; ``ECO=slits`` (the default) makes the
       sign-off, the drop analysis, the clock report and the views read it. The LEF view does
       not change.
     - Both levels' recorded sign-offs: ``make ir-em`` on ``build/slits`` (0.45% and 0.57% at
       ``petunia``, 0.52% and 0.58% at ``petunia3``, with the spokes' densities), ``make views``
       ``VIEWS PASS`` with its GDS equal to the ECO's.
   * - 35
     - A slit-layer alternative cannot pass: Slt.b marks a slit shape with an edge over 20 um,
       and the flow's stream map has no slit layer.
     - moderate
     - Straps only, with gaps in the metal itself.
     - The GDS comparison finds only the top cell's TopMetal1 and TopMetal2 drawing changed, at
       both levels; both levels' recorded sign-offs with the extra rules have no Slt marker.
