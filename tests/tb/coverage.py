#!/usr/bin/env python3
# Line coverage of the RTL from the testbench runs
import argparse
import collections
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))


def main():
    parser = argparse.ArgumentParser(description="Merge testbench coverage and report RTL line coverage.")
    parser.add_argument("runs", help="folder holding one folder per run, each with coverage.dat")
    parser.add_argument("--minimum", type=float, default=90.0, help="line coverage to reach, percent")
    parser.add_argument("--report", help="write the per-file table here too")
    args = parser.parse_args()

    # Merge every run
    data = sorted(glob.glob(os.path.join(args.runs, "*", "coverage.dat")))
    if not data:
        sys.exit("coverage: FAIL, no coverage.dat under %s" % args.runs)
    print("coverage: merging %d runs: %s" % (len(data), " ".join(os.path.basename(os.path.dirname(d)) for d in data)),
          flush=True)
    info = os.path.join(args.runs, "merged.info")
    subprocess.run(["verilator_coverage", "--write-info", info] + data, check=True)

    # Count lines per RTL file
    hit = collections.Counter()
    total = collections.Counter()
    source = None
    with open(info) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("SF:"):
                source = os.path.relpath(os.path.realpath(line[3:]), ROOT)
            elif line.startswith("DA:") and source is not None:
                _, count = line[3:].split(",")[:2]
                total[source] += 1
                hit[source] += int(count) > 0
            elif line == "end_of_record":
                source = None

    # Verilator counts lines of procedural blocks only, so a file of
    # instances and continuous assignments has no points of its own
    rtl = sorted(os.path.relpath(p, ROOT) for p in glob.glob(os.path.join(ROOT, "rtl", "**", "*.v"), recursive=True))
    procedural = set()
    for p in rtl:
        with open(os.path.join(ROOT, p)) as handle:
            text = re.sub(r"//.*|/\*.*?\*/", "", handle.read(), flags=re.S)
        if re.search(r"\b(always|initial)\b", text):
            procedural.add(p)
    missing = [p for p in rtl if total[p] == 0 and p in procedural]
    lines_hit = sum(hit[p] for p in rtl)
    lines_total = sum(total[p] for p in rtl)
    if lines_total == 0:
        sys.exit("coverage: FAIL, no RTL line in the coverage data")

    table = ["%-36s %7s %7s %7s" % ("file", "lines", "hit", "percent")]
    for p in rtl:
        if total[p]:
            table.append("%-36s %7d %7d %6.1f%%" % (p, total[p], hit[p], 100.0 * hit[p] / total[p]))
        elif p in procedural:
            table.append("%-36s %7s %7s %7s" % (p, "-", "-", "none"))
        else:
            table.append("%-36s %7s %7s %7s" % (p, "-", "-", "no blocks"))
    percent = 100.0 * lines_hit / lines_total
    table.append("%-36s %7d %7d %6.1f%%" % ("total", lines_total, lines_hit, percent))
    print("\n".join(table))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(table) + "\n")

    status = 0
    if missing:
        print("coverage: FAIL, no coverage points in %s" % ", ".join(missing))
        status = 1
    if percent < args.minimum:
        print("coverage: FAIL, %.1f%% of RTL lines hit, below %.1f%%" % (percent, args.minimum))
        status = 1
    if status == 0:
        print("coverage: PASS, %.1f%% of RTL lines hit" % percent)
    return status


if __name__ == "__main__":
    sys.exit(main())
