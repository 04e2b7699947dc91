"""Inverse-normal table of the reference model and its error bound."""

import random
import unittest

from model import icdf
from model.fp32 import value
from model.icdf import ERROR_BOUND
from model.tables import coefficient_rows


def segment_by_steps(q):
    """Segment and t from the bit strings, as the steps are written."""
    text = format(q, "031b")
    lead = len(text) - len(text.lstrip("0")) if q else 31
    m = (text[lead:] + "0" * lead)[-31:]
    return 8 * lead + int(m[1:4], 2), int(m[4:20], 2)


class Table(unittest.TestCase):

    def setUp(self):
        self.rows = coefficient_rows()

    def test_error_bound(self):
        error, q = icdf.table_error(self.rows)
        print("\ninverse normal: largest error %.3e (%.2f units of 2^-20) at u = %.9g"
              % (error, error * 2 ** 20, (q + 0.5) / 2 ** 32))
        self.assertLess(error, ERROR_BOUND)

    def test_random_points(self):
        generator = random.Random(8)
        for _ in range(50000):
            x = generator.getrandbits(32)
            u = (x + 0.5) / 2 ** 32
            z = value(icdf.evaluate(x, self.rows))
            self.assertLess(abs(z - icdf.TRUTH(u)), ERROR_BOUND, hex(x))

    def test_mirror(self):
        generator = random.Random(9)
        for _ in range(20000):
            x = generator.getrandbits(32)
            low, _ = icdf.evaluate_fixed(x, self.rows)
            high, _ = icdf.evaluate_fixed(x ^ 0xFFFFFFFF, self.rows)
            self.assertEqual(low, -high)

    def test_ends(self):
        self.assertAlmostEqual(value(icdf.evaluate(0, self.rows)), icdf.TRUTH(0.5 / 2 ** 32), 5)
        self.assertAlmostEqual(value(icdf.evaluate(0xFFFFFFFF, self.rows)),
                               -icdf.TRUTH(0.5 / 2 ** 32), 5)
        self.assertLess(abs(value(icdf.evaluate(0x7FFFFFFF, self.rows))), ERROR_BOUND)

    def test_packing(self):
        for word in self.rows:
            self.assertEqual(icdf.pack(*icdf.unpack(word)), word)
        self.assertEqual(icdf.unpack(icdf.pack(-1, -2, -3)), (-1, -2, -3))
        self.assertEqual(icdf.pack(-(1 << 23), (1 << 21) - 1, -(1 << 17)),
                         (0x800000 << 40) | (0x1FFFFF << 18) | 0x20000)
        with self.assertRaises(ValueError):
            icdf.pack(1 << 23, 0, 0)
        with self.assertRaises(ValueError):
            icdf.pack(0, 0, 1 << 17)

    def test_segments(self):
        generator = random.Random(10)
        points = [0, 1, 2, 3, 0x7FFFFFFF, 0x40000000, 0x3FFFFFFF]
        points += [generator.getrandbits(generator.randint(1, 31)) for _ in range(20000)]
        for q in points:
            self.assertEqual(icdf.segment_of(q), segment_by_steps(q), hex(q))


class CheckFailsOnBadTable(unittest.TestCase):

    def test_detects_wrong_coefficient(self):
        rows = list(coefficient_rows())
        c0, c1, c2 = icdf.unpack(rows[3])
        rows[3] = icdf.pack(c0 + 12, c1, c2)
        error, _ = icdf.table_error(rows, samples_per_segment=64)
        self.assertGreater(error, ERROR_BOUND)


if __name__ == "__main__":
    unittest.main()
