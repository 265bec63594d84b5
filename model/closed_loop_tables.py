# Closed-loop tables of the reference model

import argparse
import json
import math
import os
import sys
import time

# Keep each worker on one thread
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

import multiprocessing

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import petunia_model as model
from review_cases import source

PROCESSES = 4

# Chip gaps in slots after the capture
GAP = 700
WARMUP_GAP = 520

# Paths as tap index and coupling in Q1.15
ONE_PATH = {9: (8192, 4096)}
STRONG_PATH = {9: (16384, 8192)}
THREE_PATHS = {2: (9830, 3277), 9: (-2621, 3932), 24: (1638, -1311)}
ADDED_PATH = (20, (16384, 0))
MOVED_PATH = {12: (8192, 4096)}
LARGE_PATH = (4, (24576, 24576))

# Band-limited source
OCCUPIED = 0.8


def case(name, runs, **options):
    """A table row: its runs, each a dictionary of settings over the defaults."""
    return {"name": name, "runs": runs, "options": options}


def seeds(count, first=1, **settings):
    return [dict(settings, seed=seed) for seed in range(first, first + count)]


def cases():
    """Every row of the section Closed-loop behaviour, in the order of its tables."""
    rows = [
        case("one path 0.25 + 0.125j at tap 9, -12 dBFS", seeds(18)),
        case("three paths at taps 2, 9 and 24, -12 dBFS", seeds(18, paths=THREE_PATHS)),
        case("one path 0.25 + 0.125j at tap 9, -12 dBFS, seeds 19 to 54", seeds(36, first=19)),
        case("three paths at taps 2, 9 and 24, -12 dBFS, seeds 19 to 54", seeds(36, first=19, paths=THREE_PATHS)),
        case("one path 0.5 + 0.25j, -12 dBFS", seeds(6, paths=STRONG_PATH)),
        case("one path, -6 dBFS", seeds(6, rms_dbfs=-6.0)),
        case("one path, gap after a normal capture of 560 or 760 slots",
             seeds(6, gap=560) + seeds(6, gap=760)),
        case("one path, GAIN_MIN 16 and GAIN_STEP 16", seeds(6, writes={"gain_min": 16, "gain_step": 16})),
        case("one path, 75 blocks after the warm-up", seeds(6, blocks=75, measured=range(70, 75))),
        case("sign of the path turned 30 blocks after the warm-up",
             seeds(6, blocks=65, events=[(30, "paths", {9: (-8192, -4096)})]), event=30),
        case("path of 0.5 at tap 20 added 30 blocks after the warm-up",
             seeds(6, blocks=65, events=[(30, "paths", {**ONE_PATH, ADDED_PATH[0]: ADDED_PATH[1]})]),
             event=30),
    ]

    # Path moved to tap 12 with AVG_SHIFT kept or raised, then a path that makes the loop unstable
    for shift in (None, 7):
        events = [(20, "paths", MOVED_PATH), (70, "paths", {**MOVED_PATH, LARGE_PATH[0]: LARGE_PATH[1]})]
        if shift is not None:
            events.insert(0, (20, "write", {"avg_shift": shift}))
        written = "" if shift is None else f", AVG_SHIFT {shift} written with the move"
        rows.append(case(f"path moved to tap 12 after 20 blocks{written}, path of 0.75 + 0.75j at tap 4 added"
                         " 50 blocks later", seeds(3, blocks=100, events=events), event=70))

    # Input level, averaging memory and level steps
    for level in (-9.0, -15.0, -18.0, -21.0, -24.0, -27.0, -30.0):
        rows.append(case(f"one path, {level:.0f} dBFS", seeds(6, rms_dbfs=level)))
    for shift in (2, 3):
        rows.append(case(f"one path, AVG_SHIFT {shift}", seeds(6, writes={"avg_shift": shift})))
    for shift in (5, 6, 7):
        rows.append(case(f"one path, AVG_SHIFT {shift}", seeds(2, writes={"avg_shift": shift})))
    for step in (3.0, 6.0, 7.0, 10.0, 20.0):
        rows.append(case(f"source raised by {step:.0f} dB 30 blocks after the warm-up",
                         seeds(2, blocks=35, events=[(30, "level", step)]), event=30))

    # Band-limited source and a carrier
    for level in (-12.0, -20.0):
        rows.append(case(f"band-limited source, {level:.0f} dBFS", seeds(3, occupied=OCCUPIED, rms_dbfs=level)))
    for floor, levels in ((1, (-12.0,)), (2, (-12.0,)), (4, (-12.0, -20.0))):
        runs = [run for level in levels for run in seeds(3, occupied=OCCUPIED, rms_dbfs=level, writes={"floor": floor})]
        rows.append(case(f"band-limited source, FLOOR {floor}", runs))
    for floor in (0, 1, 2, 4):
        rows.append(case(f"band-limited source, gain fixed at 32, FLOOR {floor}",
                         seeds(6, occupied=OCCUPIED, writes={"gain_min": 32, "floor": floor})))
    for floor in (0, 1, 4):
        writes = {"gain_min": 32, "floor": floor, "avg_shift": 2, "margin": 0xFFFF, "mute_th": 0xFFFF,
                  "gain_backoff": 0}
        rows.append(case(f"band-limited source, gain fixed at 32, AVG_SHIFT 2, checks open, FLOOR {floor}",
                         seeds(12, occupied=OCCUPIED, writes=writes, blocks=30, measured=range(4, 30))))
    for fraction in (0.1, 0.25):
        rows.append(case(f"carrier holding {100 * fraction:.0f}% of the output power", seeds(3, carrier=fraction)))
    return rows


