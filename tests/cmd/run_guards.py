#!/usr/bin/env python3
import csv
import os
import shutil
import subprocess
import sys

UNIT = "rtl/cmd/command_unit.sv"


def run(row, sources, build, jobs):
    work = os.path.join(build, row["id"])
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    with open(UNIT) as unit_file:
        text = unit_file.read()
    if text.count(row["original"] + "\n") != 1:
        return "FAIL: guard line not found exactly once"
    with open(os.path.join(work, "command_unit.sv"), "w") as unit_file:
        unit_file.write(text.replace(row["original"] + "\n", row["mutated"] + "\n"))
    files = [os.path.join(work, "command_unit.sv") if path == UNIT else path for path in sources]
    build_log = os.path.join(work, "build.log")
    with open(build_log, "w") as log:
        built = subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", jobs,
                                "-Wno-lint", "-Wno-style", "-Irtl/pkg", "-Mdir", work, "--top-module",
                                "tb_command_unit", "-o", "tb_command_unit"] + files,
                               stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        return "FAIL: does not build, see " + build_log
    run_log = os.path.join(work, "run.log")
    with open(run_log, "w") as log:
        ran = subprocess.run([os.path.join(work, "tb_command_unit")], stdout=log, stderr=subprocess.STDOUT,
                             timeout=1200)
    with open(run_log) as log:
        output = log.read()
    if ran.returncode == 0:
        return "FAIL: the testbench passes without the guard"
    if row["failure"] not in output:
        return "FAIL: the testbench fails, but not with '%s', see %s" % (row["failure"], run_log)
    return "PASS"


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: run_guards.py TABLE BUILD_DIR JOBS SOURCES...")
    table, build, jobs, sources = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(table) as table_file:
        rows = list(csv.DictReader(table_file, delimiter="\t"))
    if not rows:
        sys.exit("FAIL: empty guard table")
    failed = 0
    for row in rows:
        result = run(row, sources, build, jobs)
        print("%-4s %-58s %s" % (row["id"], row["hazard"], result), flush=True)
        failed += result != "PASS"
    if failed:
        sys.exit("FAIL: %d of %d guards not caught" % (failed, len(rows)))
    print("PASS")


main()
