import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases


class DirectedCases(unittest.TestCase):
    def test_committed_cases_are_current(self):
        with tempfile.TemporaryDirectory() as scratch:
            for name, build in gen_cases.CASES.items():
                gen_cases.write_case(Path(scratch) / name, build())
                for fresh in sorted((Path(scratch) / name).iterdir()):
                    committed = ROOT / "tests" / "cases" / name / fresh.name
                    self.assertTrue(committed.exists(), str(committed))
                    self.assertEqual(fresh.read_text(), committed.read_text(), str(committed))

    def test_line_widths_and_counts(self):
        widths = {"header.hex": 8, "beats.hex": 104, "replies.hex": 32, "reply_mask.hex": 32}
        for name in gen_cases.CASES:
            folder = ROOT / "tests" / "cases" / name
            header = [int(line, 16) for line in (folder / "header.hex").read_text().splitlines()[1:]]
            counts = {"beats.hex": header[0], "replies.hex": header[2], "reply_mask.hex": header[2]}
            for s in range(6):
                widths[f"slice{s}.hex"] = 32
                counts[f"slice{s}.hex"] = header[1]
            self.assertEqual(header[1], 769 * header[3])
            for file_name, width in widths.items():
                lines = (folder / file_name).read_text().splitlines()
                self.assertEqual(lines[0], gen_cases.ORIGIN)
                self.assertTrue(all(len(line) == width for line in lines[1:]), file_name)
                if file_name in counts:
                    self.assertEqual(len(lines) - 1, counts[file_name], f"{name}/{file_name}")
            self.assertLess(max(path.stat().st_size for path in folder.iterdir()), 200_000)


if __name__ == "__main__":
    unittest.main()
