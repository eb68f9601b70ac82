#!/usr/bin/env python3
"""Draws a placed or routed DEF with its cells coloured by unit or by shift group."""

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Def, Netlist, box_of, core_box, read_lef_masters  # noqa: E402

# Units by top-level instance, in legend order
UNITS = [
    ("u_front_end", "u_front_end", "#1f77b4"),
    ("u_sequencer", "u_sequencer", "#17becf"),
    ("u_scheduler", "u_scheduler", "#d62728"),
    ("g_engine", "u_engine (all)", "#ff7f0e"),
    ("u_update_network", "u_update_network", "#2ca02c"),
    ("u_syndrome_store", "u_syndrome_store", "#9467bd"),
    ("u_data_store", "u_data_store", "#8c564b"),
    ("u_output", "u_output", "#e377c2"),
    ("u_mbist", "u_mbist", "#bcbd22"),
    ("u_apb_regs", "u_apb_regs", "#393b79"),
]
OTHER_UNITS = ("u_clock_root", "u_core_reset_sync", "u_apb_reset_sync")
SPARE_COLOURS = ["#637939", "#843c39", "#7b4173", "#3182bd", "#e6550d"]
GROUP_COLOURS = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728"]
OTHER = "other"
OTHER_COLOUR = "#a8a8a8"
CONTEXT_COLOUR = "#d4d4d4"
UNGROUPED_COLOUR = "#000000"
BAND_COLOUR = "#fff2a8"
MACRO_FILL = "#f4f4f4"
INK = "#000000"

# Legend and margins in pixels of the picture
LEGEND_COLUMNS = 3
MARGIN = 10
TOP_MARGIN = 24
ROW_PITCH = 18
SWATCH = (16, 11)

# Synthesis leaves its logic cells unnamed (_123_), and the repair's restructured
# logic is named remapN. Everything else without a hierarchical name is a buffer
# or clock cell inserted by the layout flow.
UNNAMED_LOGIC = re.compile(r"_\d+_|remap\d+")


def colour(text):
    return int(text.lstrip("#"), 16)


def top_instance(name):
    return name.split(".", 1)[0]


def lef_paths(lef_dir):
    paths = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    paths += sorted(glob.glob(os.path.join(lef_dir, "fakeram_*.lef")))
    paths += sorted(glob.glob(os.path.join(lef_dir, "fakeregfile_*.lef")))
    return paths


def is_logic(master):
    """Cells with a signal pin: fillers, decaps and taps are left out of the picture."""
    return master["class"] == "CORE" and bool(set(master["pins"]) - {"VDD", "VSS"})


def unit_of_name(name):
    if "." not in name:
        return None
    top = top_instance(name)
    for prefix, _, _ in UNITS:
        if top.startswith(prefix):
            return prefix
    if top.startswith("u_") and top not in OTHER_UNITS:
        return top
    return OTHER


def assign_units(design, masters, cells):
    """Unit of every cell: its own name, else the nearest named cells in its fan-out, else in its fan-in."""
    netlist = Netlist(design, masters)
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for (inst, pin), net in netlist.pin_net.items():
        if inst == "PIN" or inst not in design.components:
            continue
        if netlist.direction(inst, pin) == "OUTPUT":
            outputs[inst].append(net)
        else:
            inputs[inst].append(net)

    unit = {}
    for name in cells:
        named = unit_of_name(name)
        if named is not None:
            unit[name] = named
    for macro in (n for n, c in design.components.items() if masters[c["master"]]["class"] == "BLOCK"):
        unit[macro] = unit_of_name(macro) or OTHER
    named_count = len([n for n in cells if n in unit])

    # Backward from the named cells, one logic level at a time, so each cell
    # takes the unit that most of its nearest named loads belong to
    frontier = list(unit)
    while frontier:
        votes = defaultdict(Counter)
        for inst in frontier:
            for net in inputs[inst]:
                source = netlist.driver.get(net, ("PIN", None))[0]
                if source != "PIN" and source not in unit:
                    votes[source][unit[inst]] += 1
        for inst, counter in votes.items():
            unit[inst] = counter.most_common(1)[0][0]
        frontier = list(votes)
    by_fanout = len([n for n in cells if n in unit]) - named_count

    # Cells whose fan-out reaches no named cell (output logic) take the unit of their drivers
    frontier = [n for n in unit]
    while frontier:
        votes = defaultdict(Counter)
        for inst in frontier:
            for net in outputs[inst]:
                for load, _ in netlist.loads.get(net, []):
                    if load != "PIN" and load not in unit:
                        votes[load][unit[inst]] += 1
        for inst, counter in votes.items():
            unit[inst] = counter.most_common(1)[0][0]
        frontier = list(votes)
    by_fanin = len([n for n in cells if n in unit]) - named_count - by_fanout

    categories = {}
    for name in cells:
        if "." in name or UNNAMED_LOGIC.fullmatch(name):
            categories[name] = unit.get(name, OTHER)
        else:
            categories[name] = OTHER
    print(f"{len(cells)} cells: {named_count} named, {by_fanout} unnamed given a unit by their fan-out, "
          f"{by_fanin} by their fan-in, {len(cells) - named_count - by_fanout - by_fanin} in no unit")
    return categories


