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
with about 32,000 standard cells and ten SRAMs. It is implemented flat as one
level, ``petunia``, which holds the pad ring and one ``petunia_core``. The
pins, registers and the outcome of colliding requests are given in the guide
to ports and registers. This document gives the design behind them.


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
     - ``TAP0`` to ``TAP<N_LANES-1>``
   * - Transform engine
     - ``xform``
     - 512-point radix-2 FFT and IFFT in the capture banks, one butterfly
       per cycle
     - ``CAP_RX_E``, ``CAP_RX_O``, ``CAP_TX_E``, ``CAP_TX_O``
   * - Spectral estimator
     - ``spec``
     - capture control, averaging of the spectra, per-bin divide, window and
       tap load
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
``sram_2p_256x32``, ``cell_icg``, ``cell_clkmux``, ``cell_sync``).


Sizing
------

The sizing parameter ``N_LANES`` (2 to 4) sets the number of lanes. A lane
serves 13 taps, one per core cycle of a sample slot, so the filter has
13 x N_LANES taps. It is set from the first synthesis to the value whose cell
count lies nearest 32,000.

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 16 32

   * - N_LANES
     - Taps
     - Span of coupling path
     - SRAMs
     - SRAM area
   * - 2
     - 26
     - 2.8 us
     - 9
     - 0.700 mm2
   * - 3
     - 39
     - 4.3 us
     - 10
     - 0.796 mm2
   * - 4
     - 52
     - 5.7 us
     - 11
     - 0.893 mm2

.. note::

   Chosen value: **N_LANES = 3** (the planned value, in force until the
   first synthesis sets it). Tap span 4.3 us. Every figure in this document
   that depends on N_LANES is given for 3.

The span starts at the bulk delay D, so the filter covers lags D to
D + 13 x N_LANES - 1 samples.


Cancellation path
-----------------

A sample slot is exactly 13 core cycles (``slot_cycle`` 0 to 12). A slot
starts when the ADC FIFO holds a pair and the previous slot has ended, so the
core can take 9.23 Msps against the ADC's 9.14 Msps and waits a little in
every sample period. ``conv_adc`` owns the slot timer.

During the slot of sample n the core does the following:

* ``conv_adc`` passes x(n) through the high-pass, subtracts the estimate
  e(n) computed in the previous slot, applies the gain and saturates. The
  result d(n) is written to the DAC FIFO and enters the delay line. This
  takes eight pipeline stages from the slot start to the FIFO write.
* Each lane reads one tap per cycle from the active page of its tap bank,
  multiplies it with one entry of the delay line and accumulates, so that
  the sum of all lanes is e(n + 1) at the end of the slot.
* Each lane's correlator multiplies the high-passed x(n) with the conjugate
  of 13 older outputs and accumulates them, while a capture block runs.

Tap k multiplies the output d(n - D - k), where the bulk delay D is the
``DELAY`` register (2 to 17). Because D is at least 2, e(n + 1) needs no
output newer than d(n - 1), so it is complete before x(n + 1) arrives. The
reset value 6 places tap 0 at the shortest loop the chip can see, since an
output leaves the DAC six sample periods after its input reached the ADC. A
longer path outside the chip calls for a larger D.

The core writes one entry into the DAC FIFO in every slot, muted or not
(zero when muted), so the DAC side never runs dry in standby. Until the first
taps are loaded after a memory clear, ``taps_valid`` holds the estimate at
zero.

The DAC FIFO is read in the sample domain at a fixed offset of L = 4 entries
behind the ADC FIFO's write pointer. The DAC output register loads only when
the two-stage synchronized copy of the core's write pointer shows the entry
written, which makes the crossing a qualified one. A missed entry sends zero
and sets the sticky underrun flag. Both pointers live in the sample domain,
so the latency is the same number of sample periods after every reset.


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
autocorrelation, which the division by the output auto-spectrum removes.
The estimate then converges to the coupling and not to the loaded taps.

One block runs as follows. During capture, the lanes correlate and
``spec`` writes d(n - D) into the output pair of capture banks. After the
block the correlator results are written into the received pair. The
transform engine forms R, the transform of the correlation, and the spectrum
of the output block. ``spec`` averages R and the output auto-spectrum into
``XSPEC`` and ``ASPEC``, divides per bin, and sends every bin H to the
loop-gain monitor and back into the capture banks. The inverse transform
gives the impulse response h, whose tap j is the coupling at lag D + j, the
same lag that lane tap j applies. ``spec`` windows the first
13 x N_LANES values, writes them into every lane's shadow page and requests
the page swap.

