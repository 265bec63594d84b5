# Petunia-ICS reference model

import numpy as np

# Sizes
FFT_POINTS = 512
FFT_STAGES = 9
TAPS_PER_LANE = 13
BLOCK_SLOTS = 512

# Register reset values at two lanes
RESET_REGISTERS = {
    "delay": 6,
    "dc_shift": 10,
    "avg_shift": 4,
    "floor": 0,
    "gain_target": 32,
    "gain_min": 8,
    "gain_step": 4,
    "gain_backoff": 8,
    "margin": 0x2000,
    "mute_th": 0x6000,
}

# Reset values that change with the lane count. Each bin of the change that the monitor checks
# sums the noise of every lag, so 39 lags need a wider margin than 26 to converge from reset.
LANE_RESET_REGISTERS = {
    3: {"margin": 0x3000},
}

# Block count since a memory clear saturates here
BLOCK_COUNT_LIMIT = 127

# Register write limits
REGISTER_CLAMPS = {
    "delay": (2, 17),
    "dc_shift": (4, 15),
    "avg_shift": (0, 7),
}

# Register fields narrower than 16 bits
REGISTER_WIDTHS = {
    "floor": 4,
}

# Bins summed on each side of the smoothed auto-spectrum
SMOOTHING_BINS = 32


def reset_registers(lanes=2):
    """Register reset values of a chip with `lanes` lanes."""
    registers = dict(RESET_REGISTERS)
    registers.update(LANE_RESET_REGISTERS.get(lanes, {}))
    return registers


# Saturation and word packing

