#!/usr/bin/env python3
"""MRC combiner unit check: bit-exact against a Python computation, and phase alignment of two axes."""
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "comb")
SRAM = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
PAIRS = ((0, 0), (1, 1), (2, 2), (0, 1), (0, 1), (0, 2), (0, 2), (1, 2), (1, 2))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def model(samples):
    """samples: list of sets, each three (I, Q) pairs of ints. Returns the combined (I, Q) of each set."""
    history = [[(0, 0)] * 256 for _ in range(3)]
    sums = [0] * 9
    reference, gain, level = 0, 10, 8192
    outputs = []
    for number, axes in enumerate(samples):
        axes = [tuple(-32767 if v == -32768 else v for v in pair) for pair in axes]
        pointer = number % 256
        old = [history[k][pointer] for k in range(3)]
        for k in range(3):
            history[k][pointer] = axes[k]
        for source, sign in ((axes, 1), (old, -1)):
            for j, (a, b) in enumerate(PAIRS):
                ia, qa = source[a]
                ib, qb = source[b]
                if j in (4, 6, 8):
                    term = qa * ib - ia * qb
                else:
                    term = ia * ib + qa * qb
                sums[j] = wrap(sums[j] + sign * term, 40)
        powers = sums[:3]
        strongest = max(range(3), key=lambda k: (powers[k], -k))
        if powers[strongest] > 2 * powers[reference]:
            reference = strongest
        top = powers[reference].bit_length() - 1 if powers[reference] > 0 else 0
        shift = max(0, top - 13)
        def weight(j, negate=False):
            value = wrap(sums[j] >> shift, 16)
            return wrap(-value, 16) if negate else value
        weights = [None] * 3
        if reference == 0:
            weights = [(weight(0), 0), (weight(3), weight(4)), (weight(5), weight(6))]
        elif reference == 1:
            weights = [(weight(3), weight(4, True)), (weight(1), 0), (weight(7), weight(8))]
        else:
            weights = [(weight(5), weight(6, True)), (weight(7), weight(8, True)), (weight(2), 0)]
        y_i = sum(wr * i - wi * q for (wr, wi), (i, q) in zip(weights, axes))
        y_q = sum(wr * q + wi * i for (wr, wi), (i, q) in zip(weights, axes))
        result = []
        for y in (wrap(y_i, 36), wrap(y_q, 36)):
            value = (y + (1 << (gain - 1))) >> gain if gain > 0 else y
            result.append(max(-32768, min(32767, value)))
        outputs.append(tuple(result))
        magnitude = abs(result[0]) + abs(result[1])
        level = level + ((magnitude - level) >> 4)
        if level > 12288 and gain < 24:
            gain += 1
            level >>= 1
        elif level < 4096 and gain > 0:
            gain -= 1
            level <<= 1
    return outputs


def simulate(name, samples):
    stimulus = os.path.join(BUILD, name + "_in.hex")
    result = os.path.join(BUILD, name + "_out.txt")
    with open(stimulus, "w") as handle:
        for axes in samples:
            word = 0
            for i, q in axes:
                word = (word << 32) | ((i & 0xFFFF) << 16) | (q & 0xFFFF)
            handle.write("%024x\n" % word)
    command = os.environ["SIMULATE"].split() + ["+define+FUNCTIONAL", "--top", "mrc_tb",
               os.path.join(ROOT, "tests/unit/comb/mrc_tb.sv"), os.path.join(ROOT, "rtl/mrc_combiner.sv"),
               os.path.join(ROOT, "rtl/sram_256x32.sv"), os.path.join(ROOT, "tests/unit/comb/clock_gate_model.sv"),
               os.path.join(SRAM, "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
               os.path.join(SRAM, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
               "+input=" + stimulus, "+output=" + result, "+count=%d" % len(samples)]
    run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    print(run.stdout.strip().splitlines()[-1] if run.stdout.strip() else run.stderr[-2000:])
    return [tuple(wrap(int(field, 16), 16) for field in line.split()) for line in open(result)]


def scenario(count, gains, seed, noise=200.0, amplitude=3000.0):
    rng = np.random.default_rng(seed)
    symbols = np.exp(1j * np.pi * rng.integers(0, 2, count)) * np.exp(1j * 0.002 * np.arange(count))
    samples = []
    for n in range(count):
        axes = []
        for gain in gains:
            value = amplitude * gain * symbols[n] + noise * (rng.normal() + 1j * rng.normal())
            axes.append((int(np.clip(round(value.real), -32768, 32767)), int(np.clip(round(value.imag), -32768, 32767))))
        samples.append(axes)
    return samples, symbols


def main():
    os.makedirs(BUILD, exist_ok=True)
    failures = 0
    count = 3000

    gains = (1.0 * np.exp(0.3j), 0.6 * np.exp(2.1j), 0.0)
    samples, symbols = scenario(count, gains, 7)
    samples[5] = [(-32768, -32768), (32767, -32768), (-32768, 32767)]
    got = simulate("mrc_align", samples)
    want = model(samples)
    mismatches = sum(1 for a, b in zip(got, want) if a != b) + abs(len(got) - len(want))
    print("two axes: %d sets, %d mismatches against the Python computation" % (len(want), mismatches))
    failures += mismatches != 0

    combined = np.array([complex(i, q) for i, q in got[512:]])
    reference = symbols[512:len(got)]
    ratio = combined / reference
    phase = np.angle(np.mean(ratio))
    spread = np.std(np.angle(ratio * np.exp(-1j * phase)))
    x_axis = np.array([complex(*axes[0]) for axes in samples[512:len(got)]])
    y_axis = np.array([complex(*axes[1]) for axes in samples[512:len(got)]])
    def snr(signal):
        fitted = np.vdot(reference, signal) / np.vdot(reference, reference)
        residual = signal - fitted * reference
        return 10 * np.log10(abs(fitted) ** 2 * np.mean(abs(reference) ** 2) / np.mean(abs(residual) ** 2))
    mean_level = np.mean(np.abs(combined.real) + np.abs(combined.imag))
    print("combined phase %.3f rad (X axis 0.300), phase spread %.3f rad, mean |I|+|Q| %.0f" % (phase, spread, mean_level))
    print("SNR X alone %.1f dB, Y alone %.1f dB, combined %.1f dB (ideal MRC %.1f dB)"
          % (snr(x_axis), snr(y_axis), snr(combined), 10 * np.log10(10 ** (snr(x_axis) / 10) + 10 ** (snr(y_axis) / 10))))
    failures += abs(phase - 0.3) > 0.05
    failures += snr(combined) < snr(x_axis) + 0.8
    failures += not (4096 <= mean_level <= 12288)

    gains = (0.3 * np.exp(-1.0j), 1.0 * np.exp(0.7j), 0.5 * np.exp(2.5j))
    samples, symbols = scenario(1500, gains, 8, noise=20.0, amplitude=300.0)
    got = simulate("mrc_switch", samples)
    want = model(samples)
    mismatches = sum(1 for a, b in zip(got, want) if a != b) + abs(len(got) - len(want))
    combined = np.array([complex(i, q) for i, q in got[512:]])
    phase = np.angle(np.mean(combined / symbols[512:len(got)]))
    print("three axes, Y strongest: %d mismatches, combined phase %.3f rad (Y axis 0.700)" % (mismatches, phase))
    failures += mismatches != 0
    failures += abs(phase - 0.7) > 0.05

    print("MRC UNIT %s" % ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
