"""Reciprocal square root and exponential of the reference model."""

import math
import multiprocessing
import random
import unittest

from model.fp32 import PINF, QNAN, bits, fp_mul, value
from model.functions import EXP_ROM, LOG2E, RSQRT_ROM, fp_exp, rsqrt, rsqrt_significand

TWO_35_5 = 2.0 ** 35.5


def scan_significands(arguments):
    """Y2 bound and largest error in units of 2^-24 over mq in one range."""
    start, stop, step = arguments
    outside = saturated = 0
    worst = (0.0, start)
    for mq in range(start, stop, step):
        y2 = rsqrt_significand(mq)
        if y2 >= 1 << 24:
            saturated += 1
        elif y2 < 1 << 23:
            outside += 1
        error = abs(y2 - TWO_35_5 / math.sqrt(mq))
        if error > worst[0]:
            worst = (error, mq)
    return outside, saturated, worst


class ReciprocalSquareRoot(unittest.TestCase):

    def test_every_significand(self):
        # even exponents give mq = M, odd ones mq = 2M
        ranges = [(1 << 23, 1 << 24, 1), (1 << 24, 1 << 25, 2)]
        with multiprocessing.Pool(2) as pool:
            results = pool.map(scan_significands, ranges)
        outside = sum(r[0] for r in results)
        saturated = sum(r[1] for r in results)
        error, mq = max(r[2] for r in results)
        y2 = rsqrt_significand(mq)
        print("\nrsqrt: %d significands, Y2 below 2^23: %d, Y2 at or above 2^24: %d,"
              " largest error %.4f ulp at mq = 0x%07x"
              % (2 ** 24, outside, saturated, error, mq))
        self.assertEqual(outside, 0)
        self.assertLess(error, 2.0)

        # exact check of the 2-ulp bound at the worst significand
        self.assertLessEqual((y2 - 2) ** 2 * mq, 2 ** 71)
        self.assertLessEqual(2 ** 71, (y2 + 2) ** 2 * mq)

    def test_seed_table(self):
        for i, y0 in RSQRT_ROM.items():
            self.assertEqual(y0, math.floor(2 ** 24 / math.sqrt((i + 0.5) / 32)))

    def test_values(self):
        self.assertEqual(rsqrt(0), 0)
        self.assertEqual(rsqrt(PINF), 0)
        generator = random.Random(6)
        for _ in range(20000):
            v = (generator.randint(1, 254) << 23) | generator.getrandbits(23)
            r = value(rsqrt(v))
            true = 1 / math.sqrt(value(v))
            ulp = 2.0 ** (math.frexp(true)[1] - 24)
            self.assertLessEqual(abs(r - true), 2 * ulp, hex(v))
        self.assertEqual(rsqrt(bits(0.04)), bits(5.0))


class Exponential(unittest.TestCase):

    def test_table(self):
        for i, entry in enumerate(EXP_ROM):
            self.assertEqual(entry, round(2 ** 23 * 2 ** (i / 64)))

    def test_range(self):
        self.assertEqual(fp_exp(QNAN), QNAN)
        self.assertEqual(fp_exp(PINF), PINF)
        self.assertEqual(fp_exp(0xFF800000), 0)
        self.assertEqual(fp_exp(0), 0x3F800000)
        self.assertEqual(fp_exp(0x80000000), 0x3F800000)
        self.assertEqual(fp_exp(bits(88.8)), PINF)
        self.assertEqual(fp_exp(bits(-87.5)), 0)
        self.assertNotEqual(fp_exp(bits(-87.3)), 0)

    def test_accuracy(self):
        # against 2^y with y = fp_mul(x, log2 e); the rounding of y itself adds
        # up to |y| 2^-25 ln 2 of relative error against exp(x)
        generator = random.Random(7)
        worst = 0.0
        for _ in range(100000):
            x = bits(generator.uniform(-87.0, 88.0))
            true = 2.0 ** value(fp_mul(x, LOG2E))
            ulp = 2.0 ** (math.frexp(true)[1] - 24)
            worst = max(worst, abs(value(fp_exp(x)) - true) / ulp)
        print("\nexp: largest error against 2^y: %.2f ulp" % worst)
        self.assertLess(worst, 8.0)

if __name__ == "__main__":
    unittest.main()
