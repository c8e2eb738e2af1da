#!/usr/bin/env python3
import json
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: timing_check.py REPORT.json UNIT GOAL_MHZ FLOOR_MHZ")
    path, unit = sys.argv[1], sys.argv[2]
    goal, floor = float(sys.argv[3]), float(sys.argv[4])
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

    # The core clock is the floor; the goal leaves room for the full design.
    failed = False
    for name, clock in clocks.items():
        achieved = clock.get("achieved")
        if achieved is None:
            sys.exit(f"{unit}: clock {name} has no achieved frequency")
        if achieved < floor:
            verdict = f"FAILED, below the {floor:.1f} MHz core clock"
            failed = True
        elif achieved < goal:
            verdict = f"above the {floor:.1f} MHz core clock, goal of {goal:.1f} MHz MISSED"
        else:
            verdict = f"goal of {goal:.1f} MHz met"
        print(f"{unit}: clock {name} {achieved:.1f} MHz, {verdict}")
    print(f"{unit}: {use['TRELLIS_COMB']['used']} LUT sites (comb), {use['TRELLIS_RAMW']['used']} RAM write sites, "
          f"{use['TRELLIS_FF']['used']} FF, {use['DP16KD']['used']} EBR")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
