#!/usr/bin/env python3
"""Filter coefficients for the engine ROM, written to rtl/ and model/."""

import json
import pathlib

import numpy as np

OUTPUT_RATE = 25600.0
CIC_INPUT_RATE = 1024000.0
CIC_ORDER = 5
CIC_RATIO = 40
CHANNEL_TAPS = 64
LOWPASS_TAPS = 16
FRACTION_BITS = 15

# Band edges in Hz (passband, then the stopband edges either side)
CHANNEL_BANDS = {
    "CHANNEL_BPSK": {"pass": (1200.0, 5200.0), "stop": (400.0, 6400.0)},
    "CHANNEL_FSK": {"pass": (800.0, 5600.0), "stop": (200.0, 6800.0)},
}
LOWPASS_PASS = 2000.0
LOWPASS_STOP = 4400.0

ROOT = pathlib.Path(__file__).resolve().parent.parent
SVH_PATH = ROOT / "rtl" / "filter_coefficients.svh"
JSON_PATH = ROOT / "model" / "filter_coefficients.json"


def cic_droop(frequency):
    """CIC magnitude at the output rate, normalised to 1 at DC."""
    x = np.pi * np.asarray(frequency, dtype=float) / CIC_INPUT_RATE
    ratio = np.ones_like(x)
    nonzero = x != 0
    ratio[nonzero] = np.sin(CIC_RATIO * x[nonzero]) / (CIC_RATIO * np.sin(x[nonzero]))
    return np.abs(ratio) ** CIC_ORDER


def least_squares_even(taps, frequency, desired, weight):
    """Symmetric FIR with an even number of taps, weighted least squares on a grid."""
    half = taps // 2
    omega = 2 * np.pi * np.asarray(frequency) / OUTPUT_RATE
    offsets = (taps - 1) / 2.0 - np.arange(half)
    basis = 2 * np.cos(np.outer(omega, offsets))
    root_weight = np.sqrt(weight)
    solution, *_ = np.linalg.lstsq(basis * root_weight[:, None], desired * root_weight, rcond=None)
    return np.concatenate([solution, solution[::-1]])


def design_channel(passband, stopband):
    grid = np.linspace(0.0, OUTPUT_RATE / 2, 4097)
    in_pass = (grid >= passband[0]) & (grid <= passband[1])
    in_stop = (grid <= stopband[0]) | (grid >= stopband[1])
    used = in_pass | in_stop
    desired = np.where(in_pass, 1.0 / cic_droop(grid), 0.0)
    weight = np.where(in_pass, 1.0, 4.0)
    return least_squares_even(CHANNEL_TAPS, grid[used], desired[used], weight[used])


def design_lowpass():
    grid = np.linspace(0.0, OUTPUT_RATE / 2, 4097)
    in_pass = grid <= LOWPASS_PASS
    in_stop = grid >= LOWPASS_STOP
    used = in_pass | in_stop
    desired = np.where(in_pass, 1.0, 0.0)
    weight = np.where(in_pass, 1.0, 8.0)
    return least_squares_even(LOWPASS_TAPS, grid[used], desired[used], weight[used])


def quantise(taps, dc_target=None):
    scale = 1 << FRACTION_BITS
    integer = np.clip(np.round(np.asarray(taps) * scale), -32767, 32767).astype(np.int64)

    # Trim the centre pair so that the DC gain is exactly the target
    if dc_target is not None:
        error = dc_target - int(integer.sum())
        centre = len(integer) // 2
        integer[centre - 1] += error // 2
        integer[centre] += error - error // 2
    return [int(value) for value in integer]


def response(integer_taps, frequency):
    taps = np.asarray(integer_taps, dtype=float) / (1 << FRACTION_BITS)
    omega = 2 * np.pi * np.asarray(frequency, dtype=float) / OUTPUT_RATE
    phases = np.exp(-1j * np.outer(omega, np.arange(len(taps))))
    return np.abs(phases @ taps)


def decibels(value):
    return 20 * np.log10(np.maximum(value, 1e-12))


