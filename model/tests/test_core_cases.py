import os
import random

import numpy as np

import core_cases
import gen_cases
from decoder import COLUMNS, ROWS, SPECIFIED, Config, _Block, decode


def test_recorded_flips_give_the_decoded_block():
    """The flips that the recording keeps, applied to the received block, give the model's output,
    and their count is the status word's, stall flips and bits flipped back included."""
    directed = gen_cases.directed_blocks()
    blocks = [directed["locked_miscorrection"], directed["stall"], directed["half_iteration_chain"],
              gen_cases.workload_blocks()[5]]
    for received in blocks:
        result, flips, syndromes = core_cases.decode_recorded(received, SPECIFIED, None)
        assert result.status.word() == decode(received).status.word()
        bits = np.array(received, dtype=np.uint8)
        for row, column in flips:
            bits[row, column] ^= 1
        assert np.array_equal(bits, result.bits)
        assert len(flips) == result.status.flips
        assert syndromes == _Block(result.bits).syndromes


def test_syndrome_places_follow_the_memory_map():
    """Codeword q mod 4 is in macro q, columns in words 0 to 31, rows in 32 to 63, and
    the upper half holds index mod 8 of 4 to 7."""
    assert core_cases.syndrome_place(COLUMNS, 0) == (0, 0, 0)
    assert core_cases.syndrome_place(COLUMNS, 13) == (1, 1, 32)
    assert core_cases.syndrome_place(ROWS, 6) == (2, 32, 32)
    assert core_cases.syndrome_place(ROWS, 255) == (3, 63, 32)
    places = {core_cases.syndrome_place(dimension, index)
              for dimension in (ROWS, COLUMNS) for index in range(256)}
    assert len(places) == 512


def test_memory_image_holds_every_nonzero_syndrome():
    syndromes = _Block(gen_cases.directed_blocks()["stale_syndromes"]).syndromes
    memory = core_cases.memory_image(syndromes, random.Random(1))
    for dimension in (ROWS, COLUMNS):
        for index, value in enumerate(syndromes[dimension]):
            macro, word, shift = core_cases.syndrome_place(dimension, index)
            if value:
                assert memory[macro][word] >> shift & core_cases.SYNDROME_MASK == value


def test_cut_points_are_reachable():
    """Every case decodes, and each cut point is one that the model can reach."""
    for name, block, rows, columns, window, cut in core_cases.case_blocks(SPECIFIED.engines):
        status = decode(block, Config(stall_rows=rows, stall_columns=columns), cut).status
        assert status.cut == (cut is not None), name


def test_pace_blocks_put_one_flip_into_each_data_macro():
    """Every column decode of the pace blocks flips one bit in each data macro (stripe parity),
    and the cross updates go to syndrome macro 0 alone or to macros 0 and 1."""
    cases = {case[0]: case for case in core_cases.case_blocks(SPECIFIED.engines)}
    for name, rows in core_cases.PACE_ROWS.items():
        block, stall_rows, stall_columns = cases[name][1:4]
        assert cases[f"{name}_late"][4] < core_cases.ISSUE_WINDOW
        config = Config(stall_rows=stall_rows, stall_columns=stall_columns)
        result, flips, _ = core_cases.decode_recorded(block, config, None)
        assert result.status.word() == 0x1FE8_0021
        assert sorted(row // 16 % 2 for row in rows) == [0, 1]
        assert sorted(flips) == sorted((row, column) for row in rows for column in range(255))
    macros = {name: {core_cases.syndrome_place(ROWS, row)[0] for row in rows}
              for name, rows in core_cases.PACE_ROWS.items()}
    assert macros == {"updates_one_macro": {0}, "updates_two_macros": {0, 1}}


def test_listed_misses_name_cases_and_pending_rows():
    """Each block listed as a miss is a case of the bench, under a row of the pending list."""
    names = {case[0] for case in core_cases.case_blocks(SPECIFIED.engines)}
    with open(os.path.join(os.path.dirname(core_cases.__file__), "..", "signoff", "pending")) as handle:
        rows = {line.split()[0] for line in handle if line.strip()}
    for name, row in core_cases.LISTED_MISSES.items():
        assert name in names
        assert row in rows
