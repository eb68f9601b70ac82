#!/usr/bin/env python3
"""Deliberate test bug: obstructs M7 inside the middle feedthrough band of an abstract.

Adds a 2 um square on M7 at x = 110 um to the abstract's obstructions, so the
abstract check must report the band as blocked.
"""

import sys


def main():
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    marker = "  OBS\n"
    if marker not in text:
        sys.exit("block_band: the abstract has no OBS section")
    text = text.replace(marker, marker + "    LAYER M7 ;\n      RECT 110.000 60.000 112.000 62.000 ;\n", 1)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"block_band: M7 obstruction added inside the band at 103.68 to 129.60 um in {path}")


if __name__ == "__main__":
    main()
