#!/usr/bin/env python3
# =============================================================================
# generate.py  Testbench scripts from the reference model
# =============================================================================

# Run from the project root: python3 tests/cases/generate.py

import argparse
import contextlib
import copy
import functools
import io
import pathlib
import sys
import tempfile
from collections import namedtuple

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import ADDRESSES, CLOSE, OPEN, Chip, arith  # noqa: E402
from model.grouping import TRACK_COUNT  # noqa: E402

CASES = pathlib.Path(__file__).resolve().parent

# Each part's cases go to their own folder below the output folder
Part = namedtuple("Part", "name filter_format folder")

PARTS = {
    "anguilla":    Part("anguilla", 4, ""),
    "anguilla_lf": Part("anguilla_lf", "lf", "lf"),
}

MASK32          = 0xFFFFFFFF
SAMPLES         = 8192
PULSE_PERIOD    = 8750
SIGN_INDEX      = 0x10000

# Script operations, in the top byte of the first word
OP_WRITE        = 0x01
OP_PULSE        = 0x02
OP_SOFT_RESET   = 0x03
OP_CHIP_RESET   = 0x04
OP_EVENTS       = 0x05
OP_CHECK        = 0x06
OP_ALARM        = 0x07
OP_HOOK         = 0x08
OP_DRAIN        = 0x09
OP_END          = 0x0A

# Pulse flags
PULSE_TAPS      = 0x01
PULSE_DROPPED   = 0x02
PULSE_GAPS      = 0x04
PULSE_RESTART   = 0x08
PULSE_CUT       = 0x10
PULSE_ANCHORED  = 0x20

# Soft reset and drain modes
RESET_WAIT_ONLY = 0x01
RESET_NO_WAIT   = 0x02
RESET_FIRST     = 0x04
RESET_STOPPED   = 0x08
DRAIN_DROPS     = 0x01
DRAIN_MUST_DROP = 0x02
EVENTS_DROPS    = 0x800000

# Cycles that the testbench needs for one SPI access, with margin
WRITE_CYCLES    = 240
READ_CYCLES     = 320

# Samples changed by the input error flags
GAP_SAMPLES     = (100, 101, 102, 2050)
RESTART_SAMPLE  = 5000


# =============================================================================
# Raw samples
# =============================================================================

def mix(seed, index):
    value = (np.uint64(seed) * np.uint64(0x9E3779B1)
             + np.asarray(index, dtype=np.uint64) * np.uint64(0x85EBCA77)) & np.uint64(MASK32)
    value ^= value >> np.uint64(15)
    value = (value * np.uint64(0x2C1B3C6D)) & np.uint64(MASK32)
    value ^= value >> np.uint64(12)
    value = (value * np.uint64(0x297A2D39)) & np.uint64(MASK32)
    value ^= value >> np.uint64(15)
    return value.astype(np.int64)


def raw_samples(seed, offset, noise_bits, ranges, ramp=0):
    index = np.arange(SAMPLES)
    channel = index >> 2
    hashed = mix(seed, index)
    if noise_bits:
        value = (hashed & ((1 << noise_bits) - 1)) - (1 << (noise_bits - 1))
    else:
        value = np.zeros(SAMPLES, dtype=np.int64)

    # Intruders alternate in sign from channel to channel, so a block of
    # active channels is flagged as one run and not only at its edges.
    sign = 1 - 2 * ((int(mix(seed, SIGN_INDEX)) >> 3) & 1)
    alternate = 1 - 2 * (channel & 1)
    for first, last, stride, amplitude in ranges:
        active = (channel >= first) & (channel <= last) & ((channel - first) % stride == 0)
        value = value + np.where(active, sign * alternate * amplitude, 0)

    # A phase ramp along the fibre gives every gauge difference the same
    # static part, which the channel sum wraps when it reaches 32,768.
    value = value + ramp * index
    return ((value + offset + 0x8000) & 0xFFFF) - 0x8000


def tap_checksum(taps):
    checksum = 0x811C9DC5
    for tap in taps:
        checksum = ((checksum ^ int(tap)) * 0x01000193) & MASK32
    return checksum


# =============================================================================
# Script builder
# =============================================================================

