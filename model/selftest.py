# Reference model self-checks

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import petunia_model as model

SEED = 11

# Reset values that differ between lane counts
RESET_CHECKS = {
    2: {"avg_shift": 4, "floor": 0, "margin": 0x2000},
    3: {"avg_shift": 4, "floor": 0, "margin": 0x3000},
}

# Error limits of the fixed-point transforms against floating point
SCALED_LIMIT = 6.0
UNSCALED_LIMIT = 96.0

failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def random_block(generator, sigma):
    real = np.clip(np.round(generator.normal(0.0, sigma, model.FFT_POINTS)), -32768, 32767)
    imag = np.clip(np.round(generator.normal(0.0, sigma, model.FFT_POINTS)), -32768, 32767)
    return real.astype(np.int64), imag.astype(np.int64)


def check_twiddles():
    worst = 0
    for inverse in (False, True):
        sign = 1.0 if inverse else -1.0
        for index in range(256):
            angle = 2.0 * np.pi * index / model.FFT_POINTS
            expected = (round(32767 * np.cos(angle)), round(sign * 32767 * np.sin(angle)))
            worst = max(worst, abs(model.twiddle(index, inverse)[0] - expected[0]),
                        abs(model.twiddle(index, inverse)[1] - expected[1]))
    check("twiddles", worst == 0, f"quarter-wave table against the direct formula, worst difference {worst}")


def check_transforms(generator):
    worst_forward = 0.0
    worst_inverse = 0.0
    worst_unscaled = 0.0
    for trial in range(10):
        real, imag = random_block(generator, 6000.0)
        result_re, result_im = model.natural_order(*model.fft512(real, imag, inverse=False, scaled=True))
        reference = np.fft.fft(real + 1j * imag) / model.FFT_POINTS
        worst_forward = max(worst_forward, np.max(np.abs(result_re + 1j * result_im - reference)))

        result_re, result_im = model.natural_order(*model.fft512(real, imag, inverse=True, scaled=True))
        reference = np.fft.ifft(real + 1j * imag)
        worst_inverse = max(worst_inverse, np.max(np.abs(result_re + 1j * result_im - reference)))

        # Unscaled forward on a correlator-like block of 39 words
        sparse_re = np.zeros(model.FFT_POINTS, dtype=np.int64)
        sparse_im = np.zeros(model.FFT_POINTS, dtype=np.int64)
        sparse_re[:39] = generator.integers(-300, 300, 39)
        sparse_im[:39] = generator.integers(-300, 300, 39)
        result_re, result_im = model.natural_order(*model.fft512(sparse_re, sparse_im, inverse=False, scaled=False))
        reference = np.fft.fft(sparse_re + 1j * sparse_im)
        worst_unscaled = max(worst_unscaled, np.max(np.abs(result_re + 1j * result_im - reference)))
    check("forward scaled", worst_forward <= SCALED_LIMIT,
          f"worst error {worst_forward:.2f} LSB against DFT/512 (limit {SCALED_LIMIT})")
    check("inverse scaled", worst_inverse <= SCALED_LIMIT,
          f"worst error {worst_inverse:.2f} LSB against IDFT (limit {SCALED_LIMIT})")
    check("forward unscaled", worst_unscaled <= UNSCALED_LIMIT,
          f"worst error {worst_unscaled:.2f} LSB against DFT of 39 words (limit {UNSCALED_LIMIT})")


def check_split_inverse(generator):
    h_re, h_im = random_block(generator, 4000.0)
    whole_re, whole_im = model.fft512(h_re, h_im, inverse=True, scaled=True)
    rx_re, rx_im, tx_re, tx_im = model.split_inverse(h_re, h_im)
    same = (np.array_equal(whole_re[:256], rx_re) and np.array_equal(whole_im[:256], rx_im)
            and np.array_equal(whole_re[256:], tx_re) and np.array_equal(whole_im[256:], tx_im))
    check("split inverse layout", same, "pair-by-pair stages equal the 512-point inverse word for word")

    # Find h(n) where the layout says it is
    natural_re, natural_im = model.natural_order(whole_re, whole_im)
    misplaced = 0
    for sample in range(model.FFT_POINTS):
        pair, local = model.inverse_output_location(sample)
        stored = (rx_re[local], rx_im[local]) if pair == "RX" else (tx_re[local], tx_im[local])
        misplaced += stored != (natural_re[sample], natural_im[sample])
    reference = np.fft.ifft(h_re + 1j * h_im)
    error = np.max(np.abs(natural_re + 1j * natural_im - reference))
    check("split inverse values", misplaced == 0 and error <= SCALED_LIMIT,
          f"{misplaced} samples misplaced, worst error {error:.2f} LSB against IDFT")

    # Banks alternate with the parity of the index
    banks = [model.pair_location(index)[0] for index in range(model.FFT_POINTS)]
    alternate = all(banks[index] != banks[index + 256] for index in range(256))
    check("pair parity", alternate, "operands of every first-stage butterfly lie in different banks")


