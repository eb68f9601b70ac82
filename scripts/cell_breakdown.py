#!/usr/bin/env python3
"""Cell counts of synthesized netlists and of a placed layout, by kind, unit and origin."""

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

# Kinds of cell, by master name without drive and threshold voltage
KIND_PATTERNS = [
    ("flop", r"S?DFF\w*|SDF\w*"),
    ("latch", r"DLL\w*|DHL\w*"),
    ("clock gate", r"ICG\w*"),
    ("tie", r"TIE(HI|LO)\w*"),
    ("inverter", r"INV\w*|CKINV\w*"),
    ("buffer", r"BUF\w*|HB\dx\w*"),
    ("AND, OR", r"(AND|OR)\d\w*"),
    ("NAND, NOR", r"(NAND|NOR)\d\w*"),
    ("AO, OA", r"(AO|OA)\d+x\w*"),
    ("AOI, OAI", r"(AOI|OAI)\d+x\w*"),
    ("XOR, XNOR", r"X(N)?OR\d\w*"),
    ("adder, majority", r"(FA|HA|MAJ|MAJI)x\w*"),
]
KIND_ORDER = [kind for kind, _ in KIND_PATTERNS] + ["macro"]
SEQUENTIAL = ("flop", "latch", "clock gate")

# Row cells without function, by LEF class
FILL_CLASSES = ("CORE SPACER",)
TAP_CLASSES = ("CORE WELLTAP", "ENDCAP")

# Cells that layout adds, by instance name and kind. A tie cell that drove
# several pins is split into one tie for each load, named after the load.
LAYOUT_ORIGINS = [
    ("spare cell", r"spare_[gd]\d+_\w+", None),
    ("port buffer", r"(input|output)\d+", ("buffer",)),
    ("tie cell for one load", r".+_\d+", ("tie",)),
    ("scan output buffer", r"scan_out_buffer_\d+", ("buffer",)),
    ("scan lockup latch", r"scan_lockup_\d+_\d+", ("latch",)),
    ("clock tree buffer", r"clkbuf_\S+|clkload\d+", ("buffer", "inverter")),
    ("hold buffer", r"hold\d+", ("buffer",)),
    ("repair buffer", r"(rebuffer|load_slew|split|wire|max_cap|max_length)\d+", ("buffer", "inverter")),
    ("rebuilt logic", r"remap\d+", None),
    ("cloned gate", r"clone\d+", None),
]
LAYOUT_BUFFERS = ("port buffer", "scan output buffer", "clock tree buffer", "hold buffer", "repair buffer")


def fail(message):
    sys.exit(f"cell_breakdown: {message}")


def kind_of(master):
    if master.startswith(("fakeram", "fakeregfile")):
        return "macro"
    base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)
    for kind, pattern in KIND_PATTERNS:
        if re.fullmatch(pattern, base):
            return kind
    fail(f"no kind for cell {master}")


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    """Top-level instance that a named cell sits in, engines taken together."""
    name = plain(name)
    if "." not in name:
        return None
    return re.sub(r"\[\d+\]$", "[*]", name.split(".")[0])