def saturate(value, bits):
    """Clamp a signed integer or an int64 array to `bits` bits."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high).astype(np.int64)
    return min(max(int(value), low), high)


def sat16(value):
    return saturate(value, 16)


def sat12(value):
    return saturate(value, 12)


def as_int64(value):
    return np.asarray(value, dtype=np.int64)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def pack_word(real, imag, bits):
    """Complex word {I, Q}, I in the upper half, each `bits` wide."""
    mask = (1 << bits) - 1
    return ((int(real) & mask) << bits) | (int(imag) & mask)


def unpack_word(word, bits):
    return to_signed(word >> bits, bits), to_signed(word, bits)


# Converter interface

def dc_removal(x16, accumulator, dc_shift):
    """One sample of the shift-only high-pass for one component.

    Returns (hp, next accumulator). The offset removed is the accumulator
    before this sample's update. Works on ints and on int64 arrays.
    """
    dc = accumulator >> 16
    hp = sat16(x16 - dc)
    accumulator = accumulator + (((x16 << 16) - accumulator) >> dc_shift)
    return hp, accumulator


def output_stage(hp, estimate, gain, muted):
    """Residual, output gain and 12-bit DAC word for one component."""
    if muted:
        return 0
    residual = sat16(hp - estimate)
    scaled = sat16((residual * gain) >> 5)
    return scaled >> 4


# Cancellation lanes

def lane_estimate(taps_re, taps_im, line_re, line_im):
    """Estimate e16 = sat16(sum(T_k * d16(n - D - k)) >>> 15), exact complex sum."""
    sum_re = int(np.dot(taps_re, line_re)) - int(np.dot(taps_im, line_im))
    sum_im = int(np.dot(taps_re, line_im)) + int(np.dot(taps_im, line_re))
    return sat16(sum_re >> 15), sat16(sum_im >> 15)


# Correlator readout rules: the chips truncate, rw(j) = sat16(acc(j) >>> 14); rounding half up,
# rw(j) = sat16((acc(j) + 2^13) >>> 14), was tried for an ECO and not made
READOUTS = ("truncate", "round")


def correlate(hp_re, hp_im, past_re, past_im, tap_count, readout="truncate"):
    """Correlator readout rw_j, j = 0 .. tap_count - 1, over one block.

    hp holds the block's high-pass samples hp(n0 .. n0 + 511). past holds
    d16(n0 - D - tap_count + 1 .. n0 + 511 - D), so that d16(n - D - j) of
    block sample t is past[t + tap_count - 1 - j]. readout is one of READOUTS.
    """
    if readout not in READOUTS:
        raise ValueError(f"readout {readout!r} is not one of {READOUTS}")
    offset = (1 << 13) if readout == "round" else 0
    hp_re = as_int64(hp_re)
    hp_im = as_int64(hp_im)
    past_re = as_int64(past_re)
    past_im = as_int64(past_im)
    length = hp_re.size
    rw_re = np.zeros(tap_count, dtype=np.int64)
    rw_im = np.zeros(tap_count, dtype=np.int64)
    for lag in range(tap_count):
        start = tap_count - 1 - lag
        d_re = past_re[start:start + length]
        d_im = past_im[start:start + length]

        # Shift each product before it is summed
        term_re = (hp_re * d_re + hp_im * d_im) >> 8
        term_im = (hp_im * d_re - hp_re * d_im) >> 8
        accumulator_re = int(term_re.sum())
        accumulator_im = int(term_im.sum())
        assert -(1 << 33) <= accumulator_re < (1 << 33)
        assert -(1 << 33) <= accumulator_im < (1 << 33)
        rw_re[lag] = sat16((accumulator_re + offset) >> 14)
        rw_im[lag] = sat16((accumulator_im + offset) >> 14)
    return rw_re, rw_im


# Transform engine

QUARTER_WAVE = np.round(32767.0 * np.cos(2.0 * np.pi * np.arange(129) / FFT_POINTS)).astype(np.int64)


def twiddle(index, inverse):
    """Twiddle W_index, index 0 .. 255, built from the 129-entry quarter-wave table."""
    if index <= 128:
        cosine = QUARTER_WAVE[index]
        sine = QUARTER_WAVE[128 - index]
    else:
        cosine = -QUARTER_WAVE[256 - index]
        sine = QUARTER_WAVE[index - 128]
    if inverse:
        return int(cosine), int(sine)
    return int(cosine), int(-sine)


def twiddle_table(inverse):
    pairs = [twiddle(index, inverse) for index in range(FFT_POINTS // 2)]
    return (np.array([pair[0] for pair in pairs], dtype=np.int64),
            np.array([pair[1] for pair in pairs], dtype=np.int64))


TWIDDLES = {False: twiddle_table(False), True: twiddle_table(True)}


def bit_reverse9(index):
    result = 0
    for bit in range(FFT_STAGES):
        result = (result << 1) | ((index >> bit) & 1)
    return result


BIT_REVERSE = np.array([bit_reverse9(index) for index in range(FFT_POINTS)], dtype=np.int64)


def butterfly(a_re, a_im, b_re, b_im, w_re, w_im, scaled):
    """Radix-2 DIF butterfly on ints or int64 arrays; returns (a', b')."""
    diff_re = a_re - b_re
    diff_im = a_im - b_im
    product_re = diff_re * w_re - diff_im * w_im
    product_im = diff_re * w_im + diff_im * w_re
    if scaled:
        return (sat16((a_re + b_re) >> 1), sat16((a_im + b_im) >> 1),
                sat16(product_re >> 16), sat16(product_im >> 16))
    return (sat16(a_re + b_re), sat16(a_im + b_im),
            sat16(product_re >> 15), sat16(product_im >> 15))


def butterfly_pairs(stage):
    """Index pairs (i, i + span) of stage s on a 512-point block, and their twiddle indices."""
    span = (FFT_POINTS // 2) >> stage
    position = np.arange(FFT_POINTS)
    top = position[(position % (2 * span)) < span]
    return top, top + span, (top % span) << stage


def fft_stage(data_re, data_im, stage, inverse, scaled):
    """Stage s of the in-place transform on a 512-point block."""
    top, bottom, twiddle_index = butterfly_pairs(stage)
    w_re, w_im = TWIDDLES[inverse]
    out_re = data_re.copy()
    out_im = data_im.copy()
    a_re, a_im, b_re, b_im = butterfly(data_re[top], data_im[top], data_re[bottom], data_im[bottom],
                                       w_re[twiddle_index], w_im[twiddle_index], scaled)
    out_re[top] = a_re
    out_im[top] = a_im
    out_re[bottom] = b_re
    out_im[bottom] = b_im
    return out_re, out_im


def fft512(data_re, data_im, inverse=False, scaled=True):
    """512-point radix-2 DIF transform, natural order in, bit-reversed order out.

    Position p of the result holds bin (or sample) bit_reverse9(p). With
    every stage scaled the forward result is DFT / 512 and the inverse
    result is the IDFT.
    """
    data_re = as_int64(data_re).copy()
    data_im = as_int64(data_im).copy()
    for stage in range(FFT_STAGES):
        data_re, data_im = fft_stage(data_re, data_im, stage, inverse, scaled)
    return data_re, data_im


def natural_order(data_re, data_im):
    """Reorder a bit-reversed transform result into natural order."""
    return data_re[BIT_REVERSE], data_im[BIT_REVERSE]


def pair_location(index):
    """Bank (0 = E, 1 = O) and bank address of local index 0 .. 511 of a pair."""
    parity = bin(index & 0x1FF).count("1") & 1
    return parity, (index >> 1) & 0xFF


def pair_banks(block_re, block_im):
    """Contents of the E and O banks for a 512-word block, as 32-bit words."""
    banks = [[0] * 256, [0] * 256]
    for index in range(FFT_POINTS):
        bank, address = pair_location(index)
        banks[bank][address] = pack_word(block_re[index], block_im[index], 16)
    return banks


def inverse_input_location(bin_index):
    """Pair and local index that receive H[bin_index] for the split inverse."""
    if bin_index < 256:
        return "RX", bin_index
    return "TX", bin_index - 256


def inverse_output_location(sample):
    """Pair and local index that hold h(sample) after the split inverse."""
    position = bit_reverse9(sample)
    if position < 256:
        return "RX", position
    return "TX", position - 256


def split_inverse(h_re, h_im):
    """Split inverse of H (natural bin order), stage by stage in the two pairs.

    The RX pair starts with H[0 .. 255] and the TX pair with H[256 .. 511].
    Stage 0 crosses the pairs, stages 1 .. 8 run inside each pair as a
    256-point transform. Returns the final (rx_re, rx_im, tx_re, tx_im) by
    local index; RX local p holds h(bit_reverse9(p)), TX local p holds
    h(bit_reverse9(p + 256)).
    """
    w_re, w_im = TWIDDLES[True]
    h_re = as_int64(h_re)
    h_im = as_int64(h_im)

    # Cross-pair stage
    index = np.arange(256)
    rx_re, rx_im, tx_re, tx_im = butterfly(h_re[:256], h_im[:256], h_re[256:], h_im[256:],
                                           w_re[index], w_im[index], True)

    # Two 256-point transforms on local indices
    pairs = []
    for local_re, local_im in ((rx_re, rx_im), (tx_re, tx_im)):
        for stage in range(1, FFT_STAGES):
            span = 256 >> stage
            position = np.arange(256)
            top = position[(position % (2 * span)) < span]
            bottom = top + span
            twiddle_index = (top % span) << stage
            a_re, a_im, b_re, b_im = butterfly(local_re[top], local_im[top],
                                               local_re[bottom], local_im[bottom],
                                               w_re[twiddle_index], w_im[twiddle_index], True)
            local_re = local_re.copy()
            local_im = local_im.copy()
            local_re[top] = a_re
            local_im[top] = a_im
            local_re[bottom] = b_re
            local_im[bottom] = b_im
        pairs.append((local_re, local_im))
    return pairs[0][0], pairs[0][1], pairs[1][0], pairs[1][1]


# Spectral estimator

def averaging_shift(block, avg_shift):
    """Shift s_b = min(AVG_SHIFT, floor(log2(b + 1))) of block b since the last clear."""
    block = min(block, BLOCK_COUNT_LIMIT)
    return min(avg_shift, (block + 1).bit_length() - 1)


def warming_up(block, avg_shift, taps_valid=False):
    """True for block b < 2^AVG_SHIFT - 1 while no taps are valid: no check decision and no load."""
    return not taps_valid and averaging_shift(block, avg_shift) < avg_shift


def average(sxd_re, sxd_im, sdd, r_re, r_im, d_re, d_im, shift):
    """Averaging of one block in natural bin order; returns (Sxd_re, Sxd_im, Sdd).

    A shift of 0 loads the new block.
    """
    p_re = as_int64(r_re) << 16
    p_im = as_int64(r_im) << 16
    power = as_int64(d_re) * as_int64(d_re) + as_int64(d_im) * as_int64(d_im)
    sxd_re = as_int64(sxd_re)
    sxd_im = as_int64(sxd_im)
    sdd = as_int64(sdd)
    return (sxd_re + ((p_re - sxd_re) >> shift),
            sxd_im + ((p_im - sxd_im) >> shift),
            sdd + ((power - sdd) >> shift))


def spectrum_level(sdd, floor):
    """Level L = total >>> (9 + FLOOR), with total the 41-bit sum of Sdd over all bins; returns (L, total)."""
    total = int(as_int64(sdd).sum())
    assert 0 <= total < (1 << 41)
    return total >> (9 + floor), total


def smoothed_spectrum(sdd):
    """M(k) = W(k) >>> 5, W(k) the 37-bit sum of Sdd(j) for j = k - 16 .. k + 15, circular."""
    sdd = as_int64(sdd)
    half = SMOOTHING_BINS // 2
    wrapped = np.concatenate((sdd[-half:], sdd, sdd[:half]))
    running = np.concatenate(([0], np.cumsum(wrapped)))
    sums = running[SMOOTHING_BINS:SMOOTHING_BINS + FFT_POINTS] - running[:FFT_POINTS]
    assert int(sums.max(initial=0)) < (1 << 37)
    return sums >> 5


def divide(sxd_re, sxd_im, divisor, level):
    """Per-bin H = sat16(trunc(Sxd * 8 / max(M(k), L, 1))); returns (H_re, H_im, count).

    count is the number of bins with M(k) > L.
    """
    sxd_re = as_int64(sxd_re)
    sxd_im = as_int64(sxd_im)
    divisor = as_int64(divisor)
    count = int(np.count_nonzero(divisor > level))
    regularized = np.maximum(np.maximum(divisor, level), 1)
    result = []
    for component in (sxd_re, sxd_im):
        numerator = component << 3
        magnitude = np.abs(numerator) // regularized
        quotient = np.where(numerator < 0, -magnitude, magnitude)
        result.append(sat16(quotient))
    return result[0], result[1], count


def block_power(d_re, d_im):
    """Sum over the 512 bins of the block's own Pdd, before averaging (41 bits)."""
    power = int((as_int64(d_re) * as_int64(d_re) + as_int64(d_im) * as_int64(d_im)).sum())
    assert 0 <= power < (1 << 41)
    return power


