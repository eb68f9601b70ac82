#!/usr/bin/env python3
"""Deliberate test bug: folds one bit of the metal revision field in a netlist.

Both tie cells of the bit's pair are deleted, and every pin that read the
bit's net is tied to the constant the net carried, as synthesis does when
it passes the tie cell's value into the read logic. Used to see the
revision field check fail.
"""

import re
import sys

BIT = 3


def main():
    path = sys.argv[1]
    bit = int(sys.argv[2]) if len(sys.argv) > 2 else BIT
    with open(path) as handle:
        text = handle.read()

    pair = re.compile(r"^\s*(TIEHI|TIELO)\w* \\u_apb_regs\.u_revision\.g_bit\[" + str(bit) +
                      r"\]\.u_(?:high|low)\s*\((.*?)\);\n", re.S | re.M)
    cells = list(pair.finditer(text))
    if len(cells) != 2:
        sys.exit(f"rev_field_folded: found {len(cells)} cells of bit {bit}'s pair in {path}, not 2")

    # The bit's net is the tie output that some other statement reads
    read = []
    for cell in cells:
        found = re.search(r"\.[HL]\(\s*(\\\S+\s|[^()]*?)\s*\)", cell.group(2))
        if found is None:
            continue
        net = found.group(1)
        pattern = re.compile(r"\.\w+\(\s*" + re.escape(net.strip()) + r"\s*\)")
        if len(pattern.findall(text)) > 1:
            read.append(("1'b1" if cell.group(1) == "TIEHI" else "1'b0", pattern))
    if len(read) != 1:
        sys.exit(f"rev_field_folded: bit {bit}'s net not found in {path}")
    constant, pattern = read[0]

    for cell in reversed(cells):
        text = text[:cell.start()] + text[cell.end():]
    text, tied = pattern.subn(lambda found: found.group(0).split("(")[0] + f"({constant})", text)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"rev_field_folded: deleted bit {bit}'s pair and tied {tied} pins to {constant} in {path}")


if __name__ == "__main__":
    main()
