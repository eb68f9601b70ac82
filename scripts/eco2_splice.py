#!/usr/bin/env python3
"""Hold, trim and splice the wiring of an ECO's changed nets in a routed DEF."""

import argparse
import re
import sys
from collections import defaultdict

NET_CLASSES = ("new", "gain", "lose", "both")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class SpliceError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# Technology and cells

class Library:
    def __init__(self, lef_files, dbu):
        self.dbu = dbu
        self.layers = []
        self.layer_type = {}
        self.width = {}
        self.spacing = {}
        self.corner_spacing = {}
        self.vias = {}
        self.macros = {}
        for path in lef_files:
            self.read_lef(path)

    def um(self, value):
        return int(round(float(value) * self.dbu))

    def read_lef(self, path):
        with open(path) as lef:
            lines = [line.split("#")[0].split() for line in lef]
        index = 0
        while index < len(lines):
            words = lines[index]
            index += 1
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                index = self.read_layer(lines, index, words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                index = self.read_via(lines, index, words[1])
            elif words[0] == "MACRO":
                index = self.read_macro(lines, index, words[1])

    def read_layer(self, lines, index, name):
        if name not in self.layer_type:
            self.layers.append(name)
        corner_property = False
        while index < len(lines):
            words = lines[index]
            index += 1
            if words[:2] == ["END", name]:
                break
            if "LEF58_CORNERSPACING" in words:
                corner_property = True
            elif corner_property and "SPACING" in words and name not in self.corner_spacing:
                self.corner_spacing[name] = self.um(words[words.index("SPACING") + 1])
            if corner_property and words[-2:] == ['"', ";"]:
                corner_property = False
            if words[:1] == ["SPACING"] and len(words) == 3 and name not in self.spacing:
                self.spacing[name] = self.um(words[1])
            elif words[:1] == ["TYPE"]:
                self.layer_type[name] = words[1]
            elif words[:1] == ["WIDTH"] and len(words) == 3 and name not in self.width:
                self.width[name] = self.um(words[1])
        self.layer_type.setdefault(name, "")
        return index

    def read_via(self, lines, index, name):
        shapes = []
        layer = None
        while index < len(lines):
            words = lines[index]
            index += 1
            if words[:2] == ["END", name]:
                break
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(self.um(v) for v in words[1:5])))
        self.vias[name] = shapes
        return index

    def read_macro(self, lines, index, name):
        size = (0, 0)
        pins = {}
        pin = None
        layer = None
        in_port = False
        while index < len(lines):
            words = lines[index]
            index += 1
            if words[:2] == ["END", name]:
                break
            if words[:1] == ["SIZE"]:
                size = (self.um(words[1]), self.um(words[3]))
            elif words[:1] == ["PIN"]:
                pin = words[1]
                pins[pin] = []
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif pin and words[:1] == ["PORT"]:
                in_port = True
            elif pin and in_port and words[:1] == ["END"]:
                in_port = False
            elif pin and words[:1] == ["LAYER"]:
                layer = words[1]
            elif pin and words[:1] == ["RECT"]:
                pins[pin].append((layer, tuple(self.um(v) for v in words[1:5])))
            elif pin and words[:1] == ["POLYGON"]:
                raise SpliceError(f"polygon pin {name}/{pin} is not handled")
        self.macros[name] = (size, pins)
        return index

    def metal_layers(self, via):
        return [layer for layer, _ in self.vias[via] if self.layer_type.get(layer) == "ROUTING"]


def transform(rect, location, orient, size):
    x0, y0, x1, y1 = rect
    x, y = location
    width, height = size
    if orient == "N":
        box = (x0, y0, x1, y1)
    elif orient == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orient == "FN":
        box = (width - x1, y0, width - x0, y1)
    elif orient == "FS":
        box = (x0, height - y1, x1, height - y0)
    else:
        raise SpliceError(f"orientation {orient} is not handled")
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


# DEF text

class Def:
    """A DEF file as lines, with the NETS section cut into net blocks."""

    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.path = path
        self.dbu = 1000
        self.nets_start = self.nets_end = None
        self.special_start = self.special_end = None
        self.blockages = None
        self.components = (None, None)
        self.ndr = {}
        for number, line in enumerate(self.lines):
            if line.startswith("UNITS DISTANCE MICRONS"):
                self.dbu = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                self.components = (number, None)
            elif line.startswith("END COMPONENTS"):
                self.components = (self.components[0], number)
            elif line.startswith("BLOCKAGES "):
                self.blockages = number
            elif line.startswith("SPECIALNETS "):
                self.special_start = number
            elif line.startswith("END SPECIALNETS"):
                self.special_end = number
            elif line.startswith("NETS "):
                self.nets_start = number
            elif line.startswith("END NETS"):
                self.nets_end = number
        if self.nets_start is None or self.nets_end is None:
            raise SpliceError(f"{path}: no NETS section")
        self.blocks = []
        self.index = {}
        block = []
        for line in self.lines[self.nets_start + 1:self.nets_end]:
            block.append(line)
            if line.rstrip().endswith(";"):
                name = block[0].split()[1]
                self.index[unescape(name)] = len(self.blocks)
                self.blocks.append(block)
                block = []
        if block:
            raise SpliceError(f"{path}: unterminated net {block[0]}")
        count = int(self.lines[self.nets_start].split()[1])
        if count != len(self.blocks):
            raise SpliceError(f"{path}: NETS says {count}, found {len(self.blocks)}")

    def block(self, name):
        if unescape(name) not in self.index:
            raise SpliceError(f"{self.path}: no net {name}")
        return self.blocks[self.index[unescape(name)]]

    def placements(self):
        start, end = self.components
        places = {}
        pattern = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
        for line in self.lines[start + 1:end]:
            match = pattern.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                places[unescape(name)] = (master, (int(x), int(y)), orient)
        return places


def split_block(block):
    """Header text (name, pins, properties) and wiring statements of a net."""
    header = []
    statements = []
    for number, line in enumerate(block):
        text = line.lstrip()
        if text.startswith("+ ROUTED "):
            statements.append(text[len("+ ROUTED "):])
        elif text.startswith("NEW "):
            statements.append(text[len("NEW "):])
        elif statements:
            raise SpliceError(f"net {block[0].split()[1]}: wiring line not understood: {text}")
        else:
            header.append(line)
    if statements:
        last = statements[-1].rstrip()
        if not last.endswith(";"):
            raise SpliceError(f"net {block[0].split()[1]}: wiring does not end the net")
        statements[-1] = last[:-1].rstrip()
    else:
        header[-1] = header[-1].rstrip()
        if not header[-1].endswith(";"):
            raise SpliceError(f"net {block[0].split()[1]}: header does not end the net")
        header[-1] = header[-1][:-1].rstrip()
    if any(re.search(r"\+ (ROUTED|FIXED|COVER)\b", line) for line in header):
        raise SpliceError(f"net {block[0].split()[1]}: wiring in the header line")
    return header, statements