class Script:

    def __init__(self, name, part, output):
        self.name = name
        self.part = part
        self.output = output
        self.words = []
        self.chip = Chip(part.filter_format)
        self.time = 0
        self.frame_busy_until = 0
        self.previous_runs = 0
        self.event_total = 0
        self.records = []
        self.pulses = 0
        self.alarms = []

    # -------------------------------------------------------------------------
    # Encoding
    # -------------------------------------------------------------------------

    def op(self, code, argument, *extra):
        assert 0 <= argument < (1 << 24)
        self.words.append((code << 24) | argument)
        self.words.append(self.time)
        self.words.extend(int(word) & MASK32 for word in extra)

    def at(self, time):
        assert time >= self.time, f"{self.name}: time runs backwards at {time}"
        self.time = time
        return self

    # -------------------------------------------------------------------------
    # Register access
    # -------------------------------------------------------------------------

    def write(self, name, value):
        address = ADDRESSES[name] if isinstance(name, str) else name
        self.op(OP_WRITE, (address << 16) | (value & 0xFFFF))
        self.chip.write(address, value & 0xFFFF)
        self.time += WRITE_CYCLES

    def check(self, name, value=None, mask=0xFFFF):
        address = ADDRESSES[name] if isinstance(name, str) else name
        if value is None:
            value = self.chip.read(address)
        self.op(OP_CHECK, address, (mask << 16) | (value & mask))
        self.time += READ_CYCLES

    def check_counters(self, names=("PULSE_DROPS", "PULSE_ERRORS", "RUN_DROPS",
                                    "TRACK_DROPS", "GROUP_SKIPS", "FRAME_COUNT",
                                    "PULSE_COUNT", "TRACKS_OPEN"), **overrides):
        for name in names:
            self.check(name, overrides.get(name))

    def configure(self, **registers):
        for name, value in registers.items():
            self.write(name, value)

    # -------------------------------------------------------------------------
    # Resets
    # -------------------------------------------------------------------------

    def soft_reset(self, mode=0):
        self.op(OP_SOFT_RESET, mode)
        self.chip.soft_reset()
        self.rebase()

    def chip_reset(self, mode=0):
        self.op(OP_CHIP_RESET, mode)
        self.chip = Chip(self.part.filter_format)
        self.rebase()

    def rebase(self):
        self.time = 0
        self.frame_busy_until = 0
        self.previous_runs = 0
        self.alarms = []

    def hook(self, number, duration=0):
        self.op(OP_HOOK, number)
        self.time += duration

    # -------------------------------------------------------------------------
    # Pulses
    # -------------------------------------------------------------------------

    def pulse(self, seed, ranges=(), offset=0, noise_bits=5, flags=0, start=None,
              skipped=False, ramp_shift=0):
        """Drive one pulse at the current time (or 'start' after the last write)."""
        if start is not None:
            flags |= PULSE_ANCHORED
        begin = self.time

        ramp = (1 << ramp_shift) if ramp_shift else 0
        samples = raw_samples(seed, offset, noise_bits, ranges, ramp)
        valid = np.ones(SAMPLES, dtype=bool)
        restart = np.zeros(SAMPLES, dtype=bool)
        if flags & PULSE_GAPS:
            valid[list(GAP_SAMPLES)] = False
        if flags & PULSE_RESTART:
            restart[RESTART_SAMPLE] = True

        result = None
        if flags & PULSE_DROPPED:
            # Not enabled or not ready: the model counts the drop itself only
            # for a disabled chip.
            if self.chip.registers["CTRL"] & 1:
                self.chip._count("PULSE_DROPS")
            else:
                assert self.chip.pulse(samples) is None
        else:
            if not flags & (PULSE_CUT | PULSE_ANCHORED) and not skipped:
                self.guard_skip(begin)
            before = copy.deepcopy(self.chip) if skipped else None
            result = self.chip.pulse(samples, din_valid=valid, pulse_start=restart)
            assert result is not None
            if skipped:
                self.apply_skip(before, result)

        checksum = tap_checksum(result.taps) if result is not None else 0
        extra = [seed, (ramp_shift << 24) | ((noise_bits & 0xFF) << 16) | (offset & 0xFFFF),
                 len(ranges)]
        for first, last, stride, amplitude in ranges:
            extra += [(first << 16) | last, (stride << 16) | amplitude]
        extra.append(checksum)
        if flags & PULSE_TAPS:
            taps = result.taps.astype(np.int64)
            extra += list(taps[0::2] | (taps[1::2] << 16))
        if flags & PULSE_ANCHORED:
            extra.append(start)
        self.op(OP_PULSE, flags, *extra)
        self.pulses += 1

        if result is not None and result.frame_end and not flags & PULSE_CUT:
            runs = len(result.runs)
            last_sample = begin + SAMPLES - 1
            self.frame_busy_until = last_sample + 16 * (runs + self.previous_runs) + 400
            self.previous_runs = runs
            if not skipped:
                self.alarms.append((last_sample, self.frame_busy_until, int(result.alarm)))
            if result.events and not skipped:
                records = []
                for event in result.events:
                    records += [event.record >> 32, event.record & MASK32]
                # More than a queue's worth from one merge may overflow it
                flag = EVENTS_DROPS if len(result.events) > 64 else 0
                self.op(OP_EVENTS, flag | len(result.events), *records)
                self.event_total += len(result.events)
                self.records += [event.record for event in result.events]
        return result

    def guard_skip(self, begin):
        # Only the last pulse of a frame can be skipped; keep every other case
        # clear of the merge bound so the outcome does not depend on timing.
        chip = self.chip
        length = max(chip.registers["FRAME_LEN"], 1) if chip.position == 0 else chip.frame_length
        if chip.position == length - 1:
            assert begin > self.frame_busy_until, \
                f"{self.name}: frame at {begin} may be skipped (merge until {self.frame_busy_until})"

    def apply_skip(self, before, result):
        """Undo the grouping of a frame that starts during the previous merge."""
        assert result.frame_end
        chip = self.chip
        chip.tracks = before.tracks
        chip.alarm = before.alarm
        for name in ("RUN_DROPS", "TRACK_DROPS"):
            chip.registers[name] = before.registers[name]
        chip._count("GROUP_SKIPS")
        result.events = []
        result.runs = []

    def alarm(self):
        # The value after the last merge that has surely ended, and no merge
        # may end at this time.
        value = 0
        for last_sample, done, after in self.alarms:
            assert not last_sample <= self.time <= done, \
                f"{self.name}: alarm check at {self.time} during a merge"
            if done < self.time:
                value = after
        self.op(OP_ALARM, value)

    def drain(self, mode=0, wait=0):
        self.op(OP_DRAIN, mode, wait)
        self.time += wait

    def end(self):
        self.op(OP_END, 0)

    # -------------------------------------------------------------------------
    # Output
    # -------------------------------------------------------------------------

    def save(self):
        folder = self.output / self.part.folder
        folder.mkdir(parents=True, exist_ok=True)
        path = folder / f"{self.name}.hex"
        with open(path, "w") as handle:
            handle.write(f"// {self.name}.hex  generated by tests/cases/generate.py, do not edit\n")
            for word in self.words:
                handle.write(f"{word:08x}\n")
        shown = path.relative_to(ROOT) if path.is_relative_to(ROOT) else path
        print(f"{shown}: {len(self.words)} words, "
              f"{self.pulses} pulses, {self.event_total} events")