# Seeds of the longer low-level rows, apart from every seed of cases() (1 to 54)
LOW_LEVEL_SEEDS = (30, 101)


def low_level_cases():
    """Rows of 30 seeds at the lowest levels, with the settings of the rows "one path, N dBFS"."""
    count, first = LOW_LEVEL_SEEDS
    return [case(f"one path, {level:.0f} dBFS, seeds {first} to {first + count - 1}",
                 seeds(count, first=first, rms_dbfs=level), low_level=True)
            for level in (-24.0, -27.0, -30.0)]


def reseeded(row, first, count):
    """The row with each of its settings run on the seeds first .. first + count - 1 instead."""
    templates = []
    for settings in row["runs"]:
        template = {name: value for name, value in settings.items() if name != "seed"}
        if repr(template) not in map(repr, templates):
            templates.append(template)
    runs = [dict(template, seed=seed) for template in templates for seed in range(first, first + count)]
    return dict(row, name=f"{row['name']}, seeds {first} to {first + count - 1}", runs=runs)


ROW_SETS = {
    "spec": cases,
    "low": low_level_cases,
    "all": lambda: cases() + low_level_cases(),
}


# One run

def gaussian(seed, length, rms_dbfs):
    """Gaussian white noise at the complex rms rms_dbfs as 12-bit words, drawn afresh for every slot."""
    generator = np.random.default_rng(seed)
    signal = generator.standard_normal(length) + 1j * generator.standard_normal(length)
    signal *= 2048.0 * 10.0 ** (rms_dbfs / 20.0) / np.sqrt(np.mean(np.abs(signal) ** 2))
    s_i = np.clip(np.round(signal.real), -2048, 2047).astype(np.int64)
    s_q = np.clip(np.round(signal.imag), -2048, 2047).astype(np.int64)
    return s_i, s_q