The averaging uses a single-pole filter with a power-of-two weight,
S = S + ((P - S) >>> A), and the DC removal uses the same shift-only form. Both
follow the shift-only first-order filters of the paper on the low-power
design of the DSP block in a three-phase integrated power meter IC (section
3, the architecture of the DSP block), which need no multiplier.


Arithmetic
----------

The datapath below is binding for the RTL and the reference model. sat16
clamps to [-32768, 32767]. The operator ``>>>`` is an arithmetic shift right
(it rounds toward minus infinity) and ``<<<`` a shift left. A complex word
has 32 bits, I in [31:16] and Q in [15:0], each a Q1.15 fraction. A complex
product is exact (re = ar x br - ai x bi, im = ar x bi + ai x br) unless a
conjugate is written.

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

Averaging, two cycles a bin, all 512 bins:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Step
     - Rule
   * - Inputs
     - Pxd = R <<< 16 per component (32 bits). Pdd = Dr x Dr + Di x Di
       (32-bit unsigned), from Ds.
   * - Cross-spectrum
     - Sxd = Pxd in the first block after a memory clear, else
       Sxd + ((Pxd - Sxd) >>> AVG) per component, with a 33-bit difference
   * - Auto-spectrum
     - Sdd = Pdd in the first block, else Sdd + ((Pdd - Sdd) >>> AVG), with
       a signed 34-bit difference and an unsigned 32-bit result
   * - Storage
     - ``XSPEC`` word k = {Sxd I in [63:32], Sxd Q in [31:0]}, ``ASPEC``
       word k = Sdd. AVG is ``AVG_SHIFT``.

Divide and check, two cycles a bin:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Step
     - Rule
   * - Divide
     - If Sdd[31:8] is at or below ``FLOOR`` (zero-extended), H = 0. Else
       H = sat16(trunc((Sxd <<< 3) / Sdd)) per component, truncated toward
       zero by a sign-magnitude restoring division. A quotient of magnitude
       32768 or more gives 32767 or -32768.
   * - Change
     - dH = H - PREV(k) per component (17 bits), m2 = dHi^2 + dHq^2
       (35 bits), v = m2 x G^2, and vmax is the largest v of the block
   * - Decision
     - The check fails if vmax > MARGIN^2 <<< 10 and mutes if
       vmax > MUTE_TH^2 <<< 10
   * - Record
     - PREV(k) = H(k). H(k) also goes into the capture banks for the
       inverse transform.

The gain steps once, at the end of the check. A mute sets the mute state
and G = ``GAIN_MIN``. Otherwise a failing check sets G = G - ``GAIN_BACKOFF``,
or mutes with G = ``GAIN_MIN`` where that would fall below ``GAIN_MIN``. A
passing check sets G = min(G + ``GAIN_STEP``, ``GAIN_TARGET``), computed
without overflow. A check made while already muted records ``PREV`` but
changes neither the gain nor the mute state. New taps are loaded after
every check that runs, passing or not.

Window and load:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Step
     - Rule
   * - Window
     - T(k) = sat16((h(k) x w(k)) >>> 15) per component, for k = 0 to
       13N - 1. w(k) = 32767, except the last four taps, which get 28672,
       20480, 12288 and 4096.
   * - Load
     - Lane i gets taps 13i to 13i + 12 in its shadow page, at tap address
       {000, page, k[3:0]}. The page swap follows at the next slot start,
       and ``taps_valid`` is set there.
   * - Peak
     - ``TAP_PEAK`` takes the index of the largest abs(TI) + abs(TQ) and
       bits 14 to 7 of that sum, saturated to 8 bits

With these scalings the estimate needs no further gain. The correlation sum
is 4 times the per-sample cross-correlation, and the scaled forward transform
divides the output spectrum by 512, so the quotient (Sxd <<< 3) / Sdd equals
the coupling in Q1.15.


Sequencer
---------

``seq`` runs the memory clear after ``rst_n``, after a core reset and after
every memory test, then one estimation block after another while
``CTRL.track_en`` is 1 and the transmitter is not muted. Cycle counts are
for N_LANES = 3 at the ADC's 9.14 Msps.

