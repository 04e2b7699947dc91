#!/usr/bin/env python3
"""Writes every test case of tests/cases from the reference model."""

import argparse
import multiprocessing
import random
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import hexfile, sobol, tables  # noqa: E402
from model.engine import (SUM_FIELDS, Engine, Job, descriptor_beats,  # noqa: E402
                          job_params)
from model.engine import MASK32  # noqa: E402
from model.fp32 import PINF, QNAN, bits  # noqa: E402

CASES_DIR = Path(__file__).resolve().parent
ROUND_LIMIT_START = sobol.last_round(8) - 2


def special_jobs():
    base = job_params()
    return [
        Job(0x20, 1, base._replace(v0=QNAN)),
        Job(0x21, 1, base._replace(v0=PINF)),
        Job(0x22, 1, base._replace(v0=0)),
        Job(0x23, 1, base._replace(v0=bits(-0.04))),
        Job(0x24, 1, base._replace(x0=PINF)),
        Job(0x25, 1, base._replace(K=QNAN)),
        Job(0x26, 1, base._replace(B=QNAN)),
        Job(0x27, 1, job_params(theta=0.001, xi=2.0)),
        Job(0x28, 1, job_params(kappa=0.0)),
        Job(0x29, 1, job_params(strike=105.0)),
    ]


def small_variance(exponent):
    """Variance held near 2^-exponent, with xi scaled so that the tangents stay near one."""
    return job_params(v0=2.0 ** -exponent, theta=2.0 ** -exponent, xi=0.5 * 2.0 ** (-exponent / 2))


# With xi = 2e-8 many of the stepper's adds align operands whose exponents
# differ by 25 to 28, where only a sticky bit is left, and with kdt =
# 1.5*2^-25 the first T_v - kdt*Tp of every path rounds on that sticky bit.
# In the barrier jobs x0 = -100 flushes every price to +0, so the strike is
# negative to leave a payoff. B = 2^-111 is above +0 and knocks nothing out,
# while a subnormal B reads as zero and knocks out every path.
# The last four jobs reach the ends of the FP32 range. With v0 = 0 the first
# e2 is kdt*theta, whose significands 0xC00004 and 0xAAAAA7 give a product that
# rounds up into the exponent. kdt at the largest finite value makes
# kdt*(theta - v) overflow to +inf, and theta - v0 with both at the largest
# magnitude overflows in the adder to -inf. In the last job kdt = -1, theta = 0
# and xi = 0 double the variance exactly at every step from v0 = 2, so vp is
# +inf at the last step alone. There rsqrt(+inf) = +0 makes s a NaN, and so the
# log-price, and every path ends invalid.
def extreme_jobs():
    base = job_params()
    return [
        Job(0x60, 1, small_variance(20)),
        Job(0x61, 1, small_variance(31)),
        Job(0x62, 1, small_variance(32)),
        Job(0x63, 1, small_variance(33)),
        Job(0x64, 1, job_params(xi=2e-8)),
        Job(0x65, 1, base._replace(kdt=bits(1.5 * 2.0 ** -25))),
        Job(0x66, 1, base._replace(x0=bits(-100.0), K=bits(-1.0), B=bits(2.0 ** -111))),
        Job(0x67, 1, base._replace(x0=bits(-100.0), K=bits(-1.0), B=0x00000001)),
        Job(0x68, 1, base._replace(v0=0, kdt=0x3C400004, theta=0x3D2AAAA7)),
        Job(0x69, 1, base._replace(kdt=0x7F7FFFFF, theta=bits(2.0))),
        Job(0x6A, 1, base._replace(v0=0x7F7FFFFF, theta=0xFF7FFFFF)),
        Job(0x6B, 1, base._replace(v0=bits(2.0), kdt=bits(-1.0), theta=0, xi=0)),
    ]


# Latency monitor at a block start: direction words v0 to v7 of dimensions 0
# to 3 (bank 0, rows 0, 1, 8, 9, 16, 17, 24 and 25) get new random values, so
# that a block that used a word left from an earlier dimension or block gets
# other points. One one-round job for each arm offset that the bench sweeps;
# rounds 0 to 25 update the state with words up to v9, which this load adds.
# Fifteen rounds from round 0 need no more than the common load's v8.
MONITOR_START_JOBS = 26
ROUND_READ_JOBS = 15


def monitor_start_load(num_slices):
    draw = random.Random(0x23)
    changed = {}
    for dimension in range(4):
        for j in range(8):
            changed[tables.direction_address(dimension, j, num_slices)] = draw.getrandbits(32) & MASK32
    load = tables.table_load(num_slices=num_slices, words=10)
    return [(address, changed.get(address, data)) for address, data in load]


