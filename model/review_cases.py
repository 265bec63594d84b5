# Estimator review cases 16 to 20 on the reference model

import argparse
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import petunia_model as model

PERIOD = 16384
TAP_INDEX = 9
COUPLING = (8192, 4096)
PROCESSES = 3
SEEDS = (1, 2, 3)

# Chip gaps in slots after the capture (normal block, warm-up block, check)
GAP = 700
WARMUP_GAP = 520
WARMUP_BLOCK = model.BLOCK_SLOTS + WARMUP_GAP
NORMAL_BLOCK = model.BLOCK_SLOTS + GAP

# Blocks after the unmute whose loads are measured, as in the closed-loop table
MEASURED = range(40, 45)

# Blocks run, one more than measured so that the last load has its window
BLOCKS = 46


def source(seed, occupied=1.0, rms_dbfs=-12.0, carrier=0.0):
    """Multicarrier source, with a carrier holding the power fraction `carrier`, as 12-bit words."""
    generator = np.random.default_rng(seed)
    if carrier == 0.0:
        return model.multicarrier(generator, PERIOD, occupied=occupied, rms_dbfs=rms_dbfs)
    white_dbfs = rms_dbfs + 10.0 * np.log10(1.0 - carrier)
    white_i, white_q = model.multicarrier(generator, PERIOD, occupied=occupied, rms_dbfs=white_dbfs)

    # Place the carrier off the 512-bin grid
    amplitude = 2048.0 * 10.0 ** (rms_dbfs / 20.0) * np.sqrt(carrier)
    tone = amplitude * np.exp(2j * np.pi * 2245 * np.arange(PERIOD) / PERIOD)
    s_i = np.clip(np.round(white_i + tone.real), -2048, 2047).astype(np.int64)
    s_q = np.clip(np.round(white_q + tone.imag), -2048, 2047).astype(np.int64)
    return s_i, s_q


class Bench:
    """Air path around the chip, with paths and host actions that change during the run."""

    def __init__(self, chip, s_i, s_q, paths, capacity):
        self.chip = chip
        self.s_i = s_i
        self.s_q = s_q
        self.paths = dict(paths)
        self.record = {name: np.zeros(capacity, dtype=np.int64)
                       for name in ("dac_i", "dac_q", "s_i", "s_q", "u_i", "u_q")}
        self.slot = 0

    def step(self):
        n = self.slot
        record = self.record
        sum_re, sum_im = model.coupling_term(self.paths, record["dac_i"], record["dac_q"], n)
        s_re = int(self.s_i[n % PERIOD])
        s_im = int(self.s_q[n % PERIOD])
        record["s_i"][n] = s_re
        record["s_q"][n] = s_im
        record["u_i"][n] = sum_re >> 15
        record["u_q"][n] = sum_im >> 15
        x_i = model.sat12(s_re + (sum_re >> 15))
        x_q = model.sat12(s_im + (sum_im >> 15))
        record["dac_i"][n], record["dac_q"][n] = self.chip.step(x_i, x_q)
        self.slot += 1

    def run(self, slots):
        for _ in range(slots):
            self.step()

    def run_until(self, condition, limit):
        """Step until condition(chip) holds before a slot; returns False at the limit."""
        for _ in range(limit):
            if condition(self.chip):
                return True
            self.step()
        return condition(self.chip)

    def cancellation(self, block):
        """Cancellation over the 512 slots after a load, or None without a whole window."""
        start = block.get("load_slot")
        if start is None or start + model.BLOCK_SLOTS > self.slot:
            return None
        return model.cancellation_db(self.record, start, model.BLOCK_SLOTS, block["gain_after"])

    def window_powers(self, block):
        """Coupling and residual power over the window after a load."""
        start = block["load_slot"]
        span = slice(start, start + model.BLOCK_SLOTS)
        record = self.record
        gain = block["gain_after"]
        residual = (record["dac_i"][span] * 32.0 / gain - record["s_i"][span]
                    + 1j * (record["dac_q"][span] * 32.0 / gain - record["s_q"][span]))
        coupling = record["u_i"][span] + 1j * record["u_q"][span]
        return float(np.sum(np.abs(coupling) ** 2)), float(np.sum(np.abs(residual) ** 2))


