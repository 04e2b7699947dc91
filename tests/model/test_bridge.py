"""Bisection order, buffer accesses and weights of the Brownian bridge."""

import math
import random
import unittest

from model import bridge
from model.fp32 import bits, value


class Order(unittest.TestCase):

    def test_points(self):
        order = bridge.bisection_order()
        self.assertEqual(order[0], (128, 0, 0))
        self.assertEqual(order[1], (64, 0, 128))
        self.assertEqual(order[2:4], [(32, 0, 64), (96, 64, 128)])
        self.assertEqual(order[127], (127, 126, 128))
        self.assertEqual(sorted(m for m, _, _ in order), list(range(1, 129)))

    def test_accesses(self):
        accesses = bridge.buffer_accesses()
        reads = {}
        writes = {}
        per_point = {}
        for j, kind, m in accesses:
            if kind == "read":
                self.assertIn(m, writes, "W(%d) read before it is written" % m)
                reads[m] = reads.get(m, 0) + 1
            else:
                self.assertNotIn(m, writes)
                writes[m] = j
            per_point.setdefault(j, []).append(kind)
        print("\nbridge: %d reads and %d writes per motion, W(128) read %d times, "
              "W(64) %d times" % (sum(reads.values()), len(writes), reads[128], reads[64]))
        self.assertEqual(len(writes), 128)
        self.assertEqual(sum(reads.values()), 247)
        self.assertEqual(reads[128], 7)
        self.assertEqual(reads[64], 12)
        self.assertNotIn(0, reads)
        for m in range(1, 128, 2):
            self.assertNotIn(m, reads)
        for kinds in per_point.values():
            self.assertLessEqual(kinds.count("read"), 2)
            self.assertEqual(kinds.count("write"), 1)
        self.assertEqual(per_point[0], ["write"])

    def test_weights(self):
        rows = bridge.weights()
        self.assertEqual(rows[0], (0, bits(1.0)))
        for j, (m, l, r) in enumerate(bridge.bisection_order()[1:], 1):
            a, sigma = rows[j]
            self.assertEqual(a, bits(0.5))
            self.assertAlmostEqual(value(sigma) ** 2, (m - l) / 2 / 128, places=7)

    def test_covariance(self):
        # W in exact arithmetic from unit inputs: Cov(W(i), W(j)) = min(i, j) dt
        rows = [(value(a), value(s)) for a, s in bridge.weights()]
        order = bridge.bisection_order()
        loads = [[0.0] * 128 for _ in range(129)]
        for j, (m, l, r) in enumerate(order):
            a, sigma = rows[j]
            loads[m] = [a * x + (1 - a) * y for x, y in zip(loads[l], loads[r])]
            loads[m][j] += sigma
        generator = random.Random(12)
        for _ in range(300):
            i, k = generator.randint(1, 128), generator.randint(1, 128)
            covariance = sum(x * y for x, y in zip(loads[i], loads[k]))
            self.assertAlmostEqual(covariance, min(i, k) / 128, places=6)
        self.assertTrue(math.isclose(sum(x * x for x in loads[128]), 1.0))

    def test_build_matches_float(self):
        generator = random.Random(13)
        normals = [[bits(generator.gauss(0, 1)) for _ in range(4)] for _ in range(256)]
        motions = bridge.build(normals, bridge.weights())
        rows = [(value(a), value(s)) for a, s in bridge.weights()]
        for n in range(2):
            for p in range(4):
                w = [0.0] * 129
                for j, (m, l, r) in enumerate(bridge.bisection_order()):
                    a, sigma = rows[j]
                    w[m] = a * w[l] + (1 - a) * w[r] + sigma * value(normals[2 * j + n][p])
                for m in range(1, 129):
                    self.assertAlmostEqual(value(motions[n][p][m]), w[m], places=4)


if __name__ == "__main__":
    unittest.main()
