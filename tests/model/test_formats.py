#!/usr/bin/env python3
# =============================================================================
# test_formats.py  Number formats against exact arithmetic
# =============================================================================

import argparse
import pathlib
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import arith  # noqa: E402

# Deliberately wrong model settings, each of which must make a check fail
FAULTS = ("filter-floor", "energy-nearest", "detector-floor")

failures = []


def check(passed, text):
    print(f"  {'PASS' if passed else 'FAIL'}  {text}")
    if not passed:
        failures.append(text)


# =============================================================================
# DR-7 filter formats
# =============================================================================

NOISE_RMS       = 20.0
TRANSIENT       = 3000
TRANSIENT_EDGES = (1000, 5000)
FILTER_PULSES   = 20000
FILTER_FRAME    = 100
FILTER_SEEDS    = 4
STALL_LIMIT     = 16.0
ENERGY_LIMIT_DB = 1.0
LOG_FLOOR       = 2048
LF_STUDY_SHIFTS = range(1, 9)
LF_REQUIRED     = range(1, 7)

# Every mix of the shortest and longest shift over the four bands
LF_MIXED        = [setting for setting in range(0x1111, 0x8889)
                   if {(setting >> (4 * k)) & 0xF for k in range(4)} == {1, 8}]


def filter_settings(num_bands):
    """The reset SHIFT value, then every section at each shift of the range."""
    largest = arith.FILTER_FORMATS[num_bands].largest
    return reset_and_uniform(num_bands, range(1, largest + 1))


def reset_and_uniform(num_bands, shifts):
    nibbles = sum(1 << (4 * k) for k in range(num_bands))
    reset = 0x2211 & ((1 << (4 * num_bands)) - 1)
    return [reset] + [nibbles * shift for shift in shifts]


def cascade_stall(form, setting):
    """Largest offset of the last section from the strain, in LSB."""
    shifts = arith.filter_shifts(setting, form)
    return sum(2.0 ** (shift - 1 - form.fraction) for shift in shifts)


def filter_study(key, settings, rounding, title):
    form = arith.filter_format(key)
    num_bands = form.bands
    rows = len(settings) * FILTER_SEEDS
    shifts = [np.repeat([arith.filter_shifts(setting, form)[k] for setting in settings],
                        FILTER_SEEDS)
              for k in range(num_bands)]
    divisors = [2.0 ** shift for shift in shifts]

    generator = np.random.default_rng(7)
    edges = np.searchsorted(TRANSIENT_EDGES, np.arange(FILTER_PULSES), side="right")
    level = TRANSIENT * (edges % 2)

    state = np.zeros((rows, num_bands), dtype=np.int64)
    exact = np.zeros((rows, num_bands))
    tap_error = np.zeros(rows)
    frames = FILTER_PULSES // FILTER_FRAME
    energy = np.zeros((frames, rows, num_bands))
    energy_exact = np.zeros((frames, rows, num_bands))

    for pulse in range(FILTER_PULSES):
        noise = np.round(generator.normal(0.0, NOISE_RMS, rows)).astype(np.int64)
        strain = noise + level[pulse]

        # Bit-true sections
        tap = arith.filter_tap(strain, state, form)
        bands = arith.filter_update(state, strain, shifts, form, rounding)

        # Double-precision sections
        tap_exact = strain - exact[:, -1]
        if form.rounded_outputs:
            tap_exact = strain - np.floor(exact[:, -1] + 0.5)
        previous = strain.astype(np.float64)
        bands_exact = np.empty((rows, num_bands))
        for k in range(num_bands):
            exact[:, k] += (previous - exact[:, k]) / divisors[k]
            bands_exact[:, k] = previous - exact[:, k]
            previous = exact[:, k]

        tap_error += tap - tap_exact
        frame = pulse // FILTER_FRAME
        energy[frame] += bands * bands
        energy_exact[frame] += bands_exact * bands_exact

    # Frames that either model makes visible to the detector
    visible = np.maximum(energy, energy_exact) >= LOG_FLOOR
    with np.errstate(divide="ignore"):
        error_db = np.abs(10.0 * np.log10(energy / energy_exact))
    error_db = np.where(visible, error_db, 0.0)

    print(f"\nDR-7  {title}, {FILTER_PULSES} pulses, frames of {FILTER_FRAME},"
          f" {FILTER_SEEDS} channels per setting, filter rounding {rounding}")
    print(f"  {'SHIFT':>6s}  {'tap mean':>8s}  {'worst frame error per band, dB':34s}"
          f"  {'frames over 1 dB':s}")
    results = {}
    for index, setting in enumerate(settings):
        rows_of = slice(index * FILTER_SEEDS, (index + 1) * FILTER_SEEDS)
        tap_mean = np.abs(tap_error[rows_of] / FILTER_PULSES).max()
        worst = error_db[:, rows_of].max(axis=(0, 1))
        over = (error_db[:, rows_of] > ENERGY_LIMIT_DB).sum() / visible[:, rows_of].sum()
        results[setting] = (tap_mean, worst, over)
        worst_text = " ".join(f"{value:7.2f}" for value in worst)
        precision = 4 if form.rounded_outputs else 2
        print(f"  0x{setting:04X}  {tap_mean:8.{precision}f}  {worst_text:34s}  {100 * over:5.1f} %")
    return results


