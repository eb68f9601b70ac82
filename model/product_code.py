"""Syndromes and the systematic encoder of the 256 x 256 product code."""
import numpy as np

from gf import h_column

SIZE = 256
INFO = 239
SYNDROME_BITS = 17

# Bit k of H(i) at [i, k]
H_BITS = np.array([[(h_column(i) >> k) & 1 for k in range(SYNDROME_BITS)] for i in range(SIZE)],
                  dtype=np.int64)
_WEIGHTS = 1 << np.arange(SYNDROME_BITS, dtype=np.int64)


def word_syndromes(words):
    """Packed syndromes of each line of a (n, 256) bit array."""
    bits = (np.asarray(words, dtype=np.int64) @ H_BITS) & 1
    return [int(value) for value in bits @ _WEIGHTS]


def block_syndromes(block):
    """Row and column syndromes of a 256 x 256 block, as two lists of packed ints."""
    return word_syndromes(block), word_syndromes(np.asarray(block).T)


def _gf2_inverse(matrix):
    size = matrix.shape[0]
    work = np.concatenate([matrix % 2, np.eye(size, dtype=np.int64)], axis=1)
    for column in range(size):
        pivots = np.nonzero(work[column:, column])[0]
        if len(pivots) == 0:
            raise ValueError("check positions are not independent")
        pivot = column + pivots[0]
        work[[column, pivot]] = work[[pivot, column]]
        for row in range(size):
            if row != column and work[row, column]:
                work[row] ^= work[column]
    return work[:, size:]


def _parity_generator():
    # Information in positions 0..238, BCH checks in 239..254 (16 consecutive
    # positions of a cyclic code are always independent), overall parity in 255
    checks = H_BITS[INFO:SIZE - 1, :16]
    bch_parity = (H_BITS[:INFO, :16] @ _gf2_inverse(checks)) & 1
    overall = (1 + bch_parity.sum(axis=1)) & 1
    return np.concatenate([bch_parity, overall[:, None]], axis=1)


PARITY_GENERATOR = _parity_generator()


def encode_words(information):
    """Systematic codewords for each line of a (n, 239) bit array."""
    information = np.asarray(information, dtype=np.int64)
    parity = (information @ PARITY_GENERATOR) & 1
    return np.concatenate([information, parity], axis=1).astype(np.uint8)


def encode_block(information):
    """Product codeword whose top-left 239 x 239 bits are the information."""
    rows = encode_words(information)
    return encode_words(rows.T).T.copy()
