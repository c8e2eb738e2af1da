#!/usr/bin/env python3
import json
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_timing.py REPORT.json SYNTH.log TARGET_MHZ")
    report_path, synth_path, target = sys.argv[1], sys.argv[2], float(sys.argv[3])
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        with open(synth_path) as handle:
            synth = handle.read()
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL: {error}")

    fmax = report.get("fmax", {})
    if not fmax:
        sys.exit("FAIL: no fmax in the report")
    cells = {}
    if "Printing statistics" not in synth:
        sys.exit(f"FAIL: no statistics in {synth_path}")
    for name in ("LUT4", "TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4", "CCU2C"):
        counts = re.findall(rf"^\s+(\d+)\s+{name}$", synth, re.M)
        if not counts and name in ("LUT4", "TRELLIS_FF"):
            sys.exit(f"FAIL: no {name} count in {synth_path}")
        cells[name] = int(counts[-1]) if counts else 0
    print("cells: " + ", ".join(f"{name} {count}" for name, count in cells.items()))

    failed = False
    for clock, figures in fmax.items():
        achieved = figures.get("achieved")
        if achieved is None:
            sys.exit(f"FAIL: clock {clock} has no achieved fmax")
        verdict = "ok" if achieved >= target else "FAIL"
        failed |= achieved < target
        print(f"clock {clock}: {achieved:.1f} MHz against {target:.1f} MHz: {verdict}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
