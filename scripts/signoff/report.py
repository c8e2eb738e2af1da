#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import flow_reports as reports  # noqa: E402

ENDPOINT_LINE = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
GROUP_LINE = re.compile(r"^(min_delay/hold|max_delay/setup) group (\S+)$")


def read(path):
    if not os.path.exists(path):
        raise SystemExit(f"signoff: FAIL: {path} was not written")
    with open(path, errors="replace") as handle:
        return handle.read()


def json_stream(text):
    decoder, position, objects = json.JSONDecoder(), 0, []
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            return objects
        item, position = decoder.raw_decode(text, position)
        objects.append(item)


def cell_of(pin):
    return pin.rsplit("/", 1)[0].replace("\\", "")


# ENDPOINT TABLES
def endpoints(path, failures):
    groups, group = {}, None
    for line in read(path).splitlines():
        line = line.rstrip()
        heading = GROUP_LINE.match(line)
        if heading:
            group = groups.setdefault(heading.group(2), [])
            continue
        match = ENDPOINT_LINE.match(line)
        if match:
            if group is None:
                failures.append(f"{path}: endpoint before any path group: {line}")
                continue
            group.append((match.group(1).replace("\\", ""), float(match.group(5))))
        elif line and not line.startswith(("Endpoint", "---", "Required", " ")) and "Warning" not in line:
            failures.append(f"{path}: unparsed line: {line}")
    return groups


def worst_paths(path):
    found = {}
    for block in json_stream(read(path)):
        for check in block["checks"]:
            found[check["path_group"]] = (cell_of(check["startpoint"]), cell_of(check["endpoint"]), check["slack"] * 1e9)
    return found


# ANNOTATION AND UNTIMED PATHS
def annotation(path, failures):
    text = read(path)
    rows = re.findall(r"^(cell arcs|internal net arcs|cell setup arcs|cell hold arcs|cell recovery arcs|cell removal arcs)"
                      r"\s+(\d+)\s+(\d+)\s+(\d+)$", text, re.M)
    if not any(row[0] == "cell arcs" for row in rows) or not any(row[0] == "cell hold arcs" for row in rows):
        failures.append(f"{path}: no annotation summary")
    for kind, total, annotated, missing in rows:
        if int(missing):
            failures.append(f"{missing} of {total} {kind} have no delay from the SDF")
    listed = [line.strip() for line in text.splitlines() if re.match(r"^\s+(delay|setup|hold|recovery|removal)\s", line)]
    failures += [f"unannotated: {line}" for line in listed[:20]]
    return {kind: int(total) for kind, total, _, _ in rows}


def untimed(path, failures):
    lines = [line for line in read(path).splitlines() if line.strip()]
    if lines:
        failures.append(f"check_setup reports paths that cannot be timed ({len(lines)} lines, first: {lines[0].strip()})")


def tool_log(path, failures):
    for line in read(path).splitlines():
        if line.startswith(("Error", "Warning")):
            failures.append(f"OpenSTA: {line.strip()}")
    if "signoff: crossings reported" not in read(path):
        failures.append("OpenSTA did not reach the end of the script")


# CROSSINGS
def crossings(folder, design, failures):
    pairs = [line.rstrip("\n").split("\t") for line in open(os.path.join(folder, "pairs.tsv")) if line.strip()]
    blocks = json_stream(read(os.path.join(folder, "crossings.json")))
    listed = {(launch, capture, end) for launch, capture, _, end in pairs}
    found, current = set(), None
    for line in read(os.path.join(folder, "crossing_endpoints.txt")).splitlines():
        if line.startswith("pair "):
            current = tuple(line.split()[1:3])
            continue
        match = ENDPOINT_LINE.match(line.strip())
        if match and current:
            found.add((*current, cell_of(match.group(1))))
    for launch, capture, end in sorted(found - listed)[:20]:
        failures.append(f"OpenSTA finds a path from {launch} to {capture} into {end} that the crossing list misses")
    if len(blocks) != len(pairs):
        failures.append(f"{len(pairs)} crossing pairs but {len(blocks)} reports")
        return [], {}
    clock_pins = {}
    for pin, key in design["registers"].items():
        clock_pins.setdefault((pin.rsplit("/", 1)[0], design["clocks"][key]["name"]), []).append(pin)
    rows, insertion = [], {}
    for (launch, capture, start, end), block in zip(pairs, blocks):
        delays = {}
        for check in block["checks"]:
            source_clock, target_clock = check["source_clock_path"], check.get("target_clock_path", [])
            if cell_of(check["startpoint"]) != start or cell_of(check["endpoint"]) != end or not source_clock \
                    or not target_clock or check["source_clock"] != launch or check["target_clock"] != capture:
                failures.append(f"crossing {start} -> {end}: OpenSTA reported another path")
                continue
            delays[check["path_type"]] = (check["data_arrival_time"] - source_clock[-1]["arrival"]) * 1e9
            for cell, clock in ((start, launch), (end, capture)):
                insertion[(cell, clock)] = max(design["insertion"][pin][1] for pin in clock_pins[(cell, clock)])
        if set(delays) != {"min", "max"}:
            failures.append(f"crossing {launch} -> {capture}, {start} -> {end}: no timed path")
            continue
        rows.append((launch, capture, start, end, delays["max"], delays["min"]))
    return rows, insertion