def report_channel(name, taps):
    bands = CHANNEL_BANDS[name]
    grid = np.linspace(0.0, OUTPUT_RATE / 2, 2049)
    filter_gain = response(taps, grid)
    total_gain = filter_gain * cic_droop(grid)
    in_pass = (grid >= bands["pass"][0]) & (grid <= bands["pass"][1])
    low_stop = grid <= bands["stop"][0]
    high_stop = grid >= bands["stop"][1]
    print(f"{name}: {len(taps)} taps, sum |h| = {sum(abs(t) for t in taps)}, peak tap {max(abs(t) for t in taps)}")
    print(f"  passband {bands['pass'][0]:.0f}-{bands['pass'][1]:.0f} Hz, filter with CIC droop: "
          f"{total_gain[in_pass].min():.4f} to {total_gain[in_pass].max():.4f} "
          f"({decibels(total_gain[in_pass]).min():+.2f} to {decibels(total_gain[in_pass]).max():+.2f} dB)")
    print(f"  filter alone in passband: {filter_gain[in_pass].min():.4f} to {filter_gain[in_pass].max():.4f}")
    print(f"  stopband below {bands['stop'][0]:.0f} Hz: {decibels(total_gain[low_stop]).max():.1f} dB, "
          f"above {bands['stop'][1]:.0f} Hz: {decibels(total_gain[high_stop]).max():.1f} dB")
    for frequency in (50.0, 150.0, 1000.0, 2200.0, 3200.0, 4200.0, 6400.0, 8400.0):
        value = response(taps, [frequency])[0] * cic_droop([frequency])[0]
        print(f"  {frequency:7.0f} Hz  {value:8.5f}  {decibels(value):7.2f} dB")


def report_lowpass(taps):
    grid = np.linspace(0.0, OUTPUT_RATE / 2, 2049)
    gain = response(taps, grid)
    in_pass = grid <= LOWPASS_PASS
    in_stop = grid >= LOWPASS_STOP
    print(f"IMAGE_LOWPASS: {len(taps)} taps, sum h = {sum(taps)}, sum |h| = {sum(abs(t) for t in taps)}")
    print(f"  passband 0-{LOWPASS_PASS:.0f} Hz: {gain[in_pass].min():.4f} to {gain[in_pass].max():.4f}")
    print(f"  stopband above {LOWPASS_STOP:.0f} Hz: {decibels(gain[in_stop]).max():.1f} dB")
    for frequency in (0.0, 1000.0, 2000.0, 3200.0, 4400.0, 5400.0, 6400.0, 7400.0):
        value = response(taps, [frequency])[0]
        print(f"  {frequency:7.0f} Hz  {value:8.5f}  {decibels(value):7.2f} dB")


def svh_array(name, taps):
    words = [f"16'sh{value & 0xFFFF:04X}" for value in taps]
    lines = []
    for start in range(0, len(words), 8):
        lines.append("    " + ", ".join(words[start:start + 8]))
    body = ",\n".join(lines)
    return f"localparam logic signed [15:0] {name} [{len(taps)}] = '{{\n{body}\n}};\n"


def write_outputs(tables):
    header = ("// Generated by model/coefficients.py, do not edit. "
              "Q1.15, index 0 multiplies the newest sample.\n")
    text = header
    for name, taps in tables.items():
        text += "\n" + svh_array(name, taps)
    SVH_PATH.write_text(text)

    lines = ['{', '  "generator": "model/coefficients.py",',
             '  "format": "Q1.15, index 0 multiplies the newest sample",',
             f'  "output_rate": {json.dumps(OUTPUT_RATE)},', '  "tables": {']
    entries = [f'    {json.dumps(name)}: {json.dumps(taps)}' for name, taps in tables.items()]
    lines.append(",\n".join(entries))
    lines += ['  }', '}']
    JSON_PATH.write_text("\n".join(lines) + "\n")


def build_tables():
    tables = {}
    for name, bands in CHANNEL_BANDS.items():
        tables[name] = quantise(design_channel(bands["pass"], bands["stop"]))
    tables["IMAGE_LOWPASS"] = quantise(design_lowpass(), dc_target=1 << FRACTION_BITS)
    return tables


def main():
    tables = build_tables()
    for name in CHANNEL_BANDS:
        report_channel(name, tables[name])
    report_lowpass(tables["IMAGE_LOWPASS"])

    # Worst case accumulator: full-scale inputs against sum |h|
    worst = max(sum(abs(t) for t in taps) for taps in tables.values()) * 32768
    print(f"largest accumulator magnitude {worst} ({worst.bit_length() + 1} bits signed)")

    write_outputs(tables)
    print(f"wrote {SVH_PATH.relative_to(ROOT)} and {JSON_PATH.relative_to(ROOT)}")


if __name__ == "__main__":
    main()
