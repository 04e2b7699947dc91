"""Dispatcher, result format, table loads and special jobs of the engine model."""

import unittest

from model import tables
from model.engine import (COMPLETED, REFUSED_LAST_ROUND, REFUSED_NOT_LOADED, REFUSED_ZERO,
                          REG_ROUND, Engine, Job, UnwrittenRead, descriptor_beats,
                          job_params, parse_descriptor)
from model.fp32 import LT, PINF, QNAN, bits, fp_cmp

LOAD = tables.table_load()


def loaded_engine(load=LOAD):
    engine = Engine()
    for address, data in load:
        assert engine.apb_write(address, data)
    return engine


class TableLoad(unittest.TestCase):

    def test_common_load(self):
        self.assertEqual(LOAD[-1], (REG_ROUND, 0))
        self.assertEqual(len(LOAD), 512 + 256 + 256 * 9 + 8 * 256 + 1)
        addresses = [address for address, _ in LOAD]
        self.assertEqual(len(set(addresses)), len(addresses))
        self.assertTrue(all(address >> 16 == 1 for address in addresses[:768]))

    def test_unmapped_writes(self):
        engine = Engine()
        self.assertFalse(engine.apb_write(0x20000 | (0 << 12) | (256 << 2), 1))
        self.assertFalse(engine.apb_write(0x00010, 1))
        self.assertTrue(engine.apb_write(0x20000 | (7 << 14) | (3 << 12) | (1023 << 2), 1))
        self.assertEqual(engine.apb_read(0x00004), (0x80, True))

    def test_four_slice_banks(self):
        # Interface, "APB registers": with four slices field f of table 3 is
        # crossbar bank 2(f mod 4) + f / 4, and a broadcast reaches banks 0, 2, 4, 6.
        engine = Engine(4)
        for field in range(8):
            self.assertTrue(engine.apb_write(0x20000 | (field << 14) | (3 << 12) | (5 << 2), 0x100 + field))
        self.assertEqual([engine.memory[(3, bank)][5] for bank in range(8)],
                         [0x100, 0x104, 0x101, 0x105, 0x102, 0x106, 0x103, 0x107])
        self.assertTrue(engine.apb_write(0x10000 | (3 << 12) | (6 << 2), 7))
        self.assertEqual([engine.memory[(3, bank)][6] for bank in range(8)], [7, None] * 4)
        self.assertFalse(engine.apb_write(0x20000 | (4 << 14) | (0 << 12), 1))
        load = tables.table_load(num_slices=4)
        engine = Engine(4)
        for address, data in load:
            self.assertTrue(engine.apb_write(address, data))
        self.assertEqual(engine.run_job(Job(1, 1, job_params())).status, COMPLETED)

    def test_unwritten_direction_word(self):
        # eight words per dimension do not reach round 7, whose update reads v8
        engine = loaded_engine(tables.table_load(words=8))
        engine.run_job(Job(1, 7, job_params()))
        with self.assertRaises(UnwrittenRead):
            engine.run_job(Job(2, 1, job_params()))