def tracking_slots(blocks, warmup_blocks=15):
    return warmup_blocks * WARMUP_BLOCK + (blocks - warmup_blocks) * NORMAL_BLOCK


def finished(chip, first=0):
    return [block for block in chip.blocks[first:] if "end_slot" in block]


def measured_figures(bench, blocks):
    """Power-mean cancellation over the measured loads, and the worst single one."""
    coupling = 0.0
    residual = 0.0
    singles = []
    for number in MEASURED:
        if number >= len(blocks) or "load_slot" not in blocks[number]:
            continue
        if blocks[number]["load_slot"] + model.BLOCK_SLOTS > bench.slot:
            continue
        powers = bench.window_powers(blocks[number])
        coupling += powers[0]
        residual += powers[1]
        singles.append(bench.cancellation(blocks[number]))
    if not singles or residual == 0.0:
        return None, None
    return 10.0 * np.log10(coupling / residual), min(singles)


def lowest(values):
    present = [value for value in values if value is not None]
    return min(present) if present else float("nan")


def run_parallel(function, settings):
    with multiprocessing.Pool(min(PROCESSES, len(settings))) as pool:
        return pool.map(function, settings)


def verdict(case, passed, bound):
    print(f"review case {case}: {'PASS' if passed else 'FAIL'} ({bound})", flush=True)
    return passed


# Case 16: band-limited source and the gain ramp

def band_limited_run(setting):
    seed, rms_dbfs, lanes = setting
    occupied = 0.8
    s_i, s_q = source(seed, occupied=occupied, rms_dbfs=rms_dbfs)
    chip = model.Chip(lanes=lanes)
    slots = tracking_slots(BLOCKS)
    bench = Bench(chip, s_i, s_q, {6 + TAP_INDEX: COUPLING}, slots)
    chip.unmute()
    bench.run(slots)
    blocks = finished(chip)
    loads = [block for block in blocks if "load_slot" in block]
    zero_loads = sum(1 for block in loads if not block["taps_re"].any() and not block["taps_im"].any())
    empty_blocks = sum(1 for block in blocks if block["count"] == 0)
    gains = [block["gain_after"] for block in loads]
    mute_block = next((number for number, block in enumerate(blocks) if block.get("muted_after")), None)
    cancellation, worst = measured_figures(bench, blocks)
    peaks = sorted(set(blocks[number]["peak"][0] for number in MEASURED
                       if number < len(blocks) and blocks[number]["peak"] is not None))

    # Output spectrum in the guard against the band over the last load's window
    half = int(round(occupied * model.FFT_POINTS / 2))
    guard_ratio = None
    windowed = [block for block in loads if block["load_slot"] + model.BLOCK_SLOTS <= bench.slot]
    if windowed:
        start = windowed[-1]["load_slot"]
        dac = bench.record["dac_i"][start:start + 512] + 1j * bench.record["dac_q"][start:start + 512]
        spectrum = np.abs(np.fft.fft(dac)) ** 2
        guard = np.mean(spectrum[half + 16:model.FFT_POINTS - half - 16])
        band = np.mean(np.r_[spectrum[:half - 8], spectrum[model.FFT_POINTS - half + 8:]])
        if band > 0.0:
            guard_ratio = 10.0 * np.log10(max(guard, 1e-9) / band)
    counts = [block["count"] for block in blocks]

    # Largest estimate in the guard bins and where the first failing check found its change
    guard_bins = np.r_[half + 1:model.FFT_POINTS - half]
    guard_estimate = max(float(np.max(np.hypot(block["h_re"][guard_bins], block["h_im"][guard_bins])))
                         for block in blocks) / 32768.0
    failing = next((block for block in loads if block["fail"] or block["mute"]), None)
    fail_bin = None
    if failing is not None:
        number = blocks.index(failing)
        previous = blocks[number - 1]
        change = (np.square(failing["h_re"] - previous["h_re"]) + np.square(failing["h_im"] - previous["h_im"]))
        fail_bin = int(np.argmax(change))
        fail_check = np.sqrt(failing["vmax"] / 1024.0) / 32768.0
    return {
        "seed": seed, "rms_dbfs": rms_dbfs, "muted": chip.muted, "mute_block": mute_block,
        "gains": gains, "zero_loads": zero_loads, "empty_blocks": empty_blocks, "loads": len(loads),
        "cancellation": cancellation, "worst": worst, "peaks": peaks, "guard_ratio": guard_ratio,
        "count_range": (min(counts), max(counts)),
        "fails": sum(1 for block in loads if block["fail"]),
        "power_fails": [block["gain"] for block in loads if block["power_fail"]],
        "guard_estimate": guard_estimate,
        "fail_bin": None if fail_bin is None else (fail_bin, failing["gain"], round(float(fail_check), 2)),
    }


