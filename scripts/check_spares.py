#!/usr/bin/env python3
"""Count the spare cells of a layout and check that none is joined to the function, apart
from those that an ECO lists as used."""

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import read_lef_masters

SPARE_NAME = re.compile(r"spare_([gd])(\d+)_(\w+)")
REGIONS = {"g": "grid", "d": "dense"}
CLOCK_PORTS = ("clk", "pclk")
BUFFER_MASTER = re.compile(r"(CK)?(BUF|INV)|HB")


class Failure(Exception):
    pass


class Checks:
    def __init__(self):
        self.failed = 0

    def result(self, name, problems, detail):
        if problems:
            shown = "; ".join(problems[:4]) + (f"; {len(problems) - 4} more" if len(problems) > 4 else "")
            print(f"FAIL {name}: {shown}")
            self.failed += 1
        else:
            print(f"PASS {name}: {detail}")


def spare_kinds(path):
    """Kinds, masters and tie-high pins of a cluster, as the placement script defines them."""
    with open(path) as handle:
        text = handle.read()
    table = re.search(r"^set spare_kinds \{\n(.*?)^\}", text, re.M | re.S)
    low = re.search(r"^set spare_tie_low (\S+)$", text, re.M)
    high = re.search(r"^set spare_tie_high (\S+)$", text, re.M)
    if table is None or low is None or high is None:
        raise Failure(f"no spare kinds or tie cells in {path}")
    kinds = {}
    for line in table.group(1).splitlines():
        found = re.fullmatch(r"\s*(\w+)\s+(\S+)\s+\{([^}]*)\}\s*", line)
        if found is None:
            raise Failure(f"{path}: cannot read the spare kind line '{line.strip()}'")
        kinds[found.group(1)] = (found.group(2), set(found.group(3).split()))
    kinds["tielo"] = (low.group(1), set())
    kinds["tiehi"] = (high.group(1), set())
    return kinds


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components, port nets and net pins of a DEF; a statement of those sections that does
    not read as expected stops the check."""
    components = {}
    nets = {}
    clock_use = set()
    port_nets = {}
    with open(path) as handle:
        text = handle.read()
    section = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1:
            section = None
            words = words[2:]
            if not words:
                continue
        if words[0] in ("COMPONENTS", "NETS", "PINS"):
            section = words[0]
            continue
        if section is None:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Failure(f"{path}: cannot read the {section} statement '{' '.join(words[:8])}'")
        name = unescape(words[1])
        if section == "COMPONENTS":
            placed = [i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "FIRM", "COVER")]
            if not placed or words[placed[0] + 1] != "(":
                raise Failure(f"{path}: component {name} has no placement")
            at = placed[0]
            components[name] = {"master": words[2], "status": words[at],
                                "x": int(words[at + 2]), "y": int(words[at + 3])}
        elif section == "PINS":
            if "NET" not in words:
                raise Failure(f"{path}: pin {name} names no net")
            port_nets[name] = unescape(words[words.index("NET") + 1])
        else:
            pins = []
            index = 2
            while index < len(words) and words[index] == "(":
                if index + 3 >= len(words) or words[index + 3] != ")":
                    raise Failure(f"{path}: cannot read the pins of net {name}")
                pins.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
            if index < len(words) and words[index] != "+":
                raise Failure(f"{path}: cannot read net {name} after its pins")
            if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
                clock_use.add(name)
            nets[name] = pins
    if not components or not nets:
        raise Failure(f"{path}: no components or no nets")
    return components, nets, clock_use, port_nets


def read_verilog(path):
    """Pin connections of every spare instance in a netlist."""
    with open(path) as handle:
        text = handle.read()
    found = {}
    for statement in text.split(";"):
        if "spare_" not in statement:
            continue
        words = statement.split()
        if words and words[0] == "wire":
            continue
        match = re.fullmatch(r"\s*(\w+)\s+(\\?\S+)\s*\((.*)\)\s*", statement, re.S)
        if match is None:
            raise Failure(f"{path}: cannot read the statement '{' '.join(words[:6])}'")
        if not unescape(match.group(2)).startswith("spare_"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)):
            pins[pin.group(1)] = unescape(pin.group(2)) if pin.group(2) else None
        rest = re.sub(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", "", match.group(3))
        if rest.replace(",", "").strip():
            raise Failure(f"{path}: cannot read the pins of {match.group(2)}")
        found[unescape(match.group(2))] = (match.group(1), pins)
    return found


def read_used(path):
    """Instance names of the spare cells that an ECO joined, one a line."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    names = []
    for number, line in enumerate(lines, 1):
        if not SPARE_NAME.fullmatch(line.strip()):
            raise Failure(f"{path}:{number}: '{line}' is not a spare cell name")
        names.append(line.strip())
    if not names:
        raise Failure(f"{path} lists no spare cell")
    repeated = sorted(name for name, count in Counter(names).items() if count > 1)
    if repeated:
        raise Failure(f"{path} lists {', '.join(repeated)} more than once")
    return set(names)


