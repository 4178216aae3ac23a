#!/usr/bin/env python3
# =============================================================================
# test_chip.py  Strain, grouping, registers and files of the model
# =============================================================================

import argparse
import contextlib
import importlib.util
import io
import pathlib
import subprocess
import sys
import tempfile
import time

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import arith, grouping  # noqa: E402
from model.anguilla import Chip  # noqa: E402
from model.grouping import CLOSE, CONFIRM, OPEN, UPDATE, Event, TrackTable, find_runs  # noqa: E402

CASES = ROOT / "tests" / "cases"

# Deliberately wrong model settings, each of which must make a check fail
FAULTS = ("saturate", "gauge", "inherit", "lf-truncate")

failures = []


def check(passed, text):
    print(f"  {'PASS' if passed else 'FAIL'}  {text}")
    if not passed:
        failures.append(text)


def quiet_samples(generator, rms=1.0):
    return np.round(generator.normal(0.0, rms, arith.SAMPLES_PER_PULSE)).astype(np.int64)


def apply_fault(fault):
    if fault == "saturate":
        arith.wrap = lambda value, bits: np.clip(np.asarray(value, dtype=np.int64),
                                                 -(1 << (bits - 1)), (1 << (bits - 1)) - 1)
    elif fault == "gauge":
        arith.forced_channels = lambda gauge: gauge // 4
    elif fault == "inherit":
        merge = TrackTable.merge

        def merge_highest_first(self, runs, frame, confirm, classes):
            self.previous_runs = self.previous_runs[::-1]
            return merge(self, runs, frame, confirm, classes)

        TrackTable.merge = merge_highest_first
    elif fault == "lf-truncate":
        arith.FILTER_FORMATS["lf"] = arith.FILTER_FORMATS["lf"]._replace(rounded_outputs=False)


# =============================================================================
# Arithmetic
# =============================================================================

def test_arithmetic():
    print("\nArithmetic")
    check(arith.wrap16(32768) == -32768 and arith.wrap16(-32769) == 32767, "wrap16")
    check(arith.wrap21(1 << 20) == -(1 << 20), "wrap21")

    states = arith.lfsr_sequence()
    check(states[0] == 0xACE1 and states[1] == 0x59C3, "randomizer seed and first step")
    check(np.unique(states).size == arith.LFSR_PERIOD, "randomizer period 65,535")

    codes = np.arange(0x10000)
    values = arith.energy_value(codes)
    small = np.arange(4096)
    check(np.array_equal(arith.energy_encode(small, np.full(small.size, 0xFFFF)), small),
          "energy codes exact below 4,096")
    round_trip = arith.energy_encode(values, states[codes % arith.LFSR_PERIOD])
    check(np.array_equal(round_trip, codes), "every code encodes its own value")
    check(values[0xFFFF] == 4095 << 30, "largest energy value")

    corrections = [round(2048 * (np.log2(1 + (j + 0.5) / 16) - (j + 0.5) / 16)) for j in range(16)]
    check(list(arith.LOG_CORRECTION) == corrections, "log correction table from its formula")
    logs = arith.log_energy(codes[0x0800:])
    exact = 2048 * (np.log2(values[0x0800:]) - 11)
    worst = np.abs(logs - exact).max() / 2048
    check(worst <= 1 / 64, f"log energy within 1/64 of log2(V) - 11 (worst {worst:.4f})")


# =============================================================================
# Strain
# =============================================================================

def reference_strain(samples, gauge):
    raw = [((int(value) + 32768) & 0xFFFF) - 32768 for value in samples]
    result = []
    for channel in range(arith.CHANNELS):
        indices = range(4 * channel, 4 * channel + 4)
        if min(indices) < gauge:
            result.append(0)
            continue
        total = sum(int(arith.wrap16(raw[i] - raw[i - gauge])) for i in indices)
        result.append(int(arith.wrap16(total)))
    return result


