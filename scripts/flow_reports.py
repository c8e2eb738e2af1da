"""Readers for the yosys and nextpnr reports that the flow scripts share."""
import csv
import json
import re

COMB_CELLS = {"LUT4": 1, "CCU2C": 2}
PRIMITIVE_PREFIXES = ("$scopeinfo",)


def load_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"cannot read {path}: {error}")


def read_log(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise SystemExit(f"cannot read {path}: {error}")


def synth_figures(stat):
    design = stat.get("design")
    if not design or "num_cells_by_type" not in design:
        raise SystemExit("yosys stat has no design section")
    cells = design["num_cells_by_type"]
    unmapped = sorted(name for name in cells if name.startswith("$") and name not in PRIMITIVE_PREFIXES)
    return {
        "LUT4": cells.get("LUT4", 0),
        "CCU2C": cells.get("CCU2C", 0),
        "LUT4 with carry halves": sum(cells.get(name, 0) * weight for name, weight in COMB_CELLS.items()),
        "FF": cells.get("TRELLIS_FF", 0),
        "DP16KD": cells.get("DP16KD", 0) + cells.get("PDPW16KD", 0),
        "distributed RAM (TRELLIS_DPR16X4)": cells.get("TRELLIS_DPR16X4", 0),
        "IO (top port bits)": design.get("num_port_bits", 0),
        "PLL (EHXPLLL)": cells.get("EHXPLLL", 0),
        "DSP (MULT18X18D, ALU54B)": cells.get("MULT18X18D", 0) + cells.get("ALU54B", 0),
        "unmapped cells": unmapped,
        "cells": cells,
    }


PACKED = [
    ("LUT4 (TRELLIS_COMB)", "TRELLIS_COMB"),
    ("flip-flops (TRELLIS_FF)", "TRELLIS_FF"),
    ("EBR (DP16KD)", "DP16KD"),
    ("I/O (TRELLIS_IO)", "TRELLIS_IO"),
    ("PLL (EHXPLLL)", "EHXPLLL"),
    ("DSP (MULT18X18D)", "MULT18X18D"),
    ("distributed RAM (TRELLIS_RAMW)", "TRELLIS_RAMW"),
    ("global buffers (DCCA)", "DCCA"),
    ("edge clock dividers (CLKDIVF)", "CLKDIVF"),
]


def packed_figures(report):
    used = report.get("utilization")
    if not used:
        raise SystemExit("nextpnr report has no utilization section")
    rows = []
    for label, bel in PACKED:
        if bel not in used:
            raise SystemExit(f"nextpnr report has no {bel} figure")
        rows.append((label, used[bel]["used"], used[bel]["available"]))
    return rows


def read_clocks(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or set(rows[0]) != {"domain", "target_mhz", "net"}:
        raise SystemExit(f"{path}: expected columns domain, target_mhz, net")
    return [(row["domain"], float(row["target_mhz"]), row["net"].split("|")) for row in rows]


def bare_clock(name):
    name = re.sub(r"^(posedge |negedge )?\$glbnet\$", "", name)
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


def clock_domains(report, clocks):
    # Each domain takes the one reported clock whose net ends in one of its names.
    fmax = report.get("fmax")
    if fmax is None:
        raise SystemExit("nextpnr report has no fmax section")
    taken = set()
    rows = []
    for domain, target, nets in clocks:
        hits = [name for name in fmax
                if any(bare_clock(name) == net or bare_clock(name).endswith("." + net) for net in nets)]
        if len(hits) > 1:
            raise SystemExit(f"clock domain {domain} matches several clocks: {hits}")
        if not hits:
            rows.append({"domain": domain, "target": target, "clock": None, "achieved": None, "constraint": None})
            continue
        taken.add(hits[0])
        rows.append({"domain": domain, "target": target, "clock": hits[0],
                     "achieved": fmax[hits[0]]["achieved"], "constraint": fmax[hits[0]]["constraint"]})
    others = [{"clock": name, **fmax[name]} for name in sorted(fmax) if name not in taken]
    return rows, others


def clock_verdict(row):
    if row["clock"] is None:
        return "no clock"
    if row["constraint"] < row["target"] - 0.01:
        return "constraint below target"
    if row["achieved"] < row["target"]:
        return "FAIL"
    return "pass"


def path_summary(path):
    steps = path["path"]
    if not steps:
        return None
    return {
        "from": path["from"], "to": path["to"],
        "start": steps[0]["from"]["cell"], "end": steps[-1]["to"]["cell"],
        "end_port": steps[-1]["to"]["port"],
        "delay": sum(step["delay"] for step in steps),
        "logic_levels": sum(1 for step in steps if step["type"] == "logic"),
        "routing": sum(step["delay"] for step in steps if step["type"] == "routing"),
    }


def log_errors(lines):
    return [line for line in lines if line.startswith("ERROR")]


def latest_lines(lines, pattern):
    # nextpnr prints its frequency table after placement and again after routing, so the last line of each key wins.
    found = {}
    for line in lines:
        match = re.search(pattern, line)
        if match:
            found[match.group(1)] = line
    return list(found.values())
