"""Reciprocal square root of the stepper and exponential of the payoff unit."""

from math import isqrt

from .fp32 import PINF, QNAN, LT, GT, EQ, fp_cmp, fp_mul, is_nan

# seed table, floor(2^24 / sqrt((i + 0.5) / 32)) for i = 32 to 127
RSQRT_ROM = {i: isqrt((1 << 54) // (2 * i + 1)) for i in range(32, 128)}


def rsqrt_significand(mq):
    """Y2 for a scaled significand mq in [2^23, 2^25)."""
    y = RSQRT_ROM[mq >> 18]
    for _ in range(2):
        a = (y * y) >> 24
        b = (a * mq) >> 23
        c = 3 * (1 << 24) - b
        y = (y * c) >> 25
    return y


def rsqrt(v):
    """r for vp = +0, +inf or a positive normal FP32 value."""
    if v == 0 or v == PINF:
        return 0
    exponent = ((v >> 23) & 0xFF) - 127
    significand = (v & 0x7FFFFF) | 0x800000
    if exponent & 1:
        mq = significand << 1
        exponent -= 1
    else:
        mq = significand
    y2 = rsqrt_significand(mq)
    if y2 >= 1 << 24:
        return (127 - exponent // 2) << 23
    return ((126 - exponent // 2) << 23) | (y2 & 0x7FFFFF)


def halve(r):
    return r - (1 << 23) if r else 0


def _exp_rom_entry(i):
    # round(2^23 * 2^(i/64)) exactly: compare 64th powers
    target = 1 << (23 * 64 + i)
    low = 1 << 23
    high = 1 << 24
    while high - low > 1:
        middle = (low + high) // 2
        if middle ** 64 <= target:
            low = middle
        else:
            high = middle
    if (2 * low + 1) ** 64 <= target << 64:
        return low + 1
    return low


EXP_ROM = [_exp_rom_entry(i) for i in range(64)]
LOG2E = 0x3FB8AA3B
EXP_UPPER = 0x43000000
EXP_LOWER = 0xC2FC0000


def fp_exp(x):
    y = fp_mul(x, LOG2E)

    # range
    if is_nan(y):
        return QNAN
    if fp_cmp(y, EXP_UPPER) in (GT, EQ):
        return PINF
    if fp_cmp(y, EXP_LOWER) == LT:
        return 0

    # floor(y * 2^24)
    exponent = (y >> 23) & 0xFF
    if exponent == 0:
        scaled = 0
    else:
        significand = (y & 0x7FFFFF) | 0x800000
        shift = exponent - 126
        if shift >= 0:
            magnitude = significand << shift
            scaled = -magnitude if y >> 31 else magnitude
        elif y >> 31:
            scaled = -((significand + (1 << -shift) - 1) >> -shift)
        else:
            scaled = significand >> -shift
    n = scaled >> 24
    fraction = scaled & 0xFFFFFF

    # table and second-order correction
    i = fraction >> 18
    g = fraction & 0x3FFFF
    h = (g * 11629080) >> 24
    p = (1 << 24) + h + ((h * h) >> 25)
    m = (EXP_ROM[i] * p) >> 24
    if m >= 1 << 24:
        m >>= 1
        n += 1
    if n + 127 >= 255:
        return PINF
    return ((n + 127) << 23) | (m & 0x7FFFFF)
