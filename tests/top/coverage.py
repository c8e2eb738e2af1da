import argparse
import os
import sys
from collections import defaultdict


def read_info(path):
    """Line hits per source file from an lcov file written by verilator_coverage."""
    lines = defaultdict(dict)
    source = None
    with open(path) as info:
        for text in info:
            text = text.strip()
            if text.startswith("SF:"):
                source = os.path.normpath(text[3:])
            elif text.startswith("DA:") and source:
                number, count = text[3:].split(",")[:2]
                line = int(number)
                lines[source][line] = max(lines[source].get(line, 0), int(count))
            elif text == "end_of_record":
                source = None
    return lines


def percent(hit, found):
    return 100.0 * hit / found if found else 100.0


def main():
    parser = argparse.ArgumentParser(description="Line coverage of the RTL per unit and per module")
    parser.add_argument("info")
    parser.add_argument("--root", default="rtl")
    parser.add_argument("--minimum", type=float, default=90.0)
    parser.add_argument("--uncovered", help="write every uncovered line here")
    args = parser.parse_args()

    lines = read_info(args.info)
    files = {}
    for source, hits in lines.items():
        parts = source.split(os.sep)
        if args.root not in parts:
            continue
        relative = os.sep.join(parts[parts.index(args.root):])
        found = len(hits)
        hit = sum(1 for count in hits.values() if count > 0)
        files[relative] = (found, hit, sorted(line for line, count in hits.items() if count == 0))
    if not files:
        print("FAIL: no RTL lines in %s" % args.info)
        return 1

    units = defaultdict(lambda: [0, 0])
    print("%-40s %8s %8s %8s" % ("module", "lines", "hit", "percent"))
    for name in sorted(files):
        found, hit, _ = files[name]
        unit = name.split(os.sep)[1] if name.count(os.sep) > 1 else "."
        units[unit][0] += found
        units[unit][1] += hit
        print("%-40s %8d %8d %7.1f%%" % (name, found, hit, percent(hit, found)))
    print()
    print("%-40s %8s %8s %8s" % ("unit", "lines", "hit", "percent"))
    for unit in sorted(units):
        found, hit = units[unit]
        print("%-40s %8d %8d %7.1f%%" % ("rtl/" + unit, found, hit, percent(hit, found)))
    total_found = sum(f for f, _ in units.values())
    total_hit = sum(h for _, h in units.values())
    total = percent(total_hit, total_found)
    print("%-40s %8d %8d %7.1f%%" % ("total", total_found, total_hit, total))

    if args.uncovered:
        with open(args.uncovered, "w") as out:
            for name in sorted(files):
                missing = files[name][2]
                if not missing:
                    continue
                out.write("%s: %d lines\n" % (name, len(missing)))
                with open(name) as source:
                    text = source.read().splitlines()
                for line in missing:
                    out.write("  %5d  %s\n" % (line, text[line - 1].strip() if line <= len(text) else ""))

    print("FIGURE coverage line_coverage %.1f %% min=%g %s" % (
        total, args.minimum, "met" if total >= args.minimum else "MISSED"))
    if total < args.minimum:
        print("FAIL: line coverage %.1f %% is below %.0f %%" % (total, args.minimum))
        return 1
    print("PASS: line coverage %.1f %%" % total)
    return 0


if __name__ == "__main__":
    sys.exit(main())
