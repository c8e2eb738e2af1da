#!/usr/bin/env python3
"""Checks and summarizes the synthesis, packing and place-and-route results of the flow."""
import argparse
import json
import sys

import flow_reports as reports


def synth(args):
    figures = reports.synth_figures(reports.load_json(args.stat))
    errors = reports.log_errors(reports.read_log(args.log))
    for label, value in figures.items():
        if label not in ("cells", "unmapped cells"):
            print(f"synth: {label:36} {value:>8}")
    with open(args.out, "w") as handle:
        json.dump(figures, handle, indent=1)
    failed = [f"unmapped cell types {figures['unmapped cells']}"] if figures["unmapped cells"] else []
    failed += errors
    return failed


def pack(args):
    rows = reports.packed_figures(reports.load_json(args.report))
    lines = reports.read_log(args.log)
    failed = reports.log_errors(lines)
    if not any("Device utilisation" in line for line in lines):
        failed.append("the packing log has no utilisation section")
    for label, used, available in rows:
        print(f"packed: {label:32} {used:>7} / {available:<7} {100.0 * used / available:5.1f} %")
    with open(args.out, "w") as handle:
        json.dump({label: {"used": used, "available": available} for label, used, available in rows}, handle, indent=1)
    return failed


def pnr(args):
    report = reports.load_json(args.report)
    lines = reports.read_log(args.log)
    rows, others = reports.clock_domains(report, reports.read_clocks(args.clocks))
    failed = reports.log_errors(lines)
    for label, used, available in reports.packed_figures(report):
        print(f"pnr: {label:32} {used:>7} / {available:<7} {100.0 * used / available:5.1f} %")
    for row in rows:
        verdict = reports.clock_verdict(row)
        achieved = "-" if row["achieved"] is None else f"{row['achieved']:.2f}"
        print(f"pnr: clock {row['domain']:6} target {row['target']:7.2f} MHz achieved {achieved:>7} MHz  {verdict}")
        if verdict != "pass":
            failed.append(f"clock {row['domain']}: {verdict}")
    for other in others:
        print(f"pnr: other clock {other['clock']} achieved {other['achieved']:.2f} MHz at {other['constraint']:.2f} MHz")
    with open(args.out, "w") as handle:
        json.dump({"clocks": rows, "other_clocks": others, "failed": failed, "explore": args.explore}, handle, indent=1)
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=["synth", "pack", "pnr"])
    parser.add_argument("--stat")
    parser.add_argument("--report")
    parser.add_argument("--log", required=True)
    parser.add_argument("--clocks")
    parser.add_argument("--out", required=True)
    parser.add_argument("--explore", action="store_true")
    args = parser.parse_args()
    failed = {"synth": synth, "pack": pack, "pnr": pnr}[args.stage](args)
    for line in failed:
        print(f"{args.stage}: FAIL: {line}")
    if failed and args.explore:
        print(f"{args.stage}: exploratory run, so these failures are recorded and not fatal")
        return 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
