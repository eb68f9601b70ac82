#!/usr/bin/env python3
"""Deliberate test bug: ties the scan input of one flop in a netlist low.

Every bit shifted through that flop then reads zero at the chain's end, so the
chain shift simulation must fail.
"""

import re
import sys


def main():
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"\.SI\(([^()]+)\)", text)
    if found is None:
        sys.exit("cut_chain: no scan input found")
    text = text[:found.start()] + ".SI(1'b0)" + text[found.end():]
    with open(path, "w") as handle:
        handle.write(text)
    print(f"cut_chain: scan input on net {found.group(1).strip()} tied low in {path}")


if __name__ == "__main__":
    main()
