"""GF(2^8) arithmetic and the parity-check columns of the extended BCH(256,239) code."""

PRIMITIVE_POLY = 0x11D

ALPHA_POW = [0] * 255
GF_LOG = [0] * 256
_value = 1
for _power in range(255):
    ALPHA_POW[_power] = _value
    GF_LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= PRIMITIVE_POLY


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return ALPHA_POW[(GF_LOG[a] + GF_LOG[b]) % 255]


def gf_inv(a):
    if a == 0:
        return 0
    return ALPHA_POW[(255 - GF_LOG[a]) % 255]


def gf_trace(a):
    total = 0
    square = a
    for _ in range(8):
        total ^= square
        square = gf_mul(square, square)
    return total & 1


# One root of y^2 + y = c for every c of trace zero (the one with bit 0 clear); 0 otherwise
QUAD_ROOT = [0] * 256
for _y in range(256):
    _c = gf_mul(_y, _y) ^ _y
    if not (_y & 1):
        QUAD_ROOT[_c] = _y

TRACE_MASK = 0
for _bit in range(8):
    if gf_trace(1 << _bit):
        TRACE_MASK |= 1 << _bit


def h_column(position):
    """Syndrome change (S1, S3, p) packed as p<<16 | S3<<8 | S1 for one flipped bit."""
    if position == 255:
        return 1 << 16
    s1 = ALPHA_POW[position]
    s3 = ALPHA_POW[(3 * position) % 255]
    return (1 << 16) | (s3 << 8) | s1