def check_divide():
    sdd = np.full(model.FFT_POINTS, 1000, dtype=np.int64)
    level = model.spectrum_level(sdd, 4) == (62, 512000)
    level = level and model.spectrum_level(np.full(model.FFT_POINTS, (1 << 32) - 1), 0)[1] == (1 << 41) - 512

    # Spread one bin over 32 bins, across the wrap
    single = np.zeros(model.FFT_POINTS, dtype=np.int64)
    single[0] = 3200
    smoothed = model.smoothed_spectrum(single)
    spread = (list(np.flatnonzero(smoothed)) == list(range(17)) + list(range(497, 512))
              and set(smoothed[smoothed > 0]) == {100})
    flat = set(model.smoothed_spectrum(sdd)) == {1000}

    # Bins at or under the level divide by it, and by 1 when the level is 0
    divisor = np.array([30000, 30000, 100, 100, 62, 63, 10, 0], dtype=np.int64)
    sxd_re = np.array([10000, -10000, 1 << 30, -(1 << 30), 5 << 20, 7, 620, 3], dtype=np.int64)
    sxd_im = np.array([-3000, 3000, 0, 0, 1, -17, -31, -5], dtype=np.int64)
    h_re, h_im, counted = model.divide(sxd_re, sxd_im, divisor, 62)
    truncated = list(h_re[:2]) == [2, -2] and list(h_im[:2]) == [0, 0]
    saturated = list(h_re[2:4]) == [32767, -32768]
    regularized = ([(int(h_re[k]), int(h_im[k])) for k in range(4, 7)] == [(32767, 0), (0, -2), (80, -4)]
                   and counted == 5)
    h_re, h_im, count = model.divide(sxd_re[7:], sxd_im[7:], divisor[7:], 0)
    unit = (int(h_re[0]), int(h_im[0]), count) == (24, -40, 0)
    check("divide", level and spread and flat and truncated and saturated and regularized and unit,
          f"level over all bins {level}, 32-bin circular smoothing {spread and flat}, truncation toward zero"
          f" {truncated}, saturation {saturated}, bins at or under the level divide by it and count {counted}"
          f" of 8 {regularized}, divisor 1 at M = L = 0 {unit}")


