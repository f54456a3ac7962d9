#!/usr/bin/env python3
"""ECO 1 fine loop on the reference model: earlier attempts, comb unit cases, zero bits and a mains jump."""

import argparse
import functools
import os
import pathlib
import sys

import numpy as np

sys.dont_write_bytecode = True
MODEL_DIR = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(MODEL_DIR))

import touladi_model as model  # noqa: E402
import tracker_experiment as tracker  # noqa: E402
import workload  # noqa: E402

RATE = model.OUTPUT_RATE
PROCEDURE = "0x00B3@0,0x00C5@0.5,0x00D5@1.0"


# Earlier attempts

class FirstAttempt(model.CombCanceller):
    """t9: slope of the bins as read, shifts rounded down, the release window of +/-4."""

    def configure(self, comb_cfg):
        super().configure(comb_cfg)
        self.integral_shift = 2 * self.track_shift - 12
        self.proportional_shift = self.track_shift - 12

    def detector_slope(self, k0, t0, t1):
        return t1 - t0

    def integral(self, total):
        shift = self.integral_shift
        return total >> shift if shift >= 0 else total << -shift

    def limits(self):
        low, high = model.STEP_LIMITS[self.mains60]
        if self.window is not None:
            low = max(low, (self.window - model.WINDOW) << 10)
            high = min(high, ((self.window + model.WINDOW) << 10) | 0x3FF)
        return low, high


class SecondAttempt(model.CombCanceller):
    """t10: the ECO 1 rules with the shifts of one tracking shift lower."""

    def configure(self, comb_cfg):
        super().configure(comb_cfg)
        self.integral_shift = 2 * self.track_shift - 13
        self.proportional_shift = self.track_shift - 14


class ThirdAttempt(model.CombCanceller):
    """t11: the ECO 1 rules with the integral path a quarter as strong."""

    def configure(self, comb_cfg):
        super().configure(comb_cfg)
        self.integral_shift = 2 * self.track_shift - 13
        self.proportional_shift = self.track_shift - 15


ATTEMPTS = {"t9": FirstAttempt, "t10": SecondAttempt, "t11": ThirdAttempt}


# Signals

@functools.lru_cache(maxsize=4)
def noise_words(duration, seed):
    words, bits = workload.workload(duration, seed=seed, amplitude=(0.0, 0.0, 0.0),
                                    mains_amplitude=(0.0,) * len(workload.MAINS_HARMONIC))
    return words.reshape(-1, 3).astype(float), tuple(bits)


def compose(duration, seed, amplitude, mains_amplitude, hum_phase, zero_bits=None):
    """Workload words with the same noise draws, a given mains phase and optionally a run of zero bits."""
    noise, bits = noise_words(duration, seed)
    bits = list(bits)
    triples = len(noise)
    time = np.arange(triples) / workload.TRIPLE_RATE
    symbol = np.floor(time * workload.BAUD + workload.SYMBOL_START).astype(np.int64)
    if zero_bits is not None:
        start, stop = zero_bits
        for number in range(len(bits)):
            if start <= (number - workload.SYMBOL_START) / workload.BAUD < stop:
                bits[number] = 0
    polarity = (np.cumsum(bits) % 2 == 1)[symbol]
    phase = hum_phase(time)
    axes = []
    for axis in range(3):
        wave = np.cos(workload.TWO_PI * workload.CARRIER * time + workload.SIGNAL_PHASE[axis])
        wave = np.where(polarity, -wave, wave)
        hum = np.zeros(triples)
        for harmonic, size, offset in zip(workload.MAINS_HARMONIC, mains_amplitude, workload.MAINS_PHASE):
            hum = hum + size * np.cos(harmonic * phase + offset + axis)
        value = amplitude[axis] * wave + workload.MAINS_AXIS_SCALE[axis] * hum + noise[:, axis]
        axes.append(np.clip(workload.round_half_away(value), -32768, 32767))
    return np.stack(axes, axis=1).reshape(-1).astype(np.int64), bits


def zero_run_source(start, stop):
    def source(duration, seed=1, mains=workload.MAINS, amplitude=workload.SIGNAL_AMPLITUDE,
               mains_amplitude=workload.MAINS_AMPLITUDE):
        return compose(duration, seed, amplitude, mains_amplitude,
                       lambda time: workload.TWO_PI * mains * time, (start, stop))
    return source


def jump_source(first, second, moment):
    def phase(time):
        return workload.TWO_PI * np.where(time < moment, first * time, first * moment + second * (time - moment))

    def source(duration, seed=1, mains=workload.MAINS, amplitude=workload.SIGNAL_AMPLITUDE,
               mains_amplitude=workload.MAINS_AMPLITUDE):
        return compose(duration, seed, amplitude, mains_amplitude, phase)
    return source


# Runs on the workload