def test_strain():
    print("\nStrain and forced channels")
    generator = np.random.default_rng(11)
    samples = generator.integers(-32768, 32768, arith.SAMPLES_PER_PULSE)
    matches = all(list(arith.strain(samples, gauge)) == reference_strain(samples, gauge)
                  for gauge in range(1, 17))
    check(matches, "strain for every gauge length against a literal reference")

    chip = Chip()
    chip.write("GAUGE", 15)
    result = chip.pulse(samples)
    strain = arith.strain(samples, 16)
    check(np.all(result.taps[:4] == 0) and np.all(strain[:4] == 0) and strain[4] != 0,
          "G = 16 forces channels 0 to 3 to 0 and leaves channel 4")


def wrap_run(slope, num_bands):
    chip = Chip(num_bands)
    bands, taps = [], []
    for pulse in range(400):
        samples = slope * np.arange(arith.SAMPLES_PER_PULSE)
        samples[4 * 500 + 3] += (50 if pulse % 2 else -50) + int(30 * np.sin(0.7 * pulse))
        result = chip.pulse(arith.wrap16(samples))
        bands.append(result.bands[500])
        taps.append(result.taps[500].astype(np.int16))
    return np.array(bands[200:]), np.array(taps[200:])


def test_wrap():
    print("\nStatic gauge differences of 8,192 with +/-50 vibration")
    for num_bands in (4, 3, "lf"):
        bands, taps = wrap_run(2048, num_bands)
        small_bands, small_taps = wrap_run(0, num_bands)
        largest = max(np.abs(bands).max(), np.abs(taps).max())
        difference = max(np.abs(bands - small_bands).max(), np.abs(taps - small_taps).max())
        stall = 1 << (arith.filter_shifts(0x2211, num_bands)[-1] - 1)
        check(largest <= 100 and difference <= stall,
              f"{num_bands} bands: bands and taps at most {largest} LSB, within {difference} LSB"
              f" of a zero offset")


# =============================================================================
# Grouping
# =============================================================================

IDENTITY_CLASSES = list(range(16))


def merge_frames(table, frames, confirm=3):
    history = []
    for number, extents in enumerate(frames):
        runs = [grouping.Run(start, end, signature) for start, end, signature in extents]
        events, drops = table.merge(runs, number, confirm, IDENTITY_CLASSES)
        history.append((events, drops, table.alarm))
    return history


def test_split_and_join():
    print("\nRuns that split and join")
    frames = [
        [(100, 120, 1)],
        [(95, 105, 1), (115, 125, 2)],
        [(90, 130, 3)],
        [(90, 130, 3)],
        [],
    ]
    expected = [
        [Event(OPEN, 0, 1, 1, 0, 100, 120, 0)],
        [Event(OPEN, 1, 2, 2, 0, 115, 125, 1)],
        [Event(CONFIRM, 0, 3, 3, 10, 90, 130, 2), Event(CLOSE, 1, 2, 2, 0, 115, 125, 2)],
        [Event(UPDATE, 0, 3, 3, 0, 90, 130, 3)],
        [Event(CLOSE, 0, 3, 3, 0, 90, 130, 4)],
    ]
    history = merge_frames(TrackTable(), frames)
    events = [frame[0] for frame in history]
    alarms = [frame[2] for frame in history]
    for number, (seen, wanted) in enumerate(zip(events, expected)):
        check(seen == wanted, f"frame {number}: " + ", ".join(str(event) for event in seen))
    check(alarms == [False, False, True, True, False], "alarm after each merge")