# Loop-gain monitor

def loop_check(h_re, h_im, previous_re, previous_im, gain, margin, mute_th):
    """Block check of H against PREV at gain G; returns (vmax, fail, mute)."""
    delta_re = as_int64(h_re) - as_int64(previous_re)
    delta_im = as_int64(h_im) - as_int64(previous_im)
    magnitude2 = delta_re * delta_re + delta_im * delta_im
    vmax = int(magnitude2.max()) * gain * gain
    fail = vmax > ((margin * margin) << 10)
    mute = vmax > ((mute_th * mute_th) << 10)
    return vmax, fail, mute


def power_check(power, power_prev, gain, gain_prev):
    """True when the previous block ran at the same gain with nonzero power and this block's power exceeds four times it.

    The power comparison is 43 bits wide. A gain change between the two blocks disarms the check.
    """
    return power_prev > 0 and gain_prev == gain and power > (power_prev << 2)


def gain_control(gain, fail, mute, registers):
    """Gain after a check; returns (gain, muted)."""
    if mute:
        return registers["gain_min"], True
    if fail:
        if gain - registers["gain_backoff"] < registers["gain_min"]:
            return registers["gain_min"], True
        return gain - registers["gain_backoff"], False
    return min(gain + registers["gain_step"], registers["gain_target"]), False


