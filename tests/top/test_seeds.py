import os
import shutil
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "seeds.py")

MISSED = """  rate_x: exchange_rate_A: 2.8 M/s over 200.0 us
FIGURE rate_x exchange_rate_A %s M/s min=3.712 MISSED
FIGURE rate_x worst_latency_A 15.1 us max=4 MISSED
FIGURE rate_x link_idle_A 22.5 %% - met
FAIL rate_x (2 problems)
  measure: exchange_rate_A: %s M/s, target 3.712 to None
  latency: port A: 40 responses later than 4.0 us, worst 15.10 us
"""

PASSED = """FIGURE rate_x exchange_rate_A 3.8 M/s min=3.712 met
FIGURE rate_x link_idle_A 2.5 % - met
PASS rate_x
"""


class SeedTable(unittest.TestCase):
    def setUp(self):
        self.build = tempfile.mkdtemp()

    def tearDown(self):
        shutil.rmtree(self.build)

    def put(self, seed, compare, status="0"):
        folder = os.path.join(self.build, "seed%d" % seed)
        os.makedirs(folder, exist_ok=True)
        if status is not None:
            with open(os.path.join(folder, "rate_x.status"), "w") as out:
                out.write(status + "\n")
        if compare is not None:
            with open(os.path.join(folder, "rate_x.compare"), "w") as out:
                out.write(compare)

    def run_table(self, seeds):
        return subprocess.run([sys.executable, SCRIPT, self.build, "--seeds", *map(str, seeds),
                               "--scenarios", "rate_x"], capture_output=True, text=True)

    def row(self, output, label):
        return next(line.split() for line in output.splitlines() if line.split()[:1] == [label])

    def test_spread_of_missed_bounds(self):
        self.put(1, MISSED % ("2.9", "2.9"))
        self.put(2, MISSED % ("2.75", "2.75"))
        result = self.run_table([1, 2])
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertEqual(self.row(result.stdout, "exchange_rate_A")[3:6], ["2.75", "2.9", "0/2"])
        self.assertEqual(self.row(result.stdout, "link_idle_A")[5], "2/2")
        self.assertIn("FAIL: 2 runs miss a bound", result.stdout)

    def test_every_bound_met(self):
        self.put(1, PASSED)
        result = self.run_table([1])
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS", result.stdout)

    def test_time_out_fails(self):
        self.put(1, MISSED % ("2.9", "2.9"))
        self.put(2, MISSED % ("2.1", "2.1"), status="124")
        result = self.run_table([1, 2])
        self.assertEqual(result.returncode, 2)
        self.assertIn("BROKEN rate_x seed 2: testbench exit status 124 (time-out)", result.stdout)
        # the broken seed's figures stay out of the table
        self.assertEqual(self.row(result.stdout, "exchange_rate_A")[3:6], ["2.9", "2.9", "0/1"])

    def test_run_never_finished(self):
        self.put(1, None, status=None)
        result = self.run_table([1])
        self.assertEqual(result.returncode, 2)
        self.assertIn("no exit status", result.stdout)

    def test_unparsed_result_fails(self):
        self.put(1, MISSED.replace("FAIL rate_x (2 problems)", "FAIL rate_x (3 problems)")
                 .replace("  measure:", "  run: unparsed result line 17: resp 0 12x\n  measure:") % ("2.9", "2.9"))
        result = self.run_table([1])
        self.assertEqual(result.returncode, 2)
        self.assertIn("run: unparsed result line", result.stdout)

    def test_comparison_cut_short(self):
        self.put(1, "\n".join((MISSED % ("2.9", "2.9")).splitlines()[:3]) + "\n")
        result = self.run_table([1])
        self.assertEqual(result.returncode, 2)
        self.assertIn("no PASS or FAIL line", result.stdout)

    def test_bad_figure_line(self):
        self.put(1, PASSED.replace("3.8 M/s", "fast M/s"))
        result = self.run_table([1])
        self.assertEqual(result.returncode, 2)
        self.assertIn("unparsed figure line", result.stdout)

    def test_figure_missing_from_one_seed(self):
        self.put(1, PASSED)
        self.put(2, PASSED.replace("FIGURE rate_x link_idle_A 2.5 % - met\n", ""))
        result = self.run_table([1, 2])
        self.assertEqual(result.returncode, 2)
        self.assertIn("figures missing: link_idle_A", result.stdout)

    def test_wrong_result_is_not_a_miss(self):
        self.put(1, MISSED.replace("  latency:", "  responses: port A tag 3: status GAP, expected GOOD\n  latency:")
                 .replace("(2 problems)", "(3 problems)") % ("2.9", "2.9"))
        result = self.run_table([1])
        self.assertEqual(result.returncode, 2)
        self.assertIn("status GAP", result.stdout)

    def test_late_response_without_figures_is_a_miss(self):
        self.put(1, "FAIL rate_x (1 problems)\n  latency: port B tag 1840: 4.82 us from last byte in to response out, limit 4.0\n")
        result = self.run_table([1])
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertEqual(self.row(result.stdout, "comparison")[1:], ["0/1", "miss"])

    def test_outcome_only_scenario_passes(self):
        self.put(1, "PASS rate_x\n")
        self.put(2, "PASS rate_x\n")
        result = self.run_table([1, 2])
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(self.row(result.stdout, "comparison")[1:], ["2/2", "pass", "pass"])

    def test_failed_run_without_figures_is_broken(self):
        self.put(1, "FAIL rate_x (1 problems)\n  responses: port A tag 3: status GAP, expected GOOD\n")
        result = self.run_table([1])
        self.assertEqual(result.returncode, 2)
        self.assertIn("no figures", result.stdout)


if __name__ == "__main__":
    unittest.main()
