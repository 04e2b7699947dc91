"""FP32 arithmetic of the slice, on bit patterns held as Python integers."""

import struct

QNAN = 0x7FC00000
PINF = 0x7F800000
NINF = 0xFF800000
SIGN = 0x80000000
ONE = 0x3F800000

LT, EQ, GT, UN = 0, 1, 2, 3


def bits(value):
    """FP32 pattern of a Python float, rounded to nearest even by the host."""
    try:
        return struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return PINF if value > 0 else NINF


def value(pattern):
    return struct.unpack("<f", struct.pack("<I", pattern & 0xFFFFFFFF))[0]


def is_nan(a):
    return (a & 0x7F800000) == 0x7F800000 and (a & 0x7FFFFF) != 0


def _pack(sign, exponent, significand):
    # significand is exact in [2^23, 2^24), exponent biased and unbounded
    if exponent <= 0:
        return sign
    if exponent >= 255:
        return sign | PINF
    return sign | (exponent << 23) | (significand & 0x7FFFFF)


def fp_mul(a, b):
    sign = (a ^ b) & SIGN
    ea = (a >> 23) & 0xFF
    eb = (b >> 23) & 0xFF

    # specials, subnormal inputs read as zero
    if ea == 0xFF or eb == 0xFF:
        if (ea == 0xFF and a & 0x7FFFFF) or (eb == 0xFF and b & 0x7FFFFF):
            return QNAN
        if ea == 0 or eb == 0:
            return QNAN
        return sign | PINF
    if ea == 0 or eb == 0:
        return sign

    product = ((a & 0x7FFFFF) | 0x800000) * ((b & 0x7FFFFF) | 0x800000)
    exponent = ea + eb - 127
    if product >> 47:
        significand = product >> 24
        rest = product & 0xFFFFFF
        half = 0x800000
        exponent += 1
    else:
        significand = product >> 23
        rest = product & 0x7FFFFF
        half = 0x400000

    # round to nearest even
    if rest > half or (rest == half and significand & 1):
        significand += 1
        if significand == 0x1000000:
            significand = 0x800000
            exponent += 1
    if exponent <= 0:
        return sign
    if exponent >= 255:
        return sign | PINF
    return sign | (exponent << 23) | (significand & 0x7FFFFF)


def fp_add(a, b):
    ea = (a >> 23) & 0xFF
    eb = (b >> 23) & 0xFF

    # specials
    if ea == 0xFF or eb == 0xFF:
        if (ea == 0xFF and a & 0x7FFFFF) or (eb == 0xFF and b & 0x7FFFFF):
            return QNAN
        if ea == 0xFF and eb == 0xFF:
            return a if a == b else QNAN
        return a if ea == 0xFF else b

    # zeros, subnormal inputs read as zero
    if ea == 0:
        if eb == 0:
            return a & b & SIGN
        return b
    if eb == 0:
        return a

    # larger magnitude first
    if (a & 0x7FFFFFFF) < (b & 0x7FFFFFFF):
        a, b = b, a
        ea, eb = eb, ea
    sign = a & SIGN
    ma = (a & 0x7FFFFF) | 0x800000
    mb = (b & 0x7FFFFF) | 0x800000

    # exact sum in units of 2^(eb - 150)
    if (a ^ b) & SIGN:
        total = (ma << (ea - eb)) - mb
        if total == 0:
            return 0
    else:
        total = (ma << (ea - eb)) + mb
    width = total.bit_length()
    exponent = eb + width - 24
    if width <= 24:
        return _pack(sign, exponent, total << (24 - width))

    # round to nearest even
    shift = width - 24
    significand = total >> shift
    rest = total & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and significand & 1):
        significand += 1
        if significand == 0x1000000:
            significand = 0x800000
            exponent += 1
    if exponent <= 0:
        return sign
    if exponent >= 255:
        return sign | PINF
    return sign | (exponent << 23) | (significand & 0x7FFFFF)


def fp_sub(a, b):
    return fp_add(a, b ^ SIGN)


def _order_key(a):
    if (a & 0x7F800000) == 0:
        return 0
    magnitude = a & 0x7FFFFFFF
    return -magnitude if a & SIGN else magnitude


def fp_cmp(a, b):
    """Four-way compare: LT, EQ, GT or UN (unordered)."""
    if is_nan(a) or is_nan(b):
        return UN
    ka = _order_key(a)
    kb = _order_key(b)
    if ka < kb:
        return LT
    if ka > kb:
        return GT
    return EQ


def fix(y):
    """sign(y)*floor(|y|*2^24) and the invalid mark, as (integer, invalid)."""
    exponent = (y >> 23) & 0xFF
    if exponent == 0xFF or exponent >= 151:
        return 0, True
    if exponent == 0:
        return 0, False
    significand = (y & 0x7FFFFF) | 0x800000
    shift = exponent - 126
    if shift >= 0:
        magnitude = significand << shift
    else:
        magnitude = significand >> -shift
    return (-magnitude if y & SIGN else magnitude), False


def from_fixed(integer, fraction_bits):
    """Exact FP32 of integer*2^-fraction_bits (the integer must fit 24 bits)."""
    if integer == 0:
        return 0
    sign = SIGN if integer < 0 else 0
    magnitude = -integer if integer < 0 else integer
    width = magnitude.bit_length()
    if width > 24:
        raise ValueError("not exact in FP32")
    exponent = 127 + width - 1 - fraction_bits
    return _pack(sign, exponent, magnitude << (24 - width))
