#!/usr/bin/env python3
"""Compare the block's Liberty timing models with the block's own port timing."""

import argparse
import collections
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Operating points: clock slew (ps), data slew (ps), output load (fF)
POINTS = [(20, 15, 10), (60, 60, 25)]

# Reading a model's tables between their points costs about a picosecond
TOLERANCE_PS = 3.0

KINDS = {
    "setup": "setup",
    "hold": "hold",
    "clock_to_output_max": "clk-to-out max",
    "clock_to_output_min": "clk-to-out min",
    "minimum_period": "min period",
}

# Liberty timing types as arcs of the block: (port, kind, clock port, clock edge)
DATA_ARCS = {
    "setup_rising": ("setup", "rise"),
    "setup_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"),
    "hold_falling": ("hold", "fall"),
    "rising_edge": ("clock to output", "rise"),
    "falling_edge": ("clock to output", "fall"),
}
CLOCK_ARCS = {"minimum_period", "min_pulse_width", "max_clock_tree_path", "min_clock_tree_path"}


class CannotRun(Exception):
    pass


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def read_liberty(path):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = TOKEN.findall(text)
    position = 0
    stack = [Group("file", [])]
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token == "}":
            stack.pop()
            continue
        if token == ";":
            continue
        following = tokens[position] if position < len(tokens) else ";"
        if following == ":":
            position += 1
            value = []
            while tokens[position] not in (";", "}"):
                value.append(tokens[position].strip('"'))
                position += 1
            stack[-1].attributes[token] = " ".join(value)
        elif following == "(":
            values = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    values.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                group = Group(token, values)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                stack[-1].attributes.setdefault(token, values)
    libraries = stack[0].all("library")
    if len(libraries) != 1:
        raise CannotRun(f"{path}: {len(libraries)} library groups, expected one")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def units(library):
    time = re.fullmatch(r"([\d.]+)\s*(ps|ns)", library.get("time_unit", "1ns"))
    load = library.get("capacitive_load_unit")
    if not time or not load or load[1].lower() not in ("ff", "pf"):
        raise CannotRun(f"library {library.args[0]}: time or capacitance unit not understood")
    to_ps = float(time[1]) * (1.0 if time[2] == "ps" else 1000.0)
    to_ff = float(load[0]) * (1.0 if load[1].lower() == "ff" else 1000.0)
    return to_ps, to_ff


