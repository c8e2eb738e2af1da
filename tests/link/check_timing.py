#!/usr/bin/env python3
import json
import sys

report_path, link_target, core_target = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
with open(report_path) as handle:
    fmax = json.load(handle)["fmax"]

targets = {"rx_clk": link_target, "tx_clk": link_target, "clk": core_target}
failed = False
for clock, target in targets.items():
    entry = next((value for name, value in fmax.items() if name.split("$")[0] == clock), None)
    if entry is None:
        print(f"{clock}: missing from the report")
        failed = True
        continue
    achieved = entry["achieved"]
    verdict = "met" if achieved >= target else "MISSED"
    print(f"{clock}: {achieved:.1f} MHz against {target:.0f} MHz, {verdict}")
    failed |= achieved < target
sys.exit(1 if failed else 0)
