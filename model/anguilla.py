# =============================================================================
# anguilla.py  Pulse and frame level model of the chip
# =============================================================================

from dataclasses import dataclass, field

import numpy as np

from . import arith
from .grouping import TrackTable, find_runs

CHANNELS = arith.CHANNELS

# =============================================================================
# Register map
# =============================================================================

# Name, address, reset value, writable bits
REGISTERS = [
    ("ID",           0x00, 0xDA54, 0x0000),
    ("CTRL",         0x01, 0x0001, 0x0003),
    ("STATUS",       0x02, 0x0000, 0x0000),
    ("GAUGE",        0x03, 0x0003, 0x000F),
    ("FRAME_LEN",    0x04, 0x0064, 0xFFFF),
    ("SHIFT",        0x05, 0x2211, 0xFFFF),
    ("DET_K",        0x06, 0x000C, 0x000F),
    ("DET_SHIFT",    0x07, 0x0087, 0x00FF),
    ("MEAN_INIT",    0x08, 0x8000, 0xFFFF),
    ("SPREAD_INIT",  0x09, 0x0800, 0xFFFF),
    ("WARMUP",       0x0A, 0x0008, 0x00FF),
    ("CONFIRM",      0x0B, 0x0003, 0x00FF),
    ("CLASS0",       0x0C, 0x0000, 0xFFFF),
    ("CLASS1",       0x0D, 0x0000, 0xFFFF),
    ("CLASS2",       0x0E, 0x0000, 0xFFFF),
    ("CLASS3",       0x0F, 0x0000, 0xFFFF),
    ("PULSE_DROPS",  0x10, 0x0000, 0x0000),
    ("PULSE_ERRORS", 0x11, 0x0000, 0x0000),
    ("RUN_DROPS",    0x12, 0x0000, 0x0000),
    ("TRACK_DROPS",  0x13, 0x0000, 0x0000),
    ("EVENT_DROPS",  0x14, 0x0000, 0x0000),
    ("GROUP_SKIPS",  0x15, 0x0000, 0x0000),
    ("FRAME_COUNT",  0x16, 0x0000, 0x0000),
    ("PULSE_COUNT",  0x17, 0x0000, 0x0000),
    ("TRACKS_OPEN",  0x18, 0x0000, 0x0000),
]

ADDRESSES = {name: address for name, address, _, _ in REGISTERS}
NAMES = {address: name for name, address, _, _ in REGISTERS}
RESET_VALUES = {name: reset for name, _, reset, _ in REGISTERS}
WRITE_MASKS = {name: mask for name, _, _, mask in REGISTERS}

COUNTERS = ("PULSE_DROPS", "PULSE_ERRORS", "RUN_DROPS", "TRACK_DROPS",
            "EVENT_DROPS", "GROUP_SKIPS")
KEPT_BY_SOFT_RESET = ("PULSE_DROPS", "PULSE_ERRORS")

STATUS_READY       = 0x1
STATUS_QUEUE_EMPTY = 0x4

# ID by filter format; the base part reads 0xDA50 + NUM_BANDS
PART_IDS = {4: 0xDA54, 3: 0xDA53, "lf": 0xDA64}


# =============================================================================
# Results
# =============================================================================

@dataclass
class PulseResult:
    pulse: int
    frame: int
    position: int
    taps: np.ndarray
    bands: np.ndarray
    energy: np.ndarray
    frame_end: bool = False
    signatures: np.ndarray = None
    runs: list = field(default_factory=list)
    events: list = field(default_factory=list)
    alarm: bool = False
    counters: dict = field(default_factory=dict)


# =============================================================================
# Chip
# =============================================================================