def test_table_limits():
    print("\nRun and track limits")
    signatures = np.zeros(arith.CHANNELS, dtype=np.int64)
    signatures[0:600:2] = 1
    runs, dropped = find_runs(signatures)
    check(len(runs) == 256 and dropped == 44 and runs[-1].start == 510,
          "300 runs keep the first 256 and drop 44")

    # 65 runs held for three frames, CONFIRM 3
    extents = [(10 * index, 10 * index + 2, 1) for index in range(65)]
    table = TrackTable()
    history = merge_frames(table, [extents] * 3)
    opens = [event for event in history[0][0] if event.kind == OPEN]
    confirms = [event for event in history[2][0] if event.kind == CONFIRM]
    unchanged = all(table.tracks[index].start == 10 * index for index in range(64))
    check(len(opens) == 64 and history[0][1] == 1 and history[1][1] == 1 and history[2][1] == 1,
          "the 65th run is dropped in every frame")
    check(history[1][0] == [] and len(confirms) == 64 and unchanged,
          "no track is taken over by the run without one")

    # Entries freed by closing serve only the next frame
    table = TrackTable()
    moved = [(10 * index + 5, 10 * index + 6, 2) for index in range(64)]
    history = merge_frames(table, [extents[:64], moved, moved])
    check(history[1][1] == 64 and [event.kind for event in history[1][0]] == [CLOSE] * 64,
          "a full table drops new runs, then closes the old tracks")
    check([event.kind for event in history[2][0]] == [OPEN] * 64 and history[2][1] == 0,
          "the freed entries open tracks in the next frame")

    # Confirm at once, speed limits and hit saturation
    table = TrackTable()
    history = merge_frames(table, [[(100, 110, 1)], [(100, 400, 1)], [(100, 110, 1)]], confirm=1)
    kinds = [event.kind for event in history[0][0]]
    speeds = [history[1][0][0].speed, history[2][0][0].speed]
    check(kinds == [OPEN, CONFIRM], "CONFIRM of 1 confirms at open")
    check(speeds == [127, -128], f"speeds {speeds} saturate at 127 and -128")
    table = TrackTable()
    merge_frames(table, [[(5, 6, 1)]] * 300, confirm=255)
    check(table.tracks[0].hits == 255 and table.tracks[0].confirmed, "hits saturate at 255")


def test_records():
    print("\nEvent records")
    event = Event(CLOSE, 63, 15, 9, -5, 2047, 1024, 0xBEEF)
    words = event.words
    check(Event.from_record(event.record) == event, "record fields round trip")
    check(words[0] >> 12 == 4 and words[3] == 0xBEEF, "type first, frame last")
    check((event.record >> 38) & 0xFF == 0xFB, "speed in two's complement")


# =============================================================================
# Chip
# =============================================================================

def burst_chip(frame_length):
    chip = Chip()
    for name, value in (("FRAME_LEN", frame_length), ("WARMUP", 0), ("MEAN_INIT", 0x0800),
                        ("SPREAD_INIT", 0x0100), ("CTRL", 0x3)):
        chip.write(name, value)
    return chip


def test_last_pulse_burst():
    print("\nBurst only in the last pulse of a frame")
    generator = np.random.default_rng(12)
    for frame_length in (1, 4):
        chip = burst_chip(frame_length)
        for pulse in range(frame_length):
            samples = quiet_samples(generator)
            if pulse == frame_length - 1:
                samples[4 * 1000:4 * 1001] += 2000
            result = chip.pulse(samples)
        flagged = np.flatnonzero(result.signatures)
        check(result.frame_end and 1000 in flagged and flagged.size <= 4,
              f"frames of {frame_length}: flagged channels {flagged.tolist()}")