def unit_legend(categories):
    counts = Counter(categories.values())
    entries = []
    for prefix, label, rgb in UNITS:
        entries.append((prefix, f"{label} {counts.get(prefix, 0):,}", rgb))
    extra = sorted(set(counts) - {u[0] for u in UNITS} - {OTHER})
    for index, prefix in enumerate(extra):
        entries.append((prefix, f"{prefix} {counts[prefix]:,}", SPARE_COLOURS[index % len(SPARE_COLOURS)]))
    entries.append((OTHER, f"other (clock, buffers) {counts.get(OTHER, 0):,}", OTHER_COLOUR))
    return entries


def assign_groups(design, masters, cells):
    """Shift group of every scan flop, by the root clock gate above its clock pin."""
    netlist = Netlist(design, masters)
    categories = {}
    for name in cells:
        if "SI" not in masters[design.components[name]["master"]]["pins"]:
            categories[name] = OTHER
            continue
        root = netlist.gates_above(name)[1]
        found = re.search(r"g_group\[(\d+)\]", root or "")
        categories[name] = f"group {found.group(1)}" if found else "no group"
    counts = Counter(categories.values())
    print("scan flops by group: " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items()) if k != OTHER))
    return categories


def group_legend(categories):
    counts = Counter(categories.values())
    groups = sorted((k for k in counts if k.startswith("group ")), key=lambda k: int(k.split()[1]))
    entries = []
    for group in groups:
        number = int(group.split()[1])
        entries.append((group, f"{group} {counts[group]:,} flops", GROUP_COLOURS[number % len(GROUP_COLOURS)]))
    if counts.get("no group"):
        entries.append(("no group", f"no root gate {counts['no group']:,}", UNGROUPED_COLOUR))
    entries.append((OTHER, "other cells", CONTEXT_COLOUR))
    return entries


def macro_label(name):
    """D0 for u_data_store.g_macro[0].u_sram.u_macro, S3 for the syndrome store's fourth."""
    index = re.findall(r"\[(\d+)\]", name)
    return top_instance(name).removeprefix("u_")[:1].upper() + (index[0] if index else "")


