#!/usr/bin/env python3
"""Shift random data through every scan chain of a netlist in the simulator."""

import argparse
import os
import re
import shlex
import subprocess
import sys

CHAINS = 32
GROUPS = 4
KIT_MODELS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
MACRO_MODELS = ["fakeram_256x128.v", "fakeregfile_64x64.v"]


def fail(message):
    print(f"FAIL scan shift: {message}")
    sys.exit(1)


def read_chain_report(path):
    """Chain index, group and flop count from the stitching report."""
    if not os.path.isfile(path):
        fail(f"no chain report {path}")
    chains = {}
    with open(path) as report:
        header = report.readline().split()
        if header[:3] != ["chain", "group", "flops"]:
            fail(f"{path} does not start with the chain table header")
        for number, line in enumerate(report, start=2):
            words = line.split()
            if not words:
                continue
            if len(words) < 3 or not all(w.isdigit() for w in words[:4]):
                fail(f"{path} line {number} not understood: {line.strip()}")
            chain, group, flops = (int(w) for w in words[:3])
            if chain in chains or group != chain // (CHAINS // GROUPS) or flops < 1:
                fail(f"{path} line {number}: chain {chain} group {group} flops {flops}")
            chains[chain] = (group, flops)
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def kit_ports(model_paths):
    """Port list and directions of every kit cell model."""
    ports = {}
    for path in model_paths:
        module = None
        with open(path) as model:
            for line in model:
                found = re.match(r"\s*module\s+(\w+)\s*\(([^)]*)\)", line)
                if found:
                    module = found.group(1)
                    ports[module] = {"order": [p.strip() for p in found.group(2).split(",")], "dir": {}}
                    continue
                found = re.match(r"\s*(input|output)\s+([^;]+);", line)
                if module and found:
                    for port in found.group(2).split(","):
                        ports[module]["dir"][port.strip()] = found.group(1)
                if re.match(r"\s*endmodule", line):
                    module = None
    return ports


def flavour_wrappers(netlist, ports, path):
    """Low and super-low threshold cells as wrappers of the regular ones.

    The kit's simulation models cover the regular threshold only. The other
    two flavours have the same function, so each one used in the netlist
    becomes a module that instantiates its regular twin.
    """
    with open(netlist) as handle:
        text = handle.read()
    if not re.search(r"^module megaclite_fec\b", text, re.M):
        fail(f"{netlist} holds no module megaclite_fec")
    used = sorted(set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL))\s", text, re.M)))
    with open(path, "w") as out:
        for cell in used:
            regular = re.sub(r"_(L|SL)$", "_R", cell)
            if regular not in ports:
                fail(f"no model for {cell} ({regular})")
            order = ports[regular]["order"]
            out.write(f"module {cell} ({', '.join(order)});\n")
            for port in order:
                out.write(f"  {ports[regular]['dir'][port]} {port};\n")
            connections = ", ".join(f".{p}({p})" for p in order)
            out.write(f"  {regular} twin ({connections});\n")
            out.write("endmodule\n\n")
    return len(used)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--chains", required=True, help="chain report of the scan stitching")
    parser.add_argument("--simulator", required=True,
                        help="simulator command; the file list and plusargs are appended")
    parser.add_argument("--out", required=True, help="folder for the run")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    os.makedirs(args.out, exist_ok=True)
    chains = read_chain_report(args.chains)

    stdcell = os.path.join(args.platform, "verilog", "stdcell")
    kit_files = []
    for group in KIT_MODELS:
        found = [f for f in sorted(os.listdir(stdcell)) if f.startswith(f"asap7sc7p5t_{group}_RVT_")] \
            if os.path.isdir(stdcell) else []
        if len(found) != 1:
            fail(f"no single {group} model in {stdcell}")
        kit_files.append(os.path.join(stdcell, found[0]))
    wrappers = os.path.join(args.out, "flavour_cells.v")
    flavours = flavour_wrappers(args.netlist, kit_ports(kit_files), wrappers)

    # Chain table for the testbench
    # SDFH flops have only QN, so every flop inverts and a chain with an odd
    # count of flops returns the complement. Lockup latches do not invert.
    table = os.path.join(args.out, "chains.txt")
    with open(table, "w") as out:
        for chain, (group, flops) in sorted(chains.items()):
            out.write(f"{chain} {group} {flops} {flops % 2}\n")

    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as out:
        for path in kit_files + [wrappers] + \
                [os.path.join(args.root, "tb", "models", m) for m in MACRO_MODELS] + \
                [os.path.abspath(args.netlist), os.path.join(args.root, "tb", "scan", "scan_shift_tb.sv")]:
            out.write(os.path.abspath(path) + "\n")

    command = shlex.split(args.simulator) + [file_list, f"+chains={os.path.abspath(table)}"]
    log_path = os.path.join(args.out, "scan_shift.log")
    print(f"{len(chains)} chains, {flavours} low-threshold cell kinds wrapped, log {log_path}")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    except OSError as error:
        fail(f"simulator did not start: {error}")

    with open(log_path) as log:
        text = log.read()
    for line in text.splitlines():
        if re.match(r"chain\s+\d+ group", line) or line.startswith("scan shift"):
            print(line)
    passed = re.search(rf"^scan shift passed: {CHAINS} chains", text, re.M)
    if result.returncode != 0 or not passed:
        fail(f"simulator exit code {result.returncode}, see {log_path}")
    print("PASS scan shift")
    return 0


if __name__ == "__main__":
    sys.exit(main())