def test_warmup_and_counts():
    print("\nWarm-up, counters and soft reset")
    generator = np.random.default_rng(13)
    chip = burst_chip(1)
    chip.write("WARMUP", 3)
    runs = []
    for pulse in range(5):
        samples = quiet_samples(generator)
        samples[4 * 700:4 * 701] += 2000 * (1 if pulse % 2 else -1)
        runs.append(len(chip.pulse(samples).runs))
    check(runs[:3] == [0, 0, 0] and min(runs[3:]) > 0, f"runs per frame {runs} with WARMUP 3")

    chip.write("CTRL", 0x0)
    dropped = chip.pulse(quiet_samples(generator))
    check(dropped is None and chip.read("PULSE_DROPS") == 1 and chip.read("PULSE_COUNT") == 5,
          "a pulse with ENABLE at 0 is dropped and counted")
    chip.write("CTRL", 0x1)
    valid = np.ones(arith.SAMPLES_PER_PULSE, dtype=bool)
    start = np.zeros(arith.SAMPLES_PER_PULSE, dtype=bool)
    valid[[10, 20, 30]] = False
    start[[0, 40]] = True
    chip.pulse(quiet_samples(generator), valid, start)
    check(chip.read("PULSE_ERRORS") == 4, "three invalid cycles and a second start")

    chip.registers["RUN_DROPS"] = 7
    chip.write("CTRL", 0x3)
    check(chip.read("PULSE_DROPS") == 1 and chip.read("PULSE_ERRORS") == 4
          and chip.read("RUN_DROPS") == 0 and chip.read("FRAME_COUNT") == 0,
          "soft reset keeps PULSE_DROPS and PULSE_ERRORS and clears the rest")
    chip.write("PULSE_ERRORS", 0x1234)
    check(chip.read("PULSE_ERRORS") == 0, "a write clears a counter")


def test_registers():
    print("\nRegisters")
    chip = Chip()
    check(chip.read("ID") == 0xDA54 and Chip(3).read("ID") == 0xDA53, "ID follows NUM_BANDS")
    check(chip.read(0x05) == 0x2211 and chip.read(0x1F) == 0, "reset value and unlisted address")
    chip.write("GAUGE", 0xFFFF)
    chip.write("ID", 0)
    chip.write("FRAME_COUNT", 5)
    check(chip.read("GAUGE") == 0x000F and chip.read("ID") == 0xDA54
          and chip.read("FRAME_COUNT") == 0, "field widths and read-only registers")
    check(arith.filter_shifts(0xFFF0, 3) == [1, 6, 6] and arith.filter_shifts(0x9F00, 4)
          == [1, 1, 2, 2], "shifts clamped to the range of the format")

    derivative = Chip("lf")
    check(derivative.read("ID") == 0xDA64 and derivative.read("SHIFT") == 0x2211,
          "derivative: ID 0xDA64, SHIFT resets to 0x2211")
    check(arith.filter_shifts(0x9F70, "lf") == [1, 7, 8, 8]
          and arith.filter_shifts(0x6543, "lf") == [3, 4, 5, 6],
          "derivative: shifts 1 to 8, 0 taken as 1")
    check(arith.detector_shifts(0xF0) == (1, 12), "detector shifts clamped to 1 to 12")


def test_repeatable():
    print("\nSoft reset repeats a run exactly")
    generator = np.random.default_rng(14)
    pulses = []
    for pulse in range(6):
        samples = quiet_samples(generator, 7.0)
        samples[4 * 300:4 * 302] += 1500 * (pulse % 3 - 1)
        pulses.append(samples)

    def run(chip):
        output = []
        for samples in pulses:
            result = chip.pulse(samples)
            output.append((result.taps.tobytes(), result.energy.tobytes(),
                           [event.record for event in result.events]))
        return output

    first = burst_chip(2)
    reference = run(first)
    first.write("CTRL", 0x3)
    check(run(first) == reference, "taps, energies and events equal after a soft reset")


def test_files():
    print("\nExpected files")
    with tempfile.TemporaryDirectory() as folder:
        scene = pathlib.Path(folder) / "scene"
        replay = pathlib.Path(folder) / "replay"
        command = [sys.executable, "-m", "model", "scene", "tracks", "--pulses", "8",
                   "--out", str(scene)]
        first = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        writes = []
        for line in (scene / "registers.txt").read_text().splitlines()[1:]:
            name, _, value = line.split()
            writes += ["--write", f"{name}={value}"]
        command = [sys.executable, "-m", "model", "run", "--samples", str(scene / "samples.hex"),
                   "--out", str(replay)] + writes
        second = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        same = all((scene / name).read_text() == (replay / name).read_text()
                   for name in ("taps.hex", "events.hex", "frames.csv"))
        taps = len((scene / "taps.hex").read_text().splitlines()) - 1
        check(first.returncode == 0 and second.returncode == 0 and same and taps == 8 * 2048,
              "scene files replay from their own samples")


