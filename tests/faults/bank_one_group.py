#!/usr/bin/env python3
"""Deliberate test bug: moves one register bank of a synthesized netlist to shift group 0.

The bank is given as a regular expression of its instance names.

Every clock pin under the bank's instance name (its flops, or its leaf clock
gates) that hangs on the root gate of group 1, 2 or 3 is moved to the net of
group 0's root gate. Used to see the synthesized group balance check fail.
"""

import re
import sys

BANK = r"u_scheduler\.g_slice\[\d+\]\.u_row_flags\."


def main():
    path = sys.argv[1]
    bank = sys.argv[2] if len(sys.argv) > 2 else BANK
    with open(path) as handle:
        text = handle.read()
    root = re.compile(r"ICGx1_ASAP7_75t_R \\u_clock_root\.g_group\[(\d)\]\.u_gate\.u_cell\s*\((.*?)\);", re.S)
    group_nets = {}
    for found in root.finditer(text):
        net = re.search(r"\.GCLK\(\s*(\\\S+\s|[^()]*?)\s*\)", found.group(2))
        group_nets[int(found.group(1))] = net.group(1).strip()
    if sorted(group_nets) != [0, 1, 2, 3]:
        sys.exit(f"bank_one_group: root gate nets not found in {path}")
    others = {group_nets[g] for g in (1, 2, 3)}
    moved = 0

    def move(statement):
        nonlocal moved
        clock = re.search(r"\.CLK\(\s*(\\\S+\s|[^()]*?)\s*\)", statement.group(0))
        if clock is None or clock.group(1).strip() not in others:
            return statement.group(0)
        moved += 1
        start, end = clock.span(1)
        return statement.group(0)[:start] + group_nets[0] + statement.group(0)[end:]

    instance = re.compile(r"^  \S+ \\" + bank + r"\S* \s*\(.*?\);", re.S | re.M)
    text = instance.sub(move, text)
    if moved == 0:
        sys.exit(f"bank_one_group: no clock pin of {bank} on groups 1 to 3 in {path}")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"bank_one_group: moved {moved} clock pins of {bank} to group 0 in {path}")


if __name__ == "__main__":
    main()
