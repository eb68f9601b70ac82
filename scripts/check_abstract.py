#!/usr/bin/env python3
"""Hold the hand-off abstract to the routed layout: outline, pins, obstructions and the M7 bands."""

import argparse
import os
import re
import sys
from collections import Counter

BAND_LAYER = "M7"
# The bands are the second, fifth and eighth ninths of the die width
BAND_NINTHS = (1, 4, 7)
# Every metal layer carries the block's rails, wires or straps
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
EDGES = ("west", "south", "east", "north")
SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "FILLS", "GROUPS", "SCANCHAINS", "STYLES")


class Checks:
    def __init__(self):
        self.failed = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def shown(problems, limit=5):
    text = "; ".join(problems[:limit])
    if len(problems) > limit:
        text += f"; and {len(problems) - limit} more"
    return text


class Abstract:
    """The macro of a LEF abstract, its shapes in database units of the layout."""

    def __init__(self, path, dbu):
        self.name = None
        self.block_class = None
        self.size = None
        self.origin = (0, 0)
        self.pins = {}
        self.obstructions = []
        self.unread = []
        pin = None
        layer = None
        in_obs = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.replace(";", " ; ").split()
                if not words or words[0].startswith("#"):
                    continue
                key = words[0]
                if key == "MACRO":
                    self.name = words[1]
                elif self.name is None:
                    continue
                elif key == "CLASS" and pin is None and not in_obs:
                    self.block_class = words[1]
                elif key == "ORIGIN":
                    self.origin = (round(float(words[1]) * dbu), round(float(words[2]) * dbu))
                elif key == "SIZE":
                    self.size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
                elif key == "PIN":
                    pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
                    self.pins[words[1]] = pin
                    layer = None
                elif key == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif key == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif key == "OBS":
                    in_obs = True
                    layer = None
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    numbers = [w for w in words[1:] if w not in ("MASK", ";")]
                    if words[1] == "MASK":
                        numbers = numbers[1:]
                    rect = tuple(round(float(w) * dbu) for w in numbers[:4])
                    x0, y0, x1, y1 = rect
                    rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                    if in_obs:
                        self.obstructions.append((layer, *rect))
                    elif pin is not None:
                        pin["shapes"].append((layer, *rect))
                elif key in ("POLYGON", "VIA"):
                    self.unread.append(f"{key} at line {number}")
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] in self.pins and self.pins[words[1]] is pin:
                        pin = None
                    elif words[1] == self.name:
                        break
                elif key == "END" and in_obs and pin is None:
                    in_obs = False

    def shapes(self, layer):
        rects = [r[1:] for r in self.obstructions if r[0] == layer]
        for pin in self.pins.values():
            rects += [s[1:] for s in pin["shapes"] if s[0] == layer]
        return rects


def turn(orient, x0, y0, x1, y1):
    """A rectangle relative to a placement point, turned by the orientation."""
    turned = []
    for x, y in ((x0, y0), (x1, y1)):
        turned.append({
            "N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
        }[orient])
    xs = [p[0] for p in turned]
    ys = [p[1] for p in turned]
    return min(xs), min(ys), max(xs), max(ys)


class Layout:
    """Outline, pins and blockages of a DEF, read up to its nets."""

    def __init__(self, path):
        self.dbu = None
        self.design = None
        self.die = None
        self.pins = {}
        self.blockages = []
        section = None
        statement = []
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words or words[0].startswith("#"):
                    continue
                if not statement and words[0] in ("SPECIALNETS", "NETS"):
                    break
                if not statement and words[0] in SECTIONS:
                    section = words[0]
                    continue
                if not statement and words[0] == "END":
                    section = None
                    continue
                for word in words:
                    if word == ";":
                        self.statement(section, statement)
                        statement = []
                    else:
                        statement.append(word)

    def statement(self, section, words):
        if not words:
            return
        if section is None:
            if words[0] == "DESIGN":
                self.design = words[1]
            elif words[0] == "UNITS":
                self.dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                xs = numbers[0::2]
                ys = numbers[1::2]
                self.die = (min(xs), min(ys), max(xs), max(ys))
        elif section == "PINS" and words[0] == "-":
            self.pin(words)
        elif section == "BLOCKAGES" and words[:2] == ["-", "LAYER"]:
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            self.blockages.append((words[2], *numbers[:4]))

    def pin(self, words):
        """A pin with every port's shapes placed and turned into die coordinates."""
        entry = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
        ports = [[]]
        places = [None]
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word == "PORT":
                if ports[-1] or places[-1] is not None:
                    ports.append([])
                    places.append(None)
            elif word == "LAYER":
                numbers = []
                cursor = index + 2
                while len(numbers) < 4 and cursor < len(words):
                    if re.fullmatch(r"-?\d+", words[cursor]) and words[cursor - 1] not in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        numbers.append(int(words[cursor]))
                    elif words[cursor] == "+":
                        break
                    cursor += 1
                ports[-1].append((words[index + 1], numbers))
            elif word in ("PLACED", "FIXED", "COVER"):
                places[-1] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            index += 1
        for rects, place in zip(ports, places):
            x, y, orient = place if place is not None else (0, 0, "N")
            for layer, numbers in rects:
                if len(numbers) == 4:
                    x0, y0, x1, y1 = turn(orient, *numbers)
                    entry["shapes"].append((layer, x + x0, y + y0, x + x1, y + y1))
        self.pins[words[1].replace("\\", "")] = entry


