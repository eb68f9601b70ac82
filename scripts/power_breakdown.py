#!/usr/bin/env python3
"""Sign-off power by group, unit and register bank, and the saving of clock gates on candidate banks."""

import argparse
import csv
import json
import os
import re
import sys
from collections import Counter, defaultdict
from itertools import product

# Specified macro power, which sign-off adds to the power table's total
MACRO_POWER_W = {"fakeram_256x128": 2.4e-3, "fakeregfile_64x64": 0.9e-3}

GATE_CELL = "ICGx1_ASAP7_75t_R"
FLOP_CELL = "SDFHx1_ASAP7_75t_R"
GATE_MIN_FLOPS = 8
TARGET_MW = 15.4

# A flop holds when its output changes in fewer cycles than this
HOLD_RATE = 1e-3

POWER_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw")

# Candidate banks for clock gates. Each bank of a candidate is matched by name and split
# into gates by one of these rules:
#   word    gate per word of the given width
#   entry   gate per entry, whose fields lie in several banks of one parent
#   flags   gate per group of flags (--flags-per-gate)
#   lane    gate per lane of the given width, opened by the lane's valid flop
#   valid   gate per pipeline stage, up to one per shift group and at least 8 flops each,
#           opened by the stage's valid flop
ENGINE_STAGES = ("fetch", "syndrome", "log", "ratio", "root", "position", "result")
STAGE_VALID = {"position": "position_valid_stage"}
CANDIDATES = [
    ("scheduler flags and marks", "flags", [
        (r"u_scheduler\.u_(row|col)_(flags|decoded|demoted)", None),
        (r"u_scheduler\.u_protect", None),
    ]),
    ("fill flags", "flags", [
        (r"u_front_end\.u_fill_(row|col)_flags", None),
    ]),
    ("update network queue entries", "entry", [
        (r"u_update_network\.g_macro\[\d\]\.u_entry_word", 5),
        (r"u_update_network\.g_macro\[\d\]\.u_entry_half", 1),
        (r"u_update_network\.g_macro\[\d\]\.u_entry_source", 8),
    ]),
    ("output queue banks", "word", [
        (r"u_output\.g_queue\[\d\]\.u_bank", 15),
    ]),
    ("flip registers", "lane", [
        (r"u_update_network\.u_flip_(row|col)", 8),
        (r"u_output\.u_entry", 15),
    ]),
    ("configuration, status and counters", "word", [
        (r"u_apb_regs\.g_counter\[\d\]\.u_count_(low|high|high_next)", 16),
        (r"u_apb_regs\.u_(last|event)_status", 32),
        (r"u_apb_regs\.u_event_flips", 12),
        (r"u_apb_regs\.u_fetch_data", 32),
        (r"u_sequencer\.u_slot_status", 32),
        (r"u_sequencer\.u_slot_words", 10),
        (r"u_sequencer\.u_output_status", 32),
        (r"u_output\.u_block_word_status", 32),
        (r"u_scheduler\.u_decode_status", 31),
    ]),
    ("scheduler stall-step registers", "word", [
        (r"u_scheduler\.u_stall_(row|col)_list", 32),
        (r"u_scheduler\.u_stall_(row|col)_delta", 17),
        (r"u_scheduler\.u_stall_(work|groups_done)", 16),
    ]),
    ("engine pipeline registers", "valid", [
        (r"g_engine\[\d\]\.u_engine\.u_(%s)_\w+" % "|".join(ENGINE_STAGES), None),
    ]),
]

# Lane registers and the valid flop of each lane
LANE_VALID = {
    r"u_update_network\.u_flip_(row|col)": "u_update_network.u_flip_valid",
    r"u_output\.u_entry": "u_output.u_entry_valid",
}

# Queue writes counted by pointers: every write steps one pointer, whose lowest bit toggles
WRITE_POINTERS = {
    "update network queue entries": (r"u_update_network\.g_macro\[\d\]\.u_write_pointer", 3),
}


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


# Sign-off report and power table
def read_figures(path):
    with open(need(path)) as source:
        figures = json.load(source).get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    return {name: float(figures[name]) for name in FIGURES}


