#!/usr/bin/env python3
"""NCO mixer unit check against a bit-exact Python computation."""
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "comb")
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "rtl", "gen"))
import sine_table  # noqa: E402

TABLE = sine_table.table()


def lookup(angle):
    quadrant = (angle >> 22) & 3
    index = (angle >> 14) & 0xFF
    if quadrant & 1:
        index = 255 - index
    value = TABLE[index]
    return -value if quadrant & 2 else value


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def expected(sets):
    phase = 0
    results = []
    for step, adjust, stagger, samples in sets:
        cosine = lookup((phase + (1 << 22)) & 0xFFFFFF)
        minus_sine = lookup((phase + (2 << 22)) & 0xFFFFFF)
        row = []
        for sample in samples:
            row.append(signed16((sample * cosine + 16384) >> 15))
            row.append(signed16((sample * minus_sine + 16384) >> 15))
        results.append(row)
        phase = (phase + step + adjust) & 0xFFFFFF
    return results


def main():
    rng = np.random.default_rng(5)
    count = 2000
    sets = []
    for number in range(count):
        step = 0x200000 if number < 1000 else int(rng.integers(0, 1 << 24))
        adjust = int(rng.integers(-5000, 5000)) & 0xFFFFFF
        samples = [int(value) for value in rng.integers(-32768, 32768, 3)]
        if number < 4:
            samples = [-32768, 32767, -32768]
        sets.append((step, adjust, int(rng.integers(0, 4) == 0), samples))
    os.makedirs(BUILD, exist_ok=True)
    stimulus = os.path.join(BUILD, "mixer_in.hex")
    result = os.path.join(BUILD, "mixer_out.txt")
    with open(stimulus, "w") as handle:
        for step, adjust, stagger, samples in sets:
            word = (step << 88) | (adjust << 64) | (stagger << 48)
            for shift, sample in zip((32, 16, 0), samples):
                word |= (sample & 0xFFFF) << shift
            handle.write("%028x\n" % word)
    command = os.environ["SIMULATE"].split() + ["+incdir+" + os.path.join(ROOT, "rtl"), "--top", "mixer_tb",
               os.path.join(ROOT, "tests/unit/comb/mixer_tb.sv"), os.path.join(ROOT, "rtl/nco_mixer.sv"),
               os.path.join(ROOT, "tests/unit/comb/clock_gate_model.sv"),
               "+input=" + stimulus, "+output=" + result, "+count=%d" % count]
    run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    print(run.stdout.strip().splitlines()[-1] if run.stdout.strip() else run.stderr[-2000:])
    got = [[signed16(int(field, 16)) for field in line.split()] for line in open(result)]
    want = expected(sets)
    mismatches = sum(1 for a, b in zip(got, want) if a != b) + abs(len(got) - len(want))
    print("mixer: %d sets, %d mismatches against the Python computation" % (len(want), mismatches))
    print("MIXER UNIT %s" % ("PASS" if mismatches == 0 else "FAIL"))
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
