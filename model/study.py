#!/usr/bin/env python3
"""Specified decoding against plain iterative decoding, and rejection without demotion, on the same errors."""
import argparse
from multiprocessing import Pool

import numpy as np

from decoder import PLAIN, SPECIFIED, Config, decode

DECODERS = [("specified", SPECIFIED), ("plain", PLAIN), ("no demotion", Config(demote=False))]
BITS = 256 * 256


def run_block(job):
    seed, index, rate = job
    errors = (np.random.default_rng([seed, index]).random((256, 256)) < rate).astype(np.uint8)
    outcome = {"errors": int(errors.sum())}
    for name, config in DECODERS:
        # The decoder works on syndromes alone, so the all-zero codeword stands for any codeword
        result = decode(errors, config)
        status = result.status
        outcome[name] = {
            "success": status.success,
            "no_progress": status.no_progress,
            "residual": int(result.bits.sum()),
            "half_iterations": status.half_iterations,
            "stall_steps": status.stall_steps,
            "records": [(record.issued, record.accepted, record.rejected, record.flips)
                        for record in result.half_iterations],
        }
    return outcome


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def report(outcomes, rate, limit):
    blocks = len(outcomes)
    input_errors = sum(outcome["errors"] for outcome in outcomes)
    print(f"{blocks} blocks at {rate:g}, input BER {input_errors / (blocks * BITS):.3e}\n")

    rows = []
    for name, _ in DECODERS:
        results = [outcome[name] for outcome in outcomes]
        failed = sum(not result["success"] for result in results)
        wrong = sum(result["residual"] > 0 for result in results)
        residual = sum(result["residual"] for result in results)
        halves = np.mean([result["half_iterations"] for result in results])
        rows.append([name, failed, wrong, residual, f"{residual / (blocks * BITS):.2e}", f"{halves:.2f}"])
    print(table(["Decoder", "Failed blocks", "Blocks with errors left", "Bits left wrong",
                 "Output BER", "Mean half-iterations"], rows))

    rows = []
    for name, _ in DECODERS:
        results = [outcome[name] for outcome in outcomes]
        used = np.bincount([result["half_iterations"] for result in results], minlength=limit + 1)
        ends = sum(result["no_progress"] for result in results)
        stalls = sum(result["stall_steps"] for result in results)
        rows.append([name] + [int(count) for count in used] + [ends, stalls])
    print(table(["Decoder"] + [str(count) for count in range(limit + 1)] + ["No progress", "Stall steps"],
                rows))

    for name, _ in DECODERS:
        results = [outcome[name] for outcome in outcomes]
        rows = []
        for half in range(limit):
            records = [result["records"][half] for result in results if len(result["records"]) > half]
            if not records:
                break
            issued, accepted, rejected, flips = np.array(records).T
            rows.append([half, len(records), f"{issued.mean():.1f}", int(issued.max()),
                         f"{accepted.mean():.1f}", f"{rejected.mean():.2f}", f"{flips.mean():.1f}",
                         int(flips.max())])
        every = np.array([record for result in results for record in result["records"]])
        print(f"{name}: per half-iteration, over the blocks that ran it")
        print(table(["Half-iteration", "Blocks", "Mean decodes", "Most decodes", "Mean accepted",
                     "Mean rejected", "Mean flips", "Most flips"], rows))
        print(f"{name}: {len(every)} half-iterations, {every[:, 0].mean():.1f} decodes and "
              f"{every[:, 3].mean():.1f} flips each on average, "
              f"{every[:, 0].sum() / blocks:.1f} decodes and {every[:, 3].sum() / blocks:.1f} flips "
              f"per block\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--blocks", type=int, default=10000)
    parser.add_argument("--rate", type=float, default=4e-3)
    parser.add_argument("--seed", type=int, default=4000)
    parser.add_argument("--processes", type=int, default=6)
    arguments = parser.parse_args()

    jobs = [(arguments.seed, index, arguments.rate) for index in range(arguments.blocks)]
    with Pool(min(arguments.processes, 6)) as pool:
        outcomes = pool.map(run_block, jobs, chunksize=50)
    report(outcomes, arguments.rate, 4 * SPECIFIED.engines)


if __name__ == "__main__":
    main()
