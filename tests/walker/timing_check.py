#!/usr/bin/env python3
import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: timing_check.py REPORT.json UNIT TARGET_MHZ")
    path, unit, target = sys.argv[1], sys.argv[2], float(sys.argv[3])
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"{unit}: cannot read {path}: {error}")

    clocks = report.get("fmax", {})
    if not clocks:
        sys.exit(f"{unit}: report has no fmax section")
    use = report.get("utilization", {})
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW"):
        if cell not in use:
            sys.exit(f"{unit}: report has no {cell} utilization")

    failed = False
    for name, clock in clocks.items():
        achieved = clock.get("achieved")
        if achieved is None:
            sys.exit(f"{unit}: clock {name} has no achieved frequency")
        verdict = "met" if achieved >= target else "MISSED"
        failed |= achieved < target
        print(f"{unit}: clock {name} {achieved:.1f} MHz against {target:.1f} MHz, {verdict}")
    print(f"{unit}: {use['TRELLIS_COMB']['used']} LUT sites (comb), {use['TRELLIS_RAMW']['used']} RAM write sites, "
          f"{use['TRELLIS_FF']['used']} FF, {use['DP16KD']['used']} EBR")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
