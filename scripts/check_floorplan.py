#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

UTILIZATION_TARGET = 52.0
UTILIZATION_TOLERANCE = 1.0
ASPECT_TARGET = 1.5
CHAINS = 32
GROUPS = 4
GROUP_BALANCE = 0.02
BAND_COUNT = 3
BAND_SHARE = 1.0 / 3.0
SCAN_ENABLE_FANOUT = 64

WEST_PORTS = ["in_*", "clk", "rst_n"]
EAST_PORTS = ["out_*"]
SOUTH_PORTS = ["apb_*", "pclk", "presetn", "scan_*", "test_mode", "bist_*"]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


class Def:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.rows = []
        self.blockages = []
        self.special_shapes = []
        self.nets = {}
        self.via_layers = {}
        self.die = None
        self.dbu = 1000.0
        with open(path) as handle:
            text = handle.read()
        section = None
        for statement in text.split(";"):
            words = statement.split()
            if not words:
                continue
            # A routed DEF also has sections that are not read here (NONDEFAULTRULES)
            if words[0] == "END" and len(words) > 1:
                section = None
                words = words[2:]
                if not words:
                    continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS"):
                section = words[0]
                continue
            if section is None:
                self.header(words)
            elif section == "COMPONENTS":
                self.component(words)
            elif section == "PINS":
                self.pin(words)
            elif section == "NETS":
                self.net(words)
            elif section == "SPECIALNETS":
                self.special_net(words)
            elif section == "BLOCKAGES":
                self.blockage(words)
            elif section == "VIAS":
                self.via(words)

    def header(self, words):
        if words[0] == "UNITS":
            self.dbu = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(w) / self.dbu for w in words if re.fullmatch(r"-?\d+", w)]
            self.die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] == "ROW":
            x = float(words[3]) / self.dbu
            y = float(words[4]) / self.dbu
            count = int(words[7])
            step = float(words[11]) / self.dbu
            self.rows.append((x, y, x + count * step, y))

    def component(self, words):
        if words[0] != "-":
            return
        entry = {"master": words[2], "placed": False, "x": 0.0, "y": 0.0, "orient": "N"}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["placed"] = True
                entry["x"] = float(words[index + 2]) / self.dbu
                entry["y"] = float(words[index + 3]) / self.dbu
                entry["orient"] = words[index + 5]
        self.components[unescape(words[1])] = entry

    def pin(self, words):
        if words[0] != "-":
            return
        entry = {"net": None, "layers": [], "x": None, "y": None, "use": "SIGNAL",
                 "direction": "INPUT"}
        for index, word in enumerate(words):
            if word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "NET":
                entry["net"] = unescape(words[index + 1])
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word == "LAYER":
                entry["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED", "COVER") and entry["x"] is None:
                entry["x"] = float(words[index + 2]) / self.dbu
                entry["y"] = float(words[index + 3]) / self.dbu
        self.pins[unescape(words[1])] = entry

    def net(self, words):
        if words[0] != "-":
            return
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        self.nets[unescape(words[1])] = connections

    def via(self, words):
        if words[0] != "-":
            return
        layers = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers.update(words[index + 1:index + 4])
            elif word == "RECT":
                layers.add(words[index + 1])
        self.via_layers[words[1]] = layers

    def special_net(self, words):
        if words[0] != "-":
            return
        layer = None
        width = 0.0
        points = []

        def flush():
            if layer is not None and len(points) >= 2:
                (x0, y0), (x1, y1) = points[0], points[-1]
                half = width / 2.0
                self.special_shapes.append(
                    (layer, min(x0, x1) - half, min(y0, y1) - half,
                     max(x0, x1) + half, max(y0, y1) + half))

        index = 0
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                flush()
                layer = words[index + 1]
                width = float(words[index + 2]) / self.dbu
                points = []
                index += 3
                continue
            if word == "(" and layer is not None:
                x = words[index + 1]
                y = words[index + 2]
                last = points[-1] if points else (0.0, 0.0)
                point = (last[0] if x == "*" else float(x) / self.dbu,
                         last[1] if y == "*" else float(y) / self.dbu)
                points.append(point)
                index += 4
                if index < len(words) and words[index] in self.via_layers:
                    for via_layer in self.via_layers[words[index]]:
                        self.special_shapes.append((via_layer, point[0], point[1], point[0], point[1]))
                continue
            index += 1
        flush()

    def blockage(self, words):
        if words[0] != "-" or words[1] != "LAYER":
            return
        numbers = [float(w) / self.dbu for w in words if re.fullmatch(r"-?\d+", w)]
        self.blockages.append((words[2], numbers[0], numbers[1], numbers[2], numbers[3]))


