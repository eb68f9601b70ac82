#!/usr/bin/env python3
"""Fan-in cones of changed registers in a flat netlist, written out as a patch for the layout."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        self.inputs = set()
        self.outputs = set()
        for direction, msb, lsb, name in PORT.findall(body):
            bits = [name] if msb == "" else [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)

        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.outputs_of = {}
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire"):
                continue
            name = plain(name)
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                elif net:
                    connections[pin] = plain(net)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                direction = directions.get((master, pin))
                if direction is None:
                    sys.exit(f"no direction for {master} pin {pin} (instance {name})")
                if direction == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                    self.outputs_of.setdefault(name, []).append(net)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_register(self, name):
        master = self.cells[name][0]
        return master.startswith(("DFF", "SDF", "DLL", "DHL", "ICG")) or not master.endswith(
            ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL"))

    def cone(self, register, pin="D"):
        """Combinational cells behind a register pin, and the nets where the cone stops."""
        cells = []
        leaves = set()
        seen = set()
        pending = [self.cells[register][1][pin]]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.inputs:
                leaves.add(net)
                continue
            if net not in self.driver:
                sys.exit(f"net {net} in the cone of {register} has no driver")
            cell = self.driver[net][0]
            if self.is_register(cell):
                leaves.add(net)
                continue
            if cell not in cells:
                cells.append(cell)
            master, connections = self.cells[cell]
            for cell_pin, cell_net in connections.items():
                if cell_net not in self.driver or self.driver[cell_net][0] != cell:
                    pending.append(cell_net)
        return cells, leaves


def sinks_outside(netlist, cells, registers):
    """Cells of a cone that also feed logic outside the cones of the given registers."""
    inside = set(cells)
    shared = set()
    changed = True
    while changed:
        changed = False
        for cell in cells:
            if cell in shared:
                continue
            for net in netlist.outputs_of.get(cell, []):
                if net in netlist.outputs:
                    shared.add(cell)
                for load, pin in netlist.loads.get(net, []):
                    if load in registers and pin == "D":
                        continue
                    if load not in inside or load in shared:
                        shared.add(cell)
            if cell in shared:
                changed = True
    return shared


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist that holds the new logic")
    parser.add_argument("--registers", required=True, help="file with one register name a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--frozen", help="netlist of the layout, for the count of cones that fall away")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True, help="patch for the layout script")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    registers = [line.split()[0] for line in open(arguments.registers) if line.strip()]
    netlist = Netlist(arguments.netlist, directions)

    # Cones of the new netlist
    report = []
    all_cells = []
    all_leaves = set()
    report.append(f"{'register':72} {'cells':>5} {'leaves':>6}")
    for register in registers:
        if register not in netlist.cells:
            sys.exit(f"register {register} is not in {arguments.netlist}")
        cells, leaves = netlist.cone(register)
        report.append(f"{register:72} {len(cells):5d} {len(leaves):6d}")
        all_cells += [cell for cell in cells if cell not in all_cells]
        all_leaves |= leaves
    internal = {net for cell in all_cells for net in netlist.outputs_of.get(cell, [])}
    used_internal = set()
    for cell in all_cells:
        for net in netlist.cells[cell][1].values():
            if net in internal:
                used_internal.add(net)
    for register in registers:
        used_internal.add(netlist.cells[register][1]["D"])
    masters = {}
    for cell in all_cells:
        masters[netlist.cells[cell][0]] = masters.get(netlist.cells[cell][0], 0) + 1
    report.append(f"new cells {len(all_cells)}, new nets {len(used_internal)}, "
                  f"leaf nets {len(all_leaves)}, registers {len(registers)}")
    report.append("masters: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))

    # Cones of the frozen netlist that no other logic reads
    if arguments.frozen:
        frozen = Netlist(arguments.frozen, directions)
        old_cells = []
        for register in registers:
            cells, _ = frozen.cone(register)
            old_cells += [cell for cell in cells if cell not in old_cells]
        shared = sinks_outside(frozen, old_cells, set(registers))
        report.append(f"frozen cones {len(old_cells)} cells, {len(old_cells) - len(shared)} read only by the "
                      f"changed registers")

    # Patch
    prefix = arguments.prefix
    with open(arguments.tcl, "w") as tcl:
        tcl.write(f"# Written by scripts/eco_cones.py from {arguments.netlist}\n")
        tcl.write("set cone_leaves {\n")
        for net in sorted(all_leaves):
            if net in netlist.inputs:
                tcl.write(f"  {{{tcl_word(net)} port {tcl_word(net)}}}\n")
            else:
                cell, pin = netlist.driver[net]
                tcl.write(f"  {{{tcl_word(net)} instance {tcl_word(cell)} {pin}}}\n")
        tcl.write("}\n")
        tcl.write("set cone_cells {\n")
        for cell in all_cells:
            master, connections = netlist.cells[cell]
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in connections.items())
            tcl.write(f"  {{{tcl_word(prefix + cell)} {master} {{{pins}}}}}\n")
        tcl.write("}\n")
        tcl.write("set cone_registers {\n")
        for register in registers:
            tcl.write(f"  {{{tcl_word(register)} {tcl_word(netlist.cells[register][1]['D'])}}}\n")
        tcl.write("}\n")
        tcl.write(f"set cone_prefix {prefix}\n")

    with open(arguments.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report[-3:]))


if __name__ == "__main__":
    main()
