"""Prints fmax and resource use from nextpnr reports and fails below the target.

With --area the reports come from packing alone, and only the cells are printed.
"""

import argparse
import json
import os
import sys

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--freq", type=float)
    parser.add_argument("--area", action="store_true")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()
    if args.freq is None and not args.area:
        parser.error("--freq is required unless --area is given")
    failed = False
    for path in args.reports:
        unit = os.path.basename(path).split(".")[0]
        try:
            with open(path) as handle:
                report = json.load(handle)
            clocks = {} if args.area else report["fmax"]
            used = report["utilization"]
        except (OSError, ValueError, KeyError) as error:
            print(f"{unit}: unreadable report {path}: {error}")
            failed = True
            continue
        if not clocks and not args.area:
            print(f"{unit}: no clock in the report")
            failed = True
        missing = [name for name in RESOURCES[:4] if name not in used]
        if missing:
            print(f"{unit}: no {', '.join(missing)} in the report")
            failed = True
        for name, clock in clocks.items():
            achieved = clock["achieved"]
            verdict = "met" if achieved >= args.freq else "MISSED"
            failed |= achieved < args.freq
            print(f"{unit}: {name} fmax {achieved:.1f} MHz against {args.freq:.0f} MHz, {verdict}")
        print(f"{unit}: " + ", ".join(
            f"{name} {used[name]['used']}" for name in RESOURCES if name in used))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
