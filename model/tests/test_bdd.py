import itertools
import random

from bdd import bdd_decode
from gf import ALPHA_POW, h_column


def syndrome(positions):
    value = 0
    for position in positions:
        value ^= h_column(position)
    return value


def test_field_figures():
    assert ALPHA_POW[8] == 0x1D
    assert h_column(0) == 0x10101
    assert h_column(1) == 0x10802
    assert h_column(255) == 0x10000


def test_zero_single_and_double_errors():
    assert bdd_decode(0) == ()
    for position in range(256):
        assert bdd_decode(syndrome([position])) == (position,)
    for pair in itertools.combinations(range(256), 2):
        assert sorted(bdd_decode(syndrome(pair))) == list(pair)


def test_three_errors_always_fail():
    generator = random.Random(7)
    patterns = [(0, 1, 255), (254, 255, 0), (7, 60, 255)]
    patterns += [generator.sample(range(256), 3) for _ in range(20000)]
    for pattern in patterns:
        assert bdd_decode(syndrome(pattern)) is None


def test_four_errors_decode_to_weight_six_words():
    generator = random.Random(8)
    miscorrected = 0
    for _ in range(2000):
        pattern = generator.sample(range(256), 4)
        flips = bdd_decode(syndrome(pattern))
        if flips is None:
            continue
        miscorrected += 1
        assert not set(flips) & set(pattern)
        assert syndrome(list(pattern) + list(flips)) == 0
    assert 500 < miscorrected < 1500
