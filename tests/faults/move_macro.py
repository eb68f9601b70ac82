#!/usr/bin/env python3
"""Deliberate test bug: moves one data SRAM of a placed DEF 10 um to the east.

The macro then leaves its place in the row and its channel, so the floorplan
check must fail.
"""

import re
import sys


def main():
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    place = re.compile(r"(\n    - \S+ fakeram_256x128 .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))")
    found = place.search(text)
    if found is None:
        sys.exit("move_macro: no data SRAM found")
    moved = int(found.group(2)) + 10 * units
    text = text[:found.start()] + f"{found.group(1)}{moved} {found.group(3)}{found.group(4)}" + text[found.end():]
    with open(path, "w") as handle:
        handle.write(text)
    print(f"move_macro: {found.group(0).split()[1]} moved 10 um east in {path}")


if __name__ == "__main__":
    main()