def case16(lanes):
    print("review case 16: source in 80% of the channel, gain ramp from GAIN_MIN at the reset values,"
          f" path 0.25 + 0.125j at tap {TAP_INDEX}, {BLOCKS} blocks, seeds {SEEDS}", flush=True)
    settings = [(seed, level, lanes) for level in (-12.0, -20.0) for seed in SEEDS]
    results = run_parallel(band_limited_run, settings)
    passed = True
    for result in results:
        reached = 32 in result["gains"]
        good = (not result["muted"] and result["mute_block"] is None and reached and result["zero_loads"] == 0
                and result["peaks"] == [TAP_INDEX] and result["cancellation"] is not None
                and result["cancellation"] >= 5.0)
        passed = passed and good
        cancellation = "-" if result["cancellation"] is None else f"{result['cancellation']:.1f} dB"
        guard = "-" if result["guard_ratio"] is None else f"{result['guard_ratio']:.1f} dB"
        print(f"  {result['rms_dbfs']:.0f} dBFS seed {result['seed']}: muted {result['muted']}"
              f" (first mute after block {result['mute_block']}), loads {result['loads']}, failing checks"
              f" {result['fails']} (power check at the gains {result['power_fails']}), gains {result['gains'][:10]}, all-zero loads {result['zero_loads']},"
              f" blocks with count 0 {result['empty_blocks']}, counting bins {result['count_range'][0]}.."
              f"{result['count_range'][1]}, TAP_PEAK index in blocks 40-44 {result['peaks']},"
              f" cancellation {cancellation} (worst block {lowest([result['worst']]):.1f}),"
              f" guard against band {guard}, largest |H| in the guard {result['guard_estimate']:.2f},"
              f" first failing check (bin, gain, statistic) {result['fail_bin']}", flush=True)
    return verdict(16, passed, "every run: no mute, gain 32 reached, no all-zero load, TAP_PEAK index 9"
                               " and at least 5 dB in blocks 40 to 44")


# Case 17: DELAY write

