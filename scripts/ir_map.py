#!/usr/bin/env python3
"""Draws a static IR-drop map from the sign-off voltage report of one supply net.

Each pixel block is a 2 um square of the die, coloured by the largest drop of the pins
inside it, from dark blue (no drop) through green and yellow to red (the specification's
limit of 2.4% at the workload's power, or more). Squares with no pin stay black.
"""
import argparse
import csv
import struct
import sys
import zlib

BIN_UM = 2.0
SCALE = 4


def colour(fraction):
    fraction = max(0.0, min(1.0, fraction))
    stops = [(0.0, (20, 20, 120)), (0.33, (30, 160, 60)), (0.66, (230, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off IR check")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage of the power corner")
    parser.add_argument("--limit-pct", type=float, default=2.4)
    arguments = parser.parse_args()

    points = []
    with open(arguments.voltages) as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                voltage = float(row["Voltage"])
            except (KeyError, ValueError):
                sys.exit(f"ir_map: unreadable row in {arguments.voltages}: {row}")
            drop = voltage if row["Terminal"] in ("VSS", "VSSX") else arguments.supply - voltage
            points.append((x, y, drop))
    if not points:
        sys.exit(f"ir_map: no pins in {arguments.voltages}")

    columns = int(max(p[0] for p in points) / BIN_UM) + 1
    rows = int(max(p[1] for p in points) / BIN_UM) + 1
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop in points:
        column = int(x / BIN_UM)
        row = rows - 1 - int(y / BIN_UM)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    limit = arguments.supply * arguments.limit_pct / 100.0
    pixels = []
    for row in worst:
        line = []
        for drop in row:
            rgb = (0, 0, 0) if drop is None else colour(drop / limit)
            line.extend(rgb * SCALE)
        pixels.extend([line] * SCALE)
    write_png(arguments.output, columns * SCALE, rows * SCALE, pixels)
    largest = max(p[2] for p in points)
    print(f"{arguments.output}: worst drop {1000 * largest:.1f} mV, "
          f"{100 * largest / arguments.supply:.2f}% of {arguments.supply} V")


if __name__ == "__main__":
    main()
