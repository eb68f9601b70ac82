import random

import numpy as np
import pytest

import gen_cases
from decoder import PLAIN, Config, CutPoint, decode
from product_code import block_syndromes
from status import Status


@pytest.fixture(scope="module")
def directed():
    generator = random.Random(gen_cases.DIRECTED_SEED)
    blocks = {}
    for name, positions in gen_cases.DIRECTED:
        codeword = gen_cases.random_codeword(generator)
        blocks[name] = (codeword, codeword ^ gen_cases.error_block(positions))
    return blocks


def residual(result, codeword):
    return int((result.bits ^ codeword).sum())


def test_locked_miscorrection_repaired_by_demotion(directed):
    codeword, received = directed["locked_miscorrection"]
    result = decode(received)
    assert result.status == Status(success=True, half_iterations=4, flips=19)
    assert residual(result, codeword) == 0
    assert [record.rejected for record in result.half_iterations] == [0, 6, 0, 0]


def test_locked_miscorrection_after_first_half_iteration(directed):
    codeword, received = directed["locked_miscorrection"]
    first = decode(received, cut=CutPoint(1, 256, 0))
    wrong = np.nonzero((first.bits ^ codeword)[50])[0].tolist()
    assert wrong == [18, 30, 32, 94, 97, 199]
    rows, _ = block_syndromes(first.bits)
    assert rows[50] == 0


def test_locked_miscorrection_stays_without_demotion(directed):
    codeword, received = directed["locked_miscorrection"]
    result = decode(received, Config(demote=False))
    assert not result.status.success
    assert result.status.no_progress
    assert result.status.half_iterations == 5
    rows, columns = np.nonzero(result.bits ^ codeword)
    assert rows.tolist() == [50] * 6
    assert columns.tolist() == [18, 30, 32, 94, 97, 199]


def test_locked_miscorrection_plain_decoding(directed):
    codeword, received = directed["locked_miscorrection"]
    result = decode(received, PLAIN)
    assert result.status.success
    assert residual(result, codeword) == 0


@pytest.mark.parametrize("name, word", [
    ("parity_by_columns", 0x00580021),
    ("parity_by_rows", 0x00380011),
    ("no_errors", 0x00080001),
    ("single_and_double", 0x00680011),
    ("stall", 0x00980111),
])
def test_directed_status(directed, name, word):
    codeword, received = directed[name]
    result = decode(received)
    assert result.status.word() == word
    assert residual(result, codeword) == 0


def test_parity_position_by_columns(directed):
    _, received = directed["parity_by_columns"]
    result = decode(received)
    first, second = result.half_iterations
    assert (first.accepted, first.failed, first.flips) == (2, 1, 2)
    assert (second.accepted, second.flips) == (3, 3)


def test_stall_step_disabled(directed):
    codeword, received = directed["stall"]
    result = decode(received, gen_cases.STALL_OFF)
    assert result.status == Status(no_progress=True, half_iterations=2)
    assert residual(result, codeword) == 9


def test_stall_needs_both_limits(directed):
    _, received = directed["stall"]
    assert not decode(received, Config(stall_rows=3, stall_columns=2)).status.success
    assert decode(received, Config(stall_rows=4, stall_columns=4)).status.success


def test_decode_order_does_not_matter():
    generator = np.random.default_rng(5)
    shuffler = random.Random(6)
    for _ in range(4):
        errors = (generator.random((256, 256)) < 6e-3).astype(np.uint8)
        reference = decode(errors)
        reversed_order = decode(errors, order=lambda indices: indices[::-1])
        shuffled = decode(errors, order=lambda indices: shuffler.sample(indices, len(indices)))
        for result in (reversed_order, shuffled):
            assert result.status == reference.status
            assert np.array_equal(result.bits, reference.bits)


def heavy_errors():
    return (np.random.default_rng(9).random((256, 256)) < 1e-2).astype(np.uint8)


def test_cut_inside_half_iteration():
    errors = heavy_errors()
    whole = decode(errors)
    active = [index for index, value in enumerate(block_syndromes(errors)[0]) if value]
    cut_index = active[len(active) // 2]
    result = decode(errors, cut=CutPoint(1, cut_index, 0))
    assert result.status == Status(cut=True, half_iterations=1, cut_index=cut_index,
                                   flips=result.status.flips)
    assert result.half_iterations[0].issued == len(active) // 2
    assert 0 < result.status.flips < whole.half_iterations[0].flips


def test_cut_between_half_iterations():
    errors = heavy_errors()
    whole = decode(errors)
    assert whole.status.half_iterations == 8 and not whole.status.success
    for started in range(1, 8):
        result = decode(errors, cut=CutPoint(started, 256, 0))
        assert result.status.cut and result.status.cut_index == 256
        assert result.half_iterations == whole.half_iterations[:started]
        assert result.status.flips == sum(record.flips for record in whole.half_iterations[:started])


def test_cut_before_stall_step(directed):
    codeword, received = directed["stall"]
    result = decode(received, cut=CutPoint(1, 256, 0))
    assert result.status == Status(cut=True, half_iterations=1)
    assert residual(result, codeword) == 9


def test_inconsistent_cut_points(directed):
    _, received = directed["stall"]
    with pytest.raises(ValueError):
        decode(received, cut=CutPoint(1, 256, 1))
    with pytest.raises(ValueError):
        decode(received, cut=CutPoint(1, 31, 0))
    with pytest.raises(ValueError):
        decode(heavy_errors(), cut=CutPoint(9, 256, 0))


def test_limit_follows_engines():
    errors = heavy_errors()
    assert decode(errors, Config(engines=1)).status.half_iterations == 4
    assert decode(errors).status.half_iterations == 8
    assert 8 < decode(errors, Config(engines=3)).status.half_iterations <= 12


def test_minimal_locked_miscorrection_needs_demotion_progress(directed):
    # Only the locked row and the two singles that open its columns: nothing else progresses
    codeword, _ = directed["locked_miscorrection"]
    received = codeword ^ gen_cases.error_block(gen_cases.LOCKED_MISCORRECTION[:6])
    result = decode(received)
    assert result.status.success
    assert residual(result, codeword) == 0
    assert result.half_iterations[2].demoted == 1