def clock_nets(components, nets, clock_use, port_nets, masters):
    """Nets from the clock ports through buffers, inverters, clock gates and other logic,
    up to the first register or macro, with the nets that the DEF marks as clock."""
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[inst, pin] = net
    found = set()
    pending = [port_nets[port] for port in CLOCK_PORTS if port in port_nets]
    while pending:
        net = pending.pop()
        if net in found:
            continue
        found.add(net)
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                continue
            view = masters[components[inst]["master"]]
            if view["class"] == "BLOCK" or ("CLK" in view["pins"] and "GCLK" not in view["pins"]):
                continue
            for out, direction in view["pins"].items():
                if direction == "OUTPUT" and (inst, out) in pin_net:
                    pending.append(pin_net[inst, out])
    found |= clock_use
    return found


def scan_chain_cells(components, nets, port_nets, masters):
    """Every instance on a path from a scan_in port along scan inputs, buffers and lockup latches."""
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[inst, pin] = net
    on_chain = set()
    pending = [net for port, net in port_nets.items() if port.startswith("scan_in")]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                continue
            master = components[inst]["master"]
            if pin == "SI" or master.startswith("DLL") or BUFFER_MASTER.match(master):
                on_chain.add(inst)
                for out in ("QN", "Q", "Y"):
                    if (inst, out) in pin_net:
                        pending.append(pin_net[inst, out])
    return on_chain


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="routed netlist of the same database")
    parser.add_argument("--kinds", default="flow/spare_cells.tcl", help="script that places the spare cells")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "lef"))
    parser.add_argument("--used", help="spare cells that an ECO joined to the function, one a line")
    args = parser.parse_args()

    checks = Checks()
    try:
        kinds = spare_kinds(args.kinds)
        lef_paths = sorted(glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))) + \
            [os.path.join(args.lef_dir, name) for name in ("fakeram_256x128.lef", "fakeregfile_64x64.lef")]
        if len(lef_paths) < 5:
            raise Failure(f"no cell LEF in {args.lef_dir}")
        masters = read_lef_masters(lef_paths)
        components, nets, clock_use, port_nets = read_def(args.def_file)
        netlist = read_verilog(args.netlist)
        used = read_used(args.used) if args.used else set()
    except (OSError, Failure) as error:
        print(f"FAIL inputs: {error}")
        print("FAIL spare cells")
        return 1

    # Spares by cluster
    clusters = defaultdict(dict)
    region_of = {}
    unnamed = []
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        found = SPARE_NAME.fullmatch(name)
        if found is None or found.group(3) not in kinds:
            unnamed.append(name)
            continue
        cluster = f"spare_{found.group(1)}{found.group(2)}"
        clusters[cluster][found.group(3)] = name
        region_of[cluster] = found.group(1)
    if unnamed or not clusters:
        print(f"FAIL inputs: {len(unnamed)} spare cells of no known kind, such as {unnamed[:1]}"
              if unnamed else "FAIL inputs: no spare cell in the DEF")
        print("FAIL spare cells")
        return 1

    # Table
    counts = Counter()
    used_counts = Counter()
    for cluster, members in clusters.items():
        for kind, name in members.items():
            counts[kind, region_of[cluster]] += 1
            if name in used:
                used_counts[kind] += 1

    def used_column(value):
        return f" {value:>6}" if args.used else ""

    print(f"Spare cells in {args.def_file}")
    print(f"{'kind':<8} {'master':<22} {'grid':>6} {'dense':>6} {'total':>6}{used_column('used')}")
    for kind, (master, _) in kinds.items():
        print(f"{kind:<8} {master:<22} {counts[kind, 'g']:>6} {counts[kind, 'd']:>6} "
              f"{counts[kind, 'g'] + counts[kind, 'd']:>6}{used_column(used_counts[kind])}")
    grid = sum(1 for region in region_of.values() if region == "g")
    total_grid = sum(count for (kind, region), count in counts.items() if region == "g")
    total_dense = sum(count for (kind, region), count in counts.items() if region == "d")
    print(f"{'cells':<8} {'':<22} {total_grid:>6} {total_dense:>6} {total_grid + total_dense:>6}"
          f"{used_column(sum(used_counts.values()))}")
    print(f"{'clusters':<8} {'':<22} {grid:>6} {len(clusters) - grid:>6} {len(clusters):>6}")

    # Kind, master and completeness
    problems = []
    for cluster, members in sorted(clusters.items()):
        missing = sorted(set(kinds) - set(members))
        if missing:
            problems.append(f"{cluster} has no {', '.join(missing)}")
        for kind, name in members.items():
            if components[name]["master"] != kinds[kind][0]:
                problems.append(f"{name} is {components[name]['master']}, not {kinds[kind][0]}")
            if components[name]["master"] not in masters:
                problems.append(f"{name}: no LEF view of {components[name]['master']}")
    checks.result("spare count", problems,
                  f"{total_grid + total_dense} cells in {len(clusters)} clusters ({grid} grid, "
                  f"{len(clusters) - grid} dense), each with the {len(kinds)} kinds at their masters")
    if problems:
        print("FAIL spare cells")
        return 1

    # Connections of every spare pin
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[inst, pin] = net
    spare_names = {name for members in clusters.values() for name in members.values()}
    tie_problems = []
    used_problems = []
    tie_masters = {kinds["tielo"][0], kinds["tiehi"][0]}
    tie_driven = {net for net, pins in nets.items()
                  if any(inst != "PIN" and components[inst]["master"] in tie_masters for inst, _ in pins)}
    for name in sorted(used):
        kind = SPARE_NAME.fullmatch(name).group(3)
        if name not in spare_names:
            used_problems.append(f"{name} is not a spare cell of the DEF")
        elif kind in ("tielo", "tiehi"):
            used_problems.append(f"{name} is a tie cell, not spare logic")
    output_problems = []
    net_problems = []
    tie_nets = {}
    for cluster, members in sorted(clusters.items()):
        low = pin_net.get((members["tielo"], "L"))
        high = pin_net.get((members["tiehi"], "H"))
        tie_nets[cluster] = (low, high)
        for kind, name in members.items():
            view = masters[components[name]["master"]]
            for pin, direction in view["pins"].items():
                if pin in ("VDD", "VSS"):
                    continue
                net = pin_net.get((name, pin))
                if name in used and kind not in ("tielo", "tiehi"):
                    if direction == "OUTPUT":
                        if not [p for p in nets.get(net, []) if p != (name, pin)]:
                            used_problems.append(f"{name}/{pin} drives no load")
                    elif net is None:
                        used_problems.append(f"{name}/{pin} is floating")
                    elif net in tie_driven:
                        used_problems.append(f"{name}/{pin} is still on tie net {net}")
                    continue
                if direction == "OUTPUT":
                    if kind in ("tielo", "tiehi"):
                        if net is None:
                            tie_problems.append(f"{name}/{pin} drives no net")
                        continue
                    loads = [p for p in nets.get(net, []) if p != (name, pin)]
                    if loads:
                        output_problems.append(f"{name}/{pin} drives {len(loads)} pins on net {net}")
                    continue
                wanted = high if pin in kinds[kind][1] else low
                if net is None:
                    tie_problems.append(f"{name}/{pin} is floating")
                elif net not in (low, high):
                    tie_problems.append(f"{name}/{pin} is on net {net}, not on its cluster's tie nets")
                elif net != wanted:
                    tie_problems.append(f"{name}/{pin} is on the other tie net {net}")
        for net in (low, high):
            if net is None:
                continue
            others = [f"{inst}/{pin}" for inst, pin in nets[net]
                      if inst == "PIN" or inst not in members.values()]
            if others:
                net_problems.append(f"tie net {net} of {cluster} reaches {', '.join(others[:3])}")
    checks.result("tie inputs", tie_problems,
                  "every spare input on its own cluster's tie net at its idle value, none floating")
    checks.result("open outputs", output_problems,
                  "no unlisted spare output drives a load" if args.used else "no spare output drives a load")
    checks.result("tie nets", net_problems, "each cluster's tie nets reach only that cluster's spares")
    if args.used:
        checks.result("used spares", used_problems,
                      f"all {len(used)} spares of {os.path.basename(args.used)} joined, no input on a tie net")

    # Clock nets and chains
    # A spare flop that an ECO uses is joined to a branch of the tree by its clock pin
    clocks = clock_nets(components, nets, clock_use, port_nets, masters)
    on_clock = sorted(f"{inst}/{pin} on clock net {net}" for net in clocks
                      for inst, pin in nets.get(net, [])
                      if inst in spare_names and not (inst in used and pin == "CLK"))
    checks.result("clock nets", on_clock,
                  f"no spare pin on any of the {len(clocks)} clock nets, no spare flop is a tree sink")
    chained = sorted(spare_names & scan_chain_cells(components, nets, port_nets, masters))
    checks.result("scan chains", chained, "no spare cell on a path from a scan_in port")

    # The routed netlist must join the spares as the DEF does
    mismatches = []
    for name in sorted(spare_names):
        if name not in netlist:
            mismatches.append(f"{name} is not in the netlist")
            continue
        master, pins = netlist[name]
        if master != components[name]["master"]:
            mismatches.append(f"{name} is {master} in the netlist")
        view = masters[components[name]["master"]]
        for pin in view["pins"]:
            if pin in ("VDD", "VSS"):
                continue
            if pins.get(pin) != pin_net.get((name, pin)):
                mismatches.append(f"{name}/{pin} on {pins.get(pin)} in the netlist, "
                                  f"{pin_net.get((name, pin))} in the DEF")
    extra = sorted(set(netlist) - spare_names)
    if extra:
        mismatches.append(f"{len(extra)} spare cells only in the netlist, such as {extra[0]}")
    checks.result("netlist agreement", mismatches,
                  f"{os.path.basename(args.netlist)} joins all {len(spare_names)} spares as the DEF does")

    if checks.failed:
        print(f"FAIL spare cells: {checks.failed} checks failed")
        return 1
    print("PASS spare cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
