"""Link signal of the workload run, computed as the testbench computes it."""

import math

import numpy as np

TRIPLE_RATE = 1.024e6
TWO_PI = 6.283185307179586

CARRIER = 3201.5
BAUD = 2000.0 * (1.0 + 40.0e-6)
FSK_SHIFT = 1000.0
SYMBOL_START = 0.37
SIGNAL_AMPLITUDE = (3000.0, 2000.0, 1200.0)
SIGNAL_PHASE = (0.0, 2.1, -1.3)
NOISE_AMPLITUDE = 300

MAINS = 50.0
MAINS_HARMONIC = (1, 3, 59, 63, 65, 71)
MAINS_AMPLITUDE = (6000.0, 2000.0, 900.0, 1500.0, 1200.0, 700.0)
MAINS_PHASE = (0.0, 1.0, 2.5, 0.4, 4.1, 5.2)
MAINS_AXIS_SCALE = (1.0, 0.6, 0.8)


def source_seed(seed):
    return (seed * 0x9E3779B9 + 0x0BAD5EED) & 0xFFFFFFFF


def xorshift(value):
    value ^= (value << 13) & 0xFFFFFFFF
    value ^= value >> 17
    value ^= (value << 5) & 0xFFFFFFFF
    return value


def round_half_away(value):
    return np.where(value >= 0, np.floor(value + 0.5), np.ceil(value - 0.5))


def workload(duration, fsk=False, seed=1, carrier=CARRIER, baud=BAUD, mains=MAINS,
             noise=NOISE_AMPLITUDE, amplitude=SIGNAL_AMPLITUDE, mains_amplitude=MAINS_AMPLITUDE):
    """ADC words (X, Y, Z interleaved, X first) and the data bits sent."""
    triples = int(round(duration * TRIPLE_RATE))
    time = np.arange(triples) / TRIPLE_RATE
    symbol_number = np.floor(time * baud + SYMBOL_START).astype(np.int64)

    # Random stream: data bits when a symbol starts, then one noise draw per axis
    state = source_seed(seed)
    bits = []
    polarity = np.zeros(triples, dtype=bool)
    upper = np.zeros(triples, dtype=bool)
    noise_values = np.zeros((triples, 3))
    current = -1
    level = False
    for index in range(triples):
        while current < symbol_number[index]:
            state = xorshift(state)
            bits.append(state % 2)
            current += 1
            level ^= bool(bits[-1])
        polarity[index] = level
        upper[index] = bool(bits[-1])
        if noise > 0:
            for axis in range(3):
                state = xorshift(state)
                noise_values[index, axis] = int(state % (2 * noise + 1)) - noise

    # FSK phase accumulates in the same order of operations as the bench
    if fsk:
        fsk_phase = np.empty(triples)
        phase = 0.0
        upper_step = TWO_PI * (carrier + FSK_SHIFT) / TRIPLE_RATE
        lower_step = TWO_PI * (carrier - FSK_SHIFT) / TRIPLE_RATE
        for index in range(triples):
            phase = phase + (upper_step if upper[index] else lower_step)
            if phase > TWO_PI:
                phase = phase - TWO_PI
            fsk_phase[index] = phase

    axes = []
    for axis in range(3):
        if fsk:
            wave = np.cos(fsk_phase + SIGNAL_PHASE[axis])
        else:
            wave = np.cos(TWO_PI * carrier * time + SIGNAL_PHASE[axis])
            wave = np.where(polarity, -wave, wave)
        hum = np.zeros(triples)
        for harmonic, size, offset in zip(MAINS_HARMONIC, mains_amplitude, MAINS_PHASE):
            hum = hum + size * np.cos(TWO_PI * harmonic * mains * time + offset + axis)
        value = amplitude[axis] * wave + MAINS_AXIS_SCALE[axis] * hum + noise_values[:, axis]
        axes.append(np.clip(round_half_away(value), -32768, 32767))
    words = np.stack(axes, axis=1).reshape(-1).astype(np.int64)
    return words, bits
