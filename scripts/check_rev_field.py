#!/usr/bin/env python3
"""Finds the tie-cell pairs of the metal revision field in a netlist and each bit's way into the ID read data."""

import argparse
import glob
import os
import re
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lef_masters  # noqa: E402

BITS = 8
WRAPPER = "u_apb_regs.u_revision"
READ_REGISTER = "u_apb_regs.response_data[{bit}]"
READ_PORT = "apb_prdata[{bit}]"
TIE_HIGH = re.compile(r"TIEHIx\d+_ASAP7_75t_\w+$")
TIE_LOW = re.compile(r"TIELOx\d+_ASAP7_75t_\w+$")

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"(\S+)\s+(" + NAME + r")\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"assign\s+(" + NAME + r"(?:\s*\[\d+\])?)\s*=\s*(" + NAME + r"(?:\s*\[\d+\])?|\d+'[bh][01xz])$")
DECLARATION = ("module", "endmodule", "input", "output", "inout", "wire", "supply0", "supply1")


class Failure(Exception):
    pass


def net_name(text):
    return re.sub(r"\s+", "", text.strip().lstrip("\\"))


def read_netlist(path):
    """Instances of a flat netlist as name -> (master, {pin: net}); assigns as driver pairs."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    assigns = []
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword == "module":
            modules += 1
            continue
        if keyword in DECLARATION:
            continue
        if keyword == "assign":
            found = ASSIGN.match(statement)
            if found is None:
                raise Failure(f"unparsed assign in {path}: {statement[:80]}")
            assigns.append((net_name(found.group(1)), net_name(found.group(2))))
            continue
        found = INSTANCE.match(statement)
        if found is None:
            raise Failure(f"unparsed statement in {path}: {statement[:80]}")
        master, name, body = found.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                parts = [part for part in net[1:-1].split(",")]
                for index, part in enumerate(parts):
                    pins[f"{pin}[{len(parts) - 1 - index}]"] = net_name(part)
            else:
                pins[pin] = net_name(net)
        instances[name.lstrip("\\")] = (master, pins)
    if modules != 1:
        raise Failure(f"{path} holds {modules} modules, not one flat module")
    if not instances:
        raise Failure(f"no instances in {path}")
    return instances, assigns


def sequential(master):
    """Registers, latches, clock gates and macros end a combinational path."""
    return master["class"].startswith("BLOCK") or "CLK" in master["pins"]


def pin_direction(masters, master, pin):
    base = pin.split("[")[0]
    direction = masters[master]["pins"].get(pin) or masters[master]["pins"].get(base)
    if direction is None:
        raise Failure(f"pin {pin} of {master} is not in its LEF view")
    return direction


def check(netlist, lef_files, expect):
    masters = read_lef_masters(lef_files)
    instances, assigns = read_netlist(netlist)
    unknown = sorted({master for master, _ in instances.values()} - set(masters))
    if unknown:
        raise Failure(f"cells without a LEF view, such as {unknown[0]}")

    # Loads of every net
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net and pin_direction(masters, master, pin) == "INPUT":
                loads.setdefault(net, []).append((name, pin))
    aliases = {}
    for target, source in assigns:
        aliases.setdefault(source, []).append(target)

    # Tie-cell pairs under the wrapper
    pairs = {}
    for name, (master, pins) in instances.items():
        if not name.startswith(WRAPPER + "."):
            continue
        found = re.match(re.escape(WRAPPER) + r"\.g_bit\[(\d+)\]\.(u_high|u_low)$", name)
        if found is None:
            raise Failure(f"cell {name} ({master}) under {WRAPPER} is not a cell of a pair")
        bit, role = int(found.group(1)), found.group(2)
        kind = TIE_HIGH if role == "u_high" else TIE_LOW
        if not kind.match(master):
            raise Failure(f"{name} is a {master}, not a tie-{'high' if role == 'u_high' else 'low'} cell")
        pairs.setdefault(bit, {})[role] = (name, master, pins)
    extra = sorted(set(pairs) - set(range(BITS)))
    if extra:
        raise Failure(f"{WRAPPER} has cells of bits {extra}, beyond its {BITS} bits")

    value = 0
    problems = []
    for bit in range(BITS):
        pair = pairs.get(bit, {})
        if set(pair) != {"u_high", "u_low"}:
            cells = ", ".join(pair[role][0] for role in sorted(pair)) or "no cell"
            problems.append(f"bit {bit}: the pair is not whole ({cells})")
            print(f"bit {bit}: FAIL, the pair is not whole ({cells})")
            continue

        # The bit's net is the output that logic reads; the other stays open
        read = []
        for role, pin in (("u_high", "H"), ("u_low", "L")):
            name, master, pins = pair[role]
            net = pins.get(pin, "")
            if net and (loads.get(net) or aliases.get(net)):
                read.append((role, name, master, net))
        if len(read) != 1:
            state = "neither" if not read else "both"
            problems.append(f"bit {bit}: {state} of the pair's outputs reach logic")
            print(f"bit {bit}: FAIL, {state} of {pair['u_high'][0]} and {pair['u_low'][0]} drive logic")
            continue
        role, driver, master, net = read[0]
        level = 1 if role == "u_high" else 0

        # Forward through combinational cells to the read data
        register = READ_REGISTER.format(bit=bit)
        port = READ_PORT.format(bit=bit)
        reached = None
        seen = {net: 0}
        queue = deque([net])
        while queue and reached is None:
            current = queue.popleft()
            depth = seen[current]
            if current == port:
                reached = (f"port {port}", depth)
                break
            following = list(aliases.get(current, []))
            for name, pin in loads.get(current, []):
                cell_master, pins = instances[name]
                if sequential(masters[cell_master]):
                    if pin == "D" and (name == register or name.startswith(register + "$")):
                        reached = (f"{name}/D", depth)
                        break
                    continue
                for out_pin, out_net in pins.items():
                    if out_net and pin_direction(masters, cell_master, out_pin) == "OUTPUT" \
                            and out_net not in seen:
                        seen[out_net] = depth + 1
                        queue.append(out_net)
            for alias in following:
                if alias not in seen:
                    seen[alias] = depth
                    queue.append(alias)
        if reached is None:
            problems.append(f"bit {bit}: {net} does not reach {register} or {port}")
            print(f"bit {bit}: FAIL, {driver} ({master}) drives {net}, which reaches neither {register}/D "
                  f"nor {port} ({len(seen)} nets in its cone)")
            continue
        value |= level << bit
        other = pair["u_low" if role == "u_high" else "u_high"][0]
        print(f"bit {bit}: {level} from {driver} ({master}), net {net}, {other} open, "
              f"reaches {reached[0]} through {reached[1]} cell{'' if reached[1] == 1 else 's'}")

    if problems:
        raise Failure("; ".join(problems))
    if value != expect:
        raise Failure(f"value 0x{value:02X}, expected 0x{expect:02X}")
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat Verilog netlist, synthesized or routed")
    parser.add_argument("--expect", default="0x00", help="revision that the field must hold (0x00, or 0x01 after the metal ECO)")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "lef"))
    args = parser.parse_args()

    try:
        expect = int(args.expect, 0)
        lef_files = sorted(glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))) + \
            [os.path.join(args.lef_dir, name) for name in ("fakeram_256x128.lef", "fakeregfile_64x64.lef")]
        for path in lef_files[-2:] + [args.netlist]:
            if not os.path.isfile(path):
                raise Failure(f"no file {path}")
        if len(lef_files) < 5:
            raise Failure(f"no cell LEF views in {args.lef_dir}")
        print(f"netlist {args.netlist}")
        value = check(args.netlist, lef_files, expect)
    except (Failure, ValueError) as error:
        print(f"FAIL revision field: {error}")
        return 1
    print(f"PASS revision field: value 0x{value:02X}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