# =============================================================================
# Common settings
# =============================================================================

# Quiet channels stay far below the threshold (about 2^15), intruders of a
# few hundred LSB per raw sample pass it in every band.
DETECTION = dict(WARMUP=0, MEAN_INIT=0x2000, SPREAD_INIT=0x0200, DET_K=4)


def detection_setup(script, **registers):
    settings = dict(DETECTION)
    settings.update(registers)
    script.configure(**settings)
    script.soft_reset()


def spaced_runs(first, count, spacing, width=1, amplitude=300):
    return [(first + spacing * k, first + spacing * k + width - 1, 1, amplitude)
            for k in range(count)]


# =============================================================================
# Workload: 10 kHz, frames of two pulses, moving targets
# =============================================================================

def workload(part, output):
    script = Script("workload", part, output)
    detection_setup(script, FRAME_LEN=2, CONFIRM=2, MEAN_INIT=0x2400, SPREAD_INIT=0x0300,
                    DET_K=6, CLASS0=0x3210, CLASS1=0x7654, CLASS2=0xBA98, CLASS3=0xFEDC)

    # Per frame: target A moves and then splits, B and C merge, D appears late
    frames = [
        [(300, 330, 1, 260), (600, 610, 1, 200), (620, 640, 1, 220), (1200, 1203, 1, 400)],
        [(320, 350, 1, 260), (600, 640, 1, 240), (1200, 1203, 1, 400)],
        [(330, 340, 1, 260), (348, 365, 1, 260), (600, 640, 1, 240), (1500, 1530, 3, 300)],
    ]
    start = 200
    seed = 1000
    for frame, ranges in enumerate(frames):
        for position in range(2):
            script.at(start)
            script.pulse(seed, ranges, offset=0x7FC0, noise_bits=6, flags=PULSE_TAPS)
            seed += 1
            if frame > 0 and position == 0:
                script.at(start + 5000)
                script.alarm()
            start += PULSE_PERIOD

    script.at(start + 1500)
    script.drain()
    script.alarm()
    script.check_counters()
    script.check("STATUS", 0x0005, 0x0005)
    script.end()
    script.save()
    return script


# =============================================================================
# Stretch: odd pulse spacing so the output phase is held before each pulse
# =============================================================================

def stretch(part, output):
    script = Script("stretch", part, output)
    detection_setup(script, FRAME_LEN=1, CONFIRM=1)

    ranges = [(400, 420, 1, 300), (900, 903, 1, 300), (1700, 1720, 2, 300)]
    start = 137
    for gap in (0, 8751, 8751, 8750, 8753, 8752):
        start += gap
        script.at(start)
        script.pulse(2000 + start % 97, ranges)
        ranges = [(first + 3, last + 3, stride, amplitude)
                  for first, last, stride, amplitude in ranges]

    script.at(start + SAMPLES + 1500)
    script.drain()
    script.alarm()
    script.check_counters()
    script.end()
    script.save()
    return script


# =============================================================================
# Resets: chip reset and soft reset in mid-traffic, then clean traffic
# =============================================================================

def resets(part, output):
    script = Script("resets", part, output)
    ranges = [(100, 130, 1, 300), (1000, 1010, 1, 300)]

    # A pulse in the first cycle that each reset allows, found by the testbench
    script.hook(5)
    script.chip_reset(RESET_FIRST)
    script.pulse(3010, ranges, flags=PULSE_TAPS)
    script.at(SAMPLES + 100)
    script.check_counters(("PULSE_DROPS", "PULSE_COUNT"))
    script.soft_reset(RESET_FIRST)
    script.pulse(3011, ranges)
    script.at(SAMPLES + 100)
    script.check_counters(("PULSE_DROPS", "PULSE_COUNT"))

    # Chip reset in the middle of the second pulse, with events on the port
    # and a write on the SPI bus
    detection_setup(script, FRAME_LEN=1, CONFIRM=1)
    script.at(50)
    script.pulse(3000, ranges)
    script.at(50 + PULSE_PERIOD)
    script.pulse(3001, ranges, flags=PULSE_CUT)
    script.at(50 + PULSE_PERIOD + 4000)
    script.hook(1)
    script.at(50 + PULSE_PERIOD + 4100)
    script.chip_reset()
    script.check("WARMUP")
    script.check("GAUGE")
    script.check("FRAME_LEN")

    # Soft reset in the middle of a pulse, with events on the port, and a
    # write cut by chip select
    detection_setup(script, FRAME_LEN=1, CONFIRM=1, GAUGE=9)
    script.at(50)
    script.pulse(3003, ranges, flags=PULSE_GAPS)
    script.at(3000)
    script.hook(6, 4 * READ_CYCLES)
    script.at(50 + PULSE_PERIOD)
    script.pulse(3004, ranges, flags=PULSE_CUT)
    script.at(50 + PULSE_PERIOD + 3000)
    script.soft_reset()
    script.check("GAUGE")
    script.check_counters(("PULSE_ERRORS", "PULSE_COUNT", "FRAME_COUNT", "TRACKS_OPEN"))

    # rst_n in each cycle of a write's transfer to the core
    script.hook(7)
    script.chip_reset()

    # Clean traffic after all of them
    detection_setup(script, FRAME_LEN=1, CONFIRM=1)
    script.at(100)
    script.pulse(3005, ranges)
    script.at(100 + PULSE_PERIOD)
    script.pulse(3006, ranges)
    script.at(100 + PULSE_PERIOD + SAMPLES + 1000)
    script.drain()
    script.alarm()
    script.check_counters()
    script.end()
    script.save()
    return script


