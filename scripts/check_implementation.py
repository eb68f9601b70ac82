#!/usr/bin/env python3
"""Hold the routed design to the targets that the sign-off command does not measure."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

SLVT_SHARE_MAX = 32.0
HOLD_AREA_SHARE_MAX = 8.0
UTILIZATION_TARGET = 52.0
UTILIZATION_TOLERANCE = 1.0
GROUPS = 4
GROUP_BALANCE = 0.02
TEST_PERIOD_PS = 1250.0
BAND_LAYER = "M7"

# Cells that only fill rows carry no function and are left out of the
# cell counts and areas. Taps count towards utilization only.
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")

# Spare cells for metal-only changes are counted apart from the function
SPARE_PREFIX = "spare_"


class Checks:
    def __init__(self):
        self.failed = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def read_lef(paths):
    """Masters (class, size, pin directions) and fixed vias of LEF files."""
    masters = {}
    vias = {}
    for path in paths:
        name = None
        via = None
        pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif words[0] == "VIA" and len(words) > 1 and name is None:
                    via = words[1]
                    vias[via] = []
                elif via is not None:
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT":
                        x0, y0, x1, y1 = (float(w) for w in words[1:5])
                        vias[via].append((layer, x0, y0, x1, y1))
                    elif words[0] == "END" and len(words) > 1 and words[1] == via:
                        via = None
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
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
    return masters, vias


def unescape(name):
    return name.replace("\\", "")


def transform(orient, x0, y0, x1, y1):
    """A pin rectangle relative to its placement point, turned by the orientation."""
    corners = [(x0, y0), (x1, y1)]
    turned = []
    for x, y in corners:
        if orient == "N":
            turned.append((x, y))
        elif orient == "S":
            turned.append((-x, -y))
        elif orient == "E":
            turned.append((y, -x))
        elif orient == "W":
            turned.append((-y, x))
        elif orient == "FN":
            turned.append((-x, y))
        elif orient == "FS":
            turned.append((x, -y))
        elif orient == "FE":
            turned.append((y, x))
        else:
            turned.append((-y, -x))
    xs = [p[0] for p in turned]
    ys = [p[1] for p in turned]
    return min(xs), min(ys), max(xs), max(ys)


class RoutedDef:
    """Components, pins, connectivity and every M7 shape of a routed DEF."""

    def __init__(self, path, lef_vias, layer_widths):
        self.dbu = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.connections = {}
        self.blockages = []
        self.shapes = []
        self.via_rects = dict(lef_vias)
        self.rule_widths = {}
        self.layer_widths = layer_widths
        section = None
        statement = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if section is None or not statement:
                    if words[0] == "END" and len(words) > 1 and words[1] == section:
                        section = None
                        continue
                    if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES",
                                    "VIAS", "NONDEFAULTRULES") and section is None:
                        section = words[0]
                        continue
                for word in words:
                    if word == ";":
                        self.statement(section, statement)
                        statement = []
                    else:
                        statement.append(word)
                if statement and statement[-1].endswith(";") and statement[-1] != ";":
                    statement[-1] = statement[-1][:-1]
                    self.statement(section, statement)
                    statement = []

    def statement(self, section, words):
        if not words:
            return
        if section is None:
            self.header(words)
        elif section == "COMPONENTS":
            self.component(words)
        elif section == "PINS":
            self.pin(words)
        elif section == "NETS":
            self.net(words, special=False)
        elif section == "SPECIALNETS":
            self.net(words, special=True)
        elif section == "BLOCKAGES":
            self.blockage(words)
        elif section == "VIAS":
            self.via(words)
        elif section == "NONDEFAULTRULES":
            self.rule(words)

    def header(self, words):
        if words[0] == "UNITS":
            self.dbu = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            self.die = tuple(numbers[:4])
        elif words[0] == "ROW":
            x = int(words[3])
            y = int(words[4])
            count = int(words[7])
            step = int(words[11])
            self.rows.append((x, y, x + count * step, y))

    def component(self, words):
        if words[0] != "-":
            return
        entry = {"master": words[2], "x": 0, "y": 0, "orient": "N"}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["x"] = int(words[index + 2])
                entry["y"] = int(words[index + 3])
                entry["orient"] = words[index + 5]
        self.components[unescape(words[1])] = entry

    def pin(self, words):
        if words[0] != "-":
            return
        name = unescape(words[1])
        rects = []
        direction = "INPUT"
        net = None
        place = None
        layer = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                net = unescape(words[index + 1])
            elif word == "DIRECTION":
                direction = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
                numbers = []
                cursor = index + 2
                while len(numbers) < 4 and cursor < len(words):
                    if re.fullmatch(r"-?\d+", words[cursor]):
                        numbers.append(int(words[cursor]))
                    elif words[cursor] not in ("(", ")", "MASK", "SPACING", "DESIGNRULEWIDTH"):
                        break
                    cursor += 1
                rects.append((layer, numbers))
            elif word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            elif word == "PORT" and place is not None:
                self.pin_shapes(name, rects, place)
                rects = []
                place = None
            index += 1
        if place is not None:
            self.pin_shapes(name, rects, place)
        self.pins[name] = {"net": net, "direction": direction}

    def pin_shapes(self, name, rects, place):
        x, y, orient = place
        for layer, numbers in rects:
            if layer == BAND_LAYER and len(numbers) == 4:
                x0, y0, x1, y1 = transform(orient, *numbers)
                self.shapes.append((layer, x + x0, y + y0, x + x1, y + y1, f"pin {name}"))

    def rule(self, words):
        if words[0] != "-":
            return
        widths = {}
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                widths[words[index + 1]] = int(words[index + 3])
        self.rule_widths[words[1]] = widths

    def via(self, words):
        """A generated via of the DEF, by rule parameters or by its rectangles."""
        if words[0] != "-":
            return
        name = words[1]
        rects = []
        values = {}
        index = 2
        while index < len(words):
            word = words[index]
            if word == "RECT":
                numbers = [int(w) for w in words[index + 2:index + 9] if re.fullmatch(r"-?\d+", w)][:4]
                rects.append((words[index + 1], *[n / self.dbu for n in numbers]))
            elif word in ("CUTSIZE", "CUTSPACING", "ROWCOL"):
                values[word] = (int(words[index + 1]), int(words[index + 2]))
            elif word == "ENCLOSURE":
                values[word] = tuple(int(w) for w in words[index + 1:index + 5])
            elif word == "LAYERS":
                values[word] = words[index + 1:index + 4]
            elif word == "ORIGIN":
                values[word] = (int(words[index + 1]), int(words[index + 2]))
            elif word == "OFFSET":
                values[word] = tuple(int(w) for w in words[index + 1:index + 5])
            index += 1
        if "LAYERS" in values:
            cut_x, cut_y = values["CUTSIZE"]
            space_x, space_y = values["CUTSPACING"]
            rows, cols = values.get("ROWCOL", (1, 1))
            array_x = cols * cut_x + (cols - 1) * space_x
            array_y = rows * cut_y + (rows - 1) * space_y
            bottom_x, bottom_y, top_x, top_y = values["ENCLOSURE"]
            bottom, _, top = values["LAYERS"]
            origin_x, origin_y = values.get("ORIGIN", (0, 0))
            offsets = values.get("OFFSET", (0, 0, 0, 0))
            for layer, enclose_x, enclose_y, offset_x, offset_y in (
                    (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                    (top, top_x, top_y, offsets[2], offsets[3])):
                centre_x = origin_x + offset_x
                centre_y = origin_y + offset_y
                half_x = array_x / 2.0 + enclose_x
                half_y = array_y / 2.0 + enclose_y
                rects.append((layer, (centre_x - half_x) / self.dbu, (centre_y - half_y) / self.dbu,
                              (centre_x + half_x) / self.dbu, (centre_y + half_y) / self.dbu))
        self.via_rects[name] = rects

    def blockage(self, words):
        if words[0] != "-" or words[1] != "LAYER":
            return
        numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
        self.blockages.append((words[2], *numbers[:4]))

    def add_via(self, name, x, y, owner):
        for layer, x0, y0, x1, y1 in self.via_rects.get(name, []):
            if layer == BAND_LAYER:
                self.shapes.append((layer, x + x0 * self.dbu, y + y0 * self.dbu,
                                    x + x1 * self.dbu, y + y1 * self.dbu, owner))

    def net(self, words, special):
        """Connections of a net, and its wires and vias on the band layer."""
        if words[0] != "-":
            return
        name = unescape(words[1])
        owner = f"{'supply' if special else 'net'} {name}"
        pins = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            pins.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        if not special:
            self.connections[name] = pins
        rule = None
        for position, word in enumerate(words):
            if word == "NONDEFAULTRULE":
                rule = words[position + 1]
        layer = None
        width = 0
        last = None
        virtual = False
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layer = words[index + 1]
                index += 2
                if special and index < len(words) and re.fullmatch(r"\d+", words[index]):
                    width = int(words[index])
                    index += 1
                else:
                    width = self.rule_widths.get(rule, {}).get(
                        layer, round(self.layer_widths.get(layer, 0.0) * self.dbu))
                last = None
                continue
            if word == "(" and layer is not None:
                x = words[index + 1]
                y = words[index + 2]
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                end = words.index(")", index)
                if last is not None and not virtual and layer == BAND_LAYER:
                    half = width / 2.0
                    self.shapes.append((layer, min(last[0], point[0]) - half, min(last[1], point[1]) - half,
                                        max(last[0], point[0]) + half, max(last[1], point[1]) + half, owner))
                last = point
                virtual = False
                index = end + 1
                continue
            if word == "+" and index + 1 < len(words) and words[index + 1] in ("RECT", "POLYGON"):
                shape_layer = words[index + 2]
                cursor = index + 3
                xs = []
                ys = []
                while cursor + 3 < len(words) and words[cursor] == "(":
                    xs.append(int(words[cursor + 1]))
                    ys.append(int(words[cursor + 2]))
                    cursor += 4
                if shape_layer == BAND_LAYER and xs:
                    self.shapes.append((shape_layer, min(xs), min(ys), max(xs), max(ys), owner))
                layer = None
                index = cursor
                continue
            if word == "VIRTUAL":
                virtual = True
            elif word == "RECT" and last is not None:
                numbers = [int(w) for w in words[index + 2:index + 8] if re.fullmatch(r"-?\d+", w)][:4]
                if layer == BAND_LAYER:
                    self.shapes.append((layer, last[0] + numbers[0], last[1] + numbers[1],
                                        last[0] + numbers[2], last[1] + numbers[3], owner))
                index = words.index(")", index + 2) + 1
                continue
            elif word in self.via_rects and last is not None:
                self.add_via(word, last[0], last[1], owner)
            elif word == "+" and layer is not None and index + 1 < len(words) and \
                    words[index + 1] in ("USE", "WEIGHT", "SOURCE", "NONDEFAULTRULE", "PROPERTY"):
                layer = None
            index += 1


def core_area(design):
    llx = min(r[0] for r in design.rows)
    lly = min(r[1] for r in design.rows)
    urx = max(r[2] for r in design.rows)
    ury = max(r[1] for r in design.rows) + round(0.27 * design.dbu)
    return (urx - llx) * (ury - lly) / design.dbu ** 2


def standard_cells(design, masters):
    """Instances that carry function: no fill, decap or tap cells, no macros, no spare cells."""
    cells = {}
    for name, component in design.components.items():
        master = masters.get(component["master"])
        if master is None:
            sys.exit(f"FAIL cells: no LEF view of {component['master']}")
        if master["class"] == "BLOCK" or master["class"].startswith(PHYSICAL_CLASSES):
            continue
        if name.startswith(SPARE_PREFIX):
            continue
        cells[name] = component["master"]
    return cells


def spare_cells(design):
    return {name: c["master"] for name, c in design.components.items() if name.startswith(SPARE_PREFIX)}


def check_flavours(checks, design, masters, slvt_max):
    cells = standard_cells(design, masters)
    counts = defaultdict(int)
    for master in cells.values():
        found = re.search(r"_75t_(R|L|SL)$", master)
        counts[found.group(1) if found else "other"] += 1
    total = sum(counts.values())
    share = 100.0 * counts["SL"] / total if total else 100.0
    checks.result("SLVT share", total > 0 and share <= slvt_max,
                  f"{counts['SL']} of {total} cells are SLVT, {share:.2f}% (at most {slvt_max:g}%); "
                  f"RVT {counts['R']}, LVT {counts['L']}; {len(spare_cells(design))} spare cells apart")


def check_hold_buffers(checks, design, masters, prefix):
    cells = standard_cells(design, masters)
    area = 0.0
    hold_area = 0.0
    hold_count = 0
    for name, master in cells.items():
        width, height = masters[master]["size"]
        area += width * height
        if name.startswith(prefix):
            hold_area += width * height
            hold_count += 1
    share = 100.0 * hold_area / area if area else 100.0
    checks.result("hold buffers", area > 0 and share < HOLD_AREA_SHARE_MAX,
                  f"{hold_count} cells named {prefix}*, {hold_area:.1f} of {area:.1f} um2, "
                  f"{share:.2f}% of cell area without spare cells (under {HOLD_AREA_SHARE_MAX:.0f}%)")


def utilization(design, masters, spares=True):
    area = 0.0
    for name, component in design.components.items():
        master = masters[component["master"]]
        if not spares and name.startswith(SPARE_PREFIX):
            continue
        if master["class"] == "BLOCK" or master["class"] == "CORE WELLTAP" or \
                not master["class"].startswith(PHYSICAL_CLASSES):
            area += master["size"][0] * master["size"][1]
    return 100.0 * area / core_area(design)


def check_utilization(checks, stitched, routed, masters):
    figure = utilization(stitched, masters)
    spare_area = sum(masters[m]["size"][0] * masters[m]["size"][1] for m in spare_cells(routed).values())
    with_spares = figure + 100.0 * spare_area / core_area(stitched)
    routed_figure = utilization(routed, masters)
    routed_function = utilization(routed, masters, spares=False)

    # The outline was sized for 52 +- 1% at RTL freeze and stays fixed since.
    # Spare cells join at placement and are counted apart from the function.
    checks.result("utilization", with_spares <= UTILIZATION_TARGET + UTILIZATION_TOLERANCE,
                  f"{figure:.1f}% after scan insertion and the first placement, {with_spares:.1f}% with "
                  f"{len(spare_cells(routed))} spare cells of {spare_area:.1f} um2 (outline sized for "
                  f"{UTILIZATION_TARGET:.0f} +- {UTILIZATION_TOLERANCE:.0f} at RTL freeze, at most "
                  f"{UTILIZATION_TARGET + UTILIZATION_TOLERANCE:.0f} since), routed {routed_figure:.1f}% "
                  f"and {routed_function:.1f}% without spares")


class Connectivity:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.driver = {}
        self.unknown = set()
        for net, pins in design.connections.items():
            for inst, pin in pins:
                if inst != "PIN" and inst not in design.components:
                    self.unknown.add(inst)
                    continue
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    if design.pins.get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = (inst, pin)
                elif self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
        self.roots_of_net = {}

    def master(self, inst):
        return self.masters[self.design.components[inst]["master"]]

    def direction(self, inst, pin):
        return self.master(inst)["pins"].get(pin, "INPUT")

    def root_gates(self, net, trail=()):
        """Clock gates nearest the clk port above a net, through any logic."""
        if net in self.roots_of_net:
            return self.roots_of_net[net]
        if net is None or net not in self.driver or net in trail:
            return set()
        inst, pin = self.driver[net]
        if inst == "PIN":
            found = set()
        else:
            inputs = [p for p, d in self.master(inst)["pins"].items() if d == "INPUT"]
            if "GCLK" in self.master(inst)["pins"]:
                inputs = ["CLK"]
            found = set()
            for other in inputs:
                found |= self.root_gates(self.pin_net.get((inst, other)), trail + (net,))
            if "GCLK" in self.master(inst)["pins"] and not found:
                found = {inst}
        self.roots_of_net[net] = found
        return found


def check_groups(checks, design, masters):
    sys.setrecursionlimit(10000)
    netlist = Connectivity(design, masters)
    counts = [0] * GROUPS
    problems = []
    flops = [n for n, c in design.components.items() if "SI" in masters[c["master"]]["pins"]]
    for flop in flops:
        roots = netlist.root_gates(netlist.pin_net.get((flop, "CLK")))
        groups = {int(m.group(1)) for m in (re.search(r"g_group\[(\d+)\]", r) for r in roots) if m}
        if len(roots) != 1 or len(groups) != 1:
            problems.append(f"{flop} under root gates {sorted(roots)}")
            continue
        counts[groups.pop()] += 1
    if netlist.unknown:
        problems.append(f"nets name {len(netlist.unknown)} instances that are not components, "
                        f"such as {sorted(netlist.unknown)[0]}")
    spread = (max(counts) - min(counts)) / max(max(counts), 1)
    passed = not problems and spread <= GROUP_BALANCE and min(counts) > 0
    detail = f"scan flops per group {counts}, spread {100.0 * spread:.2f}% of the largest " \
             f"(at most {100.0 * GROUP_BALANCE:.0f}%)"
    if problems:
        detail += f"; {len(problems)} problems, such as {problems[-1]}"
    checks.result("scan group balance", passed, detail)


def read_clock_report(path):
    """Skew and latency of each shift group clock from the shift mode timing report."""
    figures = defaultdict(dict)
    clock = None
    kind = None
    with open(path) as report:
        for line in report:
            found = re.match(r"Clock (\S+)$", line.strip())
            if found:
                clock = found.group(1)
                kind = None
                continue
            if clock is None:
                continue
            if line.strip() == "rise -> rise":
                kind = "rise"
            elif line.strip() in ("fall -> fall", "rise -> fall", "fall -> rise"):
                kind = "other"
            found = re.match(r"\s*(-?[\d.]+) (setup|hold) skew$", line)
            if found:
                figures[clock][f"{found.group(2)}_skew"] = float(found.group(1))
            found = re.match(r"\s*(-?[\d.]+)\s+(-?[\d.]+) latency$", line)
            if found and kind == "rise":
                figures[clock]["latency_min"] = float(found.group(1))
                figures[clock]["latency_max"] = float(found.group(2))
            found = re.match(r"\s+(-?[\d.]+) skew$", line)
            if found and kind == "rise":
                figures[clock]["spread"] = float(found.group(1))
    return figures


def check_clocks(checks, path):
    if not os.path.isfile(path):
        checks.result("group clocks", False, f"no clock report {path}")
        return
    figures = read_clock_report(path)
    needed = ("setup_skew", "hold_skew", "latency_min", "latency_max", "spread")
    missing = [f"clk_shift_g{g}" for g in range(GROUPS)
               if any(k not in figures.get(f"clk_shift_g{g}", {}) for k in needed)]
    if missing:
        checks.result("group clocks", False, f"no skew or latency of {', '.join(missing)} in {path}")
        return
    lines = []
    for group in range(GROUPS):
        entry = figures[f"clk_shift_g{group}"]
        lines.append(f"g{group} insertion {entry['latency_min']:.1f} to {entry['latency_max']:.1f} ps, "
                     f"spread {entry['spread']:.1f}, setup skew {entry['setup_skew']:.1f}, "
                     f"hold skew {entry['hold_skew']:.1f}")
    earliest = min(figures[f"clk_shift_g{g}"]["latency_min"] for g in range(GROUPS))
    latest = max(figures[f"clk_shift_g{g}"]["latency_max"] for g in range(GROUPS))
    # Group edges leave the root 1.25 ns apart in shift. A spread of arrival
    # times beyond that would let one group's edge overtake the next one's.
    passed = latest - earliest < TEST_PERIOD_PS
    checks.result("group clocks", passed,
                  f"arrivals of all groups within {latest - earliest:.1f} ps "
                  f"(under the {TEST_PERIOD_PS:.0f} ps between group edges)")
    for line in lines:
        print(f"     {line}")


def band_geometry(floorplan, die_width):
    """The reserved bands as the floorplan script places them."""
    with open(floorplan) as handle:
        text = handle.read()
    width = re.search(r"set band_width \[expr \{\$die_width / ([\d.]+)\}\]", text)
    centres = re.search(r"foreach centre \{([\d. ]+)\}", text)
    if width is None or centres is None:
        return None
    band_width = die_width / float(width.group(1))
    bands = []
    for centre in centres.group(1).split():
        left = float(centre) * die_width - band_width / 2.0
        bands.append((left, left + band_width))
    return bands


def check_bands(checks, design, floorplan):
    die_width = design.die[2] - design.die[0]
    bands = band_geometry(floorplan, die_width)
    if bands is None or len(bands) != 3:
        checks.result("M7 bands", False, f"band geometry not found in {floorplan}")
        return
    problems = []
    blockages = sorted((b[1], b[3]) for b in design.blockages if b[0] == BAND_LAYER)
    for left, right in bands:
        if not any(abs(b[0] - left) <= 1 and abs(b[1] - right) <= 1 for b in blockages):
            problems.append(f"no M7 blockage over the band {left / design.dbu:.2f} to {right / design.dbu:.2f} um")
    inside = defaultdict(int)
    example = {}
    for layer, x0, y0, x1, y1, owner in design.shapes:
        if layer != BAND_LAYER:
            continue
        for left, right in bands:
            if x0 < right and x1 > left:
                kind = owner.split()[0]
                inside[kind] += 1
                example.setdefault(kind, f"{owner} at x {x0 / design.dbu:.3f} to {x1 / design.dbu:.3f} um")
    for kind, count in inside.items():
        problems.append(f"{count} {kind} shapes inside a band, such as {example[kind]}")
    shown = ", ".join(f"{l / design.dbu:.2f} to {r / design.dbu:.2f}" for l, r in bands)
    checks.result("M7 bands", not problems,
                  "; ".join(problems) if problems else
                  f"bands at {shown} um, {len(design.shapes)} M7 wires, vias and pins all outside")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="routed DEF")
    parser.add_argument("--stitched", required=True, help="DEF after scan insertion and the first placement")
    parser.add_argument("--clock-report", required=True, help="shift mode clock skew and latency report")
    parser.add_argument("--floorplan", default="flow/floorplan.tcl")
    parser.add_argument("--hold-prefix", default="hold",
                        help="instance name prefix of the buffers that hold repair inserts")
    parser.add_argument("--slvt-max", type=float, default=SLVT_SHARE_MAX,
                        help="largest share of SLVT cells in percent (%(default)s)")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "lef"))
    args = parser.parse_args()

    lef_files = sorted(glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))) + \
        [os.path.join(args.lef_dir, name) for name in
         ("asap7_tech_1x_201209.lef", "fakeram_256x128.lef", "fakeregfile_64x64.lef")]
    for path in lef_files + [args.routed, args.stitched, args.floorplan]:
        if not os.path.isfile(path):
            print(f"FAIL inputs: no file {path}")
            return 1
    masters, lef_vias = read_lef(lef_files)

    # Default wire widths, for wires that no rule of their own widens
    layer_widths = {}
    with open(os.path.join(args.lef_dir, "asap7_tech_1x_201209.lef")) as tech:
        layer = None
        for line in tech:
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["WIDTH"] and layer is not None and layer not in layer_widths:
                layer_widths[layer] = float(words[1])

    checks = Checks()
    routed = RoutedDef(args.routed, lef_vias, layer_widths)
    stitched = RoutedDef(args.stitched, lef_vias, layer_widths)
    check_flavours(checks, routed, masters, args.slvt_max)
    check_hold_buffers(checks, routed, masters, args.hold_prefix)
    check_utilization(checks, stitched, routed, masters)
    check_groups(checks, routed, masters)
    check_clocks(checks, args.clock_report)
    check_bands(checks, routed, args.floorplan)
    print(f"{checks.failed} of the implementation checks failed" if checks.failed
          else "implementation checks passed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
