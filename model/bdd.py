"""Closed-form bounded-distance decoding of one extended BCH(256,239) syndrome."""
from gf import GF_LOG, QUAD_ROOT, TRACE_MASK, gf_inv, gf_mul


def bdd_decode(syndrome):
    """Flip positions for a packed syndrome {p, S3, S1}, or None when decoding fails."""
    s1 = syndrome & 0xFF
    s3 = (syndrome >> 8) & 0xFF
    parity = (syndrome >> 16) & 1

    if s1 == 0:
        if s3:
            return None
        return (255,) if parity else ()

    s1_cubed = gf_mul(s1, gf_mul(s1, s1))
    if s3 == s1_cubed:
        return (GF_LOG[s1],) if parity else (GF_LOG[s1], 255)
    if parity:
        return None

    c = gf_mul(s3 ^ s1_cubed, gf_inv(s1_cubed))
    if bin(c & TRACE_MASK).count("1") & 1:
        return None
    y = QUAD_ROOT[c]
    return (GF_LOG[gf_mul(s1, y)], GF_LOG[gf_mul(s1, y ^ 1)])
