#!/usr/bin/env python3
"""Fails unless every clock in a nextpnr report meets its target; prints the unit's resources.

TARGET is one frequency in MHz for every clock, or a list such as clk=120,clk_sram=167 that
names every clock of the report."""
import json
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: timing_check.py REPORT.json STAT.txt TARGET")
    report_path, stat_path = sys.argv[1], sys.argv[2]
    targets = {}
    try:
        if "=" in sys.argv[3]:
            for item in sys.argv[3].split(","):
                name, value = item.split("=")
                targets[name] = float(value)
            default = None
        else:
            default = float(sys.argv[3])
    except ValueError:
        sys.exit(f"cannot read the target {sys.argv[3]}")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        with open(stat_path) as handle:
            stat = handle.read()
    except (OSError, ValueError) as error:
        sys.exit(f"cannot read the reports: {error}")

    clocks = report.get("fmax")
    if not clocks:
        sys.exit(f"{report_path}: no fmax section")
    use = report.get("utilization", {})
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD"):
        if cell not in use:
            sys.exit(f"{report_path}: no {cell} utilization")

    luts = re.search(r"(\d+)\s+LUT4\s*$", stat, re.MULTILINE)
    if not luts:
        sys.exit(f"{stat_path}: no LUT4 count")

    failed = False
    named = {name.split("$")[0]: name for name in clocks}
    for wanted in targets:
        if wanted not in named:
            sys.exit(f"{report_path}: clock {wanted} missing")
    for name, clock in clocks.items():
        achieved = clock.get("achieved")
        if achieved is None:
            sys.exit(f"clock {name} has no achieved frequency")
        target = targets.get(name.split("$")[0], default)
        if target is None:
            sys.exit(f"clock {name} has no target")
        failed |= achieved < target
        verdict = "met" if achieved >= target else "MISSED"
        print(f"clock {name}: {achieved:.1f} MHz against {target:.1f} MHz, {verdict}")
    print(f"LUT4 {luts.group(1)}, FF {use['TRELLIS_FF']['used']}, EBR {use['DP16KD']['used']}, "
          f"comb sites {use['TRELLIS_COMB']['used']}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
