#!/usr/bin/env python3
"""Scan flops of each shift group under every supply bump, and the charge of one shift edge."""

import argparse
import glob
import math
import os
import re
import sys

from check_floorplan import Checks, Def, Netlist, box_of, read_lef_masters

GROUPS = 4
BUMP_PITCH = 50.0
BUMP_ORIGIN = (25.0, 25.0)
MIN_AREA_FLOPS = 300
SHARE_LIMIT = 0.30

# Table point of the energy look-up: the clock-pin slew of the signed-off
# layout and a load of a few fanouts. The charge of a flop changes by less
# than 2% between 5 and 40 ps and between 0.72 and 5.76 fF.
CLOCK_SLEW = 34.0
OUTPUT_LOAD = 2.88

VT_LIBRARIES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


# Liberty
def strip_comments(text):
    return re.sub(r"/\*.*?\*/", "", text, flags=re.S)


LIBERTY_ITEM = re.compile(
    r"(?P<group>\w+)\s*\((?P<group_args>[^()]*)\)\s*\{"
    r"|(?P<close>\})"
    r"|(?P<simple>\w+)\s*:\s*(?P<value>[^;]*);"
    r"|(?P<complex>\w+)\s*\((?P<complex_args>[^()]*)\)\s*;")


class LibertyGroup:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def find(self, kind, name=None):
        return [child for child in self.children
                if child.kind == kind and (name is None or child.name == name)]


def parse_group(text):
    root = LibertyGroup("root", "")
    stack = [root]
    for item in LIBERTY_ITEM.finditer(text):
        if item.group("group"):
            group = LibertyGroup(item.group("group"), item.group("group_args").strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif item.group("close"):
            stack.pop()
            if len(stack) == 1:
                break
        elif item.group("simple"):
            stack[-1].attributes[item.group("simple")] = item.group("value").strip().strip('"')
        else:
            stack[-1].attributes[item.group("complex")] = item.group("complex_args")
    return root.children[0]


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", text)]


def cell_block(text, cell):
    start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text)
    if start is None:
        return None
    depth = 0
    for index in range(start.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start.start():index + 1]
    raise ValueError(f"cell {cell} is not closed")


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = next((i for i, x in enumerate(axis) if x >= point), len(axis) - 1)
    upper = min(max(upper, 1), len(axis) - 1)
    lower = upper - 1
    fraction = (point - axis[lower]) / (axis[upper] - axis[lower])
    fraction = min(max(fraction, 0.0), 1.0)
    return values[lower] + fraction * (values[upper] - values[lower])


def table_energy(table):
    values = numbers(table.attributes["values"])
    if "index_1" not in table.attributes:
        return values[0]
    slews = numbers(table.attributes["index_1"])
    if "index_2" not in table.attributes:
        return interpolate(slews, values, CLOCK_SLEW)
    loads = numbers(table.attributes["index_2"])
    rows = [values[i * len(loads):(i + 1) * len(loads)] for i in range(len(slews))]
    return interpolate(slews, [interpolate(loads, row, OUTPUT_LOAD) for row in rows], CLOCK_SLEW)


def holds(when, values):
    expression = re.sub(r"\b[A-Z]+\b", lambda name: str(values[name.group(0)]), when)
    expression = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return eval(expression, {"__builtins__": {}})


# In a toggling shift the scan input already holds the next bit, the
# complement of the stored one, when the clock falls. The master latch then
# flips, which the clock pin's energy in those states covers.
TOGGLE_STATES = [{"SE": 1, "SI": bit, "QN": bit, "D": data} for bit in (0, 1) for data in (0, 1)]


