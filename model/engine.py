"""Engine seen from its ports: APB table loads, descriptors in, results out."""

from collections import namedtuple
from math import log, sqrt

from . import bridge, icdf, sobol
from .fp32 import bits, fp_sub
from .payoff import MASK64, PathPayoff
from .stepper import Params, start, step

STATE, COEF, WEIGHT, DIRECTION = 0, 1, 2, 3
TABLE_WORDS = {STATE: 256, COEF: 512, WEIGHT: 256, DIRECTION: 1024}
REG_ID, REG_STATUS, REG_ROUND, REG_LATARM = 0x00000, 0x00004, 0x00008, 0x0000C
ID_VALUE = 0x4D434501

COMPLETED, REFUSED_ZERO, REFUSED_NOT_LOADED, REFUSED_LAST_ROUND = 0, 1, 2, 3
MASK32 = (1 << 32) - 1
SUM_FIELDS = ("euro", "asian", "barrier", "delta", "vega", "valid", "invalid")

Job = namedtuple("Job", "job_id rounds params")


def direction_bank(field, num_slices):
    """Crossbar bank of a slice field in the direction table's addresses.

    Field f selects slice f mod N and, with four slices, for f >= 4 its second
    bank; slice s holds banks (8 / N) * s onward. A broadcast reaches every
    slice's first bank, the fields 0 to N - 1.
    """
    per_slice = 8 // num_slices
    return per_slice * (field % num_slices) + field // num_slices


def direction_field(bank, num_slices):
    """Slice field that addresses a crossbar bank in the direction table."""
    per_slice = 8 // num_slices
    return (bank % per_slice) * num_slices + bank // per_slice


class UnwrittenRead(Exception):
    """A block read a table word that no APB write has set."""


class Result:
    """Job result, summed over slices, with the per-slice posts kept."""

    def __init__(self, job_id, status, first_round, num_slices):
        self.job_id = job_id
        self.status = status
        self.first_round = first_round
        self.slices = [[0] * 7 for _ in range(num_slices)]

    def field(self, name):
        index = SUM_FIELDS.index(name)
        mask = MASK64 if index < 5 else MASK32
        return sum(posts[index] for posts in self.slices) & mask

    def beats(self):
        """Four (first, data) result beats."""
        f = self.field
        beat0 = ((self.first_round << 96) | (f("invalid") << 64) | (f("valid") << 32)
                 | (self.status << 16) | self.job_id)
        return [(1, beat0),
                (0, (f("asian") << 64) | f("euro")),
                (0, (f("delta") << 64) | f("barrier")),
                (0, f("vega"))]


def job_params(s0=100.0, strike=100.0, barrier=130.0, v0=0.04, kappa=1.5, theta=0.04,
               xi=0.5, rho=-0.7, rate=0.02, maturity=1.0, steps=bridge.STEPS):
    """Descriptor parameters, computed in double precision and rounded to FP32."""
    dt = maturity / steps
    return Params(v0=bits(v0), x0=bits(log(s0) if s0 > 0 else float("-inf")),
                  kdt=bits(kappa * dt), theta=bits(theta), xi=bits(xi), rdt=bits(rate * dt),
                  hdt=bits(dt / 2), rho=bits(rho), rhoc=bits(sqrt(1 - rho * rho)),
                  K=bits(strike), B=bits(barrier))


def descriptor_beats(job_id, rounds, params):
    """Four (first, data) descriptor beats; params holds FP32 patterns."""
    p = params
    return [(1, ((job_id & 0xFFFF) << 32) | (rounds & MASK32)),
            (0, (p.theta << 96) | (p.kdt << 64) | (p.x0 << 32) | p.v0),
            (0, (p.rho << 96) | (p.hdt << 64) | (p.rdt << 32) | p.xi),
            (0, (p.B << 64) | (p.K << 32) | p.rhoc)]


def parse_descriptor(beats):
    words = [[(data >> (32 * i)) & MASK32 for i in range(4)] for _, data in beats]
    params = Params(v0=words[1][0], x0=words[1][1], kdt=words[1][2], theta=words[1][3],
                    xi=words[2][0], rdt=words[2][1], hdt=words[2][2], rho=words[2][3],
                    rhoc=words[3][0], K=words[3][1], B=words[3][2])
    return Job(words[0][1] & 0xFFFF, words[0][0], params)


