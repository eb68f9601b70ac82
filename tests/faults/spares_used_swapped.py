#!/usr/bin/env python3
"""Deliberate test bug: swaps the first spare of a list of used spares for a free one of its kind.

The spare check must then fail twice: the listed spare is still on its tie nets, and the
joined spare that left the list drives a load.
"""

import re
import sys


def main():
    used_path, def_path = sys.argv[1], sys.argv[2]
    out_path = sys.argv[3] if len(sys.argv) > 3 else used_path
    with open(used_path) as handle:
        used = handle.read().split()
    if not used:
        sys.exit(f"spares_used_swapped: {used_path} lists no spare cell")
    found = re.fullmatch(r"spare_([gd]\d+)_(\w+)", used[0])
    if found is None:
        sys.exit(f"spares_used_swapped: cannot read the spare name {used[0]}")
    kind = found.group(2)

    with open(def_path) as handle:
        text = handle.read()
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    others = [name for name in re.findall(rf"^\s*- (spare_[gd]\d+_{kind})\s", components, re.M)
              if name not in used]
    if not others:
        sys.exit(f"spares_used_swapped: no other spare of kind {kind} in {def_path}")

    used[0] = others[0]
    with open(out_path, "w") as handle:
        handle.write("\n".join(used) + "\n")
    print(f"spares_used_swapped: {found.group(0)} replaced by {others[0]} in {out_path}")


if __name__ == "__main__":
    main()