class Picture:
    """A layout of plain shapes in the die's micrometres, and a view that draws it."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, fill, frame=None, filled=True, frame_width=1, line_style=0):
        number = len(self.styles) + 1
        index = self.layout.layer(number, 0)
        self.styles.append((number, fill, frame or fill, filled, frame_width, line_style))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def outline(self, layer, x0, y0, x1, y1):
        self.line(layer, [(x0, y0), (x1, y0), (x1, y1), (x0, y1), (x0, y0)])

    def line(self, layer, points, width=0.0):
        self.top.shapes(layer).insert(db.DPath([db.DPoint(x, y) for x, y in points], width))

    def text(self, layer, string, x, y, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignCenter):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.halign = halign
        text.valign = valign
        self.top.shapes(layer).insert(text)

    def save(self, path, box, width, height, font_size):
        view = lay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("text-visible", "true"), ("default-font-size", str(font_size)),
                           ("text-color", INK)):
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        view.max_hier()
        # The view paints its layer list in order, so the layers made first go last and lie on top
        for number, fill, frame, filled, frame_width, line_style in reversed(self.styles):
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = colour(fill)
            node.frame_color = colour(frame)
            node.dither_pattern = 0 if filled else 1
            node.width = frame_width
            node.line_style = line_style
            view.insert_layer(view.end_layers(), node)
        view.save_image_with_options(path, width, height, 0, 3, 0, box, False)


def draw(design, masters, categories, entries, title, notes, path, width, font_size):
    die_x0, die_y0, die_x1, die_y1 = design.die
    scale = (die_x1 - die_x0) / (width - 2 * MARGIN)
    die_bottom = TOP_MARGIN + (die_y1 - die_y0) / scale
    column_width = (width - 2 * MARGIN) // LEGEND_COLUMNS

    def point(px, py):
        """Picture pixels from the top-left corner to micrometres."""
        return die_x0 + (px - MARGIN) * scale, die_y1 - (py - TOP_MARGIN) * scale

    picture = Picture()
    text = picture.layer(INK, filled=False)
    die = picture.layer(INK, filled=False, frame_width=2)
    core = picture.layer("#606060", filled=False, line_style=2)
    macros = picture.layer(MACRO_FILL, INK, frame_width=2)
    legend_frames = picture.layer(INK, filled=False)
    cell_layers = {key: picture.layer(rgb) for key, _, rgb in entries}
    bands = picture.layer(BAND_COLOUR, "#c8a800", frame_width=1, line_style=0)

    # Outlines
    picture.outline(die, die_x0, die_y0, die_x1, die_y1)
    picture.outline(core, *core_box(design))

    # Feedthrough bands, under the cells
    band_boxes = sorted((b[1], b[3]) for b in design.blockages
                        if b[0] == "M7" and b[2] <= die_y0 + 1e-3 and b[4] >= die_y1 - 1e-3)
    for left, right in band_boxes:
        picture.box(bands, left, die_y0, right, die_y1)
        picture.text(text, "M7 band", (left + right) / 2, point(0, TOP_MARGIN / 2)[1],
                     halign=db.HAlign.HAlignCenter)

    # Cells
    for name, key in categories.items():
        picture.box(cell_layers[key], *box_of(design, masters, name))

    # Macros with short labels
    labels = {}
    for name, component in design.components.items():
        if masters[component["master"]]["class"] != "BLOCK":
            continue
        x0, y0, x1, y1 = box_of(design, masters, name)
        picture.box(macros, x0, y0, x1, y1)
        label = macro_label(name)
        picture.text(text, label, (x0 + x1) / 2, (y0 + y1) / 2, halign=db.HAlign.HAlignCenter)
        pattern = re.sub(r"\[\d+\]", "[{}]", name, count=1)
        labels.setdefault((label[:1], pattern), []).append(int(label[1:] or 0))

    # Title and scale bar
    row = die_bottom + MARGIN + ROW_PITCH / 2
    picture.text(text, title, *point(MARGIN, row))
    bar = 50.0
    x0, y0 = point(width - MARGIN - bar / scale - 50, row)
    picture.box(die, x0, y0 - 0.5 * scale, x0 + bar, y0 + 0.5 * scale)
    for x in (x0, x0 + bar):
        picture.box(die, x - 0.5 * scale, y0 - 4 * scale, x + 0.5 * scale, y0 + 4 * scale)
    picture.text(text, f"{bar:.0f} um", x0 + bar + 6 * scale, y0)

    # Legend, in columns
    legend = [(cell_layers[key], string, False) for key, string, _ in entries]
    legend.append((bands, "M7 feedthrough band", True))
    macro_notes = []
    for (letter, pattern), indices in sorted(labels.items()):
        first, last = min(indices), max(indices)
        macro_notes.append(f"{letter}{first}-{letter}{last}: " + pattern.format(f"{first}-{last}"))
    notes = macro_notes + notes
    rows = -(-len(legend) // LEGEND_COLUMNS)
    top = row + ROW_PITCH / 2 + 4
    for index, (layer, string, frame_only) in enumerate(legend):
        left = MARGIN + (index // rows) * column_width
        middle = top + (index % rows) * ROW_PITCH + ROW_PITCH / 2
        x0, y0 = point(left, middle - SWATCH[1] / 2)
        x1, y1 = point(left + SWATCH[0], middle + SWATCH[1] / 2)
        picture.box(layer, x0, y1, x1, y0)
        if frame_only:
            picture.outline(legend_frames, x0, y1, x1, y0)
        picture.text(text, string, *point(left + SWATCH[0] + 6, middle))
    row = top + rows * ROW_PITCH
    for note in notes:
        picture.text(text, note, *point(MARGIN, row + ROW_PITCH / 2))
        row += ROW_PITCH
    height = int(round(row + MARGIN))

    box = db.DBox(*point(0, height), *point(width, 0))
    picture.save(path, box, width, height, font_size)
    print(f"{path}: {width} x {height} px, {scale:.3f} um a pixel")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--colour-by", choices=("unit", "group"), default="unit")
    parser.add_argument("--width", type=int, default=720, help="picture width in pixels")
    parser.add_argument("--font-size", type=int, default=0, help="the viewer's font size, 0 to 4")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "lef"))
    args = parser.parse_args()

    paths = lef_paths(args.lef_dir)
    if not paths:
        sys.exit(f"draw_layout: no cell LEF in {args.lef_dir}")
    masters = read_lef_masters(paths)
    design = Def(args.def_file)
    unknown = {c["master"] for c in design.components.values()} - set(masters)
    if not design.components or design.die is None or unknown:
        sys.exit(f"draw_layout: {args.def_file} has {len(design.components)} components, "
                 f"die {design.die}, masters not in the LEFs: {sorted(unknown)[:5]}")
    cells = [n for n, c in design.components.items() if is_logic(masters[c["master"]]) and c["placed"]]

    stage = os.path.splitext(os.path.basename(args.def_file))[0]
    if args.colour_by == "unit":
        categories = assign_units(design, masters, cells)
        entries = unit_legend(categories)
        notes = ["Logic cells without a hierarchical name are shown in the unit of the registers they feed."]
        title = f"Cells by unit ({stage})"
    else:
        categories = assign_groups(design, masters, cells)
        entries = group_legend(categories)
        notes = ["Group of the root clock gate u_clock_root.g_group[N].u_gate above each flop."]
        title = f"Scan flops by group ({stage})"
    draw(design, masters, categories, entries, title, notes, args.output, args.width, args.font_size)


if __name__ == "__main__":
    main()