def run(settings):
    """Run the chip from the unmute in closed loop and return one row of figures per block."""
    started = time.time()
    lanes = settings["lanes"]
    registers = dict(settings["reset"])
    registers.update(settings.get("writes", {}))
    chip = model.Chip(lanes=lanes, registers=registers, gap_slots=settings.get("gap", GAP),
                      warmup_gap_slots=WARMUP_GAP, readout=settings.get("readout", "truncate"))
    occupied = settings.get("occupied", 1.0)
    rms_dbfs = settings.get("rms_dbfs", -12.0)
    delay = chip.registers["delay"]
    paths = {delay + tap: value for tap, value in settings.get("paths", ONE_PATH).items()}
    # Count blocks and events from the end of the warm-up
    warmup = (1 << registers["avg_shift"]) - 1
    blocks = warmup + settings.get("blocks", 30)
    events = sorted(((warmup + offset, kind, value) for offset, kind, value in settings.get("events", [])),
                    key=lambda event: event[0])

    # Record of the slots
    capacity = blocks * (model.BLOCK_SLOTS + max(GAP, settings.get("gap", GAP))) + 4096

    # Source, repeated after its length
    if settings.get("gaussian") is not None:
        s_i, s_q = gaussian(settings["seed"], capacity, settings["gaussian"])
    else:
        s_i, s_q = source(settings["seed"], occupied=occupied, rms_dbfs=rms_dbfs,
                          carrier=settings.get("carrier", 0.0))
    record = {name: np.zeros(capacity, dtype=np.int64) for name in ("dac_i", "dac_q", "s_i", "s_q", "u_i", "u_q")}
    clipped = np.zeros(capacity, dtype=bool)
    chip.unmute()
    for n in range(capacity):

        # Apply a change of path, level or register between two blocks
        while events and chip.phase == "idle" and len(chip.blocks) >= events[0][0]:
            _, kind, value = events.pop(0)
            if kind == "paths":
                paths = {delay + tap: coupling for tap, coupling in value.items()}
            elif kind == "level":
                scale = 10.0 ** (value / 20.0)
                s_i = np.clip(np.round(s_i * scale), -2048, 2047).astype(np.int64)
                s_q = np.clip(np.round(s_q * scale), -2048, 2047).astype(np.int64)
            else:
                for name, register in value.items():
                    chip.write(name, register)
        if len(chip.blocks) > blocks or (chip.muted and chip.phase == "idle"):
            break

        # Air path and chip
        sum_re, sum_im = model.coupling_term(paths, record["dac_i"], record["dac_q"], n)
        s_re = int(s_i[n % s_i.size])
        s_im = int(s_q[n % s_q.size])
        x_i = model.sat12(s_re + (sum_re >> 15))
        x_q = model.sat12(s_im + (sum_im >> 15))
        record["s_i"][n] = s_re
        record["s_q"][n] = s_im
        record["u_i"][n] = sum_re >> 15
        record["u_q"][n] = sum_im >> 15
        clipped[n] = max(abs(x_i), abs(x_q)) >= 2047
        record["dac_i"][n], record["dac_q"][n] = chip.step(x_i, x_q)
    slots = n

    # Figures of each finished block
    half = int(round(occupied * model.FFT_POINTS / 2))
    rows = []
    for number, block in enumerate(chip.blocks):
        if "end_slot" not in block:
            break
        row = {
            "number": number, "decides": block["loads"], "gain": block["gain"], "gain_prev": block["gain_prev"],
            "gain_after": block["gain_after"], "muted": block["muted_after"], "fail": block["fail"],
            "change_fail": block["change_fail"], "power_fail": block["power_fail"], "mute": block["mute"],
            "check": math.sqrt(block["vmax"] / 1024.0) / 32768.0, "count": block["count"],
            "ratio": block["power"] / block["power_prev"] if block["power_prev"] else None,
            "peak": block["peak"], "start": block["capture_start"],
        }
        start = block.get("load_slot")
        if start is not None and start + model.BLOCK_SLOTS <= slots:
            span = slice(start, start + model.BLOCK_SLOTS)
            gain = block["gain_after"]
            residual = (record["dac_i"][span] * 32.0 / gain - record["s_i"][span]
                        + 1j * (record["dac_q"][span] * 32.0 / gain - record["s_q"][span]))
            coupling = record["u_i"][span] + 1j * record["u_q"][span]
            row["coupling_power"] = float(np.sum(np.abs(coupling) ** 2))
            row["residual_power"] = float(np.sum(np.abs(residual) ** 2))
            row["cancellation"] = model.cancellation_db(record, start, model.BLOCK_SLOTS, gain)

            # Output spectrum in the guard against the band
            if occupied < 1.0:
                dac = record["dac_i"][span] + 1j * record["dac_q"][span]
                spectrum = np.abs(np.fft.fft(dac)) ** 2
                guard = np.mean(spectrum[half + 16:model.FFT_POINTS - half - 16])
                band = np.mean(np.r_[spectrum[:half - 8], spectrum[model.FFT_POINTS - half + 8:]])
                row["guard"] = 10.0 * math.log10(max(guard, 1e-9) / band) if band > 0.0 else None
        rows.append(row)
    # Clipping over the last ten blocks
    clip_from = rows[-10]["start"] if len(rows) >= 10 else 0
    return {
        "settings": settings, "rows": rows, "muted": chip.muted, "slots": slots,
        "clipped": float(np.mean(clipped[clip_from:slots])),
        "warmup": warmup, "seconds": time.time() - started,
    }


# Figures of a run

def power_mean(rows):
    """Cancellation of the coupling power summed over the rows' windows, and the worst single window."""
    windows = [row for row in rows if "cancellation" in row]
    residual = sum(row["residual_power"] for row in windows)
    if not windows or residual == 0.0:
        return None, None
    return 10.0 * math.log10(sum(row["coupling_power"] for row in windows) / residual), \
        min(row["cancellation"] for row in windows)