def header_pins(header):
    text = " ".join(header)
    return [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text)]


def join_block(header, statements):
    if not statements:
        return header[:-1] + [header[-1] + " ;"]
    lines = list(header)
    for number, statement in enumerate(statements):
        prefix = "      + ROUTED " if number == 0 else "      NEW "
        lines.append(prefix + statement)
    lines[-1] = lines[-1].rstrip() + " ;"
    return lines


# Wiring elements

class Element:
    """One wire segment, via or patch, with its metal shapes by layer."""

    def __init__(self, kind, layer, shapes, text, ends=None):
        self.kind = kind
        self.layer = layer
        self.shapes = shapes
        self.text = text
        self.ends = ends
        self.taper = False


def parse_statement(statement, library, widths):
    """Elements of one wiring statement, as the DEF reader would draw them."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    position = 1
    taper = False
    while position < len(tokens) and tokens[position] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
        if tokens[position] == "TAPER":
            taper = True
            position += 1
        else:
            raise SpliceError(f"wiring option not handled: {statement}")
    width = library.width[layer] if taper else widths.get(layer, library.width[layer])
    elements = []
    point = None
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            position = end + 1
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            if point is not None:
                elements.append(segment(layer, point, (x, y, extension), width, statement))
                elements[-1].taper = taper
            point = (x, y, extension)
        elif token == "RECT":
            values = [int(v) for v in tokens[position + 2:position + 6]]
            position += 7
            x, y = point[0], point[1]
            box = (x + values[0], y + values[1], x + values[2], y + values[3])
            elements.append(Element("patch", layer, [(layer, box)], statement, ((x, y, None),)))
            point = None
        elif token == "VIRTUAL":
            raise SpliceError(f"virtual wiring not handled: {statement}")
        else:
            if token not in library.vias:
                raise SpliceError(f"via {token} is not in the LEF files: {statement}")
            x, y = point[0], point[1]
            shapes = [(via_layer, (x + a, y + b, x + c, y + d))
                      for via_layer, (a, b, c, d) in library.vias[token]]
            elements.append(Element("via", layer, shapes, statement, ((x, y, None),)))
            elements[-1].taper = taper
            metals = library.metal_layers(token)
            elements[-1].via_layers = metals
            layer = metals[1] if metals[0] == layer else metals[0]
            point = (x, y, None)
            position += 1
    return elements


def segment(layer, start, end, width, text):
    ends = (start, end)
    half = width // 2
    (x0, y0, e0), (x1, y1, e1) = start, end
    e0 = half if e0 is None else e0
    e1 = half if e1 is None else e1
    if y0 == y1 and x0 != x1:
        if x0 > x1:
            (x0, e0), (x1, e1) = (x1, e1), (x0, e0)
        box = (x0 - e0, y0 - half, x1 + e1, y0 + half)
    elif x0 == x1 and y0 != y1:
        if y0 > y1:
            (y0, e0), (y1, e1) = (y1, e1), (y0, e0)
        box = (x0 - half, y0 - e0, x0 + half, y1 + e1)
    elif x0 == x1 and y0 == y1:
        box = (x0 - half, y0 - half, x0 + half, y0 + half)
    else:
        raise SpliceError(f"diagonal wire not handled: {text}")
    return Element("segment", layer, [(layer, box)], text, ends)


def net_widths(header, def_file):
    match = re.search(r"\+ NONDEFAULTRULE (\S+)", " ".join(header))
    if not match:
        return {}
    return def_file.ndr[match.group(1)]


def read_ndr(def_file, library):
    rules = {}
    spacings = {}
    name = None
    inside = False
    for line in def_file.lines:
        if line.startswith("NONDEFAULTRULES"):
            inside = True
        elif line.startswith("END NONDEFAULTRULES"):
            break
        elif inside:
            words = line.split()
            if words[:1] == ["-"]:
                name = words[1]
                rules[name] = {}
            elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
                rules[name][words[2]] = int(words[words.index("WIDTH") + 1])
                if "SPACING" in words:
                    spacings.setdefault(name, {})[words[2]] = int(words[words.index("SPACING") + 1])
    def_file.ndr = rules
    def_file.ndr_spacing = spacings


def ndr_keepouts(name, header, statements, def_file, library, layers):
    """Blockages that keep new wiring at a held net's non-default spacing.

    A held net is special wiring in the scratch session and loses its rule
    there, so each of its wires on the routing layers is covered by a
    blockage grown by the rule's extra spacing. TAPER wiring keeps the
    default rule and gets none."""
    match = re.search(r"\+ NONDEFAULTRULE (\S+)", " ".join(header))
    if not match:
        return []
    spacing = def_file.ndr_spacing.get(match.group(1), {})
    widths = net_widths(header, def_file)
    boxes = []
    for statement in statements:
        for element in parse_statement(statement, library, widths):
            if element.taper:
                continue
            for layer, box in element.shapes:
                extra = spacing.get(layer, 0) - library.spacing.get(layer, 0)
                if layer in layers and extra > 0:
                    boxes.append((layer, windows_box(box, extra)))
    return boxes


# Connectivity of a net's wiring

def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def routing_shapes(element, library):
    return [(layer, box) for layer, box in element.shapes if library.layer_type.get(layer) == "ROUTING"]


def wire_points(element):
    """Points at which other wiring can join an element, by layer."""
    if element.kind == "via":
        x, y, _ = element.ends[0]
        return [(layer, x, y) for layer in element.via_layers]
    return [(element.layer, x, y) for x, y, _ in element.ends]


def on_element(point, element):
    layer, x, y = point
    if element.kind != "segment":
        return point in wire_points(element)
    if layer != element.layer:
        return False
    (x0, y0, _), (x1, y1, _) = element.ends
    return min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1)


def adjacency(elements, library):
    """Pairs of elements that meet at a point of the wiring.

    Metal that only overlaps is not joined, because the router's
    connectivity follows the wire's points: two segments that met on a
    trimmed via or stub are open once it is gone, though their metal still
    touches."""
    points = [wire_points(element) for element in elements]
    neighbours = [set() for _ in elements]
    for a, element in enumerate(elements):
        for b, other in enumerate(elements):
            if a < b and (any(on_element(p, other) for p in points[a])
                          or any(on_element(p, element) for p in points[b])):
                neighbours[a].add(b)
                neighbours[b].add(a)
    return neighbours


def pin_shapes(pin, places, library):
    inst, name = pin
    if inst == "PIN":
        raise SpliceError(f"a block pin ({name}) cannot be trimmed from a net")
    if inst not in places:
        raise SpliceError(f"instance {inst} is not placed")
    master, location, orient = places[inst]
    size, pins = library.macros[master]
    if name not in pins:
        raise SpliceError(f"{master} has no pin {name}")
    return [(layer, transform(box, location, orient, size)) for layer, box in pins[name]]


def touching_pin(element, shapes, library):
    for layer, box in routing_shapes(element, library):
        for pin_layer, pin_box in shapes:
            if layer == pin_layer and touches(box, pin_box):
                return True
    return False


def components(members, neighbours):
    seen = set()
    groups = []
    for start in members:
        if start in seen:
            continue
        group = {start}
        stack = [start]
        seen.add(start)
        while stack:
            for other in neighbours[stack.pop()]:
                if other in members and other not in seen:
                    seen.add(other)
                    group.add(other)
                    stack.append(other)
        groups.append(group)
    return groups


def trim(name, elements, kept_pins, removed_pins, places, library, frozen, releases=()):
    """Elements to drop so that the wiring joins only the kept pins.

    Wiring that joins nothing is cut back, with the pins as the only fixed
    ends, once with the old pins and once with the kept ones. An
    element that stood with the old pins and falls with the kept ones led
    only to removed pins, and goes with whatever hangs on it. Old decoration
    that still touches the kept tree stays. Kept pins that the remaining
    wiring no longer joins are returned as pieces, each a set of elements
    and its pins. Elements that touch a release box go too, with the dead
    ends that they leave."""
    neighbours = adjacency(elements, library)
    kept_shapes = {pin: pin_shapes(pin, places, library) for pin in kept_pins}
    removed_shapes = {pin: pin_shapes(pin, places, library) for pin in removed_pins}
    touched = [{pin for pin, shapes in list(kept_shapes.items()) + list(removed_shapes.items())
                if touching_pin(element, shapes, library)} for element in elements]
    old_tree = prune(neighbours, touched, set(kept_shapes) | set(removed_shapes))
    on_removed = {i for i, pins in enumerate(touched) if pins - set(kept_shapes)}
    frozen_elements = {i for i, element in enumerate(elements)
                       if any(layer in frozen for layer, _ in element.shapes)}
    released = {i for i, element in enumerate(elements) if i not in frozen_elements
                and any(layer == box_layer and touches(shape, box)
                        for layer, shape in routing_shapes(element, library) for box_layer, box in releases)}
    new_tree = prune(neighbours, touched, set(kept_shapes), on_removed, released)
    rest = set(range(len(elements))) - new_tree
    removed = set()
    for group in components(rest, neighbours):
        leans_on_tree = any(neighbours[i] & new_tree for i in group)
        lost_pin = any(touched[i] - set(kept_shapes) for i in group)
        if group & old_tree or lost_pin or not leans_on_tree:
            removed |= group
    removed |= released
    kept_frozen = removed & frozen_elements
    removed -= frozen_elements
    remaining = set(range(len(elements))) - removed
    for pin, shapes in removed_shapes.items():
        if any(touching_pin(elements[i], shapes, library) for i in remaining - frozen_elements):
            raise SpliceError(f"net {name}: wiring still reaches removed pin {'/'.join(pin)}")

    # Pieces of the kept tree, with the pins each one joins
    pieces = []
    loose = set(kept_shapes)
    for group in components(remaining, neighbours):
        pins = {pin for i in group for pin in touched[i] if pin in kept_shapes}
        loose -= pins
        pieces.append((group, pins))
    pieces += [(set(), {pin}) for pin in sorted(loose)]
    return removed, kept_frozen, exposed_ends(elements, removed, neighbours), pieces, len(released)


def prune(neighbours, touched, pins, first=(), gone=()):
    """Elements left once every element that joins nothing is dropped.

    An element goes when the elements and pins that it touches stay joined
    without it, which takes off dead ends and redundant metal alike. The
    pins are never dropped, the elements in first are tried first, and
    those in gone are dropped from the start."""
    alive = set(range(len(neighbours))) - set(gone)
    on_pin = defaultdict(set)
    for i, names in enumerate(touched):
        for pin in names & pins:
            on_pin[pin].add(i)
    order = sorted(alive, key=lambda i: (i not in first, i))
    changed = True
    while changed:
        changed = False
        for i in order:
            if i not in alive:
                continue
            ends = [("element", j) for j in neighbours[i] & alive]
            ends += [("pin", pin) for pin in touched[i] & pins]
            alive.discard(i)
            if stays_joined(ends, alive, neighbours, touched, pins, on_pin):
                changed = True
            else:
                alive.add(i)
    return alive


def stays_joined(ends, alive, neighbours, touched, pins, on_pin):
    if len(ends) < 2:
        return True
    seen = {ends[0]}
    stack = [ends[0]]
    while stack:
        kind, item = stack.pop()
        if kind == "pin":
            reach = [("element", j) for j in on_pin[item] & alive]
        else:
            reach = [("element", j) for j in neighbours[item] & alive]
            reach += [("pin", pin) for pin in touched[item] & pins]
        for node in reach:
            if node not in seen:
                seen.add(node)
                stack.append(node)
    return all(node in seen for node in ends)


def axis(element):
    """0 for a horizontal segment, 1 for a vertical one, None otherwise."""
    (x0, y0, _), (x1, y1, _) = element.ends
    if y0 == y1 and x0 != x1:
        return 0
    if x0 == x1 and y0 != y1:
        return 1
    return None


def exposed_ends(elements, removed, neighbours):
    """Kept segments whose straight continuation was trimmed away.

    Each is (kept element, its end at the cut, trimmed element, direction of
    the trimmed side along the axis)."""
    ends = []
    for i, element in enumerate(elements):
        if i in removed or element.kind != "segment" or axis(element) is None:
            continue
        for j in neighbours[i]:
            other = elements[j]
            if j not in removed or other.kind != "segment" or other.layer != element.layer:
                continue
            if axis(other) != axis(element):
                continue
            for end, (x, y, _) in enumerate(element.ends):
                far = [p for p in other.ends if (p[0], p[1]) != (x, y)]
                if len(far) == 1 and any((p[0], p[1]) == (x, y) for p in other.ends):
                    along = axis(element)
                    direction = 1 if far[0][along] > (x, y)[along] else -1
                    ends.append((i, end, j, direction))
    return ends


def clear_end(element, end, trimmed, direction, kept, others, library):
    """Extension of a kept segment's cut end that keeps its line end clear of
    the convex corners of other nets' metal on the neighbouring tracks.

    The cut end first stops at the metal still there (the segment's own
    extension or a via's enclosure). If that leaves a corner of another net
    within corner spacing, the end is carried past that corner into a
    parallel run, but never beyond the trimmed wire, so that it only covers
    ground that the net held before."""
    layer = element.layer
    along = axis(element)
    across = 1 - along
    x, y, _ = element.ends[end]
    point = (x, y)
    box = element.shapes[0][1]
    low, high = box[across], box[across + 2]
    reach = 0
    for other in kept:
        for shape_layer, shape in other.shapes:
            if shape_layer != layer or not touches(shape, (x, y, x, y)):
                continue
            far = shape[along + 2] if direction > 0 else shape[along]
            reach = max(reach, (far - point[along]) * direction)
    trimmed_box = trimmed.shapes[0][1]
    limit = ((trimmed_box[along + 2] if direction > 0 else trimmed_box[along]) - point[along]) * direction
    spacing = library.corner_spacing.get(layer)
    if not spacing:
        return None
    start = reach
    moved = True
    while moved:
        moved = False
        for shape in others:
            gap = max(shape[across] - high, low - shape[across + 2])
            if gap < 0 or gap >= spacing:
                continue
            ends = sorted(((shape[along] - point[along]) * direction,
                           (shape[along + 2] - point[along]) * direction))
            clearance = int((spacing * spacing - gap * gap) ** 0.5) + 1
            if ends[0] <= reach or ends[0] - reach >= clearance:
                continue
            if ends[1] > ends[0] + spacing:
                reach = ends[0] + spacing
            else:
                reach = ends[1] + clearance
            moved = True
    if reach == start:
        return None
    if reach > limit:
        raise SpliceError(f"{layer} line end at {x} {y}: no clear end before the trimmed wire ends")
    return reach


# Changed-net list

def read_net_list(path):
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4 or words[1] not in NET_CLASSES:
                raise SpliceError(f"{path}:{number}: expected '<net> <class> <added> <removed>'")
            added, removed = ([] if field == "-" else [split_pin(p) for p in field.split(",")]
                              for field in words[2:4])
            nets[unescape(words[0])] = (words[1], added, removed)
    if not nets:
        raise SpliceError(f"{path}: no changed nets")
    return nets


def split_pin(text):
    inst, _, pin = text.rpartition("/")
    if not inst:
        raise SpliceError(f"pin {text} is not inst/pin")
    return (unescape(inst), pin)


# Steps

def special_lines(name, header, statements, library, widths):
    """A held net as special wiring with the same metal."""
    header_text = " ".join(line.strip() for line in header)
    use = re.search(r"\+ USE (\S+)", header_text)
    pins = re.findall(r"\( \S+ \S+ \)", header_text)
    lines = [f"    - {name} " + " ".join(pins) + (f" + USE {use.group(1)}" if use else "")]
    paths = []
    rects = []
    for statement in statements:
        for element in parse_statement(statement, library, widths):
            if element.kind == "segment":
                # Special paths end flush with their points, so the points
                # are the ends of the regular wire's extended rectangle.
                layer, (x0, y0, x1, y1) = element.shapes[0]
                width = min(x1 - x0, y1 - y0)
                if width % 2 or x1 - x0 == y1 - y0:
                    rects.append(f"{layer} ( {x0} {y0} ) ( {x1} {y1} )")
                elif x1 - x0 > y1 - y0:
                    y = (y0 + y1) // 2
                    paths.append(f"{layer} {width} ( {x0} {y} ) ( {x1} {y} )")
                else:
                    x = (x0 + x1) // 2
                    paths.append(f"{layer} {width} ( {x} {y0} ) ( {x} {y1} )")
            elif element.kind == "via":
                via = element.text.split()[-1]
                x, y = re.findall(r"\( (-?\d+) (-?\d+)", element.text)[-1]
                paths.append(f"{element.layer} 0 ( {x} {y} ) {via}")
            else:
                layer, (x0, y0, x1, y1) = element.shapes[0]
                rects.append(f"{layer} ( {x0} {y0} ) ( {x1} {y1} )")
    for number, path in enumerate(paths):
        lines.append(("      + ROUTED " if number == 0 else "      NEW ") + path)
    for rect in rects:
        lines.append("      + RECT " + rect)
    lines[-1] += " ;"
    return lines


def windows_box(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def metal_near(def_file, library, windows, skip):
    """Other nets' metal, by layer, that falls in any of the windows."""
    found = defaultdict(list)
    if not windows:
        return found
    for block in def_file.blocks:
        name = unescape(block[0].split()[1])
        if name in skip:
            continue
        header, statements = split_block(block)
        widths = None
        for statement in statements:
            if not statement_layers(statement, library) & windows.keys():
                continue
            if widths is None:
                widths = net_widths(header, def_file)
            for element in parse_statement(statement, library, widths):
                for layer, box in element.shapes:
                    if any(touches(box, window) for window in windows.get(layer, ())):
                        found[layer].append(box)
    return found


def prepare(args):
    patch = Def(args.patch)
    library = Library(args.lef, patch.dbu)
    read_ndr(patch, library)
    nets = read_net_list(args.nets)
    places = patch.placements()
    frozen = set(args.frozen_layers.split(",")) if args.frozen_layers else set()

    route_layers = set(args.route_layers.split(","))
    releases = read_places(args.releases) if args.releases else defaultdict(list)

    # Kept wiring over a new pin
    # The router reaches an M1 input pin from an M2 track above it. A net that
    # loses pins keeps the wire that runs past them, as a spare's tie net does
    # from input to input, and that M2 can still cross a pin that the patch
    # joins. With a neighbour's wires on the other tracks the pin then has no
    # access point, and the first route stops. Such a net gives way over
    # every new pin, and its cut pieces are joined again by the route.
    new_pins = {pin for _, added, _ in nets.values() for pin in added if pin[0] != "PIN"}
    for name, (kind, added, removed) in sorted(nets.items()):
        if kind != "lose":
            continue
        for pin in sorted(new_pins):
            releases[name] += [("M2", box) for layer, box in pin_shapes(pin, places, library)
                               if layer == "M1"]

    keepouts = []
    trimmed_blocks = {}
    trims = {}
    route = {}
    report = []
    for name, (kind, added, removed) in sorted(nets.items()):
        if kind != "lose":
            route[name] = list(added)
        header, statements = split_block(patch.block(name))
        pins = header_pins(header)
        for pin in added:
            if pin not in pins:
                raise SpliceError(f"net {name}: added pin {'/'.join(pin)} is not on the net")
        for pin in removed:
            if pin in pins:
                raise SpliceError(f"net {name}: removed pin {'/'.join(pin)} is still on the net")
        if kind == "new" and statements:
            raise SpliceError(f"net {name}: a new net has wiring in the patched DEF")
        if kind in ("gain", "both") and not added or kind in ("lose", "both") and not removed:
            raise SpliceError(f"net {name}: class {kind} does not match its pin lists")
        if (removed or name in releases) and statements:
            widths = net_widths(header, patch)
            elements = []
            for statement in statements:
                parsed = parse_statement(statement, library, widths)
                if len(parsed) != 1:
                    raise SpliceError(f"net {name}: statement with {len(parsed)} elements: {statement}")
                elements += parsed
            drop, kept_frozen, exposed, pieces, released = trim(
                name, elements, [p for p in pins if p not in added], removed, places, library, frozen,
                releases.get(name, ()))
            if released:
                report.append(f"released {name}: {released} elements of its kept wiring where it blocked a fix")
            frozen_elements = {i for i, element in enumerate(elements)
                               if any(layer in frozen for layer, _ in element.shapes)}

            # Pieces cut off the kept tree
            # A tie net that runs from input to input loses the link through
            # a used spare's pin. The largest piece keeps its wiring, and the
            # pins of the others are routed again as a branch joined to it.
            joins = list(added)
            pinned = [number for number, (_, piece_pins) in enumerate(pieces) if piece_pins]
            main = max(pinned, key=lambda number: (len(pieces[number][0]), number)) if pinned else None
            for number, (group, piece_pins) in enumerate(pieces):
                if number == main:
                    continue
                if group & frozen_elements:
                    raise SpliceError(f"net {name}: a piece cut off its kept wiring holds frozen layers")
                drop |= group
                joins += sorted(piece_pins)
            if len(joins) > len(added):
                report.append(f"rejoined {name}: {len(joins) - len(added)} pins cut off the kept wiring")

            # A net that keeps no segment to join a pin to, such as a
            # buffer's output that loses all its old loads, is routed whole.
            if joins:
                kept = [element for i, element in enumerate(elements) if i not in drop]
                raw_pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(header))
                old_pins = [p for p in raw_pins if (unescape(p[0]), p[1]) not in joins]
                try:
                    choose_anchor(name, kept, old_pins, joins, places, library, route_layers)
                except SpliceError:
                    if kept_frozen or frozen_elements - drop:
                        raise
                    report.append(f"routed whole {name}: no segment to join is left after the trim")
                    drop = set(range(len(elements)))
                    exposed = []
                route[name] = joins
            exposed = [end for end in exposed if end[0] not in drop]
            layers = sorted({layer for i in drop for layer, _ in elements[i].shapes})
            report.append(f"trimmed {name}: {len(drop)} of {len(elements)} elements, layers {' '.join(layers) or '-'}")
            if kept_frozen:
                report.append(f"  kept on frozen layers: {len(kept_frozen)} elements")
            trims[name] = (header, statements, elements, drop, exposed)

    # Cut line ends
    # A cut exposes a line end where the old wire ran on past its neighbours'
    # line ends, and the via enclosure alone can then sit within corner
    # spacing of one of them. Such an end is carried into a parallel run.
    windows = defaultdict(list)
    for name, (header, statements, elements, drop, exposed) in trims.items():
        for i, end, j, direction in exposed:
            layer, (x0, y0, x1, y1) = elements[j].shapes[0]
            windows[layer].append((x0 - 200, y0 - 200, x1 + 200, y1 + 200))
    others = metal_near(patch, library, windows, set(trims))
    for name, (header, statements, elements, drop, exposed) in sorted(trims.items()):
        kept = [element for i, element in enumerate(elements) if i not in drop]
        statements = list(statements)
        for i, end, j, direction in exposed:
            element = elements[i]
            near = [shape for shape in others[element.layer]
                    if touches(shape, windows_box(elements[j].shapes[0][1], 200))]
            reach = clear_end(element, end, elements[j], direction, kept, near, library)
            if reach is None:
                continue
            points = [list(point) for point in element.ends]
            points[end][2] = reach
            prefix = element.layer + (" TAPER" if element.taper else "")
            statements[i] = prefix + "".join(
                f" ( {x} {y}{'' if e is None else ' ' + str(e)} )" for x, y, e in points) + " "
            x, y, _ = element.ends[end]
            report.append(f"  line end of {name} on {element.layer} at {x} {y} extended to {reach}")
        statements = [s for i, s in enumerate(statements) if i not in drop]
        trimmed_blocks[name] = join_block(header, statements)

    # Changed nets kept from an earlier pass
    # A repair pass reroutes only the nets in its list. Every other changed
    # net keeps the wiring that the earlier pass spliced, and is held with
    # it in the scratch DEF like any other net.
    if args.reroute:
        again = read_names(args.reroute)
        for name in sorted(again - set(route) - set(releases)):
            raise SpliceError(f"net {name}: listed for rerouting but not routed")
        earlier = Def(args.earlier)
        for name in nets:
            if name not in again:
                trimmed_blocks[name] = earlier.block(name)
                route.pop(name, None)
        # A place where a listed net gave way is left open, since the
        # offenders of that violation are routed there together.
        opened = [place for boxes in releases.values() for place in boxes]
        for name, boxes in read_places(args.keepouts).items():
            if name in again:
                keepouts += [(layer, box) for layer, box in boxes
                             if not any(layer == other and touches(box, open_box) for other, open_box in opened)]
        report.append(f"repair pass: {len(route)} of the changed nets rerouted, the others held, "
                      f"{len(keepouts)} places where they failed before kept out")

    # Trimmed patch
    lines = list(patch.lines)
    for name, block in trimmed_blocks.items():
        first = patch.nets_start + 1 + sum(len(b) for b in patch.blocks[:patch.index[name]])
        lines[first:first + len(patch.block(name))] = block
        patch.blocks[patch.index[name]] = block
    with open(args.trimmed, "w") as out:
        out.write("\n".join(lines))

    # Scratch DEF
    # Every net but those to route becomes special wiring, which the router
    # neither moves nor routes. A net that gains pins keeps its old wiring
    # there too, and the new pins go on a branch net whose other pin is one
    # segment of that wiring, so that the router joins them to it.
    special = []
    regular = []
    plan = []
    anchors = []
    route_layers = set(args.route_layers.split(","))
    for block in patch.blocks:
        raw_name = block[0].split()[1]
        name = unescape(raw_name)
        header, statements = split_block(block)
        widths = net_widths(header, patch)
        if name not in route:
            special.append(special_lines(raw_name, header, statements, library, widths))
            keepouts += ndr_keepouts(name, header, statements, patch, library, route_layers)
            continue
        if not statements:
            regular.append(join_block(header, []))
            plan.append(f"{name} whole")
            continue
        added = route[name]
        raw_pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(header))
        old_pins = [p for p in raw_pins if (unescape(p[0]), p[1]) not in added]
        new_pins = [p for p in raw_pins if (unescape(p[0]), p[1]) in added]
        elements = [parse_statement(statement, library, widths)[0] for statement in statements]
        anchor = choose_anchor(name, elements, old_pins, added, places, library, route_layers)
        number = len(anchors)
        branch = f"eco2_branch_{number}"
        pin = f"eco2_anchor_{number}"
        layer, box = elements[anchor].shapes[0]
        anchors.append((pin, branch, layer, box))
        use = re.search(r"\+ USE (\S+)", " ".join(header))
        held_header = [f"    - {raw_name} " + " ".join(f"( {i} {p} )" for i, p in old_pins)
                       + (f" + USE {use.group(1)}" if use else "")]
        special.append(special_lines(raw_name, held_header,
                                     [s for i, s in enumerate(statements) if i != anchor],
                                     library, widths))
        regular.append([f"    - {branch} " + " ".join(f"( {i} {p} )" for i, p in new_pins)
                        + f" ( PIN {pin} ) + USE SIGNAL ;"])
        plan.append(f"{name} branch {branch}")
        report.append(f"branch of {name}: {len(new_pins)} pins joined to {layer} "
                      f"{box[0]} {box[1]} {box[2]} {box[3]}")

    scratch = []
    for number, line in enumerate(patch.lines[:patch.nets_start]):
        if number == patch.special_start and keepouts and patch.blockages is None:
            scratch.append(f"BLOCKAGES {len(keepouts)} ;")
            scratch += [f"    - LAYER {layer} RECT ( {x0} {y0} ) ( {x1} {y1} ) ;"
                        for layer, (x0, y0, x1, y1) in keepouts]
            scratch.append("END BLOCKAGES")
        if number == patch.special_start:
            count = int(line.split()[1]) + len(special)
            scratch.append(f"SPECIALNETS {count} ;")
            for block in special:
                scratch += block
        elif line.startswith("BLOCKAGES "):
            scratch.append(f"BLOCKAGES {int(line.split()[1]) + len(keepouts)} ;")
        elif line.startswith("END BLOCKAGES"):
            scratch += [f"    - LAYER {layer} RECT ( {x0} {y0} ) ( {x1} {y1} ) ;"
                        for layer, (x0, y0, x1, y1) in keepouts]
            scratch.append(line)
        elif line.startswith("PINS "):
            scratch.append(f"PINS {int(line.split()[1]) + len(anchors)} ;")
        elif line.startswith("END PINS"):
            for pin, branch, layer, (x0, y0, x1, y1) in anchors:
                scratch += [f"    - {pin} + NET {branch} + DIRECTION INOUT + USE SIGNAL",
                            "      + PORT",
                            f"        + LAYER {layer} ( 0 0 ) ( {x1 - x0} {y1 - y0} )",
                            f"        + FIXED ( {x0} {y0} ) N ;"]
            scratch.append(line)
        else:
            scratch.append(line)
    scratch.append(f"NETS {len(regular)} ;")
    for block in regular:
        scratch += block
    scratch += patch.lines[patch.nets_end:]
    with open(args.hold, "w") as out:
        out.write("\n".join(scratch))
    with open(args.plan, "w") as out:
        out.write("".join(line + "\n" for line in plan))
    for line in report:
        print(line)
    print(f"held {len(special)} nets as special wiring, {len(regular)} nets to route, "
          f"{len(anchors)} of them branches of old wiring, {len(keepouts)} blockages "
          f"for non-default spacing")