# =============================================================================
# Soft reset at each word of a record, with and without tap words between
# =============================================================================

def softreset(part, output):
    script = Script("softreset", part, output)
    detection_setup(script, FRAME_LEN=1, CONFIRM=3)
    ranges = spaced_runs(40, 24, 80, width=3)

    # Without tap words a record takes eight cycles and the trials step by
    # one; with tap words it takes sixteen and they step by two.
    begin = 1000
    for trial in range(16):
        with_taps = trial >= 8
        script.at(begin)
        script.pulse(4000 + trial, ranges)
        if with_taps:
            script.at(begin + SAMPLES)
            script.pulse(4100 + trial, ranges, flags=PULSE_CUT)
        script.at(begin + SAMPLES + 1)
        script.hook(0x10 + trial)
        script.soft_reset(RESET_WAIT_ONLY)
        if trial in (0, 15):
            script.check_counters(("FRAME_COUNT", "PULSE_COUNT", "TRACKS_OPEN"))
        else:
            script.at(begin - 1)

    # Records after the last soft reset still decode
    script.at(begin)
    script.pulse(4200, ranges)
    script.at(begin + SAMPLES + 16 * 24 + 400 + 24 * 8 + 200)
    script.drain()
    script.check_counters()
    script.end()
    script.save()
    return script


# =============================================================================
# Burst in the last pulse of a frame only
# =============================================================================

def lastpulse(part, output):
    script = Script("lastpulse", part, output)
    detection_setup(script, FRAME_LEN=4, CONFIRM=2)
    burst = [(500, 540, 1, 250), (1300, 1302, 1, 250)]

    # Four-pulse frame, quiet but for its last pulse; FRAME_LEN is written
    # during the frame and must wait for the next one.
    start = 100
    for position in range(4):
        script.at(start)
        script.pulse(5000 + position, burst if position == 3 else [])
        if position == 1:
            script.at(start + 2000)
            script.write("FRAME_LEN", 1)
        start += PULSE_PERIOD

    # One-pulse frame with the burst again, then one quiet frame of length 0
    script.at(start)
    script.pulse(5010, burst)
    script.at(start + 2000)
    script.write("FRAME_LEN", 0)
    script.at(start + 5000)
    script.alarm()
    start += PULSE_PERIOD
    script.at(start)
    script.pulse(5011, [])
    start += PULSE_PERIOD
    script.at(start)
    script.pulse(5012, burst)

    script.at(start + SAMPLES + 1000)
    script.drain()
    script.alarm()
    script.check_counters()
    script.end()
    script.save()
    return script


# =============================================================================
# Full track table: 65 runs held over several frames
# =============================================================================

def tracks(part, output):
    script = Script("tracks", part, output)
    detection_setup(script, FRAME_LEN=1, CONFIRM=3)
    # The first run is weak, so its channels drop below the threshold in the
    # first frame without it and its track is closed.
    runs = spaced_runs(20, 65, 30, width=2)
    runs[0] = (20, 21, 1, 60)
    period = SAMPLES + 16 * 130 + 400 + 1200

    frames = [runs, runs, runs, runs[1:], runs[1:]]
    start = 100
    for frame, ranges in enumerate(frames):
        script.at(start)
        script.pulse(6000 + frame, ranges)
        script.at(start + SAMPLES + 16 * 130 + 400 + 1)
        script.alarm()
        if frame == 2:
            script.check("TRACK_DROPS")
            script.check("TRACKS_OPEN")
        start += period

    script.at(start)
    script.drain()
    script.check_counters()
    script.write("TRACK_DROPS", 0x1234)
    script.check("TRACK_DROPS")
    script.end()
    script.save()
    return script


# =============================================================================
# Run list and event queue overflow, and a skipped frame
# =============================================================================

def overflow(part, output):
    script = Script("overflow", part, output)

    # 512 runs of two channels: 256 kept, 64 of them get tracks
    detection_setup(script, FRAME_LEN=1, CONFIRM=3)
    script.at(100)
    script.pulse(7000, [(8, 2047, 4, 300)])
    script.at(100 + SAMPLES + 16 * 256 + 400 + 64 * 16)
    script.drain()
    script.check_counters()
    script.write("RUN_DROPS", 0)
    script.check("RUN_DROPS")

    # 128 records from one merge while the next pulse takes half the port;
    # that pulse starts right after, during the merge, so its frame is not
    # grouped.
    detection_setup(script, CONFIRM=1)
    script.at(100)
    script.pulse(7001, spaced_runs(30, 64, 31, width=2))
    script.at(100 + SAMPLES)
    script.pulse(7002, spaced_runs(30, 64, 31, width=2), skipped=True)
    script.drain(DRAIN_DROPS | DRAIN_MUST_DROP, wait=SAMPLES + 16 * 64 + 400 + 128 * 16)
    script.alarm()
    script.check_counters()
    script.end()
    script.save()
    return script


