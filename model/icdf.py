"""Inverse normal of a Sobol point: evaluation and the host's coefficient fit."""

from math import cos, pi
from statistics import NormalDist

from .fp32 import from_fixed

C0_BITS, C1_BITS, C2_BITS = 24, 22, 18
TRUTH = NormalDist().inv_cdf

# The fitted table stays within 9.84e-6 (10.3 units of 2^-20) of the true
# inverse normal at every point, checked at both ends of every t of every
# segment. The worst point is near u = 0.2577, in one of the widest segments.
ERROR_BOUND = 1.0e-5


def _signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unpack(word):
    return (_signed(word >> 40, C0_BITS),
            _signed(word >> 18, C1_BITS),
            _signed(word, C2_BITS))


def pack(c0, c1, c2):
    for coefficient, width in ((c0, C0_BITS), (c1, C1_BITS), (c2, C2_BITS)):
        if not -(1 << (width - 1)) <= coefficient < 1 << (width - 1):
            raise ValueError("coefficient out of range")
    return (((c0 & 0xFFFFFF) << 40)
            | ((c1 & 0x3FFFFF) << 18)
            | (c2 & 0x3FFFF))


def segment_of(q):
    """Segment s and local coordinate t of a lower-half point q < 2^31."""
    lead = 31 - q.bit_length()
    m = (q << lead) & 0x7FFFFFFF
    return 8 * lead + ((m >> 27) & 7), (m >> 11) & 0xFFFF


def evaluate_fixed(x, rows):
    """z in units of 2^-20 for the 32-bit point x; rows[s] is a 64-bit word."""
    upper = x >> 31
    q = (~x if upper else x) & 0x7FFFFFFF
    segment, t = segment_of(q)
    c0, c1, c2 = unpack(rows[segment])
    y = c1 + ((c2 * t) >> 16)
    z = _signed(c0 + ((y * t) >> 17), 24)
    return (-z if upper else z), segment


def evaluate(x, rows):
    return from_fixed(evaluate_fixed(x, rows)[0], 20)


def truth(q):
    """True inverse normal of the lower-half point q."""
    return TRUTH((q + 0.5) / 4294967296.0)


# segment geometry

def segment_points(segment):
    """q of t = 0, q count of the segment and the shift between q and t."""
    lead, sub = divmod(segment, 8)
    if lead > 27:
        raise ValueError("single-point segment")
    return (8 + sub) << (27 - lead), 1 << (27 - lead), lead - 11


def segment_samples(segment, count):
    """About count (q, t) pairs of the segment, both ends of every t bin."""
    base, size, shift = segment_points(segment)
    if shift >= 0:
        offsets = sorted({(size - 1) * k // count for k in range(count + 1)})
        return [(base + i, i << shift) for i in offsets]
    bins = sorted({0xFFFF * k // count for k in range(count + 1)})
    width = 1 << -shift
    return [(base + (t << -shift) + end, t) for t in bins for end in (0, width - 1)]


def _single_points():
    points = {}
    for q in range(16):
        segment, t = segment_of(q)
        if segment >= 8 * 28:
            points.setdefault(segment, []).append((q, t))
    return points


def _fixed_poly(c0, c1, c2, t):
    return c0 + (((c1 + ((c2 * t) >> 16)) * t) >> 17)


def fit_segment(segment):
    base, size, shift = segment_points(segment)
    if shift >= 0:
        t_last = (size - 1) << shift
        centre = 0.0
    else:
        t_last = 0xFFFF
        centre = ((1 << -shift) - 1) / 2.0

    def target(tau):
        return truth(base + tau * 65536.0 / (1 << shift) + centre
                     if shift >= 0 else
                     base + tau * 65536.0 * (1 << -shift) + centre)

    if t_last == 0:
        return round(target(0.0) * 1048576.0), 0, 0

    # interpolate at Chebyshev nodes of [0, t_last / 2^16]
    span = t_last / 65536.0
    nodes = [span * (1 - cos((2 * k + 1) * pi / 6)) / 2 for k in range(3)]
    n0, n1, n2 = nodes
    f0, f1, f2 = (target(tau) for tau in nodes)
    d01 = (f1 - f0) / (n1 - n0)
    d12 = (f2 - f1) / (n2 - n1)
    a2 = (d12 - d01) / (n2 - n0)
    a1 = d01 - a2 * (n0 + n1)
    a0 = f0 - a1 * n0 - a2 * n0 * n0

    # quantize, then centre the error of the integer evaluation
    c2 = round(a2 * (1 << 21))
    c1 = round(a1 * (1 << 21))
    c0 = round(a0 * (1 << 20))
    errors = [_fixed_poly(c0, c1, c2, t) - truth(q) * 1048576.0
              for q, t in segment_samples(segment, 256)]
    c0 -= round((min(errors) + max(errors)) / 2)
    return c0, c1, c2


def fit_table():
    """256 coefficient words of the inverse-normal table."""
    rows = [0] * 256
    for segment in range(8 * 28):
        rows[segment] = pack(*fit_segment(segment))
    for segment, points in _single_points().items():
        q, _ = points[0]
        rows[segment] = pack(round(truth(q) * 1048576.0), 0, 0)
    return rows


def table_error(rows, samples_per_segment=1024):
    """Largest |z - inverse normal| and its q over a dense sample of the lower half."""
    worst = (0.0, 0)
    points = [q for q in range(16)]
    for segment in range(8 * 28):
        points.extend(q for q, _ in segment_samples(segment, samples_per_segment))
    for q in points:
        error = abs(evaluate_fixed(q, rows)[0] / 1048576.0 - truth(q))
        if error > worst[0]:
            worst = (error, q)
    return worst
