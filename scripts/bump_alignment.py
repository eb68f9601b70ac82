#!/usr/bin/env python3
"""Rank bump alignments by the static drop of a sheet model of the grid.

The block's power per instance (a sign-off power report, instances.tsv) is
binned on a 1 um grid over the die and drawn from a uniform resistive sheet
that is held at the supply under each bump pad of one rail. The sheet stands
for the M8/M9 mesh, which carries the current between the bumps, so the model
gives only the part of the drop that depends on where the bumps fall. It is
used to choose the alignments that the sign-off command then analyses, and
its scale is fitted to one sign-off figure.

VDD bumps sit at (25 + dx, 25 + dy) um plus multiples of (100, 0), (0, 100)
and (50, 50); VSS bumps at the same sites shifted by (50, 0). Offsets are
taken over one period, dx in [0, 100) and dy in [0, 50).
"""

import argparse
import re
import sys

import numpy

PAD_HALF = 8.0
STEP = 1.0


def read_locations(def_path):
    units = None
    die = None
    locations = {}
    in_components = False
    place = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                found = place.match(line)
                if found:
                    locations[found.group(1).replace("\\", "")] = (int(found.group(3)), int(found.group(4)))
    if units is None or die is None or not locations:
        raise SystemExit(f"bump_alignment: cannot read die or components of {def_path}")
    width = (max(die[0::2]) - min(die[0::2])) / units
    height = (max(die[1::2]) - min(die[1::2])) / units
    return width, height, {name: (x / units, y / units) for name, (x, y) in locations.items()}


def read_power(tsv_path, locations, width, height, macro_watts):
    columns = int(numpy.ceil(width / STEP))
    rows = int(numpy.ceil(height / STEP))
    power = numpy.zeros((rows, columns))
    missing = 0
    with open(tsv_path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if "instance" not in header or "total_w" not in header:
            raise SystemExit(f"bump_alignment: {tsv_path} has no instance and total_w columns")
        name_column = header.index("instance")
        total_column = header.index("total_w")
        cell_column = header.index("cell")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            watts = float(fields[total_column]) + macro_watts.get(fields[cell_column], 0.0)
            if watts == 0.0:
                continue
            name = fields[name_column].replace("\\", "")
            if name not in locations:
                missing += 1
                continue
            x, y = locations[name]
            power[min(int(y / STEP), rows - 1), min(int(x / STEP), columns - 1)] += watts
    if missing:
        raise SystemExit(f"bump_alignment: {missing} powered instances are not in the DEF")
    return power


def pad_mask(shape, dx, dy, rail):
    rows, columns = shape
    ys = (numpy.arange(rows) + 0.5) * STEP
    xs = (numpy.arange(columns) + 0.5) * STEP
    mask = numpy.zeros(shape, dtype=bool)
    shift = 0.0 if rail == "VDD" else 50.0
    for base_x, base_y in ((25.0, 25.0), (75.0, 75.0)):
        origin_x = (base_x + dx + shift) % 100.0 - 100.0
        origin_y = (base_y + dy) % 100.0 - 100.0
        for centre_x in numpy.arange(origin_x, xs[-1] + 100.0 + PAD_HALF, 100.0):
            for centre_y in numpy.arange(origin_y, ys[-1] + 100.0 + PAD_HALF, 100.0):
                near_x = numpy.abs(xs - centre_x) <= PAD_HALF
                near_y = numpy.abs(ys - centre_y) <= PAD_HALF
                mask |= numpy.outer(near_y, near_x)
    return mask


def laplacian(values, free):
    """Sheet conductance times voltage, with reflecting die edges."""
    result = numpy.zeros_like(values)
    result[:, 1:] += values[:, 1:] - values[:, :-1]
    result[:, :-1] += values[:, :-1] - values[:, 1:]
    result[1:, :] += values[1:, :] - values[:-1, :]
    result[:-1, :] += values[:-1, :] - values[1:, :]
    return result * free


def solve(current, fixed):
    """Conjugate gradients on the free nodes, with the pad nodes at zero."""
    free = ~fixed
    right = current * free
    voltage = numpy.zeros_like(current)
    residual = right - laplacian(voltage, free)
    direction = residual.copy()
    norm = numpy.sum(residual * residual)
    target = 1e-20 * max(norm, 1e-300)
    for _ in range(20000):
        product = laplacian(direction, free)
        step = norm / numpy.sum(direction * product)
        voltage += step * direction
        residual -= step * product
        new_norm = numpy.sum(residual * residual)
        if new_norm < target:
            return voltage
        direction = residual + (new_norm / norm) * direction
        norm = new_norm
    raise SystemExit("bump_alignment: the sheet solution did not converge")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--power", required=True, help="instances.tsv of a sign-off power run")
    parser.add_argument("--grid", type=float, default=5.0, help="offset step, um")
    parser.add_argument("--extra", nargs="*", default=[], help="more offsets as dx,dy")
    parser.add_argument("--macro-mw", nargs="*", default=[],
                        help="power.macro_mw of the configuration as CELL=MW, which the report leaves out")
    args = parser.parse_args()

    width, height, locations = read_locations(args.def_path)
    macro_watts = {cell: float(mw) * 1e-3 for cell, mw in (item.split("=") for item in args.macro_mw)}
    power = read_power(args.power, locations, width, height, macro_watts)
    print(f"die {width:.2f} x {height:.2f} um, {power.sum() * 1e3:.2f} mW binned")

    offsets = [(dx, dy) for dx in numpy.arange(0.0, 100.0, args.grid) for dy in numpy.arange(0.0, 50.0, args.grid)]
    offsets += [tuple(float(value) for value in item.split(",")) for item in args.extra]
    results = []
    for dx, dy in offsets:
        row = [dx, dy]
        for rail in ("VDD", "VSS"):
            voltage = solve(power, pad_mask(power.shape, dx, dy, rail))
            peak = numpy.unravel_index(numpy.argmax(voltage), voltage.shape)
            row += [voltage.max(), (peak[1] + 0.5) * STEP, (peak[0] + 0.5) * STEP]
        results.append(row)

    reference = next(row for row in results if row[0] == 0.0 and row[1] == 0.0)
    print("dx_um dy_um vdd_rel vdd_x vdd_y vss_rel vss_x vss_y   (drop relative to offset 0,0 of the same rail)")
    for row in sorted(results, key=lambda item: -max(item[2] / reference[2], item[5] / reference[5])):
        print(f"{row[0]:6.2f} {row[1]:6.2f} {row[2] / reference[2]:7.3f} {row[3]:6.1f} {row[4]:6.1f} "
              f"{row[5] / reference[5]:7.3f} {row[6]:6.1f} {row[7]:6.1f}")


if __name__ == "__main__":
    sys.exit(main())
