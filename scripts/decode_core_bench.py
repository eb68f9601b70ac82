#!/usr/bin/env python3
"""Run the decode core's unit testbench on cases from the reference model and check its results."""

import argparse
import json
import os
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import core_cases  # noqa: E402

CORE_FILES = ["fec_gf_pkg.sv", "fec_clock_gate.sv", "fec_group_bank.sv", "fec_gated_bank.sv",
              "fec_flip_buffer.sv", "fec_bdd_engine.sv", "fec_scheduler.sv", "fec_update_network.sv"]
BENCH = os.path.join(ROOT, "tb", "unit", "fec_decode_core_tb.sv")


def fail(message):
    print(f"FAIL decode core: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="simulator command; the file list and the plusargs are appended")
    parser.add_argument("--out", required=True, help="folder for the cases, the log and the results")
    parser.add_argument("--rtl-dir", default=os.path.join(ROOT, "rtl"), help="folder of the RTL files")
    parser.add_argument("--engines", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=300, help="seconds")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""),
                        help="layout platform, whose sequential cell models hold the clock gate")
    args = parser.parse_args()

    # Cases and expected results
    out = os.path.abspath(args.out)
    core_cases.write_cases(out, args.engines, show=False)

    # File list, package first as design.json orders it
    with open(os.path.join(ROOT, "design.json")) as handle:
        order = [os.path.basename(path) for path in json.load(handle)["files"]]
    files = [os.path.join(args.rtl_dir, name) for name in sorted(CORE_FILES, key=order.index)] + [BENCH]

    # The bank clock gates are kit cells
    stdcell = os.path.join(args.platform, "verilog", "stdcell")
    models = [name for name in sorted(os.listdir(stdcell)) if name.startswith("asap7sc7p5t_SEQ_RVT_")] \
        if os.path.isdir(stdcell) else []
    if len(models) != 1:
        fail(f"no single sequential cell model in {stdcell}")
    files = [os.path.join(stdcell, models[0])] + files
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        fail(f"missing {', '.join(missing)}")
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("".join(os.path.abspath(path) + "\n" for path in files))

    # Simulation; a result file left from an earlier run must not be read
    results = os.path.join(out, "results.txt")
    if os.path.exists(results):
        os.remove(results)
    log_path = os.path.join(out, "simulation.log")
    command = shlex.split(args.simulator) + [file_list, f"+cases={os.path.join(out, 'cases.txt')}",
                                             f"+results={results}",
                                             f"+pace_window={core_cases.PACE_WINDOW}"]
    try:
        with open(log_path, "w") as log:
            run = subprocess.run(command, cwd=out, stdout=log, stderr=subprocess.STDOUT,
                                 timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s, see {log_path}")
    except OSError as error:
        fail(f"simulator did not start: {error}")
    if run.returncode != 0:
        with open(log_path) as log:
            print("".join(log.readlines()[-20:]), end="")
        fail(f"simulator exit code {run.returncode}, see {log_path}")
    if not os.path.isfile(results):
        fail(f"no result file, see {log_path}")

    # Comparison with the model
    return core_cases.check_results(out, results)


if __name__ == "__main__":
    sys.exit(main())
