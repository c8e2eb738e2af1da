import argparse
import os
import re
import sys

# problems that a run reports when it misses a figure's bound, and nothing else
MISSES = (re.compile(r"^measure: \S+: \S+ \S*, target "),
          re.compile(r"^latency: port [AB].*: \d+ responses later than "),
          re.compile(r"^latency: port [AB] tag \d+: [\d.]+ us from .*, limit [\d.]+$"),
          re.compile(r"^rate: .*, below "))


def read_run(directory, name):
    """Figures of one run as {label: (value, unit, limits, verdict)}, the problems that are target
    misses, and the reasons the run can't be used (empty when it can)."""
    figures, misses, broken = {}, [], []
    status_path = os.path.join(directory, name + ".status")
    if not os.path.exists(status_path):
        return figures, misses, ["no exit status: the run never finished"]
    status = open(status_path).read().strip()
    if status != "0":
        broken.append("testbench exit status %s%s" % (status or "missing", " (time-out)" if status == "124" else ""))

    compare_path = os.path.join(directory, name + ".compare")
    if not os.path.exists(compare_path):
        return figures, misses, broken + ["no comparison"]
    verdict, problems, listed = None, None, []
    for text in open(compare_path).read().splitlines():
        fields = text.split()
        if fields[:1] == ["FIGURE"]:
            try:
                if len(fields) != 7 or fields[1] != name or fields[6] not in ("met", "MISSED"):
                    raise ValueError
                figures[fields[2]] = (float(fields[3]), fields[4], fields[5], fields[6])
            except ValueError:
                broken.append("unparsed figure line: %s" % text.strip())
        elif fields[:2] == ["PASS", name]:
            verdict, problems = "PASS", 0
        elif fields[:2] == ["FAIL", name]:
            verdict = "FAIL"
            found = re.match(r"FAIL \S+ \((\d+) problems\)$", text)
            problems = int(found.group(1)) if found else None
        elif verdict == "FAIL" and text.startswith("  "):
            listed.append(text.strip())

    # COMPARISON VERDICT
    if verdict is None:
        broken.append("no PASS or FAIL line in the comparison")
    elif verdict == "FAIL":
        if problems is None or problems > len(listed):
            broken.append("problems not all listed")
        for problem in listed:
            if any(pattern.match(problem) for pattern in MISSES):
                misses.append(problem)
            else:
                broken.append(problem)
    # A scenario that checks only its outcome and its latency limits prints no figures, so its
    # comparison's PASS, or its listed misses, stand alone.
    if not figures and verdict != "PASS" and not misses:
        broken.append("no figures")
    return figures, misses, broken


def table(build, names, seeds):
    lines, broken_runs, missed = [], [], 0
    for name in names:
        runs, misses_by_seed = {}, {}
        for seed in seeds:
            figures, misses, broken = read_run(os.path.join(build, "seed%s" % seed), name)
            misses_by_seed[seed] = misses
            if broken:
                broken_runs.append((name, seed, broken))
            else:
                runs[seed] = figures
            missed += len(misses) > 0 and not broken
        labels = []
        for figures in runs.values():
            labels += [label for label in figures if label not in labels]
        for seed, figures in sorted(runs.items()):
            absent = [label for label in labels if label not in figures]
            if absent:
                broken_runs.append((name, seed, ["figures missing: " + ", ".join(absent)]))
                del runs[seed]

        # ONE ROW A FIGURE
        lines.append("%s, seeds %s" % (name, " ".join(str(s) for s in seeds)))
        header = ["figure", "unit", "bound", "min", "max", "met"] + ["seed%s" % s for s in seeds]
        rows = [header]
        for label in labels:
            values = [runs[s][label] for s in seeds if s in runs]
            if not values:
                continue
            numbers = [v[0] for v in values]
            met = sum(v[3] == "met" for v in values)
            rows.append([label, values[0][1], values[0][2], "%.4g" % min(numbers), "%.4g" % max(numbers),
                         "%d/%d" % (met, len(values))]
                        + ["%.4g" % runs[s][label][0] if s in runs else "-" for s in seeds])
        if runs:
            passed = sum(not misses_by_seed[s] for s in runs)
            rows.append(["comparison", "", "", "", "", "%d/%d" % (passed, len(runs))]
                        + [("pass" if not misses_by_seed[s] else "miss") if s in runs else "-" for s in seeds])
        widths = [max(len(row[i]) for row in rows) for i in range(len(header))]
        lines += ["  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
        lines.append("")
    return lines, broken_runs, missed


def main():
    parser = argparse.ArgumentParser(description="Each figure's least and greatest value over the seeds of "
                                                 "several runs of the top-level testbench")
    parser.add_argument("build", help="folder with one seed<n> folder a seed")
    parser.add_argument("--seeds", nargs="+", required=True)
    parser.add_argument("--scenarios", nargs="+", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()
    lines, broken_runs, missed = table(args.build, args.scenarios, args.seeds)

    for name, seed, reasons in broken_runs:
        lines.append("BROKEN %s seed %s: %s" % (name, seed, "; ".join(reasons[:3])))
    if broken_runs:
        lines.append("FAIL: %d runs broken, their figures left out of the table" % len(broken_runs))
    elif missed:
        lines.append("FAIL: %d runs miss a bound (column met)" % missed)
    else:
        lines.append("PASS: every run meets its bounds")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    return 2 if broken_runs else 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
