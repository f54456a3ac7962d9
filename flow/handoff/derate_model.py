#!/usr/bin/env python3
"""Chip model with the derates in its setup and hold arcs: derate_model.py PLAIN_LIB CHECK_SLACKS OUT_LIB"""

import csv
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")
CHECK = re.compile(r"(setup|hold|recovery|removal)_(rising|falling)$")


def read_shifts(path):
    slacks = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            key = (row["pin"], row["related_pin"], row["clock_edge"], row["data_edge"], row["side"])
            slacks.setdefault(key, {})[row["view"]] = float(row["slack_ns"])
    return {key: views["plain"] - views["derated"] for key, views in slacks.items()
            if "plain" in views and "derated" in views}


def derate(lines, shifts, name):
    pin = related = check = data = None
    out, moved, missing = [], [], []
    for line in lines:
        text = line.strip()
        if match := re.match(r"library \((\S+)\) \{$", text):
            line = line.replace(match.group(1), name)
        elif match := re.match(r'pin\("(.+)"\) \{$', text):
            pin = match.group(1)
        elif text.startswith("timing()"):
            related = check = data = None
        elif match := re.match(r'related_pin : "(.+)";$', text):
            related = match.group(1)
        elif match := re.match(r"timing_type : (\w+);$", text):
            check = CHECK.match(match.group(1))
        elif match := re.match(r"(rise|fall)_constraint\(", text):
            data = match.group(1)
        elif text.startswith("values(") and check and data:
            side = "max" if check.group(1) in ("setup", "recovery") else "min"
            edge = "rise" if check.group(2) == "rising" else "fall"
            key = (pin, related, edge, data, side)
            if key not in shifts:
                missing.append(key)
            else:
                line = NUMBER.sub(lambda number: f"{float(number.group()) + shifts[key]:.5f}", line)
                moved.append((shifts[key], key))
            data = None
        out.append(line)
    return out, moved, missing


def main():
    plain, slacks, target = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    lines, moved, missing = derate(plain.read_text().splitlines(), read_shifts(slacks), target.stem)
    if missing:
        for key in missing:
            print("derate_model: no flat slack for arc " + " ".join(key))
        raise SystemExit(f"derate_model: {len(missing)} arcs of {plain} left without derates")
    if not moved:
        raise SystemExit(f"derate_model: {plain} has no setup or hold arc")
    target.write_text("\n".join(lines) + "\n")
    largest, where = max(moved)
    print(f"derate_model: wrote {target}, {len(moved)} constraint tables moved, "
          f"at most {largest:+.3f} ns ({' '.join(where)})")


if __name__ == "__main__":
    main()