# =============================================================================
# Flags decided at the threshold
# =============================================================================

def threshold(part, output):
    script = Script("threshold", part, output)

    # The mean and spread follow each band within a frame or two, so about a
    # third of all bands lie within a spread of their threshold, at every
    # energy from noise to full scale, and the run count depends on each flag.
    detection_setup(script, FRAME_LEN=1, CONFIRM=255, MEAN_INIT=0, SPREAD_INIT=0,
                    DET_K=4, DET_SHIFT=0x0011)
    ranges = [(512, 1023, 1, 1000), (1024, 1535, 1, 3000), (1536, 2047, 1, 4000)]
    start = 100
    for frame in range(5):
        start = max(start, script.frame_busy_until + 1)
        script.at(start)
        script.pulse(9500 + frame, ranges, noise_bits=12)
        start += PULSE_PERIOD

    script.at(max(start, script.frame_busy_until + 1))
    script.drain()
    script.check_counters()
    script.end()
    script.save()
    return script


# =============================================================================
# Registers: latched fields, input errors, drops and counters
# =============================================================================

# SHIFT of the last two pulses, with nibbles that the part clamps. The
# derivative's shifts of 8 and 3 at 0x5A3C flag no band, so it takes 0xA103,
# which puts band 4 near its threshold in channels 4 to 40.
LATE_SHIFT = {"anguilla": 0x5A3C, "anguilla_lf": 0xA103}


def registers(part, output):
    script = Script("registers", part, output)
    # The first frame is a warm-up frame, so its flags are dropped
    detection_setup(script, FRAME_LEN=3, CONFIRM=0, GAUGE=0, SHIFT=0x0000, WARMUP=1,
                    DET_SHIFT=0x00D0, CLASS0=0x1111, CLASS1=0x2222, CLASS2=0x4444,
                    CLASS3=0x8888)
    ranges = [(0, 40, 1, 400), (700, 730, 1, 300), (2040, 2047, 1, 300)]

    # Latched fields change in the middle of a pulse and apply to the next
    script.at(100)
    script.pulse(8000, ranges, offset=-0x8000, flags=PULSE_GAPS)
    script.at(3000)
    script.write("GAUGE", 15)
    script.write("SHIFT", 0xFFFF)
    script.write("FRAME_LEN", 1)
    script.at(100 + PULSE_PERIOD)
    # G = 16 forces channels 0 to 3, and a ramp of 512 per sample gives
    # gauge differences of 8,192, so every channel sum wraps at 32,768.
    script.pulse(8001, ranges, offset=0x1234, flags=PULSE_RESTART, ramp_shift=9)
    script.at(3000 + PULSE_PERIOD)
    script.write("GAUGE", 7)
    script.write("SHIFT", LATE_SHIFT[part.name])
    script.write("DET_K", 0x1F)
    script.write("DET_SHIFT", 0x0F3F)
    script.at(100 + 2 * PULSE_PERIOD)
    script.pulse(8002, ranges, noise_bits=6)
    script.at(100 + 3 * PULSE_PERIOD)
    script.pulse(8003, ranges[1:], flags=PULSE_TAPS)
    script.at(100 + 3 * PULSE_PERIOD + SAMPLES + 1000)
    script.drain()
    script.alarm()
    script.check_counters()

    # Enable takes effect within eight cycles of the last SPI bit
    script.write("CTRL", 0x0000)
    script.pulse(8004, ranges, flags=PULSE_DROPPED, start=9)
    script.at(script.time + SAMPLES)
    script.write("CTRL", 0x0001)
    script.pulse(8005, ranges, start=9)
    script.at(script.time + SAMPLES + 1000)
    script.check_counters(("PULSE_DROPS", "PULSE_COUNT"))

    # A pulse during the sweep is dropped; the drop and error counters are
    # kept through the soft reset, the others are cleared.
    script.configure(MEAN_INIT=0x1C00)
    script.soft_reset(RESET_NO_WAIT)
    script.pulse(8006, ranges, flags=PULSE_DROPPED, start=40)
    script.check("CTRL", 0x0003)
    script.check("STATUS", 0x0000, 0x0001)
    script.soft_reset(RESET_WAIT_ONLY)
    script.check("CTRL", 0x0001)
    script.check_counters()

    # Counters clear on any write
    for name in ("PULSE_DROPS", "PULSE_ERRORS", "FRAME_COUNT"):
        script.write(name, 0xFFFF)
    script.check_counters(("PULSE_DROPS", "PULSE_ERRORS", "FRAME_COUNT"))
    script.at(script.time + 10)
    script.pulse(8007, ranges)
    script.at(script.time + SAMPLES + 1000)
    script.drain()
    script.check_counters()
    script.end()
    assert script.event_total > 0, "registers: no event records, so their fields go unchecked"
    script.save()
    return script


# =============================================================================
# Traffic behind the SPI checks
# =============================================================================

def traffic(part, output):
    script = Script("traffic", part, output)
    detection_setup(script, FRAME_LEN=1, CONFIRM=2)
    script.hook(3)
    ranges = [(200, 220, 1, 300), (1600, 1603, 1, 300)]
    start = 100
    for pulse in range(3):
        script.at(start)
        script.pulse(9000 + pulse, ranges)
        start += PULSE_PERIOD
    script.at(start)
    script.hook(4)
    script.drain()
    script.alarm()
    script.check_counters()
    script.end()
    script.save()
    return script


