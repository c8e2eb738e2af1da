#!/usr/bin/env python3
"""Writes a run record (record.rst, placement.png, excerpts.txt) from the flow's reports and logs."""
import argparse
import datetime
import os
import re
import subprocess
import sys

import flow_picture
import flow_reports as reports

PICTURE_LIMIT = 200 * 1024


def git(*arguments):
    result = subprocess.run(["git", "--no-optional-locks", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read().strip()
    except OSError as error:
        raise SystemExit(f"cannot read {path}: {error}")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


# CROSSINGS
ROW_LINE = re.compile(r"^crossings: (\S+)\s+(\S+) -> (\S+)\s+(\S+)\s+(\d+) paths$")
TOTAL_LINE = re.compile(r"^crossings: (\d+) paths between clocks, (\d+) rows")
BOUND_LINE = re.compile(r"^bounds: (\S+)\s+(\S+)\s+(\d+) paths\s+(max|skew)\s+(-?[\d.]+) ns against\s+(-?[\d.]+) ns\s+(ok|BROKEN)$")
FAILURES_SHOWN = 8


def read_crossings(log, reference):
    """Paths, rows matched, worst margin per kind and failures of one crossing check, from its log."""
    result = {"paths": None, "rows": None, "matched": 0, "margins": {}, "failed": []}
    if not log or not os.path.exists(log):
        result["failed"].append("crossings not checked" + (f" (no {log})" if log else ""))
        return result
    if os.path.exists(reference) and os.path.getmtime(log) < os.path.getmtime(reference):
        result["failed"].append(f"crossings not checked on this netlist ({log} is older than {reference})")
        return result
    failures, passed = [], False
    for line in read_text(log).splitlines():
        row, total, bound = ROW_LINE.match(line), TOTAL_LINE.match(line), BOUND_LINE.match(line)
        if row:
            result["matched"] += 1
        elif total:
            result["paths"], result["rows"] = int(total.group(1)), int(total.group(2))
        elif bound:
            kind, margin = bound.group(2), float(bound.group(6)) - float(bound.group(5))
            if kind not in result["margins"] or margin < result["margins"][kind][0]:
                result["margins"][kind] = (margin, bound.group(1))
        elif line.startswith("crossings: FAIL: "):
            failures.append(line[len("crossings: FAIL: "):])
        elif line == "crossings: pass":
            passed = True
    if result["paths"] is None or not (passed or failures):
        failures.append(f"the crossing check did not finish ({log})")
    # Paths without a row come in hundreds, so they are counted per pair of clocks.
    unmatched, shown = {}, []
    for line in failures:
        match = re.match(r"no row for (\S+ -> \S+): (.*)$", line)
        if match:
            unmatched.setdefault(match.group(1), []).append(match.group(2))
        else:
            shown.append(line)
    shown = [f"{len(paths)} paths {pair} without a row, such as {paths[0]}" for pair, paths in sorted(unmatched.items())] + shown
    result["count"] = len(failures)
    result["failed"] = [f"crossings: {line}" for line in shown[:FAILURES_SHOWN]]
    if len(shown) > FAILURES_SHOWN:
        result["failed"].append(f"crossings: {len(shown) - FAILURES_SHOWN} more failures in {log}")
    return result


def read_seed(seed, folder, clocks):
    run = {"seed": seed, "folder": folder, "failed": []}
    log_path = os.path.join(folder, "nextpnr.log")
    report_path = os.path.join(folder, "report.json")
    if not os.path.exists(log_path):
        raise SystemExit(f"seed {seed}: no nextpnr log in {folder}, so there is nothing to record")
    run["log"] = reports.read_log(log_path)
    # The frequency errors are reported per domain below, so only the other errors are taken from the log.
    run["failed"] += [line for line in reports.log_errors(run["log"]) if "Max frequency" not in line]
    if not any("Program finished normally" in line for line in run["log"]):
        run["failed"].append("nextpnr did not finish")
    if not os.path.exists(report_path) or os.path.getmtime(report_path) < os.path.getmtime(log_path) - 600:
        run["failed"].append("no report from this run")
        run["report"] = None
        return run
    run["report"] = reports.load_json(report_path)
    run["clocks"], run["other_clocks"] = reports.clock_domains(run["report"], clocks)
    for row in run["clocks"]:
        verdict = reports.clock_verdict(row)
        if verdict != "pass":
            achieved = "" if row["achieved"] is None else f", {row['achieved']:.2f} MHz against {row['target']:g} MHz"
            run["failed"].append(f"clock {row['domain']}: {verdict}{achieved}")
    run["signoff"] = None
    signoff_path = os.path.join(folder, "signoff", "summary.json")
    if os.path.exists(signoff_path) and os.path.getmtime(signoff_path) >= os.path.getmtime(report_path):
        run["signoff"] = reports.load_json(signoff_path)
        run["failed"] += [f"sign-off: {line}" for line in run["signoff"]["failed"][:10]]
        io_path = os.path.join(folder, "signoff", "io.json")
        if os.path.exists(io_path):
            run["failed"] += [f"I/O budget, {title}: {name} {value:.3f} ns"
                              for title, result in reports.load_json(io_path).items()
                              for name, value in result.items() if name not in ("skew", "range") and value < 0]
        else:
            run["failed"].append("no I/O figures from the routed delays")
    else:
        run["failed"].append("hold and crossings not checked (no sign-off of this routing)")
    run["utilization"] = reports.packed_figures(run["report"])
    run["paths"] = [summary for summary in map(reports.path_summary, run["report"].get("critical_paths", []))
                    if summary]
    return run


def signoff_slack(run, domain, kind):
    if not run.get("signoff"):
        return "-"
    row = next((row for row in run["signoff"]["clocks"] if row["clock"] == domain), None)
    return "-" if row is None or row[kind] is None else f"{row[kind]:.3f}"


def clock_label(name):
    if not name:
        return "-"
    return reports.bare_clock(re.sub(r"^(posedge|negedge) ", "", name)) + (" (falling)" if name.startswith("negedge") else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--seed", action="append", required=True, help="seed=folder")
    parser.add_argument("--crossings", action="append", default=[], help="seed=log of the routed crossing check")
    parser.add_argument("--crossings-netlist", help="log=netlist of the crossing check before placement")
    parser.add_argument("--committed", help="the seed that the release is built with")
    parser.add_argument("--note")
    parser.add_argument("--explore", action="store_true")
    parser.add_argument("--date", default=datetime.date.today().isoformat())
    args = parser.parse_args()
    if not re.fullmatch(r"[a-z0-9][a-z0-9-]*", args.name):
        raise SystemExit("the run name takes lower-case letters, digits and dashes")

    clocks = reports.read_clocks(args.clocks)
    runs = [read_seed(*item.split("=", 1), clocks) for item in args.seed]
    first = runs[0]
    crossing_logs = dict(item.split("=", 1) for item in args.crossings)
    for run in runs:
        run["crossings"] = read_crossings(crossing_logs.get(run["seed"]), os.path.join(run["folder"], "routed.json"))
        run["failed"] += run["crossings"]["failed"]
    if args.crossings_netlist:
        synthesized = read_crossings(*args.crossings_netlist.split("=", 1))
    else:
        synthesized = {"paths": None, "rows": None, "matched": 0, "margins": {}, "count": 1,
                       "failed": ["crossings not checked before placement"]}
    netlists = {read_text(os.path.join(run["folder"], "synth.stamp"))[:16] for run in runs}
    tops = {read_text(os.path.join(run["folder"], "top.txt")) for run in runs}
    if len(netlists) != 1 or len(tops) != 1:
        raise SystemExit(f"the seeds were routed from different netlists ({sorted(netlists)}, {sorted(tops)})")
    source_digest, top = netlists.pop(), tops.pop()
    synth = reports.load_json(os.path.join(first["folder"], "synth_summary.json"))
    commit = git("rev-parse", "--short=12", "HEAD")
    changed = git("status", "--porcelain", "--", "rtl", "constraints", "flow", "tests/io/io_ring_top.sv")
    folder = os.path.join(args.runs, f"{args.date}-{args.name}")
    os.makedirs(folder, exist_ok=True)

    # PICTURE
    picture = None
    if first["report"] is not None:
        routed = os.path.join(first["folder"], "routed.json")
        size, legend = flow_picture.draw(reports.load_json(routed), os.path.join(folder, "placement.png"))
        if size > PICTURE_LIMIT:
            raise SystemExit(f"placement picture is {size} bytes, above {PICTURE_LIMIT}")
        picture = legend

    # RECORD
    title = f"Run record: {args.name}"
    out = [title, "=" * len(title), ""]
    kind = "an exploratory run, with timing allowed to fail" if args.explore else "a release-flow run"
    stand_in = "" if top == "adapter_top" else " (a stand-in for ``adapter_top``)"
    out += [f"We ran ``{top}``{stand_in} through synthesis and place and route on {args.date}, as {kind}. "
            f"The tree was at commit ``{commit}``"
            + (", with local changes in the files below. " if changed else " with no local changes. ")
            + f"The synthesized sources have the content digest ``{source_digest}``.", ""]
    if changed:
        out += ["::", ""] + ["   " + line for line in changed.splitlines()] + [""]

    out += ["Settings", "--------", ""]
    version_path = os.path.join(first["folder"], "nextpnr.version")
    version = open(version_path).read().strip() if os.path.exists(version_path) else "not recorded"
    out += table(["Setting", "Value"], [
        ["nextpnr", version],
        ["device and constraints", f"``{args.settings.strip()}``"],
        ["seeds", " ".join(str(run["seed"]) for run in runs)],
    ])

    out += ["Utilization", "-----------", ""]
    if first["report"] is not None:
        rows = [[label, used, available, f"{100.0 * used / available:.1f} %"]
                for label, used, available in first["utilization"]]
        out += [f"Packed and placed, seed {first['seed']}. Synthesis gave {synth['LUT4']} LUT4 and "
                f"{synth['CCU2C']} carry cells, {synth['FF']} flip-flops and {synth['DP16KD']} block RAMs.", ""]
        out += table(["Resource", "Used", "Available", "Share"], rows)
    else:
        out += [f"Seed {first['seed']} left no report.", ""]

    out += ["Timing", "------", ""]
    header = ["Domain", "Target MHz", "nextpnr MHz"] + [label for run in runs
                                                        for label in (f"Seed {run['seed']}", "hold ns")]
    rows = []
    for index, (domain, target, _) in enumerate(clocks):
        constraint = next((f"{run['clocks'][index]['constraint']:.2f}" for run in runs
                           if run["report"] is not None and run["clocks"][index]["clock"]), "-")
        cells = []
        for run in runs:
            if run["report"] is None:
                cells += ["no report", "-"]
                continue
            row = run["clocks"][index]
            verdict = reports.clock_verdict(row)
            cells.append("no clock" if row["clock"] is None else
                         f"{row['achieved']:.2f}" + ("" if verdict == "pass" else f" {verdict}"))
            cells.append(signoff_slack(run, domain, "hold_ns"))
        rows.append([domain, f"{target:g}", constraint] + cells)
    out += ["Achieved frequency per clock domain against the target, and the worst hold slack that OpenSTA "
            "finds with the seed's routed delays (``make signoff``). nextpnr times each clock alone, so the "
            "crossings and the I/O timing are not covered here.", ""]
    out += table(header, rows)

    out += ["Setup with routed delays", "------------------------", ""]
    signed = [run for run in runs if run["report"] is not None and run["signoff"]]
    if signed:
        rows = [[domain] + [signoff_slack(run, domain, "setup_ns") for run in signed] for domain, _, _ in clocks]
        out += ["Worst setup slack in ns per clock domain from OpenSTA, as a cross-check of nextpnr's figures. "
                "The paths between clocks are in each seed's ``signoff/crossings.tsv``.", ""]
        out += table(["Domain"] + [f"Seed {run['seed']}" for run in signed], rows)
        out += [", ".join(f"seed {run['seed']}: {run['signoff']['crossing_paths']} crossing paths" for run in signed)
                + ".", ""]
    else:
        out += ["No seed was signed off with its routed delays.", ""]

    out += ["Crossings", "---------", ""]
    out += ["Every path between two clocks is matched to a row of ``flow/crossings.tsv``, on the synthesized "
            "netlist before placement (``make check-crossings``) and on each seed's routed netlist, where each "
            "row is also held to its bound with the sign-off's routed delays (``make check-crossings-routed``).", ""]

    def count(value):
        return "-" if value is None else f"{value:,}"

    checks = [("synthesized", synthesized)] + [(f"seed {run['seed']}, routed", run["crossings"]) for run in runs]
    out += table(["Netlist", "Paths", "Rows matched", "Failures"],
                 [[label, count(result["paths"]),
                   "-" if result["rows"] is None else f"{result['matched']} of {result['rows']}",
                   result.get("count", len(result["failed"]))] for label, result in checks])
    kinds = sorted({kind for run in runs for kind in run["crossings"]["margins"]})
    if kinds:
        rows = [[kind] + [("-" if kind not in run["crossings"]["margins"] else
                           "{0:.2f} ({1})".format(*run["crossings"]["margins"][kind])) for run in runs]
                for kind in kinds]
        out += ["Worst margin per kind in ns (bound less skew or delay), with its row:", ""]
        out += table(["Kind"] + [f"Seed {run['seed']}" for run in runs], rows)

    out += ["Worst paths", "-----------", ""]
    if first["report"] is not None:
        inside = [path for path in first["paths"] if path["from"] == path["to"]]
        across = [path for path in first["paths"] if path["from"] != path["to"]]
        out += [f"Seed {first['seed']}, the worst path of each clock.", ""]
        rows = [[clock_label(path["from"]), f"{path['delay']:.2f}", path["logic_levels"],
                 f"``{path['start'][:44]}``", f"``{path['end'][:44]}``"] for path in inside]
        out += table(["Clock", "ns", "Levels", "From", "To"], rows)
        out += ["The longest routed path of each pair of clocks is a first bound for the crossings. "
                "nextpnr does not time these paths against any requirement.", ""]
        rows = [[clock_label(path["from"]), clock_label(path["to"]), f"{path['delay']:.2f}",
                 f"``{path['end'][:44]}``"] for path in across]
        out += table(["From clock", "To clock", "ns", "Endpoint"], rows)

    out += ["Result", "------", ""]
    failures = [("synthesized netlist", line) for line in synthesized["failed"]]
    failures += [(f"seed {run['seed']}", line) for run in runs for line in run["failed"]]
    clean = [str(run["seed"]) for run in runs if not run["failed"]]
    committed_ok = bool(args.committed) and args.committed in clean
    others = [seed for seed in clean if seed != args.committed]
    # The release asks for the committed seed and at least one of three others, all four reported.
    release = (not args.explore and not synthesized["failed"] and committed_ok and others
               and len(runs) >= 4)
    if failures:
        out += ["These checks failed:", ""] + [f"* {where}: {line}" for where, line in failures] + [""]
    else:
        out += ["Every clock met its target on every seed listed, hold and setup were met with the routed "
                "delays, and every crossing matched its row and kept its bound.", ""]
    if release:
        out += ["The committed seed and at least one of the three others meet every check, with all four "
                "seeds reported, so this run meets the release criterion for the full-size runs.", ""]
    else:
        out += ["So this run does not meet the release criteria."
                + (" It was exploratory, so its figures only guide the next step." if args.explore else ""), ""]
    if args.committed:
        out += [f"The committed seed is {args.committed}, which "
                + ("meets" if committed_ok else "does not meet") + " every check. "
                + (f"Of the other seeds, {', '.join(others)} " + ("meets" if len(others) == 1 else "meet")
                   + " every check." if others else "No other seed meets every check."), ""]
    if args.note:
        with open(args.note) as handle:
            out += [handle.read().strip(), ""]

    if picture:
        out += ["Placement", "---------", "", f".. image:: placement.png", "",
                f"Seed {first['seed']}. Each tile is 4 by 4 pixels, one pixel per LUT or flip-flop, "
                "colored by the top-level instance that owns the cell. The legend counts cells.", ""]
    with open(os.path.join(folder, "record.rst"), "w") as handle:
        handle.write("\n".join(out).rstrip() + "\n")

    # EXCERPTS
    excerpt = []
    for run in runs:
        excerpt.append(f"== seed {run['seed']}: {run['folder']}/nextpnr.log")
        log = run["log"]
        start = max((i for i, line in enumerate(log) if "Device utilisation" in line), default=None)
        if start is not None:
            excerpt += [line for line in log[start:start + 32] if line.strip()]
        excerpt += reports.latest_lines(log, r"Max frequency for clock\s+'([^']+)'")
        excerpt += reports.latest_lines(log, r"Max delay (.+?)\s*:")
        excerpt += [line for line in log if line.startswith(("ERROR", "Warning"))][:20]
        excerpt.append("")
    with open(os.path.join(folder, "excerpts.txt"), "w") as handle:
        handle.write("\n".join(excerpt))
    print(f"record: wrote {folder}")
    for where, line in failures:
        print(f"record: {where}: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