def choose_anchor(name, elements, old_pins, added, places, library, route_layers):
    """The old segment nearest the new pins that no pin of the net touches."""
    pin_boxes = [shape for inst, pin in old_pins if inst != "PIN"
                 for shape in pin_shapes((unescape(inst), pin), places, library)]
    targets = []
    for pin in added:
        for _, (x0, y0, x1, y1) in pin_shapes(pin, places, library):
            targets.append(((x0 + x1) // 2, (y0 + y1) // 2))
    best = None
    for number, element in enumerate(elements):
        if element.kind != "segment" or element.layer not in route_layers:
            continue
        layer, box = element.shapes[0]
        width = min(box[2] - box[0], box[3] - box[1])
        if max(box[2] - box[0], box[3] - box[1]) < 4 * width:
            continue
        if touching_pin(element, pin_boxes, library):
            continue
        distance = min(max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])
                       for x, y in targets)
        if best is None or distance < best[0]:
            best = (distance, number)
    if best is None:
        raise SpliceError(f"net {name}: no segment of its wiring on {','.join(sorted(route_layers))} to join")
    return best[1]


def splice(args):
    trimmed = Def(args.trimmed)
    routed = Def(args.routed)
    nets = read_net_list(args.nets)
    lines = trimmed.lines[:trimmed.nets_start + 1]
    added_statements = 0
    branches = 0
    anchors = {}
    pins = "\n".join(routed.lines[:routed.nets_start])
    pattern = (r"- eco2_anchor_\d+ \+ NET (eco2_branch_\d+) .*\n.*\+ PORT\n\s*\+ LAYER (\S+) "
               r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\n\s*\+ (?:FIXED|PLACED) "
               r"\( (-?\d+) (-?\d+) \) N ;")
    for branch, layer, *values in re.findall(pattern, pins):
        a, b, c, d, x, y = (int(v) for v in values)
        anchors[branch] = (layer, (x + a, y + b, x + c, y + d))
    if args.reroute:
        again = read_names(args.reroute)
        nets = {name: value for name, value in nets.items() if name in again}
    plan = read_plan(args.plan, nets)
    for block in trimmed.blocks:
        name = unescape(block[0].split()[1])
        if name in plan:
            header, statements = split_block(block)
            source = plan[name]
            if source == name:
                if statements:
                    raise SpliceError(f"net {name}: routed whole but the trimmed DEF holds wiring")
                expected = sorted(header_pins(header))
            else:
                branches += 1
                routed_pins = header_pins(split_block(routed.block(source))[0])
                expected = sorted([pin for pin in routed_pins if pin[0] != "PIN"]
                                  + [("PIN", source.replace("branch", "anchor"))])
                held = set(header_pins(header))
                if not statements or any(pin not in held for pin in expected if pin[0] != "PIN"):
                    raise SpliceError(f"net {name}: branch {source} holds pins of another net")
            routed_header, new_statements = split_block(routed.block(source))
            if sorted(header_pins(routed_header)) != expected:
                raise SpliceError(f"net {name}: the routed net {source} has other pins")
            if not new_statements:
                raise SpliceError(f"net {name}: the router left no wiring on {source}")
            if source != name:
                new_statements = clip_to_anchor(new_statements, anchors[source])
            block = join_block(header, statements + new_statements)
            added_statements += len(new_statements)
        lines += block
    lines += trimmed.lines[trimmed.nets_end:]
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"spliced {added_statements} routed statements, {branches} of the nets as branches")