def interpolate(index, values, key):
    if len(index) == 1:
        return values[0]
    upper = next((number for number in range(1, len(index)) if key <= index[number]), len(index) - 1)
    lower = upper - 1
    share = (key - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


class Table:
    """A lookup table, read as the timer reads it: bilinear, and linear beyond its ends."""

    def __init__(self, group, templates, to_ps, to_ff):
        template = templates.get(group.args[0]) if group.args else None
        self.variables = []
        self.indices = []
        for number in (1, 2):
            variable = template.get(f"variable_{number}") if template else None
            if variable is None:
                continue
            index = group.get(f"index_{number}") or template.get(f"index_{number}")
            scale = to_ff if "capacitance" in variable else to_ps
            self.variables.append(variable)
            self.indices.append([value * scale for value in numbers(index[0])])
        self.values = [[value * to_ps for value in numbers(row)] for row in group.get("values")]

    def at(self, point):
        if not self.variables:
            return self.values[0][0]
        keys = [point[variable] for variable in self.variables]
        if len(keys) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return interpolate(self.indices[0], row, keys[0])
        across = [interpolate(self.indices[1], row, keys[1]) for row in self.values]
        return interpolate(self.indices[0], across, keys[0])


class Model:
    def __init__(self, path):
        library = read_liberty(path)
        to_ps, to_ff = units(library)
        templates = {group.args[0]: group for group in library.all("lu_table_template")}
        cells = library.all("cell")
        if len(cells) != 1:
            raise CannotRun(f"{path}: {len(cells)} cells, expected one")
        self.name = library.args[0]
        self.arcs = collections.defaultdict(list)
        pins = cells[0].all("pin") + [pin for bus in cells[0].all("bus") for pin in bus.all("pin")]
        self.pins = {pin.args[0] for pin in pins}
        for pin in pins:
            for timing in pin.all("timing"):
                key = (pin.args[0], timing.get("related_pin"), timing.get("timing_type"))
                self.arcs[key].append({table.kind: Table(table, templates, to_ps, to_ff) for table in timing.groups})

    def figure(self, port, kind, clock, clock_edge, data_edge, point, derates):
        """The model's figure as the chip's timer reads it, or None without an arc.

        Of several arcs the timer takes the latest for late timing and the earliest for early.
        The clock-to-output arcs carry no derate, and the chip derates the block's instance.
        """
        edge = "rising" if clock_edge == "rise" else "falling"
        if kind == "minimum_period":
            key, table, pick, scale = (port, clock, "minimum_period"), "rise_constraint", max, 1.0
        elif kind in ("setup", "hold"):
            key, table, pick, scale = (port, clock, f"{kind}_{edge}"), f"{data_edge}_constraint", max, 1.0
        elif kind == "clock_to_output_max":
            key, table, pick, scale = (port, clock, f"{edge}_edge"), f"cell_{data_edge}", max, derates[1]
        else:
            key, table, pick, scale = (port, clock, f"{edge}_edge"), f"cell_{data_edge}", min, derates[0]
        values = [tables[table].at(point) for tables in self.arcs.get(key, []) if table in tables]
        return pick(values) * scale if values else None


def chip_derates(sdc):
    """The global early and late cell derates of a mode's constraints."""
    found = {}
    for line in Path(sdc).read_text().splitlines():
        match = re.fullmatch(r"\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay\s*", line)
        if match:
            found[match[1]] = float(match[2])
    if set(found) != {"early", "late"}:
        raise CannotRun(f"{sdc}: no global early and late cell derate")
    return found["early"], found["late"]


# Block

def mode_sdc(args, mode):
    """The SDC of a mode: a --sdc entry, else MODE.sdc in the constraints folder."""
    for entry in args.sdc:
        name, _, path = entry.partition("=")
        if name == mode and path:
            return Path(path)
    return Path(args.constraints) / f"{mode}.sdc"


def block_figures(args, mode, corner):
    """{(port, kind, clock port, clock edge, data edge, point): (ps, path)} from a timing session of the routed block."""
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    log = work / f"{mode}_{corner}.log"
    table = work / f"{mode}_{corner}.tsv"
    table.unlink(missing_ok=True)
    environment = dict(os.environ, CHECK_MODE=mode, CHECK_CORNER=corner, CHECK_WORK=str(work),
                       CHECK_INPUT=args.odb, CHECK_SDC=str(mode_sdc(args, mode)), CHECK_SPEF=str(Path(args.spef) / f"megaclite_fec_{corner}.spef"),
                       PLATFORM_DIR=args.platform, THREADS=str(args.threads),
                       CHECK_POINTS=" ".join(str(value) for point in POINTS for value in point))
    command = [args.pnr_exe, "-no_splash", "-exit", str(HERE / "check_timing_model.tcl")]
    with open(log, "w") as output:
        result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not table.exists():
        raise CannotRun(f"the timing session of {mode} at {corner} failed, see {log}")
    figures = {}
    with open(table) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            key = (row["port"], row["kind"], row["clock"], row["clock_edge"], row["data_edge"], int(row["point"]))
            value = float(row["ps"])
            pick = min if row["kind"] == "clock_to_output_min" else max
            if key not in figures or pick(value, figures[key][0]) != figures[key][0]:
                figures[key] = (value, row["path"])
    if not any(key[1] == "setup" for key in figures) or not any(key[1] == "clock_to_output_max" for key in figures):
        raise CannotRun(f"the timing session of {mode} at {corner} found no clocked port path, see {log}")
    ports_table = work / f"{mode}_{corner}_ports.tsv"
    if not ports_table.exists():
        raise CannotRun(f"the timing session of {mode} at {corner} wrote no port table, see {log}")
    with open(ports_table) as source:
        ports = {row["port"]: row for row in csv.DictReader(source, delimiter="\t")}
    if not ports:
        raise CannotRun(f"{ports_table} lists no port")
    return figures, ports


def block_arcs(figures):
    """The arcs that the constraints time, in the terms of a model's arcs."""
    arcs = set()
    for port, kind, clock, clock_edge, _, _ in figures:
        if kind == "minimum_period":
            arcs.add((port, "clock", port, "rise"))
        else:
            arcs.add((port, re.sub(r"_(max|min)$", "", kind).replace("_", " "), clock, clock_edge))
    return arcs


def model_arcs(model):
    arcs, unknown = set(), set()
    for pin, related, timing_type in model.arcs:
        if timing_type in DATA_ARCS:
            kind, edge = DATA_ARCS[timing_type]
            arcs.add((pin, kind, related, edge))
        elif timing_type in CLOCK_ARCS:
            arcs.add((pin, "clock", related or pin, "rise"))
        else:
            unknown.add((pin, timing_type))
    return arcs, unknown


def treatment(row, arcs):
    """How a mode's constraints treat a port, in a few words."""
    if row["clock"] == "1":
        return "clock" if arcs else "clock, reaches no register"
    if row["case"] != "X":
        return f"case analysis {row['case']}"
    if row["value"] != "X":
        return f"constant {row['value']}"
    words = []
    kinds = {kind for _, kind, _, _ in arcs}
    clocks = "/".join(sorted({clock for _, _, clock, _ in arcs}))
    if kinds == {"setup", "hold"}:
        words.append(f"input delay ({clocks})")
    elif kinds == {"clock to output"}:
        words.append(f"output delay ({clocks})")
    elif kinds:
        words.append(f"{', '.join(sorted(kinds))} ({clocks})")
    if row["bound"] != "-":
        words.append(f"max delay {float(row['bound']):.1f} ps")
    if not words:
        words.append("unconnected" if row["connections"] == "0" else "untimed")
    return ", ".join(words)


def statement(arcs):
    """What a model states about a port, in a few words."""
    if not arcs:
        return "no arc"
    kinds = sorted({kind for _, kind, _, _ in arcs}, key=["setup", "hold", "clock to output", "clock"].index)
    clocks = "/".join(sorted({clock for _, _, clock, _ in arcs}))
    return f"{', '.join(kinds)} ({clocks})"


def bits(ports):
    """in_data[0] ... in_data[63] as in_data[63:0]."""
    base = re.sub(r"\[\d+\]$", "", ports[0])
    numbers = sorted(int(re.search(r"\[(\d+)\]$", port)[1]) for port in ports if port != base)
    if not numbers:
        return base
    runs = []
    for number in numbers:
        if runs and number == runs[-1][1] + 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    return base + "[" + ",".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(runs)) + "]"


