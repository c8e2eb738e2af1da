#!/usr/bin/env python3
"""Area by unit from the packed netlist of the whole design."""
import argparse
import collections
import json
import sys

# Unit rows: name, instance prefixes (after the generate index), estimate row of the requirements
UNITS = [
    ("LVDS port: capture, deskew, framing, credits, retransmit", 2, [("phys", "rx"), ("phys", "tx"), ("ports", "link")], 5200, 16),
    ("Command-block parser and response builder", 2, [("ports", "command")], 6400, 24),
    ("Exchange lookup, context cache, SRAM controller", 1, [("contexts",), ("sram",)], 4800, 16),
    ("Descriptor store (ECC) and walker lanes", 8, [("ports", "walker")], 15200, 64),
    ("Segment tracker and block CRC, check and generate", 4, [("ports", "tracker"), ("ports", "generator"), ("ports", "crc_link")], 10400, 16),
    ("Back-end bus interface and staging FIFOs", 1, [("backend",), ("backend_pins",)], 3400, 8),
    ("Registers, counters, error log, link supervisor", 1, [("registers",)], 2600, 2),
    ("Port streams (not in the estimate)", 2, [("ports", "streams")], None, None),
    ("Clocks, resets and crossings at the top (not in the estimate)", 1, [("clocks",), ("",)], None, None),
]
UNASSIGNED = len(UNITS) - 1
KINDS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")


def unit_of(name):
    parts = name.split(".")
    head = parts[0].split("[")[0]
    second = parts[1].split("[")[0] if len(parts) > 1 else ""
    for row, (_, _, prefixes, _, _) in enumerate(UNITS):
        for prefix in prefixes:
            if prefix == ("",):
                continue
            if head == prefix[0] and (len(prefix) == 1 or second == prefix[1]):
                return row
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--packed", required=True, help="netlist written by nextpnr-ecp5 --pack-only --write")
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", required=True, help="commit or run that the figures come from")
    args = parser.parse_args()

    with open(args.packed) as handle:
        netlist = json.load(handle)
    modules = netlist.get("modules", {})
    if len(modules) != 1:
        sys.exit(f"area_table: expected one module in {args.packed}, found {len(modules)}")
    cells = next(iter(modules.values()))["cells"]
    if not cells:
        sys.exit("area_table: the packed netlist has no cells")

    # Cells that the packer made (carry-chain splits) carry no hierarchy in their names, so they go
    # to the unit of a net they drive or read.
    net_unit = {}
    for net_name, net in next(iter(modules.values()))["netnames"].items():
        row = unit_of(net_name.lstrip("\\"))
        if row is not None:
            for bit in net["bits"]:
                net_unit.setdefault(bit, row)

    assigned = {}
    pending = []
    for name, cell in cells.items():
        row = unit_of(name.lstrip("\\"))
        if row is None:
            rows = [net_unit[bit] for bits in cell["connections"].values() for bit in bits if bit in net_unit]
            row = collections.Counter(rows).most_common(1)[0][0] if rows else None
        if row is None:
            pending.append(name)
        else:
            assigned[name] = row

    # A carry feed-out cell sees only nets the packer made, so it takes the unit of a neighbouring cell.
    bit_cells = collections.defaultdict(list)
    for name, cell in cells.items():
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    bit_cells[bit].append(name)
    for _ in range(8):
        still = []
        for name in pending:
            rows = [assigned[other] for bits in cells[name]["connections"].values() for bit in bits
                    if isinstance(bit, int) for other in bit_cells[bit] if other in assigned]
            if rows:
                assigned[name] = collections.Counter(rows).most_common(1)[0][0]
            else:
                still.append(name)
        pending = still

    counts = [collections.Counter() for _ in UNITS]
    totals = collections.Counter()
    for name, cell in cells.items():
        kind = cell["type"]
        if kind not in KINDS:
            continue
        counts[assigned.get(name, UNASSIGNED)][kind] += 1
        totals[kind] += 1

    if totals["TRELLIS_COMB"] == 0:
        sys.exit("area_table: no TRELLIS_COMB cells; is this a packed netlist?")

    header = ["Unit", "Copies", "Logic cells", "Flip-flops", "LUT RAM", "EBR", "Estimate LUTs", "Estimate EBR"]
    rows = []
    for (title, copies, _, lut_estimate, ebr_estimate), count in zip(UNITS, counts):
        rows.append([title, str(copies), f"{count['TRELLIS_COMB']:,}", f"{count['TRELLIS_FF']:,}",
                     f"{count['TRELLIS_RAMW']:,}", str(count["DP16KD"]),
                     f"{lut_estimate:,}" if lut_estimate else "", str(ebr_estimate) if ebr_estimate else ""])
    rows.append(["Total", "", f"{totals['TRELLIS_COMB']:,}", f"{totals['TRELLIS_FF']:,}",
                 f"{totals['TRELLIS_RAMW']:,}", str(totals["DP16KD"]), "48,000", "146"])

    widths = [max(len(header[i]), *(len(r[i]) for r in rows)) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    lines = [f".. Generated by scripts/area_table.py from the packed netlist of {args.label}.", "", rule,
             " ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += [" ".join(c.ljust(w) for c, w in zip(r, widths)) for r in rows]
    lines.append(rule)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
