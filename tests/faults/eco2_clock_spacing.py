#!/usr/bin/env python3
"""Deliberate test bug: draws a wire of a listed net on the track next to a clock wire.

Used to see the ECO route check fail on new wiring inside a clock net's spacing rule.
"""

import re
import sys


def main():
    path, nets_path = sys.argv[1:3]
    with open(nets_path) as handle:
        listed = [line.split()[0] for line in handle if line.split()]
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    wire = None
    net = None
    for number in range(start + 1, len(lines)):
        if lines[number].lstrip().startswith("- "):
            net = lines[number] if "NONDEFAULTRULE" in lines[number] else None
        match = re.search(r"(?:ROUTED|NEW) M3 \( (\d+) (\d+) \) \( \* (\d+) \)", lines[number])
        if net and match:
            wire = [int(v) for v in match.groups()]
            break
    if wire is None:
        sys.exit("eco2_clock_spacing: no clock wire with a spacing rule on M3")
    x, y0, y1 = wire
    target = next(i for i in range(start + 1, len(lines))
                  if lines[i].split()[:2] == ["-", listed[0]])
    end = target
    while not lines[end].rstrip().endswith(";"):
        end += 1
    lines[end] = lines[end].rstrip()[:-1].rstrip()
    lines.insert(end + 1, f"      NEW M3 ( {x + 36} {y0} ) ( * {y1} ) ;")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"eco2_clock_spacing: {listed[0]} gets an M3 wire beside {net.split()[1]} at x {x + 36}")


if __name__ == "__main__":
    main()
