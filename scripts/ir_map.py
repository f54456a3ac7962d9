#!/usr/bin/env python3
"""IR map as a PNG: ir_map.py VOLTAGES.csv MAP.png RAIL_VOLTS TITLE"""

import csv
import struct
import sys
import zlib

SIZE = 600
SCALE_WIDTH = 40


def colour(fraction):
    """Blue for no drop through green and yellow to red for the worst drop."""
    stops = [(0.0, (0, 0, 160)), (0.33, (0, 170, 0)), (0.66, (230, 220, 0)), (1.0, (220, 0, 0))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, rows):
    height, width = len(rows), len(rows[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    voltages, picture, rail, title = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    points = []
    with open(voltages) as table:
        for row in csv.DictReader(table):
            points.append((float(row["X location"]), float(row["Y location"]), abs(float(row["Voltage"]) - rail)))
    if not points:
        raise SystemExit(f"{voltages} holds no pins")
    x_low, x_high = min(p[0] for p in points), max(p[0] for p in points)
    y_low, y_high = min(p[1] for p in points), max(p[1] for p in points)
    span = max(x_high - x_low, y_high - y_low) or 1.0
    worst = max(p[2] for p in points) or 1e-9

    # Worst drop in each pixel, north at the top, grey where no pin lies
    grid = [[None] * SIZE for _ in range(SIZE)]
    for x, y, drop in points:
        column = min(SIZE - 1, int((x - x_low) / span * (SIZE - 1)))
        row = SIZE - 1 - min(SIZE - 1, int((y - y_low) / span * (SIZE - 1)))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    rows = []
    for row in range(SIZE):
        pixels = [(70, 70, 70) if value is None else colour(value / worst) for value in grid[row]]
        pixels += [(255, 255, 255)] * 10 + [colour(1.0 - row / (SIZE - 1))] * SCALE_WIDTH
        rows.append(pixels)
    write_png(picture, rows)
    print(f"{title}: worst drop {1000 * worst:.2f} mV, scale from 0 (bottom) to that (top)")


if __name__ == "__main__":
    main()
