#!/usr/bin/env python3
"""Unit benches of the decimators, the filter engine and the MAC slice."""

import json
import math
import os
import pathlib
import random
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "engine"
BENCH = ROOT / "tests" / "unit" / "engine"
COEFFICIENTS = json.loads((ROOT / "model" / "filter_coefficients.json").read_text())["tables"]

MASK43 = (1 << 43) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


class Cic:
    def __init__(self):
        self.integrator = [0] * 5
        self.delay = [0] * 5

    def push(self, sample, last):
        carry = sample
        for k in range(5):
            self.integrator[k] = (self.integrator[k] + carry) & MASK43
            carry = self.integrator[k]
        if not last:
            return None
        for k in range(5):
            stage = (carry - self.delay[k]) & MASK43
            self.delay[k] = carry
            carry = stage
        return sat16(rnd(signed(carry, 43), 27))


def fir(taps, history):
    return sat16(rnd(sum(h * x for h, x in zip(taps, history)), 15))


def cic_vectors(generator, sets):
    cic = Cic()
    stimulus = []
    expected = []
    level = 0
    for set_index in range(sets):
        style = set_index % 5
        for n in range(40):
            if style == 0:
                sample = generator.randint(-32768, 32767)
            elif style == 1:
                sample = 32767
            elif style == 2:
                sample = -32768
            else:
                level = max(-32768, min(32767, level + generator.randint(-3000, 3000)))
                sample = level
            last = n == 39
            gap = generator.randint(12 if n == 0 else 5, 40)
            stimulus.append((gap << 17) | (int(last) << 16) | (sample & 0xFFFF))
            value = cic.push(sample, last)
            if value is not None:
                expected.append(value & 0xFFFF)
    return stimulus, expected


def engine_vectors(generator, sets):
    axes = [[0] * 64 for _ in range(3)]
    streams = [[0] * 16 for _ in range(6)]
    stimulus = []
    expected = []
    for set_index in range(sets):
        fsk = generator.randint(0, 1)
        loud = set_index % 3 == 0
        span = 32767 if loud else 6000
        samples = [generator.randint(-span - 1, span) for _ in range(3)]
        if 60 <= set_index < 100:
            tone = round(32767 * math.sin(2 * math.pi * 3200 * set_index / 25600))
            samples[0] = tone
            samples[1] = max(-32768, -tone - 1)
        mixes = [generator.randint(-32768, 32767) for _ in range(6)]
        if set_index % 7 == 3:
            mixes = [32767 if q % 2 else -32768 for q in range(6)]
        for axis in range(3):
            axes[axis] = [samples[axis]] + axes[axis][:63]
        taps = COEFFICIENTS["CHANNEL_FSK" if fsk else "CHANNEL_BPSK"]
        channel = [fir(taps, axes[axis]) for axis in range(3)]
        for q in range(6):
            streams[q] = [mixes[q]] + streams[q][:15]
        lowpass = [fir(COEFFICIENTS["IMAGE_LOWPASS"], streams[q]) for q in range(6)]
        word = fsk
        for value in samples + mixes:
            word = (word << 16) | (value & 0xFFFF)
        stimulus.append(word)
        out = 0
        for value in channel + lowpass:
            out = (out << 16) | (value & 0xFFFF)
        expected.append(out)
    return stimulus, expected


def write_hex(path, words, digits):
    path.write_text("".join(f"{word:0{digits}X}\n" for word in words))


def build_and_run(name, top, sources, plusargs, slices=None):
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    package = ROOT / "rtl" / "touladi_pkg.sv"
    if slices is not None:
        text = re.sub(r"ENGINE_SLICES = \d+", f"ENGINE_SLICES = {slices}", package.read_text())
        package = folder / "touladi_pkg.sv"
        package.write_text(text)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "4", "-I" + str(ROOT / "rtl"),
               "-Mdir", str(folder), "--top-module", top, "-o", top, str(package)]
    command += [str(source) for source in sources]
    build = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout + build.stderr)
        return False
    run = subprocess.run([str(folder / top)] + plusargs, cwd=ROOT, capture_output=True, text=True, timeout=120)
    lines = [line for line in run.stdout.splitlines() if not line.startswith("-")]
    print("\n".join(lines))
    return run.returncode == 0 and lines and lines[-1].endswith("PASS")


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    generator = random.Random(int(os.environ.get("SEED", "1")))
    gate_model = BENCH / "sg13g2_slgcp_1.sv"
    gate = ROOT / "rtl" / "clock_gate.sv"
    results = {}

    stimulus, expected = cic_vectors(generator, 200)
    write_hex(BUILD / "cic_stimulus.hex", stimulus, 9)
    write_hex(BUILD / "cic_expected.hex", expected, 4)
    results["cic"] = build_and_run("cic", "cic_tb", [gate_model, gate, ROOT / "rtl" / "cic_decimator.sv", BENCH / "cic_tb.sv"],
                                   [f"+inputs={len(stimulus)}", f"+outputs={len(expected)}"])

    results["mac"] = build_and_run("mac", "mac_tb", [ROOT / "rtl" / "mac_slice.sv", BENCH / "mac_tb.sv"], [])

    stimulus, expected = engine_vectors(generator, 150)
    write_hex(BUILD / "engine_stimulus.hex", stimulus, 40)
    write_hex(BUILD / "engine_expected.hex", expected, 36)
    sources = [gate_model, gate] + [ROOT / "rtl" / f"{name}.sv" for name in
                                    ("mac_slice", "filter_history", "lowpass_history", "filter_engine")]
    sources.append(BENCH / "engine_tb.sv")
    for slices in (3, 4, 5, 6):
        results[f"engine_{slices}"] = build_and_run(f"engine_{slices}", "engine_tb", sources, [f"+sets={len(stimulus)}"], slices)

    for name, passed in results.items():
        print(f"{name:10s} {'pass' if passed else 'FAIL'}")
    return 0 if all(results.values()) else 1


if __name__ == "__main__":
    sys.exit(main())
