#!/usr/bin/env python3
"""Counts the scan flops of each shift group in the synthesized netlist, before layout."""

import argparse
import glob
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lef_masters  # noqa: E402

GROUPS = 4
GROUP_BALANCE = 0.02
CLOCK_PORT = "clk"

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def read_netlist(path):
    """Instances of a flat netlist: name -> (master, {pin: net})."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in (
                "module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            if statement.startswith("assign"):
                raise SystemExit(f"check_synth_groups: assign statements are not handled: {statement[:80]}")
            continue
        found = INSTANCE.match(statement)
        if found is None:
            continue
        master, name, body = found.groups()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances[name.lstrip("\\")] = (master, pins)
    return instances


class Clocks:
    """Clock gates above each flop of the netlist."""

    def __init__(self, instances, masters):
        self.instances = instances
        self.masters = masters
        self.driver = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "OUTPUT":
                    self.driver[net] = name
        self.cache = {}

    def direction(self, master, pin):
        return self.masters.get(master, {}).get("pins", {}).get(pin, "INPUT")

    def is_gate(self, name):
        return "GCLK" in self.masters.get(self.instances[name][0], {}).get("pins", {})

    def roots(self, net, trail=()):
        """Root gates (gates whose CLK is the clock port) above a net, through any logic.

        The first gate on the way from the net is its leaf gate, which the
        caller reads from leaf_of."""
        if net in self.cache:
            return self.cache[net]
        if net is None or net not in self.driver or net in trail:
            return frozenset()
        name = self.driver[net]
        master, pins = self.instances[name]
        if self.is_gate(name):
            if pins.get("CLK") == CLOCK_PORT:
                found = frozenset([name])
            else:
                found = self.roots(pins.get("CLK"), trail + (net,))
        else:
            found = frozenset()
            for pin, source in pins.items():
                if self.direction(master, pin) == "INPUT":
                    found |= self.roots(source, trail + (net,))
        self.cache[net] = found
        return found

    def leaf_of(self, net):
        """The clock gate nearest a flop's clock pin, through buffers and inverters."""
        while net in self.driver:
            name = self.driver[net]
            if self.is_gate(name):
                return name
            master, pins = self.instances[name]
            if not re.match(r"(CK)?(BUF|INV)|HB", master):
                return None
            net = pins.get("A")
        return None


def scan_flops(instances, masters):
    """Flops that the scan insertion replaces: edge flops without an asynchronous
    set or clear, other than the shift-enable counter on the clock port itself."""
    flops = []
    for name, (master, pins) in instances.items():
        if not master.startswith("DFF"):
            continue
        master_pins = masters.get(master, {}).get("pins", {})
        if "RESETN" in master_pins or "SETN" in master_pins:
            continue
        if pins.get("CLK") == CLOCK_PORT:
            continue
        flops.append(name)
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized Verilog netlist")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "lef"))
    args = parser.parse_args()

    lef_files = sorted(glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))) + \
        [os.path.join(args.lef_dir, name) for name in ("fakeram_256x128.lef", "fakeregfile_64x64.lef")]
    for path in lef_files + [args.netlist]:
        if not os.path.isfile(path):
            print(f"FAIL synthesized group balance: no file {path}")
            return 1
    masters = read_lef_masters(lef_files)
    instances = read_netlist(args.netlist)
    unknown = sorted({m for m, _ in instances.values()} - set(masters))
    if unknown:
        print(f"FAIL synthesized group balance: cells without a LEF view, such as {unknown[0]}")
        return 1

    sys.setrecursionlimit(20000)
    clocks = Clocks(instances, masters)
    root_gates = sorted((n for n in instances if clocks.is_gate(n) and instances[n][1].get("CLK") == CLOCK_PORT),
                        key=lambda n: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", n)])
    problems = []
    if len(root_gates) != GROUPS:
        problems.append(f"{len(root_gates)} root clock gates on {CLOCK_PORT}, not {GROUPS}")

    counts = [0] * GROUPS
    gated = [0] * GROUPS
    leaves = [set() for _ in range(GROUPS)]
    leaf_sizes = Counter()
    for flop in scan_flops(instances, masters):
        clock = instances[flop][1].get("CLK")
        roots = clocks.roots(clock)
        if len(roots) != 1 or next(iter(roots)) not in root_gates[:GROUPS]:
            problems.append(f"{flop} under root gates {sorted(roots)}")
            continue
        group = root_gates.index(next(iter(roots)))
        counts[group] += 1
        leaf = clocks.leaf_of(clock)
        if leaf is not None and leaf not in root_gates:
            gated[group] += 1
            leaves[group].add(leaf)
            leaf_sizes[leaf] += 1

    for group in range(GROUPS):
        print(f"group {group}: {counts[group]:5d} scan flops, {gated[group]:5d} of them behind "
              f"{len(leaves[group]):3d} leaf gates ({root_gates[group] if group < len(root_gates) else '-'})")
    if leaf_sizes:
        sizes = sorted(leaf_sizes.values())
        print(f"leaf gates: {len(sizes)}, flops per leaf gate {sizes[0]} to {sizes[-1]}, "
              f"median {sizes[len(sizes) // 2]}")
    else:
        print("leaf gates: 0")
    spread = (max(counts) - min(counts)) / max(max(counts), 1)
    passed = not problems and spread <= GROUP_BALANCE and min(counts) > 0
    detail = f"scan flops per group {counts}, spread {100.0 * spread:.2f}% of the largest " \
             f"(at most {100.0 * GROUP_BALANCE:.0f}%)"
    if problems:
        detail += f"; {len(problems)} problems, such as {problems[0]}"
    print(f"{'PASS' if passed else 'FAIL'} synthesized group balance: {detail}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
