#!/usr/bin/env python3
"""Plants faults from a fixed list of operators and checks that the project's checks catch each.

draw: picks lines at random (seeded) and appends rows to the fault table.
run:  applies each row's fault to a copy of the tree and runs the row's check, which must fail.
"""
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

TABLE = "tests/mutations.tsv"
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check", "note"]


def op_eq_swap(text):
    if "==" in text and "===" not in text:
        return text.replace("==", "!=", 1)
    return None


def op_ne_swap(text):
    if "!=" in text and "!==" not in text:
        return text.replace("!=", "==", 1)
    return None


def op_and_or(text):
    if "&&" in text:
        return text.replace("&&", "||", 1)
    return None


def op_cond_invert(text):
    m = re.search(r"\bif\s*\((.*)\)", text)
    if not m:
        return None
    return text[:m.start(1)] + "!(" + m.group(1) + ")" + text[m.end(1):]


def op_const_inc(text):
    m = re.search(r"(\d+)'([dh])([0-9a-fA-F_]+)", text)
    if not m:
        return None
    base = 10 if m.group(2) == "d" else 16
    value = int(m.group(3).replace("_", ""), base) + 1
    if value >= 2 ** int(m.group(1)):
        value = 0
    digits = str(value) if base == 10 else format(value, "x")
    return text[:m.start(3)] + digits + text[m.end(3):]


def op_xor_to_or(text):
    m = re.search(r"(?<![\^~])\^(?![\^~=])", text)
    if not m or "//" in text[:m.start()]:
        return None
    return text[:m.start()] + "|" + text[m.end():]


def port_expression(text, port):
    start = text.find(f".{port}(")
    if start < 0:
        return None
    depth = 0
    for index in range(start + len(port) + 1, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[start + len(port) + 2:index].strip()
    return None


def op_sync_bypass(text):
    # A one-line synchronizer instance with ports d and q becomes a plain wire from d to q.
    m = re.match(r"(\s*)[A-Za-z_]\w*\s+(?:#\(.*?\)\s*)?[A-Za-z_]\w*\s*\((.*)\);\s*(?://.*)?$", text)
    if not m:
        return None
    source, target = port_expression(m.group(2), "d"), port_expression(m.group(2), "q")
    if not source or not target:
        return None
    return f"{m.group(1)}assign {target} = {source};"


def op_lpf_site(text):
    m = re.match(r'(\s*LOCATE COMP "[^"]+" SITE ")([A-Z]+)(\d+)(";.*)', text)
    if not m:
        return None
    return m.group(1) + m.group(2) + str(int(m.group(3)) + 1) + m.group(4)


def op_lpf_iotype(text):
    for a, b in (("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25"), ("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
                 ("IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33")):
        if a in text:
            return text.replace(a, b, 1)
    return None


def op_flow_speed(text):
    m = re.search(r"--speed\s+(\d)", text)
    if not m:
        return None
    return text[:m.start(1)] + ("6" if m.group(1) != "6" else "8") + text[m.end(1):]


OPERATORS = {
    "eq_swap": op_eq_swap,
    "ne_swap": op_ne_swap,
    "and_or": op_and_or,
    "cond_invert": op_cond_invert,
    "const_inc": op_const_inc,
    "xor_to_or": op_xor_to_or,
    "lpf_site": op_lpf_site,
    "lpf_iotype": op_lpf_iotype,
    "flow_speed": op_flow_speed,
    "sync_bypass": op_sync_bypass,
}
RTL_OPERATORS = ["eq_swap", "ne_swap", "and_or", "cond_invert", "const_inc", "xor_to_or"]
LPF_OPERATORS = ["lpf_site", "lpf_iotype"]
FLOW_OPERATORS = ["flow_speed"]
CROSSING_OPERATORS = ["sync_bypass"]


def read_table(path=TABLE):
    if not os.path.exists(path):
        return []
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def candidates(path, operators):
    found = []
    with open(path) as handle:
        for number, text in enumerate(handle.read().split("\n"), 1):
            stripped = text.strip()
            if not stripped or stripped.startswith("//") or stripped.startswith("#"):
                continue
            for name in operators:
                mutated = OPERATORS[name](text)
                if mutated is not None and mutated != text:
                    found.append((number, name, text, mutated))
    return found


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    groups = [(args.rtl, RTL_OPERATORS), (args.lpf, LPF_OPERATORS), (args.flow, FLOW_OPERATORS),
              (args.crossing, CROSSING_OPERATORS)]
    for files_and_checks, operators in groups:
        for item in files_and_checks or []:
            path, check = item.split(":", 1)
            pool = candidates(path, operators)
            if not pool:
                sys.exit(f"no line in {path} takes any of {operators}")
            number, name, text, mutated = rng.choice(pool)
            rows.append({"id": str(len(rows) + 1), "file": path, "line": str(number), "operator": name,
                         "original": text, "mutated": mutated, "check": check, "note": ""})
            print(f"drew {path}:{number} {name}")
    write_table(rows)


def locate(lines, row):
    # The fault follows its line if the line moved: match the original text, nearest to the old number.
    hits = [i for i, text in enumerate(lines) if text == row["original"]]
    if not hits:
        return None
    old = int(row["line"]) - 1
    return min(hits, key=lambda i: abs(i - old))


def run(args):
    rows = read_table(args.table)
    if not rows:
        sys.exit("fault table is empty")
    tracked = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    survivors = []
    for row in rows:
        if row["note"].startswith("equivalent"):
            print(f"fault {row['id']}: listed as equivalent, not run ({row['note']})")
            continue
        with tempfile.TemporaryDirectory(prefix="mutant") as work:
            for name in tracked:
                if os.path.isfile(name):
                    os.makedirs(os.path.join(work, os.path.dirname(name)), exist_ok=True)
                    shutil.copy2(name, os.path.join(work, name))
            os.makedirs(os.path.join(work, "build"), exist_ok=True)
            path = os.path.join(work, row["file"])
            with open(path) as handle:
                lines = handle.read().split("\n")
            index = locate(lines, row)
            if index is None:
                print(f"fault {row['id']}: line not found in {row['file']}: {row['original']!r}")
                survivors.append(row["id"])
                continue
            lines[index] = row["mutated"]
            with open(path, "w") as handle:
                handle.write("\n".join(lines))
            result = subprocess.run(["make", "--no-print-directory", "-C", work, row["check"]],
                                    capture_output=True, text=True, timeout=args.timeout)
            verdict = "caught" if result.returncode != 0 else "SURVIVED"
            print(f"fault {row['id']}: {row['file']}:{index + 1} {row['operator']} -> {row['check']}: {verdict}")
            reasons = [line for line in (result.stdout + result.stderr).splitlines() if "FAIL" in line]
            if result.returncode != 0:
                print(f"fault {row['id']}: " + (reasons[0][:200] if reasons else "the check stopped without a FAIL line"))
            if result.returncode == 0:
                survivors.append(row["id"])
    if survivors:
        sys.exit(f"faults not caught: {', '.join(survivors)}")
    print(f"all {len(rows)} planted faults caught")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--rtl", nargs="*", help="file:check pairs")
    drawing.add_argument("--lpf", nargs="*", help="file:check pairs")
    drawing.add_argument("--flow", nargs="*", help="file:check pairs")
    drawing.add_argument("--crossing", nargs="*", help="file:check pairs, for the synchronizer operator")
    running = sub.add_parser("run")
    running.add_argument("--timeout", type=int, default=1800)
    running.add_argument("--table", default=TABLE, help="a copy of the fault table, to run some rows alone")
    args = parser.parse_args()
    draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    main()
