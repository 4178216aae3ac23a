# =============================================================================
# arith.py  Bit-true datapath arithmetic
# =============================================================================

import functools

import numpy as np

CHANNELS          = 2048
SAMPLES_PER_PULSE = 4 * CHANNELS

# Filter formats by band count: state bits, fraction bits, largest shift
FILTER_FORMATS = {
    4: (16, 0, 2),
    3: (21, 5, 6),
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

def filter_shifts(shift_register, num_bands):
    largest = FILTER_FORMATS[num_bands][2]
    nibbles = [(shift_register >> (4 * k)) & 0xF for k in range(num_bands)]
    return [min(max(nibble, 1), largest) for nibble in nibbles]


def filter_tap(strain_value, state, num_bands):
    fraction = FILTER_FORMATS[num_bands][1]
    return wrap16(strain_value - (state[..., num_bands - 1] >> fraction))


def filter_update(state, strain_value, shifts, num_bands, rounding="nearest"):
    """Update the sections in place and return the bands, last axis = band."""
    bits, fraction, _ = FILTER_FORMATS[num_bands]
    previous = wrap(np.asarray(strain_value, dtype=np.int64) << fraction, bits)
    bands = np.empty(state.shape, dtype=np.int64)

    for k in range(num_bands):
        shift = np.asarray(shifts[k], dtype=np.int64)
        difference = wrap(previous - state[..., k], bits)
        if rounding == "nearest":
            step = (difference + (1 << (shift - 1))) >> shift
        else:
            step = difference >> shift
        state[..., k] = wrap(state[..., k] + step, bits)
        bands[..., k] = wrap(previous - state[..., k], bits) >> fraction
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