# =============================================================================
# Frames: track entry 3 closed and reused, then 128 frames counted
# =============================================================================

def frames(part, output):
    script = Script("frames", part, output)
    detection_setup(script, FRAME_LEN=1, CONFIRM=2)

    # Three targets drift by three channels a frame, and a fourth shows in
    # the first frame only, so entries 0 to 3 open together. A fifth target
    # arrives in the frame that closes entry 3. The frames after the sixth
    # carry no target.
    def targets(frame):
        if frame >= 6:
            return []
        ranges = [(first + 3 * frame, last + 3 * frame, 1, 300)
                  for first, last in ((300, 310), (700, 705), (1100, 1110))]
        if frame == 0:
            ranges.append((1500, 1503, 1, 300))
        if frame >= 3:
            ranges.append((1800 + 3 * (frame - 3), 1805 + 3 * (frame - 3), 1, 300))
        return ranges

    # Each frame's single pulse starts once the previous merge has surely
    # ended. FRAME_COUNT needs 128 frames to reach its bit 7.
    closed_with_open = False
    start = 100
    for frame in range(128):
        start = max(start, script.frame_busy_until + 1)
        script.at(start)
        result = script.pulse(11000 + frame, targets(frame))
        events = {(event.kind, event.track) for event in result.events}
        if (CLOSE, 3) in events and any(kind == OPEN for kind, _ in events):
            closed_with_open = True
        start += SAMPLES
    assert closed_with_open, "frames: entry 3 never closes in a frame that opens a track"

    script.at(max(start, script.frame_busy_until + 1))
    script.drain()
    script.check_counters()
    script.end()
    script.save()
    return script


# =============================================================================
# Test mode: one pulse in scan capture, straight after a reset
# =============================================================================

def testmode(part, output):
    # The SPI slave takes clk in test mode, so the pulse runs on the reset
    # values and starts once the sweep has surely ended.
    script = Script("testmode", part, output)
    script.at(2100)
    script.pulse(11500, [(200, 260, 1, 300)])
    script.at(2100 + SAMPLES + 200)
    script.end()
    script.save()
    return script


# =============================================================================
# Chip reset with clk stopped after a track drop, released into test mode
# =============================================================================

# A hundred runs in one frame open the 64 tracks and drop the other 36. The
# merge takes a run every five cycles, and in the RTL its first drop comes
# 8,546 cycles after the pulse starts. rst_n falls with clk stopped at five
# consecutive cycles around the 18th drop, so one of the stops holds a drop
# strobe whatever its phase. The first frame runs with clk running and counts
# every drop.
STOP_RUNS   = 100
STOP_CYCLES = range(8629, 8634)


def clockstop(part, output):
    script = Script("clockstop", part, output)
    runs = spaced_runs(20, STOP_RUNS, 20, width=2)

    detection_setup(script, FRAME_LEN=1, CONFIRM=3)
    script.at(100)
    script.pulse(16000, runs)
    assert script.chip.registers["TRACK_DROPS"] == STOP_RUNS - TRACK_COUNT, \
        f"clockstop: {script.chip.registers['TRACK_DROPS']} track drops"
    script.at(script.frame_busy_until + 1000)
    script.drain()
    script.check_counters()

    for stop in STOP_CYCLES:
        detection_setup(script, FRAME_LEN=1, CONFIRM=3)
        script.at(100)
        script.pulse(16000, runs)
        script.at(100 + stop)
        script.chip_reset(RESET_STOPPED)
        script.check_counters()
    script.end()
    script.save()
    return script


# =============================================================================
# Low frequencies: band 4 at shift 6 after a transient (derivative only)
# =============================================================================

LOW_SHIFT        = 0x6111
LOW_CHANNELS     = (1000, 1063)
LOW_QUIET_PULSES = 80
LOW_WINDOW       = 10


def lowfreq(part, output):
    script = Script("lowfreq", part, output)
    script.at(100)
    script.write("SHIFT", LOW_SHIFT)
    script.check("SHIFT")

    # The same strain through 16-bit sections and through double precision
    base = Chip(arith.FILTER_FORMATS[4]._replace(largest=LOW_SHIFT >> 12))
    base.write("SHIFT", LOW_SHIFT)
    divisors = 2.0 ** np.array(arith.filter_shifts(LOW_SHIFT, part.filter_format))
    exact = np.zeros((arith.CHANNELS, 4))
    gauge = (script.chip.registers["GAUGE"] & 0xF) + 1

    # One pulse of 375 per raw sample, a strain of 3,000 at G = 4, then quiet
    first, last = LOW_CHANNELS
    transient = [(first, last, 1, 375)]
    errors = {"derivative": [], "16-bit": []}
    start = script.time + 100
    for pulse in range(1 + LOW_QUIET_PULSES):
        ranges = transient if pulse == 0 else []
        seed = 12000 + pulse
        flags = PULSE_TAPS if pulse in (0, LOW_QUIET_PULSES) else 0
        script.at(start)
        result = script.pulse(seed, ranges, noise_bits=2, flags=flags)
        samples = raw_samples(seed, 0, 2, ranges)
        base_result = base.pulse(samples)

        strain = arith.strain(samples, gauge)
        tap_exact = strain - exact[:, 3]
        previous = strain.astype(np.float64)
        for k in range(4):
            exact[:, k] += (previous - exact[:, k]) / divisors[k]
            previous = exact[:, k]

        if pulse > LOW_QUIET_PULSES - LOW_WINDOW:
            for name, taps in (("derivative", result.taps), ("16-bit", base_result.taps)):
                error = taps.astype(np.int16)[first:last + 1] - tap_exact[first:last + 1]
                errors[name].append(np.abs(error).mean())
        start += PULSE_PERIOD

    # The derivative follows double precision while 16-bit sections stall
    derivative = np.mean(errors["derivative"])
    sixteen = np.mean(errors["16-bit"])
    print(f"lowfreq: taps of channels {first} to {last} over the last {LOW_WINDOW} pulses differ"
          f" from double precision by {derivative:.2f} LSB (derivative) and {sixteen:.2f} LSB"
          f" (16-bit sections)")
    assert derivative < 1.0 and sixteen > 8.0, "lowfreq: the case does not separate the formats"

    script.at(start)
    script.drain()
    script.alarm()
    script.check_counters()
    script.end()
    script.save()
    return script


