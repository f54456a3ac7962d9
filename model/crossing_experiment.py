#!/usr/bin/env python3
"""Coarse period measurement on an axis with one polarity and a third harmonic.

The CIC input of one axis carries a 4,600 LSB fundamental, a third harmonic of the given
ratio at every phase in 2 degree steps, noise (20 LSB rms unless --noise) and, with --carrier, an unshaped
BPSK carrier at 3,201.5 Hz and 2,000 baud. An offset leaves the filtered fundamental
peaking 40 LSB above zero, so that only rising crossings pass the hysteresis. For each
ratio the table gives the phases whose coarse value is more than 0.002 bins per sample off
at any time over the second half of the run, the worst of them, and the crossings that the
detector saw there. The table goes to build/model/crossing.txt (crossing_carrier.txt).
"""

import argparse
import pathlib
import sys

import numpy as np

sys.dont_write_bytecode = True
MODEL_DIR = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(MODEL_DIR))

import touladi_model as model  # noqa: E402

RATE = float(model.OUTPUT_RATE)
FUNDAMENTAL = 4600.0


class Recorder(model.CombCanceller):
    """Counts every crossing that the detector finds and keeps the coarse value after each."""

    def __init__(self, *arguments):
        super().__init__(*arguments)
        self.crossings = {True: 0, False: 0}
        self.coarse_values = []

    def crossing(self, rising, time):
        self.crossings[rising] += 1
        super().crossing(rising, time)
        self.coarse_values.append(self.coarse / 16384.0)


def levels(samples, mains60):
    comb = model.CombCanceller(mains60, 0x30)
    trace = []
    for value in samples:
        comb.push_cic(int(value))
        trace.append(comb.level)
    return np.array(trace)


def bpsk(amplitude, time, rng):
    symbols = np.floor(time * 2000.0).astype(int)
    polarity = np.cumprod(np.where(rng.integers(0, 2, symbols[-1] + 1) == 1, -1.0, 1.0))
    return amplitude * polarity[symbols] * np.cos(2 * np.pi * 3201.5 * time)


def run(frequency, ratio, phase, carrier, duration, noise=20.0, seed=1):
    mains60 = frequency > 55.0
    count = int(duration * RATE)
    time = np.arange(count) / RATE
    hum = FUNDAMENTAL * (np.sin(2 * np.pi * frequency * time) + ratio * np.sin(6 * np.pi * frequency * time + phase))
    offset = 40 - levels(np.round(hum), mains60)[count // 4:].max()
    rng = np.random.default_rng(seed)
    signal = hum + offset + rng.normal(0, noise, count)
    if carrier:
        signal = signal + bpsk(carrier, time, rng)
    recorder = Recorder(mains60, 0x30)
    for value in np.clip(np.round(signal), -32768, 32767):
        recorder.push_cic(int(value))
    values = np.array(recorder.coarse_values[len(recorder.coarse_values) // 2:] or [0.0])
    return recorder.crossings[True], recorder.crossings[False], float(np.max(np.abs(values - frequency / 50.0)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--duration", type=float, default=1.0, help="signal length in seconds")
    parser.add_argument("--carrier", type=float, default=0.0, help="BPSK amplitude in LSB")
    parser.add_argument("--ratio", type=float, action="append", help="third harmonic against the fundamental")
    parser.add_argument("--mains", type=float, action="append", help="mains frequencies in Hz (49.5 and 60.5)")
    parser.add_argument("--noise", type=float, default=20.0, help="noise in LSB rms at the input")
    arguments = parser.parse_args()
    ratios = arguments.ratio or [0.1, 0.2, 0.3, 0.4, 0.5]
    lines = [f"{arguments.duration:.1f} s, one polarity, carrier {arguments.carrier:.0f} LSB, "
             f"noise {arguments.noise:.0f} LSB, 180 phases",
             "mains  ratio  phases off  worst phase  rising  falling  periods  coarse error"]
    for frequency in arguments.mains or [49.5, 60.5]:
        for ratio in ratios:
            results = [(degree,) + run(frequency, ratio, np.radians(degree), arguments.carrier, arguments.duration,
                                       arguments.noise)
                       for degree in range(0, 360, 2)]
            failing = [result for result in results if result[3] > 0.002]
            degree, rising, falling, error = max(results, key=lambda result: result[3])
            lines.append(f"{frequency:5.1f}  {ratio:5.2f}  {len(failing):10d}  {degree:11d}  {rising:6d}  "
                         f"{falling:7d}  {arguments.duration * frequency:7.1f}  {error:12.4f}")
            print(lines[-1], flush=True)
    output = MODEL_DIR.parent / "build" / "model"
    output.mkdir(parents=True, exist_ok=True)
    name = "crossing_carrier.txt" if arguments.carrier else "crossing.txt"
    print(lines[0])
    (output / name).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