def check_power(generator, lanes):
    """The output power check fails a deciding block whose power exceeds four times the previous block's at the same gain."""
    # Pdd 5000 against a previous block of Pdd 1250 in every bin is exactly four times
    bins_re = np.full(model.FFT_POINTS, 50, dtype=np.int64)
    bins_im = np.full(model.FFT_POINTS, 50, dtype=np.int64)
    previous = model.block_power(bins_re // 2, bins_im // 2)
    power = model.block_power(bins_re, bins_im)
    bins_re[0], bins_im[0] = 39, 59
    above = model.block_power(bins_re, bins_im)
    boundary = (previous == 512 * 1250 and power == 512 * 5000 and above == power + 2
                and not model.power_check(power, previous, 32, 32) and model.power_check(above, previous, 32, 32)
                and not model.power_check((1 << 41) - 1, 0, 32, 32) and model.power_check(5, 1, 32, 32)
                and not model.power_check(above, previous, 32, 16) and not model.power_check(5, 1, 16, 0))

    # Blocks after warm-up after a loud, a quiet, a cleared and a quiet block at another gain
    zero = np.zeros(model.TAPS_PER_LANE * lanes, dtype=np.int64)
    registers = dict(model.reset_registers(lanes), floor=1)
    d_re, d_im = random_block(generator, 3000.0)
    own = model.block_power(*model.natural_order(*model.fft512(d_re, d_im)))
    decided = []
    for power_prev, gain_prev, previous_re in ((own // 2, 32, 0), (own // 8, 32, 0), (0, 0, 0),
                                               (own // 8, 32, 20000), (own // 8, 16, 0)):
        spectra = model.new_spectra()
        spectra["block"] = 40
        spectra["sdd"][:] = 1 << 20
        spectra["power_prev"] = power_prev
        spectra["gain_prev"] = gain_prev
        spectra["previous_re"][:] = previous_re
        block = model.estimate_block(spectra, zero, zero, d_re, d_im, 32, registers, True)
        decided.append((block, (spectra["power_prev"], spectra["gain_prev"])))
    (loud, loud_next), (quiet, quiet_next), (cleared, _), (both, _), (stepped, _) = decided
    sums = all(block["power"] == own and following == (own, 32) and block["loads"] for block, following in decided)
    decides = (not loud["fail"] and quiet["power_fail"] and not quiet["change_fail"] and quiet["fail"]
               and quiet["power_prev"] == own // 8 and quiet["gain_prev"] == 32
               and not cleared["power_fail"] and not cleared["fail"])

    # A gain change since the previous block disarms the power check
    disarmed = stepped["gain_prev"] == 16 and not stepped["power_fail"] and not stepped["fail"]

    # Both checks failing is one failing check, so one back-off
    single = (both["change_fail"] and both["power_fail"] and not both["mute"]
              and model.gain_control(32, both["fail"], both["mute"], registers) == (24, False))

    # A warm-up block takes no decision but still passes its power and gain on
    spectra = model.new_spectra()
    spectra["power_prev"] = 1
    spectra["gain_prev"] = 32
    warm = model.estimate_block(spectra, zero, zero, d_re, d_im, 32, registers, False)
    silent = (warm["warmup"] and not warm["fail"] and not warm["power_fail"] and spectra["power_prev"] == own
              and spectra["gain_prev"] == 32)
    check("power check", boundary and sums and decides and disarmed and single and silent,
          f"power at four times the previous block's passes, 2 above fails, a previous power of 0 or another"
          f" gain never fails {boundary}, power and gain taken for the next block {sums}, fails after a quiet"
          f" block only and not after a clear {decides} (power/previous {own / quiet['power_prev']:.1f} and"
          f" {own / loud['power_prev']:.1f}), not after a quiet block at gain 16 {disarmed}, both checks"
          f" failing back off once {single}, warm-up block takes no decision and passes its power and gain"
          f" on {silent}")


def check_empty_block(lanes):
    """A block in which no bin counts takes no decision and loads nothing, even after warm-up."""
    spectra = model.new_spectra()
    spectra["block"] = 40
    spectra["previous_re"][3] = 20000
    spectra["power_prev"] = 12345
    spectra["gain_prev"] = 24
    zero = np.zeros(model.TAPS_PER_LANE * lanes, dtype=np.int64)
    silent = np.zeros(model.FFT_POINTS, dtype=np.int64)
    block = model.estimate_block(spectra, zero, zero, silent, silent, 32, model.reset_registers(lanes), True)
    passed = (block["count"] == 0 and not block["loads"] and not block["warmup"] and not block["fail"]
              and not block["mute"] and block["taps_re"] is None and spectra["block"] == 41
              and not spectra["previous_re"].any() and spectra["power_prev"] == 0 and spectra["gain_prev"] == 32)
    check("empty block", passed,
          f"count {block['count']}, loads {block['loads']}, fail {block['fail']}, mute {block['mute']},"
          f" PREV written with zeros {not spectra['previous_re'].any()}, previous power and gain taken as"
          f" {spectra['power_prev']} and {spectra['gain_prev']}")


def check_averaging():
    shifts = [model.averaging_shift(block, 4) for block in range(20)]
    expected = [0, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3, 3, 3, 3, 3, 4, 4, 4, 4, 4]
    warmup = [block for block in range(20) if model.warming_up(block, 4)]
    short = [block for block in range(6) if model.warming_up(block, 2)]
    raised = [block for block in range(20) if model.warming_up(block, 7, taps_valid=True)]
    loads = model.average(np.array([5]), np.array([-5]), np.array([7]),
                          np.array([3]), np.array([-3]), np.array([2]), np.array([1]), 0)
    loaded = [int(loads[0][0]), int(loads[1][0]), int(loads[2][0])] == [3 << 16, -3 << 16, 5]
    step = model.average(np.array([0]), np.array([0]), np.array([100]),
                         np.array([1]), np.array([-1]), np.array([0]), np.array([0]), 2)
    floored = [int(step[0][0]), int(step[1][0]), int(step[2][0])] == [16384, -16384, 75]
    passed = (shifts == expected and warmup == list(range(15)) and short == [0, 1, 2] and not raised
              and loaded and floored)
    check("averaging", passed,
          f"shifts {shifts[:16]}, warm-up blocks {warmup[0]}..{warmup[-1]} at AVG_SHIFT 4, "
          f"{short} at 2, {raised} at 7 with taps valid, load {loaded}, floor of the difference {floored}")


def check_converter():
    accumulator = 0
    for sample in range(4000):
        hp, accumulator = model.dc_removal(300 << 4, accumulator, 6)
    settled = abs(hp) <= 1
    full = model.output_stage(32767, -32768, 48, False) == 2047
    negative = model.output_stage(-32768, 32767, 48, False) == -2048
    muted = model.output_stage(1000, 0, 32, True) == 0
    unity = model.output_stage(1600, 0, 32, False) == 100
    check("converter", settled and full and negative and muted and unity,
          f"DC settles {settled} (hp {hp}), saturation {full and negative}, mute {muted}, unity gain {unity}")


def check_correlator(generator, lanes):
    tap_count = model.TAPS_PER_LANE * lanes
    hp_re = generator.integers(-20000, 20000, 512)
    hp_im = generator.integers(-20000, 20000, 512)
    past_re = generator.integers(-20000, 20000, 512 + tap_count - 1)
    past_im = generator.integers(-20000, 20000, 512 + tap_count - 1)
    rw_re, rw_im = model.correlate(hp_re, hp_im, past_re, past_im, tap_count)
    mismatch = 0
    lags = (0, 5, 12, tap_count - 2, tap_count - 1)
    for lag in lags:
        sum_re = 0
        sum_im = 0
        for t in range(512):
            d_re = int(past_re[t + tap_count - 1 - lag])
            d_im = int(past_im[t + tap_count - 1 - lag])
            sum_re += (int(hp_re[t]) * d_re + int(hp_im[t]) * d_im) >> 8
            sum_im += (int(hp_im[t]) * d_re - int(hp_re[t]) * d_im) >> 8
        mismatch += (model.sat16(sum_re >> 14) != rw_re[lag]) + (model.sat16(sum_im >> 14) != rw_im[lag])
    check("correlator", mismatch == 0, f"{mismatch} words of the lags {lags} differ from a scalar evaluation")


def check_peak(lanes):
    taps_re = np.zeros(39, dtype=np.int64)
    taps_im = np.zeros(39, dtype=np.int64)
    taps_re[9] = 8192
    taps_im[9] = -4096
    taps_re[20] = -12288
    register = model.tap_peak_register(taps_re, taps_im)
    tie = model.tap_peak(np.array([100, -100]), np.array([0, 0]))
    big = model.tap_peak(np.array([32767]), np.array([32767]))
    # Find a peak at the last tap
    last = model.TAPS_PER_LANE * lanes - 1
    end_re = np.zeros(last + 1, dtype=np.int64)
    end_im = np.zeros(last + 1, dtype=np.int64)
    end_re[last - 1] = 4096
    end_im[last] = -8192
    end = model.tap_peak_register(end_re, end_im)
    passed = (register == ((96 << 8) | 9) and tie == (0, 0) and big == (0, 255)
              and end == ((64 << 8) | last))
    check("tap peak", passed, f"register 0x{register:04x}, tie {tie}, saturated {big}, last tap {last}: 0x{end:04x}")


def check_convergence(lanes):
    """Closed loop from the register reset values: warm-up, gain ramp, converged taps."""
    generator = np.random.default_rng(SEED)
    s_i, s_q = model.multicarrier(generator, 16384)
    chip = model.Chip(lanes=lanes)
    coupling = {chip.registers["delay"] + 9: (8192, 4096)}
    warmup = (1 << chip.registers["avg_shift"]) - 1
    blocks = warmup + 20
    slots = warmup * (512 + chip.warmup_gap_slots) + (blocks - warmup) * (512 + chip.gap_slots)
    record = model.run_closed_loop(chip, s_i, s_q, coupling, slots)
    done = [block for block in chip.blocks if "end_slot" in block]
    quiet = all(block["gain_after"] == 8 and "load_slot" not in block for block in done[:warmup])
    gains = [block["gain_after"] for block in done[warmup:]]
    reached = 32 in gains

    # Hold the target gain without a failing check once it is reached
    held = reached and all(gain == 32 for gain in gains[gains.index(32):])

    # Measure after the last load that a whole window follows
    loaded = [number for number, block in enumerate(done) if block.get("load_slot", slots) + 512 <= slots]
    if not loaded:
        check("convergence", False, f"no tap load with a whole window after it, muted {chip.muted}")
        return
    last = done[loaded[-1]]
    cancellation = model.cancellation_db(record, last["load_slot"], 512, last["gain_after"])
    peak = last["peak"]
    passed = (quiet and reached and held and not chip.muted and peak[0] == 9 and abs(peak[1] - 96) <= 12
              and cancellation >= 10.0)
    check("convergence", passed,
          f"reset values: {warmup} warm-up blocks quiet {quiet}, gains after them {gains}, "
          f"muted {chip.muted}; block {loaded[-1]}: TAP_PEAK {peak[0]}/{peak[1]}, "
          f"cancellation {cancellation:.1f} dB (need no mute, gain 32 reached and held, index 9, magnitude"
          " 96 +- 12, 10 dB)")


def check_unmute(lanes):
    chip = model.Chip(lanes=lanes, registers={"gain_min": 12})
    chip.unmute()
    chip.gain = 20
    chip.unmute()
    ignored = chip.gain == 20 and not chip.muted
    reset = {name: chip.registers[name] for name in RESET_CHECKS[lanes]}
    chip.store("floor", 0x41)
    stored = chip.registers["floor"]
    check("unmute", ignored and stored == 1 and reset == RESET_CHECKS[lanes],
          f"unmute while not muted leaves the gain at {chip.gain}; reset AVG_SHIFT {reset['avg_shift']},"
          f" FLOOR {reset['floor']} (4 bits, a write of 0x41 stores {stored}), MARGIN 0x{reset['margin']:04X}"
          f" at {lanes} lanes")


def check_delay_write(lanes):
    """A DELAY write mutes, drops the block in progress and clears the memories before an unmute."""
    chip = model.Chip(lanes=lanes, registers={"gain_min": 12})
    chip.unmute()
    chip.gain = 20
    chip.taps_valid = True
    chip.taps_re[3] = 1000
    chip.spectra["power_prev"] = 1 << 30
    chip.spectra["gain_prev"] = 20
    for slot in range(100):
        chip.step(300, -200)
    capturing = chip.phase == "capture"
    chip.write("delay", 6)
    muted = chip.muted and chip.gain == 12 and not chip.taps_valid and chip.registers["delay"] == 6
    early = chip.unmute()
    slots = 0
    while chip.phase == "clear" and slots < 2000:
        chip.step(300, -200)
        slots += 1
    cleared = (not chip.taps_re.any() and chip.spectra["block"] == 0 and chip.spectra["power_prev"] == 0
               and chip.spectra["gain_prev"] == 0 and not chip.blocks)
    late = chip.unmute()
    passed = capturing and muted and not early and cleared and late and slots == 412 + chip.clear_slots
    check("delay write", passed,
          f"muted at GAIN_MIN with taps_valid 0 {muted}, unmute during the clear ignored {not early}, "
          f"clear after the dropped capture in {slots} slots with taps, block count, previous power and gain at zero"
          f" {cleared}, "
          f"unmute then accepted {late}")


def main():
    parser = argparse.ArgumentParser(description="Run the reference model's self-checks at one lane count.")
    parser.add_argument("--lanes", type=int, default=2, choices=sorted(RESET_CHECKS))
    lanes = parser.parse_args().lanes
    print(f"model self-checks at {lanes} lanes ({model.TAPS_PER_LANE * lanes} taps)", flush=True)
    generator = np.random.default_rng(SEED)
    check_twiddles()
    check_transforms(generator)
    check_split_inverse(generator)
    check_divide()
    check_power(np.random.default_rng(SEED), lanes)
    check_empty_block(lanes)
    check_averaging()
    check_converter()
    check_correlator(generator, lanes)
    check_peak(lanes)
    check_unmute(lanes)
    check_delay_write(lanes)
    check_convergence(lanes)
    if failures:
        print(f"FAILED: {', '.join(failures)}")
        sys.exit(1)
    print(f"all model checks passed at {lanes} lanes")


if __name__ == "__main__":
    main()
