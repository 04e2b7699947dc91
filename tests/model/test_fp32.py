"""FP32 operations, compare and fix() of the reference model."""

import random
import struct
import unittest
from fractions import Fraction

from model.fp32 import (EQ, GT, LT, NINF, PINF, QNAN, UN, bits, fix, fp_add, fp_cmp,
                        fp_mul, fp_sub, value)

MIN_NORMAL = Fraction(1, 2 ** 126)


def exact(pattern):
    """Exact value of a normal or zero FP32 pattern, subnormals read as zero."""
    exponent = (pattern >> 23) & 0xFF
    if exponent == 0:
        return Fraction(0)
    magnitude = Fraction((pattern & 0x7FFFFF) | 0x800000) * Fraction(2) ** (exponent - 150)
    return -magnitude if pattern >> 31 else magnitude


def reference_round(x, negative_zero):
    """Spec rounding of an exact nonzero value, written from the rule and not from the model."""
    if x == 0:
        return 0x80000000 if negative_zero else 0
    sign = 0x80000000 if x < 0 else 0
    magnitude = abs(x)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    magnitude /= Fraction(2) ** exponent
    if magnitude < 1:
        magnitude *= 2
        exponent -= 1
    scaled = magnitude * 2 ** 23
    significand = int(scaled)
    rest = scaled - significand
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and significand % 2):
        significand += 1
    if significand == 2 ** 24:
        significand //= 2
        exponent += 1
    if exponent < -126:
        return sign
    if exponent > 127:
        return sign | PINF
    return sign | ((exponent + 127) << 23) | (significand - 2 ** 23)


def host(function, a, b):
    """Python double result rounded to FP32, valid away from the underflow range."""
    return bits(function(value(a), value(b)))


def random_pattern(generator, low, high):
    sign = generator.getrandbits(1) << 31
    return sign | (generator.randint(low, high) << 23) | generator.getrandbits(23)


class OrdinaryValues(unittest.TestCase):

    def test_against_host_float(self):
        generator = random.Random(1)
        for _ in range(100000):
            a = random_pattern(generator, 64, 190)
            b = random_pattern(generator, 64, 190)
            self.assertEqual(fp_mul(a, b), host(lambda x, y: x * y, a, b), (hex(a), hex(b)))
            b = random_pattern(generator, max(1, ((a >> 23) & 0xFF) - 30),
                               min(254, ((a >> 23) & 0xFF) + 30))
            self.assertEqual(fp_add(a, b), host(lambda x, y: x + y, a, b), (hex(a), hex(b)))
            self.assertEqual(fp_sub(a, b), host(lambda x, y: x - y, a, b), (hex(a), hex(b)))

    def test_cancellation_and_ties(self):
        generator = random.Random(2)
        for _ in range(20000):
            a = random_pattern(generator, 100, 150)
            b = (a & 0xFF800000) ^ 0x80000000 | generator.getrandbits(23)
            self.assertEqual(fp_add(a, b), host(lambda x, y: x + y, a, b))
            c = (a & 0xFF800000) - (24 << 23) | generator.getrandbits(23)
            self.assertEqual(fp_add(a, c), host(lambda x, y: x + y, a, c))