# Taps and load

def taps_from_response(h_re, h_im, tap_count):
    """Taps T(k) = h(k), k = 0 .. 13N - 1, from the natural-order inverse result."""
    return as_int64(h_re[:tap_count]).copy(), as_int64(h_im[:tap_count]).copy()


def tap_peak(taps_re, taps_im):
    """Lowest index of the largest |Ti| + |Tq|, and bits [14:7] of that sum saturated to 8 bits."""
    size = np.abs(as_int64(taps_re)) + np.abs(as_int64(taps_im))
    index = int(np.argmax(size))
    magnitude = min(int(size[index]) >> 7, 255)
    return index, magnitude


def tap_peak_register(taps_re, taps_im):
    """TAP_PEAK register value: [15:8] magnitude, [5:0] index."""
    index, magnitude = tap_peak(taps_re, taps_im)
    return (magnitude << 8) | index


# Block estimate

def new_spectra():
    """XSPEC, ASPEC, PREV, the previous block's power and gain and the block count as the memory clear leaves them."""
    zero = np.zeros(FFT_POINTS, dtype=np.int64)
    return {
        "sxd_re": zero.copy(),
        "sxd_im": zero.copy(),
        "sdd": zero.copy(),
        "previous_re": zero.copy(),
        "previous_im": zero.copy(),
        "power_prev": 0,
        "gain_prev": 0,
        "block": 0,
    }


