"""Payoffs and pathwise Greeks of one path, in 64-bit fixed point."""

from collections import namedtuple

from .fp32 import EQ, GT, UN, fix, fp_cmp, fp_mul, fp_sub
from .functions import fp_exp

MASK64 = (1 << 64) - 1

PathResult = namedtuple("PathResult", "valid euro asian barrier delta vega")


def to_signed64(value):
    value &= MASK64
    return value - (1 << 64) if value >> 63 else value


class PathPayoff:
    """Follows one path step by step, as the payoff unit does."""

    def __init__(self, params):
        self.params = params
        self.total = 0
        self.knocked = False
        self.invalid = False

    def add_step(self, x):
        """Takes x(i); returns S(i)."""
        price = fp_exp(x)
        order = fp_cmp(price, self.params.B)
        if order == UN:
            self.invalid = True
        elif order in (GT, EQ):
            self.knocked = True
        value, bad = fix(price)
        if bad:
            self.invalid = True
        self.total = (self.total + value) & MASK64
        return price

    def finish(self, last_price, tx, stepper_invalid):
        params = self.params
        invalid = self.invalid or stepper_invalid

        # European, delta and vega
        order = fp_cmp(last_price, params.K)
        euro = delta = vega = 0
        if order == UN:
            invalid = True
        elif order == GT:
            euro, bad_euro = fix(fp_sub(last_price, params.K))
            delta, bad_delta = fix(last_price)
            vega, bad_vega = fix(fp_mul(last_price, tx))
            invalid = invalid or bad_euro or bad_delta or bad_vega
        barrier = 0 if self.knocked else euro

        # Asian
        average = to_signed64(self.total) >> 7
        strike, bad_strike = fix(params.K)
        invalid = invalid or bad_strike
        asian = average - strike if average > strike else 0

        return PathResult(not invalid, euro, asian, barrier, delta, vega)