class Chip:
    """State of the chip after a chip reset, advanced one accepted pulse at a time."""

    def __init__(self, filter_format=4, filter_rounding="nearest",
                 energy_rounding="stochastic", detector_rounding="nearest"):
        if not isinstance(filter_format, arith.FilterFormat) \
                and filter_format not in arith.FILTER_FORMATS:
            raise ValueError(f"filter format must be 3, 4 or 'lf', not {filter_format!r}")
        self.filter_format = arith.filter_format(filter_format)
        self.num_bands = self.filter_format.bands
        self.filter_rounding = filter_rounding
        self.energy_rounding = energy_rounding
        self.detector_rounding = detector_rounding

        self.registers = dict(RESET_VALUES)
        self.registers["ID"] = PART_IDS.get(filter_format, 0xDA50 + self.num_bands)
        self.tracks = TrackTable()
        self.alarm = False
        self._sweep()

    # -------------------------------------------------------------------------
    # Memory sweep
    # -------------------------------------------------------------------------

    def _sweep(self):
        bands = self.num_bands
        self.state = np.zeros((CHANNELS, bands), dtype=np.int64)
        self.energy = np.zeros((CHANNELS, bands), dtype=np.int64)
        self.mean = np.full((CHANNELS, bands), self.registers["MEAN_INIT"], dtype=np.int64)
        self.spread = np.full((CHANNELS, bands), self.registers["SPREAD_INIT"], dtype=np.int64)
        self.tracks.clear()
        self.alarm = False
        self.lfsr_position = 0
        self.position = 0
        self.frame_length = 1
        self.frames_ended = 0
        self.pulses_accepted = 0

    def soft_reset(self):
        for name in COUNTERS:
            if name not in KEPT_BY_SOFT_RESET:
                self.registers[name] = 0
        self._sweep()

    # -------------------------------------------------------------------------
    # Registers
    # -------------------------------------------------------------------------

    def read(self, register):
        name = NAMES.get(register, register) if isinstance(register, int) else register
        if name not in RESET_VALUES:
            return 0
        if name == "STATUS":
            return STATUS_READY | STATUS_QUEUE_EMPTY
        if name == "CTRL":
            return self.registers["CTRL"] & 0x1
        if name == "FRAME_COUNT":
            return self.frames_ended & 0xFFFF
        if name == "PULSE_COUNT":
            return self.pulses_accepted & 0xFFFF
        if name == "TRACKS_OPEN":
            return self.tracks.open_count
        return self.registers[name]

    def write(self, register, value):
        name = NAMES.get(register, register) if isinstance(register, int) else register
        if name not in RESET_VALUES:
            return
        if name in COUNTERS:
            self.registers[name] = 0
            return
        mask = WRITE_MASKS[name]
        if mask:
            self.registers[name] = value & mask
        if name == "CTRL" and value & 0x2:
            self.soft_reset()

    def _count(self, name, amount=1):
        self.registers[name] = min(self.registers[name] + amount, 0xFFFF)

    def class_of(self, signature):
        register = self.registers[f"CLASS{signature >> 2}"]
        return (register >> (4 * (signature & 3))) & 0xF

    # -------------------------------------------------------------------------
    # Pulse
    # -------------------------------------------------------------------------

    def pulse(self, samples, din_valid=None, pulse_start=None):
        """Process one pulse of 8,192 raw samples; None when it is dropped."""
        samples = np.asarray(samples, dtype=np.int64)
        if samples.shape != (arith.SAMPLES_PER_PULSE,):
            raise ValueError(f"a pulse has {arith.SAMPLES_PER_PULSE} samples")

        if not self.registers["CTRL"] & 0x1:
            self._count("PULSE_DROPS")
            return None

        # Input errors after the first sample
        if din_valid is not None or pulse_start is not None:
            valid = np.ones(arith.SAMPLES_PER_PULSE, dtype=bool)
            start = np.zeros(arith.SAMPLES_PER_PULSE, dtype=bool)
            if din_valid is not None:
                valid = np.asarray(din_valid, dtype=bool)
            if pulse_start is not None:
                start = np.asarray(pulse_start, dtype=bool)
            errors = np.count_nonzero(~valid[1:]) + np.count_nonzero(start[1:] & valid[1:])
            self._count("PULSE_ERRORS", int(errors))

        # Latched fields
        if self.position == 0:
            self.frame_length = max(self.registers["FRAME_LEN"], 1)
        gauge = (self.registers["GAUGE"] & 0xF) + 1
        shifts = arith.filter_shifts(self.registers["SHIFT"], self.filter_format)
        quarters = self.registers["DET_K"] & 0xF
        mean_shift, spread_shift = arith.detector_shifts(self.registers["DET_SHIFT"])

        # Strain, tap and bands
        strain = arith.strain(samples, gauge)
        taps = arith.filter_tap(strain, self.state, self.filter_format)
        bands = arith.filter_update(self.state, strain, shifts, self.filter_format,
                                    self.filter_rounding)

        # Energy, channel order then band order
        updates = CHANNELS * self.num_bands
        lfsr = arith.lfsr_states(self.lfsr_position, updates).reshape(CHANNELS, self.num_bands)
        self.lfsr_position = (self.lfsr_position + updates) % arith.LFSR_PERIOD
        previous = self.energy if self.position > 0 else np.zeros_like(self.energy)
        total = arith.energy_value(previous) + bands * bands
        self.energy = arith.energy_encode(total, lfsr, self.energy_rounding)

        result = PulseResult(pulse=self.pulses_accepted, frame=self.frames_ended,
                             position=self.position,
                             taps=(taps & 0xFFFF).astype(np.uint16),
                             bands=bands, energy=self.energy.copy())
        self.pulses_accepted += 1

        if self.position == self.frame_length - 1:
            self._frame_end(result, quarters, mean_shift, spread_shift)
            self.position = 0
        else:
            self.position += 1
        return result

    # -------------------------------------------------------------------------
    # Detector and grouping
    # -------------------------------------------------------------------------

    def _frame_end(self, result, quarters, mean_shift, spread_shift):
        log = arith.log_energy(self.energy)
        flagged, self.mean, self.spread = arith.detect(
            log, self.mean, self.spread, quarters, mean_shift, spread_shift,
            self.detector_rounding)

        weights = 1 << np.arange(self.num_bands)
        signatures = (flagged * weights).sum(axis=1)
        if self.frames_ended < self.registers["WARMUP"]:
            signatures[:] = 0

        runs, run_drops = find_runs(signatures)
        self._count("RUN_DROPS", run_drops)

        classes = [self.class_of(signature) for signature in range(16)]
        events, track_drops = self.tracks.merge(runs, self.frames_ended,
                                                self.registers["CONFIRM"], classes)
        self._count("TRACK_DROPS", track_drops)
        self.alarm = self.tracks.alarm
        self.frames_ended += 1

        result.frame_end = True
        result.signatures = signatures
        result.runs = runs
        result.events = events
        result.alarm = self.alarm
        result.counters = {name: self.read(name) for name in
                           COUNTERS + ("FRAME_COUNT", "PULSE_COUNT", "TRACKS_OPEN")}
