#!/usr/bin/env python3
"""Comb canceller unit checks: cancellation at 50 Hz, acquisition near 50 and 60 Hz."""
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.dont_write_bytecode = True
import touladi_model  # noqa: E402

BUILD = os.path.join(ROOT, "build", "comb")
SRAM = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
RATE = 25600.0
ODD = ((1, 3000.0), (3, 1200.0), (5, 600.0), (7, 300.0), (9, 150.0))
LOW = ((1, 4600.0), (3, 1500.0))
HIGH = ((59, 700.0), (63, 1150.0), (65, 900.0), (71, 530.0))
CARRIER = 3201.5
BAUD = 2000.0

# The CIC sample comes 60 cycles before the channel sample of its set, after the coarse
# sequence has finished, as in the chip where the filter engine runs in between.
LAG = 60
SPACING = 120


def tones(frequency, harmonics, count, rng):
    t = np.arange(count) / RATE
    signal = np.zeros(count)
    for harmonic, amplitude in harmonics:
        signal += amplitude * np.sin(2 * np.pi * harmonic * frequency * t + rng.uniform(0, 2 * np.pi))
    return signal


def bpsk(amplitude, count, rng):
    t = np.arange(count) / RATE
    symbols = np.floor(t * BAUD).astype(int)
    polarity = np.cumprod(np.where(rng.integers(0, 2, symbols[-1] + 1) == 1, -1.0, 1.0))
    return amplitude * polarity[symbols] * np.cos(2 * np.pi * CARRIER * t)


def word(values):
    return np.clip(np.round(values), -32768, 32767).astype(int)


