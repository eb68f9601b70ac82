"""Tile order of the stream and the hex files of the testbench."""
import numpy as np

BEATS = 1024

# Beat b carries tile (tr, tc): stripe p = b / 64, tc = (b mod 64) / 2, tr = 2p + b mod 2
_beat = np.arange(BEATS)
BEAT_TILE_ROW = 2 * (_beat // 64) + (_beat % 2)
BEAT_TILE_COLUMN = (_beat % 64) // 2


def block_to_beats(block):
    """The 1,024 beats of a block; bit 8 rr + cc of a beat is bit (8 tr + rr, 8 tc + cc)."""
    tiles = np.asarray(block, dtype=np.uint8).reshape(32, 8, 32, 8).transpose(0, 2, 1, 3)
    bits = tiles[BEAT_TILE_ROW, BEAT_TILE_COLUMN].reshape(BEATS, 64)
    packed = np.packbits(bits, axis=1, bitorder="little")
    return [int(value) for value in packed.view("<u8").ravel()]


def beats_to_block(beats):
    words = np.array(beats, dtype="<u8").reshape(BEATS, 1).view(np.uint8)
    bits = np.unpackbits(words, axis=1, bitorder="little").reshape(BEATS, 8, 8)
    tiles = np.zeros((32, 32, 8, 8), dtype=np.uint8)
    tiles[BEAT_TILE_ROW, BEAT_TILE_COLUMN] = bits
    return tiles.transpose(0, 2, 1, 3).reshape(256, 256)


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def incomplete_beats(block, beats_sent):
    """Output of a block whose fill closed early: written words pass undecoded, the rest are zero."""
    written = beats_sent - beats_sent % 2
    beats = block_to_beats(block)
    return [beats[b] if b < written else 0 for b in range(BEATS)]
