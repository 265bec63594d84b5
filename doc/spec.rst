Petunia-ICS design specification
================================

Petunia-ICS is the feedback canceller of a DVB-T gap filler. The repeater
receives an 8 MHz channel, amplifies it and sends it out again on the same
frequency, so part of the transmitted signal couples back from the transmit
antenna into the receive antenna. The chip sits between the receive ADC and
the transmit DAC, both 12-bit I/Q at 9.14 Msps. For every received sample it
removes the DC offset, subtracts its estimate of the coupled signal, applies
the output gain and drives the DAC. In the background it measures the
coupling path in blocks of 512 samples and loads new filter taps while the
filter runs. A loop-gain monitor checks every new estimate and backs off the
gain or mutes the transmitter before the loop can oscillate.

The chip is built in IHP SG13G2 with a 64-pad ring, at a 120 MHz core clock,
with two cancellation lanes and nine SRAMs. It is implemented flat as one
level, ``petunia``, which holds the pad ring and one ``petunia_core``. The
pins, registers and the outcome of colliding requests are given in the guide
to ports and registers. This document gives the design behind them.

RTL freeze
----------

The RTL is frozen at commit 1f42b47, the last change that the first full
pass called for (clock gates on the converter's slot pipeline, for the idle
power bar). From there on, an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit message.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 18 42 20

   * - Unit
     - Modules
     - Function
     - Memories
   * - Converter interface
     - ``conv_adc``, ``conv_dac``
     - DDR capture, ADC FIFO, slot timer, DC-removal high-pass, bulk delay,
       subtraction, output gain, DAC FIFO, DDR drive of the DAC and its
       forwarded clock, level detect
     - none
   * - Cancellation lanes
     - ``lane``, N_LANES copies
     - complex MAC over 13 taps per sample, and a correlator over the same
       13 lags
     - ``TAP0``, ``TAP1``
   * - Transform engine
     - ``xform``
     - 512-point radix-2 FFT and IFFT in the capture banks, one butterfly
       per cycle
     - ``CAP_RX_E``, ``CAP_RX_O``, ``CAP_TX_E``, ``CAP_TX_O``
   * - Spectral estimator
     - ``spec``
     - capture control, averaging of the spectra with a growing memory,
       smoothed divisor, per-bin divide and tap load
     - ``XSPEC``, ``ASPEC``
   * - Loop-gain monitor
     - ``lgm``
     - change of estimate times gain against the margin, gain back-off,
       recovery and mute
     - ``PREV``
   * - Control
     - ``spi_regs``, ``seq``, ``mbist``
     - SPI register file, block sequencer and memory clear, memory BIST
     - none
   * - Clock and reset
     - ``clk_rst``
     - test clock muxes, root clock gates, reset synchronizers and their
       test bypass
     - none

Every SRAM, clock gate, clock mux and synchronizer sits behind a wrapper
(``sram_1p_256x32``, ``sram_1p_512x64``, ``sram_1p_512x32``,
``sram_2p_256x32``, ``cell_icg``, ``cell_clkmux``, ``cell_sync``). The tap
bank of lane i is the instance ``TAP`` inside ``g_lane[i]``, called ``TAP0``
and ``TAP1`` in this document.


Sizing
------

