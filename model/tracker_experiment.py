#!/usr/bin/env python3
"""Mains tracking with the workload's BPSK carrier on all three axes.

Runs the workload signal (carrier, hum with harmonics 1, 3, 59, 63, 65 and 71, axis
scales and noise as the testbench makes them) at 49.5 Hz with the 50 Hz strap and at
60.5 Hz with the 60 Hz strap, through the bit-true front end and the comb canceller of
each axis. It prints the step error over time, the hum left at the comb output and the
decoded bits, and writes the table to build/model/tracker.txt (tracker_hum.txt without
the carrier, tracker_held.txt with the fine loop of Z stopped). With --jitter it measures
the zero-crossing jitter that the carrier causes in the coarse measurement instead.
"""

import argparse
import pathlib
import sys

import numpy as np

sys.dont_write_bytecode = True
MODEL_DIR = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(MODEL_DIR))

import touladi_model as model  # noqa: E402
import workload  # noqa: E402

RATE = model.OUTPUT_RATE
CASES = (("49.5 Hz, 50 Hz strap", 49.5, False), ("60.5 Hz, 60 Hz strap", 60.5, True))


class HeldFineLoop(model.CombCanceller):
    """Z with the fine loop stopped and the coarse loads left working."""

    def push(self, sample):
        self.last_error = 0
        self.loop_sum = 0
        return super().push(sample)


class ExactStep(model.CombCanceller):
    """Template phase from a 9.24 accumulator at the true step, as a tracker without error would give."""

    def __init__(self, mains60, comb_cfg, frequency, fine_loop="release"):
        super().__init__(mains60, comb_cfg, fine_loop=fine_loop)
        self.exact = 0
        self.exact_step = int(round(true_step(frequency) * (1 << 24)))

    def push(self, sample):
        self.phase = self.exact if self.fine_loop == "eco1" else self.exact >> 10
        self.exact = (self.exact + self.exact_step) & ((1 << 33) - 1)
        return super().push(sample)


class Follower(model.CombCanceller):
    """Template of its own on another input, at the phase and gain of the axis that it follows."""

    def follow(self, leader, sample):
        self.phase = leader.phase
        self.mu_shift = leader.mu_shift
        return self.push(sample)


def true_step(frequency):
    return 512.0 * frequency / RATE


def harmonic_amplitude(values, frequency, start, stop):
    """Amplitude of each workload harmonic over whole mains periods, by cos and sin projection."""
    periods = int((stop - start) * frequency / RATE)
    stop = start + int(round(periods * RATE / frequency))
    time = np.arange(start, stop) / RATE
    segment = values[start:stop]
    return np.array([2.0 * abs(np.mean(segment * np.exp(-2j * np.pi * harmonic * frequency * time)))
                     for harmonic in workload.MAINS_HARMONIC])


def hum_ratio(channel, comb, quiet, frequency, start, stop):
    """Root of the summed harmonic power at the comb output over that at its input.

    The channel output of the same carrier and noise without hum (quiet) is taken off both
    before the projection, because the harmonics in the channel lie inside the carrier's main
    lobe and a projection over a few hundred milliseconds would count its spectrum as hum.
    What is left at the output is the hum that the template misses, together with the share
    of the carrier that the template learned, which is periodic in the mains period too.
    """
    before = harmonic_amplitude(channel - quiet, frequency, start, stop)
    after = harmonic_amplitude(comb - quiet, frequency, start, stop)
    return float(np.sqrt(np.sum(after ** 2) / np.sum(before ** 2)))


class CrossingRecorder(model.CombCanceller):
    """Keeps every crossing time, every span and every coarse value."""

    def __init__(self, *arguments):
        super().__init__(*arguments)
        self.times = {True: [], False: []}
        self.spans = []
        self.coarse_values = []

    def crossing(self, rising, time):
        self.times[rising].append(time / 256.0)
        other = self.last_period[not rising]
        stamp = self.stamp[rising]
        super().crossing(rising, time)
        if stamp is not None and self.last_period[rising] is not None:
            span = self.last_period[rising] + (other if other is not None else self.last_period[rising])
            self.spans.append(span / 256.0)
            self.coarse_values.append(self.coarse / 16384.0)


