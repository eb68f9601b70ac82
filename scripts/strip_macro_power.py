#!/usr/bin/env python3
"""Copies a macro's Liberty file without its power groups.

The kit's SRAM views carry placeholder clock energies (about 2.2 mW a clock pin at
830 MHz), while the specification gives the macros' power as fixed figures that the
sign-off power run adds to each instance. The run-time copy keeps every timing arc and
drops internal_power groups and the cell leakage, so the two are not counted twice.
"""
import re
import sys


def strip(text):
    out = []
    position = 0
    for match in re.finditer(r"^\s*internal_power\s*\(\s*\)\s*\{", text, re.M):
        if match.start() < position:
            continue
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        out.append(text[position:match.start()])
        position = index + 1
    out.append(text[position:])
    result = "".join(out)
    return re.sub(r"^\s*cell_leakage_power\s*:.*$\n", "", result, flags=re.M)


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    result = strip(text)
    if "internal_power" in result or result.count("{") != result.count("}"):
        sys.exit(f"strip_macro_power: {source} was not stripped cleanly")
    with open(target, "w") as handle:
        handle.write(result)


if __name__ == "__main__":
    main()