def port_group(port, kind):
    base = re.sub(r"\[\d+\]$", "", port)
    if kind == "minimum_period":
        return f"clock {base}"
    if base.startswith("in_"):
        return "stream in"
    if base.startswith("out_"):
        return "stream out"
    if base.startswith("apb_"):
        return "APB out" if kind.startswith("clock_to_output") else "APB in"
    return base.replace("_", " ")


def compare(args, mode, corner, path, report):
    model = Model(path)
    derates = chip_derates(mode_sdc(args, mode))
    block, ports = block_figures(args, mode, corner)
    worst = {}
    for key, (value, where) in sorted(block.items()):
        port, kind, clock, clock_edge, data_edge, number = key
        clock_slew, data_slew, load = POINTS[number]
        point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew,
                 "input_net_transition": clock_slew, "total_output_net_capacitance": load}
        stated = model.figure(port, kind, clock, clock_edge, data_edge, point, derates)
        if stated is None:
            report["failures"].append(f"{mode} {corner}: {model.name} has no {kind} arc for {port} {data_edge} "
                                      f"from {clock} {clock_edge}, the block has {value:.1f} ps")
            continue
        report["compared"] += 1
        difference = stated - value
        group = (port_group(port, kind), kind)
        if group not in worst or abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, f"{port} {data_edge}", number, value)
        if abs(difference) > args.tolerance:
            report["failures"].append(f"{mode} {corner}: {port} {data_edge} {KINDS[kind]} at point {number}: "
                                      f"model {stated:.1f} ps, block {value:.1f} ps ({where})")
    for (group, kind), entry in sorted(worst.items()):
        report["rows"].append((mode, corner, group, KINDS[kind], *entry))

    # Every arc of the model must be one that the constraints time
    if model.name != f"megaclite_fec_{mode}_{corner}":
        report["failures"].append(f"{mode} {corner}: {path} holds the library {model.name}")
    timed = block_arcs(block)
    arcs, unknown = model_arcs(model)
    for pin, timing_type in sorted(unknown):
        report["failures"].append(f"{mode} {corner}: {model.name} has a {timing_type} arc at {pin}, "
                                  "which this check does not compare")
    if model.pins != set(ports):
        for pin in sorted(model.pins - set(ports)):
            report["failures"].append(f"{mode} {corner}: {model.name} has a pin {pin} that the block has not")
        for port in sorted(set(ports) - model.pins):
            report["failures"].append(f"{mode} {corner}: {model.name} has no pin for the port {port}")
    by_port = collections.defaultdict(set)
    for arc in timed:
        by_port[arc[0]].add(arc)
    spare = collections.defaultdict(list)
    for port, kind, clock, clock_edge in sorted(arcs - timed):
        words = treatment(ports[port], by_port[port]) if port in ports else "not a port"
        spare[re.sub(r"\[\d+\]$", "", port), kind, clock, clock_edge, words].append(port)
    for (_, kind, clock, clock_edge, words), spare_ports in sorted(spare.items()):
        report["failures"].append(f"{mode} {corner}: {model.name} has a {kind} arc of {bits(spare_ports)} from "
                                  f"{clock} {clock_edge}, where the constraints give {words}")

    # Each port's treatment and the model's arcs, once a mode
    if mode in report["ports"]:
        return
    model_by_port = collections.defaultdict(set)
    for arc in arcs:
        model_by_port[arc[0]].add(arc)
    rows = collections.defaultdict(list)
    for port, row in ports.items():
        words = treatment(row, by_port[port])
        slack = float(row["bound_slack"]) if row["bound_slack"] != "-" else None
        rows[re.sub(r"\[\d+\]$", "", port), words, statement(model_by_port[port])].append((port, slack))
    report["ports"][mode] = []
    for (_, words, model_words), members in rows.items():
        slacks = [slack for _, slack in members if slack is not None]
        if slacks:
            words += f" (slack {min(slacks):.0f} ps)"
        report["ports"][mode].append((bits([port for port, _ in members]), words, model_words))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", required=True, help="folder of megaclite_fec_MODE_CORNER.lib")
    parser.add_argument("--model", action="append", default=[], metavar="MODE:CORNER=FILE",
                        help="read FILE as the model of that mode and corner")
    parser.add_argument("--odb", required=True, help="final routed database")
    parser.add_argument("--spef", required=True, help="folder of megaclite_fec_CORNER.spef")
    parser.add_argument("--work", required=True, help="folder for the timing sessions")
    parser.add_argument("--constraints", default="constraints", help="folder of each mode's SDC")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="read FILE as that mode's SDC instead of the one in --constraints")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture", "bist"])
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="ps either way (%(default)s)")
    parser.add_argument("--pnr-exe", default=os.environ.get("PNR_EXE"), help="the layout tool")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"), help="ASAP7 platform folder")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if not args.pnr_exe or not args.platform:
        parser.error("give --pnr-exe and --platform, or PNR_EXE and PLATFORM_DIR")
    files = {}
    for entry in args.model:
        match = re.fullmatch(r"(\w+):(\w+)=(.+)", entry)
        if not match:
            parser.error(f"--model {entry}: give MODE:CORNER=FILE")
        files[match[1], match[2]] = Path(match[3])

    report = {"rows": [], "ports": {}, "failures": [], "compared": 0}
    try:
        for mode in args.modes:
            for corner in args.corners:
                path = files.get((mode, corner), Path(args.models) / f"megaclite_fec_{mode}_{corner}.lib")
                print(f"{mode} {corner}: {path}", flush=True)
                compare(args, mode, corner, path, report)
    except (CannotRun, OSError) as error:
        print(f"TIMING MODEL FAIL: cannot run: {error}")
        return 1

    print(f"\n{'mode':6} {'corner':6} {'ports':12} {'figure':15} {'model - block':>14}  {'worst at':22} {'point':>5} {'block':>8}")
    for mode, corner, group, kind, difference, where, number, value in report["rows"]:
        print(f"{mode:6} {corner:6} {group:12} {kind:15} {difference:+11.2f} ps  {where:22} {number:>5} {value:8.1f}")
    for mode, rows in report["ports"].items():
        print(f"\n{mode}: {'ports':22} {'constraints':44} model")
        for ports, words, model_words in rows:
            print(f"{'':{len(mode) + 2}}{ports:22} {words:44} {model_words}")
    print()
    for failure in report["failures"][:30]:
        print("FAIL:", failure)
    if len(report["failures"]) > 30:
        print(f"FAIL: and {len(report['failures']) - 30} more")

    models = len(args.modes) * len(args.corners)
    worst = max(abs(row[4]) for row in report["rows"]) if report["rows"] else 0.0
    if report["failures"]:
        print(f"TIMING MODEL FAIL: {len(report['failures'])} failures (figures beyond {args.tolerance:g} ps, missing "
              f"arcs, arcs that the constraints do not time), {report['compared']} figures compared in {models} models "
              f"(worst difference {worst:.2f} ps)")
        return 1
    print(f"TIMING MODEL PASS: {report['compared']} figures in {models} models within {args.tolerance:g} ps "
          f"of the block's own timing (worst difference {worst:.2f} ps), and no arc that the constraints do not time")
    return 0


if __name__ == "__main__":
    sys.exit(main())
