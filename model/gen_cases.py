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
MARKS_FOLDER = "marks"

WORKLOAD_SEED = 4001
DIRECTED_SEED = 4002
HEAVY_SEED = 4004
INCOMPLETE_SEED = 4005
STALL_SEED = 4006
CUT_SEED = 4007
MARKS_SEED = 4008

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


def rectangle(rows, columns):
    return [(row, column) for row in rows for column in columns]


def update_pressure():
    """Rows 8k+1 and 8k+5 with two errors each, in columns 4k+1, each column hit twice.

    The two rows of a word issue together on one read of macro 1, and all their updates go to
    macro 1 too, so its update queue fills while issue holds its read port.
    """
    rows = [8 * word + offset for word in range(32) for offset in (1, 5)]
    columns = [4 * ((37 * index) % 64) + 1 for index in range(64)]
    return [(row, columns[(index + shift) % 64]) for index, row in enumerate(rows) for shift in (0, 1)]


UPDATE_PRESSURE = update_pressure()


def stale_syndromes():
    """One row of every group of eight has three errors and is corrected in half-iteration 2, and
    every other row has one error, which half-iteration 0 corrects.

    An accepted decode clears its flag and leaves its syndrome in the macro, so every group then
    holds stale syndromes when the scanner reads it again in half-iteration 2. The active rows
    have three errors, two in columns of their own, which half-iteration 1 corrects, and one in
    a column shared by three active rows, which fails until then. The other rows' errors lie in
    the first two shared columns, so a stale decode issued by mistake would be accepted.
    """
    active = [8 * group + (3 * group) % 7 for group in range(32)] + [251]
    shared = [5 + 23 * index for index in range(11)]
    own = [column for column in range(255) if column not in shared]
    errors = []
    for index, row in enumerate(active):
        errors += [(row, own[2 * index]), (row, own[2 * index + 1]), (row, shared[index // 3])]
    errors += [(row, shared[row % 2]) for row in range(256) if row not in active]
    return errors


def flip_pressure():
    """96 rows of odd stripes with three errors each, which fail, over 144 columns with two
    errors each, which correct them in half-iteration 1. All 288 flips go to the flip queue of
    data macro 1, which fills until the credits hold issue."""
    rows = [row for row in range(255) if (row // 16) % 2 == 1][:96]
    columns = [column for column in range(255) if column % 16 != 0][:144]
    return [(row, columns[(3 * index + k) % 144]) for index, row in enumerate(rows) for k in range(3)]


def half_iteration_chain():
    """A chain of lines, row 10, column 20, row 30, ... row 90, each of which the one before it
    leaves with two errors, and a 3 x 3 rectangle of lines that always fail.

    Every half-iteration then corrects one line of the chain, so decoding makes progress until the
    limit of eight half-iterations and ends there without success. Each chain line's third error
    lies in the first row or column of the rectangle, which stays nonzero, so the flip there is
    never rejected.
    """
    rectangle_rows = (200, 210, 220)
    rectangle_columns = (190, 230, 240)
    rows = [10, 30, 50, 70, 90]
    columns = [20, 40, 60, 80]
    errors = rectangle(rectangle_rows, rectangle_columns)
    for index, row in enumerate(rows):
        errors += [(row, column) for column in columns[max(index - 1, 0):index + 1]]
        errors.append((row, rectangle_columns[0]))
    errors.append((rows[-1], rectangle_columns[1]))
    errors += [(rectangle_rows[0], column) for column in columns]
    return errors


# Row 137's four errors decode to flips at 134 and 19. Column 134 holds no error, so it is zero
# and protects, while the error at (60, 19) keeps column 19 from protecting, and column 134 alone
# rejects the decode
PROTECTED_COLUMN = [(137, 5), (137, 8), (137, 40), (137, 170), (60, 19)]

STALE_SYNDROMES = stale_syndromes()
HALF_ITERATION_CHAIN = half_iteration_chain()
FLIP_PRESSURE = flip_pressure()

DIRECTED = [
    ("locked_miscorrection", LOCKED_MISCORRECTION),
    ("parity_by_columns", PARITY_BY_COLUMNS),
    ("parity_by_rows", PARITY_BY_ROWS),
    ("no_errors", NO_ERRORS),
    ("single_and_double", SINGLE_AND_DOUBLE),
    ("stall", STALL),
    ("update_pressure", UPDATE_PRESSURE),
    ("stale_syndromes", STALE_SYNDROMES),
    ("half_iteration_chain", HALF_ITERATION_CHAIN),
    ("flip_pressure", FLIP_PRESSURE),
    ("protected_column", PROTECTED_COLUMN),
]


# Never-decoded codewords that draw a conflict. Four errors at columns 16, 103, 196 and 206 decode
# to flips at 121 and 147, so every row of the rectangle below is rejected by the zero columns
# 121 and 147, and its columns hold three errors each and fail. Neither column was decoded, so
# neither is demoted and the block ends without progress after two half-iterations. The
# transposed rectangle puts the conflicts on rows 121 and 147; its single error at (0, 0) is
# corrected in half-iteration 0, so the block is still making progress when they come.
MARKED_LINES = (121, 147)
MARKS_WORD = (16, 103, 196, 206)
MARKS_CROSS = (28, 133, 182)
MARKS = [
    ("column_never_decoded", [(row, column) for row in MARKS_CROSS for column in MARKS_WORD]),
    ("row_never_decoded", [(row, column) for row in MARKS_WORD for column in MARKS_CROSS] + [(0, 0)]),
]

# Stall patterns: every row and column of a rectangle fails, since it holds three errors or more
SQUARE_ROWS = (25, 90, 163, 241)
SQUARE_COLUMNS = (3, 77, 150, 236)
STALL_PATTERNS = {
    "square_4": rectangle(SQUARE_ROWS, SQUARE_COLUMNS),
    "square_4_gap": rectangle(SQUARE_ROWS, SQUARE_COLUMNS)[1:],
    "square_5": rectangle((25, 60, 90, 163, 241), (3, 40, 77, 150, 236)),
    "parity_3": rectangle((9, 100, 255), (44, 200, 255)),
    "wide": rectangle((9, 100, 200), (44, 120, 124, 250)),
    "tall": rectangle((9, 12, 100, 200), (44, 120, 201)),
}

# Pattern and stall limits K, L of each block of the stall case, in sending order. The loaded
# block carries random errors besides square_4, so its stall step comes late, after the CONFIG
# of the next block has reached the core.
STALL_BLOCKS = [
    ("square_4", 4, 4),
    ("square_4", 3, 4),
    ("square_4", 4, 3),
    ("square_4_gap", 4, 4),
    ("square_5", 4, 4),
    ("parity_3", 3, 3),
    ("parity_3", 2, 3),
    ("parity_3", 3, 0),
    ("wide", 3, 4),
    ("wide", 3, 3),
    ("tall", 4, 3),
    ("loaded", 4, 4),
    ("loaded", 3, 3),
]

# Source block, idle cycles before its last beat, and the cut point that the RTL reported for
# that gap (None where the block is not cut). A gap of 944 puts the last beat just before the
# fill closes, so the window has closed before half-iteration 0.
CUT_BLOCKS = [
    ("heavy", 800, CutPoint(1, 153, 0)),
    ("loaded", 523, CutPoint(5, 256, 0)),
    ("loaded", 550, CutPoint(5, 230, 0)),
    ("workload", 944, CutPoint(0, 0, 0)),
    ("no_errors", 944, None),
]

# The cut point of the heavy block at a full issue window
HEAVY_CUT = CutPoint(6, 9, 0)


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


def loaded_block(generator, rows, columns):
    """Random errors at the workload's rate outside the given rows and columns, and a stall
    rectangle on them, which is left over only after a few half-iterations."""
    codeword = random_codeword(generator)
    errors = random_errors(generator, WORKLOAD_RATE)
    errors[list(rows), :] = 0
    errors[:, list(columns)] = 0
    return codeword ^ errors ^ error_block(rectangle(rows, columns))


def stall_blocks():
    """Received block of each stall pattern, a new codeword each, and the loaded block."""
    generator = random.Random(STALL_SEED)
    blocks = {name: random_codeword(generator) ^ error_block(positions)
              for name, positions in STALL_PATTERNS.items()}
    blocks["loaded"] = loaded_block(generator, SQUARE_ROWS, SQUARE_COLUMNS)
    return blocks


def cut_sources():
    generator = random.Random(CUT_SEED)
    return {
        "heavy": heavy_block(),
        "loaded": loaded_block(generator, (30, 130, 230), (11, 111, 211)),
        "workload": workload_blocks()[0],
        "no_errors": directed_blocks()["no_errors"],
    }


def marks_blocks():
    generator = random.Random(MARKS_SEED)
    return {name: random_codeword(generator) ^ error_block(positions) for name, positions in MARKS}


def config_word(config):
    return config.stall_rows | config.stall_columns << 4


def incomplete_block():
    generator = random.Random(INCOMPLETE_SEED)
    return random_codeword(generator) ^ error_block([(3, 3), (40, 200)])


def write_case(directory, name, received_blocks, outputs, statuses):
    write_hex(os.path.join(directory, f"{name}_in.hex"), received_blocks, 16)
    write_hex(os.path.join(directory, f"{name}_out.hex"), outputs, 16)
    write_hex(os.path.join(directory, f"{name}_status.hex"), statuses, 8)


def decoded_case(directory, name, blocks, config=SPECIFIED, cut=None):
    """Decodes each block; config and cut may also be lists with one entry per block."""
    beats_in = []
    beats_out = []
    statuses = []
    for index, block in enumerate(blocks):
        block_config = config[index] if isinstance(config, list) else config
        block_cut = cut[index] if isinstance(cut, list) else cut
        result = decode(block, block_config, block_cut)
        beats_in += block_to_beats(block)
        beats_out += block_to_beats(result.bits)
        statuses.append(result.status.word())
        print(f"{name:8s} {result.status.word():08x} {result.status}")
    write_case(directory, name, beats_in, beats_out, statuses)
    return statuses


def generate(directory, heavy_cut=HEAVY_CUT):
    os.makedirs(directory, exist_ok=True)
    decoded_case(directory, "workload", workload_blocks())
    directed = directed_blocks()
    decoded_case(directory, "directed", list(directed.values()))
    decoded_case(directory, "stall_off", [directed["stall"]], STALL_OFF)
    decoded_case(directory, "heavy", [heavy_block()], cut=heavy_cut)

    stall = stall_blocks()
    configs = [Config(stall_rows=rows, stall_columns=columns) for _, rows, columns in STALL_BLOCKS]
    decoded_case(directory, "stall", [stall[name] for name, _, _ in STALL_BLOCKS], configs)
    write_hex(os.path.join(directory, "stall_config.hex"), [config_word(config) for config in configs], 8)

    sources = cut_sources()
    decoded_case(directory, "cut", [sources[name] for name, _, _ in CUT_BLOCKS],
                 cut=[cut for _, _, cut in CUT_BLOCKS])
    write_hex(os.path.join(directory, "cut_gap.hex"), [gap for _, gap, _ in CUT_BLOCKS], 4)

    received = incomplete_block()
    beats_in = block_to_beats(received)[:INCOMPLETE_BEATS]
    status = Status(incomplete=True, cut_index=0)
    print(f"{'incomplete':8s} {status.word():08x} {status}")
    write_case(directory, "incomplete", beats_in, incomplete_beats(received, INCOMPLETE_BEATS),
               [status.word()])

    generate_marks(os.path.join(directory, MARKS_FOLDER))


def generate_marks(directory):
    """Cases of the same names as the directed run's, for +vectors: the two blocks of MARKS as
    directed blocks, the first with the stall step disabled, and both again inside stall limits
    that let the stall step clear their rectangles."""
    os.makedirs(directory, exist_ok=True)
    marks = marks_blocks()
    decoded_case(directory, "directed", list(marks.values()))
    decoded_case(directory, "stall_off", [marks["column_never_decoded"]], STALL_OFF)
    configs = [Config(stall_rows=3, stall_columns=4), Config(stall_rows=4, stall_columns=3)]
    decoded_case(directory, "stall", list(marks.values()), configs)
    write_hex(os.path.join(directory, "stall_config.hex"), [config_word(config) for config in configs], 8)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=CASES_DIRECTORY, help="output directory")
    parser.add_argument("--heavy-cut", nargs=3, type=int,
                        metavar=("HALF_ITERATIONS", "CUT_INDEX", "STALL_STEPS"),
                        help="cut point of the heavy block from the status word it was output with "
                             f"(default: {HEAVY_CUT.half_iterations} {HEAVY_CUT.cut_index} "
                             f"{HEAVY_CUT.stall_steps})")
    arguments = parser.parse_args()
    heavy_cut = CutPoint(*arguments.heavy_cut) if arguments.heavy_cut else HEAVY_CUT
    generate(arguments.out, heavy_cut)


if __name__ == "__main__":
    main()