def read_power(path):
    power = {}
    with open(need(path)) as source:
        reader = csv.reader(source, delimiter="\t")
        header = next(reader, None)
        if header is None or tuple(header) != POWER_COLUMNS:
            fail(f"{path}: columns are {header}, expected {' '.join(POWER_COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(POWER_COLUMNS):
                fail(f"{path}:{number}: {len(row)} fields, expected {len(POWER_COLUMNS)}")
            try:
                internal, switching, leakage, total = (float(value) for value in row[2:])
            except ValueError:
                fail(f"{path}:{number}: a power is not a number: {row}")
            if row[0] in power:
                fail(f"{path}:{number}: instance {row[0]} again")
            power[row[0]] = {"cell": row[1], "internal": internal, "switching": switching,
                             "leakage": leakage, "total": total}
    if not power:
        fail(f"{path}: no instance")
    return power


def read_groups(path):
    """Sign-off's own classes: cells that drive a clock, and registers."""
    groups = {}
    with open(need(path)) as source:
        for number, line in enumerate(source, start=1):
            if not line.startswith("GROUP"):
                continue
            match = re.match(r"GROUP (clock|sequential) (\S+)$", line.strip())
            if match is None:
                fail(f"{path}:{number}: line not read: {line.strip()[:80]}")
            groups.setdefault(match.group(2), match.group(1))
    if not groups:
        fail(f"{path}: no GROUP line")
    return groups


def read_activity(path):
    """Transitions per second and duty of each pin, as the power run annotated them."""
    setting = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    tail_depth = None
    with open(need(path)) as source:
        for number, line in enumerate(source, start=1):
            text = line.strip()
            if tail_depth is None and text.startswith("foreach "):
                tail_depth = 0
            if tail_depth is not None:
                tail_depth += text.count("{") - text.count("}")
                continue
            match = setting.match(text)
            if match is None:
                fail(f"{path}:{number}: line not read: {text[:80]}")
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: activity is not a number: {text[:80]}")
    if tail_depth not in (None, 0):
        fail(f"{path}: braces of the closing command do not match")
    if not activity:
        fail(f"{path}: no activity")
    return activity


# Pin directions from the kit's LEF
def read_directions(platform):
    lef_dir = os.path.join(platform, "lef")
    names = ["asap7sc7p5t_28_%s_1x_220121a.lef" % threshold for threshold in ("R", "L", "SL")]
    names += ["fakeram_256x128.lef", "fakeregfile_64x64.lef"]
    directions = {}
    for name in names:
        current = None
        pin = None
        with open(need(os.path.join(lef_dir, name))) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = directions.setdefault(words[1], {})
                    pin = None
                elif words[0] == "PIN" and current is not None:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and pin is not None:
                    current[pin] = words[1]
    return directions


# Flat gate netlist
def read_netlist(path):
    """Cells with the net on each pin, from a flat netlist of cell instances."""
    with open(need(path)) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instance = re.compile(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}()]*\}|[^{}()]*?)\s*\)\s*(,|$)")
    cells = {}
    body = False
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            body = False
        if not statement:
            continue
        if statement.startswith("module "):
            body = True
            continue
        words = statement.split()
        if not body or words[0] in ("assign", "module"):
            fail(f"{path}: statement not read: {statement[:80]}")
        if words[0] in ("input", "output", "inout", "wire"):
            continue
        match = instance.match(statement)
        if match is None:
            fail(f"{path}: statement not read: {statement[:80]}")
        master, name, pins_text = match.groups()
        pins = {}
        position = 0
        pins_text = pins_text.strip()
        while position < len(pins_text):
            found = connection.match(pins_text, position)
            if found is None:
                fail(f"{path}: connection of {name} not read: {pins_text[position:position + 60]}")
            pin, net = found.group(1), found.group(2)
            if net.startswith("{"):
                # Concatenation on a bus pin, most significant bit first
                bits = [bit.replace("\\", "").strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = net.replace("\\", "").strip()
            position = found.end()
            while position < len(pins_text) and pins_text[position].isspace():
                position += 1
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        fail(f"{path}: no cell instance")
    return cells


# Liberty: one cell's pins and internal power
LIBERTY_TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([\w.+\-!*]+)|([(){}:;,]))')


def liberty_cell(path, cell_name):
    """The group of one cell, as nested (name, arguments, attributes, groups)."""
    with open(need(path)) as source:
        text = source.read().replace("\\\n", " ")
    opener = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell_name), text)
    if opener is None:
        fail(f"{path}: no cell {cell_name}")
    depth = 0
    for position in range(opener.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                break
    else:
        fail(f"{path}: cell {cell_name} is not closed")
    tokens = []
    block = text[opener.end():position]
    index = 0
    while index < len(block):
        match = LIBERTY_TOKEN.match(block, index)
        if match is None:
            if block[index:].strip():
                fail(f"{path}: {cell_name}: text not read: {block[index:index + 60]!r}")
            break
        tokens.append(match.group(1) or match.group(2) or match.group(3))
        index = match.end()

    def group(start):
        attributes = {}
        groups = []
        index = start
        while index < len(tokens) and tokens[index] != "}":
            name = tokens[index]
            if tokens[index + 1] == ":":
                attributes[name] = tokens[index + 2].strip('"')
                index += 3
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
                continue
            if tokens[index + 1] != "(":
                fail(f"{path}: {cell_name}: unexpected {tokens[index + 1]!r} after {name}")
            close = tokens.index(")", index + 2)
            arguments = [token.strip('"') for token in tokens[index + 2:close] if token != ","]
            index = close + 1
            if index < len(tokens) and tokens[index] == "{":
                inner, index = group(index + 1)
                groups.append((name, arguments, inner[0], inner[1]))
                index += 1
            else:
                attributes[name] = arguments
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
        return (attributes, groups), index

    (attributes, groups), _ = group(0)
    return attributes, groups


def library_units(path):
    with open(need(path)) as source:
        head = source.read(20000)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", head)
    leakage = re.search(r'leakage_power_unit\s*:\s*"1(pW|nW|uW)"', head)
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)", head)
    if voltage is None or leakage is None or capacitance is None:
        fail(f"{path}: voltage, leakage unit or capacitance unit (1 fF) not found")
    return float(voltage.group(1)), {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6}[leakage.group(1)]


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", ",").split(",") if value]