def simulate(name, cic, channel, mains60, cfg):
    os.makedirs(BUILD, exist_ok=True)
    stimulus = os.path.join(BUILD, name + "_in.hex")
    result = os.path.join(BUILD, name + "_out.txt")
    with open(stimulus, "w") as handle:
        for high, low in zip(cic, channel):
            handle.write("%04x%04x\n" % (int(high) & 0xFFFF, int(low) & 0xFFFF))
    gate = os.path.join(ROOT, "tests/unit/comb/clock_gate_model.sv")
    command = os.environ["SIMULATE"].split() + ["+define+FUNCTIONAL", "--top", "comb_tb",
               os.path.join(ROOT, "tests/unit/comb/comb_tb.sv"),
               os.path.join(ROOT, "rtl/touladi_pkg.sv"), os.path.join(ROOT, "rtl/comb_canceller.sv"),
               os.path.join(ROOT, "rtl/sram_512x32.sv"), gate,
               os.path.join(SRAM, "RM_IHPSG13_1P_512x32_c2_bm_bist.v"),
               os.path.join(SRAM, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
               "+input=" + stimulus, "+output=" + result, "+count=%d" % len(channel),
               "+mains60=%d" % mains60, "+cfg=%x" % cfg, "+lag=%d" % LAG, "+spacing=%d" % SPACING]
    run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    print(run.stdout.strip().splitlines()[-1] if run.stdout.strip() else run.stderr[-2000:])
    if "FAIL" in run.stdout or run.returncode != 0:
        print(run.stdout[-2000:], run.stderr[-2000:])
        return None
    data = np.loadtxt(result, dtype=int)
    return data[:, 0], data[:, 1]


def model(cic, channel, mains60, cfg):
    comb = touladi_model.CombCanceller(bool(mains60), cfg)
    outputs = []
    steps = []
    for high, low in zip(cic, channel):
        comb.push_cic(int(high))
        outputs.append(comb.push(int(low)))
        steps.append(comb.mains_step)
    return np.array(outputs), np.array(steps)


def mismatches(output, expected):
    count = min(len(output[0]), len(expected[0]))
    different = (output[0][:count] != expected[0][:count]) | (output[1][:count] != expected[1][:count])
    return int(np.count_nonzero(different)) + abs(len(output[0]) - len(expected[0]))


def harmonic_power(values, frequency, harmonics, start):
    t = np.arange(start, len(values)) / RATE
    segment = values[start:]
    total = 0.0
    for harmonic, _ in harmonics:
        basis = np.exp(-2j * np.pi * harmonic * frequency * t)
        total += 2 * abs(np.mean(segment * basis)) ** 2
    return total


def one_polarity_offset(cic, mains60):
    """Offset that leaves the filtered fundamental peaking 40 LSB above zero, so that the
    hysteresis sees rising crossings only."""
    comb = touladi_model.CombCanceller(bool(mains60), 0x30)
    levels = []
    for value in cic:
        comb.push_cic(int(value))
        levels.append(comb.level)
    return 40 - max(levels[len(levels) // 4:])


def crossing_count(cic, mains60, start=0):
    """Crossings of each polarity that the model's coarse measurement takes from sample start on."""
    counts = {True: 0, False: 0}

    class Counter(touladi_model.CombCanceller):
        def crossing(self, rising, time):
            counts[rising] += time >> 8 >= start
            super().crossing(rising, time)

    comb = Counter(bool(mains60), 0x30)
    for value in cic:
        comb.push_cic(int(value))
    return counts[True], counts[False]


def taken_crossings(cic, mains60):
    """Times in samples of the crossings that the model's coarse measurement takes."""
    times = []

    class Recorder(touladi_model.CombCanceller):
        def crossing(self, rising, time):
            super().crossing(rising, time)
            if self.stamp[rising] == time:
                times.append(time / 256.0)

    comb = Recorder(bool(mains60), 0x30)
    for value in cic:
        comb.push_cic(int(value))
    return np.array(times)


def settle_sets(steps, target, tolerance):
    outside = np.nonzero(np.abs(steps / 16384.0 - target) > tolerance)[0]
    return 0 if len(outside) == 0 else int(outside[-1]) + 1


def main():
    failures = 0

    # Default gains, hum of odd harmonics on both inputs
    count = 51200
    rng = np.random.default_rng(1)
    hum = tones(50.0, ODD, count, rng)
    samples = word(hum + rng.normal(0, 30.0, count))
    output = simulate("cancel50", samples, samples, 0, 0xB3)
    if output is None:
        return 1
    comb, steps = output
    start = count * 3 // 4
    rejection = 10 * np.log10(harmonic_power(samples, 50.0, ODD, start) / harmonic_power(comb, 50.0, ODD, start))
    print("50 Hz, default gains: harmonic rejection %.1f dB over the last half second, step %.5f"
          % (rejection, steps[-1] / 16384.0))
    failures += rejection < 40
    different = mismatches(output, model(samples, samples, 0, 0xB3))
    print("cancel50: %d sets differ from the model" % different)
    failures += different > 0

    # Bench gains, fundamental before the channel filter and harmonics near 3 kHz after it
    # offset605 sits low enough that its fundamental has rising crossings only, and
    # missed605 also drops one rising crossing at 100 ms, which leaves a period of twice
    # the mains period that must not be taken
    cases = (("acquire495", 49.5, 0, 0), ("acquire505", 50.5, 0, 0), ("acquire595", 59.5, 1, 0),
             ("acquire605", 60.5, 1, 0), ("offset605", 60.5, 1, 0), ("missed605", 60.5, 1, 0),
             ("carrier505", 50.5, 0, 3000.0), ("carrier605", 60.5, 1, 3000.0))
    for name, frequency, mains60, carrier in cases:
        # With a carrier the hum is taken over 0.8 s, because over 0.1 s the carrier's own
        # density at the harmonic frequencies alone would be about a tenth of the hum.
        count = 30720 if carrier else 7680
        start = count - (20480 if carrier else 2560)
        rng = np.random.default_rng(int(frequency * 10) + (7 if carrier else 0))
        low = tones(frequency, LOW, count, rng)
        high = tones(frequency, HIGH, count, rng)
        data = bpsk(carrier, count, rng) if carrier else np.zeros(count)
        channel = word(high + data + rng.normal(0, 20.0, count))
        cic = word(low + high + data + rng.normal(0, 20.0, count))
        one_polarity = name.startswith(("offset", "missed"))
        if one_polarity:
            cic = word(cic + one_polarity_offset(cic, mains60))
            rising, falling = crossing_count(cic, mains60)
            if name.startswith("missed"):
                period = int(round(RATE / frequency))
                cic[2560:2560 + period] -= 100
                missed, _ = crossing_count(cic, mains60)
                print("%s: %d rising crossings, %d without the dip" % (name, missed, rising))
                failures += missed != rising - 1
            print("%s: %d rising and %d falling crossings" % (name, rising, falling))
            failures += rising < 4 or falling > 0
        output = simulate(name, cic, channel, mains60, 0x30)
        if output is None:
            return 1
        comb, steps = output
        target = frequency / 50.0
        sets = settle_sets(steps, target, 0.002)
        wander = np.max(np.abs(steps[start:] / 16384.0 - target))
        hum_in = harmonic_power(channel, frequency, HIGH, start)
        rejection = 10 * np.log10(hum_in / harmonic_power(comb, frequency, HIGH, start))
        print("%s: %.1f Hz, within 0.002 bins from set %d (%.1f ms), largest error after %.0f ms %.5f bins, "
              "harmonic rejection %.1f dB" % (name, frequency, sets, 1000.0 * sets / RATE,
                                             1000.0 * start / RATE, wander, rejection))
        np.savetxt(os.path.join(BUILD, name + "_step.txt"), steps, fmt="%d")
        different = mismatches(output, model(cic, channel, mains60, 0x30))
        print("%s: %d sets differ from the model" % (name, different))
        failures += different > 0
        if carrier:
            failures += wander > 0.002
            failures += rejection < 20
        else:
            # One polarity gives its first span at the third crossing after the 256
            # ignored samples, up to 3.6 periods after the start at 60.5 Hz
            failures += sets > (2048 if one_polarity else 1280)
            failures += wander > 0.001
            failures += rejection < 20

    # The offset drifts for 300 ms until only rising crossings are left, then holds. The
    # last falling period was measured while the offset drifted, so it must not stay paired
    # with the rising periods that follow. The mean still holds the spans of the drift, so
    # the step is judged after 1.5 s.
    for name, frequency, mains60 in (("stale495", 49.5, 0), ("stale605", 60.5, 1)):
        count = 38400
        start = count - 2560
        rng = np.random.default_rng(int(frequency * 10) + 11)
        low = tones(frequency, LOW, count, rng)
        high = tones(frequency, HIGH, count, rng)
        channel = word(high + rng.normal(0, 20.0, count))
        cic = word(low + high + rng.normal(0, 20.0, count))
        drift = one_polarity_offset(cic, mains60) * np.minimum(np.arange(count) / (0.3 * RATE), 1.0)
        cic = word(cic + drift)
        rising, falling = crossing_count(cic[start:], mains60)
        print("%s: %d rising and %d falling crossings in the last 100 ms" % (name, rising, falling))
        failures += rising < 4 or falling > 0
        output = simulate(name, cic, channel, mains60, 0x30)
        if output is None:
            return 1
        comb, steps = output
        target = frequency / 50.0
        wander = np.max(np.abs(steps[start:] / 16384.0 - target))
        print("%s: %.1f Hz, offset drift of %.0f LSB/s for 300 ms, largest error from 1.4 to 1.5 s %.5f bins"
              % (name, frequency, drift[-1] / 0.3, wander))
        np.savetxt(os.path.join(BUILD, name + "_step.txt"), steps, fmt="%d")
        different = mismatches(output, model(cic, channel, mains60, 0x30))
        print("%s: %d sets differ from the model" % (name, different))
        failures += different > 0
        failures += wander > 0.002

    # A flat-topped mains on an axis with one polarity: the third harmonic can make two humps
    # with a dip between them at the top of the filtered wave, and a dip below the hysteresis
    # re-arms the detector for a second crossing on the second hump. Each case takes the
    # harmonic phase, in 1 degree steps, at which the detector sees the most crossings, and
    # must see at least one and a half a period. In third455 a dip ahead of the first hump's
    # crossing in two periods in a row, every ten periods, moves the crossing to the second
    # hump, as noise can. That gives a refused period one hump long and then an accepted
    # period one hump short after an accepted one of the right length, which must not be
    # doubled.
    for name, frequency, mains60, ratio in (("third495", 49.5, 0, 0.36), ("third605", 60.5, 1, 0.5),
                                            ("third455", 45.5, 0, 0.6)):
        count = 25600
        start = count - 2560
        rng = np.random.default_rng(int(frequency * 10) + 13)
        t = np.arange(count) / RATE
        high = tones(frequency, HIGH, count, rng)
        channel = word(high + rng.normal(0, 20.0, count))
        noise = rng.normal(0, 20.0, count)
        periods = (count - 2560) * frequency / RATE
        found = []
        for degree in range(360):
            wave = np.sin(2 * np.pi * frequency * t) + ratio * np.sin(6 * np.pi * frequency * t + np.radians(degree))
            cic = word(LOW[0][1] * wave + high + noise)
            cic = word(cic + one_polarity_offset(cic[:15360], mains60))
            rising, falling = crossing_count(cic[:15360], mains60, 2560)
            found.append((rising, -degree, cic))
        rising, degree, cic = max(found, key=lambda entry: entry[:2])
        rising, falling = crossing_count(cic, mains60, 2560)
        print("%s: third harmonic %.2f of the fundamental at %d degrees, %d rising and %d falling crossings "
              "in %.1f periods after 100 ms" % (name, ratio, -degree, rising, falling, periods))
        failures += falling > 0 or rising < 1.5 * periods
        if name == "third455":
            times = taken_crossings(cic, mains60)
            pairs = range(6, len(times) - 2, 10)
            for first in pairs:
                for index in (first, first + 1):
                    position = int(times[index])
                    cic[position - 120:position - 40] -= 150
            times = taken_crossings(cic, mains60)
            lengths = np.diff(times)[times[1:] > 2560]
            long_periods = int(np.count_nonzero(lengths > touladi_model.PERIOD_LONGEST))
            short_periods = int(np.count_nonzero(lengths < 0.85 * RATE / frequency))
            print("%s: %d dips in pairs, %d periods refused as long and %d accepted one hump short"
                  % (name, 2 * len(pairs), long_periods, short_periods))
            failures += long_periods != len(pairs) or short_periods != len(pairs)
        output = simulate(name, cic, channel, mains60, 0x30)
        if output is None:
            return 1
        comb, steps = output
        target = frequency / 50.0
        sets = settle_sets(steps, target, 0.002)
        wander = np.max(np.abs(steps[start:] / 16384.0 - target))
        rejection = 10 * np.log10(harmonic_power(channel, frequency, HIGH, start)
                                  / harmonic_power(comb, frequency, HIGH, start))
        print("%s: within 0.002 bins from set %d (%.1f ms), largest error after %.0f ms %.5f bins, "
              "harmonic rejection %.1f dB" % (name, sets, 1000.0 * sets / RATE, 1000.0 * start / RATE,
                                             wander, rejection))
        np.savetxt(os.path.join(BUILD, name + "_step.txt"), steps, fmt="%d")
        different = mismatches(output, model(cic, channel, mains60, 0x30))
        print("%s: %d sets differ from the model" % (name, different))
        failures += different > 0
        failures += sets > 2048 or wander > 0.001 or rejection < 20

    print("COMB UNIT %s" % ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