# LEF: class and pin directions of each master
def read_lef(paths):
    masters = {}
    current = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = {"class": "", "pins": {}}
                    masters[words[1]] = current
                    pin = None
                elif current is None:
                    continue
                elif words[0] == "CLASS":
                    current["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and pin is not None:
                    current["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] in masters:
                    current = None
    if not masters:
        fail(f"no MACRO in {' '.join(paths)}")
    return masters


def kit_lefs(platform_dir):
    paths = sorted(glob.glob(os.path.join(platform_dir, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    for name in ("fakeram_256x128.lef", "fakeregfile_64x64.lef"):
        paths.append(os.path.join(platform_dir, "lef", name))
    missing = [path for path in paths if not os.path.exists(path)]
    if missing or len(paths) < 3:
        fail(f"LEF views missing under {platform_dir}: {' '.join(missing)}")
    return paths


# Gate netlist
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+)|(\S))")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    found = []
    while True:
        match = TOKEN.match(text, position)
        if match is None:
            if text[position:].strip():
                fail(f"unparsed text at character {position}: {text[position:position + 60]!r}")
            return found
        position = match.end()
        escaped, word, number, sign = match.groups()
        found.append(escaped or word or number or sign)


class Netlist:
    """A flat gate netlist: ports, and cells with the nets on each pin."""

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.cells = {}
        with open(path) as source:
            self.parse(tokens_of(source.read()))

    def parse(self, tokens):
        index = 0

        def expect(word):
            nonlocal index
            if tokens[index] != word:
                fail(f"{self.path}: expected {word!r}, found {tokens[index]!r} at token {index}")
            index += 1

        def bits():
            """One connection: a net, a bit, a constant or a concatenation."""
            nonlocal index
            word = tokens[index]
            if word == "{":
                index += 1
                nets = []
                while True:
                    nets += bits()
                    if tokens[index] == "}":
                        index += 1
                        return nets
                    expect(",")
            index += 1
            if re.match(r"\d", word):
                return ["'" + word]
            if tokens[index] == "[":
                net = f"{plain(word)}[{tokens[index + 1]}]"
                if tokens[index + 2] != "]":
                    fail(f"{self.path}: part select on {word} is not read")
                index += 3
                return [net]
            return [plain(word)]

        expect("module")
        index += 1
        expect("(")
        while tokens[index] != ")":
            index += 1
        expect(")")
        expect(";")
        while tokens[index] != "endmodule":
            word = tokens[index]
            if word in ("input", "output", "inout", "wire"):
                index += 1
                width = 1
                if tokens[index] == "[":
                    high, low = int(tokens[index + 1]), int(tokens[index + 3])
                    if tokens[index + 2] != ":" or tokens[index + 4] != "]":
                        fail(f"{self.path}: range of a declaration is not read")
                    width = abs(high - low) + 1
                    index += 5
                names = []
                while True:
                    names.append(plain(tokens[index]))
                    index += 1
                    if tokens[index] == ";":
                        break
                    expect(",")
                expect(";")
                if word != "wire":
                    for name in names:
                        self.ports[name] = (word, width)
                continue
            master = word
            name = plain(tokens[index + 1])
            index += 2
            expect("(")
            pins = {}
            while tokens[index] != ")":
                expect(".")
                pin = tokens[index]
                index += 1
                expect("(")
                pins[pin] = bits() if tokens[index] != ")" else []
                expect(")")
                if tokens[index] == ",":
                    index += 1
            expect(")")
            expect(";")
            if name in self.cells:
                fail(f"{self.path}: cell {name} appears twice")
            self.cells[name] = (master, pins)
        if index != len(tokens) - 1:
            fail(f"{self.path}: text after endmodule")


def owners_of_cells(netlist, masters, group):
    """Unit or register of every cell. A named cell takes the one of its name.
    Other cells take the one owner of the registers and macros that their
    outputs reach, or else the one owner of those that reach their inputs.
    Cells left with several owners on both sides are shared."""
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in netlist.cells.items():
        view = masters.get(master)
        if view is None:
            fail(f"no LEF view of {master}")
        for pin, nets in pins.items():
            direction = view["pins"].get(pin)
            if direction is None:
                fail(f"{master} has no pin {pin}")
            for net in nets:
                if net.startswith("'"):
                    continue
                if direction == "OUTPUT":
                    if net in drivers:
                        fail(f"net {net} has two drivers")
                    drivers[net] = name
                else:
                    loads[net].append(name)

    owner = {}
    combinational = []
    for name, (master, _) in netlist.cells.items():
        named = group(name)
        if kind_of(master) in SEQUENTIAL + ("macro",):
            if named is None:
                fail(f"register or macro {name} has no unit in its name")
            owner[name] = named
        else:
            combinational.append(name)

    def outputs(name):
        master, pins = netlist.cells[name]
        return [net for pin, nets in pins.items() if masters[master]["pins"][pin] == "OUTPUT" for net in nets]

    def inputs(name):
        master, pins = netlist.cells[name]
        return [net for pin, nets in pins.items() if masters[master]["pins"][pin] != "OUTPUT"
                for net in nets if not net.startswith("'")]

    def reach(direction):
        """Owners reached from each combinational cell, in one sweep."""
        reached = {}
        pending = {}
        for name in combinational:
            neighbours = set()
            if direction == "out":
                for net in outputs(name):
                    neighbours.update(loads[net])
            else:
                for net in inputs(name):
                    if net in drivers:
                        neighbours.add(drivers[net])
            reached[name] = set(owner[n] for n in neighbours if n in owner)
            pending[name] = [n for n in neighbours if n not in owner]
        order = topological(pending)
        for name in order:
            for other in pending[name]:
                reached[name] |= reached[other]
        return reached

    def topological(edges):
        waiting = {name: len(targets) for name, targets in edges.items()}
        users = defaultdict(list)
        for name, targets in edges.items():
            for target in targets:
                users[target].append(name)
        ready = [name for name, count in waiting.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(edges):
            fail(f"{len(edges) - len(order)} cells lie on combinational loops")
        return order

    forward = reach("out")
    backward = reach("in")
    for name in combinational:
        named = group(name)
        if named is not None:
            owner[name] = named
        elif len(forward[name]) == 1:
            owner[name] = next(iter(forward[name]))
        elif len(backward[name]) == 1:
            owner[name] = next(iter(backward[name]))
        else:
            owner[name] = "shared"
    return owner


def table(title, header, rows, total_row=None):
    widths = [max(len(str(row[i])) for row in [header] + rows + ([total_row] if total_row else []))
              for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    numeric = [all(isinstance(row[i], int) or str(row[i]).lstrip("+-").isdigit() or row[i] == ""
                   for row in rows + ([total_row] if total_row else [])) for i in range(len(header))]

    def line(cells):
        return "  ".join(str(cell).rjust(widths[i]) if numeric[i] else str(cell).ljust(widths[i])
                         for i, cell in enumerate(cells)).rstrip()

    print(line(header))
    print(rule)
    for row in rows + ([total_row] if total_row else []):
        print(line(row))
    print(rule)
    print()


def signed(value):
    return f"{value:+d}" if value else "0"


def check_total(what, parts, total):
    if sum(parts) != total:
        fail(f"{what}: the parts add up to {sum(parts)}, not {total}")


def register_of(name):
    """Register that a named cell belongs to, without bit, bank or generate indices."""
    name = plain(name)
    if "." not in name:
        return None
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\.g_bit\[\d+\]\.bit_q$", "", name)
    head, _, last = name.rpartition(".")
    last = re.sub(r"^u_", "", re.sub(r"(\[\d+\])+$", "", last))
    return re.sub(r"\[\d+\]", "[*]", f"{head}.{last}")


# Netlists by kind and by unit or register
def netlist_counts(path, masters, group):
    netlist = Netlist(path)
    kinds = Counter()
    by_group = defaultdict(Counter)
    owner = owners_of_cells(netlist, masters, group)
    for name, (master, _) in netlist.cells.items():
        kind = kind_of(master)
        kinds[kind] += 1
        by_group[owner[name]][kind] += 1
    total = len(netlist.cells)
    check_total(f"{path} by kind", kinds.values(), total)
    check_total(f"{path} by group", [sum(c.values()) for c in by_group.values()], total)

    # The kit's flops give only QN, and synthesis keeps each register's polarity
    flop_outputs = set()
    for master, pins in netlist.cells.values():
        if kind_of(master) == "flop":
            flop_outputs.update(pins.get("QN", []) + pins.get("Q", []))
    behind = sum(1 for master, pins in netlist.cells.values()
                 if kind_of(master) == "inverter" and pins.get("A", [None])[0] in flop_outputs)
    return kinds, by_group, behind


def report_netlists(paths, labels, masters, by, least):
    group = register_of if by == "register" else unit_of
    results = [netlist_counts(path, masters, group) for path in paths]
    totals = [sum(kinds.values()) - kinds["macro"] for kinds, _, _ in results]
    several = len(paths) > 1

    def change(values):
        return [signed(values[-1] - values[0])] if several else []

    rows = []
    for kind in KIND_ORDER[:-1]:
        counts = [kinds[kind] for kinds, _, _ in results]
        if any(counts):
            rows.append([kind] + counts + change(counts))
    for column in range(len(paths)):
        check_total(f"{labels[column]} cells", [row[1 + column] for row in rows], totals[column])
    header = ["kind"] + labels + (["change"] if several else [])
    table("Standard cells by kind", header, rows, ["standard cells"] + totals + change(totals))

    behind = [count for _, _, count in results]
    table("Inverters whose input is a flop output", header,
          [["inverter behind a flop"] + behind + change(behind)])

    # Groups whose count moves by fewer than the given number of cells are taken together
    names = sorted(set().union(*(by_group.keys() for _, by_group, _ in results)),
                   key=lambda name: (name == "shared", name))
    rows = []
    rest = [0] * len(paths)
    rest_flops = [0] * len(paths)
    for name in names:
        counts = [sum(count for kind, count in by_group[name].items() if kind != "macro")
                  for _, by_group, _ in results]
        flops = [by_group[name]["flop"] for _, by_group, _ in results]
        if several and abs(counts[-1] - counts[0]) < least:
            rest = [a + b for a, b in zip(rest, counts)]
            rest_flops = [a + b for a, b in zip(rest_flops, flops)]
            continue
        rows.append([name] + [value for pair in zip(counts, flops) for value in pair] + change(counts))
    if any(rest):
        rows.append([f"others (change under {least})"]
                    + [value for pair in zip(rest, rest_flops) for value in pair] + change(rest))
    header = [by] + [value for label in labels for value in (f"{label} cells", "flops")]
    header += ["change"] if several else []
    total_row = ["all"] + [value for (kinds, _, _), total in zip(results, totals)
                           for value in (total, kinds["flop"])]
    for column in range(len(paths)):
        check_total(f"{labels[column]} by {by}", [row[1 + 2 * column] for row in rows], totals[column])
    table(f"Standard cells by {by}", header, rows, total_row + change(totals))

    if several:
        table(f"Largest changes by {by} and kind", [by, f"{labels[-1]} against {labels[0]}"],
              rows_changed(names, results, least))


def rows_changed(names, results, least):
    found = []
    for name in names:
        first = results[0][1][name]
        last = results[-1][1][name]
        changes = {kind: last[kind] - first[kind] for kind in KIND_ORDER[:-1] if last[kind] != first[kind]}
        if changes and abs(sum(changes.values())) >= least:
            largest = sorted(changes, key=lambda kind: -abs(changes[kind]))[:4]
            found.append([name, ", ".join(f"{kind} {signed(changes[kind])}" for kind in largest)])
    return found


# Placed layout
def read_components(path):
    components = {}
    declared = None
    with open(path) as layout:
        inside = False
        for number, line in enumerate(layout, 1):
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if not words:
                continue
            if words[0] != "-" or len(words) < 3:
                fail(f"{path}:{number}: component line not read: {line.strip()}")
            components[plain(words[1])] = words[2]
    if declared is None or len(components) != declared:
        fail(f"{path}: {len(components)} components read, {declared} declared")
    return components


def read_nets(path):
    """Pins on each net of a DEF, routing left out. A port shows as PIN."""
    nets = {}
    declared = None
    with open(path) as layout:
        inside = False
        name = None
        pins = []
        reading_pins = False
        for number, line in enumerate(layout, 1):
            words = line.split()
            if not inside:
                if words[:1] == ["NETS"]:
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if not words:
                continue
            if name is None:
                if words[0] != "-" or len(words) < 2:
                    fail(f"{path}:{number}: net line not read: {line.strip()}")
                name = plain(words[1])
                pins = []
                reading_pins = True
                words = words[2:]
            for index, word in enumerate(words):
                if not reading_pins:
                    break
                if word in ("+", ";"):
                    reading_pins = False
                elif word == "(":
                    if index + 3 >= len(words) or words[index + 3] != ")":
                        fail(f"{path}:{number}: net pin not read: {line.strip()}")
                    pins.append((plain(words[index + 1]), words[index + 2]))
            if words and words[-1].endswith(";"):
                nets[name] = pins
                name = None
    if declared is None or len(nets) != declared or name is not None:
        fail(f"{path}: {len(nets)} nets read, {declared} declared")
    return nets


def layout_origin(name, master, synthesized, masters):
    view = masters.get(master)
    if view is None:
        fail(f"no LEF view of {master}")
    if view["class"] == "BLOCK":
        return "macro"
    if view["class"].startswith(FILL_CLASSES):
        return "fill and decap"
    if view["class"].startswith(TAP_CLASSES):
        return "tap and endcap"
    if name in synthesized:
        return "from synthesis"
    kind = kind_of(master)
    for origin, pattern, kinds in LAYOUT_ORIGINS:
        if re.fullmatch(pattern, name) and (kinds is None or kind in kinds):
            return origin
    fail(f"no origin for {name} ({master})")


def tree_sources(components, nets, origins, masters):
    """What drives the tree of each buffer or inverter that layout added: the
    first port, register or gate behind it that layout did not add."""
    drivers = {}
    inputs = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if inst not in components:
                fail(f"net {net} names {inst}, which is no component")
            direction = masters[components[inst]]["pins"].get(re.sub(r"\[\d+\]$", "", pin))
            if direction is None:
                fail(f"{components[inst]} has no pin {pin}")
            if direction == "OUTPUT":
                drivers[net] = inst
            else:
                inputs[inst, pin] = net
    ports = {net for net, pins in nets.items() if any(inst == "PIN" for inst, _ in pins)}

    def added_buffer(inst):
        return origins[inst] in LAYOUT_BUFFERS and kind_of(components[inst]) in ("buffer", "inverter")

    sources = {}
    for inst in components:
        if not added_buffer(inst):
            continue
        current = inst
        for _ in range(len(components)):
            net = inputs.get((current, "A"))
            if net is None:
                fail(f"{current} has no net on its input")
            driver = drivers.get(net)
            if driver is None:
                if net not in ports:
                    fail(f"net {net} has no driver")
                sources[inst] = f"port {net}"
                break
            if not added_buffer(driver):
                kind = kind_of(components[driver])
                unit = unit_of(driver)
                source = "register" if kind == "flop" else "gate"
                sources[inst] = f"{source} in {unit}" if unit else source
                break
            current = driver
        else:
            fail(f"the tree of {inst} has no source")
    return sources


def hold_sinks(components, nets, origins, masters):
    """Pins that each hold buffer feeds, through the buffers that layout added."""
    outputs = {}
    loads = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                loads[net].append(("PIN", "port"))
            elif masters[components[inst]]["pins"].get(re.sub(r"\[\d+\]$", "", pin)) == "OUTPUT":
                outputs[inst] = net
            else:
                loads[net].append((inst, pin))

    def reached(inst, depth):
        if depth > 100:
            fail(f"buffer chain through {inst} does not end")
        pins = set()
        for load, pin in loads[outputs.get(inst)]:
            if load != "PIN" and origins[load] in LAYOUT_BUFFERS:
                pins |= reached(load, depth + 1)
            else:
                pins.add(pin if load != "PIN" else "port")
        return pins

    found = Counter()
    for inst, origin in origins.items():
        if origin != "hold buffer":
            continue
        pins = reached(inst, 0)
        if pins == {"SI"}:
            found["scan inputs of flops only"] += 1
        elif pins == {"D"}:
            found["data inputs of flops only"] += 1
        else:
            found["macro pins, ports or several kinds"] += 1
    return found


def report_layout(path, synthesized_path, stage_paths, masters):
    synthesized = Netlist(synthesized_path).cells
    components = read_components(path)

    origins = {}
    counts = Counter()
    kept = Counter()
    resized = 0
    swapped = 0
    for name, master in components.items():
        origin = layout_origin(name, master, synthesized, masters)
        origins[name] = origin
        counts[origin] += 1
        if origin == "from synthesis":
            kind = kind_of(master)
            kept[kind] += 1
            before = synthesized[name][0]
            if kind == "flop" and master.startswith("SDF") and not before.startswith("SDF"):
                swapped += 1
            elif master != before:
                resized += 1
    check_total(f"{path} by origin", counts.values(), len(components))

    physical = ("macro", "fill and decap", "tap and endcap")
    placed = len(components) - sum(counts[origin] for origin in physical)
    dropped = Counter(kind_of(master) for name, (master, _) in synthesized.items() if name not in components)
    synthesized_cells = sum(1 for master, _ in synthesized.values() if kind_of(master) != "macro")
    added = [origin for origin, _, _ in LAYOUT_ORIGINS]

    rows = [["synthesized standard cells", synthesized_cells]]
    for kind in KIND_ORDER[:-1]:
        if dropped[kind]:
            rows.append([f"removed in layout: {kind}", -dropped[kind]])
    for origin in added:
        if counts[origin]:
            rows.append([f"added: {origin}", counts[origin]])
    check_total("placed cells from the synthesized netlist", [row[1] for row in rows], placed)
    table("Placed cells against the synthesized netlist", ["step", "cells"], rows, ["placed cells", placed])

    rows = [[kind, kept[kind]] for kind in KIND_ORDER[:-1] if kept[kind]]
    check_total("synthesized cells kept", [row[1] for row in rows], counts["from synthesis"])
    table(f"Synthesized cells in the layout ({swapped} flops swapped to scan flops, "
          f"{resized} other cells resized or moved to another threshold voltage)",
          ["kind", "cells"], rows, ["kept from synthesis", counts["from synthesis"]])

    rows = [[origin, counts[origin]] for origin in physical]
    check_total(f"{path} components", [placed] + [row[1] for row in rows], len(components))
    table("All components", ["part", "components"], [["placed cells", placed]] + rows,
          ["components", len(components)])

    # Ports that feed fewer than ten of these cells are taken together
    nets = read_nets(path)
    sources = tree_sources(components, nets, origins, masters)
    per_port = Counter(source for source in sources.values() if source.startswith("port "))
    by_source = defaultdict(Counter)
    for inst, source in sources.items():
        if per_port[source] and per_port[source] < 10:
            source = "other ports"
        by_source[origins[inst]][source] += 1
    rows = []
    for origin in added:
        ranked = sorted(by_source[origin].items(), key=lambda item: -item[1])
        rows += [[origin, source, count] for source, count in ranked[:5]]
        rest = sum(count for _, count in ranked[5:])
        if rest:
            rows.append([origin, "other sources", rest])
    check_total("buffers by source", [row[2] for row in rows], len(sources))
    table("Buffers and inverters that layout added, by the source of their tree",
          ["origin", "source", "cells"], rows, ["all", "", len(sources)])

    sinks = hold_sinks(components, nets, origins, masters)
    check_total("hold buffers by sink", sinks.values(), counts["hold buffer"])
    table("Hold buffers by the pins that they feed", ["pins", "cells"], sorted(sinks.items()),
          ["hold buffers", counts["hold buffer"]])

    if stage_paths:
        report_stages(synthesized, stage_paths, components, origins, physical, masters)


def report_stages(synthesized, stage_paths, components, origins, physical, masters):
    labels = []
    counts = {}
    first = {}
    for entry in stage_paths:
        label, _, path = entry.partition("=")
        if not path:
            fail(f"stage {entry} is not LABEL=DEF")
        labels.append(label)
        counts[label] = Counter()
        for name, master in read_components(path).items():
            counts[label][layout_origin(name, master, synthesized, masters)] += 1
            first.setdefault(name, label)

    order = ["from synthesis"] + [origin for origin, _, _ in LAYOUT_ORIGINS]
    rows = [[origin] + [counts[label][origin] for label in labels]
            for origin in order if any(counts[label][origin] for label in labels)]
    totals = ["placed cells"] + [sum(count for origin, count in counts[label].items()
                                     if origin not in physical) for label in labels]
    for column in range(1, len(labels) + 1):
        check_total(f"stage {labels[column - 1]}", [row[column] for row in rows], totals[column])
    table("Placed cells by origin at the end of each stage", ["origin"] + labels, rows, totals)

    dated = defaultdict(Counter)
    for name, origin in origins.items():
        if origin in physical or origin == "from synthesis":
            continue
        if name not in first:
            fail(f"{name} is in none of the stages given")
        dated[origin][first[name]] += 1
    rows = [[origin] + [dated[origin][label] for label in labels] + [sum(dated[origin].values())]
            for origin in order[1:] if dated[origin]]
    table("Added cells of the last layout by the stage that first has them",
          ["origin"] + labels + ["all"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform-dir", default=os.environ.get("PLATFORM_DIR",
                                                                  "/opt/orfs/flow/platforms/asap7"))
    commands = parser.add_subparsers(dest="command", required=True)
    netlists = commands.add_parser("netlist", help="netlists by kind and unit, the first against the last")
    netlists.add_argument("netlists", nargs="+", metavar="LABEL=NETLIST")
    netlists.add_argument("--by", choices=("unit", "register"), default="unit")
    netlists.add_argument("--least", type=int, default=0,
                          help="show a unit or register only if it changes by this many cells")
    layout = commands.add_parser("layout", help="a placed DEF against its synthesized netlist")
    layout.add_argument("def_file", metavar="DEF")
    layout.add_argument("--netlist", required=True, help="synthesized netlist")
    layout.add_argument("--stage", action="append", default=[], metavar="LABEL=DEF",
                        help="earlier layouts, in flow order, to date the added cells")
    arguments = parser.parse_args()

    masters = read_lef(kit_lefs(arguments.platform_dir))
    if arguments.command == "netlist":
        labels = []
        paths = []
        for entry in arguments.netlists:
            label, _, path = entry.partition("=")
            if not path:
                fail(f"netlist {entry} is not LABEL=NETLIST")
            labels.append(label)
            paths.append(path)
        report_netlists(paths, labels, masters, arguments.by, arguments.least)
    else:
        report_layout(arguments.def_file, arguments.netlist, arguments.stage, masters)
    return 0


if __name__ == "__main__":
    sys.exit(main())
