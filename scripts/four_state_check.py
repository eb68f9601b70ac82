#!/usr/bin/env python3
"""Run the RTL from an unknown state through its resets and check the control outputs."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

KIT_MODELS = ["AO", "INVBUF", "SEQ"]
MACRO_MODELS = ["fakeram_256x128.v", "fakeregfile_64x64.v"]


def fail(message):
    print(f"FAIL four-state: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="simulator command; the file list is appended")
    parser.add_argument("--out", required=True, help="folder for the run")
    parser.add_argument("--rtl-dir", help="take the RTL files from this folder instead")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()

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

    stdcell = os.path.join(args.platform, "verilog", "stdcell")
    kit_files = []
    for group in KIT_MODELS:
        found = [f for f in sorted(os.listdir(stdcell)) if f.startswith(f"asap7sc7p5t_{group}_RVT_")] \
            if os.path.isdir(stdcell) else []
        if len(found) != 1:
            fail(f"no single {group} model in {stdcell}")
        kit_files.append(os.path.join(stdcell, found[0]))

    files = kit_files + [os.path.join(args.root, "tb", "models", m) for m in MACRO_MODELS] + rtl_files + \
        [os.path.join(args.root, "tb", "four_state", "four_state_tb.sv")]
    missing = [f for f in files if not os.path.isfile(f)]
    if missing:
        fail(f"missing {', '.join(missing)}")

    os.makedirs(args.out, exist_ok=True)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as out:
        for path in files:
            out.write(os.path.abspath(path) + "\n")

    log_path = os.path.join(args.out, "four_state.log")
    command = shlex.split(args.simulator) + [file_list]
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
        if re.match(r"\d+\S* (clk|pclk):|shift edge|capture:|four-state", line) or "samples taken" in line:
            print(line)
    if result.returncode != 0 or not re.search(r"^four-state check passed", text, re.M):
        fail(f"simulator exit code {result.returncode}, see {log_path}")
    print("PASS four-state")
    return 0


if __name__ == "__main__":
    sys.exit(main())