def table_value(table, slew, load):
    """Linear interpolation in a scalar, 1-D or 2-D Liberty table, held at its edges."""
    attributes = table[2]
    values = numbers(attributes["values"])
    if "index_1" not in attributes:
        return values[0]

    def position(index, value):
        if value <= index[0]:
            return 0, 0.0
        for k in range(len(index) - 1):
            if value <= index[k + 1]:
                return k, (value - index[k]) / (index[k + 1] - index[k])
        return len(index) - 2, 1.0

    first = numbers(attributes["index_1"])
    i, u = position(first, slew)
    if "index_2" not in attributes:
        return values[i] * (1 - u) + values[i + 1] * u
    second = numbers(attributes["index_2"])
    j, v = position(second, load)
    width = len(second)

    def at(row, column):
        return values[row * width + column]

    return ((1 - u) * ((1 - v) * at(i, j) + v * at(i, j + 1))
            + u * ((1 - v) * at(i + 1, j) + v * at(i + 1, j + 1)))


def when_probability(expression, state):
    """Probability that a sum of products holds, with pins independent."""
    if not expression:
        return 1.0
    terms = [[literal.strip().strip("()").strip() for literal in term.split("*")]
             for term in expression.replace(" ", "").split("+")]
    pins = sorted({literal.lstrip("!").strip("()") for term in terms for literal in term})
    for pin in pins:
        if pin not in state:
            fail(f"no state for pin {pin} in when {expression}")
    probability = 0.0
    for values in product((0, 1), repeat=len(pins)):
        setting = dict(zip(pins, values))
        weight = 1.0
        for pin, value in setting.items():
            weight *= state[pin] if value else 1 - state[pin]
        holds = any(all(setting[literal.lstrip("!").strip("()")] != literal.startswith("!")
                        for literal in term) for term in terms)
        if holds:
            probability += weight
    return probability


class ClockGate:
    """Power of the clock gate cell from its Liberty, by the power tool's rules: each internal
    power group is weighted by the probability of its condition, from the pins' duties."""

    def __init__(self, path, slew):
        self.voltage, leakage_unit = library_units(path)
        attributes, groups = liberty_cell(path, GATE_CELL)
        pins = {arguments[0]: (pin_attributes, pin_groups)
                for name, arguments, pin_attributes, pin_groups in groups if name == "pin"}
        for pin in ("CLK", "GCLK", "ENA", "SE"):
            if pin not in pins:
                fail(f"{path}: {GATE_CELL} has no pin {pin}")
        self.clock_capacitance = float(pins["CLK"][0]["capacitance"]) * 1e-15
        leakages = [float(leakage["value"]) for name, _, leakage, _ in groups
                    if name == "leakage_power" and "when" not in leakage]
        if not leakages:
            fail(f"{path}: {GATE_CELL} has no leakage without a condition")
        self.leakage = sum(leakages) * leakage_unit
        self.slew = slew
        self.inputs = {pin: self.power_groups(pins[pin][1], None) for pin in ("CLK", "ENA", "SE")}
        self.output = self.power_groups(pins["GCLK"][1], "CLK")
        if not self.inputs["CLK"] or not self.output:
            fail(f"{path}: {GATE_CELL} has no internal power on CLK or GCLK")

    @staticmethod
    def power_groups(groups, related):
        found = []
        for name, _, attributes, tables in groups:
            if name != "internal_power" or attributes.get("related_pin") != related:
                continue
            energy = [table for table in tables if table[0] in ("rise_power", "fall_power")]
            if len(energy) != 2:
                fail(f"{GATE_CELL}: internal power without rise and fall")
            found.append((attributes.get("when", ""), attributes.get("related_pg_pin", ""), energy))
        return found

    def mean_energy(self, tables, load):
        """Mean of the rise and fall energy in joules, load in farads."""
        return sum(table_value(table, self.slew, load * 1e15) for table in tables) / 2 * 1e-15

    def power(self, enable, enable_transitions, cycles, load):
        """Internal power and leakage of one gate open in a fraction enable of the cycles."""
        duty = {"CLK": 0.5, "ENA": enable, "SE": 0.0, "GCLK": enable / 2}
        density = {"CLK": 2 * cycles, "ENA": enable_transitions, "SE": 0.0, "GCLK": 2 * enable * cycles}
        power = self.leakage
        for pin, groups in self.inputs.items():
            for when, _, tables in groups:
                power += self.mean_energy(tables, load) * when_probability(when, duty) * density[pin]

        # Each output transition's energy is shared among the arcs' conditions, per supply pin
        shares = Counter()
        for when, supply, _ in self.output:
            shares[supply] += when_probability(when, duty)
        for when, supply, tables in self.output:
            if shares[supply] > 0:
                weight = when_probability(when, duty) / shares[supply]
                power += self.mean_energy(tables, load) * weight * density["GCLK"]
        return power

    def cycle_energy(self, is_open, load):
        """Joules per clock cycle of a gate held open or closed."""
        return (self.power(1.0 if is_open else 0.0, 0.0, 1e9, load) - self.leakage) / 1e9


