#!/usr/bin/env python3
import argparse
import json
import sys


def top_module(design):
    for name, module in design["modules"].items():
        if int(module.get("attributes", {}).get("top", "0"), 2):
            return name, module
    sys.exit("netlist_plant: FAIL: the netlist has no top module")


def main():
    parser = argparse.ArgumentParser(description="Complement the LUT that drives one bit of a named net.")
    parser.add_argument("--json", required=True, help="synthesized netlist from synth_ecp5")
    parser.add_argument("--net", required=True, help="net name as the netlist keeps it")
    parser.add_argument("--bit", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.json) as source:
        design = json.load(source)
    top, module = top_module(design)

    # DRIVER OF THE NET
    net = module["netnames"].get(args.net)
    if net is None:
        sys.exit("netlist_plant: FAIL: %s has no net %s" % (top, args.net))
    if not 0 <= args.bit < len(net["bits"]):
        sys.exit("netlist_plant: FAIL: %s has %d bits" % (args.net, len(net["bits"])))
    bit = net["bits"][args.bit]
    drivers = [name for name, cell in module["cells"].items()
               if cell["type"] == "LUT4" and cell["connections"]["Z"] == [bit]]
    if len(drivers) != 1:
        sys.exit("netlist_plant: FAIL: %s[%d] is driven by %d LUT4s" % (args.net, args.bit, len(drivers)))

    # PLANT
    # Every INIT bit is inverted, so the fault shows on every cycle that the net is used.
    cell = module["cells"][drivers[0]]
    before = cell["parameters"]["INIT"]
    after = "".join("1" if value == "0" else "0" for value in before)
    cell["parameters"]["INIT"] = after
    with open(args.out, "w") as target:
        json.dump(design, target)
    print("netlist_plant: %s[%d] from LUT4 %s, INIT %04x changed to %04x"
          % (args.net, args.bit, drivers[0], int(before, 2), int(after, 2)))


if __name__ == "__main__":
    main()