def delay_write_run(setting):
    variant, lanes = setting
    s_i, s_q = source(SEEDS[0])
    chip = model.Chip(lanes=lanes)
    capacity = tracking_slots(35) + 4 * NORMAL_BLOCK + tracking_slots(BLOCKS)
    bench = Bench(chip, s_i, s_q, {6 + TAP_INDEX: COUPLING}, capacity)
    chip.unmute()
    bench.run(tracking_slots(35))
    before = finished(chip)
    converged = lowest([bench.cancellation(block) for block in before[-3:]])

    # Bring the chip to the moment of the write
    if variant == "track_en cleared first":
        chip.track = False
        bench.run_until(lambda chip: chip.phase == "idle", 2 * NORMAL_BLOCK)
    elif variant == "write in a capture":
        bench.run_until(lambda chip: chip.phase == "capture" and chip.phase_slot == 256, 2 * NORMAL_BLOCK)
    else:
        bench.run_until(lambda chip: chip.phase == "estimate" and chip.pending["loads"]
                        and chip.phase_slot == chip.check_slot + 50, 2 * NORMAL_BLOCK)
    pending = chip.pending if chip.phase == "estimate" else None
    block_count = len(chip.blocks)
    write_slot = bench.slot
    chip.write("delay", 7)
    state = (chip.muted, chip.gain, chip.taps_valid)
    early_unmute = chip.unmute()

    # Let the clear run, trying the unmute every 100 slots
    accepted = False
    cleared = False
    clear_slots = 0
    while not accepted and bench.slot - write_slot < 3 * NORMAL_BLOCK:
        bench.run(100)
        if chip.phase != "clear" and not clear_slots:
            clear_slots = bench.slot - write_slot
            cleared = (not chip.taps_re.any() and not chip.taps_im.any() and not chip.taps_valid
                       and not chip.spectra["sdd"].any() and not chip.spectra["sxd_re"].any()
                       and not chip.spectra["previous_re"].any() and chip.spectra["block"] == 0)
        accepted = chip.unmute()
    unmute_slot = bench.slot
    chip.track = True
    silent = (not bench.record["dac_i"][write_slot:unmute_slot].any()
              and not bench.record["dac_q"][write_slot:unmute_slot].any())
    dropped = len(chip.blocks) == block_count and (pending is None or "load_slot" not in pending)

    # Converge at the new lags
    first = len(chip.blocks)
    bench.run(tracking_slots(BLOCKS))
    after = finished(chip, first)
    warmup_quiet = all("load_slot" not in block for block in after[:15])
    cancellation, worst = measured_figures(bench, after)
    peaks = sorted(set(after[number]["peak"][0] for number in MEASURED
                       if number < len(after) and after[number]["peak"] is not None))
    return {
        "variant": variant, "converged": converged, "state": state, "early_unmute": early_unmute,
        "clear_slots": clear_slots, "cleared": cleared, "accepted": accepted, "silent": silent,
        "dropped": dropped, "warmup_quiet": warmup_quiet, "muted": chip.muted, "peaks": peaks,
        "cancellation": cancellation, "worst": worst, "unmute_after": unmute_slot - write_slot,
    }


def case17(lanes):
    print(f"review case 17: converge at DELAY 6 with the path at lag 15 (tap {TAP_INDEX}), then write DELAY 7;"
          " the host retries the unmute every 100 slots", flush=True)
    variants = ["track_en cleared first", "write in a capture", "write after a check, before its load"]
    results = run_parallel(delay_write_run, [(variant, lanes) for variant in variants])
    passed = True
    for result in results:
        muted, gain, taps_valid = result["state"]
        good = (muted and gain == model.RESET_REGISTERS["gain_min"] and not taps_valid
                and not result["early_unmute"] and result["cleared"] and result["accepted"]
                and result["silent"] and result["dropped"] and result["warmup_quiet"]
                and not result["muted"] and result["peaks"] == [TAP_INDEX - 1]
                and result["cancellation"] is not None and result["cancellation"] >= 10.0)
        passed = passed and good
        cancellation = "-" if result["cancellation"] is None else f"{result['cancellation']:.1f} dB"
        print(f"  {result['variant']}: {result['converged']:.1f} dB before the write; at the write muted"
              f" {muted}, gain {gain}, taps_valid {int(taps_valid)}; unmute at once ignored"
              f" {not result['early_unmute']}; clear done within {result['clear_slots']} slots with taps,"
              f" spectra, PREV and block count at zero {result['cleared']}; dropped block loaded nothing"
              f" {result['dropped']}; output zero until the unmute {result['silent']} (accepted"
              f" {result['unmute_after']} slots after the write); 15 warm-up blocks without a load"
              f" {result['warmup_quiet']}; TAP_PEAK index in blocks 40-44 {result['peaks']}, cancellation"
              f" {cancellation} (worst block {lowest([result['worst']]):.1f}), muted at the end"
              f" {result['muted']}", flush=True)
    return verdict(17, passed, "each variant: muted at GAIN_MIN with taps_valid 0 at the write, early"
                               " unmute ignored, memories cleared, no load from the dropped block, warm-up"
                               " after the unmute, TAP_PEAK index 8 and at least 10 dB in blocks 40 to 44")


