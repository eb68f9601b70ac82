#!/usr/bin/env python3
"""Summary table of the setup endpoints that the layout tool's path list wrote."""

import argparse
import collections
import re
import sys

PATH_FIELDS = ["endpoint", "startpoint", "slack_ps", "depth", "buffers", "hold_buffers", "kind", "group"]
KIND_FIELDS = ["kind", "endpoints", "under_zero", "under_threshold", "worst_slack_ps", "worst_endpoint",
               "threshold_ps"]
KINDS = {"reg_to_reg", "input_port", "output_port", "port_to_port", "gate_enable", "to_macro", "from_macro",
         "recovery"}
KIND_NAMES = {
    "reg_to_reg": "register to register",
    "input_port": "input port",
    "output_port": "output port",
    "port_to_port": "port to port",
    "gate_enable": "clock gate enable",
    "to_macro": "into a macro",
    "from_macro": "out of a macro",
    "recovery": "reset recovery",
}


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path, fields):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines:
        fail(f"{path} is empty")
    if lines[0].split("\t") != fields:
        fail(f"{path}: the first line is not the header {' '.join(fields)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != len(fields):
            fail(f"{path}:{number}: {len(words)} fields, not {len(fields)}")
        rows.append(dict(zip(fields, words)))
    return rows


def number(row, field, kind, where):
    try:
        return kind(row[field])
    except ValueError:
        fail(f"{where}: {field} is {row[field]!r}, not a number")


# Names
# A pin's owner is its instance, or the port itself. Indices collapse to [*],
# the cell type that synthesis appends after $ goes, and a register that sits
# alone in a generate block is named by the block.
def owner(pin):
    if "/" in pin:
        return pin.rsplit("/", 1)[0]
    return pin


def collapse(name):
    name = name.split("$", 1)[0]
    name = re.sub(r"\[\d+\]", "[*]", name)
    parts = name.split(".")
    if len(parts) > 1 and "[" not in parts[-1] and parts[-2].startswith("g_"):
        parts.pop()
    return ".".join(parts)


def unit(pin):
    if "/" not in pin:
        return "port " + re.sub(r"\[\d+\]$", "[*]", pin)
    parts = collapse(owner(pin)).split(".")
    if parts[0].startswith("g_") and len(parts) > 1:
        return ".".join(parts[:2])
    return parts[0]


def within(group, unit_name):
    if group.startswith(unit_name + "."):
        return group[len(unit_name) + 1:]
    return group


def span(values):
    low, high = min(values), max(values)
    return str(low) if low == high else f"{low} to {high}"


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="endpoint list (TSV) of the path list")
    parser.add_argument("--kinds", required=True, help="figures by kind (TSV) of the same run")
    parser.add_argument("--title", default="Setup endpoints at SS", help="section title")
    parser.add_argument("--output", help="reStructuredText file, standard output if left out")
    parser.add_argument("--worst", type=int, default=0, help="also list this many worst endpoints")
    arguments = parser.parse_args()

    paths = read_table(arguments.paths, PATH_FIELDS)
    kinds = read_table(arguments.kinds, KIND_FIELDS)
    if not kinds:
        fail(f"{arguments.kinds} lists no kind, so no endpoint was timed")

    # Figures by kind
    thresholds = set()
    expected = 0
    timed = 0
    for line, row in enumerate(kinds, 2):
        where = f"{arguments.kinds}:{line}"
        if row["kind"] not in KINDS:
            fail(f"{where}: unknown kind {row['kind']!r}")
        row["endpoints"] = number(row, "endpoints", int, where)
        row["under_zero"] = number(row, "under_zero", int, where)
        row["under_threshold"] = number(row, "under_threshold", int, where)
        row["worst_slack_ps"] = number(row, "worst_slack_ps", float, where)
        thresholds.add(number(row, "threshold_ps", float, where))
        expected += row["under_threshold"]
        timed += row["endpoints"]
    if len(thresholds) != 1:
        fail(f"{arguments.kinds} gives more than one threshold")
    threshold = thresholds.pop()

    # Endpoints under the threshold
    classes = collections.OrderedDict()
    under_zero = 0
    for line, row in enumerate(paths, 2):
        where = f"{arguments.paths}:{line}"
        if row["kind"] not in KINDS:
            fail(f"{where}: unknown kind {row['kind']!r}")
        slack = number(row, "slack_ps", float, where)
        depth = number(row, "depth", int, where)
        buffers = number(row, "buffers", int, where)
        hold_buffers = number(row, "hold_buffers", int, where)
        if slack >= threshold:
            fail(f"{where}: slack {slack} ps is not under the threshold of {threshold} ps")
        under_zero += slack < 0
        end_unit = unit(row["endpoint"])
        start = collapse(owner(row["startpoint"]))
        if "/" not in row["startpoint"]:
            start = "port " + start
        key = (end_unit, start, row["kind"])
        entry = classes.setdefault(key, {"count": 0, "worst": slack, "depths": [], "buffers": [],
                                         "hold": [], "ends": collections.Counter()})
        entry["count"] += 1
        entry["worst"] = min(entry["worst"], slack)
        entry["depths"].append(depth)
        entry["buffers"].append(buffers)
        entry["hold"].append(hold_buffers)
        entry["ends"][within(collapse(owner(row["endpoint"])), end_unit)] += 1
    if len(paths) != expected:
        fail(f"{arguments.paths} lists {len(paths)} endpoints, the figures by kind count {expected}")
    worst_all = min(row["worst_slack_ps"] for row in kinds)

    # Tables
    lines = [arguments.title, "=" * len(arguments.title), ""]
    lines.append(f"{timed} setup endpoints are timed at SS. {expected} have less than {threshold:g} ps of slack "
                 f"and {under_zero} fail, and the worst slack is {worst_all:.1f} ps.")
    lines.append("")
    rows = []
    for row in sorted(kinds, key=lambda item: item["worst_slack_ps"]):
        rows.append([KIND_NAMES[row["kind"]], str(row["endpoints"]), str(row["under_zero"]),
                     str(row["under_threshold"]), f"{row['worst_slack_ps']:.1f}", f"``{row['worst_endpoint']}``"])
    lines += list_table("Endpoints by kind", ["Kind", "Timed", "Under 0", f"Under {threshold:g} ps",
                                              "Worst slack (ps)", "Worst endpoint"], rows, [14, 8, 8, 8, 10, 52])
    lines.append("")
    if classes:
        rows = []
        for (end_unit, start, kind), entry in sorted(classes.items(), key=lambda item: item[1]["worst"]):
            ends = ", ".join(f"``{name}`` ({count})" if count > 1 else f"``{name}``"
                             for name, count in entry["ends"].most_common())
            rows.append([f"``{end_unit}``", ends, f"``{start}``", KIND_NAMES[kind], str(entry["count"]),
                         f"{entry['worst']:.1f}", span(entry["depths"]), span(entry["buffers"]),
                         span(entry["hold"])])
        lines += list_table(f"Endpoints under {threshold:g} ps by unit, start and kind",
                            ["Unit", "Endpoints", "Start", "Kind", "Count", "Worst slack (ps)", "Depth",
                             "Buffers", "Hold buffers"], rows, [10, 30, 26, 10, 6, 8, 6, 6, 6])
    else:
        lines.append(f"No endpoint has less than {threshold:g} ps of slack.")
    if arguments.worst > 0:
        if len(paths) < arguments.worst:
            fail(f"{arguments.paths} lists {len(paths)} endpoints, fewer than the {arguments.worst} asked for")
        rows = []
        for row in sorted(paths, key=lambda item: float(item["slack_ps"]))[:arguments.worst]:
            start = collapse(owner(row["startpoint"])) if "/" in row["startpoint"] else row["startpoint"]
            end = collapse(owner(row["endpoint"])) if "/" in row["endpoint"] else row["endpoint"]
            rows.append([f"{float(row['slack_ps']):.1f}", KIND_NAMES[row["kind"]], f"``{start}``", f"``{end}``",
                         row["depth"]])
        lines.append("")
        lines += list_table(f"The {arguments.worst} worst endpoints", ["Slack (ps)", "Kind", "Start", "Endpoint",
                                                                       "Depth"], rows, [8, 12, 35, 35, 6])
    text = "\n".join(lines) + "\n"

    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
