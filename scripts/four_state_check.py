#!/usr/bin/env python3
"""Run the RTL or a netlist from an unknown state through its resets and check the control outputs."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

import scan_shift_sim

RTL_MODELS = ["AO", "INVBUF", "SEQ", "SIMPLE"]
NETLIST_MODELS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
MACRO_MODELS = ["fakeram_256x128.v", "fakeregfile_64x64.v"]


def fail(message):
    print(f"FAIL four-state: {message}")
    sys.exit(1)


# The netlist helpers of the chain shift report through this check's message
scan_shift_sim.fail = fail


def kit_models(platform, groups):
    stdcell = os.path.join(platform, "verilog", "stdcell")
    paths = []
    for group in groups:
        found = [f for f in sorted(os.listdir(stdcell)) if f.startswith(f"asap7sc7p5t_{group}_RVT_")] \
            if os.path.isdir(stdcell) else []
        if len(found) != 1:
            fail(f"no single {group} model in {stdcell}")
        paths.append(os.path.join(stdcell, found[0]))
    return paths


def rtl_sources(args):
    design_path = os.path.join(args.root, "design.json")
    try:
        with open(design_path) as handle:
            rtl_files = json.load(handle)["files"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no RTL file list in {design_path}: {error}")
    if args.rtl_dir:
        rtl_files = [os.path.join(args.rtl_dir, os.path.basename(f)) for f in rtl_files]
    else:
        rtl_files = [os.path.join(args.root, f) for f in rtl_files]
    return kit_models(args.platform, RTL_MODELS), rtl_files


def netlist_sources(args):
    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    models = kit_models(args.platform, NETLIST_MODELS)
    wrappers = os.path.join(args.out, "flavour_cells.v")
    flavours = scan_shift_sim.flavour_wrappers(args.netlist, scan_shift_sim.kit_ports(models), wrappers)
    print(f"netlist {args.netlist}, {flavours} low-threshold cell kinds wrapped")
    return models + [wrappers], [args.netlist]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="simulator command; the file list is appended")
    parser.add_argument("--out", required=True, help="folder for the run")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--rtl-dir", help="take the RTL files from this folder instead")
    source.add_argument("--netlist", help="run this gate-level netlist instead of the RTL")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    if args.netlist:
        cell_files, design_files = netlist_sources(args)
    else:
        cell_files, design_files = rtl_sources(args)
    files = cell_files + [os.path.join(args.root, "tb", "models", m) for m in MACRO_MODELS] + design_files + \
        [os.path.join(args.root, "tb", "four_state", "four_state_tb.sv")]
    missing = [f for f in files if not os.path.isfile(f)]
    if missing:
        fail(f"missing {', '.join(missing)}")

    # The harness leaves out its reads of internal registers on a netlist
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as out:
        if args.netlist:
            out.write("+define+GATE_LEVEL\n")
        for path in files:
            out.write(os.path.abspath(path) + "\n")

    log_path = os.path.join(args.out, "four_state.log")
    command = shlex.split(args.simulator) + [file_list]
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    except OSError as error:
        fail(f"simulator did not start: {error}")
    seconds = time.monotonic() - start

    with open(log_path) as log:
        text = log.read()
    shown = [line for line in text.splitlines()
             if re.search(r"samples |shift edge|capture:|four-state|unknown|the interface gives|phase errors", line)]
    print("\n".join(shown or text.splitlines()[-5:]))
    print(f"simulation took {seconds:.1f} s")
    if result.returncode != 0 or not re.search(r"^four-state check passed", text, re.M):
        fail(f"simulator exit code {result.returncode}, see {log_path}")
    print("PASS four-state")
    return 0


if __name__ == "__main__":
    sys.exit(main())
