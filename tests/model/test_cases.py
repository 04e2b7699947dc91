"""Format of the files in tests/cases and their agreement with the model."""

import importlib.util
import unittest
from pathlib import Path

from model import hexfile
from model.engine import parse_descriptor

CASES_DIR = Path(__file__).resolve().parents[1] / "cases"
spec = importlib.util.spec_from_file_location("generate", CASES_DIR / "generate.py")
generate = importlib.util.module_from_spec(spec)
spec.loader.exec_module(generate)


class Files(unittest.TestCase):

    def check_file(self, path, digits):
        lines = path.read_text().split("\n")
        self.assertEqual(lines[-1], "", path)
        lines = lines[:-1]
        self.assertEqual(int(lines[0], 16), len(lines) - 1, path)
        for line in lines:
            self.assertEqual(len(line), digits, path)
            int(line, 16)
        return hexfile.read(path)

    def test_every_case(self):
        for name, entry in generate.CASES.items():
            own_round, jobs = entry[:2]
            folder = CASES_DIR / name
            if name == "tables" or own_round is not None:
                writes = self.check_file(folder / "tables.hex", hexfile.TABLE_DIGITS)
                self.assertEqual(hexfile.split_table_entry(writes[-1]),
                                 (0x00008, 0 if callable(own_round) else own_round or 0))
                self.assertTrue(all(entry >> 50 == 0 for entry in writes))
            else:
                self.assertFalse((folder / "tables.hex").exists())
            if not jobs:
                continue
            beats = self.check_file(folder / "jobs.hex", hexfile.BEAT_DIGITS)
            results = self.check_file(folder / "results.hex", hexfile.BEAT_DIGITS)
            self.assertEqual(len(beats), 4 * len(jobs))
            self.assertEqual(len(results), 4 * len(jobs))
            for i, job in enumerate(jobs):
                descriptor = [hexfile.split_beat_entry(e) for e in beats[4 * i:4 * i + 4]]
                self.assertEqual(parse_descriptor(descriptor), job)
                result = [hexfile.split_beat_entry(e) for e in results[4 * i:4 * i + 4]]
                self.assertEqual([first for first, _ in result], [1, 0, 0, 0])
                self.assertEqual(result[0][1] & 0xFFFF, job.job_id)

    def test_up_to_date(self):
        for name in ("refused", "tables"):
            files, _ = generate.build_case(name)
            for file_name, entries in files.items():
                self.assertEqual(hexfile.read(CASES_DIR / name / file_name), entries,
                                 "%s/%s: rerun tests/cases/generate.py" % (name, file_name))


if __name__ == "__main__":
    unittest.main()
