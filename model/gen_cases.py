#!/usr/bin/env python3
"""Writes the testbench vectors in tests/cases from the reference model."""
import argparse
import os
import random

import numpy as np

from beats import block_to_beats, incomplete_beats, write_hex
from decoder import SPECIFIED, Config, CutPoint, decode
from product_code import INFO, SIZE, encode_block
from status import Status

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

WORKLOAD_SEED = 4001
DIRECTED_SEED = 4002
HEAVY_SEED = 4004
INCOMPLETE_SEED = 4005

WORKLOAD_BLOCKS = 8
WORKLOAD_RATE = 4e-3
HEAVY_RATE = 2e-2
INCOMPLETE_BEATS = 700

STALL_OFF = Config(stall_rows=0, stall_columns=3)

# Directed error patterns, (row, column) of each error
LOCKED_MISCORRECTION = [
    # Row 50 decodes its four errors to flips at 94 and 199, a weight-six word
    (50, 18), (50, 30), (50, 32), (50, 97),
    # Columns 94 and 199 must be nonzero at the first freeze, or the flips are rejected
    (60, 94), (61, 199),
    # Rows 120, 140 and 160 fail until half-iteration 1 clears columns 10 to 80, then
    # decode at half-iteration 2, so the block is still making progress when row 50 is demoted
    (120, 10), (120, 20), (120, 150),
    (140, 40), (140, 60), (140, 150),
    (160, 70), (160, 80), (160, 150),
]
PARITY_BY_COLUMNS = [(255, 7), (255, 60), (255, 255), (40, 255), (100, 255)]
PARITY_BY_ROWS = [(255, 7), (255, 255), (12, 255)]
NO_ERRORS = []
SINGLE_AND_DOUBLE = [(0, 0), (3, 17), (77, 5), (77, 200), (201, 0), (201, 254)]
STALL = [(row, column) for row in (30, 130, 230) for column in (11, 111, 211)]

DIRECTED = [
    ("locked_miscorrection", LOCKED_MISCORRECTION),
    ("parity_by_columns", PARITY_BY_COLUMNS),
    ("parity_by_rows", PARITY_BY_ROWS),
    ("no_errors", NO_ERRORS),
    ("single_and_double", SINGLE_AND_DOUBLE),
    ("stall", STALL),
]


def random_codeword(generator):
    information = np.array([[generator.random() < 0.5 for _ in range(INFO)] for _ in range(INFO)],
                           dtype=np.uint8)
    return encode_block(information)


def random_errors(generator, rate):
    return np.array([[generator.random() < rate for _ in range(SIZE)] for _ in range(SIZE)],
                    dtype=np.uint8)


def error_block(positions):
    errors = np.zeros((SIZE, SIZE), dtype=np.uint8)
    for row, column in positions:
        errors[row, column] ^= 1
    return errors


def workload_blocks():
    generator = random.Random(WORKLOAD_SEED)
    blocks = []
    for _ in range(WORKLOAD_BLOCKS):
        codeword = random_codeword(generator)
        blocks.append(codeword ^ random_errors(generator, WORKLOAD_RATE))
    return blocks


def directed_blocks():
    """Received blocks of the directed case by name, each a random codeword plus its pattern."""
    generator = random.Random(DIRECTED_SEED)
    return {name: random_codeword(generator) ^ error_block(positions)
            for name, positions in DIRECTED}


def heavy_block():
    generator = random.Random(HEAVY_SEED)
    codeword = random_codeword(generator)
    return codeword ^ random_errors(generator, HEAVY_RATE)


def incomplete_block():
    generator = random.Random(INCOMPLETE_SEED)
    return random_codeword(generator) ^ error_block([(3, 3), (40, 200)])


def write_case(directory, name, received_blocks, outputs, statuses):
    write_hex(os.path.join(directory, f"{name}_in.hex"), received_blocks, 16)
    write_hex(os.path.join(directory, f"{name}_out.hex"), outputs, 16)
    write_hex(os.path.join(directory, f"{name}_status.hex"), statuses, 8)


def decoded_case(directory, name, blocks, config=SPECIFIED, cut=None):
    beats_in = []
    beats_out = []
    statuses = []
    for block in blocks:
        result = decode(block, config, cut)
        beats_in += block_to_beats(block)
        beats_out += block_to_beats(result.bits)
        statuses.append(result.status.word())
        print(f"{name:8s} {result.status.word():08x} {result.status}")
    write_case(directory, name, beats_in, beats_out, statuses)
    return statuses


def generate(directory, heavy_cut=None):
    os.makedirs(directory, exist_ok=True)
    decoded_case(directory, "workload", workload_blocks())
    directed = directed_blocks()
    decoded_case(directory, "directed", list(directed.values()))
    decoded_case(directory, "stall_off", [directed["stall"]], STALL_OFF)
    decoded_case(directory, "heavy", [heavy_block()], cut=heavy_cut)

    received = incomplete_block()
    beats_in = block_to_beats(received)[:INCOMPLETE_BEATS]
    status = Status(incomplete=True, cut_index=0)
    print(f"{'incomplete':8s} {status.word():08x} {status}")
    write_case(directory, "incomplete", beats_in, incomplete_beats(received, INCOMPLETE_BEATS),
               [status.word()])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=CASES_DIRECTORY, help="output directory")
    parser.add_argument("--heavy-cut", nargs=3, type=int,
                        metavar=("HALF_ITERATIONS", "CUT_INDEX", "STALL_STEPS"),
                        help="cut point of the heavy block from the status word it was output with "
                             "(default: an uncut run)")
    arguments = parser.parse_args()
    heavy_cut = CutPoint(*arguments.heavy_cut) if arguments.heavy_cut else None
    generate(arguments.out, heavy_cut)


if __name__ == "__main__":
    main()
