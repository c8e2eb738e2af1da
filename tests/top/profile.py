#!/usr/bin/env python3
import argparse
import sys


def read(path):
    snapshots, order = {}, []
    unwritten, current = None, None
    with open(path) as lines:
        for number, text in enumerate(lines, 1):
            fields = text.split()
            if not fields:
                continue
            kind, label = fields[0], fields[1]
            # a mark logged twice keeps its first snapshot, as the comparator keeps its first time
            if kind == "profile":
                current = None
                if label not in snapshots:
                    order.append(label)
                    current = snapshots[label] = {"time": int(fields[2]), "cycles": int(fields[4]),
                                                  "handshake": {}, "state": {}}
            elif kind == "handshake" and len(fields) == 7:
                if current is not None:
                    current["handshake"][fields[2]] = [int(value) for value in fields[3:7]]
            elif kind == "state":
                if current is not None:
                    current["state"][fields[2]] = {
                        name: int(count) for name, count in (item.split("=") for item in fields[3:])}
            elif kind == "sram_unwritten_reads":
                unwritten = " ".join(fields[1:])
            else:
                sys.exit("%s:%d: cannot parse '%s'" % (path, number, text.strip()))
    return snapshots, order, unwritten


def main():
    parser = argparse.ArgumentParser(description="handshake and state counts of port A between two marks")
    parser.add_argument("profile")
    parser.add_argument("--from", dest="first", help="mark that opens the window (default: begin, else the first)")
    parser.add_argument("--to", dest="last", help="mark that closes the window (default: end, else finish)")
    parser.add_argument("--per", type=float, help="also give cycles per unit of work, for this many units")
    parser.add_argument("--states", type=float, default=1.0, help="hide states below this percentage")
    args = parser.parse_args()

    snapshots, order, unwritten = read(args.profile)
    if not order:
        sys.exit("FAIL: no snapshot in %s" % args.profile)
    first = args.first or ("begin" if "begin" in snapshots else order[0])
    last = args.last or ("end" if "end" in snapshots else order[-1])
    for label in (first, last):
        if label not in snapshots:
            sys.exit("FAIL: no snapshot at mark %s (marks: %s)" % (label, " ".join(order)))
    start, end = snapshots[first], snapshots[last]
    cycles = end["cycles"] - start["cycles"]
    if cycles <= 0:
        sys.exit("FAIL: no core cycles between %s and %s" % (first, last))
    print("window %s to %s: %d core cycles, %.3f us" % (first, last, cycles, (end["time"] - start["time"]) / 1e6))

    print("\n%-26s %10s %8s %8s %8s %8s %10s" % ("handshake", "transfers", "busy %", "stall %", "starve %",
                                                 "idle %", "cyc/xfer"))
    for name, counts in end["handshake"].items():
        before = start["handshake"].get(name, [0, 0, 0, 0])
        delta = [after - earlier for after, earlier in zip(counts, before)]
        per = "%10.1f" % (cycles / delta[0]) if delta[0] else "%10s" % "-"
        print("%-26s %10d %8.1f %8.1f %8.1f %8.1f %s" % (name, delta[0], *(100.0 * d / cycles for d in delta), per))

    if unwritten:
        print("\nSRAM reads of unwritten words over the run: %s" % unwritten)

    print("\nstate occupancy (%)")
    for name, counts in end["state"].items():
        before = start["state"].get(name, {})
        delta = {state: count - before.get(state, 0) for state, count in counts.items()}
        shown = ["%s %.1f" % (state, 100.0 * count / cycles) for state, count in
                 sorted(delta.items(), key=lambda item: -item[1]) if 100.0 * count / cycles >= args.states]
        print("  %-22s %s" % (name, ", ".join(shown)))
        if args.per:
            busy = sum(count for state, count in delta.items() if state != "IDLE")
            print("  %-22s %.1f cycles not IDLE per unit" % ("", busy / args.per))


if __name__ == "__main__":
    main()
