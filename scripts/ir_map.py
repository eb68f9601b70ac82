#!/usr/bin/env python3
"""Draws a static IR-drop map from the sign-off voltage report of one supply net."""
import argparse
import csv
import os
import sys
import tomllib

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lef_masters, unescape  # noqa: E402
from draw_layout import INK, Picture, is_logic, lef_paths  # noqa: E402

BIN_UM = 2.0
LEVELS = 40
TICKS = 6
STOPS = [(0.0, (20, 20, 120)), (0.33, (30, 160, 60)), (0.66, (230, 220, 40)), (1.0, (220, 30, 30))]
GROUND_NETS = ("VSS", "VSSX", "GND")

# Picture layout in pixels
MARGIN = 10
TOP_MARGIN = 28
BAR_WIDTH = 18
SCALE_WIDTH = 185
CAPTION_HEIGHT = 52


def level_colour(level):
    fraction = level / (LEVELS - 1)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            rgb = [int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb)]
            return "#%02x%02x%02x" % tuple(rgb)
    return "#%02x%02x%02x" % STOPS[-1][1]


def read_drops(path, net, supply, loads):
    points = []
    missing = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                voltage = float(row["Voltage"])
                name = unescape(row["Instance"])
            except (KeyError, TypeError, ValueError, AttributeError):
                sys.exit(f"ir_map: unreadable row in {path}: {row}")
            if loads is not None and name not in loads:
                missing.append(name)
                continue
            drop = voltage if net.upper().startswith(GROUND_NETS) else supply - voltage
            points.append((x, y, drop, name, loads is None or loads[name]))
    if missing:
        sys.exit(f"ir_map: {len(missing)} instances of {path} are not in the DEF, such as {missing[0]}; "
                 "the report is of another layout")
    if not points:
        sys.exit(f"ir_map: no pins in {path}")
    return points


def read_loads(def_path, lef_dir):
    """Components of a DEF, true for the macros and the cells with a signal pin."""
    masters = read_lef_masters(lef_paths(lef_dir))
    loads = {}
    inside = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and len(words) > 2 and words[0] == "-":
                master = masters.get(words[2])
                if master is None:
                    sys.exit(f"ir_map: master {words[2]} of {def_path} is in no LEF of {lef_dir}")
                loads[unescape(words[1])] = master["class"] == "BLOCK" or is_logic(master)
    if not loads:
        sys.exit(f"ir_map: no components in {def_path}")
    return loads


