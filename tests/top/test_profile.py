import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "profile.py")

GOOD = """profile begin 1000 cycles 100
handshake begin walker.map 10 5 20 65
state begin command.open IDLE=80 WAIT=20
profile end 2000 cycles 300
handshake end walker.map 30 105 40 125
state end command.open IDLE=100 WAIT=200
profile finish 2500 cycles 400
handshake finish walker.map 40 105 60 195
state finish command.open IDLE=200 WAIT=200
sram_unwritten_reads context 0 index 0 pool 3
"""


def run(text, *options):
    with tempfile.NamedTemporaryFile("w", suffix=".profile", delete=False) as file:
        file.write(text)
    try:
        return subprocess.run([sys.executable, SCRIPT, file.name, *options], capture_output=True, text=True)
    finally:
        os.unlink(file.name)


class ProfileWindow(unittest.TestCase):
    def test_window_between_begin_and_end(self):
        result = run(GOOD)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("200 core cycles", result.stdout)
        row = next(line for line in result.stdout.splitlines() if line.startswith("walker.map"))
        # 20 transfers and 100 stalled cycles in 200: 10 cycles a transfer, 50 % stalled
        self.assertEqual(row.split()[1:4], ["20", "10.0", "50.0"])
        self.assertEqual(row.split()[-1], "10.0")
        self.assertIn("WAIT 90.0", result.stdout)
        self.assertIn("pool 3", result.stdout)

    def test_unparsed_line_fails(self):
        result = run(GOOD + "handshake end walker.seg 1 2\n")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("cannot parse", result.stderr)

    def test_missing_mark_fails(self):
        result = run(GOOD, "--from", "A_begin")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no snapshot at mark A_begin", result.stderr)

    def test_empty_window_fails(self):
        result = run(GOOD, "--from", "end", "--to", "end")
        self.assertNotEqual(result.returncode, 0)


if __name__ == "__main__":
    unittest.main()
