"""Sobol direction numbers, Gray-code points and the per-slice state updates."""

DIMENSIONS = 256
BITS = 32
SEED = 0x4D434501


def _polynomial_mod(value, modulus, degree):
    # value is at most one bit wider than the modulus
    if value >> degree & 1:
        value ^= modulus
    return value


def _power_of_x(exponent, modulus, degree):
    result = 1
    base = 2 if degree > 1 else _polynomial_mod(2, modulus, degree)
    while exponent:
        if exponent & 1:
            result = _multiply_mod(result, base, modulus, degree)
        base = _multiply_mod(base, base, modulus, degree)
        exponent >>= 1
    return result


def _multiply_mod(a, b, modulus, degree):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a = _polynomial_mod(a << 1, modulus, degree)
    return product


def _prime_factors(n):
    factors = []
    p = 2
    while p * p <= n:
        if n % p == 0:
            factors.append(p)
            while n % p == 0:
                n //= p
        p += 1
    if n > 1:
        factors.append(n)
    return factors


def is_primitive(polynomial):
    """True when the GF(2) polynomial (bit i = coefficient of x^i) is primitive."""
    degree = polynomial.bit_length() - 1
    if degree < 1 or not polynomial & 1:
        return False
    order = (1 << degree) - 1
    if _power_of_x(order, polynomial, degree) != 1:
        return False
    return all(_power_of_x(order // p, polynomial, degree) != 1
               for p in _prime_factors(order))


def primitive_polynomials(count):
    """The first count primitive polynomials by degree, then by value."""
    found = []
    degree = 1
    while len(found) < count:
        for polynomial in range(1 << degree, 1 << (degree + 1)):
            if is_primitive(polynomial):
                found.append(polynomial)
                if len(found) == count:
                    break
        degree += 1
    return found


class SplitMix64:
    """Fixed-seed generator for the initial direction integers."""

    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFFFFFFFFFF

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF
        return z ^ (z >> 31)


def direction_numbers(dimensions=DIMENSIONS, seed=SEED):
    """v[d][j], 32-bit direction words; dimension 0 is van der Corput."""
    table = [[1 << (BITS - 1 - j) for j in range(BITS)]]
    generator = SplitMix64(seed)
    for polynomial in primitive_polynomials(dimensions - 1):
        degree = polynomial.bit_length() - 1

        # odd initial m_i < 2^i
        m = [0]
        for i in range(1, degree + 1):
            m.append(((generator.next() >> 11) % (1 << (i - 1))) * 2 + 1)

        # m_i = 2 a_1 m_(i-1) ^ 4 a_2 m_(i-2) ^ ... ^ 2^s m_(i-s) ^ m_(i-s)
        for i in range(degree + 1, BITS + 1):
            value = m[i - degree] ^ (m[i - degree] << degree)
            for k in range(1, degree):
                if polynomial >> (degree - k) & 1:
                    value ^= m[i - k] << k
            m.append(value)
        table.append([m[j + 1] << (BITS - 1 - j) for j in range(BITS)])
    return table


def gray_point(directions, index):
    """Point of one dimension at a sequence index, straight from the Gray code."""
    gray = index ^ (index >> 1)
    x = 0
    j = 0
    while gray:
        if gray & 1:
            x ^= directions[j]
        gray >>= 1
        j += 1
    return x


def stride_bits(num_slices):
    return (4 * num_slices).bit_length() - 1


def last_round(num_slices):
    return (1 << (BITS - stride_bits(num_slices))) - 1


def trailing_ones(k):
    count = 0
    while k & 1:
        count += 1
        k >>= 1
    return count


def start_states(table, num_slices, round_index, slice_index):
    """State words x(4(N k + s)) of every dimension."""
    index = 4 * (num_slices * round_index + slice_index)
    return [gray_point(directions, index) for directions in table]


def block_points(x, v0, v1):
    """Points of paths 0 to 3 of one dimension."""
    return (x, x ^ v0, x ^ v0 ^ v1, x ^ v1)


def update_words(round_index, num_slices):
    """Direction word numbers of the state update after a block of round k."""
    a = stride_bits(num_slices)
    return a - 1, (a + trailing_ones(round_index)) % BITS