def lf_filter_reference(strain_values, shifts):
    """The derivative's sections as written in the interface specification."""
    state = [0, 0, 0, 0]
    taps, bands = [], []
    for strain_value in strain_values:
        taps.append(int(arith.wrap16(strain_value - arith.wrap16((state[3] + 128) >> 8))))
        previous = int(arith.wrap(strain_value << 8, 24))
        row = []
        for k, shift in enumerate(shifts):
            quotient = int(arith.wrap(previous - state[k], 24)) >> (shift - 1)
            state[k] = int(arith.wrap(state[k] + (quotient >> 1) + (quotient & 1), 24))
            row.append(int(arith.wrap16((int(arith.wrap(previous - state[k], 24)) + 128) >> 8)))
            previous = state[k]
        bands.append(row)
    return taps, bands


def test_derivative_filter():
    print("\nDerivative sections against a literal reference")
    generator = np.random.default_rng(15)
    strain_values = np.concatenate([generator.integers(-32768, 32768, 200),
                                    np.full(300, 32767), np.full(300, -32768),
                                    np.round(generator.normal(0.0, 20.0, 400)).astype(np.int64)])
    agree = True
    for shifts in ([1, 1, 1, 1], [2, 3, 6, 8], [8, 8, 8, 8], [1, 2, 7, 6]):
        state = np.zeros((1, 4), dtype=np.int64)
        taps, bands = [], []
        for strain_value in strain_values:
            value = np.array([strain_value])
            taps.append(int(arith.filter_tap(value, state, "lf")[0]))
            bands.append([int(band) for band in arith.filter_update(state, value, shifts, "lf")[0]])
        agree &= (taps, bands) == lf_filter_reference(strain_values, shifts)
    check(agree, "taps and bands for shifts up to 8, full-scale steps and noise")


# =============================================================================
# Test cases
# =============================================================================

def load_generator():
    spec = importlib.util.spec_from_file_location("generate", CASES / "generate.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_cases():
    print("\nTest cases regenerate byte for byte")
    with tempfile.TemporaryDirectory() as folder:
        fresh_root = pathlib.Path(folder)
        try:
            generator = load_generator()
            with contextlib.redirect_stdout(io.StringIO()):
                generator.main(["--out", str(fresh_root)])
        except Exception as error:
            check(False, f"the generator stopped: {error!r}")
            return

        for part in generator.PARTS.values():
            committed = CASES / part.folder
            fresh = fresh_root / part.folder
            names = sorted(path.name for path in committed.glob("*.hex"))
            fresh_names = sorted(path.name for path in fresh.glob("*.hex"))
            differ = [name for name in names
                      if not (fresh / name).is_file()
                      or (fresh / name).read_bytes() != (committed / name).read_bytes()]
            where = committed.relative_to(ROOT)
            check(names and names == fresh_names and not differ,
                  f"{part.name}: {len(names)} cases in {where} equal to a fresh generation"
                  + (f" (differ: {', '.join(differ)})" if differ else "")
                  + ("" if names == fresh_names else f" (generated {len(fresh_names)})"))


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=FAULTS, help="run with a deliberately wrong model")
    arguments = parser.parse_args()
    began = time.time()
    if arguments.fault:
        apply_fault(arguments.fault)

    test_arithmetic()
    test_strain()
    test_wrap()
    test_split_and_join()
    test_table_limits()
    test_records()
    test_last_pulse_burst()
    test_warmup_and_counts()
    test_registers()
    test_repeatable()
    test_files()
    test_derivative_filter()
    test_cases()

    print(f"\n{len(failures)} failed checks, {time.time() - began:.0f} s")
    for text in failures:
        print(f"  FAIL  {text}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
