import json
import sys

# Targets at 4/3 of each clock: core 90 MHz, beo 133.33 MHz, bei 133 MHz.
TARGETS = {"clk": 120.0, "clk_beo": 178.0, "clk_bei": 178.0}

if len(sys.argv) < 2:
    sys.exit("usage: timing.py REPORT...")

failed = False
for path in sys.argv[1:]:
    try:
        with open(path) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL: can't read {path}: {error}")
    print(path)
    cells = report.get("utilization", {})
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"):
        if name not in cells:
            sys.exit(f"FAIL: {name} missing from {path}")
        print(f"  {name:14s} {cells[name]['used']:6d} of {cells[name]['available']}")
    clocks = report.get("fmax", {})
    if not clocks:
        sys.exit(f"FAIL: no clock in {path}")
    for clock, figures in sorted(clocks.items()):
        if clock not in TARGETS:
            sys.exit(f"FAIL: clock {clock} has no target")
        achieved = figures["achieved"]
        verdict = "ok" if achieved >= TARGETS[clock] else "BELOW TARGET"
        print(f"  {clock:8s} {achieved:6.1f} MHz against {TARGETS[clock]:.0f} MHz  {verdict}")
        failed |= achieved < TARGETS[clock]

if failed:
    sys.exit("FAIL: below target")
print("PASS")