def read_plan(path, nets):
    """Routed source of each net: itself when routed whole, else its branch."""
    plan = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 2 and words[1] == "whole":
                plan[words[0]] = words[0]
            elif len(words) == 3 and words[1] == "branch":
                plan[words[0]] = words[2]
            else:
                raise SpliceError(f"{path}:{number}: expected '<net> whole' or '<net> branch <name>'")
    for name, (kind, _, _) in nets.items():
        if kind != "lose" and name not in plan:
            raise SpliceError(f"net {name}: class {kind} but not routed")
    for name in plan:
        if name not in nets:
            raise SpliceError(f"{path}: {name} is not a changed net")
    return plan


def read_names(path):
    with open(path) as handle:
        names = {unescape(line.strip()) for line in handle if line.strip()}
    if not names:
        raise SpliceError(f"{path}: no nets")
    return names


def read_places(path):
    """Boxes by net, from lines '<net> <layer> x0 y0 x1 y1'."""
    places = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 6:
                raise SpliceError(f"{path}:{number}: expected '<net> <layer> x0 y0 x1 y1'")
            places[unescape(words[0])].append((words[1], tuple(int(v) for v in words[2:])))
    return places


def clip_to_anchor(statements, anchor):
    """The routed branch less the metal that lies on its anchor segment.

    The router draws its own wire along the anchor pin, which in the final
    net is the old segment itself, so that part is dropped and what is left
    starts at the segment's end."""
    layer, (x0, y0, x1, y1) = anchor
    horizontal = x1 - x0 > y1 - y0
    half = min(x1 - x0, y1 - y0) // 2
    if horizontal:
        centre, low, high = (y0 + y1) // 2, x0 + half, x1 - half
    else:
        centre, low, high = (x0 + x1) // 2, y0 + half, y1 - half
    kept = []
    for statement in statements:
        words = statement.split()
        match = re.fullmatch(r"(\S+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", " ".join(words))
        if words[0] == layer and "RECT" in words:
            px, py = int(words[2]), int(words[3])
            a, b, c, d = (int(v) for v in words[7:11])
            if x0 <= px + a and px + c <= x1 and y0 <= py + b and py + d <= y1:
                continue
        if not match or match.group(1) != layer:
            kept.append(statement)
            continue
        ax, ay = int(match.group(2)), int(match.group(3))
        bx = ax if match.group(4) == "*" else int(match.group(4))
        by = ay if match.group(5) == "*" else int(match.group(5))
        if horizontal and ay == by == centre:
            start, end = sorted((ax, bx))
            pieces = [(start, min(end, low)), (max(start, high), end)]
            kept += [f"{layer} ( {a} {centre} ) ( {b} * ) " for a, b in pieces if b > a]
        elif not horizontal and ax == bx == centre:
            start, end = sorted((ay, by))
            pieces = [(start, min(end, low)), (max(start, high), end)]
            kept += [f"{layer} ( {centre} {a} ) ( * {b} ) " for a, b in pieces if b > a]
        else:
            kept.append(statement)
    return kept