.. list-table::
   :header-rows: 1
   :widths: 8 18 56 18

   * - Code
     - Phase
     - Work
     - Core cycles
   * - 1
     - Clear
     - zero ``XSPEC``, ``ASPEC``, ``PREV`` and both pages of every tap bank,
       all in parallel. The next block is the first.
     - 512
   * - 2
     - Capture
     - 512 slots of correlation and output capture, then the correlator
       readout
     - about 6,760
   * - 3
     - Forward transform
     - R and Ds, interleaved, 9 stages of 256 butterflies each
     - about 4,700
   * - 4
     - Average
     - ``XSPEC`` and ``ASPEC``, two cycles a bin
     - about 1,050
   * - 5
     - Divide and check
     - H, check against ``PREV``, two cycles a bin
     - about 1,060
   * - 6
     - Inverse transform
     - IDFT of H in split form
     - about 2,450
   * - 7
     - Window and load
     - shadow pages, then the swap at the next slot start
     - about 60

A block lasts about 16,000 core cycles (134 us). The mute, standby and
memory-test rules that involve the sequencer (a block past its averaging
phase finishes its load after a mute, a block not yet past it is abandoned,
no block starts while muted, the lanes keep running until zeros fill the
delay line) are given in the guide to ports and registers, sections Mute and
standby and Requests that meet.

``seq`` also measures ``UPDATE_CYCLES`` and ``SLOT_MIN``, and drives every
root clock-gate enable from a flop, computed one cycle early.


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
   * - ADC FIFO write to DAC FIFO read, fixed offset L
     - 4
   * - DAC FIFO read to DAC pins (I, then Q half a period later)
     - 1
   * - Total, against the specification's limit of 7
     - 6

The read at W + 4 Ts is qualified by the pointer that the synchronizer
sampled at W + 2 Ts, so the core must write entry n within 2 Ts (26 core
cycles) of the ADC write W. Its path is the Gray-pointer synchronizer (at
most 4 cycles), the wait for the slot (at most 2 cycles in steady state, 13
after a stall), the pipeline (8) and the write (1). That is 15 cycles in
steady state and 26 at worst, so the offset holds after a stall.

Tap update, from the last averaging write to new taps in use:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Core cycles
   * - Divide and check
     - about 1,060
   * - Inverse transform
     - about 2,450
   * - Window and load
     - about 60
   * - Wait for the slot start
     - 13 at most
   * - Total, against the specification's limit of 5,400
     - about 3,600

Cancellation depth is bounded by the wanted signal, which is noise to the
estimator. With a white wanted signal of power Ps at the input and an output
of power g^2 Ps, each tap estimate carries an error of power 1/(g^2 Neff),
where Neff = 512 x (2^(A+1) - 1) is the number of samples that the averaging
holds in steady state (A is ``AVG_SHIFT``). Over 13 x N_LANES taps the
residual coupling therefore lies about

.. math::

   10 \log_{10} \left( g^2 P_c N_{eff} / (13 N_{LANES}) \right) \; \mathrm{dB}

below the coupled power, where Pc is the energy of the coupling path (the
sum of abs(c)^2 over its taps). For Pc = 0.125, g = 1, A = 2 and N_LANES = 3
that is 10.6 dB, and each step of A adds up to 3 dB at the cost of slower
tracking. This is the limit of an ideal estimator, so a run's cancellation
figure is the one that the reference model reaches on the same case, and the
RTL must reach it too.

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
       ADC FIFO is never empty
     - 13 at most
   * - ``latency_samples``
     - ADC pin to DAC pin in sample periods, measured with an impulse
     - 7 at most
   * - ``tap_update_cycles``
     - core cycles from the last averaging write to new taps in use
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
   * - ``TAP0`` to ``TAP<N_LANES-1>``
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
     - one toggle per write through a two-stage synchronizer. The data
       stays stable in the SPI register, and the core copies it when the
       toggle arrives.
   * - Snapshot, core to SPI
     - a request toggle at the last address bit. The core captures the
       register in one cycle, holds it and returns an acknowledge toggle,
       which the SPI side synchronizes before it loads the value at the
       launch of the first data bit, eight SPI periods after the request.
   * - Single-bit status
     - two-stage synchronizers (mute and interrupt into the sample domain,
       underrun into the core)
   * - Resets
     - asserted asynchronously, released through a two-stage synchronizer in
       each domain

In the scan shift mode every domain runs on ``clk`` through the test muxes,
and the test modes get crossing entries of their own.


Resets
------