def filter_checks(label, results, stall_limit, precision=2):
    for setting, (tap_mean, worst, over) in results.items():
        limit = stall_limit(setting)
        check(tap_mean <= limit,
              f"{label} SHIFT 0x{setting:04X}: tap mean error {tap_mean:.{precision}f} LSB"
              f" within {limit:.{precision}g}")
        check(worst.max() <= ENERGY_LIMIT_DB,
              f"{label} SHIFT 0x{setting:04X}: band energies within 1 dB in every"
              f" counted frame (worst {worst.max():.2f} dB)")


def derivative_study(rounding):
    # Every shift of the study is run, whatever the model's clamp
    form = arith.FILTER_FORMATS["lf"]._replace(largest=max(LF_STUDY_SHIFTS))
    settings = reset_and_uniform(4, LF_STUDY_SHIFTS)
    results = filter_study(form, settings, rounding, "derivative, 24-bit sections")
    filter_checks("derivative", results, lambda setting: cascade_stall(form, setting), 4)

    passing = [shift for shift in LF_STUDY_SHIFTS
               if results[0x1111 * shift][0] <= cascade_stall(form, 0x1111 * shift)
               and results[0x1111 * shift][1].max() <= ENERGY_LIMIT_DB]
    legal = 0
    while legal + 1 in passing:
        legal += 1
    print(f"  shifts 1 to {legal} meet DR-7 in every band")
    check(legal == arith.FILTER_FORMATS["lf"].largest,
          f"derivative: the model clamps at the largest passing shift ({legal})")
    check(legal >= max(LF_REQUIRED), f"derivative: shifts 1 to {max(LF_REQUIRED)} are legal")

    # Mixed shifts, run apart so that the figures of uniform shifts keep their noise
    results = filter_study(form, LF_MIXED, rounding, "derivative, 24-bit sections, mixed shifts")
    filter_checks("derivative", results, lambda setting: cascade_stall(form, setting), 4)

    # The base part's format over the same transient misses at shift 6
    base = arith.FILTER_FORMATS[4]._replace(largest=6)
    results = filter_study(base, [0x6666], rounding, "base part's 16-bit sections at shift 6")
    tap_mean, worst, _ = results[0x6666]
    check(tap_mean > STALL_LIMIT or worst.max() > ENERGY_LIMIT_DB,
          f"16-bit sections at shift 6 miss DR-7 (tap mean {tap_mean:.2f} LSB,"
          f" worst {worst.max():.2f} dB)")


# =============================================================================
# DR-8 energy format
# =============================================================================

ENERGY_PULSES  = 65535
AMPLITUDES     = 16.0 * 2.0 ** (np.arange(21) / 2.0)
LOG_LIMIT      = 1.0 / 16.0
LARGEST_ENERGY = 4095 << 30