def crossing_jitter(duration=1.0, seed=1):
    """Zero-crossing jitter from the carrier and what the running mean of the span buys."""
    lines = ["axis  mains   carrier rms  fundamental  predicted  measured  single-span step  mean step",
             "              at filter    at filter    jitter     jitter    error rms         error rms"]
    for _, frequency, mains60 in CASES:
        words, _ = workload.workload(duration, seed=seed, mains=frequency)
        cic, _ = model.front_end_direct(words)
        carrier_words, _ = workload.workload(duration, seed=seed, mains=frequency,
                                            mains_amplitude=(0.0,) * len(workload.MAINS_HARMONIC))
        carrier_cic, _ = model.front_end_direct(carrier_words)
        hum_words, _ = workload.workload(duration, seed=seed, mains=frequency, amplitude=(0.0, 0.0, 0.0), noise=0)
        hum_cic, _ = model.front_end_direct(hum_words)
        for axis in range(3):
            levels = {}
            for label, samples in (("carrier", carrier_cic), ("hum", hum_cic)):
                unit = model.CombCanceller(mains60)
                trace = []
                for value in samples[:, axis]:
                    unit.push_cic(int(value))
                    trace.append(unit.level)
                levels[label] = np.array(trace[len(trace) // 4:], dtype=float)
            carrier_rms = float(np.std(levels["carrier"]))
            time = np.arange(len(levels["hum"])) / RATE
            fundamental = float(2.0 * abs(np.mean(levels["hum"] * np.exp(-2j * np.pi * frequency * time))))
            predicted = carrier_rms / (2.0 * np.pi * frequency / RATE * fundamental)

            recorder = CrossingRecorder(mains60)
            for value in cic[:, axis]:
                recorder.push_cic(int(value))
            deviations = []
            for rising in (True, False):
                times = np.array(recorder.times[rising])
                times = times + 65536.0 * np.cumsum(np.r_[0, np.diff(times) < 0])
                index = np.arange(len(times))
                deviations.append(times - np.polyval(np.polyfit(index, times, 1), index))
            measured = float(np.sqrt(np.mean(np.concatenate(deviations) ** 2)))
            half = len(recorder.spans) // 2
            single = float(np.std(2.0 * RATE / np.array(recorder.spans[half:]) * 512.0 / RATE))
            mean = float(np.sqrt(np.mean((np.array(recorder.coarse_values[half:]) - true_step(frequency)) ** 2)))
            lines.append(f"{'XYZ'[axis]:4}  {frequency:4.1f}  {carrier_rms:10.1f}  {fundamental:11.0f}  "
                         f"{predicted:8.2f}  {measured:8.2f}  {single:16.5f}  {mean:9.5f}")
            print(lines[-1], flush=True)
    return lines


def parse_schedule(text):
    """COMB_CFG writes as VALUE@SECONDS pairs, for example 0x00B3@0,0x00B5@0.5."""
    writes = []
    for item in text.split(","):
        value, _, seconds = item.partition("@")
        writes.append((float(seconds), int(value, 0)))
    return sorted(writes)


def run_case(frequency, mains60, duration, comb_cfg, carrier=True, seed=1, hold_z=False, scale=1.0,
             schedule=(), exact=False, split=False, fine_loop="release", source=workload.workload):
    amplitude = tuple(scale * value for value in workload.SIGNAL_AMPLITUDE) if carrier else (0.0, 0.0, 0.0)
    words, bits = source(duration, seed=seed, mains=frequency, amplitude=amplitude)
    cic, channel = model.front_end_direct(words)
    quiet_words, _ = source(duration, seed=seed, mains=frequency, amplitude=amplitude,
                            mains_amplitude=tuple(0.0 for _ in workload.MAINS_AMPLITUDE))
    _, quiet = model.front_end_direct(quiet_words)
    receiver = model.Receiver(mains60=mains60, comb_cfg=comb_cfg, fine_loop=fine_loop)
    if hold_z:
        receiver.combs[2] = HeldFineLoop(mains60, comb_cfg, fine_loop=fine_loop)
    if exact:
        receiver.combs = [ExactStep(mains60, comb_cfg, frequency, fine_loop) for _ in range(3)]

    # The comb is linear in its input at a given phase, so two followers per axis, one on the
    # hum alone and one on the carrier and noise alone, split what is left into the hum that
    # the template misses and the carrier that it learned.
    hum = channel - quiet
    followers = [(Follower(mains60, comb_cfg, fine_loop=fine_loop), Follower(mains60, comb_cfg, fine_loop=fine_loop))
                 for _ in range(3)]
    parts = np.zeros((len(channel), 3, 2))

    # A write at t seconds after the release acts from the first set that ends after t
    writes = {int(seconds * RATE): value for seconds, value in schedule}
    trace = []
    for index, (row, cic_row) in enumerate(zip(channel, cic)):
        if index in writes:
            receiver.configure(writes[index])
        if split:
            for axis, (on_hum, on_quiet) in enumerate(followers):
                parts[index, axis] = (on_hum.follow(receiver.combs[axis], int(hum[index, axis])),
                                      on_quiet.follow(receiver.combs[axis], int(quiet[index, axis])))
        trace.append(receiver.push(row, cic_row))
    steps = np.array([entry["mains_step"] for entry in trace]) / 16384.0
    comb = np.array([entry["comb"] for entry in trace])
    return {"channel": channel, "comb": comb, "quiet": np.asarray(quiet), "steps": steps, "trace": trace,
            "bits": bits, "parts": parts if split else None}


def summary(result, frequency, window_ms):
    steps = result["steps"]
    error = steps - true_step(frequency)
    sets = len(steps)
    late = sets - int(window_ms * RATE / 1000)
    outside = np.nonzero(np.any(np.abs(error) > 0.002, axis=1))[0]
    acquired = 0 if len(outside) == 0 else int(outside[-1]) + 1
    ratios = [hum_ratio(result["channel"][:, axis], result["comb"][:, axis], result["quiet"][:, axis],
                        frequency, late, sets)
              for axis in range(3)]
    decoded = model.compare_bits(result["trace"], result["bits"], settled=True)

    # Decisions from 140 ms on, as the testbench's carrier runs count them
    start = int(0.14 * RATE)
    late_trace = [dict(entry, word=None) if index < start else entry for index, entry in enumerate(result["trace"])]
    late_decoded = model.compare_bits(late_trace, result["bits"])
    return {
        "acquired_ms": 1000.0 * acquired / RATE if acquired < sets else None,
        "late_error": np.max(np.abs(error[late:]), axis=0),
        "late_mean": np.mean(error[late:], axis=0),
        "ratios": ratios,
        "errors": decoded["errors"],
        "checked": decoded["checked"],
        "late_errors": late_decoded["errors"],
        "late_checked": late_decoded["checked"],
        "late_lost": late_decoded["lock_lost"],
    }


def hum_over_time(result, frequency, window_ms):
    """Hum left per axis over consecutive windows of whole mains periods, and its two parts."""
    sets = len(result["steps"])
    length = int(round(round(window_ms * frequency / 1000.0) * RATE / frequency))
    rows = []
    for start in range(0, sets - length + 1, length):
        stop = start + length
        ratios = [hum_ratio(result["channel"][:, axis], result["comb"][:, axis], result["quiet"][:, axis],
                            frequency, start, stop)
                  for axis in range(3)]
        split = []
        if result["parts"] is not None:
            for axis in range(3):
                hum = result["channel"][:, axis] - result["quiet"][:, axis]
                level = np.sqrt(np.sum(harmonic_amplitude(hum, frequency, start, stop) ** 2))
                missed = result["parts"][:, axis, 0]
                learned = result["parts"][:, axis, 1] - result["quiet"][:, axis]
                split.append((np.sqrt(np.sum(harmonic_amplitude(missed, frequency, start, stop) ** 2)) / level,
                              np.sqrt(np.sum(harmonic_amplitude(learned, frequency, start, stop) ** 2)) / level))
        rows.append((1000.0 * start / RATE, 1000.0 * stop / RATE, ratios, split))
    return rows


def meets_from(rows, limit):
    """Start of the first window from which every later window is within the limit on every axis."""
    start = None
    for begin, _, ratios, _ in rows:
        if max(ratios) > limit:
            start = None
        elif start is None:
            start = begin
    return start


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--duration", type=float, default=0.6, help="signal length in seconds")
    parser.add_argument("--window", type=float, default=200.0, help="final window in ms for the figures")
    parser.add_argument("--cfg", type=lambda text: int(text, 0), action="append",
                        help="COMB_CFG values to run (default 0x0030, 0x00B3 and 0x0084)")
    parser.add_argument("--no-carrier", action="store_true", help="hum and noise only")
    parser.add_argument("--hold-z", action="store_true", help="stop the fine loop of Z")
    parser.add_argument("--carrier-scale", type=float, default=1.0, help="carrier amplitude relative to the workload's")
    parser.add_argument("--jitter", action="store_true", help="zero-crossing jitter and the span mean only")
    parser.add_argument("--schedule", type=parse_schedule, default=(),
                        help="COMB_CFG writes during the run, as VALUE@SECONDS,... (first value from 0 s "
                             "replaces --cfg)")
    parser.add_argument("--hum-windows", type=float, default=0.0,
                        help="also print the hum left over consecutive windows of about this many ms")
    parser.add_argument("--split", action="store_true",
                        help="with --hum-windows, split the hum left into missed hum and learned carrier")
    parser.add_argument("--exact-step", action="store_true",
                        help="template phase at the true step on every axis, fine and coarse loops unused")
    parser.add_argument("--eco1", action="store_true", help="the integrating fine loop of ECO 1")
    arguments = parser.parse_args()
    settings = arguments.cfg or [0x0030, 0x00B3, 0x0084]
    if arguments.schedule:
        settings = [arguments.schedule[0][1]]
    output = MODEL_DIR.parent / "build" / "model"
    output.mkdir(parents=True, exist_ok=True)
    if arguments.jitter:
        lines = crossing_jitter(arguments.duration)
        (output / "tracker_jitter.txt").write_text("\n".join(lines) + "\n")
        return

    lines = [f"{arguments.duration:.2f} s of the workload signal, "
             f"{'no carrier' if arguments.no_carrier else 'BPSK carrier %.0f, %.0f, %.0f LSB' % tuple(arguments.carrier_scale * value for value in workload.SIGNAL_AMPLITUDE)}, "
             f"{'Z fine loop held, ' if arguments.hold_z else ''}{'ECO 1 fine loop, ' if arguments.eco1 else ''}"
             f"{'COMB_CFG ' + ', '.join('0x%04X at %g s' % (value, seconds) for seconds, value in arguments.schedule) + ', ' if arguments.schedule else ''}"
             f"figures over the last {arguments.window:.0f} ms",
             f"{'case':22} {'COMB_CFG':>8} {'within 0.002':>12} {'largest step error X, Y, Z':>28} "
             f"{'mean step error X, Y, Z':>28} {'hum out/in X, Y, Z':>20} {'bits':>6} {'errors':>6}"]
    for name, frequency, mains60 in CASES:
        for comb_cfg in settings:
            result = run_case(frequency, mains60, arguments.duration, comb_cfg, not arguments.no_carrier,
                              hold_z=arguments.hold_z, scale=arguments.carrier_scale,
                              schedule=arguments.schedule, exact=arguments.exact_step,
                              fine_loop="eco1" if arguments.eco1 else "release",
                              split=arguments.split and arguments.hum_windows > 0.0)
            figures = summary(result, frequency, arguments.window)
            setting = "0x%04x" % comb_cfg
            acquired = "never" if figures["acquired_ms"] is None else f"{figures['acquired_ms']:.1f} ms"
            largest = ", ".join(f"{value:.5f}" for value in figures["late_error"])
            mean = ", ".join(f"{value:+.5f}" for value in figures["late_mean"])
            ratios = ", ".join(f"{value:.3f}" for value in figures["ratios"])
            errors = "-" if figures["errors"] is None else str(figures["errors"])
            lines.append(f"{name:22} {setting:>8} {acquired:>12} {largest:>28} {mean:>28} {ratios:>20} "
                         f"{figures['checked']:>6} {errors:>6}")
            print(lines[-1], flush=True)
            if arguments.hum_windows > 0.0:
                rows = hum_over_time(result, frequency, arguments.hum_windows)
                windows = [f"  {begin:7.1f} to {end:7.1f} ms  hum out/in {ratios[0]:.3f}, {ratios[1]:.3f}, "
                           f"{ratios[2]:.3f}"
                           + ("  missed " + ", ".join(f"{part[0]:.3f}" for part in split)
                              + "  learned " + ", ".join(f"{part[1]:.3f}" for part in split) if split else "")
                           for begin, end, ratios, split in rows]
                start = meets_from(rows, 0.1)
                lines.extend(windows)
                lines.append(f"  within a tenth on every axis from {'never' if start is None else '%.1f ms' % start}")
                late_errors = "-" if figures["late_errors"] is None else str(figures["late_errors"])
                lines.append(f"  from 140 ms: {figures['late_checked']} bits checked, {late_errors} errors, "
                             f"lock lost at {figures['late_lost']}")
                print("\n".join(lines[-len(windows) - 2:]), flush=True)
            tag = (f"{frequency:.1f}_{comb_cfg:04x}{'_schedule' if arguments.schedule else ''}"
                   f"{'_exact' if arguments.exact_step else ''}{'_eco1' if arguments.eco1 else ''}"
                   f"{'_hum' if arguments.no_carrier else ''}"
                   f"{'_held' if arguments.hold_z else ''}{'' if arguments.carrier_scale == 1.0 else '_scaled'}")
            np.savetxt(output / f"tracker_steps_{tag}.txt", np.round(result["steps"] * 16384).astype(int), fmt="%d")

    text = "\n".join(lines) + "\n"
    name = ("tracker" + ("_schedule" if arguments.schedule else "") + ("_exact" if arguments.exact_step else "")
            + ("_eco1" if arguments.eco1 else "") + ("_hum" if arguments.no_carrier else "")
            + ("_held" if arguments.hold_z else "")
            + ("" if arguments.carrier_scale == 1.0 else "_scaled"))
    (output / (name + ".txt")).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