``rst_n`` is asserted asynchronously in every domain and released through a
synchronizer per domain. Two bits of ``CTRL`` reset one domain alone, and
feed the asynchronous assert of the synchronizers below.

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
     - the core's copies of the configuration, both handshake receivers,
       ``IRQ_STATUS``
   * - ``rst_core_n``
     - core
     - ``rst_n``, ``core_reset``
     - core datapath, ``seq``, ``xform``, ``spec``, ``lgm`` (mute and gain),
       lanes, ``mbist``
   * - ``rst_fifo_core_n``
     - core
     - ``rst_n``, ``core_reset``, ``conv_reset``
     - core sides of both FIFOs
   * - ``rst_sample_n``
     - sample
     - ``rst_n``, ``conv_reset``
     - ADC capture, DAC drive, ``mute`` and ``irq`` registers, the underrun
       flag
   * - ``rst_fifo_sample_n``
     - sample
     - ``rst_n``, ``core_reset``, ``conv_reset``
     - converter sides of both FIFOs, the DAC output register, ``mute``
   * - ``rst_spi_n``
     - SPI
     - ``rst_n``
     - SPI shifter and register file

So a reset of one domain alone resets both ends of each FIFO, mutes the
transmitter and makes the DAC output zero. ``core_reset`` leaves the
configuration and the handshakes alone, so a write during it is applied and
no handshake loses its parity. ``conv_reset`` leaves the core's state alone,
and the core simply waits for slots. The SPI logic leaves reset after two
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
blocked, so shifting never resets a chain. Scan uses four chains of equal
length, within one flop, from ``scan_in[3:0]`` to ``scan_out[3:0]``.
Falling-edge flops lead each chain, and no chain ends on the first stage of
a synchronizer. The clock gates are ``sg13g2_slgcp_1``, with their test
enable on ``scan_en``.


Clock gating and standby
------------------------

Clock gating sits at the root of each unit's branch, with one gate per lane,
one each for ``xform``, ``spec``, ``lgm`` and ``mbist``, and one per SRAM
clock.
This follows the clock gating of idle arithmetic units in the paper on the
low-power DSP block of a three-phase integrated power meter IC (section 4,
gate level techniques), where a latch-based gate stops the clock of each
unit while it is unused. Here the clock tree dominates the idle power, so the
gate must sit near the root of the branch to stop the tree as well as the
flops. A root gate's clock pin sees little insertion delay, which the enable
path loses, so every enable comes straight from a flop in ``seq``, computed
one cycle early.

In muted standby only ``conv_adc``, ``conv_dac``, the level detect,
``seq``'s state and the SPI block are clocked. Standard-cell power in
standby must be at most 15% of the cell power of the peak workload.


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
     - 3
     - 0.289
   * - All SRAMs
     -
     - 10
     - 0.796

With about 0.70 mm2 of standard cells (the plan's estimate, replaced by the
first synthesis) the core area is (0.70 + 0.796) / 0.53 = 2.82 mm2, so the
core is about 1,680 um on a side, rounded up to whole rows. The kit's pad
frame places the pads' inner edge 320 um inside the die edge (a 70 um
seal-ring offset, a 70 um bond pad and the 180 um pad), and the core ring
and the pad-to-core channel add about 50 um on each side. So the die is the
core plus 2 x 370 um, about 2,420 um on a side. Between the 180 um corner
cells each side has 2,420 - 640 = 1,780 um for its pads, against at most 18
pads of 80 um (1,440 um) on the south side.

.. code-block:: text

                           north: clk, rst_n, SPI
     +------------------------------------------------------------+
     | XSPEC (R0)           |gap| ASPEC (R0) |  north signal gap  |
     |        spec, lgm, spi_regs (estimator channel)             |
     |        | TAP0 (R0, pins down)  | TAP2 (R0, pins down) |  c  |
   W | conv_  | lane 0                | lane 2               |  o  | E
     | adc    | lane 1                | seq, conv_dac        |  r  |
     |        | TAP1 (MX, pins up)    | PREV (MX, pins up)   |  r. |
     | CAP_TX_E (R0) | CAP_TX_O (R0)                              |
     |        xform, mbist (transform channel)                    |
     | CAP_RX_E (MX) | CAP_RX_O (MX)      scan, mute, irq logic   |
     +------------------------------------------------------------+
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
straps.