def energy_study(rounding):
    generator = np.random.default_rng(8)
    count = AMPLITUDES.size
    frequency = generator.uniform(0.01, 0.45, count)
    phase = generator.uniform(0.0, 2.0 * np.pi, count)

    # Amplitude j takes the randomizer slot of update j of each pulse
    pulses = np.arange(ENERGY_PULSES)[:, None]
    bands = np.round(AMPLITUDES * np.sin(2.0 * np.pi * frequency * pulses + phase)).astype(np.int64)
    squares = bands * bands
    exact = np.cumsum(squares, axis=0)
    sequence = arith.lfsr_sequence()
    slots = (pulses * arith.CHANNELS * 4 + np.arange(count)) % arith.LFSR_PERIOD
    lfsr = sequence[slots]

    codes = np.empty((ENERGY_PULSES, count), dtype=np.int64)
    code = np.zeros(count, dtype=np.int64)
    for pulse in range(ENERGY_PULSES):
        code = arith.energy_encode(arith.energy_value(code) + squares[pulse], lfsr[pulse], rounding)
        codes[pulse] = code

    log = arith.log_energy(codes) / 2048.0
    in_range = (exact >= 2048) & (exact < LARGEST_ENERGY)
    error = np.where(in_range, np.abs(log - (np.log2(np.maximum(exact, 1)) - 11.0)), 0.0)
    worst = error.max(axis=0)
    saturated = np.where(codes == arith.ENERGY_SATURATED, pulses, ENERGY_PULSES).min(axis=0)
    saturation_ok = np.all((codes == arith.ENERGY_SATURATED)
                           | (exact < LARGEST_ENERGY * 2.0 ** LOG_LIMIT))

    print(f"\nDR-8  sine bands over one frame of {ENERGY_PULSES} pulses,"
          f" every pulse checked, energy rounding {rounding}")
    print(f"  {'amplitude':>9s}  {'worst |Lg - exact|':>18s}  {'saturates at pulse':>18s}")
    for amplitude, value, pulse in zip(AMPLITUDES, worst, saturated):
        at = "-" if pulse == ENERGY_PULSES else str(pulse)
        print(f"  {amplitude:9.0f}  {value:18.4f}  {at:>18s}")

    check(worst.max() <= LOG_LIMIT,
          f"log energy within 1/16 doubling of exact, 16 to 16,384 LSB"
          f" (worst {worst.max():.4f})")
    check(saturation_ok, "codes saturate at 0xFFFF within 1/16 doubling past the largest value")


def steady_band_case():
    print("\nDR-8  steady band 65 for 5,000 pulses then 90 for 5,000, one frame")
    sequence = arith.lfsr_sequence()
    values = np.where(np.arange(10000) < 5000, 65, 90)
    exact = int(np.sum(values * values))
    expected = np.log2(exact) - 11.0
    print(f"  {'rounding':>10s}  {'sum':>10s}  {'Lg':>7s}  {'error':>7s}")
    print(f"  {'exact':>10s}  {exact:10d}  {expected:7.3f}  {0.0:7.3f}")

    errors = {}
    for rounding in ("stochastic", "nearest"):
        code = 0
        for pulse, value in enumerate(values):
            state = sequence[(pulse * arith.CHANNELS * 4) % arith.LFSR_PERIOD]
            code = int(arith.energy_encode(int(arith.energy_value(code)) + value * value,
                                           state, rounding))
        log = arith.log_energy(code) / 2048.0
        errors[rounding] = log - expected
        print(f"  {rounding:>10s}  {int(arith.energy_value(code)):10d}  {log:7.3f}"
              f"  {log - expected:7.3f}")
    return errors


# =============================================================================
# DR-9 detector format
# =============================================================================

DETECTOR_FRAMES   = 2000
DETECTOR_CHANNELS = 256
LOG_LEVEL         = 10.0
LOG_SPREAD        = 0.25
LOG_STEP          = 0.3
MEAN_SHIFT        = 7
SPREAD_SHIFT      = 8
QUARTERS          = 12
MEAN_LIMIT        = 0.03
SPREAD_LIMIT      = 0.10
FLAG_LIMIT        = 0.02


def detector_run(rounding, frames, level_of):
    generator = np.random.default_rng(9)
    sequence = arith.lfsr_sequence()
    mean = np.full(DETECTOR_CHANNELS, int(LOG_LEVEL * 2048), dtype=np.int64)
    spread = np.full(DETECTOR_CHANNELS, 0x0800, dtype=np.int64)
    means, spreads, flags, logs = [], [], [], []

    for frame in range(frames):
        exponent = 11.0 + level_of(frame) + LOG_SPREAD * generator.standard_normal(DETECTOR_CHANNELS)
        energy = np.round(2.0 ** exponent).astype(np.int64)
        slots = (frame * 4 * DETECTOR_CHANNELS + np.arange(DETECTOR_CHANNELS)) % arith.LFSR_PERIOD
        log = arith.log_energy(arith.energy_encode(energy, sequence[slots]))
        flagged, mean, spread = arith.detect(log, mean, spread, QUARTERS, MEAN_SHIFT,
                                             SPREAD_SHIFT, rounding)
        means.append(mean)
        spreads.append(spread)
        flags.append(flagged)
        logs.append(log)

    scale = 2048.0
    return (np.array(means) / scale, np.array(spreads) / scale, np.array(flags),
            np.array(logs) / scale)


