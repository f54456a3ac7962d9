#!/usr/bin/env python3
"""Comb canceller unit checks: cancellation at 50 Hz, tracking to 49.5 Hz and 60.5 Hz."""
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "comb")
SRAM = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
RATE = 25600.0


def hum(frequency, count, seed):
    rng = np.random.default_rng(seed)
    t = np.arange(count) / RATE
    signal = np.zeros(count)
    for harmonic, amplitude in ((1, 3000.0), (3, 1200.0), (5, 600.0), (7, 300.0), (9, 150.0)):
        phase = rng.uniform(0, 2 * np.pi)
        signal += amplitude * np.sin(2 * np.pi * harmonic * frequency * t + phase)
    noise = rng.normal(0, 30.0, count)
    return np.clip(np.round(signal + noise), -32768, 32767).astype(int), signal


def simulate(name, samples, mains60, cfg=0x84):
    os.makedirs(BUILD, exist_ok=True)
    stimulus = os.path.join(BUILD, name + "_in.hex")
    result = os.path.join(BUILD, name + "_out.txt")
    with open(stimulus, "w") as handle:
        for value in samples:
            handle.write("%04x\n" % (int(value) & 0xFFFF))
    gate = os.path.join(ROOT, "tests/unit/comb/clock_gate_model.sv")
    command = os.environ["SIMULATE"].split() + ["+define+FUNCTIONAL", "--top", "comb_tb",
               os.path.join(ROOT, "tests/unit/comb/comb_tb.sv"),
               os.path.join(ROOT, "rtl/comb_canceller.sv"),
               os.path.join(ROOT, "rtl/sram_512x32.sv"), gate,
               os.path.join(SRAM, "RM_IHPSG13_1P_512x32_c2_bm_bist.v"),
               os.path.join(SRAM, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
               "+input=" + stimulus, "+output=" + result, "+count=%d" % len(samples),
               "+mains60=%d" % mains60, "+cfg=%x" % cfg]
    run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    print(run.stdout.strip().splitlines()[-1] if run.stdout.strip() else run.stderr[-2000:])
    if "FAIL" in run.stdout or run.returncode != 0:
        print(run.stdout[-2000:], run.stderr[-2000:])
        return None
    data = np.loadtxt(result, dtype=int)
    return data[:, 0], data[:, 1]


def harmonic_power(values, frequency, start):
    t = np.arange(start, len(values)) / RATE
    segment = values[start:]
    total = 0.0
    for harmonic in (1, 3, 5, 7, 9):
        basis = np.exp(-2j * np.pi * harmonic * frequency * t)
        total += 2 * abs(np.mean(segment * basis)) ** 2
    return total


def settle_sets(steps, target, tolerance):
    outside = np.nonzero(np.abs(steps / 16384.0 - target) > tolerance)[0]
    return 0 if len(outside) == 0 else int(outside[-1]) + 1


def main():
    failures = 0
    count = 51200

    samples, _ = hum(50.0, count, 1)
    output = simulate("cancel50", samples, 0)
    if output is None:
        return 1
    comb, steps = output
    start = count * 3 // 4
    rejection = 10 * np.log10(harmonic_power(samples, 50.0, start) / harmonic_power(comb, 50.0, start))
    print("50 Hz set: harmonic rejection %.1f dB over the last half second, step %.5f" % (rejection, steps[-1] / 16384.0))
    failures += rejection < 40

    for name, frequency, mains60 in (("track495", 49.5, 0), ("track605", 60.5, 1)):
        samples, _ = hum(frequency, count, 2)
        output = simulate(name, samples, mains60)
        if output is None:
            return 1
        comb, steps = output
        target = frequency / 50.0
        sets = settle_sets(steps, target, 0.001)
        rejection = 10 * np.log10(harmonic_power(samples, frequency, start) / harmonic_power(comb, frequency, start))
        wander = np.max(np.abs(steps[start:] / 16384.0 - target)) * 50.0
        print("%.1f Hz: step %.5f (target %.5f), within 0.001 bins (0.05 Hz) from set %d (%.3f s), "
              "largest error in the last half second %.3f Hz, rejection %.1f dB"
              % (frequency, steps[-1] / 16384.0, target, sets, sets / RATE, wander, rejection))
        np.savetxt(os.path.join(BUILD, name + "_step.txt"), steps, fmt="%d")
        failures += sets > 12800
        failures += rejection < 40

    print("COMB UNIT %s" % ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
