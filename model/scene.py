# =============================================================================
# scene.py  Synthetic fibre scenes for stimulus files
# =============================================================================

from dataclasses import dataclass, field

import numpy as np

from . import arith


@dataclass
class Source:
    """A vibration along the fibre, positions in channels, times in pulses."""
    channel: float
    width: float
    amplitude: float
    period: float
    first: int
    last: int
    speed: float = 0.0


@dataclass
class Scene:
    noise: float = 7.0
    phase_slope: int = 0
    sources: list = field(default_factory=list)
    registers: list = field(default_factory=list)
    pulses: int = 40
    seed: int = 1

    def samples(self):
        """Yield the raw samples of every pulse as 16-bit two's complement."""
        generator = np.random.default_rng(self.seed)
        index = np.arange(arith.SAMPLES_PER_PULSE)
        position = index / 4.0
        static = self.phase_slope * index

        for pulse in range(self.pulses):
            phase = static + generator.normal(0.0, self.noise, index.size)
            for source in self.sources:
                if source.first <= pulse <= source.last:
                    centre = source.channel + source.speed * (pulse - source.first)
                    distance = np.clip((position - centre) / source.width, -1.0, 1.0)
                    window = 0.5 + 0.5 * np.cos(np.pi * distance)
                    swing = source.amplitude * np.sin(2.0 * np.pi * pulse / source.period)
                    phase = phase + swing * window
            yield arith.wrap16(np.round(phase).astype(np.int64))


# =============================================================================
# Named scenes
# =============================================================================

# Short frames and a background start at the quiet level, so that a short
# simulation reaches tracks. The soft reset at the end makes the sweep load
# MEAN_INIT and SPREAD_INIT.
QUICK_REGISTERS = [
    ("FRAME_LEN",   2),
    ("WARMUP",      4),
    ("DET_K",       12),
    ("DET_SHIFT",   0x54),
    ("MEAN_INIT",   0x0000),
    ("SPREAD_INIT", 0x0200),
    ("CONFIRM",     2),
    ("CLASS0",      0x3210),
    ("CLASS1",      0x7654),
    ("CLASS2",      0xBA98),
    ("CLASS3",      0xFEDC),
    ("CTRL",        0x0003),
]


def quiet():
    return Scene(registers=list(QUICK_REGISTERS), pulses=24)


def tracks():
    sources = [
        Source(channel=400, width=6, amplitude=900, period=2.7, first=16, last=39),
        Source(channel=1200, width=5, amplitude=1200, period=3.3, first=20, last=33, speed=0.75),
        Source(channel=1700, width=4, amplitude=800, period=2.3, first=24, last=29),
    ]
    return Scene(sources=sources, registers=list(QUICK_REGISTERS), pulses=48)


def wrapped():
    # Static gauge differences of 8,192 per raw sample add to exactly 2^15
    # per channel at G = 4, so every strain sits on the wrap point.
    sources = [Source(channel=900, width=3, amplitude=50, period=2.9, first=0, last=23)]
    registers = [("GAUGE", 3)] + QUICK_REGISTERS
    return Scene(noise=2.0, phase_slope=2048, sources=sources, registers=registers, pulses=24)


SCENES = {"quiet": quiet, "tracks": tracks, "wrapped": wrapped}