# Case 18: AVG_SHIFT raised after convergence

def avg_shift_run(setting):
    seed, raised_shift, lanes = setting
    s_i, s_q = source(seed)
    chip = model.Chip(lanes=lanes)
    capacity = tracking_slots(35) + 85 * NORMAL_BLOCK
    bench = Bench(chip, s_i, s_q, {6 + TAP_INDEX: COUPLING}, capacity)
    chip.unmute()
    bench.run(tracking_slots(35))

    # Raise AVG_SHIFT and move the path from tap 9 to tap 12
    first = len(chip.blocks)
    chip.write("avg_shift", raised_shift)
    bench.paths = {6 + 12: COUPLING}
    bench.run(50 * NORMAL_BLOCK)
    raised = finished(chip, first)
    loads = sum(1 for block in raised if "load_slot" in block)
    warmups = sum(1 for block in raised if block["warmup"])
    shifts = sorted(set(block["shift"] for block in raised))
    checks = [np.sqrt(block["vmax"] / 1024.0) / 32768.0 for block in raised]
    moved = raised[-1]["peak"]
    muted_moving = chip.muted
    moved_cancellation = lowest([bench.cancellation(block) for block in raised[-3:]])

    # Add a strong path that makes the loop unstable at the gain 32
    first = len(chip.blocks)
    gain_before = chip.gain
    bench.paths = {6 + 12: COUPLING, 6 + 4: (24576, 24576)}
    bench.run(30 * NORMAL_BLOCK)
    stepped = finished(chip, first)
    first_fail = next((number for number, block in enumerate(stepped) if block["fail"] or block["mute"]), None)
    failing = ("-" if first_fail is None else
               "+".join(name for name, key in (("change", "change_fail"), ("power", "power_fail"), ("mute", "mute"))
                        if stepped[first_fail][key]))
    raised_power = sum(1 for block in raised if block["power_fail"])
    step_start = stepped[0]["capture_start"]
    full_scale = float(np.mean(np.maximum(np.abs(bench.record["dac_i"][step_start:bench.slot]),
                                          np.abs(bench.record["dac_q"][step_start:bench.slot])) >= 2047))
    return {
        "seed": seed, "raised_shift": raised_shift, "blocks": len(raised), "loads": loads, "warmups": warmups,
        "shifts": shifts, "check_max": max(checks), "peak": moved, "muted_moving": muted_moving,
        "moved_cancellation": moved_cancellation, "gain_before": gain_before, "first_fail": first_fail,
        "failing": failing, "raised_power": raised_power,
        "step_ratios": [round(block["power"] / max(block["power_prev"], 1), 1) for block in stepped[:8]],
        "step_checks": [round(float(np.sqrt(block["vmax"] / 1024.0) / 32768.0), 2) for block in stepped[:8]],
        "step_gains": [block.get("gain_after") for block in stepped[:8]], "muted": chip.muted,
        "full_scale": full_scale,
        "final": lowest([bench.cancellation(block) for block in stepped[-3:]]),
    }