def flop_clock_capacitance(path):
    attributes, groups = liberty_cell(path, FLOP_CELL)
    for name, arguments, pin_attributes, _ in groups:
        if name == "pin" and arguments[0] == "CLK":
            return float(pin_attributes["capacitance"]) * 1e-15
    fail(f"{path}: {FLOP_CELL} has no CLK pin")


# Names
def unit_of(name):
    if "." not in name:
        return None
    return name.split(".")[0]


def bank_of(name):
    """Register bank and bit of a flop: the name up to .g_bit[...], else up to the cell suffix."""
    match = re.match(r"(.*)\.g_bit\[(\d+)\]\.", name)
    if match:
        return match.group(1), int(match.group(2))
    base = name.split("$")[0]
    match = re.match(r"(.*?)((\[\d+\])+)$", base)
    if match:
        return match.group(1), int(re.findall(r"\d+", match.group(2))[-1])
    return base, 0


def is_flop(master):
    return re.match(r"(SDF|DFF)", master) is not None


def is_spare(name):
    return re.fullmatch(r"spare_[gd]\d+_\w+", name) is not None


def is_macro(master):
    return master.startswith(("fakeram", "fakeregfile"))


class Design:
    """The sign-off run's power, activity and netlist, joined per instance."""

    def __init__(self, signoff, netlist, platform):
        self.figures = read_figures(os.path.join(signoff, "report.json"))
        self.power = read_power(os.path.join(signoff, "power", "instances.tsv"))
        self.groups = read_groups(os.path.join(signoff, "power", "clocks.log"))
        self.activity = read_activity(os.path.join(signoff, "activity", "activity.tcl"))
        directions = read_directions(platform)
        self.cells = read_netlist(netlist)
        self.check_cells()

        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                fail(f"{netlist}: no LEF view of {master}")
            for pin, net in pins.items():
                direction = directions[master].get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    fail(f"{netlist}: {master} has no pin {pin} in its LEF view")
                if direction == "OUTPUT":
                    self.drivers[net] = name
                else:
                    self.loads[net].append((name, pin))
        self.outputs = defaultdict(list)
        for net, name in self.drivers.items():
            self.outputs[name].append(net)

        self.trace_clock()

    def check_cells(self):
        missing = [name for name in self.cells if name not in self.power]
        extra = [name for name, row in self.power.items()
                 if name not in self.cells and row["total"] > 0]
        if missing:
            fail(f"{len(missing)} netlist cells have no power row, e.g. {missing[0]}")
        if extra:
            fail(f"{len(extra)} power rows with power have no netlist cell, e.g. {extra[0]}")

    def kind(self, name):
        master = self.cells[name][0]
        if is_macro(master):
            return "macro"
        group = self.groups.get(name)
        if group == "clock":
            return "clock network"
        if group == "sequential":
            return "sequential"
        return "combinational"

    def trace_clock(self):
        """Clock cells above each register clock pin, with the pins below each clock cell."""
        clock_cells = [name for name in self.cells if self.kind(name) == "clock network"]
        self.children = defaultdict(list)
        self.parent = {}
        self.sinks = defaultdict(list)
        for name in clock_cells:
            for net in self.outputs[name]:
                for load, pin in self.loads[net]:
                    if self.kind(load) == "clock network":
                        self.children[name].append(load)
                        self.parent[load] = name
                    elif self.kind(load) in ("sequential", "macro"):
                        self.sinks[name].append((load, pin))
        self.below = {}

        def count(name):
            if name not in self.below:
                self.below[name] = len(self.sinks[name]) + sum(count(child) for child in self.children[name])
            return self.below[name]

        for name in clock_cells:
            count(name)

        # Share of each clock cell's power for every register clock pin under it
        self.tree_share = Counter()
        self.leaf_share = Counter()
        self.leaf_capacitance = {}
        self.leaf_of = {}
        self.unattributed_clock = 0.0
        for name in clock_cells:
            if self.below[name] == 0:
                self.unattributed_clock += self.power[name]["total"]
                continue
            share = self.power[name]["total"] / self.below[name]
            stack = [name]
            while stack:
                cell = stack.pop()
                for sink, _ in self.sinks[cell]:
                    self.tree_share[sink] += share
                stack.extend(self.children[cell])
            for sink, _ in self.sinks[name]:
                self.leaf_of[sink] = name
                self.leaf_share[sink] += self.power[name]["switching"] / len(self.sinks[name])

    def clock_rate(self, name):
        """Clock cycles per second at a register, from its clock pin's transitions."""
        for pin in ("CLK", "clk", "rclk"):
            key = f"{name}.{pin}"
            if key in self.activity:
                return self.activity[key][0] / 2
        fail(f"no clock activity for {name}")

    def output_rate(self, name):
        for pin in ("QN", "Q"):
            key = f"{name}.{pin}"
            if key in self.activity:
                return self.activity[key]
        fail(f"no output activity for {name}")

    def leaf_loads(self, voltage):
        """Switched capacitance of each leaf clock net per clock pin, and the leaf nets' total."""
        self.leaf_capacitance = {}
        total = 0.0
        pins = 0
        for driver in [name for name in self.below if self.sinks[name]]:
            capacitance = self.net_capacitance(driver, voltage)
            self.leaf_capacitance[driver] = capacitance / len(self.sinks[driver])
            total += capacitance
            pins += len(self.sinks[driver])
        return total, pins

    def net_capacitance(self, driver, voltage):
        """Switched capacitance of a driver's output net, from its switching power."""
        nets = self.outputs[driver]
        rate = max(self.activity.get(f"{driver}.{pin}", (0.0, 0.0))[0]
                   for pin in self.cells[driver][1] if self.cells[driver][1][pin] in nets)
        if rate == 0:
            return 0.0
        return 2 * self.power[driver]["switching"] / (voltage * voltage * rate)