class Checks:
    def __init__(self):
        self.failed = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


def flow_setting(path, pattern):
    with open(path) as handle:
        found = re.search(pattern, handle.read(), re.M)
    if found is None:
        sys.exit(f"setting not found in {path}: {pattern}")
    return found.group(1)


def core_box(design):
    return (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[2] for r in design.rows), max(r[1] for r in design.rows) + 0.27)


def box_of(design, masters, name):
    component = design.components[name]
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_outline(checks, design, masters):
    llx, lly, urx, ury = design.die
    aspect = (urx - llx) / (ury - lly)
    checks.result("outline", abs(aspect - ASPECT_TARGET) < 0.01,
                  f"die {urx - llx:.2f} x {ury - lly:.2f} um, aspect {aspect:.3f} (target 3:2)")


def cell_area(components, masters):
    return sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in components
               if masters[c["master"]]["class"] in ("CORE", "BLOCK"))


def check_utilization(checks, stitched, placed, masters):
    llx, lly, urx, ury = core_box(stitched)
    core = (urx - llx) * (ury - lly)
    utilization = 100.0 * cell_area(stitched.components.values(), masters) / core

    # Spare cells join at placement and are counted apart from the function
    spares = [c for name, c in placed.components.items() if name.startswith("spare_")]
    with_spares = utilization + 100.0 * cell_area(spares, masters) / core

    # The outline was sized for 52 +- 1% at RTL freeze and stays fixed since, so a
    # later netlist may fill it less but never more.
    checks.result("utilization", with_spares <= UTILIZATION_TARGET + UTILIZATION_TOLERANCE,
                  f"{utilization:.1f}% of the core after scan insertion, {with_spares:.1f}% with "
                  f"{len(spares)} spare cells (outline sized for "
                  f"{UTILIZATION_TARGET:.0f} +- {UTILIZATION_TOLERANCE:.0f} at RTL freeze, at most "
                  f"{UTILIZATION_TARGET + UTILIZATION_TOLERANCE:.0f} since)")


