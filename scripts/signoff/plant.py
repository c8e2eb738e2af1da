#!/usr/bin/env python3
import argparse
import csv
import os
import shutil
import sys

INPUTS = {"json": "routed.json", "sdf": "routed.sdf", "lpf": "case.lpf", "clocks": "clocks.tsv", "source": "case.sv",
          "controller": "sram_controller.sv"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plants", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--routed", required=True, help="folder with routed.json and routed.sdf")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--source", help="the design's source, for a plant in it")
    parser.add_argument("--controller", help="the SRAM controller's source, for a plant in it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.plants, newline="") as handle:
        rows = {row["name"]: row for row in csv.DictReader(handle, delimiter="\t", quoting=csv.QUOTE_NONE)}
    if args.name not in rows:
        raise SystemExit(f"plant: no plant named {args.name}")
    plant = rows[args.name]
    sources = {"json": os.path.join(args.routed, "routed.json"), "sdf": os.path.join(args.routed, "routed.sdf"),
               "lpf": args.lpf, "clocks": args.clocks}
    if plant["file"] == "source":
        if not args.source:
            raise SystemExit(f"plant {args.name}: a plant in the source needs --source")
        sources["source"] = args.source
    if plant["file"] == "controller":
        if not args.controller:
            raise SystemExit(f"plant {args.name}: a plant in the SRAM controller needs --controller")
        sources["controller"] = args.controller
    os.makedirs(args.out, exist_ok=True)
    for kind, source in sources.items():
        target = os.path.join(args.out, INPUTS[kind])
        if kind != plant["file"]:
            shutil.copyfile(source, target)
            continue
        with open(source) as handle:
            lines = handle.readlines()
        hits = [index for index, line in enumerate(lines) if plant["find"] in line]
        if len(hits) != 1:
            raise SystemExit(f"plant {args.name}: '{plant['find']}' is in {len(hits)} lines of {source}, expected one")
        if plant["replace"] == "-":
            del lines[hits[0]]
        else:
            lines[hits[0]] = lines[hits[0]].replace(plant["find"], plant["replace"])
        with open(target, "w") as handle:
            handle.writelines(lines)
    print(plant["expect"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