def run_figures(result, options):
    """Figures of one run, with the blocks before any event as its steady state."""
    settings = result["settings"]
    registers = dict(settings["reset"], **settings.get("writes", {}))
    rows = result["rows"]
    warmup = result["warmup"]
    target = registers["gain_target"]
    event = None if "event" not in options else warmup + options["event"]
    before = [row for row in rows if event is None or row["number"] < event]
    decided = [row for row in before if row["decides"]]
    measured = [warmup + offset for offset in settings.get("measured", range(25, 30))]
    cancellation, worst = power_mean([row for row in rows if row["number"] in measured])
    first_gains = (registers["gain_min"], registers["gain_min"] + registers["gain_step"])
    ramp = [row for row in decided if row["gain"] < target]
    steady = [row for row in decided if row["gain"] == target]
    stepped = [row["ratio"] for row in decided if row["ratio"] is not None and row["gain"] != row["gain_prev"]]
    same = [row["ratio"] for row in decided if row["ratio"] is not None and row["gain"] == row["gain_prev"]]
    reached = next((row["number"] for row in rows if row["decides"] and row["gain_after"] == target), None)
    mute = next((row for row in rows if row["muted"]), None)
    deciding = [row for row in rows if row["decides"]]

    # Settled at the target gain: from the third check in a row at the target gain on, so that the
    # check of the ramp's last step, the first at the new gain, is left out
    settled = []
    in_row = 0
    for row in decided:
        in_row = in_row + 1 if row["gain"] == target else 0
        if in_row >= 3:
            settled.append(row)
    figures = {
        "seed": settings["seed"], "position": result.get("position"),
        "margin": registers["margin"] / 32768.0, "mute_th": registers["mute_th"] / 32768.0,
        "muted": result["muted"], "mute_gain": None if mute is None else mute["gain"],
        "mute_block": None if mute is None else mute["number"],
        "change_backoffs": sum(1 for row in decided if row["change_fail"] and not row["muted"]),
        "steady_backoffs": sum(1 for row in steady if row["fail"]),
        "fail_gains": [row["gain"] for row in decided if row["fail"] and not row["muted"]],
        "power_fails": sum(1 for row in decided if row["power_fail"]),
        "reached": reached, "checks": None if reached is None else sum(1 for row in rows if row["decides"] and row["number"] <= reached),
        "cancellation": cancellation, "worst": worst,
        "low_check": max((row["check"] for row in decided if row["gain"] in first_gains), default=None),
        "low_check_min": min((row["check"] for row in decided if row["gain"] in first_gains), default=None),
        "ramp_check": max((row["check"] for row in ramp), default=None),
        "steady_check": max((row["check"] for row in steady), default=None),
        "steady_check_min": min((row["check"] for row in steady), default=None),
        "settled_check": max((row["check"] for row in settled), default=None),
        "settled_fails": sum(1 for row in settled if row["fail"]),
        "stepped_ratio": max(stepped, default=None), "same_ratio": max(same, default=None),
        "decided": len(decided),
        # Over the whole run, before and after any event: every back-off (a failing check without a
        # mute), the largest check statistic of a deciding block, and the statistic of a muting block
        "backoffs": sum(1 for row in deciding if row["fail"] and not row["muted"]),
        "check_max": max((row["check"] for row in deciding), default=None),
        "mute_check": None if mute is None else mute["check"],
        "floored": [model.FFT_POINTS - row["count"] for row in rows if row["number"] in measured],
        "guard": [row["guard"] for row in rows if row["number"] in measured and row.get("guard") is not None],
        "singles": [row["cancellation"] for row in rows if row["number"] in measured and "cancellation" in row],
    }

    # Figures after a change of path or level
    if event is not None:
        after = [row for row in rows if row["number"] >= event]
        decided_after = [row for row in after if row["decides"]]
        first = decided_after[0] if decided_after else None
        recovered = next((index for index, row in enumerate(after, 1) if row.get("cancellation", -99.0) >= 10.0), None)
        last = [row for row in after[-3:] if "cancellation" in row]
        figures.update({
            "event_check": max((row["check"] for row in decided_after), default=None),
            "event_fails": sum(1 for row in decided_after if row["fail"]),
            "event_change_fails": sum(1 for row in decided_after if row["change_fail"]),
            "event_power_fails": sum(1 for row in decided_after if row["power_fail"]),
            "first_check": None if first is None else first["check"],
            "first_ratio": None if first is None else first["ratio"],
            "first_fail": None if first is None else "+".join(
                name for name, key in (("change", "change_fail"), ("power", "power_fail"), ("mute", "mute"))
                if first[key]) or "pass",
            "event_gains": [row["gain_after"] for row in decided_after[:4]],
            "event_ratios": [row["ratio"] for row in decided_after[:6]],
            "event_low": min((row["cancellation"] for row in after if "cancellation" in row), default=None),
            "recovered": recovered,
            "final": min((row["cancellation"] for row in last), default=None),
            "clipped": result["clipped"],
            "later_same_ratio": max((row["ratio"] for row in decided_after[4:]
                                     if row["ratio"] is not None and row["gain"] == row["gain_prev"]), default=None),
        })
    return figures


# Table text

def span(values, digits=1, unit=""):
    present = [value for value in values if value is not None]
    if not present:
        return "-"
    low = min(present)
    high = max(present)
    if round(low, digits) == round(high, digits):
        return f"{low:.{digits}f}{unit}"
    return f"{low:.{digits}f} to {high:.{digits}f}{unit}"


def tally(values):
    """Counts of each value, as 'value (runs)'."""
    counts = {}
    for value in values:
        counts[value] = counts.get(value, 0) + 1
    ordered = sorted(counts.items(), key=lambda item: (item[0] is None, str(type(item[0])), item[0] or 0))
    return ", ".join(f"{'-' if value is None else value} ({count})" for value, count in ordered)


def largest(figures, key):
    return max((figure[key] for figure in figures if figure[key] is not None), default=None)


def smallest(figures, key):
    return min((figure[key] for figure in figures if figure[key] is not None), default=None)


def total(figures, key):
    return sum(figure[key] for figure in figures)


def mean(values):
    present = [value for value in values if value is not None]
    return sum(present) / len(present) if present else None