def compare(args):
    start = Def(args.start)
    final = Def(args.final)
    nets = read_net_list(args.nets)
    library = Library(args.lef, final.dbu)
    failures = []

    # Everything outside the nets
    outside_start = start.lines[:start.nets_start] + start.lines[start.nets_end:]
    outside_final = final.lines[:final.nets_start] + final.lines[final.nets_end:]
    if args.patch:
        patch = Def(args.patch)
        outside_patch = patch.lines[:patch.nets_start] + patch.lines[patch.nets_end:]
        if outside_patch != outside_final:
            failures.append("the final DEF differs from the patched DEF outside NETS")
    elif outside_start != outside_final:
        failures.append("the final DEF differs from the start DEF outside NETS")

    differing = set()
    layers = defaultdict(lambda: [0, 0])
    for name, number in final.index.items():
        block = final.blocks[number]
        if name not in start.index:
            differing.add(name)
            old = []
        else:
            old_block = start.blocks[start.index[name]]
            if old_block == block:
                continue
            if split_block(old_block)[1] != split_block(block)[1]:
                differing.add(name)
            elif name not in nets:
                failures.append(f"net {name}: header differs from the start DEF")
            old = split_block(old_block)[1]
        new = split_block(block)[1]
        for statement in set(new) - set(old):
            for layer in statement_layers(statement, library):
                layers[layer][0] += 1
        for statement in set(old) - set(new):
            for layer in statement_layers(statement, library):
                layers[layer][1] += 1
    for name in start.index:
        if name not in final.index and split_block(start.blocks[start.index[name]])[1]:
            differing.add(name)
    listed = set(nets)
    for name in sorted(differing - listed):
        failures.append(f"net {name}: wiring changed but the net is not in the list")
    for name in sorted(listed - differing):
        failures.append(f"net {name}: listed but its wiring did not change")

    # New wiring against the spacing rules of held nets
    read_ndr(final, library)
    new_shapes = defaultdict(list)
    for name in sorted(differing & listed):
        header, statements = split_block(final.blocks[final.index[name]])
        old = set(split_block(start.blocks[start.index[name]])[1]) if name in start.index else set()
        for statement in statements:
            if statement not in old:
                for element in parse_statement(statement, library, net_widths(header, final)):
                    new_shapes_add(new_shapes, element, library)
    closest = {}
    for name, number in final.index.items():
        if name in listed:
            continue
        header, statements = split_block(final.blocks[number])
        match = re.search(r"\+ NONDEFAULTRULE (\S+)", " ".join(header))
        if not match:
            continue
        rule = final.ndr_spacing.get(match.group(1), {})
        for statement in statements:
            for element in parse_statement(statement, library, net_widths(header, final)):
                if element.taper:
                    continue
                for layer, box in element.shapes:
                    if layer not in rule or layer not in new_shapes:
                        continue
                    for other in new_shapes[layer]:
                        gap = box_gap(box, other)
                        if layer not in closest or gap < closest[layer][0]:
                            closest[layer] = (gap, rule[layer], name)

    print(f"nets with changed wiring: {len(differing)}, listed: {len(listed)}")
    print("layer  statements added  removed")
    for layer in library.layers:
        if layer in layers:
            print(f"{layer:6} {layers[layer][0]:17d} {layers[layer][1]:8d}")
    print("layer  closest new wiring to a wire with a spacing rule")
    for layer in library.layers:
        if layer in closest:
            gap, rule, name = closest[layer]
            print(f"{layer:6} {gap / final.dbu:.3f} um from {name} (rule {rule / final.dbu:.3f} um)")
            if gap < rule:
                failures.append(f"new wiring on {layer} is {gap} from {name}, whose rule asks {rule}")
    frozen = set(args.frozen_layers.split(",")) if args.frozen_layers else set()
    for layer in sorted(frozen & set(layers), key=library.layers.index):
        failures.append(f"frozen layer {layer} changed")
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        return 1
    print("PASS")
    return 0


