#!/usr/bin/env python3
"""Deliberate test bug: puts every flop of a placed DEF on shift group 0.

Moves the sink pins of the nets driven by the root gates of groups 1 to 3 onto
the net of group 0, so that every bump area holds one group only. Used to see
the per-bump group check fail.
"""

import re
import sys


def main():
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = re.split(r"(?=\n    - )", text[start:end])
    driver = re.compile(r"\( u_clock_root\.g_group\\\[(\d)\\\]\.u_gate\.u_cell GCLK \)")
    pin = re.compile(r"\( \S+ \S+ \)")
    target = None
    moved = []
    kept = []
    for net in nets:
        found = driver.search(net)
        if found is None:
            kept.append(net)
            continue
        if found.group(1) == "0":
            target = len(kept)
            kept.append(net)
            continue
        sinks = [item for item in pin.findall(net) if item != found.group(0)]
        moved += sinks
        head = net[:net.index("(")]
        tail = net[net.index(" + ") if " + " in net else net.rindex(";"):]
        kept.append(f"{head}{found.group(0)}{tail}")
    if target is None or not moved:
        sys.exit("one_shift_group: no root gate nets found")
    net = kept[target]
    cut = net.index(" + ") if " + " in net else net.rindex(";")
    kept[target] = net[:cut] + "\n      " + " ".join(moved) + net[cut:]
    with open(path, "w") as handle:
        handle.write(text[:start] + "".join(kept) + text[end:])
    print(f"one_shift_group: moved {len(moved)} clock sinks to group 0 in {path}")


if __name__ == "__main__":
    main()
