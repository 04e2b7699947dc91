"""Prints the model's intermediate values of one block of a test case.

python3 -m model.trace workload 0x0002 --slice 3 --block 0 [--path 1] [--section stepper]
"""

import argparse
import sys
from pathlib import Path

from . import bridge, hexfile
from .engine import SUM_FIELDS, Engine, parse_descriptor
from .fp32 import value

CASES_DIR = Path(__file__).resolve().parents[1] / "tests" / "cases"
SECTIONS = ("sobol", "normals", "bridge", "stepper", "payoff", "sums", "slices")


def number(pattern):
    return "%08x %-13.6g" % (pattern, value(pattern))


def load_case(case):
    folder = CASES_DIR / case
    table_file = folder / "tables.hex"
    if not table_file.exists():
        table_file = CASES_DIR / "tables" / "tables.hex"
    writes = [hexfile.split_table_entry(e) for e in hexfile.read(table_file)]
    beats = [hexfile.split_beat_entry(e) for e in hexfile.read(folder / "jobs.hex")]
    jobs = [parse_descriptor(beats[i:i + 4]) for i in range(0, len(beats), 4)]
    return writes, jobs


def print_record(record, paths, sections, out):
    params = record["params"]
    low, high = record["update_words"]
    s = record["slice"]
    k = record["round"]
    out.write("slice %d round %d: first index %d, state update v%d ^ v%d\n"
              % (s, k, 4 * (8 * k + s), low, high))
    out.write("params " + " ".join("%s=%08x" % (name, getattr(params, name))
                                   for name in params._fields) + "\n")

    if "sobol" in sections:
        out.write("\n# sobol: dimension, points of paths 0 to 3\n")
        for d, points in enumerate(record["points"]):
            out.write("%3d  %s\n" % (d, "  ".join("%08x" % x for x in points)))

    if "normals" in sections:
        out.write("\n# normals: dimension, z of paths 0 to 3\n")
        for d, normals in enumerate(record["normals"]):
            out.write("%3d  %s\n" % (d, "  ".join(number(z) for z in normals)))

    if "bridge" in sections:
        out.write("\n# bridge: point, motion, m l r, path-buffer address, W(m) of paths 0 to 3\n")
        for j, (m, l, r) in enumerate(bridge.bisection_order()):
            for n in range(2):
                points = [record["motions"][n][p][m] for p in range(4)]
                out.write("%3d %d  %3d %3d %3d  %3d  %s\n"
                          % (j, n, m, l, r, 128 * n + m - 1,
                             "  ".join(number(w) for w in points)))

    for p in paths:
        steps, result = record["paths"][p]
        if "stepper" in sections:
            out.write("\n# stepper path %d: step, dWv dWp vp Tp r rh s q e2 w ds, "
                      "then v x Tv Tx invalid after the step\n" % p)
            for i, (state, detail, _, _, _, _) in enumerate(steps, 1):
                out.write("%3d  %s\n     %s %d\n" % (
                    i, " ".join("%08x" % getattr(detail, f) for f in detail._fields),
                    "  ".join(number(getattr(state, f)) for f in ("v", "x", "tv", "tx")),
                    state.invalid))
        if "payoff" in sections:
            out.write("\n# payoff path %d: step, S, Asian sum P, knocked out, invalid\n" % p)
            for i, (_, _, price, total, knocked, invalid) in enumerate(steps, 1):
                out.write("%3d  %s  %016x  %d %d\n" % (i, number(price), total, knocked, invalid))
            out.write("path %d: valid %d  " % (p, result.valid)
                      + "  ".join("%s %016x" % (name, getattr(result, name) & (2 ** 64 - 1))
                                  for name in ("euro", "asian", "barrier", "delta", "vega"))
                      + "\n")

    if "sums" in sections:
        out.write("\n# block posts\n")
        for name, amount in zip(SUM_FIELDS, record["posts"]):
            out.write("%-8s %016x\n" % (name, amount))


def print_job(result, out):
    out.write("\n# job posts of every slice (acc_field 0 to 6), then the result beats\n")
    for s, posts in enumerate(result.slices):
        out.write("slice %d  %s\n" % (s, " ".join("%016x" % amount for amount in posts)))
    for first, data in result.beats():
        out.write("%d %032x\n" % (first, data))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Intermediate values of one block.")
    parser.add_argument("case", help="folder under tests/cases")
    parser.add_argument("job", help="job id (0x.. or decimal) in the case's jobs.hex")
    parser.add_argument("--slice", type=int, default=0, choices=range(8))
    parser.add_argument("--block", type=int, default=0, help="block of the job, 0 to R - 1")
    parser.add_argument("--path", type=int, action="append",
                        help="stepper and payoff of this path only (repeatable)")
    parser.add_argument("--section", action="append", choices=SECTIONS,
                        help="print only these sections (repeatable)")
    arguments = parser.parse_args(argv)

    writes, jobs = load_case(arguments.case)
    job_id = int(arguments.job, 0)
    indices = [i for i, job in enumerate(jobs) if job.job_id == job_id]
    if not indices:
        parser.error("no job 0x%04x in %s" % (job_id, arguments.case))

    engine = Engine()
    for address, data in writes:
        engine.apb_write(address, data)
    engine.watch = (indices[0], arguments.slice, arguments.block)
    for index, job in enumerate(jobs[:indices[0] + 1]):
        result = engine.run_job(job, index)
    if engine.record is None:
        parser.error("job 0x%04x ran no block %d (status %d)"
                     % (job_id, arguments.block, result.status))
    sections = arguments.section or SECTIONS
    print_record(engine.record, arguments.path or range(4), sections, sys.stdout)
    if "slices" in sections:
        print_job(result, sys.stdout)


if __name__ == "__main__":
    main()