def case18(lanes):
    print("review case 18: converge at the reset values (35 blocks), write AVG_SHIFT 7 (and 4, unchanged, for"
          " reference) and move the path from tap 9 to tap 12 (50 blocks), then add a path of 0.75 + 0.75j at"
          " tap 4, which makes the loop unstable at the gain 32 (30 blocks)", flush=True)
    results = run_parallel(avg_shift_run, [(seed, shift, lanes) for shift in (7, 4) for seed in SEEDS])
    passed = True
    for result in results:
        good = (result["warmups"] == 0 and result["loads"] == result["blocks"] and not result["muted_moving"]
                and result["peak"][0] == 12 and result["first_fail"] is not None and result["first_fail"] <= 4)
        if result["raised_shift"] == 7:
            passed = passed and good
        print(f"  AVG_SHIFT {result['raised_shift']} seed {result['seed']}: after the write {result['blocks']}"
              f" blocks, {result['loads']} loads, {result['warmups']} warm-up blocks, shifts {result['shifts']},"
              f" largest check {result['check_max']:.2f}, muted {result['muted_moving']}, TAP_PEAK"
              f" {result['peak']}, {result['moved_cancellation']:.1f} dB; step at gain {result['gain_before']}:"
              f" first failing check in block {result['first_fail']} after the step ({result['failing']}), checks"
              f" {result['step_checks']}, power/previous {result['step_ratios']}, gains {result['step_gains']}, DAC at full scale in"
              f" {100 * result['full_scale']:.0f}% of the slots after the step, {result['final']:.1f} dB at the"
              f" end, muted at the end {result['muted']}", flush=True)
    return verdict(18, passed, "each run at AVG_SHIFT 7: every block after the raise checks and loads, TAP_PEAK"
                               " moves to 12 without a mute, and a check fails within 5 blocks of the large step")


# Case 19: path at the last taps

def end_taps_run(setting):
    seed, first_tap, lanes = setting
    second = (-4096, 6144)
    s_i, s_q = source(seed)
    chip = model.Chip(lanes=lanes)
    slots = tracking_slots(BLOCKS)
    bench = Bench(chip, s_i, s_q, {6 + first_tap: COUPLING, 7 + first_tap: second}, slots)
    chip.unmute()
    bench.run(slots)
    blocks = finished(chip)
    cancellation, worst = measured_figures(bench, blocks)
    taps = [blocks[number] for number in MEASURED if number < len(blocks) and "load_slot" in blocks[number]]
    errors = []
    for offset, path in enumerate((COUPLING, second)):
        target = complex(*path)
        loaded = np.mean([complex(block["taps_re"][first_tap + offset], block["taps_im"][first_tap + offset])
                          for block in taps])
        errors.append((loaded / 32768.0, abs(loaded - target) / abs(target)))
    return {"seed": seed, "first_tap": first_tap, "cancellation": cancellation, "worst": worst,
            "errors": errors, "muted": chip.muted}


def case19(lanes):
    last = model.TAPS_PER_LANE * lanes - 2
    print(f"review case 19: paths 0.25 + 0.125j and -0.125 + 0.1875j at the last taps {last} and {last + 1},"
          f" against the same paths at taps 8 and 9, reset values, {BLOCKS} blocks, seeds {SEEDS}", flush=True)
    results = run_parallel(end_taps_run, [(seed, tap, lanes) for tap in (last, 8) for seed in SEEDS])
    passed = True
    by_tap = {}
    for result in results:
        by_tap.setdefault(result["first_tap"], []).append(result)
        close = all(error <= 0.1 for _, error in result["errors"])
        passed = passed and close and not result["muted"] and result["cancellation"] is not None
        taps = ", ".join(f"T({result['first_tap'] + offset}) = {value.real:.3f}{value.imag:+.3f}j"
                         f" ({100 * error:.0f}% off)" for offset, (value, error) in enumerate(result["errors"]))
        print(f"  taps {result['first_tap']}/{result['first_tap'] + 1} seed {result['seed']}: {taps},"
              f" cancellation {lowest([result['cancellation']]):.1f} dB (worst block {lowest([result['worst']]):.1f}),"
              f" muted {result['muted']}", flush=True)
    end = np.mean([result["cancellation"] for result in by_tap[last]])
    middle = np.mean([result["cancellation"] for result in by_tap[8]])
    print(f"  mean cancellation {end:.1f} dB at taps {last}/{last + 1} against {middle:.1f} dB at taps 8/9"
          " (the removed taper would have loaded 0.375 and 0.125 of the paths at the last two taps)", flush=True)
    passed = passed and end >= middle - 2.0
    return verdict(19, passed, "mean loaded taps in blocks 40 to 44 within 10% of the paths, and the mean"
                               f" cancellation at taps {last}/{last + 1} at most 2 dB under that at taps 8/9")


