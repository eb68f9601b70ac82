#!/usr/bin/env python3
"""Deliberate test bug: gives rst_n a setup arc in a Liberty timing model.

Copies the setup arc of in_valid into the rst_n pin, so the timing model check
must report an arc that the constraints only bound.
"""

import re
import sys


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("reset_arc: unbalanced braces")


def main():
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    source = text.find('pin("in_valid")')
    target = text.find('pin("rst_n")')
    if source < 0 or target < 0:
        sys.exit("reset_arc: the model has no in_valid or no rst_n pin")
    source_end = group_end(text, source)
    arc = None
    for match in re.finditer(r"\n\s*timing\s*\(\s*\)", text[source:source_end]):
        start = source + match.start()
        end = group_end(text, start)
        if re.search(r"timing_type\s*:\s*\"?setup_rising", text[start:end]):
            arc = text[start:end]
            break
    if arc is None:
        sys.exit("reset_arc: in_valid has no setup arc")
    target_end = group_end(text, target) - 1
    text = text[:target_end] + "  " + arc.strip() + "\n    " + text[target_end:]
    with open(path, "w") as handle:
        handle.write(text)
    print(f"reset_arc: setup arc of in_valid copied to rst_n in {path}")


if __name__ == "__main__":
    main()
