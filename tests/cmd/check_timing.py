import json
import sys

CELLS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")

arguments = sys.argv[1:]
cells_only = arguments[:1] == ["--cells"]
if cells_only:
    arguments = arguments[1:]
if len(arguments) != (1 if cells_only else 2):
    sys.exit("usage: check_timing.py REPORT FREQUENCY_MHZ | check_timing.py --cells REPORT")

with open(arguments[0]) as report_file:
    report = json.load(report_file)

cells = report.get("utilization", {})
missing = [name for name in CELLS if name not in cells]
if missing:
    sys.exit("FAIL: no utilization figure for " + ", ".join(missing))
for name in CELLS:
    print(f"{name:14s} {cells[name]['used']:6d} of {cells[name]['available']}")
if cells_only:
    print("PASS")
    sys.exit(0)

target = float(arguments[1])
clocks = report.get("fmax", {})
if not clocks:
    sys.exit("FAIL: no clock in the report")

failed = False
for clock, figures in clocks.items():
    achieved = figures["achieved"]
    print(f"{clock}: {achieved:.1f} MHz against {target:.1f} MHz")
    if achieved < target:
        failed = True

if failed:
    sys.exit("FAIL: below target")
print("PASS")
