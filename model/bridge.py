"""Brownian bridge in bisection order over 128 steps."""

from math import sqrt

from .fp32 import ONE, bits, fp_add, fp_mul, fp_sub

STEPS = 128


def bisection_order(steps=STEPS):
    """(m, l, r) of points 0 to steps - 1."""
    order = [(steps, 0, 0)]
    level = 1
    while (1 << level) <= steps:
        h = steps >> level
        for i in range(1 << (level - 1)):
            m = (2 * i + 1) * h
            order.append((m, m - h, m + h))
        level += 1
    return order


def weights(maturity=1.0, steps=STEPS):
    """(a, sigma) FP32 patterns of every point for dt = maturity/steps."""
    dt = maturity / steps
    rows = []
    for j, (m, l, r) in enumerate(bisection_order(steps)):
        if j == 0:
            rows.append((0, bits(sqrt(maturity))))
        else:
            rows.append((bits((r - m) / (r - l)),
                         bits(sqrt((m - l) * (r - m) / (r - l) * dt))))
    return rows


def build(normals, weight_rows, steps=STEPS):
    """W(0..steps) of both motions for four paths.

    normals[d][p] is the FP32 normal of dimension d, path p. The result is
    paths[n][p][m] with W(0) = +0.
    """
    order = bisection_order(steps)
    paths = [[[0] * (steps + 1) for _ in range(4)] for _ in range(2)]
    for j, (m, l, r) in enumerate(order):
        a, sigma = weight_rows[j]
        c = fp_sub(ONE, a)
        for n in range(2):
            z = normals[2 * j + n]
            for p in range(4):
                w = paths[n][p]
                w[m] = fp_add(fp_add(fp_mul(a, w[l]), fp_mul(c, w[r])),
                              fp_mul(sigma, z[p]))
    return paths


def buffer_accesses(steps=STEPS):
    """Reads and writes of one motion's points in a filling path buffer, in order."""
    accesses = []
    for j, (m, l, r) in enumerate(bisection_order(steps)):
        for end in (l, r):
            if end != 0:
                accesses.append((j, "read", end))
        accesses.append((j, "write", m))
    return accesses