def um(value, dbu):
    return f"{value / dbu:.3f}"


def rect_text(shape, dbu):
    layer, x0, y0, x1, y1 = shape
    return f"{layer} ({um(x0, dbu)} {um(y0, dbu)})-({um(x1, dbu)} {um(y1, dbu)})"


def pin_edge(shape, die):
    """The die edge that a pin shape touches, or None."""
    _, x0, y0, x1, y1 = shape
    touching = [edge for edge, hit in zip(EDGES, (x0 <= die[0], y0 <= die[1], x1 >= die[2], y1 >= die[3])) if hit]
    return touching[0] if len(touching) == 1 else None


def uncovered(rects, area, holes=()):
    """Parts of the area that no rectangle covers, holes aside, as (x0, x1, y0, y1) strips."""
    x_lo, y_lo, x_hi, y_hi = area
    cuts = {x_lo, x_hi}
    for x0, _, x1, _ in rects:
        cuts.update(min(max(x, x_lo), x_hi) for x in (x0, x1))
    for x0, x1 in holes:
        cuts.update(min(max(x, x_lo), x_hi) for x in (x0, x1))
    cuts = sorted(cuts)
    gaps = []
    for left, right in zip(cuts, cuts[1:]):
        if right <= left or any(x0 <= left and right <= x1 for x0, x1 in holes):
            continue
        spans = sorted((y0, y1) for x0, y0, x1, y1 in rects if x0 <= left and x1 >= right)
        reach = y_lo
        for y0, y1 in spans:
            if y0 > reach:
                gaps.append((left, right, reach, y0))
            reach = max(reach, y1)
        if reach < y_hi:
            gaps.append((left, right, reach, y_hi))
    return gaps


def check_outline(checks, abstract, layout):
    dbu = layout.dbu
    die = layout.die
    width = die[2] - die[0]
    height = die[3] - die[1]
    problems = []
    if abstract.name != layout.design:
        problems.append(f"macro {abstract.name}, design {layout.design}")
    if abstract.block_class != "BLOCK":
        problems.append(f"class {abstract.block_class}, not BLOCK")
    if abstract.size != (width, height):
        size = "none" if abstract.size is None else f"{um(abstract.size[0], dbu)} x {um(abstract.size[1], dbu)} um"
        problems.append(f"size {size}, die {um(width, dbu)} x {um(height, dbu)} um")
    if abstract.origin != (-die[0], -die[1]):
        problems.append(f"origin ({um(abstract.origin[0], dbu)} {um(abstract.origin[1], dbu)}), "
                        f"die corner ({um(die[0], dbu)} {um(die[1], dbu)})")
    if abstract.unread:
        problems.append(f"shapes this check does not read: {', '.join(abstract.unread[:3])}")
    checks.result("outline", not problems, shown(problems) if problems else
                  f"{abstract.name}, class BLOCK, {um(width, dbu)} x {um(height, dbu)} um as the die")


def check_pins(checks, abstract, layout):
    dbu = layout.dbu
    problems = []
    for name, pin in sorted(layout.pins.items()):
        lef = abstract.pins.get(name)
        if lef is None:
            problems.append(f"{name} missing")
            continue
        for key in ("direction", "use"):
            if lef[key] != pin[key]:
                problems.append(f"{name} {key} {lef[key]}, {pin[key]} in the layout")
        if Counter(lef["shapes"]) != Counter(pin["shapes"]):
            extra = sorted((Counter(lef["shapes"]) - Counter(pin["shapes"])).elements())
            absent = sorted((Counter(pin["shapes"]) - Counter(lef["shapes"])).elements())
            detail = f"{name} moved:" if extra and absent else f"{name} differs:"
            if extra:
                detail += f" {rect_text(extra[0], dbu)} in the abstract"
            if absent:
                detail += f"{',' if extra else ''} {rect_text(absent[0], dbu)} in the layout"
            problems.append(detail)
    for name in sorted(set(abstract.pins) - set(layout.pins)):
        problems.append(f"{name} is no pin of the layout")
    supplies = {name: pin for name, pin in layout.pins.items() if pin["use"] in ("POWER", "GROUND")}
    if not supplies:
        problems.append("the layout has no supply pin")
    layers = sorted({shape[0] for pin in supplies.values() for shape in pin["shapes"]})
    signals = len(layout.pins) - len(supplies)
    checks.result("pins", not problems, shown(problems) if problems else
                  f"{signals} signal and {len(supplies)} supply pins ({', '.join(sorted(supplies))} on "
                  f"{', '.join(layers)}) as placed in the layout")


def read_pin_order(path):
    rows = {}
    columns = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if columns is None:
                columns = words
                continue
            rows[words[columns.index("pin")]] = dict(zip(columns, words))
    return columns, rows


