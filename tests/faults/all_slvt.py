#!/usr/bin/env python3
"""Deliberate test bug: swaps every regular-threshold cell of a DEF to SLVT.

Used to see the implementation check fail on the SLVT share.
"""

import re
import sys


def main():
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    section, count = re.subn(r"(\n    - \S+ \w+_ASAP7_75t_)R\b", r"\1SL", text[start:end])
    if count == 0:
        sys.exit("all_slvt: no regular-threshold cell found")
    with open(path, "w") as handle:
        handle.write(text[:start] + section + text[end:])
    print(f"all_slvt: {count} cells swapped to SLVT in {path}")


if __name__ == "__main__":
    main()