def read_violations(path):
    """Violations of a DRC report, each as (type, nets, other sources, box)."""
    violations = []
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    number = 0
    while number < len(lines):
        line = lines[number]
        if not line or line.startswith("generated-by:"):
            number += 1
            continue
        if not line.startswith("violation type:") or number + 2 >= len(lines):
            raise SpliceError(f"{path}:{number + 1}: line not understood: {line}")
        kind = line.split(":", 1)[1].strip()
        sources = lines[number + 1]
        box = lines[number + 2]
        if not sources.startswith("srcs:") or not box.startswith("bbox ="):
            raise SpliceError(f"{path}:{number + 1}: violation without sources and box")
        names = set()
        others = []
        for source in sources.split()[1:]:
            if source.startswith("net:"):
                names.add(unescape(source[4:]))
            else:
                others.append(source)
        violations.append((kind, names, others, box.split("=", 1)[1].strip()))
        number += 3
    return violations


def held_wiring(current_path, patch_path, nets, lef):
    """Metal of each listed net that still comes from the patched DEF."""
    current = Def(current_path)
    patch = Def(patch_path)
    library = Library(lef, current.dbu)
    read_ndr(current, library)
    held = {}
    for name in nets:
        header, statements = split_block(current.block(name))
        old = set(split_block(patch.block(name))[1])
        widths = net_widths(header, current)
        held[name] = [shape for statement in statements if statement in old
                      for element in parse_statement(statement, library, widths)
                      for shape in routing_shapes(element, library)]
    return held


