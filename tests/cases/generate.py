#!/usr/bin/env python3
# =============================================================================
# generate.py  Testbench scripts from the reference model
# =============================================================================

# Run from the project root: python3 tests/cases/generate.py

import copy
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import ADDRESSES, Chip  # noqa: E402

CASES = pathlib.Path(__file__).resolve().parent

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

    def __init__(self, name):
        self.name = name
        self.words = []
        self.chip = Chip()
        self.time = 0
        self.frame_busy_until = 0
        self.previous_runs = 0
        self.event_total = 0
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
        self.chip = Chip()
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
        path = CASES / f"{self.name}.hex"
        with open(path, "w") as handle:
            handle.write(f"// {self.name}.hex  generated by tests/cases/generate.py, do not edit\n")
            for word in self.words:
                handle.write(f"{word:08x}\n")
        print(f"{path.relative_to(ROOT)}: {len(self.words)} words, "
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

def workload():
    script = Script("workload")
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


# =============================================================================
# Stretch: odd pulse spacing so the output phase is held before each pulse
# =============================================================================

def stretch():
    script = Script("stretch")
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


# =============================================================================
# Resets: chip reset and soft reset in mid-traffic, then clean traffic
# =============================================================================

def resets():
    script = Script("resets")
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


# =============================================================================
# Soft reset at each word of a record, with and without tap words between
# =============================================================================

def softreset():
    script = Script("softreset")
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


# =============================================================================
# Burst in the last pulse of a frame only
# =============================================================================

def lastpulse():
    script = Script("lastpulse")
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


# =============================================================================
# Full track table: 65 runs held over several frames
# =============================================================================

def tracks():
    script = Script("tracks")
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


# =============================================================================
# Run list and event queue overflow, and a skipped frame
# =============================================================================

def overflow():
    script = Script("overflow")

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


# =============================================================================
# Flags decided at the threshold
# =============================================================================

def threshold():
    script = Script("threshold")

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


# =============================================================================
# Registers: latched fields, input errors, drops and counters
# =============================================================================

def registers():
    script = Script("registers")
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
    script.write("SHIFT", 0x5A3C)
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
    script.save()


# =============================================================================
# Traffic behind the SPI checks
# =============================================================================

def traffic():
    script = Script("traffic")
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


def main():
    for build in (workload, stretch, resets, softreset, lastpulse, tracks, overflow,
                  threshold, registers, traffic):
        build()


if __name__ == "__main__":
    main()