Every macro has a 10 um halo, so two neighbouring macros are 20 um apart and
no standard-cell row is cut to a sliver beside a macro, where it would get no
tap cells. Two macros that turn their backs to each other (the output capture
pair and the lower tap row) are 20 um apart with no channel between them.

The north row cannot hold all three spectral memories at the planned size.
Their widths add up to 1,617.8 um, and with two 40 um gaps for the north
pads' signals and the halos beside each gap they need 1,738 um against a
1,680 um core. So ``PREV`` sits in the lower tap row east of ``TAP1``,
below ``TAP2``, facing the spine. At
N_LANES = 4 ``TAP3`` takes that place, and ``PREV`` returns to the east end
of the north row, which the larger core then holds.

The tap banks leave 1,680 - 2 x 702.8 - 20 = 254 um of the core's width.
Two fifths of it (102 um) lie west of the banks for ``conv_adc`` and three
fifths (153 um) east of them for the corridor, ``seq`` and ``conv_dac``.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Row at N_LANES = 3, west to east
     - Used (um)
     - Left of 1,680 um
   * - North, ``XSPEC`` and ``ASPEC``
     - 1,261
     - 419, the north signal gap
   * - Upper tap row, ``TAP0`` and ``TAP2`` from 102 um
     - 1,527
     - 153, the corridor
   * - Lower tap row, ``TAP1`` and ``PREV`` from 102 um
     - 1,241
     - 439
   * - Each capture row, two 256x32 banks
     - 853
     - 827, scan and status logic

The corridor needs about 150 tracks, which two vertical layers at a 0.48 um
pitch give in 36 um. At N_LANES = 2 the same arrangement holds without
``TAP2``.

Vertically the macro rows take 191.3 (north), 137.0 (upper taps), 191.3
(lower taps with ``PREV``) and 118.8 twice (capture) um, and the two backs
that face each other 20 um, 777 um in all. The remaining 903 um go to the
transform channel, the spine and the estimator channel, shared out in
proportion to the cell area that synthesis reports for the units placed in
each (``xform`` and ``mbist``, the lanes with the converters, ``seq`` and
``clk_rst``, and ``spec``, ``lgm`` and ``spi_regs``). The spine takes about
half.


Power grid
----------

The grid is a TopMetal1 (vertical) and TopMetal2 (horizontal) mesh with a
core ring on both layers. The standard-cell rows get their supply on Metal1
rails, which reach TopMetal1 through via stacks at every crossing with a
TopMetal1 strap. Over each SRAM, Metal5 straps run across its upright Metal4
supply pins and join the TopMetal1 mesh above. Metal5 straps are laid only
over macros, since signals route on Metal1 to Metal5 everywhere else. Each
of the six VDD and six VSS pads feeds the ring through its own spoke, as
wide as the pad's 70 um supply pin.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Size
   * - Core ring
     - VDD and VSS, 10 um each with 4 um spacing, 6 um from the core, on
       TopMetal1 and TopMetal2
   * - TopMetal1 straps
     - 6 um wide, one VDD and one VSS every 60 um
   * - TopMetal2 straps
     - 6 um wide, one VDD and one VSS every 60 um
   * - Metal1 rails
     - 0.44 um, along every cell row
   * - Metal5 straps over SRAMs
     - 2 um wide, one VDD and one VSS every 12 um
   * - Spokes
     - 70 um wide, one per supply pad

The grid is sized for an estimated peak of 100 mW at 1.2 V (83 mA), to be
replaced by the peak-workload power once it is measured. At 1.25 times that,
104 mA enters through six pads per rail, 17 mA each if shared evenly. The
kit's DC limits are 16 mA/um on TopMetal2, 15 mA/um on TopMetal1, 2 mA/um on
Metal5, 10 mA per TopVia2 cut and 1.4 mA per TopVia1 cut. At 70% of those,
even twice a pad's share (35 mA) needs only 3.1 um of TopMetal2 and 5 TopVia2
cuts, and the largest SRAM (about 8 mA at one access per cycle) needs 6 um of
Metal5 against the 32 um that its straps give. The static drop must stay
under 2% (24 mV) per rail at 1.25 times the peak. A uniform sheet fed from
its edges drops 0.074 x I x Rs at its centre, which for this mesh (about
0.17 ohm per square) is about 1.3 mV, so most of the budget is left for the
via stacks and the local rails. These figures are estimates. The project's
own IR and electromigration script measures the grid at 1.25 times the peak,
with every SRAM at one access per cycle as the upper bound.