class FlopCharge:
    """Charge that one shift pulse of a toggling scan flop draws from each rail.

    The output arc holds the energy of the rising clock edge that toggles the
    flop, and the clock pin the energy of the falling edge. Rising and falling
    outputs, and the states of a toggling shift, are averaged. Energies are
    divided by the supply voltage, and the clock pin capacitance adds its own
    charge: VDD charges it on the rise and VSS takes it back on the fall.
    """

    def __init__(self, text, cell):
        block = cell_block(text, cell)
        if block is None:
            raise ValueError(f"no cell {cell} in the library")
        group = parse_group(block)
        voltage = float(re.search(r"nom_voltage\s*:\s*([\d.]+)", text).group(1))
        clock = group.find("pin", "CLK")[0]
        output = group.find("pin", "QN")[0]
        self.charge = {}
        for rail, edge in (("VDD", "rise_capacitance"), ("VSS", "fall_capacitance")):
            arcs = [power for power in output.find("internal_power")
                    if power.attributes.get("related_pg_pin") == rail
                    and power.attributes.get("related_pin") == "CLK"]
            falls = [table_energy(power.find("fall_power")[0]) for power in clock.find("internal_power")
                     if power.attributes.get("related_pg_pin") == rail and power.find("fall_power")
                     and any(holds(power.attributes.get("when", "1"), state) for state in TOGGLE_STATES)]
            if len(arcs) != 1 or not falls:
                raise ValueError(f"{cell} has no internal energy of the clock arc on {rail}")
            toggle = (table_energy(arcs[0].find("rise_power")[0]) +
                      table_energy(arcs[0].find("fall_power")[0])) / 2.0
            pin = float(clock.attributes.get(edge, clock.attributes["capacitance"]))
            self.charge[rail] = (toggle + sum(falls) / len(falls)) / voltage + pin * voltage


def read_flop_charges(lib_dir, masters):
    charges = {}
    texts = {}
    for master in sorted(masters):
        flavour = VT_LIBRARIES.get(master.rsplit("_", 1)[-1])
        if flavour is None:
            raise ValueError(f"no threshold flavour known for {master}")
        if flavour not in texts:
            paths = glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_SEQ_{flavour}_TT_nldm_*.lib"))
            if len(paths) != 1:
                raise ValueError(f"{len(paths)} typical {flavour} sequential libraries in {lib_dir}")
            with open(paths[0]) as handle:
                texts[flavour] = strip_comments(handle.read())
            if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)", texts[flavour]):
                raise ValueError(f"{paths[0]} does not count capacitance in fF")
        charges[master] = FlopCharge(texts[flavour], master).charge
    return charges


# Bumps
def bump_sites(die):
    llx, lly, urx, ury = die
    sites = []
    for column in range(math.floor((llx - BUMP_ORIGIN[0]) / BUMP_PITCH) - 1,
                        math.ceil((urx - BUMP_ORIGIN[0]) / BUMP_PITCH) + 2):
        for row in range(math.floor((lly - BUMP_ORIGIN[1]) / BUMP_PITCH) - 1,
                         math.ceil((ury - BUMP_ORIGIN[1]) / BUMP_PITCH) + 2):
            rail = "VDD" if (column + row) % 2 == 0 else "VSS"
            sites.append((rail, column, row,
                          BUMP_ORIGIN[0] + column * BUMP_PITCH, BUMP_ORIGIN[1] + row * BUMP_PITCH))
    return sites


def nearest(sites, rail, x, y):
    return min((site for site in sites if site[0] == rail),
               key=lambda site: ((site[3] - x) ** 2 + (site[4] - y) ** 2, site[1], site[2]))


def bump_name(site):
    return f"c{site[1]}r{site[2]}"


# Groups
def flop_groups(design, masters):
    netlist = Netlist(design, masters)
    groups = {}
    unassigned = []
    for name, component in design.components.items():
        if "SI" not in masters[component["master"]]["pins"]:
            continue
        found = re.search(r"g_group\[(\d+)\]", netlist.gates_above(name)[1] or "")
        if not component["placed"] or found is None or int(found.group(1)) >= GROUPS:
            unassigned.append(name)
            continue
        groups[name] = int(found.group(1))
    return groups, unassigned


