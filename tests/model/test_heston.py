"""Prices of the bit-accurate model against the semi-closed-form Heston price."""

import math
import multiprocessing
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import heston  # noqa: E402
from model import tables  # noqa: E402
from model.engine import Engine, Job, job_params  # noqa: E402

MODEL = dict(s0=100.0, strike=100.0, v0=0.04, kappa=1.5, theta=0.04, xi=0.5, rho=-0.7,
             rate=0.02, maturity=1.0)
ROUNDS = 64


def run_rounds(arguments):
    """Sums of rounds [first, first + count) from a state loaded for round first."""
    first, count = arguments
    engine = Engine()
    for address, data in tables.table_load(first, words=32):
        engine.apb_write(address, data)
    result = engine.run_job(Job(1, count, job_params(barrier=130.0, **MODEL)))
    return {name: result.field(name) for name in
            ("euro", "asian", "barrier", "delta", "vega", "valid", "invalid")}


def signed(value):
    return value - (1 << 64) if value >> 63 else value


class HestonPrice(unittest.TestCase):

    def test_european_call(self):
        with multiprocessing.Pool(2) as pool:
            parts = pool.map(run_rounds, [(0, ROUNDS // 2), (ROUNDS // 2, ROUNDS // 2)])
        valid = sum(part["valid"] for part in parts)
        invalid = sum(part["invalid"] for part in parts)
        discount = math.exp(-MODEL["rate"] * MODEL["maturity"])

        def mean(name):
            return discount * sum(signed(part[name]) for part in parts) / 2.0 ** 24 / valid

        arguments = dict(s0=100.0, strike=100.0, v0=0.04, kappa=1.5, theta=0.04, xi=0.5,
                         rho=-0.7, r=0.02, maturity=1.0)
        price = heston.call_price(**arguments)
        bump = dict(arguments, s0=100.1)
        dip = dict(arguments, s0=99.9)
        delta = (heston.call_price(**bump) - heston.call_price(**dip)) / 0.2
        bump = dict(arguments, v0=0.0401)
        dip = dict(arguments, v0=0.0399)
        vega = (heston.call_price(**bump) - heston.call_price(**dip)) / 0.0002

        print("\nHeston, %d paths (%d invalid): call %.4f (closed form %.4f), delta %.4f (%.4f),"
              " vega %.2f (%.2f), Asian %.4f, barrier %.4f"
              % (valid + invalid, invalid, mean("euro"), price, mean("delta") / 100.0, delta,
                 mean("vega"), vega, mean("asian"), mean("barrier")))
        self.assertEqual(valid + invalid, 32 * ROUNDS)
        self.assertLess(invalid, 4)
        self.assertLess(abs(mean("euro") - price), 0.25)
        self.assertLess(abs(mean("delta") / 100.0 - delta), 0.02)
        self.assertLess(abs(mean("vega") / vega - 1), 0.3)
        self.assertLess(mean("barrier"), mean("euro"))
        self.assertLess(mean("asian"), mean("euro"))


if __name__ == "__main__":
    unittest.main()