# Tables
def print_table(title, header, rows, note=None):
    print(title)
    print("=" * len(title))
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    for row in [header] + rows:
        cells = [str(value).ljust(widths[k]) if k == 0 else str(value).rjust(widths[k])
                 for k, value in enumerate(row)]
        print("  ".join(cells).rstrip())
    if note:
        print(note)
    print()


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def microwatts(value):
    return f"{value * 1e6:.2f}"


def report_groups(design):
    """Power by group, checked against sign-off's own figures."""
    totals = Counter()
    counts = Counter()
    for name in design.cells:
        kind = design.kind(name)
        totals[kind] += design.power[name]["total"]
        counts[kind] += 1
    table_total = sum(row["total"] for row in design.power.values())
    figures = design.figures
    specified = 0.0
    for name, (master, _) in design.cells.items():
        if is_macro(master):
            if master not in MACRO_POWER_W:
                fail(f"no specified power for macro {master}")
            specified += MACRO_POWER_W[master]
    if abs(figures["power_mw"] * 1e-3 - table_total - specified) > 1e-5:
        fail(f"power_mw {figures['power_mw']:.4f} is not the table's {table_total * 1e3:.4f} mW "
             f"and the specified macro power {specified * 1e3:.4f} mW")
    standard = totals["clock network"] + totals["sequential"] + totals["combinational"]
    rows = []
    for kind, figure in (("clock network", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                         ("combinational", "combinational_power_mw")):
        if abs(totals[kind] * 1e3 - figures[figure]) > 1e-3:
            fail(f"{kind}: {totals[kind] * 1e3:.4f} mW from the table, {figures[figure]:.4f} from sign-off")
        rows.append([kind, counts[kind], milliwatts(totals[kind]), f"{figures[figure]:.3f}"])
    standard_figure = figures["power_mw"] - figures["macro_power_mw"]
    if abs(standard * 1e3 - standard_figure) > 1e-3:
        fail(f"standard cells: {standard * 1e3:.4f} mW from the table, {standard_figure:.4f} from sign-off")
    rows.append(["standard cells", counts["clock network"] + counts["sequential"] + counts["combinational"],
                 milliwatts(standard), f"{standard_figure:.3f}"])
    rows.append(["macro (table)", counts["macro"], milliwatts(totals["macro"]), ""])
    rows.append(["macro (specified)", "", milliwatts(specified), ""])
    rows.append(["macro", counts["macro"], milliwatts(totals["macro"] + specified),
                 f"{figures['macro_power_mw']:.3f}"])
    rows.append(["all", len(design.cells), milliwatts(standard + totals["macro"] + specified),
                 f"{figures['power_mw']:.3f}"])
    print_table("Power by group (mW)", ["group", "cells", "table", "sign-off"], rows)
    return standard


def report_clock(design):
    """Clock network by level: cells that drive register clock pins, and cells above them."""
    rows = []
    total = Counter()
    for level, members in (("leaf", [name for name in design.below if design.sinks[name]]),
                           ("above", [name for name in design.below if not design.sinks[name]])):
        internal = sum(design.power[name]["internal"] + design.power[name]["leakage"] for name in members)
        switching = sum(design.power[name]["switching"] for name in members)
        pins = sum(len(design.sinks[name]) for name in members)
        rows.append([level, len(members), pins, milliwatts(internal), milliwatts(switching),
                     milliwatts(internal + switching)])
        total.update({"cells": len(members), "pins": pins, "internal": internal, "switching": switching})
    rows.append(["all", total["cells"], total["pins"], milliwatts(total["internal"]),
                 milliwatts(total["switching"]), milliwatts(total["internal"] + total["switching"])])
    print_table("Clock network by level (mW)",
                ["level", "cells", "clock pins", "internal", "switching", "total"], rows,
                "Leaf cells drive register clock pins, and their switching is that of the leaf nets.")


def unit_reach(design):
    """Unit of every cell: its own name's, else the one unit that its outputs reach, else its inputs'."""
    units = {name: unit_of(name) for name in design.cells}
    reach_out = {}
    reach_in = {}

    def outward(name):
        if name in reach_out:
            return reach_out[name]
        reach_out[name] = set()
        found = set()
        for net in design.outputs[name]:
            for load, _ in design.loads[net]:
                found |= {units[load]} if units[load] else outward(load)
        reach_out[name] = found
        return found

    def inward(name):
        if name in reach_in:
            return reach_in[name]
        reach_in[name] = set()
        found = set()
        for pin, net in design.cells[name][1].items():
            driver = design.drivers.get(net)
            if driver is None or driver == name:
                continue
            found |= {units[driver]} if units[driver] else inward(driver)
        reach_in[name] = found
        return found

    sys.setrecursionlimit(20000)
    placed = {}
    for name in design.cells:
        if design.kind(name) == "clock network":
            continue
        if is_spare(name):
            placed[name] = "(spare cells)"
            continue
        if units[name]:
            placed[name] = units[name]
            continue
        found = outward(name)
        if len(found) != 1:
            found = inward(name) if not found else found
        placed[name] = next(iter(found)) if len(found) == 1 else "(between units)"
    return placed


def report_units(design, standard):
    placed = unit_reach(design)
    table = defaultdict(Counter)
    for name, unit in placed.items():
        table[unit][design.kind(name)] += design.power[name]["total"]
        table[unit]["cells"] += 1
    for sink, share in design.tree_share.items():
        unit = placed.get(sink) or "(between units)"
        table[unit]["clock network"] += share
    if design.unattributed_clock:
        table["(clock without sinks)"]["clock network"] += design.unattributed_clock
    rows = []
    total = Counter()
    for unit, values in sorted(table.items(), key=lambda item: -sum(item[1][kind] for kind in
                                                                  ("clock network", "sequential", "combinational"))):
        cells_power = values["clock network"] + values["sequential"] + values["combinational"]
        rows.append([unit, values["cells"], milliwatts(values["clock network"]), milliwatts(values["sequential"]),
                     milliwatts(values["combinational"]), milliwatts(cells_power), milliwatts(values["macro"])])
        for kind in ("clock network", "sequential", "combinational", "macro"):
            total[kind] += values[kind]
        total["cells"] += values["cells"]
    standard_total = total["clock network"] + total["sequential"] + total["combinational"]
    if abs(standard_total - standard) > 1e-7:
        fail(f"units add up to {standard_total * 1e3:.4f} mW, not {standard * 1e3:.4f}")
    rows.append(["all", total["cells"], milliwatts(total["clock network"]), milliwatts(total["sequential"]),
                 milliwatts(total["combinational"]), milliwatts(standard_total), milliwatts(total["macro"])])
    print_table("Power by unit (mW)",
                ["unit", "cells", "clock", "sequential", "combinational", "standard cells", "macro table"], rows,
                "Clock cells are shared out over the register clock pins below them, and cells named by\n"
                "synthesis or layout go to the one unit that their outputs (else inputs) reach.")


class Flop:
    def __init__(self, design, name, hold_power):
        self.name = name
        self.master = design.cells[name][0]
        self.bank, self.bit = bank_of(name)
        self.power = design.power[name]["total"]
        self.cycles = design.clock_rate(name)
        transitions = design.output_rate(name)[0]
        self.load_bound = transitions / self.cycles if self.cycles else 0.0
        holds = self.load_bound < HOLD_RATE and design.activity.get(f"{name}.D", (0.0, 0.0))[0] < HOLD_RATE * self.cycles
        self.clock_power = design.power[name]["internal"] if holds else hold_power[self.master]
        self.tree = design.tree_share[name]
        self.leaf = design.leaf_share[name]
        self.leaf_driver = design.leaf_of.get(name)


def hold_powers(design, flops):
    """Internal power of each flop master when its flops hold: the clock pin's share."""
    by_master = defaultdict(list)
    every = defaultdict(list)
    for name in flops:
        master = design.cells[name][0]
        cycles = design.clock_rate(name)
        rate = design.output_rate(name)[0] / cycles if cycles else 0.0
        data = design.activity.get(f"{name}.D", (0.0, 0.0))[0] / cycles if cycles else 0.0
        every[master].append(design.power[name]["internal"])
        if rate < HOLD_RATE and data < HOLD_RATE:
            by_master[master].append(design.power[name]["internal"])
    hold = {}
    holding = {}
    for master, values in every.items():
        chosen = sorted(by_master[master] if len(by_master[master]) >= 5 else values)
        hold[master] = chosen[len(chosen) // 2]
        holding[master] = len(by_master[master])
    return hold, holding


def report_banks(design, flops, limit):
    banks = defaultdict(list)
    for flop in flops.values():
        banks[flop.bank].append(flop)
    rows = []
    for bank, members in sorted(banks.items(), key=lambda item: -sum(flop.power for flop in item[1])):
        power = sum(flop.power for flop in members)
        rows.append([bank, len(members), milliwatts(power), microwatts(power / len(members)),
                     milliwatts(sum(flop.tree for flop in members)),
                     f"{max(flop.load_bound for flop in members):.4f}",
                     f"{sum(flop.load_bound for flop in members):.4f}"])
    shown = rows if limit == 0 else rows[:limit]
    print_table(f"Register banks, {len(shown)} of {len(rows)} by power",
                ["bank", "flops", "flops mW", "uW/flop", "tree mW", "load >=", "changes/cycle"], shown,
                "load >= is the highest output transition rate of the bank's flops per clock cycle, a lower\n"
                "bound of the fraction of cycles in which the bank loads. changes/cycle adds up all its flops.")


def gate_groups(candidate, flops, flags_per_gate):
    """Flops of a candidate split into gates, with the valid flop of each gate where it has one."""
    _, rule, patterns = candidate
    gates = defaultdict(list)
    valid_of = {}
    for flop in flops.values():
        for pattern, width in patterns:
            if not re.fullmatch(pattern, flop.bank):
                continue
            parent = flop.bank.rsplit(".", 1)[0]
            if rule == "word":
                key = (flop.bank, flop.bit // width)
            elif rule == "entry":
                key = (parent, flop.bit // width)
            elif rule == "flags":
                key = (flop.bank, flop.bit // flags_per_gate)
            elif rule == "lane":
                lane = flop.bit // width
                key = (pattern, lane)
                valid_of[key] = (LANE_VALID[pattern], lane)
            else:
                stage = re.match(r"u_(%s)_" % "|".join(ENGINE_STAGES), flop.bank.rsplit(".", 1)[1]).group(1)
                valid_bank = f"{parent}.u_{STAGE_VALID.get(stage, stage + '_valid')}"
                if flop.bank == valid_bank:
                    break
                key = (parent, stage)
                valid_of[key] = (valid_bank, 0)
            gates[key].append(flop)
            break
    if rule == "valid":
        # One gate per shift group, each with at least 8 flops
        split = {}
        for key, members in gates.items():
            count = max(1, min(4, len(members) // GATE_MIN_FLOPS))
            for index in range(count):
                split[key + (index,)] = members[index::count]
                valid_of[key + (index,)] = valid_of[key]
        gates = split
    return gates, valid_of


def valid_duty(design, flops, valid):
    bank, bit = valid
    for flop in flops.values():
        if flop.bank == bank and flop.bit == bit:
            transitions, duty = design.output_rate(flop.name)
            pin = "QN" if f"{flop.name}.QN" in design.activity else "Q"
            return (1 - duty if pin == "QN" else duty), transitions
    fail(f"no valid flop {bank}[{bit}]")


def report_candidates(design, flops, gate, wire_per_sink, standard, flags_per_gate, scan_shift):
    rows = []
    cumulative = 0.0
    slope = 0.0
    details = []
    for candidate in CANDIDATES:
        title = candidate[0]
        gates, valid_of = gate_groups(candidate, flops, flags_per_gate)
        if not gates:
            rows.append([title, 0, 0] + [""] * 10)
            continue
        flop_saving = 0.0
        tree_saving = 0.0
        tree_rest = 0.0
        gate_cost = 0.0
        enables = []
        count = 0
        for key, members in gates.items():
            cycles = sum(flop.cycles for flop in members) / len(members)
            if scan_shift:
                enable, transitions = 1.0, 0.0
            elif key in valid_of:
                enable, transitions = valid_duty(design, flops, valid_of[key])
            else:
                # At most two enable transitions for each cycle in which the gate opens
                enable = max(flop.load_bound for flop in members)
                transitions = 2 * enable * cycles
            enables.append(enable)
            count += len(members)
            load = 0.0
            for flop in members:
                if flop.leaf_driver is not None:
                    load += design.leaf_capacitance[flop.leaf_driver]
            flop_saving += (1 - enable) * sum(flop.clock_power for flop in members)
            tree_saving += (1 - enable) * sum(flop.leaf for flop in members)
            tree_rest += (1 - enable) * sum(flop.tree - flop.leaf for flop in members)
            pin = 0.5 * (gate.clock_capacitance + wire_per_sink) * gate.voltage ** 2 * 2 * cycles
            gate_cost += gate.power(enable, transitions, cycles, load) + pin
            slope += sum(flop.clock_power + flop.leaf for flop in members) + (
                gate.power(1.0, 0.0, cycles, load) - gate.power(0.0, 0.0, cycles, load))
        saving = flop_saving + tree_saving - gate_cost
        cumulative += saving
        writes = sum(enables)
        rows.append([title, count, len(gates), f"{count / len(gates):.1f}",
                     f"{sum(enables) / len(enables):.4f}", f"{writes:.3f}", milliwatts(flop_saving),
                     milliwatts(tree_saving), milliwatts(gate_cost), milliwatts(saving),
                     milliwatts(cumulative), milliwatts(standard - cumulative), milliwatts(tree_rest)])
        if title in WRITE_POINTERS and not scan_shift:
            pattern, stride = WRITE_POINTERS[title]
            counted = sum(flop.load_bound for flop in flops.values()
                          if re.fullmatch(pattern, flop.bank) and flop.bit % stride == 0)
            details.append(f"{title}: {counted:.4f} writes a cycle counted by the write pointers, "
                           f"{writes:.4f} at least from the entries' outputs")
    print_table("Clock gates on candidate banks (mW)",
                ["candidate", "flops", "gates", "flops/gate", "enable", "opens/cycle", "flops saved",
                 "tree saved", "gates cost", "saving", "cumulative", "standard cells", "tree above"], rows,
                "enable is the mean fraction of cycles in which a gate opens: the valid flop's duty for lanes\n"
                "and engine stages, else the highest output transition rate of the gate's flops per cycle (a\n"
                "lower bound). flops saved is their clock pin power when they hold, tree saved the share of\n"
                "the leaf clock nets that the gated nets take over, both times (1 - enable). gates cost is the\n"
                "gates' internal power, open and closed, and their clock pins on the tree. tree above is the\n"
                "share of leaf buffers and upper tree over the gated flops, times (1 - enable), not counted.")
    for line in details:
        print(line)
    print(f"Each 0.01 more enable fraction at every gate takes {slope * 0.01 * 1e3:.3f} mW off the saving.")
    if not scan_shift:
        print(f"Target: standard cells at most {TARGET_MW} mW, a saving of at least "
              f"{standard * 1e3 - TARGET_MW:.3f} mW.")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off run folder (report.json, power/, activity/, layout/)")
    parser.add_argument("--netlist", help="gate netlist of the run (default: layout/final.v in the run)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"),
                        help="kit folder with lef/ and lib/NLDM/ (default: $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--clock-slew", type=float, default=20.0,
                        help="clock slew at the gates in ps (default 20, the leaf slew in release 1.1's "
                             "typical timing reports)")
    parser.add_argument("--flags-per-gate", type=int, default=8, help="flags that share one gate (default 8)")
    parser.add_argument("--banks", type=int, default=40, help="register banks to list, 0 for all (default 40)")
    parser.add_argument("--scan-shift", action="store_true",
                        help="every candidate gate open, as in shift, for the gates' cost in a shift run")
    arguments = parser.parse_args()
    if arguments.flags_per_gate < GATE_MIN_FLOPS:
        fail(f"a gate serves at least {GATE_MIN_FLOPS} flops")

    netlist = arguments.netlist or os.path.join(arguments.signoff, "layout", "final.v")
    liberty = os.path.join(arguments.platform, "lib", "NLDM", "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib")
    design = Design(arguments.signoff, netlist, arguments.platform)
    gate = ClockGate(liberty, arguments.clock_slew)
    flop_pin = flop_clock_capacitance(liberty)

    leaf_capacitance, leaf_pins = design.leaf_loads(gate.voltage)
    wire_per_sink = max(0.0, leaf_capacitance / max(1, leaf_pins) - flop_pin)

    print(f"Sign-off run {os.path.basename(os.path.normpath(arguments.signoff))}: "
          f"{len(design.cells)} cells, {len(design.activity)} pins with activity")
    print()
    standard = report_groups(design)
    report_clock(design)
    report_units(design, standard)

    # Spare flops have their clocks tied off and are left out of the flop tables
    names = [name for name in design.cells if is_flop(design.cells[name][0]) and not is_spare(name)]
    hold, held = hold_powers(design, names)
    flops = {name: Flop(design, name, hold) for name in names}
    rows = [[master, sum(1 for flop in flops.values() if flop.master == master), held[master],
             microwatts(hold[master])] for master in sorted(hold)]
    print_table("Clock power of a holding flop (uW)", ["master", "flops", "holding", "internal"], rows,
                "The median internal power of the flops that change output and input in under 0.1% of\n"
                "cycles (of all flops of the master where fewer than 5 hold).")
    report_banks(design, flops, arguments.banks)

    # Clock gate cell, checked on the root gates, which are always open
    rows = []
    for name in sorted(design.cells):
        if design.cells[name][0] != GATE_CELL or design.kind(name) != "clock network":
            continue
        cycles = design.activity.get(f"{name}.CLK", (0.0, 0.0))[0] / 2
        opened = design.activity.get(f"{name}.GCLK", (0.0, 0.0))[0] / 2 / cycles if cycles else 0.0
        enable_transitions = design.activity.get(f"{name}.ENA", (0.0, 0.0))[0]
        load = design.net_capacitance(name, gate.voltage)
        computed = gate.power(opened, enable_transitions, cycles, load)
        rows.append([name, f"{opened:.3f}", f"{load * 1e15:.1f}", microwatts(computed),
                     microwatts(design.power[name]["internal"] + design.power[name]["leakage"])])
    print_table(f"{GATE_CELL} from the Liberty at {arguments.clock_slew:g} ps clock slew",
                ["gate in the run", "open", "load fF", "computed uW", "table uW"], rows,
                f"Per cycle: closed {gate.cycle_energy(False, 10e-15) * 1e15:.3f} fJ, open "
                f"{gate.cycle_energy(True, 10e-15) * 1e15:.3f} fJ at 10 fF, clock pin "
                f"{gate.clock_capacitance * 1e15:.2f} fF plus {wire_per_sink * 1e15:.2f} fF of wire per "
                f"clock pin\n(leaf nets {leaf_capacitance * 1e12:.3f} pF over {leaf_pins} pins, "
                f"{FLOP_CELL} clock pin {flop_pin * 1e15:.3f} fF).")
    report_candidates(design, flops, gate, wire_per_sink, standard, arguments.flags_per_gate, arguments.scan_shift)


if __name__ == "__main__":
    main()