def check(checks, path, masters, lib_dir):
    label = f"bump groups {os.path.basename(path)}"
    try:
        design = Def(path)
        if design.die is None or not design.components:
            raise ValueError("no die area or no components")
        groups, unassigned = flop_groups(design, masters)
        charges = read_flop_charges(lib_dir, {design.components[f]["master"] for f in groups})
    except (OSError, ValueError, KeyError, IndexError, AttributeError, SyntaxError) as error:
        checks.result(label, False, f"cannot read {path}: {error}")
        return
    if unassigned:
        checks.result(label, False, f"{len(unassigned)} scan flops trace to no shift group or are not "
                      f"placed, such as {unassigned[0]}")
        return
    if not groups:
        checks.result(label, False, "no scan flop in the design")
        return

    # Flops to bumps
    sites = bump_sites(design.die)
    areas = {}
    masters_used = {}
    for flop, group in groups.items():
        box = box_of(design, masters, flop)
        x, y = (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0
        master = design.components[flop]["master"]
        masters_used[master] = masters_used.get(master, 0) + 1
        for rail in ("VDD", "VSS"):
            site = nearest(sites, rail, x, y)
            area = areas.setdefault(site, {"flops": [0] * GROUPS, "charge": [0.0] * GROUPS})
            area["flops"][group] += 1
            area["charge"][group] += charges[master][rail] / 1000.0

    # Table
    print(f"{path}: {len(groups)} scan flops, bump origin VDD at "
          f"({BUMP_ORIGIN[0]:g}, {BUMP_ORIGIN[1]:g}) um, {BUMP_PITCH:g} um checkerboard")
    print(f"{'bump':<8} {'rail':<4} {'x':>6} {'y':>6} " +
          " ".join(f"{'g' + str(g):>5}" for g in range(GROUPS)) +
          f" {'total':>6} {'largest':>8} {'edge pC':>8} {'balanced':>8}")
    counted = []
    for site in sorted(areas, key=lambda s: (s[0], s[4], s[3])):
        flops = areas[site]["flops"]
        charge = areas[site]["charge"]
        total = sum(flops)
        share = max(flops) / total
        print(f"{bump_name(site):<8} {site[0]:<4} {site[3]:>6.0f} {site[4]:>6.0f} " +
              " ".join(f"{count:>5}" for count in flops) +
              f" {total:>6} {100.0 * share:>7.1f}% {max(charge):>8.3f} {sum(charge) / GROUPS:>8.3f}")
        if total >= MIN_AREA_FLOPS:
            counted.append((share, site, flops.index(max(flops)), total, max(charge)))

    # Charge of one edge
    print("charge of one toggling flop in one shift pulse (cell, flops, VDD fC, VSS fC):")
    for master in sorted(masters_used):
        print(f"  {master:<22} {masters_used[master]:>5} {charges[master]['VDD']:>7.3f} "
              f"{charges[master]['VSS']:>7.3f}")
    heaviest = max(areas, key=lambda site: max(areas[site]["charge"]))
    print(f"largest charge of one shift edge: {max(areas[heaviest]['charge']):.3f} pC at "
          f"{bump_name(heaviest)} {heaviest[0]}")

    # Verdict
    if not counted:
        checks.result(label, False, f"no bump area holds {MIN_AREA_FLOPS} scan flops or more")
        return
    broken = [entry for entry in counted if entry[0] > SHARE_LIMIT]
    share, site, group, total, charge = max(counted)
    worst = (f"worst {bump_name(site)} {site[0]}, group {group} holds {100.0 * share:.1f}% of {total} "
             f"flops, {charge:.3f} pC on one edge")
    if broken:
        checks.result(label, False, f"{len(broken)} of {len(counted)} bump areas with {MIN_AREA_FLOPS} "
                      f"flops or more have a group above {100.0 * SHARE_LIMIT:.0f}% ({worst})")
    else:
        checks.result(label, True, f"no group above {100.0 * SHARE_LIMIT:.0f}% in the {len(counted)} bump "
                      f"areas with {MIN_AREA_FLOPS} flops or more ({worst})")


def main():
    platform = os.environ.get("PLATFORM_DIR", "")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="placed or routed DEF")
    parser.add_argument("--lef-dir", default=os.path.join(platform, "lef"))
    parser.add_argument("--lib-dir", default=os.path.join(platform, "lib", "NLDM"))
    args = parser.parse_args()

    checks = Checks()
    lef_paths = (sorted(glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
                 + [os.path.join(args.lef_dir, "fakeram_256x128.lef"),
                    os.path.join(args.lef_dir, "fakeregfile_64x64.lef")])
    try:
        masters = read_lef_masters(lef_paths)
    except OSError as error:
        checks.result("bump groups", False, f"cannot read the cell LEF: {error}")
        return 1
    for path in args.defs:
        check(checks, path, masters, args.lib_dir)
    print(f"{checks.failed} of the bump group checks failed" if checks.failed
          else "bump group checks passed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