def windows(result, frequency_at, length_ms, skip=()):
    """Hum left per axis in windows of whole periods, each at the mains frequency of its start."""
    sets = len(result["steps"])
    rows = []
    start = 0
    while True:
        frequency = frequency_at(start / RATE)
        length = int(round(round(length_ms * frequency / 1000.0) * RATE / frequency))
        stop = start + length
        if stop > sets:
            break
        if not any(start / RATE < moment < stop / RATE for moment in skip):
            ratios = [tracker.hum_ratio(result["channel"][:, axis], result["comb"][:, axis],
                                        result["quiet"][:, axis], frequency, start, stop) for axis in range(3)]
            rows.append((1000.0 * start / RATE, 1000.0 * stop / RATE, ratios, []))
        start = stop
    return rows


def report(name, result, rows, frequency_at, lines):
    steps = result["steps"]
    true = np.array([tracker.true_step(frequency_at(index / RATE)) for index in range(len(steps))])
    error = steps - true[:, None]
    lines.append(name)
    for begin, end, ratios, _ in rows:
        lines.append(f"  {begin:7.1f} to {end:7.1f} ms  hum out/in {ratios[0]:.3f}, {ratios[1]:.3f}, {ratios[2]:.3f}"
                     f"  largest step error {np.max(np.abs(error[int(begin * RATE / 1000):int(end * RATE / 1000)])):.5f}")
    start = tracker.meets_from(rows, 0.1)
    lines.append(f"  within a tenth on every axis from {'never' if start is None else '%.1f ms' % start}")
    late = [entry if index >= int(0.14 * RATE) else dict(entry, word=None) for index, entry in enumerate(result["trace"])]
    decoded = model.compare_bits(late, result["bits"])
    errors = "-" if decoded["errors"] is None else str(decoded["errors"])
    lines.append(f"  from 140 ms: {decoded['checked']} bits checked, {errors} errors, lock lost at {decoded['lock_lost']}")
    print("\n".join(lines[-len(rows) - 3:]), flush=True)


def zero_run(duration, schedule, start, stop, lines, fine_loop="eco1"):
    for name, frequency, mains60 in tracker.CASES:
        result = tracker.run_case(frequency, mains60, duration, schedule[0][1], schedule=schedule,
                                  fine_loop=fine_loop, source=zero_run_source(start, stop))
        rows = windows(result, lambda seconds: frequency, 200.0)
        report(f"{name}, zero bits from {start:g} to {stop:g} s", result, rows, lambda seconds: frequency, lines)


def jump(duration, schedule, moment, lines, fine_loop="eco1"):
    for name, first, second, mains60 in (("50 Hz strap", 49.5, 50.5, False), ("60 Hz strap", 60.5, 59.5, True)):
        def frequency_at(seconds, first=first, second=second):
            return first if seconds < moment else second
        result = tracker.run_case(first, mains60, duration, schedule[0][1], schedule=schedule, fine_loop=fine_loop,
                                  source=jump_source(first, second, moment))
        rows = windows(result, frequency_at, 200.0, skip=(moment,))
        report(f"{name}, {first:g} Hz to {second:g} Hz at {moment:g} s", result, rows, frequency_at, lines)


# Detector gain and noise at the true step

class DetectorProbe(tracker.ExactStep):
    """Per-period sums of the detector on the slope as read and on the slope of ECO 1, loop held."""

    def __init__(self, mains60, comb_cfg, frequency):
        super().__init__(mains60, comb_cfg, frequency, "eco1")
        self.raw = 0
        self.sums = []
        self.slopes = []

    def push(self, sample):
        k0 = self.exact >> 24
        slope = (self.template[(k0 + 1) & 511] >> 16) - (self.template[k0] >> 16)
        if self.wrapped:
            self.sums.append((self.raw, self.loop_sum))
            self.raw = 0
        error = super().push(sample)
        self.raw += error if slope > 0 else -error if slope < 0 else 0
        self.slopes.append(slope)
        return error


