#!/usr/bin/env python3
"""Cells, leakage and power by threshold voltage from a sign-off power report."""

import argparse
import csv
import re
import sys
from collections import defaultdict

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def flavour(cell):
    found = re.search(r"_75t_(R|L|SL)$", cell)
    if found:
        return FLAVOURS[found.group(1)]
    if cell.startswith(("fakeram", "fakeregfile")):
        return "macro"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    args = parser.parse_args()

    cells = defaultdict(int)
    leakage = defaultdict(float)
    total = defaultdict(float)
    try:
        with open(args.instances, newline="") as handle:
            rows = csv.DictReader(handle, delimiter="\t")
            missing = {"cell", "leakage_w", "total_w"} - set(rows.fieldnames or [])
            if missing:
                print(f"FAIL power by VT: {args.instances} has no column {', '.join(sorted(missing))}")
                return 1
            for number, row in enumerate(rows, 2):
                kind = flavour(row["cell"])
                if kind is None:
                    print(f"FAIL power by VT: line {number}: cell {row['cell']} has no threshold voltage")
                    return 1
                if row["cell"].startswith(("FILLER", "DECAP", "TAPCELL")):
                    continue
                cells[kind] += 1
                leakage[kind] += float(row["leakage_w"])
                total[kind] += float(row["total_w"])
    except (OSError, ValueError) as error:
        print(f"FAIL power by VT: {error}")
        return 1
    if not cells:
        print(f"FAIL power by VT: {args.instances} names no cell")
        return 1

    logic = sum(cells[kind] for kind in FLAVOURS.values())
    print(f"{'kind':6} {'cells':>7} {'share':>7} {'leakage uW':>11} {'power mW':>9}")
    for kind in list(FLAVOURS.values()) + ["macro"]:
        share = f"{100.0 * cells[kind] / logic:6.2f}%" if kind != "macro" else ""
        print(f"{kind:6} {cells[kind]:7d} {share:>7} {leakage[kind] * 1e6:11.2f} {total[kind] * 1e3:9.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
