#!/usr/bin/env python3
"""Writes the bit-true front-end and signal-chain vectors from the reference model."""

import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "unit" / "comb"))

import mixer_check  # noqa: E402
import mrc_check  # noqa: E402
import symbol_path  # noqa: E402
import touladi_model  # noqa: E402

CASES = pathlib.Path(__file__).resolve().parent
SETS = 96
ADC_RATE = 1024000.0
SEED = 0x2545F491

# Per axis: DC level, in-band tone (Hz, amplitude), mains harmonic (Hz, amplitude)
AXES = (
    (1500.0, (2000.0, 9000.0), (150.0, 5000.0)),
    (-2500.0, (3300.0, 11000.0), (2550.0, 2000.0)),
    (800.0, (4700.0, 8000.0), (3150.0, 6500.0)),
)
NOISE = 400


def noise_stream(count, seed=SEED, size=NOISE):
    state = seed
    values = np.empty(count, dtype=np.int64)
    for index in range(count):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        values[index] = int(state % (2 * size + 1)) - size
    return values


def adc_words():
    triples = SETS * touladi_model.DECIMATION
    time = np.arange(triples) / ADC_RATE
    columns = []
    for level, (tone, tone_size), (hum, hum_size) in AXES:
        value = level + tone_size * np.sin(2 * np.pi * tone * time) + hum_size * np.cos(2 * np.pi * hum * time)
        columns.append(np.round(value))
    words = np.stack(columns, axis=1).reshape(-1).astype(np.int64)
    words = words + noise_stream(len(words))
    return np.clip(words, -32768, 32767)


def hex16(value):
    return f"{int(value) & 0xFFFF:04x}"


# Signal chain, run in FSK mode
# Y grows over the run, so the combiner moves its reference from X to Y. The levels keep
# the covariance sums near 2^22, where their low bits still reach the weights.
CHAIN_SETS = 112
CHAIN_SEED = 0x1F2E3D4C
CHAIN_NOISE = 60
CHAIN_CARRIER_STEP = 0x2147AE
CHAIN_SYMBOL_STEP = 0x4000
CHAIN_LOOP_GAINS = 0x7332
CHAIN_LOCK_CFG = 0x0020
CHAIN_TONES = ((3350.0, 1.0), (2725.0, 0.45))
CHAIN_AXES = (
    (150.0, 0.3, 300.0, (700.0, 100.0)),
    (-200.0, 2.0, 250.0, (300.0, 2200.0)),
    (80.0, -1.1, 150.0, (420.0, 420.0)),
)


def chain_words():
    triples = CHAIN_SETS * touladi_model.DECIMATION
    time = np.arange(triples) / ADC_RATE
    ramp = np.arange(triples) / triples
    columns = []
    for level, phase, hum, (start, end) in CHAIN_AXES:
        gain = start + (end - start) * ramp
        signal = sum(size * np.cos(2 * np.pi * tone * time + phase * (1 + index))
                     for index, (tone, size) in enumerate(CHAIN_TONES))
        value = level + gain * signal + hum * np.cos(2 * np.pi * 50.0 * time + phase)
        columns.append(np.round(value))
    words = np.stack(columns, axis=1).reshape(-1).astype(np.int64)
    words = words + noise_stream(len(words), CHAIN_SEED, CHAIN_NOISE)
    return np.clip(words, -32768, 32767)