class Dispatcher(unittest.TestCase):

    def test_descriptor_round_trip(self):
        params = job_params(strike=95.0)
        beats = descriptor_beats(0x1234, 7, params)
        self.assertEqual([first for first, _ in beats], [1, 0, 0, 0])
        self.assertEqual(beats[0][1], (0x1234 << 32) | 7)
        self.assertEqual(parse_descriptor(beats), Job(0x1234, 7, params))
        self.assertEqual(beats[3][1] >> 96, 0)
        self.assertEqual((beats[3][1] >> 32) & 0xFFFFFFFF, bits(95.0))

    def test_refusals(self):
        engine = Engine()
        result = engine.run_job(Job(5, 1, job_params()))
        self.assertEqual(result.status, REFUSED_NOT_LOADED)
        engine = loaded_engine()
        self.assertEqual(engine.run_job(Job(6, 0, job_params())).status, REFUSED_ZERO)
        engine.core_reset()
        self.assertEqual(engine.run_job(Job(7, 0, job_params())).status, REFUSED_ZERO)
        self.assertEqual(engine.run_job(Job(8, 1, job_params())).status, REFUSED_NOT_LOADED)

    def test_last_round(self):
        start = 2 ** 27 - 3
        engine = loaded_engine(tables.table_load(start))
        refused = engine.run_job(Job(0x40, 4, job_params()))
        self.assertEqual(refused.status, REFUSED_LAST_ROUND)
        self.assertEqual(refused.beats(), [(1, (start << 96) | (3 << 16) | 0x40),
                                           (0, 0), (0, 0), (0, 0)])
        self.assertEqual(engine.run_job(Job(0x41, 3, job_params())).status, COMPLETED)
        self.assertEqual(engine.round, 2 ** 27)
        late = engine.run_job(Job(0x42, 1, job_params()))
        self.assertEqual(late.status, REFUSED_LAST_ROUND)
        self.assertEqual(late.first_round, 2 ** 27)
        self.assertEqual(engine.run_job(Job(0x43, 0xFFFFFFFF, job_params())).status,
                         REFUSED_LAST_ROUND)

    def test_result_beats(self):
        engine = loaded_engine()
        result = engine.run_job(Job(0x77, 1, job_params()))
        beats = result.beats()
        self.assertEqual([first for first, _ in beats], [1, 0, 0, 0])
        beat0 = beats[0][1]
        self.assertEqual(beat0 & 0xFFFF, 0x77)
        self.assertEqual((beat0 >> 16) & 0xFFFF, 0)
        self.assertEqual((beat0 >> 32) & 0xFFFFFFFF, 32)
        self.assertEqual((beat0 >> 64) & 0xFFFFFFFF, 0)
        self.assertEqual(beat0 >> 96, 0)
        self.assertEqual(beats[1][1], (result.field("asian") << 64) | result.field("euro"))
        self.assertEqual(beats[2][1], (result.field("delta") << 64) | result.field("barrier"))
        self.assertEqual(beats[3][1], result.field("vega"))

    def test_sequence_continues(self):
        # two one-round jobs give the same sums as one two-round job
        single = loaded_engine()
        first = single.run_job(Job(1, 1, job_params()))
        second = single.run_job(Job(2, 1, job_params()))
        self.assertEqual(second.first_round, 1)
        double = loaded_engine().run_job(Job(3, 2, job_params()))
        for name in ("euro", "asian", "barrier", "delta", "vega", "valid"):
            self.assertEqual(double.field(name),
                             (first.field(name) + second.field(name)) % 2 ** 64, name)
        self.assertNotEqual(first.field("euro"), second.field("euro"))

    def test_start_state(self):
        # the state left after round 2 is the loaded state of round 3
        engine = loaded_engine()
        engine.run_job(Job(1, 3, job_params()))
        fresh = loaded_engine(tables.table_load(3))
        self.assertEqual(engine.memory, fresh.memory)
        self.assertEqual(engine.run_job(Job(2, 1, job_params())).beats(),
                         fresh.run_job(Job(2, 1, job_params())).beats())


class SpecialJobs(unittest.TestCase):

    def run_one(self, params):
        return loaded_engine().run_job(Job(1, 1, params))

    def test_all_invalid(self):
        base = job_params()
        for params in (base._replace(v0=QNAN), base._replace(v0=PINF),
                       base._replace(x0=PINF), base._replace(K=QNAN),
                       base._replace(B=QNAN), base._replace(K=PINF)):
            result = self.run_one(params)
            self.assertEqual((result.field("valid"), result.field("invalid")), (0, 32), params)
            self.assertEqual(result.field("euro"), 0)

    def test_zero_and_negative_variance(self):
        # a tangent can blow up near v = 0 and put vega out of the fix() range
        for v0 in (0.0, -0.04):
            result = self.run_one(job_params(v0=v0))
            self.assertEqual(result.field("valid") + result.field("invalid"), 32)
            self.assertGreaterEqual(result.field("valid"), 28)

    def test_variance_goes_negative(self):
        engine = loaded_engine()
        engine.watch = (0, 0, 0)
        engine.run_job(Job(1, 1, job_params(theta=0.001, xi=2.0)), 0)
        crossings = 0
        for steps, result in engine.record["paths"]:
            self.assertTrue(result.valid)
            negative = [fp_cmp(state.v, 0) == LT for state, *_ in steps]
            crossings += any(negative[:100]) and not negative[0]
        self.assertGreater(crossings, 0)


if __name__ == "__main__":
    unittest.main()