def estimate_block(spectra, rw_re, rw_im, d_block_re, d_block_im, gain, registers, taps_valid=False):
    """Transforms, averaging, divide, check and inverse of one block.

    spectra holds XSPEC, ASPEC, PREV, the power of the last averaged block
    and the gain it ran at, and the block count since the last clear, and
    is updated in place. A warm-up block, and a block in which no bin
    counts, takes no check decision and skips the inverse and the load, so
    its taps are None and its "loads" entry is False. Every block passes
    its power and gain on to the next. gain is the gain in use as the
    averaging pass ends (the gain its capture ran at), and taps_valid the
    flag as the averaging starts. Returns a dictionary of the block's
    results.
    """
    tap_count = rw_re.size
    padded_re = np.zeros(FFT_POINTS, dtype=np.int64)
    padded_im = np.zeros(FFT_POINTS, dtype=np.int64)
    padded_re[:tap_count] = rw_re
    padded_im[:tap_count] = rw_im

    # Forward transforms
    r_re, r_im = natural_order(*fft512(padded_re, padded_im, inverse=False, scaled=False))
    d_re, d_im = natural_order(*fft512(d_block_re, d_block_im, inverse=False, scaled=True))

    # Average with the growing memory of the block count
    number = spectra["block"]
    shift = averaging_shift(number, registers["avg_shift"])
    warmup = warming_up(number, registers["avg_shift"], taps_valid)
    spectra["sxd_re"], spectra["sxd_im"], spectra["sdd"] = average(
        spectra["sxd_re"], spectra["sxd_im"], spectra["sdd"], r_re, r_im, d_re, d_im, shift)
    spectra["block"] = min(number + 1, BLOCK_COUNT_LIMIT)

    # Keep the previous block's power and gain for the check, and take this block's
    power = block_power(d_re, d_im)
    power_prev = spectra["power_prev"]
    gain_prev = spectra["gain_prev"]
    spectra["power_prev"] = power
    spectra["gain_prev"] = gain

    # Divide by the smoothed auto-spectrum, held at the level or above
    level, total = spectrum_level(spectra["sdd"], registers["floor"])
    smoothed = smoothed_spectrum(spectra["sdd"])
    h_re, h_im, count = divide(spectra["sxd_re"], spectra["sxd_im"], smoothed, level)
    loads = not warmup and count > 0

    # Check against the previous estimate and the previous block's output power
    vmax, change_fail, mute = loop_check(h_re, h_im, spectra["previous_re"], spectra["previous_im"],
                                         gain, registers["margin"], registers["mute_th"])
    power_fail = power_check(power, power_prev, gain, gain_prev)
    if not loads:
        change_fail = False
        power_fail = False
        mute = False
    fail = change_fail or power_fail
    spectra["previous_re"] = h_re
    spectra["previous_im"] = h_im

    # Inverse transform and taps
    time_re = time_im = taps_re = taps_im = None
    peak = None
    if loads:
        time_re, time_im = natural_order(*fft512(h_re, h_im, inverse=True, scaled=True))
        taps_re, taps_im = taps_from_response(time_re, time_im, tap_count)
        peak = tap_peak(taps_re, taps_im)
    return {
        "number": number, "shift": shift, "warmup": warmup, "loads": loads,
        "rw_re": rw_re, "rw_im": rw_im,
        "r_re": r_re, "r_im": r_im, "d_re": d_re, "d_im": d_im,
        "sxd_re": spectra["sxd_re"].copy(), "sxd_im": spectra["sxd_im"].copy(),
        "sdd": spectra["sdd"].copy(), "smoothed": smoothed,
        "total": total, "power": power, "power_prev": power_prev,
        "gain_prev": gain_prev, "level": level, "count": count,
        "h_re": h_re, "h_im": h_im, "time_re": time_re, "time_im": time_im,
        "taps_re": taps_re, "taps_im": taps_im, "peak": peak,
        "gain": gain, "vmax": vmax, "fail": fail, "mute": mute,
        "change_fail": change_fail, "power_fail": power_fail,
        "floored_bins": FFT_POINTS - count,
    }