def chain_expected(channel):
    """Comb, mixer, image low-pass and combiner outputs of every set.

    COMB_CFG 0x00F4 holds the tracking loop, so the template step stays at exactly one
    bin per set with no fraction. The second bin of each read then gets a zero update,
    every bin read within 512 sets is still zero, and the comb output equals its input.
    CTRL.FSK holds the Costas correction at zero, so the carrier phase advances by
    CARRIER_STEP alone.
    """
    if len(channel) >= 512:
        sys.exit("the comb template is read back after 512 sets, which this computation leaves out")
    comb = channel.copy()
    lowpass_taps = touladi_model.COEFFICIENTS["IMAGE_LOWPASS"]
    lowpass = [touladi_model.Fir(16) for _ in range(6)]
    phase = 0
    baseband = []
    for row in comb:
        cosine = mixer_check.lookup((phase + (1 << 22)) & 0xFFFFFF)
        minus_sine = mixer_check.lookup((phase + (2 << 22)) & 0xFFFFFF)
        mixed = []
        for sample in row:
            mixed.append(mixer_check.signed16((int(sample) * cosine + 16384) >> 15))
            mixed.append(mixer_check.signed16((int(sample) * minus_sine + 16384) >> 15))
        filtered = [lowpass[k].push(mixed[k], lowpass_taps) for k in range(6)]
        baseband.append([(filtered[0], filtered[1]), (filtered[2], filtered[3]), (filtered[4], filtered[5])])
        phase = (phase + CHAIN_CARRIER_STEP) & 0xFFFFFF
    combined = np.array(mrc_check.model(baseband), dtype=np.int64)
    return comb, np.array(baseband, dtype=np.int64), combined


def write_chain(header):
    words = chain_words()
    cic, channel = touladi_model.front_end(words, fsk=True)
    direct_cic, direct_channel = touladi_model.front_end_direct(words, fsk=True)
    if not (np.array_equal(cic, direct_cic) and np.array_equal(channel, direct_channel)):
        sys.exit("chain front end differs from the direct computation")
    if len(cic) != CHAIN_SETS:
        sys.exit(f"expected {CHAIN_SETS} chain sets, got {len(cic)}")
    comb, baseband, combined = chain_expected(channel)
    rows = np.concatenate([cic, channel, comb, combined], axis=1)
    if np.any(np.all(rows == 0, axis=1)):
        sys.exit("an expected chain line is all zero")
    (CASES / "chain_adc.hex").write_text(header + "".join(hex16(word) + "\n" for word in words))
    lines = ["".join(hex16(value) for value in row) + "\n" for row in rows]
    (CASES / "chain_expected.hex").write_text(header + "".join(lines))

    path = symbol_path.SymbolPath(CHAIN_SYMBOL_STEP, CHAIN_LOOP_GAINS, CHAIN_LOCK_CFG)
    symbols = [path.push(int(i), int(q)) for i, q in combined]
    symbols = [word for word in symbols if word is not None]
    (CASES / "chain_symbols.hex").write_text(header + "".join(hex16(word) + "\n" for word in symbols))
    print(f"chain_symbols.hex: {len(symbols)} symbol words")
    powers = np.cumsum((baseband.astype(np.float64) ** 2).sum(axis=2), axis=0)
    print(f"chain_adc.hex: {len(words)} words, chain_expected.hex: {len(rows)} sets")
    print(f"peak baseband {int(np.abs(baseband).max())}, peak combined {int(np.abs(combined).max())}, "
          f"largest power sum 2^{np.log2(powers.max()):.1f}")


def main():
    words = adc_words()
    cic, channel = touladi_model.front_end(words, fsk=False)
    direct_cic, direct_channel = touladi_model.front_end_direct(words, fsk=False)
    if not (np.array_equal(cic, direct_cic) and np.array_equal(channel, direct_channel)):
        sys.exit("front end differs from the direct computation")
    if len(cic) != SETS:
        sys.exit(f"expected {SETS} sets, got {len(cic)}")

    # The testbench stops reading at an all-zero line
    rows = np.concatenate([cic, channel], axis=1)
    if np.any(np.all(rows == 0, axis=1)):
        sys.exit("an expected line is all zero")

    header = "// Generated by tests/cases/gen_vectors.py, do not edit\n"
    (CASES / "frontend_adc.hex").write_text(header + "".join(hex16(word) + "\n" for word in words))
    lines = ["".join(hex16(value) for value in row) + "\n" for row in rows]
    (CASES / "frontend_expected.hex").write_text(header + "".join(lines))
    print(f"frontend_adc.hex: {len(words)} words, frontend_expected.hex: {len(rows)} sets")
    print(f"peak ADC word {int(np.abs(words).max())}, peak CIC {int(np.abs(cic).max())}, "
          f"peak channel {int(np.abs(channel).max())}")
    write_chain(header)


if __name__ == "__main__":
    main()