# Case 20: white source with a strong carrier

def carrier_run(setting):
    seed, fraction, lanes = setting
    s_i, s_q = source(seed, carrier=fraction)
    chip = model.Chip(lanes=lanes)
    slots = tracking_slots(BLOCKS)
    bench = Bench(chip, s_i, s_q, {6 + TAP_INDEX: COUPLING}, slots)
    chip.unmute()
    bench.run(slots)
    blocks = finished(chip)
    cancellation, worst = measured_figures(bench, blocks)
    loads = [block for block in blocks if "load_slot" in block]
    target = next((number for number, block in enumerate(blocks) if block.get("gain_after") == 32), None)
    settled = [np.sqrt(block["vmax"] / 1024.0) / 32768.0 for block in blocks[30:] if "load_slot" in block]
    return {"seed": seed, "fraction": fraction, "cancellation": cancellation, "worst": worst,
            "muted": chip.muted, "fails": sum(1 for block in loads if block["fail"]), "target": target,
            "power_fails": [block["gain"] for block in loads if block["power_fail"]],
            "check_max": max(settled) if settled else float("nan")}


def case20(lanes):
    print("review case 20: white source with a carrier holding the fraction a of the output power,"
          f" -12 dBFS, path at tap {TAP_INDEX}, reset values, {BLOCKS} blocks, seeds {SEEDS}", flush=True)
    fractions = (0.0, 0.1, 0.25)
    results = run_parallel(carrier_run, [(seed, fraction, lanes) for fraction in fractions for seed in SEEDS])
    means = {}
    passed = True
    for fraction in fractions:
        rows = [result for result in results if result["fraction"] == fraction]
        for result in rows:
            passed = passed and not result["muted"] and result["cancellation"] is not None
            print(f"  a = {fraction} seed {result['seed']}: muted {result['muted']}, failing checks"
                  f" {result['fails']} (power check at the gains {result['power_fails']}), gain 32 at block {result['target']}, largest check from block 30"
                  f" {result['check_max']:.2f}, cancellation {lowest([result['cancellation']]):.1f} dB"
                  f" (worst block {lowest([result['worst']]):.1f})", flush=True)
        values = [result["cancellation"] for result in rows if result["cancellation"] is not None]
        means[fraction] = float(np.mean(values)) if values else float("nan")
        print(f"  a = {fraction}: mean {means[fraction]:.1f} dB", flush=True)
    print(f"  the model reaches {means[0.1]:.1f} dB at a = 0.1 and {means[0.25]:.1f} dB at a = 0.25, that is"
          f" {means[0.0] - means[0.1]:.1f} and {means[0.0] - means[0.25]:.1f} dB under the white source's"
          f" {means[0.0]:.1f} dB", flush=True)
    passed = passed and means[0.1] >= means[0.0] - 4.0 and means[0.25] >= means[0.0] - 10.0
    return verdict(20, passed, "no mute, and the mean over the seeds at most 4 dB (a = 0.1) and 10 dB"
                               " (a = 0.25) under the white source's")


CASES = {16: case16, 17: case17, 18: case18, 19: case19, 20: case20}


def main():
    parser = argparse.ArgumentParser(description="Run the estimator review cases on the reference model.")
    parser.add_argument("cases", nargs="*", type=int, default=sorted(CASES))
    parser.add_argument("--lanes", type=int, default=2, choices=(2, 3))
    arguments = parser.parse_args()
    print(f"review cases at {arguments.lanes} lanes ({model.TAPS_PER_LANE * arguments.lanes} taps)", flush=True)
    failed = [case for case in arguments.cases if not CASES[case](arguments.lanes)]
    if failed:
        print(f"FAILED review cases at {arguments.lanes} lanes: {', '.join(map(str, failed))}", flush=True)
        sys.exit(1)
    print(f"all review cases passed at {arguments.lanes} lanes", flush=True)


if __name__ == "__main__":
    main()
