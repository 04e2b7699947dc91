"""Direction numbers, Gray-code points and slice state updates."""

import random
import unittest

from model import sobol
from model.tables import direction_table


def totient(n):
    result = n
    p = 2
    while p * p <= n:
        if n % p == 0:
            while n % p == 0:
                n //= p
            result -= result // p
        p += 1
    if n > 1:
        result -= result // n
    return result


class Polynomials(unittest.TestCase):

    def test_counts_per_degree(self):
        found = sobol.primitive_polynomials(336)
        for degree in range(1, 12):
            count = sum(1 for p in found if p.bit_length() - 1 == degree)
            self.assertEqual(count, totient(2 ** degree - 1) // degree, degree)

    def test_reducible_rejected(self):
        self.assertFalse(sobol.is_primitive(0b101))       # (x + 1)^2
        self.assertFalse(sobol.is_primitive(0b11111))     # x^4 + x^3 + x^2 + x + 1, order 5
        self.assertTrue(sobol.is_primitive(0b10011))      # x^4 + x + 1


class DirectionNumbers(unittest.TestCase):

    def setUp(self):
        self.table = direction_table()

    def test_shape(self):
        self.assertEqual(len(self.table), 256)
        self.assertEqual(list(self.table[0]), [1 << (31 - j) for j in range(32)])
        for directions in self.table:
            for j, v in enumerate(directions):
                # m_(j+1) odd and below 2^(j+1)
                self.assertEqual(v >> (31 - j) & 1, 1)
                self.assertEqual(v & ((1 << (31 - j)) - 1), 0)

    def test_one_dimensional_nets(self):
        # the first 2^m points of every dimension fill the 2^m intervals once
        for directions in self.table:
            for m in (4, 8, 12):
                tops = {sobol.gray_point(directions, n) >> (32 - m) for n in range(1 << m)}
                self.assertEqual(len(tops), 1 << m)

    def test_two_dimensional_strata(self):
        # consecutive dimensions: 2^10 points put 2^k x 2^(10-k) boxes in balance
        for d in range(0, 40, 2):
            for k in (3, 5, 7):
                boxes = {}
                for n in range(1024):
                    key = (sobol.gray_point(self.table[d], n) >> (32 - k),
                           sobol.gray_point(self.table[d + 1], n) >> (22 + k))
                    boxes[key] = boxes.get(key, 0) + 1
                self.assertLessEqual(max(boxes.values()), 8, (d, k))


class SliceSequence(unittest.TestCase):

    def setUp(self):
        self.table = direction_table()

    def check_blocks(self, num_slices, s, k_start, rounds, dimensions):
        low_bits = sobol.stride_bits(num_slices)
        for d in dimensions:
            v = self.table[d]
            x = sobol.gray_point(v, 4 * (num_slices * k_start + s))
            for k in range(k_start, k_start + rounds):
                first = 4 * (num_slices * k + s)
                self.assertEqual(sobol.block_points(x, v[0], v[1]),
                                 tuple(sobol.gray_point(v, first + r) for r in range(4)))
                low, high = sobol.update_words(k, num_slices)
                self.assertEqual(low, low_bits - 1)
                x ^= v[low] ^ v[high]

    def test_first_rounds(self):
        for s in range(8):
            self.check_blocks(8, s, 0, 70, range(0, 256, 17))
        for s in range(4):
            self.check_blocks(4, s, 0, 40, range(0, 256, 31))

    def test_random_rounds(self):
        generator = random.Random(11)
        for _ in range(300):
            k = generator.randrange(sobol.last_round(8) - 5)
            self.check_blocks(8, generator.randrange(8), k, 4, [generator.randrange(256)])

    def test_last_rounds(self):
        self.assertEqual(sobol.last_round(8), 2 ** 27 - 1)
        self.assertEqual(sobol.last_round(4), 2 ** 28 - 1)
        self.check_blocks(8, 5, 2 ** 27 - 4, 4, range(0, 256, 9))
        self.assertEqual(sobol.update_words(2 ** 27 - 1, 8), (4, 0))
        self.assertEqual(sobol.update_words(2 ** 28 - 1, 4), (3, 0))


if __name__ == "__main__":
    unittest.main()
