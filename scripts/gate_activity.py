#!/usr/bin/env python3
"""Clock gates of a sign-off run: the flops behind each gate, how often it is open in the
run's workload, and the layout's cells by kind."""

import argparse
import json
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

LEAF_GATE = re.compile(r".+\.g_gate\[\d+\]\.u_gate\.u_cell")
ROOT_GATE = re.compile(r"u_clock_root\.g_group\[\d\]\.u_gate\.u_cell")
CLOCK_BUFFER = re.compile(r"clkbuf_\S+|clkload\d+")
HOLD_BUFFER = re.compile(r"hold\d+")
SPARE_CELL = re.compile(r"spare_[gd]\d+_\w+")

KINDS = ("flop", "leaf clock gate", "root clock gate", "latch", "clock buffer", "hold buffer",
         "other buffer, inverter", "logic", "spare cell")
PHYSICAL = ("DECAP", "FILLER", "TAPCELL")


def fail(message):
    sys.exit(f"gate_activity: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def base_of(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def kind_of(name, master):
    base = base_of(master)
    if SPARE_CELL.fullmatch(name):
        return "spare cell"
    if base.startswith(("DFF", "SDF")):
        return "flop"
    if base.startswith(("DHL", "DLL")):
        return "latch"
    if base.startswith("ICG"):
        if ROOT_GATE.fullmatch(name):
            return "root clock gate"
        if LEAF_GATE.fullmatch(name):
            return "leaf clock gate"
        fail(f"clock gate {name} is neither a root nor a leaf gate")
    if CLOCK_BUFFER.fullmatch(name):
        return "clock buffer"
    if HOLD_BUFFER.fullmatch(name):
        return "hold buffer"
    if base.startswith(("BUF", "INV", "CKINV", "HB")):
        return "other buffer, inverter"
    return "logic"


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "(layout)"


# Cell sizes from the kit's LEF views
def read_sizes(platform):
    lef_dir = os.path.join(platform, "lef")
    names = ["asap7sc7p5t_28_%s_1x_220121a.lef" % threshold for threshold in ("R", "L", "SL")]
    names += ["fakeram_256x128.lef", "fakeregfile_64x64.lef"]
    sizes = {}
    for name in names:
        current = None
        with open(need(os.path.join(lef_dir, name))) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    current = words[1]
                elif current and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[current] = float(words[1]) * float(words[3])
                    current = None
    return sizes


# Flat gate netlist
def read_netlist(path):
    with open(need(path)) as source:
        text = source.read()
    instance = re.compile(r"([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\s*\.(\w+)\s*\(\s*([^()]*?)\s*\)\s*(?:,|$)", re.S)
    cells = {}
    in_module = False
    for statement in text.split(";"):
        statement = re.sub(r"//[^\n]*", "", statement).strip()
        if statement.startswith("endmodule"):
            in_module = False
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if statement.startswith("module "):
            in_module = True
            continue
        words = statement.split()
        if not in_module:
            fail(f"{path}: statement outside a module: {statement[:80]}")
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
            pins[found.group(1)] = found.group(2).replace("\\", "").strip()
            position = found.end()
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        fail(f"{path}: no cell instance")
    return cells


def read_activity(path):
    """Transitions per second and duty of each pin."""
    setting = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    closing = False
    with open(need(path)) as source:
        for number, line in enumerate(source, start=1):
            text = line.strip()
            if text.startswith("foreach "):
                closing = True
            if closing or not text:
                continue
            match = setting.match(text)
            if match is None:
                fail(f"{path}:{number}: line not read: {text[:80]}")
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: activity is not a number: {text[:80]}")
    if "clk" not in activity or activity["clk"][0] <= 0:
        fail(f"{path}: no transitions on clk")
    return activity


def clock_sources(cells, kinds):
    """The gate, port or other cell that each register's clock traces back to, through
    buffers and inverters."""
    drivers = {}
    for name, (master, pins) in cells.items():
        kind = kinds[name]
        if kind in ("leaf clock gate", "root clock gate"):
            drivers[pins["GCLK"]] = (name, None)
        elif kind in ("clock buffer", "other buffer, inverter", "hold buffer"):
            if "Y" not in pins or "A" not in pins:
                fail(f"buffer {name} without A and Y")
            drivers[pins["Y"]] = (name, pins["A"])
        elif "Y" in pins:
            drivers[pins["Y"]] = (name, None)

    def trace(net):
        for _ in range(100):
            if net not in drivers:
                return net
            name, upstream = drivers[net]
            if upstream is None:
                return name
            net = upstream
        fail(f"clock net {net} does not end")

    sources = {}
    for name, (master, pins) in cells.items():
        if kinds[name] in ("flop", "latch"):
            clock = pins.get("CLK")
            if clock is None:
                fail(f"register {name} has no CLK pin")
            sources[name] = trace(clock)
    return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--netlist", help="routed netlist (default: the run's layout/final.v)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                           "platforms", "asap7"))
    parser.add_argument("--no-activity", action="store_true",
                        help="cells and flops only, for a run without leaf gates")
    parser.add_argument("--open", type=int, default=10, help="list this many of the most open gates")
    arguments = parser.parse_args()

    cells = read_netlist(arguments.netlist or os.path.join(arguments.run, "layout", "final.v"))
    sizes = read_sizes(arguments.platform)

    # Cells by kind
    kinds = {}
    macros = 0
    physical = 0
    for name, (master, pins) in list(cells.items()):
        if master not in sizes:
            fail(f"no LEF size for cell {master} ({name})")
        if master.startswith(("fakeram", "fakeregfile")):
            macros += 1
            del cells[name]
            continue
        if base_of(master).startswith(PHYSICAL):
            physical += 1
            del cells[name]
            continue
        kinds[name] = kind_of(name, master)
    count = Counter(kinds.values())
    area = defaultdict(float)
    for name, kind in kinds.items():
        area[kind] += sizes[cells[name][0]]
    total_area = sum(area.values())
    print("kind                      cells   area um2  area share")
    for kind in KINDS:
        print(f"{kind:24} {count[kind]:6d} {area[kind]:10.1f} {100 * area[kind] / total_area:10.2f}%")
    print(f"{'standard cells':24} {len(kinds):6d} {total_area:10.1f}")
    print(f"macros {macros}, fill and tap cells left out {physical}")
    report = os.path.join(arguments.run, "report.json")
    if os.path.isfile(report):
        with open(report) as source:
            figures = json.load(source).get("figures", {})
        print(f"sign-off: placed_cells {figures.get('placed_cells')}, cell_area_um2 {figures.get('cell_area_um2')}")

    # Flops by the source of their clock
    sources = clock_sources(cells, kinds)
    leaf_gates = sorted(name for name, kind in kinds.items() if kind == "leaf clock gate")
    root_gates = sorted(name for name, kind in kinds.items() if kind == "root clock gate")
    behind = defaultdict(list)
    by_source = Counter()
    for name, source in sources.items():
        if kinds[name] not in ("flop", "latch"):
            continue
        source_kind = kinds.get(source, "port" if source in ("clk", "pclk") else "other")
        if source_kind not in ("leaf clock gate", "root clock gate"):
            source_kind = f"{source_kind} {source}"
        by_source[(kinds[name], source_kind)] += 1
        if source_kind == "leaf clock gate":
            behind[source].append(name)
    flops = count["flop"]
    print()
    print("registers by clock source")
    for (kind, source_kind), number in sorted(by_source.items()):
        print(f"  {kind:6} behind {source_kind:40} {number:6d}")
    gated = sum(len(members) for members in behind.values())
    print(f"flops behind leaf gates {gated} of {flops} ({100 * gated / flops:.1f}%)")
    empty = [gate for gate in leaf_gates if not behind[gate]]
    if empty:
        print(f"leaf gates with no register behind them: {len(empty)}")
    print(f"leaf gates {len(leaf_gates)}, root gates {len(root_gates)}, latches {count['latch']}")
    if arguments.no_activity:
        return
    if not leaf_gates:
        fail("no leaf clock gate in the netlist")

    # Enabled fraction: gated clock transitions over the clock's own
    activity = read_activity(os.path.join(arguments.run, "activity", "activity.tcl"))
    clock = activity["clk"][0]

    def fraction(gate):
        pin = f"{gate}.GCLK"
        if pin not in activity:
            fail(f"no activity on {pin}")
        return activity[pin][0] / clock

    open_fraction = {gate: fraction(gate) for gate in leaf_gates}
    values = list(open_fraction.values())
    weighted = sum(open_fraction[gate] * len(behind[gate]) for gate in leaf_gates) / gated
    print()
    print(f"clk {clock:.5g} transitions/s")
    print(f"leaf gates open: mean {statistics.mean(values):.4f}, median {statistics.median(values):.4f}, "
          f"90th percentile {statistics.quantiles(values, n=10, method='inclusive')[8]:.4f}, max {max(values):.4f}, min {min(values):.4f}")
    print(f"weighted by flops behind each gate: {weighted:.4f}")
    print(f"gates never open: {sum(1 for value in values if value == 0)}, "
          f"open in under 1% of cycles: {sum(1 for value in values if value < 0.01)}")
    print("root gates open: " + ", ".join(f"{fraction(gate):.4f}" for gate in root_gates))
    print()
    print("unit                   gates  flops  mean open  flop-weighted")
    units = defaultdict(list)
    for gate in leaf_gates:
        units[unit_of(gate)].append(gate)
    for unit, gates in sorted(units.items(), key=lambda item: -len(item[1])):
        unit_flops = sum(len(behind[gate]) for gate in gates)
        mean = statistics.mean(open_fraction[gate] for gate in gates)
        unit_weighted = sum(open_fraction[gate] * len(behind[gate]) for gate in gates) / max(unit_flops, 1)
        print(f"{unit:22} {len(gates):6d} {unit_flops:6d} {mean:10.4f} {unit_weighted:14.4f}")
    print()
    print("most open leaf gates")
    for gate in sorted(leaf_gates, key=lambda gate: -open_fraction[gate])[:arguments.open]:
        print(f"  {open_fraction[gate]:.4f} {len(behind[gate]):4d} flops  {gate}")


if __name__ == "__main__":
    main()
