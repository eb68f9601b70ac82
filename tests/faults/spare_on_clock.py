#!/usr/bin/env python3
"""Deliberate test bug: moves the clock pin of one spare flop onto a leaf clock net.

The DEF and the routed netlist are edited alike, so the spare check must fail on the
clock net rather than on a difference between the two files.
"""

import re
import sys


def main():
    def_path, netlist_path = sys.argv[1], sys.argv[2]
    with open(def_path) as handle:
        text = handle.read()
    nets_start = text.index("\nNETS ")

    spare = re.search(r"\(\s+(spare_[gd]\d+_dff)\s+CLK\s+\)", text[nets_start:])
    if spare is None:
        sys.exit("spare_on_clock: no spare flop clock pin in the DEF")
    flop = spare.group(1)
    leaf = re.search(r"^\s*- (clknet\w+)\s+\(", text[nets_start:], re.M)
    if leaf is None:
        sys.exit("spare_on_clock: no clock tree net in the DEF")
    clock = leaf.group(1)

    start = nets_start + spare.start()
    text = text[:start] + text[nets_start + spare.end():]
    net = re.compile(rf"^\s*- {re.escape(clock)}\s", re.M)
    found = net.search(text, nets_start)
    text = text[:found.end()] + f"( {flop} CLK ) " + text[found.end():]
    with open(def_path, "w") as handle:
        handle.write(text)

    with open(netlist_path) as handle:
        netlist = handle.read()
    instance = re.search(rf"\b{flop}\s*\(.*?\);", netlist, re.S)
    if instance is None:
        sys.exit(f"spare_on_clock: no instance {flop} in {netlist_path}")
    edited = re.sub(r"\.CLK\([^()]*\)", f".CLK({clock})", instance.group(0))
    netlist = netlist[:instance.start()] + edited + netlist[instance.end():]
    with open(netlist_path, "w") as handle:
        handle.write(netlist)
    print(f"spare_on_clock: {flop}/CLK moved onto clock net {clock} in {def_path} and {netlist_path}")


if __name__ == "__main__":
    main()
