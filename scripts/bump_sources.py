#!/usr/bin/env python3
"""Supply feed points of the bump checkerboard at a given alignment.

Reads the M9 straps of VDD and VSS from a routed DEF and writes the
[power.sources] table for bumps whose origin (a VDD bump) sits at
(25 + dx, 25 + dy) um in block coordinates. Each bump feeds the M9 straps of
its own net under its 16 um pad, at the bump's height, as the power grid
script does at the hand-off alignment. With --config, a copy of a sign-off
configuration is written with its [power.sources] table replaced.
"""

import argparse
import math
import re
import sys

BUMP_PITCH = 50.0
PAD_HALF = 8.0


def read_straps(def_path):
    units = None
    die = None
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    stripe = re.compile(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                head = re.match(r"\s*- (\S+)", line)
                if head:
                    net = head.group(1)
                found = stripe.search(line)
                if found and net in straps:
                    x1, y1 = float(found.group(2)), float(found.group(3))
                    x2 = x1 if found.group(4) == "*" else float(found.group(4))
                    y2 = y1 if found.group(5) == "*" else float(found.group(5))
                    if x1 != x2:
                        raise SystemExit(f"bump_sources: M9 strap of {net} is not vertical: {line.strip()}")
                    straps[net].append((x1, min(y1, y2), max(y1, y2)))
    if units is None or die is None:
        raise SystemExit(f"bump_sources: no UNITS or DIEAREA in {def_path}")
    for net, found in straps.items():
        if not found:
            raise SystemExit(f"bump_sources: no M9 straps of {net} in {def_path}")
    width = (max(die[0::2]) - min(die[0::2])) / units
    height = (max(die[1::2]) - min(die[1::2])) / units
    scaled = {net: [(x / units, low / units, high / units) for x, low, high in found]
              for net, found in straps.items()}
    return width, height, scaled


def sources(width, height, straps, dx, dy):
    """Feed points of every bump whose pad centre lies over the die."""
    points = {"VDD": [], "VSS": []}
    bumps = []
    first_x = (BUMP_PITCH / 2 + dx) % BUMP_PITCH - BUMP_PITCH
    first_y = (BUMP_PITCH / 2 + dy) % BUMP_PITCH - BUMP_PITCH
    x = first_x
    while x < width + PAD_HALF:
        y = first_y
        while y < height + PAD_HALF:
            column = round((x - BUMP_PITCH / 2 - dx) / BUMP_PITCH)
            row = round((y - BUMP_PITCH / 2 - dy) / BUMP_PITCH)
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            fed = 0
            for centre, low, high in straps[net]:
                # A pad that overhangs the die edge meets the strap ends
                if abs(centre - x) <= PAD_HALF and low - PAD_HALF <= y <= high + PAD_HALF:
                    points[net].append((centre, min(max(y, low), high)))
                    fed += 1
            if fed:
                bumps.append((net, x, y, fed))
            y += BUMP_PITCH
        x += BUMP_PITCH
    for net, found in points.items():
        if not found:
            raise SystemExit(f"bump_sources: no {net} bump feeds an M9 strap at offset ({dx}, {dy})")
    return points, bumps


def table(points):
    lines = ["[power.sources]"]
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[net])
        lines.append(f"{net} = [{entries}]")
    return "\n".join(lines) + "\n"


def replace_sources(config_text, new_table):
    lines = config_text.splitlines(keepends=True)
    start = next((i for i, line in enumerate(lines) if line.strip() == "[power.sources]"), None)
    if start is None:
        raise SystemExit("bump_sources: the configuration has no [power.sources] table")
    end = start + 1
    while end < len(lines) and re.match(r"\s*(VDD|VSS)\s*=", lines[end]):
        end += 1
    return "".join(lines[:start]) + new_table + "".join(lines[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--dx", type=float, default=0.0, help="bump origin shift in x, um")
    parser.add_argument("--dy", type=float, default=0.0, help="bump origin shift in y, um")
    parser.add_argument("--config", help="sign-off configuration to copy")
    parser.add_argument("--name", help="name of the copied configuration")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height, straps = read_straps(args.def_path)
    points, bumps = sources(width, height, straps, args.dx, args.dy)
    for net, x, y, fed in bumps:
        print(f"bump {net} ({x:.2f}, {y:.2f}) feeds {fed} straps")
    text = table(points)
    if args.config:
        with open(args.config) as handle:
            text = replace_sources(handle.read(), text)
        if args.name:
            # The configuration's own name comes before its first table
            head, separator, rest = text.partition("\n[")
            head, count = re.subn(r'(?m)^name = ".*"$', f'name = "{args.name}"', head)
            if count != 1:
                raise SystemExit("bump_sources: the configuration has no name line before its tables")
            text = head + separator + rest
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"offset ({args.dx}, {args.dy}) um: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points")


if __name__ == "__main__":
    sys.exit(main())