# Sample-level chip

class Chip:
    """Sample-level model of the datapath, estimator and gain control.

    One call of step() is one slot. A block captures 512 slots; the
    estimator then works for gap_slots slots while the lanes run on with
    the old taps. The check's gain change is applied at check_slot of that
    gap, the new taps come into use at its end, and the next capture
    starts in the same slot. A warm-up block, and a block in which no bin
    counts, ends after its check phase, warmup_gap_slots after its capture.
    A write of DELAY mutes at once, drops the block in progress at the end
    of its model phase (the capture or the whole gap) and then runs the
    memory clear for clear_slots slots. The estimator's own cycle timing
    (and so the gaps) belongs to the RTL, so only converged figures compare.
    The registers start at their reset values.
    """

    def __init__(self, lanes=2, registers=None, gap_slots=700, warmup_gap_slots=520, check_slot=500,
                 clear_slots=40, readout="truncate"):
        if readout not in READOUTS:
            raise ValueError(f"readout {readout!r} is not one of {READOUTS}")
        self.readout = readout
        self.registers = reset_registers(lanes)
        for name, value in (registers or {}).items():
            self.store(name, value)
        self.tap_count = TAPS_PER_LANE * lanes
        self.gap_slots = gap_slots
        self.warmup_gap_slots = warmup_gap_slots
        self.check_slot = min(check_slot, warmup_gap_slots)
        self.clear_slots = clear_slots
        self.track = True
        self.line_length = 17 + self.tap_count
        self.reset()

    def store(self, name, value):
        """Register value with the clamps of DELAY, DC_SHIFT and AVG_SHIFT and the width of FLOOR."""
        if name in REGISTER_CLAMPS:
            low, high = REGISTER_CLAMPS[name]
            value = min(max(value, low), high)
        if name in REGISTER_WIDTHS:
            value &= (1 << REGISTER_WIDTHS[name]) - 1
        self.registers[name] = value

    def write(self, name, value):
        """Host register write; a write of DELAY also mutes and clears the memories."""
        self.store(name, value)
        if name == "delay":
            self.delay_write()

    def delay_write(self):
        """Mute at GAIN_MIN, drop the block in progress and clear the memories after it."""
        self.muted = True
        self.gain = self.registers["gain_min"]
        self.taps_valid = False
        self.estimate = (0, 0)
        if self.phase == "capture":
            remaining = BLOCK_SLOTS - self.phase_slot
        elif self.phase == "estimate":
            last = self.gap_slots if self.pending["loads"] else self.warmup_gap_slots
            remaining = last - self.phase_slot
            self.pending["dropped"] = True
        else:
            remaining = 0
        self.phase = "clear"
        self.phase_slot = 0
        self.clear_end = remaining + self.clear_slots

    def reset(self):
        """Core reset followed by the memory clear: muted, no taps, first block next."""
        self.accumulator = [0, 0]
        self.taps_re = np.zeros(self.tap_count, dtype=np.int64)
        self.taps_im = np.zeros(self.tap_count, dtype=np.int64)
        self.taps_valid = False
        self.muted = True
        self.gain = self.registers["gain_min"]
        self.line_re = np.zeros(2 * self.line_length, dtype=np.int64)
        self.line_im = np.zeros(2 * self.line_length, dtype=np.int64)
        self.line_head = 0
        self.estimate = (0, 0)
        self.spectra = new_spectra()
        self.phase = "idle"
        self.phase_slot = 0
        self.blocks = []
        self.pending = None
        self.slot = 0

    def clear_memories(self):
        """Memory clear: XSPEC, ASPEC, PREV, both tap pages and the block count."""
        self.spectra = new_spectra()
        self.taps_re = np.zeros(self.tap_count, dtype=np.int64)
        self.taps_im = np.zeros(self.tap_count, dtype=np.int64)
        self.taps_valid = False

    def unmute(self):
        """Unmute command; ignored while not muted and while a memory clear waits or runs."""
        if not self.muted or self.phase == "clear":
            return False
        self.muted = False
        self.gain = self.registers["gain_min"]
        return True

    def delayed(self, lag):
        """d16(n - lag), lag >= 1, for the slot n in progress."""
        index = self.line_head + lag - 1
        return int(self.line_re[index]), int(self.line_im[index])

    def push(self, d_re, d_im):
        """Shift d16(n) into the delay line, kept twice for contiguous slices."""
        self.line_head = (self.line_head - 1) % self.line_length
        self.line_re[self.line_head] = d_re
        self.line_re[self.line_head + self.line_length] = d_re
        self.line_im[self.line_head] = d_im
        self.line_im[self.line_head + self.line_length] = d_im

    def step(self, adc_i, adc_q):
        """Process one slot of ADC words; returns the DAC words (I, Q)."""
        registers = self.registers
        delay = registers["delay"]

        # Remove DC
        hp_i, self.accumulator[0] = dc_removal(adc_i << 4, self.accumulator[0], registers["dc_shift"])
        hp_q, self.accumulator[1] = dc_removal(adc_q << 4, self.accumulator[1], registers["dc_shift"])

        # Cancel, apply gain and drive the DAC
        dac_i = output_stage(hp_i, self.estimate[0], self.gain, self.muted)
        dac_q = output_stage(hp_q, self.estimate[1], self.gain, self.muted)

        # Capture and correlate
        self.sequence(hp_i, hp_q, delay)

        # Shift the delay line and precompute e(n + 1)
        self.push(dac_i << 4, dac_q << 4)
        if self.taps_valid:
            start = self.line_head + delay - 1
            self.estimate = lane_estimate(self.taps_re, self.taps_im,
                                          self.line_re[start:start + self.tap_count],
                                          self.line_im[start:start + self.tap_count])
        else:
            self.estimate = (0, 0)
        self.slot += 1
        return dac_i, dac_q

    def sequence(self, hp_i, hp_q, delay):
        """Block phases counted in slots: capture, the estimator's gap, load, and the clear."""
        if self.phase == "clear":
            self.phase_slot += 1
            if self.phase_slot >= self.clear_end:
                self.clear_memories()
                self.phase = "idle"
            return

        if self.phase == "idle":
            if not self.track or self.muted:
                return
            self.phase = "capture"
            self.phase_slot = 0
            self.capture_hp = np.zeros((2, BLOCK_SLOTS), dtype=np.int64)
            self.capture_past = np.zeros((2, BLOCK_SLOTS + self.tap_count - 1), dtype=np.int64)
            self.capture_start = self.slot

        if self.phase == "capture":
            t = self.phase_slot
            self.capture_hp[0, t] = hp_i
            self.capture_hp[1, t] = hp_q

            # Keep the lags that reach back before the block in its first slot
            first_lag = self.tap_count - 1 if t == 0 else 0
            for lag in range(first_lag + 1):
                d_re, d_im = self.delayed(delay + lag)
                self.capture_past[0, self.tap_count - 1 + t - lag] = d_re
                self.capture_past[1, self.tap_count - 1 + t - lag] = d_im
            self.phase_slot += 1
            if self.phase_slot == BLOCK_SLOTS:
                self.finish_capture()
                self.phase = "estimate"
                self.phase_slot = 0
            return

        # Estimator gap
        self.phase_slot += 1
        block = self.pending
        if self.phase_slot == self.check_slot and block["loads"]:
            self.gain, muted = gain_control(self.gain, block["fail"], block["mute"], self.registers)
            self.muted = self.muted or muted
        if self.phase_slot == self.check_slot:
            block["gain_after"] = self.gain
            block["muted_after"] = self.muted
        if not block["loads"] and self.phase_slot == self.warmup_gap_slots:
            block["end_slot"] = self.slot + 1
            self.phase = "idle"
        elif self.phase_slot == self.gap_slots:
            self.taps_re = block["taps_re"]
            self.taps_im = block["taps_im"]
            self.taps_valid = True
            block["load_slot"] = self.slot + 1
            block["end_slot"] = self.slot + 1
            self.phase = "idle"

    def finish_capture(self):
        """Run the estimator on the block just captured."""
        tap_count = self.tap_count
        rw_re, rw_im = correlate(self.capture_hp[0], self.capture_hp[1],
                                 self.capture_past[0], self.capture_past[1], tap_count, self.readout)
        block = estimate_block(self.spectra, rw_re, rw_im,
                               self.capture_past[0, tap_count - 1:], self.capture_past[1, tap_count - 1:],
                               self.gain, self.registers, self.taps_valid)
        block["capture_start"] = self.capture_start
        self.blocks.append(block)
        self.pending = block