def offenders(args):
    """Changed nets to reroute so that each violation loses one of its nets.

    The nets of a violation are taken in turn from round to round, so that a
    pair that touches is tried with either net held. The box of each
    violation is added to the keep-outs of the net picked for it, so that a
    rerouted net does not go back to a place where it failed before.

    Where the violation touches wiring that a listed net kept from the
    patched DEF, that net gives way instead: the box is added to its
    releases, and it is rerouted together with the violation's routed nets,
    so that they see each other."""
    violations = read_violations(args.drc)
    nets = read_net_list(args.nets)
    releases = read_places(args.releases)
    routed = sorted(set(read_plan(args.plan, nets)) | set(releases))
    held = held_wiring(args.current, args.patch, nets, args.lef) if violations else {}
    chosen = set()
    stuck = []
    places = []
    released = []
    for kind, names, others, box in violations:
        candidates = [name for name in routed if name in names]
        text = f"{kind} {box} between {' '.join(sorted(names) + others)}"
        numbers = [int(round(float(value) * 1000)) for value in re.findall(r"-?\d+\.\d+", box)]
        layer = box.split()[-1]
        if len(numbers) == 4:
            rect = tuple(numbers)
            blocking = sorted(name for name in names if name in held
                              and any(shape_layer == layer and touches(shape, rect)
                                      for shape_layer, shape in held[name]))
            if blocking:
                chosen |= set(blocking) | set(candidates)
                released += [f"{name} {layer} {' '.join(str(number) for number in rect)}" for name in blocking]
                print(f"violation {text}: {' '.join(blocking)} gives way, reroute "
                      f"{' '.join(sorted(set(blocking) | set(candidates)))} together")
                continue
        if not candidates:
            stuck.append(text)
            continue
        pick = candidates[(args.round - 1) % len(candidates)]
        chosen.add(pick)
        print(f"violation {text}: reroute {pick}")
        if len(numbers) == 4 and numbers[0] < numbers[2] and numbers[1] < numbers[3]:
            places.append(f"{pick} {layer} {' '.join(str(number) for number in numbers)}")
    with open(args.keepouts, "a") as out:
        out.write("".join(line + "\n" for line in places))
    with open(args.releases, "a") as out:
        out.write("".join(line + "\n" for line in released))
    for text in stuck:
        print(f"FAIL violation {text} involves no changed net")
    with open(args.out, "w") as out:
        out.write("".join(name + "\n" for name in sorted(chosen)))
    print(f"{len(violations)} violations, {len(chosen)} nets to reroute")
    return 1 if stuck else 0


