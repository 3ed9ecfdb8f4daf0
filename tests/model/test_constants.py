import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import check_constants
from fidx_model import POLY, flow_select


def quiet(*args):
    pass


class SliceConstants(unittest.TestCase):
    def test_pairs_have_rank_15(self):
        for s, t, ranks in check_constants.pair_ranks(check_constants.D_SHIFTS):
            for name, value in ranks.items():
                self.assertEqual(value, 15, f"slices {s}-{t} on {name} keys")

    def test_six_slices_together_full_rank(self):
        ranks = check_constants.joint_ranks(check_constants.D_SHIFTS)
        self.assertEqual(ranks["ipv4"], 32)
        self.assertEqual(ranks["portproto"], 40)

    def test_project_constants_pass(self):
        self.assertEqual(check_constants.run_checks(report=quiet), [])

    def test_low_powers_fail(self):
        failures = check_constants.run_checks(shifts=(1, 2, 4), report=quiet)
        self.assertTrue(any("slices 0 and 1" in failure for failure in failures))
        self.assertTrue(any("six slices together" in failure for failure in failures))


class MultiplePairs(unittest.TestCase):
    def test_pairs_differ_by_shifted_poly(self):
        for shift, first, second in check_constants.multiple_pairs():
            self.assertEqual(first.key ^ second.key, POLY << shift)

    def test_split_hash_separates_pairs(self):
        for shift, first, second in check_constants.multiple_pairs():
            a = flow_select(first)
            b = flow_select(second)
            self.assertNotEqual(a[1], b[1])
            self.assertNotEqual(a[2], b[2])

    def test_single_polynomial_hash_merges_pairs(self):
        for shift, first, second in check_constants.multiple_pairs():
            failures, a, b = check_constants.check_pair(
                shift, first, second, check_constants.single_poly_select)
            self.assertEqual(a, b)
            self.assertEqual(len(failures), 2)


if __name__ == "__main__":
    unittest.main()
