import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: check_timing.py REPORT FREQUENCY_MHZ")

with open(sys.argv[1]) as report_file:
    report = json.load(report_file)
target = float(sys.argv[2])

clocks = report.get("fmax", {})
if not clocks:
    sys.exit("FAIL: no clock in the report")

cells = report.get("utilization", {})
for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW"):
    if name in cells:
        print(f"{name:14s} {cells[name]['used']:6d} of {cells[name]['available']}")

failed = False
for clock, figures in clocks.items():
    achieved = figures["achieved"]
    print(f"{clock}: {achieved:.1f} MHz against {target:.1f} MHz")
    if achieved < target:
        failed = True

if failed:
    sys.exit("FAIL: below target")
print("PASS")
