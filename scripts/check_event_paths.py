#!/usr/bin/env python3
"""Setup slack of the paths from event_block against a bound."""

import argparse
import re
import sys
from collections import defaultdict


def bank(endpoint):
    """The register bank of an endpoint: its name without bit and gate indices."""
    name = endpoint.split("/")[0]
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"\.bit_q\$\w+$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="slack and endpoint, one path a line")
    parser.add_argument("--min-ps", type=float, required=True, help="smallest setup slack allowed")
    args = parser.parse_args()

    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        print(f"FAIL event_block paths: {error}")
        return 1
    banks = defaultdict(list)
    for number, line in enumerate(lines, 1):
        match = re.fullmatch(r"(-?\d+\.\d) (\S+)", line.strip())
        if not match:
            print(f"FAIL event_block paths: line {number} is not a slack and an endpoint: {line!r}")
            return 1
        banks[bank(match.group(2))].append(float(match.group(1)))
    if not banks:
        print(f"FAIL event_block paths: {args.report} names no path")
        return 1

    for name, slacks in sorted(banks.items(), key=lambda item: min(item[1])):
        print(f"{min(slacks):8.1f} ps  {len(slacks):4d} endpoints  {name}")
    worst = min(min(slacks) for slacks in banks.values())
    count = sum(len(slacks) for slacks in banks.values())
    if worst < args.min_ps:
        print(f"FAIL event_block paths: worst setup slack {worst:.1f} ps of {count} paths is under {args.min_ps:g} ps")
        return 1
    print(f"PASS event_block paths: {count} paths, worst setup slack {worst:.1f} ps (at least {args.min_ps:g} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