The sizing parameter ``N_LANES`` (2 to 4) sets the number of lanes. A lane
serves 13 taps, one per core cycle of a sample slot, so the filter has
13 x N_LANES taps. The sizing rule sets ``N_LANES`` to the value whose cell
count after the first synthesis lies nearest 32,000. That synthesis of the
whole core at the slow corner gave the counts below (runs record "First synthesis
and the number of lanes").

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 22 12 20

   * - N_LANES
     - Cells
     - Taps
     - Span of coupling path
     - SRAMs
     - SRAM area
   * - **2**
     - **60,613**
     - **26**
     - **2.8 us**
     - **9**
     - **0.700 mm2**
   * - 3
     - 74,799
     - 39
     - 4.3 us
     - 10
     - 0.796 mm2
   * - 4
     - 89,190
     - 52
     - 5.7 us
     - 11
     - 0.893 mm2

The chip ``petunia`` is built with **N_LANES = 2**, the default of the chip
top. The filter has 26 taps and covers lags D to D + 25 samples, 2.8 us of
coupling path. Every figure in this document that depends on ``N_LANES`` is
given for 2 unless it says otherwise. The sections Reset settings and
Closed-loop behaviour also give the figures of N_LANES = 3, and section
Three-lane derivative describes ``petunia3``.

The chip is about twice the planned cell count. The plan's estimate of 32,000
cells predates the correlator in each lane, which the second design review
added to make the estimate converge in the closed loop (design review,
section Second review, case 1). A lane is about 14,200 cells, or about 9,900 where synthesis
infers its clock gates, and the correlator with its 13 complex accumulators
of 34 bits and its own complex multiplier is about 40% of that. The estimator, the
transform engine and the converter interface take most of the rest (about
11,000, 7,000 and 7,500 cells). Even the smallest lane count is therefore
about twice the estimate, and 2 is the value that lies nearest.


Three-lane derivative
---------------------

``petunia3`` is the same RTL built with N_LANES = 3: 39 taps, lags D to
D + 38 samples (4.3 us of coupling path) and ten SRAMs (``TAP0`` to
``TAP2``). The define ``PETUNIA_LANES`` of the chip top chooses the lane
count (two unless the build defines another), and the level's design file
``designs/petunia3.json`` defines it as 3 for synthesis, the simulator and
the testbench. You build the level with ``make ... LEVEL=petunia3`` into
``build/petunia3``. Its pins, pads, pad order, clocks, modes and port budgets
are those of ``petunia``.

The lane count changes these figures and settings:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``petunia``
     - ``petunia3``
   * - Identity register ``ID``
     - 0x5042
     - 0x5043
   * - Reset of ``MARGIN``
     - 0x2000
     - 0x3000
   * - Taps, last tap index, span
     - 26, 25, 2.8 us
     - 39, 38, 4.3 us
   * - Memories under BIST, ``BIST_FAIL`` bits
     - 9, [8:0]
     - 10, [9:0]
   * - Tap update, last averaging write to new taps in use
     - 3,458 cycles
     - 3,471 cycles
   * - Synthesized cells (registers), release 1.3
     - 61,418 (8,730)
     - 75,332 (10,490)
   * - Core, square at 53% of cells and memories
     - 1788.48 x 1791.72 um
     - 1961.28 x 1961.82 um
   * - Die
     - 2528.64 x 2532.60 um (6.40 mm2)
     - 2701.44 x 2702.70 um (7.30 mm2)
   * - Scan chain length, release 1.3
     - 2,183
     - 2,623

The ``MARGIN`` reset follows from the closed-loop runs at three lanes
(section Closed-loop behaviour): each bin of the change that the monitor
checks sums the noise of every lag, so 39 lags need a wider margin than 26 to
converge from reset with no other write. The throughput (13 cycles a slot)
and the latency (6 sample periods) do not depend on the lane count.

The outline was fixed at the derivative's first floorplan by the rule of
section Floorplan: 1,242,236 um2 of cells at their scan twins' size and
796,296 um2 of SRAM over 0.53 give a core of 1961.28 x 1961.82 um at 53.0%.
The floorplan check holds each level to its own outline. The third lane's
bank ``TAP2`` stands above the spine in the east column (R0, pins down), so
lanes 0 and 2 face the spine from above and lane 1 from below, each lane at
its own bank's pin edge between the bank and the converter edges. The wider
core holds ``XSPEC``, ``ASPEC`` and ``PREV`` in the north row.

The power grid is the same mesh. At 1.25 times the peak, with every SRAM at
one access per cycle, the derivative's core draws 147.6 mW against 121.6 mW at
two lanes (the plan estimated about 141 mW), so the static drop and the
current of the supply pads' spokes and TopVia2 groups rise in proportion: the
drop to 0.58% and the worst TopVia2 group to 62% of the allowed current
density, against the limits of 2% and 70%. The power records of both levels
give the figures.


Cancellation path
-----------------

A sample slot is exactly 13 core cycles (``slot_cycle`` 0 to 12). A slot
starts when the ADC FIFO holds a pair and the previous slot is in its last
cycle, so the core can take 9.23 Msps against the ADC's 9.14 Msps and waits a
little in every sample period. ``conv_adc`` owns the slot timer.

During the slot of sample n the core does the following:

* ``conv_adc`` reads x(n) from the ADC FIFO in cycle 0, passes it through the
  high-pass, subtracts the estimate e(n) computed in the previous slot,
  applies the gain and saturates. The gain stage takes G at the end of
  cycle 6. The result d(n) is written to the DAC FIFO at the end of cycle 8
  and enters the delay line.
* Each lane reads one tap per cycle (cycles 0 to 12) from the active page of
  its tap bank, multiplies it with one entry of the delay line and
  accumulates, so that the sum of both lanes is e(n + 1) at the end of the
  slot. The delay line shifts at the end of cycle 0.
* While a capture block runs, each lane's correlator multiplies the
  high-passed x(n) with the conjugate of 13 older outputs and accumulates
  the products.

Both the MAC and the correlator form exact complex products with three
multipliers. Every output is a multiple of 16, so the delay line keeps only
the 12 upper bits of each component.

Tap k multiplies the output d(n - D - k), where the bulk delay D is the
``DELAY`` register (2 to 17). Because D is at least 2, e(n + 1) needs no
output newer than d(n - 1), so it is complete before x(n + 1) arrives. The
reset value 6 places tap 0 at the shortest loop the chip can see, since an
output leaves the DAC six sample periods after its input reached the ADC. A
longer path outside the chip calls for a larger D.

Writing ``DELAY`` mutes the chip at ``GAIN_MIN``, clears ``taps_valid``, drops
the block in progress when its phase ends and runs the memory clear. The
taps and the averaged spectra describe the coupling at the old lags, so after
a change of D they would apply every path one or more samples late, and a
block captured across the write would mix both lags. The new value applies at
once, and after the clear you unmute to start again with warm-up at the new
lags. Any write counts, also one of the same value.

The core writes one entry into the DAC FIFO in every slot, muted or not
(zero when muted), so the DAC side never runs dry in standby. Until the first
taps are loaded after a memory clear, ``taps_valid`` holds the estimate at
zero.

The DAC FIFO is read in the sample domain four entries behind the ADC FIFO's
write pointer. The DAC output register loads an entry only when the
two-stage synchronized copy of the core's write pointer is one to three
entries past it and has passed it since the pointer last stood still for two
sample periods, which makes the crossing a qualified one. After the pointer
stood still for seven periods or more, the first two entries it passes on
restarting also count as missed, because a 4-bit pointer can alias after a
long stop. A missed entry sends zero and sets the sticky
underrun flag. Both pointers live in the sample domain, so the latency is the
same number of sample periods after every reset.

After a stall of the core clock, from the second slot after the restart,
the core takes the newest pair at a slot start whenever two or more pairs
wait in the ADC FIFO, and drops the others. With two pairs waiting the older
one would be written about 22 cycles after its deadline and the core would
catch up by only 0.13 cycles a sample, so the DAC would miss dozens of pairs.
Skipping costs at most k + 1 zero pairs for a stall of k sample periods
(k + 3 after a stop of seven periods or more). The skipped entries of the
DAC FIFO are written as not stored, one a cycle, so the qualified read never
takes a word from an earlier lap. The ADC FIFO holds eight pairs.


Estimation
----------

The estimator must find the coupling path c while the loop is closed. The
received input is x = s + c * d, where s is the wanted signal and d the
output. Because the output is the cancelled input times the gain, the
residual r = x - e equals d/g (apart from the high-pass and rounding), and
so

.. math::

   x = d/g + e

holds exactly, whatever the coupling is. An estimator that divides the full
cross-spectrum of x and d by the auto-spectrum of d therefore finds
1/g + T, the loaded taps plus a constant, and a loop that loads that
estimate never moves.

The lanes break this identity with a windowed cross-correlation. Each lane
correlates x(n) with d(n - D - j) for its 13 lags j, over the 512 samples of
a capture block. An output depends only on inputs up to its own time, and an
OFDM signal is white over a few samples, so at lags of D and more the wanted
signal is uncorrelated with the earlier outputs. In that window the
cross-correlation is the coupling convolved with the output's
autocorrelation, whatever taps are loaded, and the estimate converges to the
coupling and not to the loaded taps.

The correlator already assumes that the coupling lies inside the 26 lags, so
its spectrum R is the coupling's spectrum times the output spectrum smoothed
over about 512/26 = 20 bins. Dividing R bin by bin by the output's raw
periodogram would blow up in the periodogram's dips, and one mean divisor per
block takes the output spectrum as flat, so that a narrowband component
holding a fraction a of the output power scales every other bin's estimate by
1 - a. The divisor of bin k is therefore the averaged auto-spectrum smoothed
over the 32 bins k - 16 to k + 15, which has no deep dips after warm-up and
follows a coloured output spectrum.

The divisor never falls below a level, the block's mean auto-spectrum over
all 512 bins shifted right by ``FLOOR`` (0 at reset, so the level is the
mean). A band-limited source correlates with itself at the correlator's lags,
and the 26-lag window spreads that correlation about 20 bins past each band
edge, where the output spectrum has already fallen. Dividing there by the
smoothed auto-spectrum alone gave saturated estimates that changed from block
to block, and the check then muted the chip. Because the level follows the
output power, the same holds at every gain and input level. A bin counts
when its smoothed auto-spectrum lies above the level, and a block in which no
bin counts takes no decision and loads nothing, so a silent output never
loads an estimate.

The estimator relies on a source that is white over the 26 lags. A source
that is not, such as one with a strong carrier, correlates with its own
earlier outputs inside the window, and the estimate at its bins then holds
about 1/g besides the coupling. Its bins lie above the mean and divide by
their own smoothed auto-spectrum, the white bins under the mean divide by
the mean, and neither divisor removes that bias. A carrier that holds 10% of
the output power limits the cancellation to 1 to 2 dB (section Closed-loop
behaviour).

One block runs as follows. During capture, the lanes correlate and
``spec`` writes d(n - D) into the output pair of capture banks. After the
block the correlator results are written into the received pair. The
transform engine forms R and the spectrum of the output block. ``spec``
averages R and the output auto-spectrum into ``XSPEC`` and ``ASPEC``, sums
the new auto-spectrum over all bins, divides each bin by its smoothed
auto-spectrum, and sends every bin H to the loop-gain
monitor and back into the capture banks. The inverse transform gives the
impulse response h, whose tap j is the coupling at lag D + j, the same lag
that lane tap j applies. ``spec`` writes the first 26 values unchanged into
every lane's shadow page and requests the page swap. No window is applied,
since the estimate is formed afresh in every block and a taper on the last
taps would never be made up, so a path at tap 25 would be cancelled by about
1 dB only.

The averaging uses a single-pole filter with a power-of-two weight,
S = S + ((P - S) >>> s), and the DC removal uses the same shift-only form.
Both follow the shift-only first-order filters of the paper on the low-power
design of the DSP block in a three-phase integrated power meter IC (section
3, the architecture of the DSP block), which need no multiplier.

The averaging memory grows after every memory clear. Block b since the clear
(b = 0, 1, 2 and so on, counting completed averaging passes and stopping at
127) uses the shift s(b) = min(``AVG_SHIFT``, floor(log2(b + 1))). Block 0
loads the spectra, blocks 1 and 2 average with a weight of one half, blocks 3
to 6 with one quarter, and so on until the shift reaches ``AVG_SHIFT``. Every
block since the clear then has about the same weight. With a fixed weight
from the start, the first block would dominate the averages for about
2^AVG_SHIFT blocks, and its taps would make the coupling worse.

After a memory clear, the blocks with s(b) below ``AVG_SHIFT`` (b below
2^AVG_SHIFT - 1, so 15 blocks at the reset value 4) are warm-up blocks, as
long as ``taps_valid`` is 0. They capture, transform, average and divide, and
``PREV`` is written, but the check takes no decision and no inverse transform
or load follows. One block at the minimum gain estimates the coupling with an
error of about 16 times its power. Loading it would make the loop worse, and
the first checks would mute the chip. Once taps are loaded, no block is a
warm-up block until the next clear. Raising ``AVG_SHIFT`` later only lets
s(b) grow, and every block still checks and loads.


Arithmetic
----------

The datapath below is binding for the RTL and the reference model. sat16
clamps to [-32768, 32767]. The operator ``>>>`` is an arithmetic shift right
(it rounds toward minus infinity) and ``<<<`` a shift left. A complex word
has 32 bits, I in [31:16] and Q in [15:0], each a Q1.15 fraction. A complex
product is exact (re = ar x br - ai x bi, im = ar x bi + ai x br) unless a
conjugate is written. N is ``N_LANES``.

Cancellation, per slot n (once per slot, muted or not):

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Step
     - Rule
   * - Input
     - a12 is ``adc_data`` (I at the rising edge, Q at the falling edge).
       x16 = a12 <<< 4.
   * - DC removal, per component
     - dc = acc >>> 16, hp = sat16(x16 - dc), then
       acc = acc + (((x16 <<< 16) - acc) >>> K), with a 34-bit intermediate.
       acc is signed 32-bit and resets to 0. K is ``DC_SHIFT``.
   * - Estimate for n + 1
     - sum = T(0) x d16(n+1-D) + ... + T(13N-1) x d16(n+1-D-(13N-1)), exact,
       38 bits per component. e16 = sat16(sum >>> 15). e16 is 0 while
       ``taps_valid`` is 0.
   * - Residual
     - r = sat16(hp - e16), per component
   * - Gain
     - y = sat16((r x G) >>> 5), with G = ``GAIN_CUR``
   * - Output
     - dac12 = y >>> 4, the top 12 bits. dac12 is 0 while muted.
   * - Delay line entry
     - d16 = dac12 <<< 4, which is 0 while muted

The bulk delay is held in ``conv_adc``, which gives lane 0 the word
``d_base`` = d16(n+1-D) during slot n. Lane i takes ``d_base`` as its entry
0 and holds entries 1 to 13 in registers, so that entry k is
d16(n+1-D-13i-k). Its entry 13 (``d_tail``) is the next lane's ``d_base``.
The line shifts once per slot. The MAC of lane i uses entries 0 to 12 with
taps 13i to 13i + 12. Because the line is a shift register fed by
``d_base``, a change of D reaches the older entries one slot at a time.
``conv_adc`` also gives ``spec`` the word ``d_lag`` = d16(n-D) during slot
n.

Correlator, in lane i for the lags j = 13i + m (m = 0 to 12), over the 512
slots of a capture block:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Step
     - Rule
   * - Product
     - with h = hp(n) and d = d16(n-D-j), which is lane entry m + 1 in slot
       n, re = hr x dr + hi x di and im = hi x dr - hr x di
   * - Accumulate
     - acc(j) = acc(j) + (re >>> 8) and likewise for im, each component
       shifted on its own. acc is 34-bit signed per component. The first
       slot of a block loads the shifted product instead of adding it.
   * - Readout
     - rw(j) = sat16(acc(j) >>> 14) per component, which is the sum of
       x conj(d) over the block divided by 128, in Q1.15

During the same 512 slots (t = 0 to 511, slot n = n0 + t) ``spec``
writes ``d_lag`` into the output pair at local index t and zero-fills the
received pair. After the block it writes rw(j) into the received pair at
local index j, for j = 0 to 13N - 1.

Transforms, radix-2 decimation in frequency, in place, natural order in and
bit-reversed order out:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Step
     - Rule
   * - Butterfly
     - t = a - b (17 bits). A scaled stage gives a' = sat16((a + b) >>> 1)
       and b' = sat16((t x W) >>> 16). An unscaled stage gives
       a' = sat16(a + b) and b' = sat16((t x W) >>> 15).
   * - Stages
     - Stage s (0 to 8) has span 256 >> s. It pairs i with i + span, for
       every i whose bit (8 - s) is 0, with twiddle index
       (i mod span) x 2^s.
   * - Twiddles
     - W(k) = (round(32767 cos(2 pi k/512)), -round(32767 sin(2 pi k/512)))
       forward, rounded to nearest, and the conjugate for the inverse. They
       come from a quarter-wave table of 129 entries in logic.
   * - Forward
     - The received pair gives R = FFT(rw, zero-padded) with every stage
       unscaled. The output pair gives the output spectrum Ds = FFT(d) with
       every stage scaled by one half. Bin k lies at local index
       bitrev9(k) of its pair.
   * - Inverse
     - H(k) for k below 256 lies at received local index k, and H(k) for k
       of 256 and more at output local index k - 256. The first stage is
       the cross-pair stage, then the two 256-point halves run interleaved.
       Every stage is scaled by one half, so h = IDFT(H). Position
       p = bitrev9(n) holds h(n), at received local p for p below 256 and
       at output local p - 256 otherwise.

A pair of 256x32 banks (E and O) holds a 512-word block by its 9-bit local
index. The bank is the XOR of the index bits (0 for E, 1 for O) and the bank
address is the index bits 8 to 1. So the two operands of every butterfly lie
in different banks. The engine reads one pair in a cycle while it writes the
other, with an odd pipeline depth, and alternates between two independent
transforms. The cross-pair first stage of the inverse orders its butterflies
so that the bank parity alternates every cycle, so no single-port bank is
read and written in one cycle.

Averaging, two cycles a bin, all 512 bins, with the shift s = s(b) of the
block (section Estimation):

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Step
     - Rule
   * - Inputs
     - Pxd = R <<< 16 per component (32 bits). Pdd = Dr x Dr + Di x Di
       (32-bit unsigned), from Ds.
   * - Cross-spectrum
     - Sxd = Sxd + ((Pxd - Sxd) >>> s) per component, with a 33-bit
       difference. With s = 0 this loads Pxd.
   * - Auto-spectrum
     - Sdd = Sdd + ((Pdd - Sdd) >>> s), with a signed 34-bit difference and
       an unsigned 32-bit result
   * - Storage
     - ``XSPEC`` word k = {Sxd I in [63:32], Sxd Q in [31:0]}, ``ASPEC``
       word k = Sdd
   * - Level
     - total is the 41-bit sum of the new Sdd over all 512 bins. The level
       is L = total >>> (9 + F), the all-bin mean shifted right by
       F = ``FLOOR`` (0 to 15).
   * - Block power
     - power is the 41-bit sum of Pdd over all 512 bins. power_prev holds
       the power of the last block whose averaging pass ran, and gain_prev
       the gain in use at the end of that pass. Both are 0 after every
       memory clear and take power and the gain at the end of every pass,
       warm-up blocks included.

``AVG_SHIFT`` and ``FLOOR`` are taken as the averaging phase starts and hold
for the averaging and the divide of that block.

Divide and check, two cycles a bin:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Step
     - Rule
   * - Smoothing
     - W(k) is the 37-bit sum of Sdd(j) over j = k - 16 to k + 15, modulo
       512, and M(k) = W(k) >>> 5 (32 bits)
   * - Divide
     - H = sat16(trunc((Sxd <<< 3) / Dv(k))) per component, with
       Dv(k) = max(M(k), L, 1), truncated toward zero by a sign-magnitude
       restoring division. A quotient of magnitude 32768 or more gives
       32767 or -32768. Bin k counts if M(k) > L, and count is the number
       of bins that count.
   * - Change
     - dH = H - PREV(k) per component (17 bits), m2 = dHi^2 + dHq^2
       (35 bits), v = m2 x G^2, and vmax is the largest v of the block
   * - Decision
     - The check fails if vmax > MARGIN^2 <<< 10, or if power_prev > 0,
       gain_prev equals G and power > power_prev <<< 2 (43 bits, with
       power_prev and gain_prev as they were before this block's pass),
       and mutes if vmax > MUTE_TH^2 <<< 10
   * - Record
     - PREV(k) = H(k). H(k) also goes into the capture banks for the
       inverse transform.

G in the check is the gain in use when the divide phase starts. The gain
steps once, when the check ends. A mute sets the mute state and
G = ``GAIN_MIN``. Otherwise a failing check sets G = G - ``GAIN_BACKOFF``,
or mutes with G = ``GAIN_MIN`` where that would fall below ``GAIN_MIN``. A
passing check sets G = min(G + ``GAIN_STEP``, ``GAIN_TARGET``), computed
without overflow. A warm-up block's check, a check whose count is 0, and a
check that ends while a memory test or a ``DELAY`` write waits to run the
clear change neither the gain nor the mute state. A normal block with a count
above 0 loads its taps after its check, passing or not, unless a memory test
request or a ``DELAY`` write drops the block. A block with a count of 0 ends
after its divide phase, like a warm-up block.

The change check sees the estimate through the averages, which weigh a block
by 2^-s. A step of the coupling that makes the loop unstable therefore moves
vmax only a little at a long averaging memory, and at an ``AVG_SHIFT`` of 7
it was not caught for many blocks. An unstable loop raises the output power,
so a block whose own output power exceeds four times the previous block's
(6 dB) fails the check as well. The powers are compared only between two
blocks captured at the same gain, since a gain step of ``GAIN_STEP`` 16 from
16 raises the power by four times without any instability. The check is
therefore idle during a gain ramp and active at a steady gain. An input
that steps up by 6 dB or more fails one check in the same way and costs one
back-off.

Load, for a normal block whose count is above 0:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Step
     - Rule
   * - Taps
     - T(k) = h(k) per component, for k = 0 to 13N - 1
   * - Load
     - Lane i gets taps 13i to 13i + 12 in its shadow page, at tap address
       {000, page, k[3:0]}. The page swap follows at the next slot start,
       and ``taps_valid`` is set there.
   * - Peak
     - ``TAP_PEAK`` takes the index of the largest abs(TI) + abs(TQ), the
       lowest index on a tie, and bits 14 to 7 of that sum, saturated to 8
       bits

With these scalings the estimate needs no further gain. The correlation sum
is 4 times the per-sample cross-correlation, and the scaled forward transform
divides the output spectrum by 512, so for a flat output spectrum the
quotient (Sxd <<< 3) / Dv(k) equals the coupling in Q1.15.


Sequencer
---------

``seq`` runs the memory clear after ``rst_n``, after a core reset, after
every memory test and after every ``DELAY`` write, then one estimation block after another while
``CTRL.track_en`` is 1 and the transmitter is not muted. The cycle counts
below were measured in simulations of the units at N_LANES = 2, with the ADC
at 9.14 Msps.

.. list-table::
   :header-rows: 1
   :widths: 8 18 52 22

   * - Code
     - Phase
     - Work
     - Core cycles
   * - 1
     - Clear
     - zero ``XSPEC``, ``ASPEC``, ``PREV`` and both pages of every tap bank,
       all in parallel. The block count since the clear restarts at 0.
     - 518, of which 512 clear
   * - 2
     - Capture
     - 512 slots of correlation and output capture, then the correlator
       readout
     - about 6,820
   * - 3
     - Forward transform
     - R and Ds, interleaved, 9 stages of 256 butterflies each
     - 4,647
   * - 4
     - Average
     - ``XSPEC`` and ``ASPEC``, two cycles a bin, with the sums for the
       level, the block power and the first smoothed bin
     - 1,033
   * - 5
     - Divide and check
     - smoothed divisor, H, check against ``PREV``, two cycles a bin
     - about 1,070 to the end of the check (1,068 at the reset values)
   * - 6
     - Inverse transform
     - IDFT of H in split form
     - 2,345
   * - 7
     - Load
     - shadow pages, then the swap at the next slot start
     - 34, then at most 13 to the slot start

A normal block lasts about 15,900 core cycles (133 us, about 1,210 sample
periods). A warm-up block, and a block in which no bin lies above the level,
ends after its divide phase, in about 13,500 core cycles (113 us). A capture
starts at the first slot after its phase begins. After a load, the capture's
first slot is the swap's slot or the next one (either).

A block whose averaging phase has ended runs its divide, inverse transform
and load even if the transmitter is muted meanwhile, so ``PREV``, the
averages and the loaded taps always describe the same estimate. A mute that
finds the block in its capture, forward transform or averaging phase lets
that phase end and then drops the block. A block dropped in its capture or
forward transform writes no averages, and one dropped in its averaging
phase has written its averages and its block power but takes no divide,
check or load. No block starts while muted. A memory test request or a
``DELAY`` write mutes at once and drops the block in progress when its
current phase ends, whatever the phase. The testbench
rules for these cases are in the guide to ports and registers, sections Mute
and standby and Requests that meet.

``seq`` also measures ``UPDATE_CYCLES`` and ``SLOT_MIN``, and drives every
root clock-gate enable from a flop, computed one cycle early from its next
state.


Reset settings
--------------

The estimator's registers reset to values that let the chip converge from a
reset and an unmute, without any other write, on a white source of -12 dBFS
with one coupling path. ``AVG_SHIFT`` resets to 4, because the gain ramp
needs at least that memory at the margin 0x2000. ``FLOOR`` resets to 0, so no bin
is divided by less than the all-bin mean. The bins of a source's occupied
band lie above the mean and are divided by their own smoothed auto-spectrum,
and the guard bins of a band-limited source stay bounded. The gain starts at
8 (one quarter) and climbs by 4 per passing check to 32 (unity), and a
failing check backs off by 8. Every reset value is listed in the guide to
ports and registers, section Registers.

``MARGIN`` and ``MUTE_TH`` are set from the closed-loop runs below. Only the
reset of ``MARGIN`` depends on the lane count.

.. list-table:: Reset values that the closed-loop runs set
   :header-rows: 1
   :widths: 22 20 20 38

   * - Register
     - N_LANES = 2
     - N_LANES = 3
     - Meaning
   * - ``AVG_SHIFT``
     - 4
     - 4
     - averaging memory of 16 blocks
   * - ``MARGIN``
     - 0x2000
     - 0x3000
     - loop gain 0.25 at two lanes, 0.375 at three
   * - ``MUTE_TH``
     - 0x6000
     - 0x6000
     - loop gain 0.75

At two lanes, in the 108 runs at -12 dBFS with one or three paths, the check
statistic reached 0.10 at the gains 8 and 12, where a failing check mutes,
0.30 in the ramp and 0.24 at the gain 32, against the margin of 0.25. Each
bin of the change that the monitor checks sums the estimation noise of every
lag, so 39 lags raise it by about the square root of 39/26. At three lanes
with ``MARGIN`` 0x2000 the same runs reached up to 0.36 at the gain 32, and
22 of the 108 backed off at the gain 32, besides the back-offs in the ramp.
With ``MARGIN`` 0x3000 none of them backed off at all, and the statistic
reached 0.14 at the gains 8 and 12, 0.37 in the ramp and 0.36 at the gain
32. That leaves the same share of the margin as at two lanes.

The generator of the section Closed-loop behaviour takes another reset value
with ``--set``, and it made the figures of the values that were not chosen
(``--lanes 3 --set margin=0x2000``, ``--set margin=0x2800``, and ``--set
margin=0x2000 --set avg_shift=5``). ``AVG_SHIFT`` 5 at three lanes, with
``MARGIN`` at 0x2000, was the other way to lower the change noise. It halves
the weight of each block, so a real step of the coupling shows a smaller
change as well (0.21 to 0.25 against 0.33 to 0.35 for the large step below),
and the same 108 runs still backed off at the gain 32 in 4 runs. It doubles
the warm-up to 31 blocks, so the first load comes 3.6 ms after the unmute
and the gain reaches 32 at block 36 (4.3 ms). After the path's sign was
turned, the cancellation did not come back to 10 dB within 35 blocks, and at
-30 dBFS 5 of 6 runs muted. ``MARGIN`` 0x2800 still backed off at the gain
32 in 2 of the 18 runs with three paths.

``MARGIN`` is only the threshold of the check, so the tap update and the
block timing do not depend on it. At three lanes the first load still comes
1.8 ms after the unmute and the gain reaches 32 at block 20 (2.5 ms), as at
two lanes.


Closed-loop behaviour
---------------------

The figures below come from the bit-accurate reference model, run in closed
loop with an air path that adds the coupling of the DAC output to the ADC
input. The model's closed-loop generator ``model/closed_loop_tables.py`` at
commit d88f3cd made every table and figure of this section that names no run
record, with ``--lanes 2`` and ``--lanes 3``, and you can run it again to
repeat them. Every register is at its reset value for the lane count unless
a row says otherwise (``FLOOR`` is 0, so the level is the all-bin mean, and
``MARGIN`` is 0x2000 at two lanes and 0x3000 at three). The chip is unmuted
and tracking from the first slot. The source is random QPSK on every bin of
one 16,384-sample period, repeated, at the given complex rms, with source
seeds 1, 2 and so on. The model leaves 520 slots after a warm-up capture and
700 after a normal one. A block is counted from the unmute, so blocks 0 to
14 are warm-up blocks and the first check and load come with block 15.
Cancellation is the power of the coupled signal at the input over the power
of the coupling that remains in the output, referred to the input, over the
512 samples after a load.

.. list-table:: At two lanes
   :header-rows: 1
   :widths: 40 10 20 30

   * - Case (runs)
     - Mutes
     - Gain 32 at block
     - Cancellation in blocks 40 to 44
   * - one path 0.25 + 0.125j at tap 9, -12 dBFS (18)
     - none
     - 20
     - 15.9 to 17.9 dB, worst single block 13.9 dB. With a Gaussian white
       source at -12 dBFS complex rms, 13.2 to 15.9 dB over seeds 1 to 16,
       with one back-off at the gain 32 (reference model, run record
       Gaussian source in the closed loop).
   * - same, seeds 19 to 54 (36)
     - none
     - 20
     - 15.2 to 18.5 dB, worst single block 12.7 dB
   * - three paths at taps 2, 9 and 24 (0.3 + 0.1j, -0.08 + 0.12j and
       0.05 - 0.04j), -12 dBFS (18)
     - none
     - 20 or 23
     - 17.7 to 19.6 dB, worst single block 15.4 dB
   * - same, seeds 19 to 54 (36)
     - none
     - 20
     - 17.2 to 20.3 dB, worst single block 14.5 dB
   * - one path 0.5 + 0.25j, -12 dBFS (6)
     - none
     - 20
     - 21.2 to 22.9 dB
   * - one path 0.25 + 0.125j, -6 dBFS (6)
     - none
     - 20
     - 15.4 to 17.1 dB
   * - one path, gaps after a normal capture of 560 or 760 slots (12)
     - none
     - 20
     - 14.2 to 16.6 dB
   * - one path, ``GAIN_MIN`` 16 and ``GAIN_STEP`` 16, -12 dBFS (6)
     - none
     - 15
     - 16.3 to 18.5 dB, worst single block 14.8 dB

.. list-table:: At three lanes
   :header-rows: 1
   :widths: 40 10 20 30

   * - Case (runs)
     - Mutes
     - Gain 32 at block
     - Cancellation in blocks 40 to 44
   * - one path 0.25 + 0.125j at tap 9, -12 dBFS (18)
     - none
     - 20
     - 14.4 to 16.1 dB, worst single block 12.7 dB. With a Gaussian white
       source at -12 dBFS complex rms, 12.0 to 13.6 dB over seeds 1 to 16
       (reference model, run record Gaussian source in the closed loop).
   * - same, seeds 19 to 54 (36)
     - none
     - 20
     - 14.0 to 16.8 dB, worst single block 12.1 dB
   * - three paths at taps 2, 9 and 24, -12 dBFS (18)
     - none
     - 20
     - 16.3 to 18.1 dB, worst single block 14.6 dB
   * - same, seeds 19 to 54 (36)
     - none
     - 20
     - 16.1 to 18.7 dB, worst single block 14.0 dB
   * - one path 0.5 + 0.25j, -12 dBFS (6)
     - none
     - 20
     - 19.5 to 21.0 dB
   * - one path 0.25 + 0.125j, -6 dBFS (6)
     - none
     - 20
     - 14.2 to 15.6 dB
   * - one path, gaps after a normal capture of 560 or 760 slots (12)
     - none
     - 20
     - 12.4 to 15.0 dB
   * - one path, ``GAIN_MIN`` 16 and ``GAIN_STEP`` 16, -12 dBFS (6)
     - none
     - 15
     - 15.1 to 17.0 dB, worst single block 13.4 dB

The first load comes 1.8 ms after the unmute. The gain then rises by
``GAIN_STEP`` with every check and reaches 32 at block 20 (2.5 ms after the
unmute). At two lanes that holds in 107 of the 108 runs with one or three
paths. In the other run the change check failed once at the gain 28, and
the gain reached 32 at block 23 (2.9 ms). The check statistic stays at 0.02
to 0.10 of unity at the gains 8 and 12 and reaches at most 0.25 during the
ramp, or 0.30 in the run that backed off. In steady state at the gain 32 it
stays between 0.02 and 0.24 against the margin of 0.25, in every run with
one, three or the strong path. Runs of 90 blocks (6) give 16.7 to 18.7 dB in
blocks 85 to 89.

At three lanes the gain reaches 32 at block 20 in all 108 runs with one or
three paths. The statistic stays at 0.03 to 0.14 at the gains 8 and 12,
reaches at most 0.37 during the ramp and stays between 0.03 and 0.36 at the
gain 32, against the margin of 0.375. The cancellation lies 1 to 2 dB under
that of two lanes, because 39 taps raise the estimate's noise floor by
1.8 dB (section Budgets). Runs of 90 blocks give 15.6 to 17.7 dB. With
``MARGIN`` at the two-lane value 0x2000 the same runs back off, as the
section Reset settings gives.

The output power check compares the power of the block's own output with
four times the power of the block before, and only when the two blocks ran
at the same gain. Warm-up blocks pass their power and gain on, so the first
block that decides already has a previous block at ``GAIN_MIN`` to compare
with. During the gain ramp every block after that runs at a new gain, so the
check does not apply until the gain stops changing. A step of the ramp from
G to G + 4 raises the output power by about (G + 4)^2 / G^2, which is 2.25
for the step from 8 to 12, and the loop adds a little to that. In the 208
runs at each lane count with a white source and the ramp at the reset values
(every white-source row of both tables that writes no register before the
unmute), the largest ratio across a gain step was 1.97 to 2.63 at -6 to -27
dBFS and 2.31 to 7.32 at -30 dBFS. With ``GAIN_STEP`` 16 the first check
doubles the gain from 16 to 32, and the next block's power is 3.7 to 4.3
times the block before (above four in 4 of 6 runs at two lanes and in 5 of 6
at three). The power check does not apply to these blocks, and before a
change of path or level it never fails in these runs. Between blocks at the
same gain the ratio stays at 1.29 or less, and at 1.72 or less in the first
block after the turned or added path below. With ``AVG_SHIFT`` 2, 3, 5, 6 or
7 the ramp never fails the power check either. Besides the level steps and
the large coupling step described below, the power check fails only where
the loop is already unstable, with the band-limited source at ``FLOOR`` 2 or
4 and the gain fixed at 32. With ``MARGIN`` and ``MUTE_TH`` at 0xFFFF it
fails there in 13 of 87 deciding blocks at two lanes and in 10 of 137 at
three lanes.

The change check sees a change of the coupling only through the average,
with a weight of 2^-s(b) per block. At the reset values, turning the sign of
the path after block 44 (6 runs) gave a check statistic of 0.11 to 0.17 at
two lanes and 0.13 to 0.19 at three, and no failure of either check. The
cancellation fell to -5 dB and came back to 10 dB in the 28th to 31st block
after the change at both lane counts. Adding a path of 0.5 at tap 20 (6
runs) gave 0.11 to 0.18 at two lanes and 0.17 to 0.25 at three, no failure,
and 10 dB against the new coupling in the 14th or 15th block at two lanes
and in the 15th to 17th at three.

A path of 0.75 + 0.75j added at tap 4 makes the loop unstable at the gain
32. The runs move the path to tap 12 after block 34 and add the strong path
50 blocks later (3 runs). At two lanes and ``AVG_SHIFT`` 4 the first check
after the step failed in 3 of 3 runs on both tests (change statistic 0.33 to
0.35, block power 11.0 to 13.8 times the previous block's). The gain fell to
24 and was back at 32 two blocks later. In two runs the cancellation then
recovered to 7.5 and 8.7 dB (the lowest of the last three loads). In the
third the loop settled at the ADC's full scale (63% of the input samples
clipped in the last ten blocks) at 2.1 dB, and no check failed again. At
three lanes the change statistic of 0.33 to 0.35 stays under the margin of
0.375, and the power check alone fails the first check after the step in 3
of 3 runs (11.1 to 13.4 times), with the same gains after it. Two runs then
recover to 5.4 and 8.2 dB, and the third settles at full scale (85% clipped)
at 2.2 dB. With ``AVG_SHIFT`` raised to 7 together with the move, the first
check after the step gives a change statistic of 0.12 to 0.14 at both lane
counts, but its output power check fails in 3 of 3 runs (11.4 to 13.7 times
the previous block's power at two lanes, 11.0 to 13.1 at three). The gain
falls to 24 and is back at 32 two blocks later. The power check does not
apply to the next three blocks, which run at the new gains 24, 28 and 32,
and in the last two of them the output power grows by 1.6 to 4.6 times per
block at two lanes (1.9 to 3.6 at three) until the input nears full scale.
From then on the gain stays at 32, the power changes by at most 1.3 times
per block, and neither check fails for the rest of the 30 blocks. The ADC
clips 73 to 76% of its samples at two lanes and 81 to 86% at three, and the
cancellation stays at 2.1 to 2.4 dB.

The input level, its changes and the averaging memory set the range in
which the chip converges from reset. The level follows the mean of the
output's own auto-spectrum, so every input level below gives the same
divisors relative to the signal.

.. list-table:: At two lanes
   :header-rows: 1
   :widths: 40 60

   * - Condition (runs)
     - Result in the reference model
   * - white source, -6 to -21 dBFS rms (30, six each at -6, -9, -15, -18
       and -21, besides the 18 at -12 above)
     - converges at the reset values to 15.4 to 17.9 dB. The change check
       backs the ramp off once in 1 run at -21 dBFS. The output power check
       never fails.
   * - white source, -24 dBFS rms (6)
     - converges to 15.0 to 16.5 dB, with one back-off by the change check in
       5 runs (one of them at the gain 32)
   * - white source, -27 dBFS rms (6)
     - converges to 13.3 to 13.7 dB, with one or two back-offs by the change
       check in every run (check statistic up to 0.73 during the ramp)
   * - white source, -30 dBFS rms (6)
     - mutes in 2 runs, where the change statistic exceeds ``MUTE_TH`` at the
       gain 20. The others back off twice by the change check and reach 9.9
       to 10.6 dB.
   * - ``AVG_SHIFT`` 2, gain ramp from 8 (6)
     - mutes in 4 runs at the gain 12, since the check statistic at the
       gains 8 and 12 reaches up to 0.39 and a back-off from 12 falls below
       ``GAIN_MIN``. The others
       back off 4 and 6 times and reach 10.3 to 10.9 dB in blocks 28 to 32.
       The output power check never fails.
   * - ``AVG_SHIFT`` 3, gain ramp from 8 (6)
     - never mutes, backs off once in 1 run (change check), reaches the gain
       32 at block 12 or 15 and 14.1 to 15.1 dB in blocks 32 to 36. The
       output power check never fails.
   * - ``AVG_SHIFT`` 5, 6 or 7, gain ramp from 8 (2 each)
     - never mutes and no check fails. The gain reaches 32 with the sixth
       check, and the block power rises by at most 2.42 times per block
       during the ramp, where the power check does not apply.
   * - source level raised within one block at the gain 32, after block 44
       (2 each at +3, +6, +7, +10 and +20 dB)
     - +3 and +6 dB pass (3.74 to 3.80 times the previous block's power at
       +6 dB). From +7 dB on the output power check fails in the first block
       (4.64 to 4.69 times at +7 dB, 8.0 to 8.2 at +10 dB and 18.1 to 18.2 at
       +20 dB) and backs off once, at +20 dB with the change check. The gain
       is back at 32 two blocks later, without a mute. A step of +6 dB
       raises the source power by 3.98 times, so it lies at the check's limit.
   * - source band-limited to 80% of the channel, gain ramp from 8, -12
       and -20 dBFS (3 each)
     - at the reset value 0 of ``FLOOR`` never mutes and no check fails. The
       gain reaches 32 at block 20 and the cancellation 8.1 to 8.5 dB.
   * - same source, gain ramp from 8, ``FLOOR`` raised (3 each at 1 and 2
       at -12 dBFS, 6 at 4 at -12 and -20 dBFS)
     - mutes in 2 of 3 runs at ``FLOOR`` 1 and in every run at 2 and 4
   * - same source, gain fixed at 32, ``MARGIN`` and ``MUTE_TH`` at their
       reset values (6 each at ``FLOOR`` 0, 1, 2 and 4)
     - 9.1 to 10.1 dB at ``FLOOR`` 0, 6.2 to 7.5 dB at 1, 4.2 to 5.4 dB at
       2 (single loads down to 3.9 dB), and a mute in every run at 4
   * - same source, gain fixed at 32, ``AVG_SHIFT`` 2, ``MARGIN`` and
       ``MUTE_TH`` at 0xFFFF, ``GAIN_BACKOFF`` 0 (12 each at ``FLOOR`` 0,
       1 and 4)
     - at ``FLOOR`` 0, 124 to 151 bins divide by the level, the guard stays
       18.7 dB or more under the band and single loads from the fifth give
       5.4 to 9.6 dB. At ``FLOOR`` 1 the guard stays 18.8 dB under the band
       and single loads give 2.6 to 7.3 dB. At ``FLOOR`` 4 the loop
       oscillates in the guard bins, the guard rises up to 19.8 dB above the
       band, and every run mutes (change statistic up to 2.47).
   * - white source with a carrier holding 10% of the output power (3)
     - never mutes, backs off once by the change check, 1.1 to 1.7 dB
   * - white source with a carrier holding 25% of the output power (3)
     - never mutes, backs off 3 or 4 times by the change check, -3.3 to
       -3.1 dB

.. list-table:: At three lanes
   :header-rows: 1
   :widths: 40 60

   * - Condition (runs)
     - Result in the reference model
   * - white source, -6 to -21 dBFS rms (30, as at two lanes)
     - converges at the reset values to 14.2 to 16.2 dB. No check fails.
   * - white source, -24 dBFS rms (6)
     - converges to 13.5 to 15.3 dB, with one back-off by the change check in
       1 run
   * - white source, -27 dBFS rms (6)
     - converges to 11.6 to 13.3 dB, with one or two back-offs by the change
       check in every run (check statistic up to 0.64 during the ramp)
   * - white source, -30 dBFS rms (6)
     - mutes in 1 run, where the change statistic exceeds ``MUTE_TH`` at the
       gain 20. The others back off once or twice by the change check and
       reach 9.3 to 10.1 dB.
   * - ``AVG_SHIFT`` 2, gain ramp from 8 (6)
     - mutes in 2 runs at the gain 12 (check statistic up to 0.62 at the
       gains 8 and 12). The
       others back off 2 to 4 times and reach 8.8 to 9.4 dB. The output
       power check never fails.
   * - ``AVG_SHIFT`` 3, gain ramp from 8 (6)
     - never mutes and no check fails. The gain reaches 32 at block 12, and
       the cancellation 12.6 to 13.5 dB.
   * - ``AVG_SHIFT`` 5, 6 or 7, gain ramp from 8 (2 each)
     - as at two lanes. No check fails, and the block power rises by at most
       2.42 times per block during the ramp.
   * - source level raised within one block at the gain 32, after block 44
       (2 each at +3, +6, +7, +10 and +20 dB)
     - the same power ratios as at two lanes. +3 and +6 dB pass, and from
       +7 dB on the output power check alone fails the first block and backs
       off once. The gain is back at 32 two blocks later, without a mute.
   * - source band-limited to 80% of the channel, gain ramp from 8, -12
       and -20 dBFS (3 each)
     - never mutes and no check fails. The gain reaches 32 at block 20 and
       the cancellation 7.8 to 8.4 dB.
   * - same source, gain ramp from 8, ``FLOOR`` raised (as at two lanes)
     - mutes in every run at ``FLOOR`` 1 and 4 and in 2 of 3 at 2
   * - same source, gain fixed at 32, ``MARGIN`` and ``MUTE_TH`` at their
       reset values (6 each at ``FLOOR`` 0, 1, 2 and 4)
     - 8.8 to 9.9 dB at ``FLOOR`` 0, 6.0 to 7.3 dB at 1, 4.3 to 5.4 dB at 2
       with a mute in 2 runs, and a mute in 5 of 6 runs at 4
   * - same source, gain fixed at 32, ``AVG_SHIFT`` 2, ``MARGIN`` and
       ``MUTE_TH`` at 0xFFFF, ``GAIN_BACKOFF`` 0 (12 each at ``FLOOR`` 0,
       1 and 4)
     - at ``FLOOR`` 0, 124 to 151 bins divide by the level, the guard stays
       18.8 dB or more under the band and single loads from the fifth give
       4.8 to 8.6 dB. At ``FLOOR`` 1 they give 2.0 to 6.7 dB. At ``FLOOR`` 4
       the guard rises up to 18.8 dB above the band and 11 of 12 runs mute
       (change statistic up to 2.83).
   * - white source with a carrier holding 10% of the output power (3)
     - never mutes, backs off once or twice by the change check (once at the
       gain 32), 0.8 to 1.7 dB
   * - white source with a carrier holding 25% of the output power (3)
     - mutes in 1 run at the gain 24. The others back off twice by the
       change check and reach -3.3 to -3.1 dB.

A band-limited source correlates with itself at the lanes' lags D to D + 13
N_LANES - 1, and that window spreads the correlation about 20 bins (13 at
three lanes) past each band edge, weighed by 1/g (4 at ``GAIN_MIN``). Every
bin divides by its smoothed auto-spectrum held at the level or above. With
``FLOOR`` at 0 the level is the all-bin mean, so a guard bin next to the
band edge divides by at least the mean, its estimate stays small, and its
divisor changes smoothly between blocks. A higher ``FLOOR`` lowers the level
to a fraction of the mean, so the guard bins just above the level get a
large estimate and the loop oscillates in the guard. At a carrier the output
is predictable from its own past, so the lanes' window does not break the
identity x = d/g + e there, and the estimate at the carrier bins is off by
about 1/g whatever taps are loaded. The divisor does not change this.

A cancellation figure must name its source, since a band-limited source
biases the estimate through its own correlation. Short testbench runs either
raise ``MARGIN`` or fix the gain (``GAIN_MIN`` = ``GAIN_TARGET``), since the
ramp needs ``AVG_SHIFT`` of 4 or more and so at least 16 blocks.

The chips truncate the correlator readout, rw(j) = sat16(acc(j) >>> 14), and
every figure above is for that rule. Rounding half up,
rw(j) = sat16((acc(j) + 2^13) >>> 14), was tried in the reference model as an
ECO for both levels (run record Readout rounding in the closed loop). On 30
further seeds at -30 dBFS it takes the mutes from 11 to 1 at two lanes and from
16 to 0 at three, at -27 dBFS from 3 and 5 to 0, and it raises the
cancellation at -30 dBFS by 1.6 to 2.2 dB. It does not remove the mutes: one is
left at two lanes (at the gain 24, with a statistic of 0.79 against
``MUTE_TH`` 0.75), and on 100 more seeds 2 of 28 are left at two lanes and 4 of
56 at three. At -30 dBFS the statistic settled at the gain 32 also rises, from
0.16 to 0.22 against 0.25 at two lanes and from 0.18 to 0.33 against 0.375 at
three. The ECO was to be made only if rounding removed the mutes and made no
row worse, so neither chip has it.


Budgets
-------

Latency from ADC pin to DAC pin, in sample periods (Ts = 109.4 ns):

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Ts
   * - ADC pins to ADC FIFO write (I at the rising edge, Q at the falling
       edge)
     - 1
   * - ADC FIFO write to DAC FIFO read, fixed offset
     - 4
   * - DAC FIFO read to DAC pins (I, then Q half a period later)
     - 1
   * - Total, against the specification's limit of 7
     - 6

The read at W + 4 Ts is qualified by the pointer that the synchronizer
sampled at W + 2 Ts, so the core must write entry n within 2 Ts (26 core
cycles) of the ADC write W. Its path takes at most 3 cycles through the
Gray-pointer synchronizer to the slot start, and 9 more through the slot's
cycles 0 to 8 to the write. That is 12 cycles in steady state, where the slot
timer waits for the pair, and 24 when a slot has just begun, so the offset
holds. From the second slot after a stall the core takes the newest pair,
so the newest pair waits at most one period and the synchronizer for its
slot and is written within 25 of the 26 cycles.

Tap update, from the last averaging write to new taps in use:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Core cycles
   * - End of the averaging pass
     - 2
   * - Divide and check
     - 1,068
   * - Inverse transform
     - 2,345
   * - Load
     - 34
   * - Wait for the slot start
     - 13 at most
   * - Total, against the specification's limit of 5,400
     - about 3,460 (``UPDATE_CYCLES`` 3,458 in ``workload``)

``UPDATE_CYCLES`` counts from the end of the averaging pass, two cycles
after its last write, so the specification's figure is two cycles more than
the register shows.

Cancellation depth is bounded by the wanted signal, which is noise to the
estimator. With a white wanted signal of power Ps at the input and an output
of power g^2 Ps, each tap estimate carries an error of power 1/(g^2 Neff),
where Neff = 512 x (2^(A+1) - 1) is the number of samples that the averaging
holds in steady state (A is ``AVG_SHIFT``). Over 13 x N_LANES taps the
residual coupling therefore lies about

.. math::

   10 \log_{10} \left( g^2 P_c N_{eff} / (13 N_{LANES}) \right) \; \mathrm{dB}

below the coupled power, where Pc is the energy of the coupling path (the
sum of abs(c)^2 over its taps). For one path of 0.25 + 0.125j (Pc = 0.078),
g = 1, A = 4 and N_LANES = 2 that is 16.8 dB, close to the 15.2 to 18.5 dB
that the reference model reaches (section Closed-loop behaviour). At N_LANES
= 3 it is 15.0 dB, against 14.0 to 16.8 dB in the model. Each step of A adds
up to 3 dB at the cost of slower tracking. This is the limit of an ideal
estimator, so a run's cancellation figure is the one that the reference
model reaches on the same case, and the RTL must reach it too.

The testbench prints these measured figures, which the sign-off limits hold
as goals.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Figure
     - Meaning
     - Limit
   * - ``cycles_per_sample``
     - core cycles per cancelled sample over back-to-back slots, while the
       ADC FIFO is never empty (``SLOT_MIN`` after a stall)
     - 13 at most
   * - ``latency_samples``
     - ADC pin to DAC pin in sample periods, measured with an impulse
     - 7 at most
   * - ``tap_update_cycles``
     - ``UPDATE_CYCLES`` of a normal block
     - 5,400 at most


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 34 14 26

   * - Instances
     - Macro
     - Words x bits
     - Content
   * - ``CAP_RX_E``, ``CAP_RX_O``, ``CAP_TX_E``, ``CAP_TX_O``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 256 x 32
     - received and output blocks, transform working store
   * - ``XSPEC``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 512 x 64
     - averaged cross-spectrum, 32-bit I and Q
   * - ``ASPEC``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 512 x 32
     - averaged output auto-spectrum
   * - ``PREV``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 512 x 32
     - previous estimate, 16-bit I and Q
   * - ``TAP0``, ``TAP1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 256 x 32
     - taps, two pages. Port A reads, port B writes.

A read request in cycle c gives its data in cycle c + 2, from a register
placed at the macro's pin edge with no logic between. At the slow corner the
macros give read data 5.1 ns (256 words) to 6.5 ns (512 words) after the
clock, which leaves no room for logic in that cycle. Each macro clock is
taken from the tree ahead of its capture registers. Address and data setup
at the macro are negative, but the enables need 0.3 to 1.0 ns, which the
early macro clock takes out of their paths. The wrappers tie the ``*_DLY``
pins to 1 and hold the macro's own BIST port. Every single-port wrapper
asserts that it is never read and written in one cycle.

The memory BIST runs March C- at 120 MHz through the macros' own BIST ports.
``mbist`` broadcasts a registered address, operation and data background,
and each wrapper expands the background and compares its own read data, so
no wide bus runs to the controller. The memories are tested in three groups
(capture, spectral, taps), which keeps BIST power below the functional peak.
March C- takes ten operations per word, so a test lasts about 10,260 core
cycles (86 us).


Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 26 36

   * - Clock
     - Source
     - Frequency
     - Domain
   * - ``clk_core``
     - pad ``clk``
     - 120 MHz, 8.333 ns
     - processing, core sides of the FIFOs, sequencer, BIST
   * - ``clk_sample``
     - pad ``adc_clk`` through a test mux
     - 9.14 MHz, 109.409 ns
     - ADC capture, converter sides of the FIFOs, DAC drive, ``mute``,
       ``irq``
   * - ``clk_dac``
     - generated on pad ``dac_clk``
     - 9.14 MHz
     - forwarded copy of ``clk_sample``
   * - ``clk_spi``
     - pad ``spi_sclk`` through a test mux
     - 10 MHz, 100 ns, gapped
     - SPI shifter and register file

The three sources are mutually asynchronous, and every crossing has one of
the schemes below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Crossing
     - Scheme
   * - ADC FIFO, sample to core
     - Gray write pointer through a two-stage synchronizer, data words read
       only behind it
   * - DAC FIFO, core to sample
     - Gray core write pointer through a two-stage synchronizer, which
       enables the DAC output register (qualified read at a fixed offset)
   * - Register write, SPI to core
     - a queue of 16 writes. The SPI side stores address and data in the
       entry and steps a Gray write pointer, which reaches the core through
       two-stage synchronizers. The core applies one entry a cycle, in order,
       and returns its Gray read pointer, which the SPI side uses to find the
       queue full.
   * - Snapshot, core to SPI
     - a request toggle at the last address bit. The core captures the
       addressed register in one cycle, holds it and returns an acknowledge
       toggle, which the SPI side synchronizes before it loads the value at
       the launch of the first data bit, eight SPI periods after the
       request. The SPI side takes the snapshot only when the acknowledge has
       changed since its own request and matches it, so a read with ``clk``
       stopped returns 0x0000.
   * - Single-bit status
     - two-stage synchronizers (mute and interrupt into the sample domain,
       underrun into the core, the underrun clear toggle into the sample
       domain)
   * - Resets
     - released through a two-stage synchronizer in each domain, and
       asserted as section Resets gives

The mute crosses as its inverse, the unmuted state, so that every register
on its way that is in reset means muted. In the scan shift mode every domain
runs on ``clk`` through the test muxes, and the test modes get crossing
entries of their own.


Resets
------

``rst_n`` is asserted asynchronously in every domain and released through a
synchronizer per domain. Two bits of ``CTRL`` reset part of the chip.
``core_reset`` feeds the asynchronous assert of the core's synchronizer and
of the FIFOs' converter side, and ``conv_reset`` that of the sample domain's
output stages, so each reset asserts at once every register that its domain
holds in reset. ``conv_reset`` reaches the core and the FIFOs through the
core, between slots, as described below.

.. list-table::
   :header-rows: 1
   :widths: 22 14 26 38

   * - Reset
     - Clock
     - Sources
     - Resets
   * - ``rst_cfg_n``
     - core
     - ``rst_n``
     - the core's copies of the configuration, the core side of the write
       queue, the snapshot receiver, ``IRQ_STATUS`` and the ``conv_reset``
       synchronizer
   * - ``rst_core_n``
     - core
     - ``rst_n``, ``core_reset``
     - core datapath (high-pass, bulk delay, level detect), the slot timer,
       the core sides of both FIFOs, ``seq``, ``xform``, ``spec``, ``lgm``
       (mute and gain), lanes, ``mbist``
   * - ``rst_sample_n``
     - sample
     - ``rst_n``, ``conv_reset``
     - the underrun clear receiver and the ``irq`` synchronizer, and with
       ``rst_fifo_sample_n`` the DAC output registers, the underrun flag and
       the ``mute`` synchronizer
   * - ``rst_fifo_sample_n``
     - sample
     - ``rst_n``, ``core_reset``, ``conv_quiet``
     - converter sides of both FIFOs, and with ``rst_sample_n`` the DAC
       output registers, the underrun flag and the ``mute`` synchronizer
   * - ``rst_spi_n``
     - SPI
     - ``rst_n``
     - SPI shifter and register file

So a reset of one domain alone resets both ends of each FIFO, mutes the
transmitter and makes the DAC output zero. ``core_reset`` leaves the
configuration, the write queue and the snapshot handshake alone, so a write
during it is applied and no handshake loses its parity.

``conv_reset`` leaves the core's state alone, and the core simply waits for
slots. It enters the core as a level through a two-stage synchronizer,
2 to 3 core cycles after edge 24 of its write, and from then on no slot
starts. The slot in progress completes, so its output enters the bulk delay
and the lanes' delay line in step, but it never leaves the DAC. Pairs that
wait in the ADC FIFO or arrive later are dropped, because the read pointer
follows the write pointer while no slot runs. Once the slot timer is idle,
the core raises ``conv_quiet``, which holds the converter sides of both
FIFOs in reset, and returns its own sides to entry 0. ``conv_quiet`` falls
one cycle after the synchronizer shows the release. The SPI logic leaves reset after two
``spi_sclk`` edges, hence the dummy byte before the first frame. What you see
at the pins during and after each reset is given in the guide to ports and
registers, section Resets.


Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Mode
     - Pins
     - Clocks
   * - func
     - ``test_mode`` = 0, ``scan_en`` = 0, SRAM BIST enables 0
     - the four clocks above
   * - shift
     - ``test_mode`` = 1, ``scan_en`` = 1
     - every domain on pad ``clk`` at 20 MHz through the test muxes
   * - bist
     - ``test_mode`` = 0, ``scan_en`` = 0, SRAM BIST enables 1 (set by
       ``mbist``)
     - as func

With ``test_mode`` at 1 every domain's reset comes straight from ``rst_n``,
bypassing its synchronizer, and ``core_reset`` and ``conv_reset`` are
blocked, so shifting never resets a chain. ``spi_cs_n`` then no longer
clears the SPI frame state. Scan uses four chains of equal length, within one
flop, from ``scan_in[3:0]`` to ``scan_out[3:0]``. Falling-edge flops lead
each chain, and no chain ends on the first stage of a synchronizer. The clock
gates are ``sg13g2_slgcp_1``, with their test enable on ``scan_en``.


Clock gating and standby
------------------------

Clock gating sits at the root of each unit's branch, with one gate per lane,
one each for ``xform``, ``spec``, ``lgm`` and ``mbist``, and one per SRAM
clock, 15 gates in all. Inside the converter interface, which stays clocked,
ten more gates pass one edge a slot: each stage of ``conv_adc``'s slot
pipeline (sample and lag word, base word, DC removal and level detect, step,
accumulator, estimate, residual, gain product, DAC word and bulk-delay
history) runs on a gate enabled in the cycle in which it loads, and
``conv_dac``'s FIFO entries on a gate enabled when its write pointer
advances.
This follows the clock gating of idle arithmetic units in the paper on the
low-power DSP block of a three-phase integrated power meter IC (section 4,
gate level techniques), where a latch-based gate stops the clock of each
unit while it is unused. Here the clock tree dominates the idle power, so the
gate must sit near the root of the branch to stop the tree as well as the
flops. A root gate's clock pin sees little insertion delay, which the enable
path loses, so every enable comes straight from a flop in ``seq``, computed
one cycle early from the sequencer's next state. Within a block, each unit
and memory is clocked only in the phases that use it.

Once muted, the lanes stay clocked for D + 13 x N_LANES + 2 slots (34 at the
reset value of D), so zeros fill the bulk delay and the delay line, and until
a block in progress has ended and a loaded page has been swapped in. Then
``seq`` stops the lanes, transform engine, estimator, monitor and every SRAM,
and standby begins. In standby only ``conv_adc``, ``conv_dac``, the level
detect, ``seq``'s state and the SPI block are clocked. An unmute restores
the enables one cycle ahead of the first slot after it. Standard-cell power
in standby must be at most 15% of the cell power of the peak workload;
``make idle-power`` measures the ratio on the routed netlist (see the README
for its latest figure).


Floorplan
---------

The core is square and sized for 53% utilization, counting standard cells
and SRAMs over the core area, at the first placement. The SRAM sizes come
from the kit's abstracts.

.. list-table::
   :header-rows: 1
   :widths: 36 22 14 28

   * - Macro
     - Size (um)
     - Count
     - Area (mm2)
   * - 1P 256x32
     - 416.64 x 118.78
     - 4
     - 0.198
   * - 1P 512x64
     - 784.48 x 191.34
     - 1
     - 0.150
   * - 1P 512x32
     - 416.64 x 191.34
     - 2
     - 0.159
   * - 2P 256x32
     - 702.83 x 136.97
     - 2
     - 0.193
   * - All SRAMs
     -
     - 9
     - 0.700

The floorplan step derives every size from the synthesized netlist. It sums
the standard-cell area, counting each flop at the size of its scan twin since
the flops are swapped before placement, adds the SRAM area, divides by 0.53
and takes the square root as the core side. The side is rounded up to whole
sites (0.48 um) across and whole rows (3.78 um) up. The kit's pad frame
places the pads' inner edge 320 um inside the die edge (a 140 um offset for
the seal ring and the bond pad, and the 180 um pad), and the core ring and
the pad-to-core channel take 50 um more, so the core sits 370 um in from the
die edge on every side, rounded to the same grid. With the first synthesis at
N_LANES = 2 (about 0.9 mm2 of cells) this gives a core of about 1.75 to
1.8 mm and a die of about 2.5 mm. These figures are estimates, and the sizes
that the floorplan step prints are the ones in force. Between the 180 um
corner cells each side then has about 1,850 um for its pads, against at most
18 pads of 80 um (1,440 um) on the south side.

.. code-block:: text

                            north: clk, rst_n, SPI
      +---------------------------------------------------------------+
      | XSPEC (R0)          |gap| ASPEC (R0) |  north gap  | PREV (R0)  |
      |          spec, lgm, spi_regs (estimator channel)              |
      |        | TAP0 (R0, pins down)   |                             |
    W | conv_  | lane 0                 | corridor, seq, conv_dac     | E
      | adc    | lane 1                 |                             |
      |        | TAP1 (MX, pins up)     | (PREV here in a narrow core)|
      | CAP_TX_E (R0) | CAP_TX_O (R0)                                 |
      |          xform, mbist (transform channel)                     |
      | CAP_RX_E (MX) | CAP_RX_O (MX)        scan, mute, irq logic    |
      +---------------------------------------------------------------+
                            south: scan, mute, irq

The cancellation datapath lies on one horizontal spine across the middle of
the core. The tap banks face the spine from above and below, and each lane
sits at its own bank's pin edge. ``conv_adc`` and the subtractor sit at the
spine's west end beside the ADC pads, and ``conv_dac`` at its east end beside
the DAC pads. So every lane lies between its tap bank and the converter
edges, and the lane sums, the delay line and d(n) never leave the spine.
The spectral memories face the estimator's channel from the north edge, and
the capture banks face the transform engine's channel from both sides. The
buses between the estimator and the transform engine (the host ports of both
pairs, about 150 wires) run north to south through a corridor east of the
tap banks, never over a macro. Every SRAM stays in R0 or MX, so its pin edge
faces a logic channel and its Metal4 supply pins run upright under Metal5
straps. In R0 a macro's pins face down.

Every macro has a 10 um halo, so two neighbouring macros are 20 um apart and
no standard-cell row is cut to a sliver beside a macro, where it would get no
tap cells. Two macros that turn their backs to each other (the output capture
pair and the lower tap row) are 20 um apart with no channel between them.

The north row holds ``XSPEC``, then a 40 um gap for the north pads' signals,
then ``ASPEC``, each gap with the halos beside it. ``PREV`` joins the east
end of that row when the core is at least 1,738 um wide (the three spectral
memories' 1,617.8 um, two 40 um gaps and their halos). In a narrower core it
sits in the lower tap row east of ``TAP1``, facing the spine. The first
synthesis puts the core near that width, so the floorplan step makes the
choice from the core width it computes.

The tap banks are placed in columns for up to four lanes. The core's width
less two bank widths and one 20 um gap is shared two fifths west of the banks
for ``conv_adc`` and three fifths east of them. At N_LANES = 2 only the west
column holds banks (``TAP0`` above the spine, ``TAP1`` below), and the east
column's place takes the corridor, ``seq``, ``conv_dac`` and, in a narrow
core, ``PREV``. The corridor needs about 150 tracks, which two vertical
layers at a 0.48 um pitch give in 36 um.

Vertically the macro rows take 191.3 (north), 137.0 (upper tap row), 137.0
or, with ``PREV``, 191.3 (lower tap row) and 118.8 twice (capture) um, and
the two backs that face each other 20 um. The rest of the core's height goes
to the transform channel, the spine and the estimator channel, shared out in
proportion to the cell area of the units placed in each (``xform`` and
``mbist``, the lanes with the converters, ``seq`` and ``clk_rst``, and
``spec``, ``lgm`` and ``spi_regs``). The spine takes about 60% of it.


Power grid
----------

The grid is a TopMetal1 (vertical) and TopMetal2 (horizontal) mesh with a
core ring on both layers. The standard-cell rows get their supply on Metal1
rails, which reach TopMetal1 through via stacks at every crossing with a
TopMetal1 strap. Over each SRAM, Metal5 straps run across its upright Metal4
supply pins and join the TopMetal1 mesh above. Metal5 straps are laid only
over macros, since signals route on Metal1 to Metal5 everywhere else.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Size
   * - Core ring
     - VDD and VSS, 10 um each, on TopMetal1 (east and west sides) and
       TopMetal2 (north and south sides): 4 um apart and 6 um from the core
       on TopMetal1; 5 um apart on TopMetal2, as the kit's rule TM2.bR asks
       of lines wider than 5 um over a run of more than 50 um, 6 um from the
       core on the south side and 7 um on the north side, where the mesh's
       last TopMetal2 strap ends above the core's edge
   * - TopMetal1 straps
     - 6 um wide, one VDD and one VSS every 60 um, from 20 um
   * - TopMetal2 straps
     - 6 um wide, one VDD and one VSS every 60 um, from 20 um
   * - Metal1 rails
     - 0.44 um, along every cell row
   * - Metal5 straps over SRAMs
     - 2 um wide, one VDD and one VSS every 12 um, within a 2 um halo
   * - VDD spokes, north and south
     - TopMetal2, 65 um wide (the 80 um pad less 7.5 um on each side), from
       the pad's pin straight onto the VDD ring, which runs outside
   * - VSS spokes, north and south
     - TopMetal1, 40 um wide, centred on the nearest VSS strap of the mesh,
       under the VDD ring, joined to the VSS ring by an array of TopVia2
       cuts at 1.96 um pitch
   * - East and west pads
     - joined by the ring's own connections to the pads
   * - Slits in the spokes (release 1.2)
     - every north and south spoke split lengthwise into straps of at most
       28 um with gaps of 2.8 um in the metal, from the ring to the pad's pin
       (VDD: three of 19.8 um; VSS: two of 18.6 um, the gap on the mesh
       strap's centre line), no piece wider than 30 um without a slit, as the
       kit's rule Slt.c asks; drawn by the ``slits`` ECO, not by the grid
       script

The grid is sized for an estimated peak of 100 mW at 1.2 V (83 mA), to be
replaced by the peak-workload power once it is measured. At 1.25 times that,
104 mA enters through six pads per rail, 17 mA each if shared evenly. The
kit's DC limits are 16 mA/um on TopMetal2, 15 mA/um on TopMetal1, 2 mA/um on
Metal5, 10 mA per TopVia2 cut and 1.4 mA per TopVia1 cut. At 70% of those,
even twice a pad's share (35 mA) needs only 3.1 um of TopMetal2 and 5 TopVia2
cuts, and the largest SRAM (about 8 mA at one access per cycle) needs 6 um of
Metal5 against the 32 um that its straps give. The static drop must stay
under 2% (24 mV) per rail at 1.25 times the peak, which the sign-off limit
holds as 1.6% at the peak workload's power. A uniform sheet fed from its
edges drops 0.074 x I x Rs at its centre, which for this mesh (about
0.17 ohm per square) is about 1.3 mV, so most of the budget is left for the
via stacks and the local rails. These figures are estimates. The project's
own IR and electromigration script will measure the grid at 1.25 times the
peak, with every SRAM at one access per cycle as the upper bound. That script
has not been written yet, and the sign-off's IR drop check has not run
either, so no figure in this section is measured yet.
