import numpy as np

from beats import block_to_beats, beats_to_block, incomplete_beats


def test_bit_map():
    block = np.zeros((256, 256), dtype=np.uint8)
    block[17, 9] = 1
    beats = block_to_beats(block)
    assert beats[66] == 1 << 9
    assert sum(1 for beat in beats if beat) == 1

    block = np.zeros((256, 256), dtype=np.uint8)
    block[8, 0] = 1
    block[255, 255] = 1
    beats = block_to_beats(block)
    assert beats[1] == 1
    assert beats[1023] == 1 << 63


def test_round_trip():
    block = (np.random.default_rng(3).random((256, 256)) < 0.5).astype(np.uint8)
    assert np.array_equal(beats_to_block(block_to_beats(block)), block)


def test_incomplete_block_keeps_written_words():
    block = np.ones((256, 256), dtype=np.uint8)
    beats = incomplete_beats(block, 701)
    assert all(beat == (1 << 64) - 1 for beat in beats[:700])
    assert not any(beats[700:])