def summary(row, results):
    """Text lines of a table row over its runs."""
    figures = [run_figures(result, row["options"]) for result in results]
    mutes = [figure for figure in figures if figure["muted"]]
    where = ""
    if mutes:
        where = (f" (at the gains {tally(figure['mute_gain'] for figure in mutes)},"
                 f" blocks {tally(figure['mute_block'] for figure in mutes)})")
    steady_runs = sum(1 for figure in figures if figure["steady_backoffs"])
    lines = [
        f"{row['name']} ({len(results)} runs)",
        f"  mutes {len(mutes)}{where}, change back-offs per run {tally(figure['change_backoffs'] for figure in figures)},"
        f" fails at the target gain {total(figures, 'steady_backoffs')} (in {steady_runs} runs), power check fails"
        f" {total(figures, 'power_fails')} in {total(figures, 'decided')} deciding blocks",
        f"  back-offs at the gains {tally(gain for figure in figures for gain in figure['fail_gains']) or '-'},"
        f" gain at target at block {tally(figure['reached'] for figure in figures)},"
        f" with check {tally(figure['checks'] for figure in figures)}",
        f"  cancellation {span([figure['cancellation'] for figure in figures], unit=' dB')},"
        f" worst single block {span([smallest(figures, 'worst')], unit=' dB')}",
        f"  check statistic at the first two gains {span([smallest(figures, 'low_check_min'), largest(figures, 'low_check')], 2)},"
        f" in the ramp at most {span([largest(figures, 'ramp_check')], 2)},"
        f" at the target gain {span([smallest(figures, 'steady_check_min'), largest(figures, 'steady_check')], 2)}",
        f"  power ratio after a gain step {span([figure['stepped_ratio'] for figure in figures], 2)} (largest of"
        f" each run, above 4 in {sum(1 for figure in figures if (figure['stepped_ratio'] or 0.0) > 4.0)} runs),"
        f" at the same gain at most {span([largest(figures, 'same_ratio')], 2)}",
        f"  whole run: back-offs {total(figures, 'backoffs')} (in {sum(1 for figure in figures if figure['backoffs'])}"
        f" runs), largest check statistic {span([largest(figures, 'check_max')], 2)} against MARGIN"
        f" {figures[0]['margin']:.3f} and MUTE_TH {figures[0]['mute_th']:.3f}, at a mute"
        f" {span([figure['mute_check'] for figure in figures], 2)}, at the target gain from its third check on at most"
        f" {span([largest(figures, 'settled_check')], 2)} (fails {total(figures, 'settled_fails')}), mean cancellation"
        f" {span([mean([figure['cancellation'] for figure in figures])], 2, ' dB')}",
    ]

    # Guard of a band-limited source
    guards = [value for figure in figures for value in figure["guard"]]
    if guards:
        floored = [value for figure in figures for value in figure["floored"]]
        singles = [value for figure in figures for value in figure["singles"]]
        lines.append(f"  guard against band {span(guards, unit=' dB')}, bins at the level {span(floored, 0)},"
                     f" single loads {span(singles, unit=' dB')}")

    # Blocks after a change of path or level
    if "event" in row["options"]:
        gains = "; ".join(" ".join(map(str, figure["event_gains"])) for figure in figures)
        ratios = "; ".join(" ".join(f"{value:.2f}" for value in figure["event_ratios"] if value is not None)
                           for figure in figures)
        lines += [
            f"  after the change: first decision {tally(figure['first_fail'] for figure in figures)},"
            f" its check {span([figure['first_check'] for figure in figures], 2)}, its power ratio"
            f" {span([figure['first_ratio'] for figure in figures], 2)}, check at most"
            f" {span([figure['event_check'] for figure in figures], 2)}",
            f"  after the change: fails per run {tally(figure['event_fails'] for figure in figures)}"
            f" (change {total(figures, 'event_change_fails')}, power {total(figures, 'event_power_fails')}),"
            f" gains of the first four decisions {gains}",
            f"  after the change: power ratios {ratios}, later at the same gain at most"
            f" {span([figure['later_same_ratio'] for figure in figures], 2)}",
            f"  after the change: lowest {span([figure['event_low'] for figure in figures], unit=' dB')},"
            f" 10 dB again in block {tally(figure['recovered'] for figure in figures)} after it,"
            f" last three loads at least {span([figure['final'] for figure in figures], unit=' dB')},"
            f" ADC clipped in {span([100.0 * figure['clipped'] for figure in figures], 0, '%')} of the slots of the"
            " last ten blocks",
            "  after the change: per run, lowest of the last three loads and clipping "
            + "; ".join(f"{span([figure['final']], unit=' dB')} {100.0 * figure['clipped']:.0f}%" for figure in figures),
        ]
    return lines


def register_text(registers):
    return ", ".join(f"{name.upper()} {value:#06x}" if name in ("margin", "mute_th") else f"{name.upper()} {value}"
                     for name, value in registers.items())


def indexed_run(job):
    index, position, settings = job
    result = run(settings)
    result["position"] = position
    return index, result


def figures_json(rows, results):
    """Each row's name and options and every run's figures, for --compare."""
    def plain(value):
        if isinstance(value, (np.integer,)):
            return int(value)
        if isinstance(value, (np.floating,)):
            return float(value)
        if isinstance(value, range):
            return list(value)
        raise TypeError(f"cannot store {value!r}")
    return json.loads(json.dumps([
        {"name": row["name"], "options": row["options"],
         "runs": [run_figures(result, row["options"]) for result in row_results]}
        for row, row_results in zip(rows, results)], default=plain))


# Comparison of two rules, or of any two runs of the tables

