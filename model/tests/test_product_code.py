import numpy as np

from gf import h_column
from product_code import block_syndromes, encode_block


def test_single_bit_syndromes():
    for row, column in [(0, 0), (17, 9), (255, 7), (12, 255), (255, 255)]:
        block = np.zeros((256, 256), dtype=np.uint8)
        block[row, column] = 1
        rows, columns = block_syndromes(block)
        assert rows[row] == h_column(column)
        assert columns[column] == h_column(row)
        assert sum(1 for value in rows + columns if value) == 2


def test_syndromes_are_linear():
    generator = np.random.default_rng(1)
    for _ in range(5):
        first = (generator.random((256, 256)) < 0.01).astype(np.uint8)
        second = (generator.random((256, 256)) < 0.01).astype(np.uint8)
        rows_first, columns_first = block_syndromes(first)
        rows_second, columns_second = block_syndromes(second)
        rows_sum, columns_sum = block_syndromes(first ^ second)
        assert rows_sum == [a ^ b for a, b in zip(rows_first, rows_second)]
        assert columns_sum == [a ^ b for a, b in zip(columns_first, columns_second)]


def test_encoder_gives_codewords():
    generator = np.random.default_rng(2)
    for _ in range(3):
        information = (generator.random((239, 239)) < 0.5).astype(np.uint8)
        block = encode_block(information)
        assert block.shape == (256, 256)
        assert np.array_equal(block[:239, :239], information)
        assert block[239:, :].any()
        rows, columns = block_syndromes(block)
        assert not any(rows) and not any(columns)


def test_encoder_is_linear_in_each_bit():
    information = np.zeros((239, 239), dtype=np.uint8)
    information[100, 5] = 1
    block = encode_block(information)
    rows, columns = block_syndromes(block)
    assert not any(rows) and not any(columns)
    assert block.sum() >= 36