# =============================================================================
# Band rounding of the derivative
# =============================================================================

# Cases whose event records change where the derivative's bands are
# truncated to 16 bits instead of rounded. The tap is rounded on its own
# path, so only the records are compared.
ROUNDING_CASES = (threshold, registers)


def band_rounding(part, scripts):
    truncated = part._replace(
        filter_format=arith.filter_format(part.filter_format)._replace(rounded_outputs=False))
    with tempfile.TemporaryDirectory() as folder:
        for build in ROUNDING_CASES:
            name = build.__name__
            with contextlib.redirect_stdout(io.StringIO()):
                records = build(truncated, pathlib.Path(folder)).records
            rounded = scripts[name].records
            lost = len(set(rounded) - set(records))
            added = len(set(records) - set(rounded))
            print(f"{name}: with truncated bands {lost} of {len(rounded)} event records differ"
                  f" and {added} others appear")
            assert records != rounded, f"{name}: the records do not show the rounding of the bands"


# =============================================================================
# Shift banks: back-to-back pulses with other shifts (derivative only)
# =============================================================================

# The last channels of a pulse are still in the sections when the next pulse
# enters, each with its own pulse's shifts. Shifts of 1 and 8 alternate in
# every band, so every bit of a bank changes from one pulse to the next.
BANK_SHIFTS = (0x8181, 0x1818)
BANK_PULSES = 4


def banks(part, output):
    script = Script("banks", part, output)
    script.at(100)
    script.write("SHIFT", BANK_SHIFTS[0])

    ranges = [(1, 15, 1, 1500), (2032, 2047, 1, 1500)]
    start = script.time + 100
    for pulse in range(BANK_PULSES):
        script.at(start)
        script.pulse(13000 + pulse, ranges, noise_bits=8)
        if pulse < BANK_PULSES - 1:
            script.at(start + 3000)
            script.write("SHIFT", BANK_SHIFTS[(pulse + 1) % 2])
        start += SAMPLES

    script.at(start + 1000)
    script.check_counters(("PULSE_DROPS", "PULSE_ERRORS", "PULSE_COUNT"))
    script.end()
    script.save()
    return script


# =============================================================================
# Short gaps: memory writes that wait for the next pulse's reads (derivative only)
# =============================================================================

# A channel's new states are written 13 cycles after its states are read,
# so the last channels of a pulse are still writing when a pulse that
# follows closely reads its first channels. The read wins, and a write that
# meets one waits a cycle: at gaps of 1, 5 and 9 cycles for the states and
# 3, 7 and 11 for the energies. Every gap up to 12 cycles is driven, with
# every tap checked. Small shifts move y(4) at every pulse, so that a lost
# state write shows in the next pulse's taps; at 0x8765 it would not.
GAP_SHIFT    = 0x4321
GAP_CYCLES   = (12,) + tuple(range(12))
STATE_GAPS   = {1: 3, 5: 2, 9: 1}
ENERGY_GAPS  = (3, 7, 11)
GAP_CHANNELS = 3
GAP_STRONG   = 2500
GAP_WEAK     = 200


def backgap(part, output):
    script = Script("backgap", part, output)

    # Frames of two pulses, ordered so that each energy gap follows the
    # first pulse of a frame. Channels 1 and 2047 are strong only in the
    # pulse before an energy gap. A lost energy write of that pulse would
    # leave the frame with the weak energies of the frame before, and change
    # the flags and the record of channel 2047. A lost read at channel 1
    # would do the same there.
    detection_setup(script, SHIFT=GAP_SHIFT, FRAME_LEN=2, CONFIRM=1, MEAN_INIT=0x6000)
    first = script.time + 100
    starts = first + np.cumsum([0] + [SAMPLES + gap for gap in GAP_CYCLES])
    gaps_after = list(GAP_CYCLES) + [None]
    kept_energy = None
    for index, start in enumerate(starts):
        seed = 14000 + index
        edge = GAP_STRONG if gaps_after[index] in ENERGY_GAPS else GAP_WEAK
        ranges = [(1, 1, 1, edge), (100, 130, 1, 3000), (2032, 2046, 1, GAP_WEAK),
                  (2047, 2047, 1, edge)]
        script.at(int(start))

        if kept_energy is not None:
            lost = copy.deepcopy(script.chip)
            lost.energy[-1] = kept_energy
            lost_records = [event.record for event in
                            lost.pulse(raw_samples(seed, 0, 8, ranges)).events]
        taps_before = last_outputs(script.chip)
        energy_before = script.chip.energy[-1].copy()

        result = script.pulse(seed, ranges, noise_bits=8, flags=PULSE_TAPS)

        # A lost waiting state write must show at the pins. Only the channels
        # that wait are checked, because the base part's shifts of at most 2
        # can leave y(4) of another last channel unchanged.
        waiting = STATE_GAPS.get(gaps_after[index], 0)
        changed = last_outputs(script.chip) != taps_before
        assert np.all(changed[GAP_CHANNELS - waiting:]), \
            f"backgap: pulse {index} leaves the tap of a channel with a waiting write unchanged"
        if kept_energy is not None:
            assert lost_records != [event.record for event in result.events], \
                f"backgap: pulse {index} has the same records without the energy write"
        kept_energy = energy_before if edge == GAP_STRONG else None

    script.at(max(int(starts[-1]) + SAMPLES, script.frame_busy_until) + 1000)
    script.drain()
    script.check_counters()
    script.end()
    script.save()
    return script


