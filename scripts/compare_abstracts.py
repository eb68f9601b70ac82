#!/usr/bin/env python3
"""Pins of two hand-off abstracts and their pin order files, which must be equal."""

import argparse
import re
import sys
from pathlib import Path


def pin_blocks(path):
    text = path.read_text()
    blocks = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M)
    return {name: body for name, body in blocks}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="hand-off folder of the reference grade")
    parser.add_argument("candidate", help="hand-off folder of the grade to compare")
    args = parser.parse_args()

    failed = 0
    try:
        reference = pin_blocks(Path(args.reference) / "megaclite_fec.lef")
        candidate = pin_blocks(Path(args.candidate) / "megaclite_fec.lef")
        reference_order = (Path(args.reference) / "megaclite_fec.pins").read_text()
        candidate_order = (Path(args.candidate) / "megaclite_fec.pins").read_text()
    except OSError as error:
        print(f"FAIL abstract pins: {error}")
        return 1
    if not reference or not candidate:
        print("FAIL abstract pins: an abstract has no PIN block")
        return 1

    missing = sorted(set(reference) - set(candidate))
    extra = sorted(set(candidate) - set(reference))
    changed = sorted(name for name in set(reference) & set(candidate) if reference[name] != candidate[name])
    if missing or extra or changed:
        failed += 1
        print(f"FAIL abstract pins: {len(missing)} missing, {len(extra)} extra, {len(changed)} changed "
              f"(such as {(missing + extra + changed)[0]})")
    else:
        print(f"PASS abstract pins: {len(candidate)} pins equal in layer, shape and direction")
    if reference_order != candidate_order:
        failed += 1
        print("FAIL pin order: the pin order files differ")
    else:
        print(f"PASS pin order: {len(candidate_order.splitlines())} lines equal")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
