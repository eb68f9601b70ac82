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