def detector(duration, lines):
    """Gain (sum per bin of template lag) and per-period noise of the detector, with and without the carrier."""
    lines.append("mains  COMB_CFG  carrier  axis  gain per bin  sum as read: mean, sd (bins)   "
                 "sum before the last write: mean, sd (bins)")
    for _, frequency, mains60 in tracker.CASES:
        for carrier in (False, True):
            amplitude = workload.SIGNAL_AMPLITUDE if carrier else (0.0, 0.0, 0.0)
            words, _ = workload.workload(duration, mains=frequency, amplitude=amplitude)
            cic, channel = model.front_end_direct(words)
            for comb_cfg in (0x00F3, 0x00F5):
                for axis in range(3):
                    probe = DetectorProbe(mains60, comb_cfg, frequency)
                    for high, low in zip(cic[:, axis], channel[:, axis]):
                        probe.push_cic(int(high))
                        probe.push(int(low))
                    start = len(probe.sums) // 3
                    sums = np.array(probe.sums[start:])
                    slopes = np.array(probe.slopes[len(probe.slopes) // 3:], dtype=float)
                    gain = RATE / frequency * np.mean(np.abs(slopes))
                    lines.append(f"{frequency:5.1f}  0x{comb_cfg:04X}    {'yes' if carrier else 'no ':7}  {'XYZ'[axis]}     "
                                 f"{gain:12.3g}  {np.mean(sums[:, 0]) / gain:+.3f}, {np.std(sums[:, 0]) / gain:.3f}"
                                 f"                 {np.mean(sums[:, 1]) / gain:+.3f}, {np.std(sums[:, 1]) / gain:.3f}")
                    print(lines[-1], flush=True)


# Comb unit cases on the model

# COMB_CFG of each case from ECO 1: hum alone at n = 0 for fast acquisition, a carrier at the reset value
UNIT_CFG = {"cancel50": 0x00B3, "carrier505": 0x00B3, "carrier605": 0x00B3}
UNIT_FAST = 0x00B0


def unit_cases(comb_cfg):
    """The cases of the comb unit bench, with the model's ECO 1 comb in place of the RTL.

    comb_cfg is "bench" for the bench's own values, "eco1" for UNIT_CFG, or one value for every case.
    """
    os.environ.setdefault("PDK_ROOT", "")
    sys.path.insert(0, str(MODEL_DIR.parent / "tests" / "unit" / "comb"))
    import comb_check

    case = {"name": None}

    def chosen(cfg):
        if comb_cfg == "bench":
            return cfg
        if comb_cfg == "eco1":
            return UNIT_CFG.get(case["name"], UNIT_FAST)
        return comb_cfg

    def eco1(cic, channel, mains60, cfg):
        comb = model.CombCanceller(bool(mains60), chosen(cfg), fine_loop="eco1")
        outputs = []
        steps = []
        for high, low in zip(cic, channel):
            comb.push_cic(int(high))
            outputs.append(comb.push(int(low)))
            steps.append(comb.mains_step)
        return np.array(outputs), np.array(steps)

    def simulate(name, cic, channel, mains60, cfg):
        case["name"] = name
        print(f"{name}: COMB_CFG 0x{chosen(cfg):04X}")
        return eco1(cic, channel, mains60, cfg)

    comb_check.simulate = simulate
    comb_check.model = eco1
    comb_check.BUILD = str(MODEL_DIR.parent / "build" / "model" / "eco1_units")
    os.makedirs(comb_check.BUILD, exist_ok=True)
    return comb_check.main()


def unit_setting(text):
    return text if text in ("bench", "eco1") else int(text, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--attempt", choices=sorted(ATTEMPTS),
                        help="tracker experiment on an earlier attempt, other arguments as tracker_experiment.py takes them")
    parser.add_argument("--units", action="store_true", help="comb unit bench cases on the model")
    parser.add_argument("--unit-cfg", type=unit_setting, default="eco1",
                        help="COMB_CFG of the unit cases: eco1 (default, per case), bench (the bench's own) or one value")
    parser.add_argument("--zero-run", action="store_true", help="workload with zero bits from 1.5 to 2.5 s")
    parser.add_argument("--jump", action="store_true", help="mains frequency jump of 1 Hz at 2 s")
    parser.add_argument("--detector", action="store_true", help="detector gain and noise at the true step")
    parser.add_argument("--release", action="store_true", help="zero run and jump with the release fine loop")
    parser.add_argument("--duration", type=float, default=4.0, help="signal length in seconds")
    parser.add_argument("--schedule", default=PROCEDURE,
                        help=f"COMB_CFG writes as VALUE@SECONDS,... (default {PROCEDURE})")
    arguments, rest = parser.parse_known_args()

    if arguments.attempt:
        model.CombCanceller = ATTEMPTS[arguments.attempt]
        sys.argv = [sys.argv[0], "--duration", str(arguments.duration), "--schedule", arguments.schedule] + rest
        tracker.main()
        return 0
    if rest:
        parser.error("unrecognized arguments: " + " ".join(rest))
    if arguments.units:
        return unit_cases(arguments.unit_cfg)

    lines = []
    schedule = tracker.parse_schedule(arguments.schedule)
    fine_loop = "release" if arguments.release else "eco1"
    if arguments.zero_run:
        zero_run(arguments.duration, schedule, 1.5, 2.5, lines, fine_loop)
    if arguments.jump:
        jump(arguments.duration, schedule, 2.0, lines, fine_loop)
    if arguments.detector:
        detector(arguments.duration, lines)
    output = MODEL_DIR.parent / "build" / "model"
    output.mkdir(parents=True, exist_ok=True)
    name = ("eco1" + ("_release" if arguments.release else "") + ("_zero" if arguments.zero_run else "")
            + ("_jump" if arguments.jump else "") + ("_detector" if arguments.detector else ""))
    (output / (name + ".txt")).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