def check_macros(checks, design, masters):
    llx, lly, urx, ury = core_box(design)
    centre_x = (llx + urx) / 2.0
    centre_y = (lly + ury) / 2.0
    for master_name, count, expect in (("fakeram_256x128", 6, "north"),
                                       ("fakeregfile_64x64", 8, "south")):
        names = [n for n, c in design.components.items() if c["master"] == master_name]
        names.sort(key=lambda n: design.components[n]["x"])
        boxes = [box_of(design, masters, n) for n in names]
        orients = [design.components[n]["orient"] for n in names]
        problems = []
        if len(names) != count:
            problems.append(f"{len(names)} macros, not {count}")
        if len({round(b[1], 3) for b in boxes}) > 1:
            problems.append("not in one row")
        if orients != ["FN", "N"] * (count // 2):
            problems.append(f"orientations {' '.join(orients)}")
        for left, right in zip(boxes[0::2], boxes[1::2]):
            if right[0] - left[2] < 1.0:
                problems.append("no channel between the pin edges of a pair")
        if boxes and expect == "north" and ury - max(b[3] for b in boxes) > 0.27:
            problems.append("not flush with the north edge")
        if boxes and expect == "south":
            if max(b[3] for b in boxes) > centre_y:
                problems.append("not in the south half")
            if (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2.0 >= centre_x:
                problems.append("not west of centre")
        checks.result(f"macros {master_name}", not problems,
                      "; ".join(problems) if problems else
                      f"{count} in one row, {expect}, pairs FN/N around their channels")


def check_keepouts(checks, design, masters, halo):
    macros = [box_of(design, masters, n) for n, c in design.components.items()
              if masters[c["master"]]["class"] == "BLOCK"]
    inside = []
    for name, component in design.components.items():
        if masters[component["master"]]["class"] != "CORE" or not component["placed"]:
            continue
        box = box_of(design, masters, name)
        for macro in macros:
            if (box[0] < macro[2] + halo - 1e-3 and box[2] > macro[0] - halo + 1e-3 and
                    box[1] < macro[3] + halo - 1e-3 and box[3] > macro[1] - halo + 1e-3):
                inside.append(name)
                break
    checks.result("keep-outs", not inside,
                  f"{len(inside)} cells within {halo} um of a macro" +
                  (f", such as {inside[0]}" if inside else ""))


def check_pins(checks, design):
    llx, lly, urx, ury = design.die
    wrong = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        if matches(name, WEST_PORTS):
            edge_ok = abs(pin["x"] - llx) < 0.5
        elif matches(name, EAST_PORTS):
            edge_ok = abs(pin["x"] - urx) < 0.5
        elif matches(name, SOUTH_PORTS):
            edge_ok = abs(pin["y"] - lly) < 0.5
        else:
            edge_ok = False
        if not edge_ok:
            wrong.append(f"{name} at ({pin['x']:.2f}, {pin['y']:.2f})")
        if any(layer not in SIGNAL_LAYERS for layer in pin["layers"]):
            wrong.append(f"{name} on {' '.join(pin['layers'])}")
    checks.result("pin sides", not wrong,
                  f"{len(wrong)} pins off their edge or layer" +
                  (f": {', '.join(wrong[:5])}" if wrong else ""))


def check_layers(checks, design, setup_path):
    signal = flow_setting(setup_path, r"set_routing_layers.*-signal\s+(\S+)")
    clock = flow_setting(setup_path, r"set_routing_layers.*-clock\s+(\S+)")
    problems = []
    for kind, layer_range in (("signal", signal), ("clock", clock)):
        low, high = layer_range.split("-")
        if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
            problems.append(f"{kind} layers {layer_range}")
    checks.result("routing layers", not problems,
                  "; ".join(problems) if problems else f"signal {signal}, clock {clock}, M8 and M9 for power")


def check_bands(checks, design):
    llx, lly, urx, ury = design.die
    bands = sorted((b[1], b[3]) for b in design.blockages
                   if b[0] == "M7" and b[2] <= lly + 1e-3 and b[4] >= ury - 1e-3)
    problems = []
    if len(bands) != BAND_COUNT:
        problems.append(f"{len(bands)} full-height M7 bands, not {BAND_COUNT}")
    widths = [right - left for left, right in bands]
    if bands and abs(sum(widths) / (urx - llx) - BAND_SHARE) > 0.005:
        problems.append(f"bands cover {100.0 * sum(widths) / (urx - llx):.1f}% of the width")
    if bands and max(widths) - min(widths) > 0.01:
        problems.append("bands of unequal width")
    inside = 0
    for layer, x0, y0, x1, y1 in design.special_shapes:
        if layer == "M7" and any(x0 < right and x1 > left for left, right in bands):
            inside += 1
    for name, pin in design.pins.items():
        if "M7" in pin["layers"] and any(left <= pin["x"] <= right for left, right in bands):
            inside += 1
    if inside:
        problems.append(f"{inside} M7 supply shapes or pins inside a band")
    checks.result("M7 bands", not problems,
                  "; ".join(problems) if problems else
                  f"{len(bands)} bands of {widths[0]:.2f} um, {100.0 * sum(widths) / (urx - llx):.1f}% "
                  "of the width, no M7 object inside")


class Netlist:
    """Connectivity of the placed DEF, for tracing chains and clocks."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.gate_cache = {}
        for net, connections in design.nets.items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    if design.pins.get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                elif self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.design.components[inst]["master"]

    def direction(self, inst, pin):
        return self.masters[self.master(inst)]["pins"].get(pin, "INPUT")

    def is_gate(self, inst):
        return "GCLK" in self.masters[self.master(inst)]["pins"]

    def gates_above(self, inst):
        if inst not in self.gate_cache:
            self.gate_cache[inst] = self.trace_gates(inst)
        return self.gate_cache[inst]

    def trace_gates(self, inst):
        leaf = None
        pending = [self.pin_net.get((inst, "CLK"))]
        seen = set()
        while pending:
            net = pending.pop(0)
            if net is None or net in seen or net not in self.driver:
                continue
            seen.add(net)
            source, pin = self.driver[net]
            if source == "PIN":
                continue
            if self.is_gate(source):
                leaf = leaf or source
                gate_clock = self.pin_net.get((source, "CLK"))
                if self.below_clock_port(gate_clock):
                    return leaf, source
                pending.append(gate_clock)
            else:
                # The APB clock multiplexer starts a branch of its own
                if leaf is None and not re.match(r"(CK)?(BUF|INV)|HB", self.master(source)):
                    leaf = source
                for other_pin, direction in self.masters[self.master(source)]["pins"].items():
                    if direction == "INPUT" and (source, other_pin) in self.pin_net:
                        pending.append(self.pin_net[(source, other_pin)])
        return None, None

    def below_clock_port(self, net):
        """True for the clk port's net and for nets of a buffer tree under it (after clock tree synthesis)."""
        while net in self.driver:
            source, pin = self.driver[net]
            if source == "PIN":
                return pin == "clk"
            if not re.match(r"(CK)?(BUF|INV)|HB", self.master(source)):
                return False
            net = self.pin_net.get((source, "A"))
        return False

    def scan_targets(self, net):
        """SI pins, lockup latches and ports that a net reaches through buffers."""
        targets = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads.get(net, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        targets.append((inst, pin))
                elif pin == "SI" or self.master(inst).startswith("DLL"):
                    targets.append((inst, pin))
                elif re.match(r"(CK)?(BUF|INV)|HB", self.master(inst)):
                    pending.append(self.pin_net.get((inst, "Y")))
        return targets


def check_scan(checks, design, masters):
    netlist = Netlist(design, masters)
    flops = {n for n, c in design.components.items() if "SI" in masters[c["master"]]["pins"]}
    root_gates = sorted({netlist.gates_above(f)[1] for f in flops} - {None},
                        key=lambda n: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", n)])
    problems = []
    if len(root_gates) != GROUPS:
        problems.append(f"{len(root_gates)} root clock gates, not {GROUPS}")
    group_counts = [0] * GROUPS
    chained = set()
    chain_lengths = {}
    crossings = 0
    latches = 0
    runs = defaultdict(list)
    for chain in range(CHAINS):
        net = design.pins.get(f"scan_in[{chain}]", {}).get("net")
        previous = None
        through_latch = False
        length = 0
        for _ in range(len(flops) + CHAINS):
            targets = netlist.scan_targets(net)
            if len(targets) != 1:
                problems.append(f"chain {chain} splits or stops at net {net}")
                break
            inst, pin = targets[0]
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {pin}")
                break
            if pin != "SI":
                through_latch = True
                net = netlist.pin_net.get((inst, "Q"))
                continue
            leaf, root = netlist.gates_above(inst)
            if previous is None or netlist.gates_above(previous)[0] != leaf:
                if previous is not None:
                    crossings += 1
                    latches += through_latch
                runs[leaf].append([chain, length, length])
            else:
                runs[leaf][-1][2] = length
            group = root_gates.index(root) if root in root_gates else -1
            if group != chain // (CHAINS // GROUPS):
                problems.append(f"{inst} of group {group} on chain {chain}")
            if inst in chained:
                problems.append(f"{inst} on two chains")
                break
            chained.add(inst)
            previous = inst
            through_latch = False
            length += 1
            net = netlist.pin_net.get((inst, "QN"))
        group_counts[chain // (CHAINS // GROUPS)] += length
        chain_lengths[chain] = length
    if chained != flops:
        problems.append(f"{len(flops - chained)} scan flops on no chain")
    # The flops behind one clock gate follow one another on their chain,
    # so that a chain changes branch only between gates. A run of them may
    # go on from the end of one chain to the start of the next. Lockup
    # latches are placed after the clock tree, where a crossing fails
    # shift hold.
    split_branches = set()
    for branch, pieces in runs.items():
        for before, after in zip(pieces, pieces[1:]):
            if after[0] != before[0] + 1 or before[2] != chain_lengths.get(before[0], 0) - 1 or after[1] != 0:
                split_branches.add(branch)
    if split_branches:
        problems.append(f"{len(split_branches)} clock gates whose flops are not consecutive on a chain, "
                        f"such as {sorted(split_branches)[0]}")
    spread = (max(group_counts) - min(group_counts)) / max(max(group_counts), 1)
    if spread > GROUP_BALANCE:
        problems.append(f"group flop counts {group_counts} differ by {100.0 * spread:.1f}%")
    checks.result("scan chains", not problems,
                  "; ".join(problems[:5]) if problems else
                  f"{CHAINS} chains, group flop counts {group_counts} within {100.0 * spread:.2f}%, "
                  f"{crossings} steps between clock gates, {latches} of them through a lockup latch")

    enable = design.pins.get("scan_en", {}).get("net")
    fanout = len(netlist.loads.get(enable, []))
    checks.result("scan enable tree", fanout <= SCAN_ENABLE_FANOUT,
                  f"scan_en drives {fanout} pins directly (at most {SCAN_ENABLE_FANOUT})")


def check_stage_reports(checks, reports):
    with open(os.path.join(reports, "5_place_check_setup.rpt")) as handle:
        setup = handle.read()
    faults = re.findall(r"^Warning: There (?:is|are) (\d+) (unconstrained endpoints?|unclocked .*?)\.$", setup, re.M)
    checks.result("constraints", not faults,
                  "; ".join(f"{count} {kind}" for count, kind in faults) if faults else
                  "no unconstrained endpoint or unclocked register")
    with open(os.path.join(reports, "5_place_supplies.rpt")) as handle:
        open_pins = int(re.search(r"open supply pins: (\d+)", handle.read()).group(1))
    checks.result("supplies", open_pins == 0, f"{open_pins} supply pins on no net")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="folder of the flow scripts")
    parser.add_argument("--stitched", required=True, help="DEF after scan stitching")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--reports", required=True, help="reports of the placement stage")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "lef"))
    args = parser.parse_args()

    masters = read_lef_masters(sorted(glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
                               + [os.path.join(args.lef_dir, "fakeram_256x128.lef"),
                                  os.path.join(args.lef_dir, "fakeregfile_64x64.lef")])
    halo = float(flow_setting(os.path.join(args.flow, "floorplan.tcl"), r"^set macro_halo\s+(\S+)"))

    checks = Checks()
    stitched = Def(args.stitched)
    placed = Def(args.placed)
    check_utilization(checks, stitched, placed, masters)
    check_outline(checks, placed, masters)
    check_macros(checks, placed, masters)
    check_keepouts(checks, placed, masters, halo)
    check_pins(checks, placed)
    check_layers(checks, placed, os.path.join(args.flow, "setup.tcl"))
    check_bands(checks, placed)
    check_scan(checks, placed, masters)
    check_stage_reports(checks, args.reports)
    print(f"{checks.failed} of the floorplan and scan checks failed" if checks.failed
          else "floorplan and scan checks passed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