class BoundaryValues(unittest.TestCase):

    def test_against_exact_rounding(self):
        generator = random.Random(3)
        for _ in range(15000):
            # products and sums that straddle 2^-126 and 2^128
            a = random_pattern(generator, 1, 254)
            eb = generator.choice([127 - ((a >> 23) & 0xFF) + d for d in (-1, 0, 1)]
                                  + [381 - ((a >> 23) & 0xFF) + d for d in (-1, 0, 1)])
            if 1 <= eb <= 254:
                b = random_pattern(generator, eb, eb)
                negative = (a ^ b) >> 31
                self.assertEqual(fp_mul(a, b), reference_round(exact(a) * exact(b), negative),
                                 (hex(a), hex(b)))
            b = random_pattern(generator, 1, 254)
            self.assertEqual(fp_add(a, b), reference_round(exact(a) + exact(b), False),
                             (hex(a), hex(b)))
            small = random_pattern(generator, 1, 4)
            other = (small ^ 0x80000000) + generator.randint(-3, 3)
            if (other >> 23) & 0xFF:
                self.assertEqual(fp_add(small, other),
                                 reference_round(exact(small) + exact(other), False),
                                 (hex(small), hex(other)))

    def test_underflow_rule(self):
        # (1 - 2^-25) 2^-126 exactly: a tie, rounded to the even 2^-126
        a = (100 << 23) | (9539072 - 2 ** 23)
        b = (27 << 23) | (14753792 - 2 ** 23)
        self.assertEqual(exact(a) * exact(b), (1 - Fraction(1, 2 ** 25)) * MIN_NORMAL)
        self.assertEqual(fp_mul(a, b), 0x00800000)
        self.assertEqual(fp_mul(a - 1, b), 0)
        self.assertEqual(fp_mul(a - 1, b | 0x80000000), 0x80000000)
        self.assertEqual(fp_mul(0x3F7FFFFF, 0x00800000), 0)
        self.assertEqual(fp_sub(0x01000001, 0x01000000), 0)
        self.assertEqual(fp_sub(0x01000000, 0x01000001), 0x80000000)

    def test_overflow_rule(self):
        self.assertEqual(fp_add(0x7F7FFFFF, 0x73000000), PINF)
        self.assertEqual(fp_add(0x7F7FFFFF, 0x72FFFFFF), 0x7F7FFFFF)
        self.assertEqual(fp_mul(0xFF7FFFFF, 0x40000000), NINF)
        self.assertEqual(fp_mul(0x7F7FFFFF, 0x3F800000), 0x7F7FFFFF)

    def test_specials(self):
        one, nan_in = 0x3F800000, 0x7FA00001
        self.assertEqual(fp_add(PINF, NINF), QNAN)
        self.assertEqual(fp_sub(PINF, PINF), QNAN)
        self.assertEqual(fp_add(PINF, PINF), PINF)
        self.assertEqual(fp_add(NINF, one), NINF)
        self.assertEqual(fp_mul(0, PINF), QNAN)
        self.assertEqual(fp_mul(0x80000000, NINF), QNAN)
        self.assertEqual(fp_mul(0x00000001, PINF), QNAN)
        self.assertEqual(fp_mul(0xBF800000, PINF), NINF)
        self.assertEqual(fp_add(nan_in, one), QNAN)
        self.assertEqual(fp_mul(one, 0xFFC00001), QNAN)
        self.assertEqual(fp_add(0x80000000, 0x80000000), 0x80000000)
        self.assertEqual(fp_add(0x80000000, 0), 0)
        self.assertEqual(fp_add(one, 0xBF800000), 0)
        self.assertEqual(fp_sub(0xBF800000, 0xBF800000), 0)
        self.assertEqual(fp_add(0x80000001, 0x80000000), 0x80000000)
        self.assertEqual(fp_add(0x00000001, 0x80000000), 0)
        self.assertEqual(fp_add(0x007FFFFF, one), one)
        self.assertEqual(fp_mul(0x807FFFFF, one), 0x80000000)
        self.assertEqual(fp_mul(0x80000000, one), 0x80000000)


class Compare(unittest.TestCase):

    def test_orders(self):
        self.assertEqual(fp_cmp(0, 0x80000000), EQ)
        self.assertEqual(fp_cmp(0x00000005, 0), EQ)
        self.assertEqual(fp_cmp(QNAN, QNAN), UN)
        self.assertEqual(fp_cmp(0x3F800000, 0x7F800001), UN)
        self.assertEqual(fp_cmp(NINF, 0xFF7FFFFF), LT)
        self.assertEqual(fp_cmp(PINF, 0x7F7FFFFF), GT)
        self.assertEqual(fp_cmp(0xBF800000, 0x3F800000), LT)

    def test_against_host(self):
        generator = random.Random(4)
        for _ in range(20000):
            a = random_pattern(generator, 1, 254)
            b = a if generator.random() < 0.1 else random_pattern(generator, 1, 254)
            x, y = value(a), value(b)
            expected = LT if x < y else GT if x > y else EQ
            self.assertEqual(fp_cmp(a, b), expected)


class Fix(unittest.TestCase):

    def test_values(self):
        self.assertEqual(fix(bits(1.0)), (1 << 24, False))
        self.assertEqual(fix(bits(-2.5)), (-(5 << 23), False))
        self.assertEqual(fix(bits(2.0 ** -25)), (0, False))
        self.assertEqual(fix(bits(-3 * 2.0 ** -25)), (-1, False))
        self.assertEqual(fix(0x4B7FFFFF), ((2 ** 24 - 1) << 24, False))
        self.assertTrue(fix(bits(2.0 ** 24))[1])
        self.assertTrue(fix(bits(-(2.0 ** 24)))[1])
        self.assertTrue(fix(QNAN)[1])
        self.assertTrue(fix(NINF)[1])
        self.assertEqual(fix(0x80000000), (0, False))

    def test_random(self):
        generator = random.Random(5)
        for _ in range(20000):
            a = random_pattern(generator, 90, 150)
            x = exact(a) * 2 ** 24
            expected = int(x) if x >= 0 else -int(-x)
            self.assertEqual(fix(a), (expected, False))


class HostConversion(unittest.TestCase):

    def test_bits(self):
        self.assertEqual(bits(1.0), 0x3F800000)
        self.assertEqual(bits(float("inf")), PINF)
        self.assertEqual(bits(3.5e38), PINF)
        self.assertEqual(struct.pack("<I", bits(0.1)), struct.pack("<f", 0.1))


if __name__ == "__main__":
    unittest.main()