# Air path and stimulus

def coupling_term(coupling, dac_i, dac_q, n):
    """Sum of c * dac(n - lag) over the paths, before the >>> 15, as (re, im)."""
    sum_re = 0
    sum_im = 0
    for lag, (c_re, c_im) in coupling.items():
        if n - lag < 0:
            continue
        d_re = int(dac_i[n - lag])
        d_im = int(dac_q[n - lag])
        sum_re += c_re * d_re - c_im * d_im
        sum_im += c_re * d_im + c_im * d_re
    return sum_re, sum_im


def multicarrier(generator, length, occupied=1.0, rms_dbfs=-12.0):
    """One period of a QPSK multicarrier signal as 12-bit I/Q words.

    Random QPSK fills the `length` bins within occupied / 2 of the band
    centre (DC included), so that the periodic signal is white over its
    band. rms_dbfs is the complex rms against a 12-bit full scale of 2048.
    """
    half = int(round(occupied * length / 2))
    if half >= length // 2:
        bins = np.arange(length)
    else:
        bins = np.r_[0:half + 1, length - half:length]
    spectrum = np.zeros(length, dtype=complex)
    spectrum[bins] = ((generator.integers(0, 2, bins.size) * 2 - 1)
                      + 1j * (generator.integers(0, 2, bins.size) * 2 - 1))
    signal = np.fft.ifft(spectrum)
    signal *= 2048.0 * 10.0 ** (rms_dbfs / 20.0) / np.sqrt(np.mean(np.abs(signal) ** 2))
    s_i = np.clip(np.round(signal.real), -2048, 2047).astype(np.int64)
    s_q = np.clip(np.round(signal.imag), -2048, 2047).astype(np.int64)
    return s_i, s_q