# A row is worse under the second file than under the first when it has more mutes, more back-offs
# in the runs that mute under neither (a mute ends a run's decisions, so a run that no longer mutes
# may back off more), a mean cancellation (after a change of path or level, of the last three
# loads) lower by at least CANCELLATION_DB and by more than two standard errors of the seed-paired
# difference, or (where MARGIN keeps the checks) a largest
# statistic settled at the target gain (from the third check in a row at that gain on) higher by
# more than STATISTIC
CANCELLATION_DB = 0.2
STATISTIC = 0.02


def paired(first, second, key):
    """Mean and standard error of second - first over the runs both give a figure for."""
    differences = [b[key] - a[key] for a, b in zip(first, second) if a[key] is not None and b[key] is not None]
    if not differences:
        return None, None
    average = sum(differences) / len(differences)
    if len(differences) < 2:
        return average, None
    variance = sum((value - average) ** 2 for value in differences) / (len(differences) - 1)
    return average, math.sqrt(variance / len(differences))


def row_changes(first, second):
    """Figures of one row under two files and the ways the second is worse or better."""
    a = first["runs"]
    b = second["runs"]
    assert [(run["seed"], run["position"]) for run in a] == [(run["seed"], run["position"]) for run in b], \
        first["name"]
    figures = {}
    kept = [not x["muted"] and not y["muted"] for x, y in zip(a, b)]
    for label, runs in (("first", a), ("second", b)):
        figures[label] = {
            "mutes": sum(1 for run in runs if run["muted"]),
            "backoffs": sum(run["backoffs"] for run in runs),
            "kept_backoffs": sum(run["backoffs"] for run, keep in zip(runs, kept) if keep),
            "backoff_runs": sum(1 for run in runs if run["backoffs"]),
            "low": smallest(runs, "cancellation"), "high": largest(runs, "cancellation"),
            "mean": mean([run["cancellation"] for run in runs]), "worst": smallest(runs, "worst"),
            "steady": largest(runs, "steady_check"), "ramp": largest(runs, "ramp_check"),
            "settled": largest(runs, "settled_check"), "target_fails": sum(run["steady_backoffs"] for run in runs),
            "check": largest(runs, "check_max"), "final": smallest(runs, "final") if "final" in runs[0] else None,
        }
    difference, error = paired(a, b, "cancellation")
    final = paired(a, b, "final") if "final" in a[0] else None
    for label, runs in (("first", a), ("second", b)):
        if final is not None:
            figures[label]["final_low"] = smallest(runs, "final")
            figures[label]["final_high"] = largest(runs, "final")
    one, two = figures["first"], figures["second"]
    worse = []
    better = []
    for key, text in (("mutes", "mutes"), ("kept_backoffs", f"back-offs in the {sum(kept)} runs without a mute")):
        if two[key] > one[key]:
            worse.append(f"{text} {one[key]} to {two[key]}")
        elif two[key] < one[key]:
            better.append(f"{text} {one[key]} to {two[key]}")
    # After a change of path or level, the last three loads' cancellation
    compared, compared_error = (difference, error) if final is None else final
    if compared is not None and compared_error is not None and abs(compared) >= CANCELLATION_DB \
            and abs(compared) > 2.0 * compared_error:
        (worse if compared < 0.0 else better).append(f"cancellation {compared:+.2f} dB (+-{compared_error:.2f})")
    checks_kept = a[0]["margin"] < 0xFFFF / 32768.0
    if checks_kept and one["settled"] is not None and two["settled"] is not None:
        if two["settled"] > one["settled"] + STATISTIC:
            worse.append(f"settled statistic {one['settled']:.2f} to {two['settled']:.2f}")
        elif two["settled"] < one["settled"] - STATISTIC:
            better.append(f"settled statistic {one['settled']:.2f} to {two['settled']:.2f}")
    return {"name": first["name"], "runs": len(a), "kept": sum(kept), "first": one, "second": two,
            "difference": difference, "final": final,
            "error": error, "worse": worse, "better": better, "margin": a[0]["margin"]}


def number(value, digits=2):
    return "-" if value is None else f"{value:.{digits}f}"