def new_shapes_add(shapes, element, library):
    for layer, box in routing_shapes(element, library):
        shapes[layer].append(box)


def box_gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return int(round((dx * dx + dy * dy) ** 0.5))


def statement_layers(statement, library):
    tokens = statement.split()
    names = {tokens[0]}
    for token in tokens:
        if token in library.vias:
            names |= {layer for layer, _ in library.vias[token]}
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("prepare", help="trim lost branches and hold all other nets as special wiring")
    step.add_argument("--patch", required=True, help="patched DEF, nets still with their old wiring")
    step.add_argument("--nets", required=True, help="changed nets: <net> <class> <added> <removed>")
    step.add_argument("--lef", required=True, nargs="+")
    step.add_argument("--frozen-layers", default="", help="layers whose shapes are never trimmed")
    step.add_argument("--route-layers", default="M2,M3,M4", help="layers on which a branch may join old wiring")
    step.add_argument("--trimmed", required=True, help="output: the patched DEF with lost branches trimmed")
    step.add_argument("--hold", required=True, help="output: the scratch DEF for the router")
    step.add_argument("--plan", required=True, help="output: the nets to route, each whole or as a branch")
    step.add_argument("--reroute", help="repair pass: file of the changed nets to route again")
    step.add_argument("--earlier", help="repair pass: spliced DEF whose wiring the other changed nets keep")
    step.add_argument("--keepouts", help="repair pass: places where nets failed, '<net> <layer> x0 y0 x1 y1'")
    step.add_argument("--releases", help="repair pass: places where listed nets give way, same form")

    step = steps.add_parser("splice", help="add the routed wiring of the changed nets")
    step.add_argument("--trimmed", required=True)
    step.add_argument("--routed", required=True, help="DEF written by the router's scratch session")
    step.add_argument("--plan", required=True, help="the nets to route, as prepare wrote them")
    step.add_argument("--nets", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--reroute", help="repair pass: file of the changed nets routed again")

    step = steps.add_parser("offenders", help="changed nets to reroute for the violations of a DRC report")
    step.add_argument("--drc", required=True, help="DRC report of the spliced DEF")
    step.add_argument("--nets", required=True)
    step.add_argument("--plan", required=True, help="plan of the first pass, whose nets may be rerouted")
    step.add_argument("--round", required=True, type=int)
    step.add_argument("--out", required=True, help="output: the nets to reroute, one a line")
    step.add_argument("--keepouts", required=True, help="places where the picked nets failed, appended to")
    step.add_argument("--releases", required=True,
                      help="places where a listed net's kept wiring gives way, appended to")
    step.add_argument("--current", required=True, help="the spliced DEF that was checked")
    step.add_argument("--patch", required=True, help="patched DEF, whose wiring the listed nets kept")
    step.add_argument("--lef", required=True, nargs="+")

    step = steps.add_parser("compare", help="nets and layers whose wiring differs from the start")
    step.add_argument("--start", required=True)
    step.add_argument("--final", required=True)
    step.add_argument("--patch", help="patched DEF, which the final DEF must match outside NETS")
    step.add_argument("--nets", required=True)
    step.add_argument("--lef", required=True, nargs="+")
    step.add_argument("--frozen-layers", default="")

    args = parser.parse_args()
    if args.step == "prepare" and not bool(args.reroute) == bool(args.earlier) == bool(args.keepouts):
        parser.error("--reroute, --earlier and --keepouts go together")
    try:
        if args.step == "prepare":
            prepare(args)
        elif args.step == "splice":
            splice(args)
        elif args.step == "offenders":
            return offenders(args)
        else:
            return compare(args)
    except SpliceError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