def run_closed_loop(chip, s_i, s_q, coupling, slots, unmute_slot=0):
    """Run the chip against the air path for `slots` slots, repeating s periodically.

    The ADC word is x12(n) = sat12(s12(n) + (sum c * dac(n - lag)) >>> 15)
    per component. Returns a dictionary of per-slot arrays: the ADC and DAC
    words, the stimulus, the coupling term in 12-bit units (u, before
    saturation) and the estimate e16 used in each slot.
    """
    period = s_i.size
    record = {name: np.zeros(slots, dtype=np.int64)
              for name in ("adc_i", "adc_q", "dac_i", "dac_q", "s_i", "s_q",
                           "u_i", "u_q", "e_i", "e_q")}
    dac_i = record["dac_i"]
    dac_q = record["dac_q"]
    for n in range(slots):
        if n == unmute_slot:
            chip.unmute()
        s_re = int(s_i[n % period])
        s_im = int(s_q[n % period])
        sum_re, sum_im = coupling_term(coupling, dac_i, dac_q, n)
        x_i = sat12(s_re + (sum_re >> 15))
        x_q = sat12(s_im + (sum_im >> 15))
        record["s_i"][n] = s_re
        record["s_q"][n] = s_im
        record["u_i"][n] = sum_re >> 15
        record["u_q"][n] = sum_im >> 15
        record["adc_i"][n] = x_i
        record["adc_q"][n] = x_q
        record["e_i"][n], record["e_q"][n] = chip.estimate
        dac_i[n], dac_q[n] = chip.step(x_i, x_q)
    return record


def cancellation_db(record, start, length, gain):
    """Cancellation over slots start .. start + length - 1, seen at the DAC.

    The residual coupling is dac12 * 32 / G - s12 and the uncancelled
    coupling is u; the figure is 10 log10 of their power ratio.
    """
    window_slice = slice(start, start + length)
    residual = (record["dac_i"][window_slice] * 32.0 / gain - record["s_i"][window_slice]
                + 1j * (record["dac_q"][window_slice] * 32.0 / gain - record["s_q"][window_slice]))
    coupling = record["u_i"][window_slice] + 1j * record["u_q"][window_slice]
    coupling_power = np.sum(np.abs(coupling) ** 2)
    residual_power = np.sum(np.abs(residual) ** 2)
    if coupling_power == 0 or residual_power == 0:
        return float("nan")
    return 10.0 * np.log10(coupling_power / residual_power)