def compare(files):
    """Text and a list-table of rows under pairs of files (first, second), one pair a column."""
    pairs = []
    for first_file, second_file in zip(files[0::2], files[1::2]):
        with open(first_file) as handle:
            first = json.load(handle)
        with open(second_file) as handle:
            second = json.load(handle)
        assert [row["name"] for row in first["rows"]] == [row["name"] for row in second["rows"]]
        pairs.append((first, second, [row_changes(x, y) for x, y in zip(first["rows"], second["rows"])]))
    lines = []
    for first, second, changes in pairs:
        lines.append(f"{first['label']} against {second['label']}")
        for change in changes:
            one, two = change["first"], change["second"]
            flags = "; ".join([f"WORSE {text}" for text in change["worse"]] + [f"better {text}" for text in change["better"]])
            lines.append(
                f"  {change['name']} ({change['runs']}): mutes {one['mutes']} -> {two['mutes']},"
                f" back-offs {one['backoffs']} ({one['backoff_runs']} runs) -> {two['backoffs']} ({two['backoff_runs']}),"
                f" in the {change['kept']} runs without a mute {one['kept_backoffs']} -> {two['kept_backoffs']},"
                f" cancellation {number(one['low'], 1)} to {number(one['high'], 1)} (mean {number(one['mean'])})"
                f" -> {number(two['low'], 1)} to {number(two['high'], 1)} (mean {number(two['mean'])}),"
                f" paired {number(change['difference'])} +- {number(change['error'])} dB,"
                f" largest statistic {number(one['check'])} -> {number(two['check'])},"
                f" at the target gain {number(one['steady'])} -> {number(two['steady'])} (fails there"
                f" {one['target_fails']} -> {two['target_fails']}), settled there {number(one['settled'])} ->"
                f" {number(two['settled'])} (MARGIN {change['margin']:.3f})"
                + (f", {flags}" if flags else ""))
        worse = [change["name"] for change in changes if change["worse"]]
        lines.append(f"  rows worse under {second['label']}: {len(worse)}" + (f" ({'; '.join(worse)})" if worse else ""))

    # One list-table a pair, one row a case, each cell first / second: mutes, back-offs, the second's
    # cancellation (the last three loads after a change of path or level) and its seed-paired change,
    # and the largest statistic with the largest settled at the target gain
    table = []
    for first, second, changes in pairs:
        title = f"{first['label']} / {second['label']}"
        if (first["lanes"], first["set"]) == (second["lanes"], second["set"]):
            title = f"{first['label']} / {second['readout']}"
        table += [f".. list-table:: {title}", "   :header-rows: 1",
                  "   :widths: 34 8 12 16 12 18", "",
                  "   * - Case (runs)", "     - Mutes", "     - Back-offs", f"     - Cancellation, {second['readout']}",
                  "     - Change of cancellation", "     - Largest statistic (settled at the target gain)"]
        for change in changes:
            one, two = change["first"], change["second"]
            backoffs = f"{one['backoffs']} / {two['backoffs']}"
            if change["kept"] < change["runs"]:
                backoffs += f" ({one['kept_backoffs']} / {two['kept_backoffs']} in the {change['kept']} runs without a mute)"
            if change["final"] is not None:
                cancellation = f"last loads {span([two['final_low'], two['final_high']], 1)} dB"
                difference, error = change["final"]
            else:
                cancellation = span([two["low"], two["high"]], 1, " dB")
                difference, error = change["difference"], change["error"]
            shift = "-" if difference is None else f"{difference:+.2f} dB" + ("" if error is None else f" (+-{error:.2f})")
            table += [f"   * - {change['name']} ({change['runs']})", f"     - {one['mutes']} / {two['mutes']}",
                      f"     - {backoffs}", f"     - {cancellation}", f"     - {shift}",
                      f"     - {number(one['check'])} / {number(two['check'])} ({number(one['settled'])} /"
                      f" {number(two['settled'])})"]
        table.append("")
    return "\n".join(lines), "\n".join(table)