# NEXTPNR FIGURES
def nextpnr_figures(report_path, clocks_path):
    if not report_path:
        return {}
    rows, _ = reports.clock_domains(reports.load_json(report_path), reports.read_clocks(clocks_path))
    return {row["domain"]: row["achieved"] for row in rows}


def table(path, header, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        handle.writelines("\t".join(str(cell) for cell in row) + "\n" for row in rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--report", help="nextpnr's report.json, for its own frequency figures")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    folder = args.folder
    failures = []

    design = json.load(open(os.path.join(folder, "design.json")))
    tool_log(os.path.join(folder, "sta.log"), failures)
    counts = annotation(os.path.join(folder, "annotation.txt"), failures)
    untimed(os.path.join(folder, "check_setup.txt"), failures)
    hold = endpoints(os.path.join(folder, "hold_endpoints.txt"), failures)
    setup = endpoints(os.path.join(folder, "setup_endpoints.txt"), failures)
    hold_worst = worst_paths(os.path.join(folder, "hold_worst.json"))
    setup_worst = worst_paths(os.path.join(folder, "setup_worst.json"))
    clocks = {clock["name"]: clock for clock in design["clocks"].values()}
    crossing_rows, insertion = crossings(folder, design, failures)

    # HOLD AND SETUP PER CLOCK
    registers = {}
    for pin, key in design["registers"].items():
        registers.setdefault(design["clocks"][key]["name"], 0)
        registers[design["clocks"][key]["name"]] += 1
    achieved = nextpnr_figures(args.report, args.clocks)
    hold_rows, summary = [], []
    for name in sorted(set(hold) | set(setup) | set(registers)):
        hold_slacks = [slack for _, slack in hold.get(name, [])]
        setup_slacks = [slack for _, slack in setup.get(name, [])]
        hold_min = min(hold_slacks) if hold_slacks else None
        setup_min = min(setup_slacks) if setup_slacks else None
        violations = sum(1 for slack in hold_slacks if slack < 0)
        if violations:
            failures.append(f"clock {name}: hold violated, worst {hold_min:.3f} ns, at {violations} of {len(hold_slacks)} endpoints")
        if setup_min is not None and setup_min < 0:
            failures.append(f"clock {name}: setup violated, worst {setup_min:.3f} ns")
        start, end, _ = hold_worst.get(name, ("-", "-", None))
        hold_rows.append((name, len(hold_slacks), violations, "-" if hold_min is None else f"{hold_min:.3f}", start, end))
        period = 1000.0 / clocks[name]["mhz"] if name in clocks else None
        nextpnr = achieved.get(name)
        summary.append({"clock": name, "period_ns": period, "endpoints": len(hold_slacks),
                        "hold_ns": hold_min, "setup_ns": setup_min, "nextpnr_mhz": nextpnr,
                        "nextpnr_slack_ns": None if nextpnr is None or period is None else period - 1000.0 / nextpnr})

    table(os.path.join(folder, "hold.tsv"), ["clock", "endpoints", "violations", "worst_slack_ns", "startpoint", "endpoint"],
          hold_rows)
    table(os.path.join(folder, "crossings.tsv"), ["launch_clock", "capture_clock", "startpoint", "endpoint", "max_ns", "min_ns"],
          [(launch, capture, start, end, f"{high:.3f}", f"{low:.3f}") for launch, capture, start, end, high, low in crossing_rows])
    table(os.path.join(folder, "clock_insertion.tsv"), ["cell", "clock", "insertion_ns"],
          [(cell, clock, f"{value:.3f}") for (cell, clock), value in sorted(insertion.items())])

    with open(os.path.join(folder, "summary.json"), "w") as handle:
        json.dump({"label": args.label, "clocks": summary, "crossing_paths": len(crossing_rows), "arcs": counts,
                   "failed": failures}, handle, indent=1)
    lines = [f"{'clock':28} {'endpoints':>9} {'hold ns':>8} {'setup ns':>9} {'nextpnr MHz':>12} {'nextpnr slack':>14}"]
    for row in summary:
        def show(value, width):
            return f"{value:{width}.3f}" if value is not None else f"{'-':>{width}}"
        lines.append(f"{row['clock']:28} {row['endpoints']:9d} {show(row['hold_ns'], 8)} {show(row['setup_ns'], 9)} "
                     f"{show(row['nextpnr_mhz'], 12)} {show(row['nextpnr_slack_ns'], 14)}")
    lines.append(f"crossing paths: {len(crossing_rows)}")
    with open(os.path.join(folder, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(f"signoff: {line}" for line in lines))
    for line in failures:
        print(f"signoff: FAIL: {line}")
    if failures:
        return 1
    print(f"signoff: hold, setup and crossings checked on every clock{' of ' + args.label if args.label else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