def last_outputs(chip):
    form = chip.filter_format
    return arith.filter_output(chip.state[-GAP_CHANNELS:, form.bands - 1], form)


# =============================================================================
# Energy randomizer: a flag decided by one bit of the random addend (derivative only)
# =============================================================================

# Bit 7 of the randomizer state enters the addend only where nine or more
# bits are dropped, which takes a band of about 1,024 LSB, and then changes
# about one code in 512. Sixty single channels of graded strength give some
# 240 such updates in one pulse. MEAN_INIT is set to the log energy of an
# update whose code moves with that bit, so that this band's flag decides
# whether its run, and the run's records, exist.
DITHER_RANGES    = [(64 + 32 * k, 64 + 32 * k, 1, 1500 + 40 * k) for k in range(60)]
DITHER_DETECTION = dict(FRAME_LEN=1, CONFIRM=1, SPREAD_INIT=0, DET_K=0)
DITHER_SEEDS     = range(15000, 15100)
DITHER_BIT       = 0x80


@contextlib.contextmanager
def randomizer_bit_inverted():
    states = arith.lfsr_states
    arith.lfsr_states = lambda position, count: states(position, count) ^ DITHER_BIT
    try:
        yield
    finally:
        arith.lfsr_states = states


def dither_pulse(part, seed, mean_init):
    chip = Chip(part.filter_format)
    for name, value in dict(DETECTION, **DITHER_DETECTION, MEAN_INIT=mean_init).items():
        chip.write(name, value)
    chip.soft_reset()
    return chip.pulse(raw_samples(seed, 0, 8, DITHER_RANGES))


@functools.lru_cache(maxsize=None)
def dither_threshold(part):
    for seed in DITHER_SEEDS:
        plain = dither_pulse(part, seed, 0)
        with randomizer_bit_inverted():
            inverted = dither_pulse(part, seed, 0)
        for channel, band in np.argwhere(plain.energy != inverted.energy):
            logs = arith.log_energy([plain.energy[channel, band], inverted.energy[channel, band]])
            threshold = int(logs.min())
            if logs[0] == logs[1]:
                continue
            records = [event.record for event in dither_pulse(part, seed, threshold).events]
            with randomizer_bit_inverted():
                moved = [event.record for event in dither_pulse(part, seed, threshold).events]
            if records != moved:
                print(f"randomizer: seed {seed}, MEAN_INIT {threshold:#06x}, decided by band"
                      f" {band + 1} of channel {channel}")
                return seed, threshold
    raise AssertionError("randomizer: no seed gives a flag decided by the random addend")


def randomizer(part, output):
    seed, threshold = dither_threshold(part)
    script = Script("randomizer", part, output)
    detection_setup(script, MEAN_INIT=threshold, **DITHER_DETECTION)
    script.at(100)
    script.pulse(seed, DITHER_RANGES, noise_bits=8)
    script.at(script.frame_busy_until + 1000)
    script.drain()
    script.check_counters()
    script.end()
    script.save()
    return script


def randomizer_check(part, scripts):
    with tempfile.TemporaryDirectory() as folder, randomizer_bit_inverted():
        with contextlib.redirect_stdout(io.StringIO()):
            records = randomizer(part, pathlib.Path(folder)).records
    expected = scripts["randomizer"].records
    lost = len(set(expected) - set(records))
    added = len(set(records) - set(expected))
    print(f"randomizer: with bit 7 of the randomizer inverted {lost} of {len(expected)} event"
          f" records differ and {added} others appear")
    assert records != expected, "randomizer: the records do not show the random addend"


def main(arguments=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, default=CASES,
                        help="output folder, the derivative's cases in its lf folder")
    parser.add_argument("--part", choices=sorted(PARTS), action="append",
                        help="one part only (default both)")
    arguments = parser.parse_args(arguments)

    for name in arguments.part or PARTS:
        part = PARTS[name]
        builds = [workload, stretch, resets, softreset, lastpulse, tracks, overflow,
                  threshold, registers, traffic, frames, testmode, backgap, clockstop]
        if part.filter_format == "lf":
            builds += [lowfreq, banks, randomizer]
        scripts = {build.__name__: build(part, arguments.out) for build in builds}
        if arith.filter_format(part.filter_format).rounded_outputs:
            band_rounding(part, scripts)
        if "randomizer" in scripts:
            randomizer_check(part, scripts)


if __name__ == "__main__":
    main()