def detector_study(rounding):
    print(f"\nDR-9  log energy noise of {LOG_SPREAD} doubling, shifts {MEAN_SHIFT} and"
          f" {SPREAD_SHIFT}, K = {QUARTERS} quarters, {DETECTOR_CHANNELS} channels,"
          f" detector rounding {rounding}")

    means, spreads, flags, logs = detector_run(rounding, DETECTOR_FRAMES, lambda frame: LOG_LEVEL)
    settled = slice(DETECTOR_FRAMES // 2, DETECTOR_FRAMES)
    true_mean = logs[settled].mean()
    true_deviation = np.abs(logs[settled] - true_mean).mean()
    mean_error = means[settled].mean() - true_mean
    spread_error = spreads[settled].mean() / true_deviation - 1.0
    flag_rate = flags[settled].mean()

    print(f"  mean error          {mean_error:+.4f} doubling")
    print(f"  spread              {spreads[settled].mean():.4f} against mean absolute"
          f" deviation {true_deviation:.4f} ({100 * spread_error:+.1f} %)")
    print(f"  flag rate           {100 * flag_rate:.2f} %")

    check(abs(mean_error) <= MEAN_LIMIT, f"mean within {MEAN_LIMIT} doubling ({mean_error:+.4f})")
    check(abs(spread_error) <= SPREAD_LIMIT,
          f"spread within 10 % of the mean absolute deviation ({100 * spread_error:+.1f} %)")
    check(flag_rate <= FLAG_LIMIT, f"flag rate at most 2 % ({100 * flag_rate:.2f} %)")

    # Step response
    start = DETECTOR_FRAMES
    limit = 5 << MEAN_SHIFT
    means, _, _, logs = detector_run(
        rounding, start + 2 * limit,
        lambda frame: LOG_LEVEL + (LOG_STEP if frame >= start else 0.0))
    new_mean = logs[start + limit:].mean()
    distance = np.abs(means[start:].mean(axis=1) - new_mean)
    inside = np.flatnonzero(distance <= 0.1 * LOG_STEP)
    learned = int(inside[0]) if inside.size else None
    text = "never" if learned is None else f"after {learned} frames"
    print(f"  step of {LOG_STEP} doubling learned to 10 % {text} (limit {limit})")
    check(learned is not None and learned <= limit,
          f"{LOG_STEP} doubling step learned within five time constants ({text})")

    # Background at the log floor, for information
    means, spreads, flags, logs = detector_run(rounding, DETECTOR_FRAMES, lambda frame: 0.0)
    print(f"  at the log floor    flag rate {100 * flags[settled].mean():.2f} %,"
          f" {100 * (logs[settled] == 0).mean():.0f} % of frames read Lg = 0,"
          f" mean {means[settled].mean():.3f}, spread {spreads[settled].mean():.3f}")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=FAULTS,
                        help="run with a deliberately wrong model setting")
    arguments = parser.parse_args()
    began = time.time()

    filter_rounding = "floor" if arguments.fault == "filter-floor" else "nearest"
    energy_rounding = "nearest" if arguments.fault == "energy-nearest" else "stochastic"
    detector_rounding = "floor" if arguments.fault == "detector-floor" else "nearest"

    for num_bands in (4, 3):
        results = filter_study(num_bands, filter_settings(num_bands), filter_rounding,
                               f"{num_bands} bands")
        filter_checks(f"{num_bands} bands", results, lambda setting: STALL_LIMIT)
    derivative_study(filter_rounding)

    energy_study(energy_rounding)
    errors = steady_band_case()
    check(abs(errors["stochastic"]) <= LOG_LIMIT,
          f"stochastic rounding keeps the 65/90 frame within 1/16 ({errors['stochastic']:+.3f})")
    check(errors["nearest"] < -LOG_LIMIT,
          f"round to nearest stalls on the 65/90 frame ({errors['nearest']:+.3f})")

    detector_study(detector_rounding)

    print(f"\n{len(failures)} failed checks, {time.time() - began:.0f} s")
    for text in failures:
        print(f"  FAIL  {text}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