def monitor_start_jobs():
    return [Job(0x70 + i, 1, job_params(strike=96.0 + 0.5 * i)) for i in range(MONITOR_START_JOBS)]


def round_read_jobs():
    return [Job(0x90 + i, 1, job_params(strike=99.0 + 0.25 * i)) for i in range(ROUND_READ_JOBS)]


# name: (table load of its own or None, jobs[, slices])
# A table load is a round index (the common load from that round), or a
# function of the slice count that gives the whole load. A case for the
# four-slice build ends in _4 and always has a load of its own.
CASES = {
    "tables": (None, []),
    "workload": (None, [
        Job(1, 2, job_params(strike=95.0)),
        Job(2, 1, job_params(strike=100.0, barrier=125.0)),
        Job(3, 3, job_params(strike=105.0, barrier=135.0)),
        Job(4, 2, job_params(strike=100.0, v0=0.05)),
    ]),
    "special": (None, special_jobs()),
    "extremes": (None, extreme_jobs()),
    "backpressure": (None, [
        Job(0x10 + i, 1, job_params(strike=95.0 + 2.0 * i)) for i in range(6)
    ]),
    "reset_core": (None, [
        Job(0x30, 1, job_params()),
        Job(0x31, 2, job_params(strike=102.0)),
    ]),
    "round_limit": (ROUND_LIMIT_START, [
        Job(0x40, 4, job_params()),
        Job(0x41, 3, job_params()),
        Job(0x42, 1, job_params()),
    ]),
    "refused": (None, [
        Job(0x50, 0, job_params()),
        Job(0x51, 1, job_params(strike=98.0)),
        Job(0x52, 1, job_params(strike=101.0)),
    ]),
    "monitor_start": (monitor_start_load, monitor_start_jobs()),
    "round_read": (None, round_read_jobs()),
    "tables_4": (0, [], 4),
    "monitor_start_4": (monitor_start_load, monitor_start_jobs(), 4),
    "round_read_4": (0, round_read_jobs(), 4),
}


def summary(case, job, result):
    valid = result.field("valid")
    means = ""
    if valid:
        means = "  " + "  ".join("%s %.4f" % (name, _signed(result.field(name)) / 2.0 ** 24 / valid)
                                 for name in SUM_FIELDS[:5])
    return "%-12s id 0x%04x  R %d  k %d  status %d  valid %d  invalid %d%s" % (
        case, job.job_id, job.rounds, result.first_round, result.status, valid,
        result.field("invalid"), means)


def _signed(value):
    return value - (1 << 64) if value >> 63 else value


def build_case(name):
    """Entries of the case's files, by file name, and its summary lines."""
    own_round, jobs = CASES[name][:2]
    num_slices = CASES[name][2] if len(CASES[name]) > 2 else 8
    if own_round is None:
        load = tables.table_load()
    elif callable(own_round):
        load = own_round(num_slices)
    else:
        load = tables.table_load(own_round, num_slices)
    engine = Engine(num_slices)
    for address, data in load:
        if not engine.apb_write(address, data):
            raise RuntimeError("%s: APB write to 0x%05x refused" % (name, address))

    files = {}
    if name == "tables" or own_round is not None:
        files["tables.hex"] = [hexfile.table_entry(a, d) for a, d in load]
    lines = []
    if jobs:
        files["jobs.hex"] = []
        files["results.hex"] = []
    for job in jobs:
        for first, data in descriptor_beats(job.job_id, job.rounds, job.params):
            files["jobs.hex"].append(hexfile.beat_entry(first, data))
        result = engine.run_job(job)
        for first, data in result.beats():
            files["results.hex"].append(hexfile.beat_entry(first, data))
        lines.append(summary(name, job, result))
    return files, lines


def write_case(name, into=CASES_DIR):
    files, lines = build_case(name)
    folder = into / name
    folder.mkdir(parents=True, exist_ok=True)
    for file_name, entries in files.items():
        digits = hexfile.TABLE_DIGITS if file_name == "tables.hex" else hexfile.BEAT_DIGITS
        hexfile.write(folder / file_name, entries, digits)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--jobs", type=int, default=2, choices=(1, 2),
                        help="worker processes")
    parser.add_argument("--out", type=Path, default=CASES_DIR,
                        help="folder to write the cases into")
    arguments = parser.parse_args()
    names = arguments.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error("unknown case: " + ", ".join(unknown))

    started = time.time()
    if arguments.jobs > 1:
        with multiprocessing.Pool(arguments.jobs) as pool:
            outputs = pool.starmap(write_case, [(name, arguments.out) for name in names])
    else:
        outputs = [write_case(name, arguments.out) for name in names]
    for lines in outputs:
        for line in lines:
            print(line)
    print("%d cases in %.1f s" % (len(names), time.time() - started))


if __name__ == "__main__":
    main()