def check_pin_order(checks, abstract, layout, path):
    dbu = layout.dbu
    columns, rows = read_pin_order(path)
    needed = ("pin", "edge", "layer", "x_um", "y_um")
    if columns is None or any(column not in columns for column in needed):
        checks.result("pin order", False, f"{path} has no header with the columns {', '.join(needed)}")
        return
    problems = []
    count = Counter()
    for name, pin in sorted(abstract.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        row = rows.pop(name, None)
        if row is None:
            problems.append(f"{name} is not in the pin order")
            continue
        for shape in pin["shapes"]:
            edge = pin_edge(shape, layout.die)
            centre = (f"{(shape[1] + shape[3]) / 2 / dbu:.3f}", f"{(shape[2] + shape[4]) / 2 / dbu:.3f}")
            if edge is None:
                problems.append(f"{name} {rect_text(shape, dbu)} is not on the die's edge")
            elif (edge, shape[0]) != (row["edge"], row["layer"]):
                problems.append(f"{name} on the {edge} edge on {shape[0]}, pin order {row['edge']} on {row['layer']}")
            elif centre != (row["x_um"], row["y_um"]):
                problems.append(f"{name} at ({centre[0]} {centre[1]}), pin order ({row['x_um']} {row['y_um']})")
            else:
                count[edge] += 1
    for name in sorted(rows):
        problems.append(f"{name} of the pin order is no signal pin of the abstract")
    checks.result("pin order", not problems, shown(problems) if problems else
                  ", ".join(f"{count[edge]} {edge}" for edge in EDGES if count[edge]) +
                  f" pins on the edges, layers and positions of {os.path.basename(path)}")


def band_limits(layout):
    """Each band as the exact ninth and the layout's blockage over it, joined."""
    dbu = layout.dbu
    die = layout.die
    width = die[2] - die[0]
    bands = []
    problems = []
    for ninth in BAND_NINTHS:
        left = die[0] + ninth * width / 9.0
        right = left + width / 9.0
        blockages = [b for b in layout.blockages if b[0] == BAND_LAYER and b[1] < right and b[3] > left]
        full = [b for b in blockages if abs(b[1] - left) <= 1 and abs(b[3] - right) <= 1
                and b[2] <= die[1] and b[4] >= die[3]]
        if not full:
            problems.append(f"the layout has no full-height {BAND_LAYER} blockage over {um(left, dbu)} to {um(right, dbu)} um")
        for blockage in blockages:
            left = min(left, blockage[1])
            right = max(right, blockage[3])
        bands.append((left, right))
    return bands, problems


def check_bands(checks, abstract, layout):
    dbu = layout.dbu
    die = layout.die
    bands, problems = band_limits(layout)
    for x0, y0, x1, y1 in abstract.shapes(BAND_LAYER):
        for left, right in bands:
            if x0 < right and x1 > left and y0 < die[3] and y1 > die[1]:
                problems.append(f"{BAND_LAYER} shape ({um(x0, dbu)} {um(y0, dbu)})-({um(x1, dbu)} {um(y1, dbu)}) "
                                f"blocks the band {um(left, dbu)} to {um(right, dbu)} um")
    limits = ", ".join(f"{um(left, dbu)} to {um(right, dbu)}" for left, right in bands)
    checks.result(f"{BAND_LAYER} bands", not problems, shown(problems) if problems else
                  f"{limits} um open over the full height")


def check_obstructions(checks, abstract, layout):
    dbu = layout.dbu
    bands, _ = band_limits(layout)
    problems = []
    for layer in BLOCKED_LAYERS:
        holes = bands if layer == BAND_LAYER else ()
        for x0, x1, y0, y1 in uncovered(abstract.shapes(layer), layout.die, holes)[:2]:
            problems.append(f"{layer} open at x {um(x0, dbu)} to {um(x1, dbu)}, y {um(y0, dbu)} to {um(y1, dbu)} um")
    checks.result("obstructions", not problems, shown(problems) if problems else
                  f"{BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]} blocked over the die, {BAND_LAYER} outside the bands")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF that the abstract was written from")
    parser.add_argument("--pin-order", help="pin order file of the hand-off")
    args = parser.parse_args()

    for path in [args.lef, args.layout] + ([args.pin_order] if args.pin_order else []):
        if not os.path.isfile(path):
            print(f"FAIL inputs: no file {path}")
            return 1
    layout = Layout(args.layout)
    if layout.dbu is None or layout.die is None or not layout.pins:
        print(f"FAIL inputs: {args.layout} has no units, die area or pins")
        return 1
    abstract = Abstract(args.lef, layout.dbu)
    if abstract.name is None:
        print(f"FAIL inputs: {args.lef} has no macro")
        return 1

    checks = Checks()
    check_outline(checks, abstract, layout)
    check_pins(checks, abstract, layout)
    if args.pin_order:
        check_pin_order(checks, abstract, layout, args.pin_order)
    check_bands(checks, abstract, layout)
    check_obstructions(checks, abstract, layout)
    print(f"{checks.failed} of the abstract checks failed" if checks.failed
          else f"abstract checks passed: {os.path.basename(args.lef)} against {os.path.basename(args.layout)}")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