class Engine:

    def __init__(self, num_slices=8):
        self.num_slices = num_slices
        self.memory = {}
        for s in range(num_slices):
            for table in (STATE, COEF, WEIGHT):
                self.memory[(table, s)] = [None] * TABLE_WORDS[table]
        for bank in range(8):
            self.memory[(DIRECTION, bank)] = [None] * TABLE_WORDS[DIRECTION]
        self.round = 0
        self.loaded = False
        self.watch = None
        self.record = None

    def core_reset(self):
        self.round = 0
        self.loaded = False

    # APB

    def _table_target(self, address):
        """(table, [memory keys], word) of a table address, or None."""
        broadcast = address >> 16 == 1
        if not broadcast and address >> 17 != 1:
            return None
        table = (address >> 12) & 3
        word = (address >> 2) & 0x3FF
        if word >= TABLE_WORDS[table] or address & 3:
            return None
        if table == DIRECTION:
            if broadcast:
                banks = [direction_bank(s, self.num_slices) for s in range(self.num_slices)]
            else:
                banks = [direction_bank((address >> 14) & 7, self.num_slices)]
            return table, [(table, b) for b in banks], word
        if broadcast:
            return table, [(table, s) for s in range(self.num_slices)], word
        field = (address >> 14) & 7
        if field >= self.num_slices:
            return None
        return table, [(table, field)], word

    def apb_write(self, address, data):
        """Returns False where the access would end with pslverr."""
        if address == REG_ROUND:
            self.round = data & MASK32
            self.loaded = True
            return True
        if address == REG_LATARM:
            return True
        target = self._table_target(address)
        if target is None:
            return False
        _, keys, word = target
        for key in keys:
            self.memory[key][word] = data & MASK32
        return True

    def apb_read(self, address):
        """(data, ok) of a register or table read."""
        if address == REG_ID:
            return ID_VALUE, True
        if address == REG_STATUS:
            return (self.num_slices << 4) | (int(self.loaded) << 1), True
        if address == REG_ROUND:
            return self.round, True
        target = self._table_target(address)
        if target is None or address >> 16 == 1:
            return 0, False
        _, keys, word = target
        value = self.memory[keys[0]][word]
        return (0 if value is None else value), True

    # table reads of a block

    def _read(self, key, word):
        value = self.memory[key][word]
        if value is None:
            raise UnwrittenRead("table %d, unit %d, word %d" % (key[0], key[1], word))
        return value

    def _direction(self, dimension, j):
        row = (dimension % 32) * 8 + j // 4
        return self._read((DIRECTION, dimension // 32), 4 * row + j % 4)

    def _row64(self, table, slice_index, row):
        key = (table, slice_index)
        return self._read(key, 2 * row) | (self._read(key, 2 * row + 1) << 32)

    # block

    def run_block(self, slice_index, round_index, params, record=False):
        """Seven posts (sums and counts) of one block; updates the Sobol state."""
        state_key = (STATE, slice_index)
        low_word, high_word = sobol.update_words(round_index, self.num_slices)

        # Sobol points and state update
        points = []
        for d in range(sobol.DIMENSIONS):
            x = self._read(state_key, d)
            v0 = self._direction(d, 0)
            v1 = self._direction(d, 1)
            points.append(sobol.block_points(x, v0, v1))
            update = self._direction(d, low_word) ^ self._direction(d, high_word)
            self.memory[state_key][d] = x ^ update

        # inverse normal
        rows = {}
        normals = []
        for dimension_points in points:
            normal = []
            for x in dimension_points:
                upper = x >> 31
                segment = icdf.segment_of((~x if upper else x) & 0x7FFFFFFF)[0]
                if segment not in rows:
                    rows[segment] = self._row64(COEF, slice_index, segment)
                normal.append(icdf.evaluate(x, rows))
            normals.append(normal)

        # bridge
        weight_rows = []
        for j in range(bridge.STEPS):
            word = self._row64(WEIGHT, slice_index, j)
            weight_rows.append((word & MASK32, word >> 32))
        motions = bridge.build(normals, weight_rows)

        # stepper and payoff, path by path
        posts = [0] * 7
        paths = []
        for p in range(4):
            wv = motions[0][p]
            wp = motions[1][p]
            state = start(params)
            payoff = PathPayoff(params)
            steps = []
            price = 0
            for i in range(1, bridge.STEPS + 1):
                dwv = fp_sub(wv[i], wv[i - 1])
                dwp = fp_sub(wp[i], wp[i - 1])
                if record:
                    state, detail = step(state, dwv, dwp, params, detail=True)
                else:
                    state = step(state, dwv, dwp, params)
                price = payoff.add_step(state.x)
                if record:
                    steps.append((state, detail, price, payoff.total,
                                  payoff.knocked, payoff.invalid))
            result = payoff.finish(price, state.tx, state.invalid)
            if result.valid:
                for index, amount in enumerate(result[1:]):
                    posts[index] = (posts[index] + amount) & MASK64
                posts[5] += 1
            else:
                posts[6] += 1
            paths.append((steps, result))

        if record:
            self.record = {"slice": slice_index, "round": round_index, "params": params,
                           "points": points, "normals": normals, "motions": motions,
                           "paths": paths, "posts": posts, "update_words": (low_word, high_word)}
        return posts

    # dispatcher

    def refusal(self, rounds):
        if rounds == 0:
            return REFUSED_ZERO
        if not self.loaded:
            return REFUSED_NOT_LOADED
        if self.round + rounds - 1 > sobol.last_round(self.num_slices):
            return REFUSED_LAST_ROUND
        return COMPLETED

    def run_job(self, job, job_index=None):
        status = self.refusal(job.rounds)
        result = Result(job.job_id, status, self.round, self.num_slices)
        if status != COMPLETED:
            return result
        for block in range(job.rounds):
            for s in range(self.num_slices):
                record = self.watch == (job_index, s, block)
                posts = self.run_block(s, self.round, job.params, record)
                total = result.slices[s]
                for index in range(7):
                    mask = MASK64 if index < 5 else MASK32
                    total[index] = (total[index] + posts[index]) & mask
            self.round = (self.round + 1) & MASK32
        return result
