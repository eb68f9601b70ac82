#!/usr/bin/env python3
"""Deliberate test bug: drops the last wiring statement of a net outside the ECO's list.

Used to see the ECO route check fail on a net rerouted outside the patch.
"""

import sys


def main():
    path, nets_path = sys.argv[1:3]
    with open(nets_path) as handle:
        listed = {line.split()[0].replace("\\", "") for line in handle if line.split()}
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    for number in range(start + 1, len(lines)):
        words = lines[number].split()
        if words[:1] != ["-"] or words[1].replace("\\", "") in listed:
            continue
        end = number
        while not lines[end].rstrip().endswith(";"):
            end += 1
        if end - number >= 3 and lines[end].lstrip().startswith("NEW "):
            del lines[end]
            lines[end - 1] = lines[end - 1].rstrip() + " ;"
            with open(path, "w") as handle:
                handle.write("\n".join(lines))
            print(f"eco2_unlisted_net: one statement of {words[1]} dropped in {path}")
            return
    sys.exit("eco2_unlisted_net: no routed net outside the list")


if __name__ == "__main__":
    main()