def read_limit(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    try:
        return float(limits["limits"]["ir_drop_pct"])
    except KeyError:
        sys.exit(f"ir_map: no [limits] ir_drop_pct in {path}")


def read_sources(path, net):
    with open(path, "rb") as handle:
        configuration = tomllib.load(handle)
    sources = configuration.get("power", {}).get("sources", {})
    if net not in sources:
        sys.exit(f"ir_map: no power.sources for {net} in {path}")
    return [(x, y) for _, x, y in sources[net]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off IR check")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--limits", required=True, help="the specification's limits file, for ir_drop_pct")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage of the power corner (TT)")
    parser.add_argument("--net", help="supply net (default: the report's file name)")
    parser.add_argument("--sources", help="sign-off configuration whose power.sources are marked as bumps")
    parser.add_argument("--title", help="title above the map")
    parser.add_argument("--width", type=int, default=720, help="picture width in pixels")
    parser.add_argument("--def", dest="def_file",
                        help="the analysed layout, whose fill, decap and tap cells are left out of the worst pin")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "lef"))
    arguments = parser.parse_args()

    net = arguments.net or os.path.basename(arguments.voltages).split(".")[0]
    loads = read_loads(arguments.def_file, arguments.lef_dir) if arguments.def_file else None
    points = read_drops(arguments.voltages, net, arguments.supply, loads)
    limit_pct = read_limit(arguments.limits)
    limit = arguments.supply * limit_pct / 100.0

    # Worst pin of every square
    worst = {}
    for x, y, drop, _, _ in points:
        key = (int(x // BIN_UM), int(y // BIN_UM))
        worst[key] = max(worst.get(key, drop), drop)
    x_max = (max(key[0] for key in worst) + 1) * BIN_UM
    y_max = (max(key[1] for key in worst) + 1) * BIN_UM

    # The worst pin is taken, as sign-off takes it, among the cells that draw current
    loaded = [point for point in points if point[4]]
    if not loaded:
        sys.exit(f"ir_map: no logic cell or macro in {arguments.voltages}")
    peak_x, peak_y, peak, peak_name, _ = max(loaded, key=lambda point: point[2])

    map_width = arguments.width - 2 * MARGIN - SCALE_WIDTH
    scale = x_max / map_width
    map_bottom = TOP_MARGIN + y_max / scale
    height = int(round(map_bottom + CAPTION_HEIGHT))

    def point(px, py):
        return (px - MARGIN) * scale, y_max - (py - TOP_MARGIN) * scale

    picture = Picture()
    text = picture.layer(INK, filled=False)
    marker_ink = picture.layer(INK, filled=False, frame_width=3)
    marker_halo = picture.layer("#ffffff", filled=False, frame_width=7)
    bumps = picture.layer("#ffffff", INK)
    frames = picture.layer(INK, filled=False)
    levels = [picture.layer(level_colour(level)) for level in range(LEVELS)]

    # Map
    for (column, row), drop in worst.items():
        level = min(LEVELS - 1, max(0, int(drop / limit * (LEVELS - 1) + 0.5)))
        picture.box(levels[level], column * BIN_UM, row * BIN_UM, (column + 1) * BIN_UM, (row + 1) * BIN_UM)
    picture.outline(frames, 0.0, 0.0, x_max, y_max)
    if arguments.sources:
        size = 2.5 * scale
        for x, y in read_sources(arguments.sources, net):
            picture.box(bumps, x - size, y - size, x + size, y + size)

    # Worst pin, ringed
    radius = 9 * scale
    ring = [(peak_x + radius * dx, peak_y + radius * dy) for dx, dy in
            ((1, 0), (0.7, 0.7), (0, 1), (-0.7, 0.7), (-1, 0), (-0.7, -0.7), (0, -1), (0.7, -0.7), (1, 0))]
    picture.line(marker_halo, ring)
    picture.line(marker_ink, ring)

    # Colour scale with ticks in mV and in percent of the supply
    bar_left = MARGIN + map_width + 58
    bar_top = TOP_MARGIN + 8
    bar_bottom = map_bottom - 8
    for level in range(LEVELS):
        top = bar_bottom - (level + 1) * (bar_bottom - bar_top) / LEVELS
        bottom = bar_bottom - level * (bar_bottom - bar_top) / LEVELS
        x0, y0 = point(bar_left, bottom)
        x1, y1 = point(bar_left + BAR_WIDTH, top)
        picture.box(levels[level], x0, y0, x1, y1)
    picture.outline(frames, *point(bar_left, bar_bottom), *point(bar_left + BAR_WIDTH, bar_top))
    for tick in range(TICKS + 1):
        share = limit_pct * tick / TICKS
        y = bar_bottom - tick / TICKS * (bar_bottom - bar_top)
        picture.line(frames, [point(bar_left + BAR_WIDTH, y), point(bar_left + BAR_WIDTH + 5, y)])
        picture.text(text, f"{arguments.supply * share * 10.0:4.1f} mV {share:4.2f}%",
                     *point(bar_left + BAR_WIDTH + 8, y))
    y = max(bar_top, bar_bottom - peak / limit * (bar_bottom - bar_top))
    picture.line(marker_ink, [point(bar_left - 10, y), point(bar_left - 2, y)])
    picture.text(text, "worst", *point(bar_left - 12, y), halign=db.HAlign.HAlignRight)
    picture.text(text, f"limit {limit_pct:g}%", *point(bar_left, bar_top - 17))

    # Title and caption
    title = arguments.title or f"Static drop on {net}"
    picture.text(text, title, *point(MARGIN, TOP_MARGIN / 2))
    picture.text(text, f"worst {1000 * peak:.2f} mV, {100 * peak / arguments.supply:.2f}% of {arguments.supply:g} V,"
                 f" at ({peak_x:.1f}, {peak_y:.1f}) um, {peak_name}", *point(MARGIN, map_bottom + 22))
    notes = f"{BIN_UM:g} um squares at their worst pin, white: no pin"
    if arguments.sources:
        notes += ", squares: bump feed points"
    picture.text(text, notes, *point(MARGIN, map_bottom + 38))

    box = db.DBox(*point(0, height), *point(arguments.width, 0))
    picture.save(arguments.output, box, arguments.width, height, 0)
    print(f"{arguments.output}: worst drop {1000 * peak:.2f} mV, "
          f"{100 * peak / arguments.supply:.2f}% of {arguments.supply:g} V, at ({peak_x:.1f}, {peak_y:.1f}) um")


if __name__ == "__main__":
    main()
