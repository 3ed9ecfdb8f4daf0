import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import queueing
from queueing import Config


class BackPressure(unittest.TestCase):
    def test_depth_6_holds_rate(self):
        result = queueing.simulate(Config("depth 6", queue_depth=6), 20_000)
        self.assertGreaterEqual(result["rate"], 0.9)
        self.assertEqual(result["overflows"], 0)

    def test_short_fifos_lose_rate(self):
        for config in (Config("skid of R", queue_depth=6, skid_extra=0, bypass=True),
                       Config("flow FIFO of R", queue_depth=6, flow_extra=0)):
            self.assertLess(queueing.simulate(config, 20_000)["rate"], 0.9, config.name)

    def test_one_flow_runs_at_half_rate_without_overflow(self):
        result = queueing.simulate(Config("one flow", single_flow=True), 5_000)
        self.assertAlmostEqual(result["rate"], 0.5, delta=0.01)
        self.assertEqual(result["overflows"], 0)

    def test_blocked_skid_fits_round_trip(self):
        self.assertEqual(queueing.smallest_round_trip(Config("base")), 7)
        blocked = Config("short", round_trip=6, block_writes=True)
        self.assertGreater(queueing.simulate(blocked, 200, warmup=0)["overflows"], 0)


if __name__ == "__main__":
    unittest.main()
