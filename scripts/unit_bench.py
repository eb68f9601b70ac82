#!/usr/bin/env python3
"""Run one unit testbench on the RTL and pass it only on a clean exit with its own pass line."""

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_GROUPS = ["SEQ", "INVBUF", "AO", "SIMPLE"]
MACRO_MODELS = ["fakeram_256x128.v", "fakeregfile_64x64.v"]
FAILURE = re.compile(r"\bFAIL\b|^ERROR\b")

name = "unit bench"


def fail(message):
    print(f"FAIL {name}: {message}")
    sys.exit(1)


def kit_models(platform):
    stdcell = os.path.join(platform, "verilog", "stdcell")
    paths = []
    for group in CELL_GROUPS:
        found = [entry for entry in sorted(os.listdir(stdcell)) if entry.startswith(f"asap7sc7p5t_{group}_RVT_")] \
            if os.path.isdir(stdcell) else []
        if len(found) != 1:
            fail(f"no single {group} cell model in {stdcell}")
        paths.append(os.path.join(stdcell, found[0]))
    return paths


def rtl_files(rtl_dir):
    design = os.path.join(ROOT, "design.json")
    try:
        with open(design) as handle:
            files = json.load(handle)["files"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no RTL file list in {design}: {error}")
    return [os.path.join(rtl_dir, os.path.basename(path)) for path in files]


def simulate(command, out, timeout):
    # The simulator runs in a session of its own, so a timeout stops the
    # simulation it started as well
    log_path = os.path.join(out, "simulation.log")
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, cwd=out, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            fail(f"simulator did not start: {error}")
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"simulation ran past {timeout} s, see {log_path}")
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()
    return code, lines, time.monotonic() - start, log_path


def main():
    global name
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="simulator command; the file list and the plusargs are appended")
    parser.add_argument("--bench", required=True, help="testbench file")
    parser.add_argument("--pass", dest="pass_text", required=True,
                        help="start of the line that the testbench prints when it passes")
    parser.add_argument("--out", required=True, help="folder for the file list and the log")
    parser.add_argument("--rtl-dir", default=os.path.join(ROOT, "rtl"), help="folder of the RTL files")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""),
                        help="layout platform, whose cell models hold the kit cells of the RTL")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    parser.add_argument("plusargs", nargs="*", help="plusargs for the testbench")
    args = parser.parse_args()
    name = os.path.splitext(os.path.basename(args.bench))[0]

    # File list: kit cells, macro models, RTL in the order of design.json, testbench
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    files = kit_models(args.platform) + [os.path.join(ROOT, "tb", "models", model) for model in MACRO_MODELS] \
        + rtl_files(args.rtl_dir) + [args.bench]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        fail(f"missing {', '.join(missing)}")
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("".join(os.path.abspath(path) + "\n" for path in files))
    print(f"{name}: RTL from {os.path.abspath(args.rtl_dir)}")

    # Simulation
    command = shlex.split(args.simulator) + [file_list] + args.plusargs
    code, lines, seconds, log_path = simulate(command, out, args.timeout)
    print(f"{name}: simulation took {seconds:.0f} s")

    # Verdict: exit code, failure lines, pass line
    failures = [line for line in lines if FAILURE.search(line)]
    passes = [line for line in lines if line.startswith(args.pass_text)]
    if code != 0:
        print("\n".join((failures or lines)[-20:]))
        fail(f"simulator exit code {code}, see {log_path}")
    if failures:
        print("\n".join(failures[:20]))
        fail(f"{len(failures)} failure lines, see {log_path}")
    if not passes:
        print("\n".join(lines[-20:]))
        fail(f"no line starting with '{args.pass_text}', see {log_path}")
    print(passes[-1])
    print(f"PASS {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
