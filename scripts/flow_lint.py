#!/usr/bin/env python3
"""Verilator lint of the whole RTL under adapter_top, or of each unit's top module until adapter_top exists."""
import argparse
import os
import re
import subprocess
import sys


def unit_tops(rst):
    # The units table of the microarchitecture note lists each folder with its modules.
    with open(rst) as handle:
        text = handle.read()
    units = []
    for block in re.split(r"\n   \* - ", text):
        folder = re.search(r"``(rtl/[a-z_]+)``", block)
        if not folder:
            continue
        modules_line = block.split("\n     - ")[1] if "\n     - " in block else ""
        modules = re.findall(r"``([a-z_0-9]+)``", modules_line)
        units.append((folder.group(1), modules))
    if not units:
        raise SystemExit(f"{rst}: no unit table found")
    return units


def declares(path, module):
    with open(path) as handle:
        return re.search(rf"^\s*module\s+{module}\b", handle.read(), re.MULTILINE) is not None


def lint(top, sources, waivers, libraries, cells):
    command = ["verilator", "--lint-only", "-Wall", "--top-module", top]
    command += [item for folder in libraries for item in ("-y", folder)]
    command += (["-v", cells] if cells else []) + waivers + sources
    print(" ".join(command), flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    output = (result.stdout + result.stderr).strip()
    if output:
        print(output)
    return result.returncode == 0 and "%Warning" not in output and "%Error" not in output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", action="append", default=[])
    parser.add_argument("--waiver", action="append", default=[])
    parser.add_argument("--cells", help="vendor primitive declarations")
    parser.add_argument("--models", help="folder of primitive models, for primitives that --cells lacks")
    parser.add_argument("--top")
    parser.add_argument("--full-top")
    parser.add_argument("--units")
    args = parser.parse_args()
    if not args.source:
        raise SystemExit("lint: no sources")
    missing = [path for path in args.source + args.waiver + ([args.cells] if args.cells else [])
               if not os.path.isfile(path)]
    if missing:
        raise SystemExit(f"lint: missing files {missing}")

    if args.top:
        jobs = [(args.top, args.source)]
    elif args.full_top and os.path.exists(args.full_top):
        top = os.path.splitext(os.path.basename(args.full_top))[0]
        if not declares(args.full_top, top):
            raise SystemExit(f"lint: FAIL: {args.full_top} does not declare module {top}")
        jobs = [(top, args.source)]
    elif args.units:
        print(f"lint: {args.full_top} does not exist yet, so each unit's top module is linted alone")
        shared = [path for path in args.source if path.startswith("rtl/pkg/") and path.endswith("_pkg.sv")]
        jobs, absent = [], []
        for folder, modules in unit_tops(args.units):
            own = [path for path in args.source if path.startswith(folder + "/")]
            files = sorted(own, key=lambda path: not path.endswith("_pkg.sv"))
            for module in modules:
                if any(declares(path, module) for path in files):
                    jobs.append((module, shared + files))
                else:
                    absent.append(f"{folder}/{module}")
        for name in absent:
            print(f"lint: NOT BUILT: {name} has no module yet and is not linted")
    else:
        raise SystemExit("lint: give --top, --full-top or --units")

    # Other units' folders are libraries, so a unit that uses a module of another folder finds it.
    libraries = sorted({os.path.dirname(path) for path in args.source}) + ([args.models] if args.models else [])
    failed = [top for top, sources in jobs if not lint(top, sources, args.waiver, libraries, args.cells)]
    for top in failed:
        print(f"lint: FAIL: {top}")
    print(f"lint: {len(jobs) - len(failed)} of {len(jobs)} top modules clean")
    return 1 if failed or not jobs else 0


if __name__ == "__main__":
    sys.exit(main())
