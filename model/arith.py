# =============================================================================
# arith.py  Bit-true datapath arithmetic
# =============================================================================

import functools
from collections import namedtuple

import numpy as np

CHANNELS          = 2048
SAMPLES_PER_PULSE = 4 * CHANNELS

# Filter formats, keyed by band count for the base part's two and by name
# for the derivative. With rounded outputs the bands and the tap are rounded
# to 16 bits, otherwise truncated.
FilterFormat = namedtuple("FilterFormat", "bands bits fraction largest rounded_outputs")

FILTER_FORMATS = {
    4:    FilterFormat(bands=4, bits=16, fraction=0, largest=2, rounded_outputs=False),
    3:    FilterFormat(bands=3, bits=21, fraction=5, largest=6, rounded_outputs=False),
    "lf": FilterFormat(bands=4, bits=24, fraction=8, largest=8, rounded_outputs=True),
}

LFSR_SEED   = 0xACE1
LFSR_PERIOD = 0xFFFF

ENERGY_SATURATED = 0xFFFF

LOG_CORRECTION = (27, 73, 109, 137, 156, 169, 175, 176,
                  171, 161, 147, 128, 106, 80, 50, 17)


# =============================================================================
# Integer helpers
# =============================================================================

def wrap(value, bits):
    value = np.asarray(value, dtype=np.int64)
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def wrap16(value):
    return wrap(value, 16)


def wrap21(value):
    return wrap(value, 21)


def sat16u(value):
    return np.clip(np.asarray(value, dtype=np.int64), 0, 0xFFFF)


def floor_log2(value):
    # Exact for the positive integers below 2^53 used here
    _, exponent = np.frexp(np.asarray(value, dtype=np.float64))
    return exponent.astype(np.int64) - 1


# =============================================================================
# Strain
# =============================================================================

def forced_channels(gauge):
    return (gauge - 1) // 4 + 1


def strain(samples, gauge):
    raw = wrap16(samples)
    difference = np.zeros(SAMPLES_PER_PULSE, dtype=np.int64)
    difference[gauge:] = wrap16(raw[gauge:] - raw[:-gauge])
    result = wrap16(difference.reshape(CHANNELS, 4).sum(axis=1))
    result[:forced_channels(gauge)] = 0
    return result


# =============================================================================
# Band filter and tap
# =============================================================================

def filter_format(key):
    """The format of a key of FILTER_FORMATS, or the format itself."""
    return key if isinstance(key, FilterFormat) else FILTER_FORMATS[key]


def filter_shifts(shift_register, key):
    form = filter_format(key)
    nibbles = [(shift_register >> (4 * k)) & 0xF for k in range(form.bands)]
    return [min(max(nibble, 1), form.largest) for nibble in nibbles]


def filter_output(value, form):
    """A state or difference of the format as a 16-bit output word."""
    if not form.fraction:
        return wrap16(value)
    if form.rounded_outputs:
        return wrap16((value + (1 << (form.fraction - 1))) >> form.fraction)
    return value >> form.fraction


def filter_tap(strain_value, state, key):
    form = filter_format(key)
    return wrap16(strain_value - filter_output(state[..., form.bands - 1], form))


def filter_update(state, strain_value, shifts, key, rounding="nearest"):
    """Update the sections in place and return the bands, last axis = band."""
    form = filter_format(key)
    bits = form.bits
    previous = wrap(np.asarray(strain_value, dtype=np.int64) << form.fraction, bits)
    bands = np.empty(state.shape, dtype=np.int64)

    for k in range(form.bands):
        shift = np.asarray(shifts[k], dtype=np.int64)
        difference = wrap(previous - state[..., k], bits)
        if rounding == "nearest":
            step = (difference + (1 << (shift - 1))) >> shift
        else:
            step = difference >> shift
        state[..., k] = wrap(state[..., k] + step, bits)
        bands[..., k] = filter_output(wrap(previous - state[..., k], bits), form)
        previous = state[..., k]

    return bands


# =============================================================================
# Energy randomizer
# =============================================================================

def lfsr_step(state):
    feedback = (state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)
    return ((state << 1) & 0xFFFF) | (feedback & 1)


@functools.lru_cache(maxsize=1)
def lfsr_sequence():
    """States seen by update 0, 1, 2 ... after a reset, one full period."""
    states = np.empty(LFSR_PERIOD, dtype=np.int64)
    state = LFSR_SEED
    for index in range(LFSR_PERIOD):
        states[index] = state
        state = lfsr_step(state)
    return states


def lfsr_states(position, count):
    sequence = lfsr_sequence()
    return sequence[(position + np.arange(count)) % LFSR_PERIOD]


# =============================================================================
# Energy float format
# =============================================================================

def energy_value(code):
    code = np.asarray(code, dtype=np.int64)
    exponent = code >> 11
    mantissa = code & 0x7FF
    scaled = (2048 + mantissa) << np.maximum(exponent - 1, 0)
    return np.where(exponent == 0, mantissa, scaled)


def energy_encode(total, lfsr, rounding="stochastic"):
    """Code of the sum; lfsr holds the randomizer state of each update."""
    total = np.asarray(total, dtype=np.int64)
    lfsr = np.asarray(lfsr, dtype=np.int64)

    # Codes equal the sum below 4,096
    dropped = np.maximum(floor_log2(np.maximum(total, 1)) - 11, 0)
    if rounding == "stochastic":
        addend = np.where(dropped <= 16,
                          lfsr >> np.clip(16 - dropped, 0, 16),
                          lfsr << np.maximum(dropped - 16, 0))
    elif rounding == "nearest":
        addend = np.where(dropped > 0, 1 << np.maximum(dropped - 1, 0), 0)
    else:
        addend = np.zeros_like(total)
    rounded = total + addend

    top = floor_log2(np.maximum(rounded, 1))
    dropped = np.maximum(top - 11, 0)
    exponent = top - 10
    code = np.where(rounded < 4096,
                    rounded,
                    (exponent << 11) | ((rounded >> dropped) - 2048))
    return np.where(exponent > 31, ENERGY_SATURATED, code)


# =============================================================================
# Detector
# =============================================================================

def log_energy(code):
    code = np.asarray(code, dtype=np.int64)
    exponent = code >> 11
    mantissa = code & 0x7FF
    correction = np.asarray(LOG_CORRECTION, dtype=np.int64)[mantissa >> 7]
    return np.where(exponent == 0, 0, 2048 * (exponent - 1) + mantissa + correction)


def detector_shifts(register):
    mean_shift = min(max(register & 0xF, 1), 12)
    spread_shift = min(max((register >> 4) & 0xF, 1), 12)
    return mean_shift, spread_shift


def detect(log, mean, spread, quarters, mean_shift, spread_shift, rounding="nearest"):
    """Return the flags and the new mean and spread."""
    log = np.asarray(log, dtype=np.int64)
    mean = np.asarray(mean, dtype=np.int64)
    spread = np.asarray(spread, dtype=np.int64)

    flagged = log > sat16u(mean + ((quarters * spread) >> 2))

    deviation = log - mean
    mean_offset = (1 << (mean_shift - 1)) if rounding == "nearest" else 0
    spread_offset = (1 << (spread_shift - 1)) if rounding == "nearest" else 0
    new_mean = sat16u(mean + ((deviation + mean_offset) >> mean_shift))
    new_spread = sat16u(spread + ((np.abs(deviation) - spread + spread_offset) >> spread_shift))

    return flagged, new_mean, new_spread