def main():
    parser = argparse.ArgumentParser(description="Run the closed-loop tables of the specification on the reference model.")
    parser.add_argument("--lanes", type=int, default=2, choices=(2, 3, 4))
    parser.add_argument("--readout", default="truncate", choices=model.READOUTS,
                        help="correlator readout rule: truncate as released, or round half up (the ECO rounding)")
    parser.add_argument("--rows", default="spec", choices=sorted(ROW_SETS),
                        help="spec: the rows of the specification (the default); low: 30 seeds each at -24, -27 and"
                             " -30 dBFS with one path; all: both")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="reset value to use instead of the model's, such as margin=0x2000")
    parser.add_argument("--only", action="append", default=[], metavar="TEXT",
                        help="run only the rows whose name contains TEXT")
    parser.add_argument("--row", action="append", default=[], metavar="NAME",
                        help="run only the row named exactly NAME (with --only, that row as well)")
    parser.add_argument("--seeds", metavar="FIRST:COUNT",
                        help="run each chosen row's settings on COUNT seeds from FIRST instead of its own")
    parser.add_argument("--gaussian", type=float, metavar="DBFS",
                        help="replace the multicarrier source by Gaussian white noise at the complex rms DBFS, drawn"
                             " afresh for every slot; only for rows of the white source at its default level")
    parser.add_argument("--processes", type=int, default=PROCESSES)
    parser.add_argument("--output", help="file for the summary")
    parser.add_argument("--json", help="file for every run's figures, for --compare")
    parser.add_argument("--compare", nargs="+", metavar="JSON",
                        help="instead of running, compare pairs of --json files (first, second, ...) row by row")
    parser.add_argument("--table", help="with --compare, file for the comparison as a list-table")
    arguments = parser.parse_args()

    if arguments.compare:
        if len(arguments.compare) % 2:
            parser.error("--compare takes pairs of files")
        text, table = compare(arguments.compare)
        print(text)
        if arguments.table:
            with open(arguments.table, "w") as handle:
                handle.write(table + "\n")
            print(f"wrote {arguments.table}")
        return

    # Reset values of the lane count, with any replaced
    reset = model.reset_registers(arguments.lanes)
    for item in arguments.set:
        name, value = item.split("=")
        reset[name] = int(value, 0)
    rows = [row for row in ROW_SETS[arguments.rows]()
            if not (arguments.only or arguments.row) or any(text in row["name"] for text in arguments.only)
            or row["name"] in arguments.row]
    if arguments.seeds:
        first, count = (int(value) for value in arguments.seeds.split(":"))
        rows = [reseeded(row, first, count) for row in rows]
    jobs = [(index, position, dict(settings, lanes=arguments.lanes, reset=reset, readout=arguments.readout))
            for index, row in enumerate(rows) for position, settings in enumerate(row["runs"])]
    rule = "" if arguments.readout == "truncate" else f", readout {arguments.readout}"

    # Gaussian source in place of the multicarrier
    if arguments.gaussian is not None:
        shaped = sorted({rows[index]["name"] for index, _, settings in jobs
                         if {"rms_dbfs", "occupied", "carrier"} & set(settings)
                         or any(event[1] == "level" for event in settings.get("events", []))})
        if shaped:
            parser.error(f"--gaussian replaces only the white source at its default level, not in: {'; '.join(shaped)}")
        for _, _, settings in jobs:
            settings.update(gaussian=arguments.gaussian, rms_dbfs=arguments.gaussian)
        rule += f", Gaussian source at {arguments.gaussian:g} dBFS"
    print(f"closed-loop tables at {arguments.lanes} lanes ({model.TAPS_PER_LANE * arguments.lanes} taps){rule},"
          f" reset values {register_text(reset)}, {len(rows)} rows, {len(jobs)} runs on {arguments.processes}"
          " processes", flush=True)

    # Run every row's runs in parallel
    started = time.time()
    results = [[] for _ in rows]
    with multiprocessing.Pool(arguments.processes) as pool:
        for done, (index, result) in enumerate(pool.imap_unordered(indexed_run, jobs), 1):
            results[index].append(result)
            figures = run_figures(result, rows[index]["options"])
            cancellation = "-" if figures["cancellation"] is None else f"{figures['cancellation']:.1f} dB"
            print(f"[{done}/{len(jobs)} {time.time() - started:.0f} s] {rows[index]['name']},"
                  f" seed {result['settings']['seed']}: muted {figures['muted']},"
                  f" change back-offs {figures['change_backoffs']}, fails at the target gain"
                  f" {figures['steady_backoffs']}, target at block {figures['reached']},"
                  f" check at the target gain {span([figures['steady_check']], 2)}, {cancellation}", flush=True)

    # Summary of each row
    lines = [f"Closed-loop tables at {arguments.lanes} lanes{rule}, reset values {register_text(reset)}",
             f"{len(jobs)} runs in {time.time() - started:.0f} s on {arguments.processes} processes"]
    for row, row_results in zip(rows, results):
        row_results.sort(key=lambda result: (result["settings"]["seed"], result["position"]))
        lines.extend(summary(row, row_results))

    # Power ratios of every white-source run with the ramp at the reset values, the lowest level apart,
    # over the specification's rows and, apart, over the 30-seed rows
    for rows_label, chosen_rows in (("", [row for row in rows if not row["options"].get("low_level")]),
                                    (" (30-seed rows)", [row for row in rows if row["options"].get("low_level")])):
        ramps = [(result["settings"].get("rms_dbfs", -12.0), run_figures(result, row["options"]))
                 for row, row_results in zip(rows, results) if row in chosen_rows for result in row_results
                 if result["settings"].get("occupied", 1.0) == 1.0 and not result["settings"].get("carrier")
                 and not result["settings"].get("writes")]
        for label, chosen in (("above -30 dBFS", [figure for level, figure in ramps if level > -30.0]),
                              ("at -30 dBFS", [figure for level, figure in ramps if level <= -30.0])):
            if chosen:
                lines.append(f"white source {label}{rows_label}, ramp at the reset values ({len(chosen)} runs): power"
                             f" ratio after a gain step {span([figure['stepped_ratio'] for figure in chosen], 2)}"
                             f" (largest of each run), at the same gain at most"
                             f" {span([largest(chosen, 'same_ratio')], 2)}, power check fails"
                             f" {total(chosen, 'power_fails')}")
    text = "\n".join(lines)
    print(text, flush=True)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text + "\n")
        print(f"wrote {arguments.output}", flush=True)
    if arguments.json:
        label = f"{arguments.lanes} lanes, {arguments.readout}" + "".join(f", {item}" for item in arguments.set)
        if arguments.gaussian is not None:
            label += f", Gaussian {arguments.gaussian:g} dBFS"
        with open(arguments.json, "w") as handle:
            json.dump({"label": label, "lanes": arguments.lanes, "readout": arguments.readout,
                       "set": arguments.set, "rows": figures_json(rows, results)}, handle, indent=1)
            handle.write("\n")
        print(f"wrote {arguments.json}", flush=True)


if __name__ == "__main__":
    main()
