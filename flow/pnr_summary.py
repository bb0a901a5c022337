#!/usr/bin/env python3
# Summary of place-and-route reports
import json
import os
import sys


def main():
    folder = sys.argv[1]
    seeds = sys.argv[2:]
    reports = {}
    for seed in seeds:
        path = os.path.join(folder, f"seed{seed}", "report.json")
        if not os.path.exists(path):
            print(f"seed {seed}: no report ({path} missing)")
            continue
        with open(path) as f:
            reports[seed] = json.load(f)
    if not reports:
        sys.exit("no report to summarize")

    # clock table
    clocks = sorted({c for r in reports.values() for c in r["fmax"]})
    print("Achieved frequency (MHz) per clock and seed")
    print(f"{'clock':40s} {'target':>8s} " + " ".join(f"{'seed ' + s:>10s}" for s in reports))
    for clock in clocks:
        target = next(r["fmax"][clock]["constraint"] for r in reports.values() if clock in r["fmax"])
        row = []
        for r in reports.values():
            entry = r["fmax"].get(clock)
            if entry is None:
                row.append(f"{'-':>10s}")
            else:
                mark = "" if entry["achieved"] >= entry["constraint"] else "*"
                row.append(f"{entry['achieved']:9.2f}{mark or ' '}")
        print(f"{clock:40s} {target:8.2f} " + " ".join(row))
    print("(* below target)")

    # utilization of the first seed
    first = next(iter(reports.values()))
    print("\nUtilization")
    for bel, use in sorted(first["utilization"].items()):
        if use["used"]:
            print(f"  {bel:20s} {use['used']:6d} of {use['available']:6d}")

    # worst path per clock pair for the first seed
    print("\nWorst paths (first seed)")
    for path in first["critical_paths"]:
        steps = path["path"]
        total = sum(s["delay"] for s in steps)
        source = steps[0]["from"]["cell"] if steps else "?"
        sink = steps[-1]["to"]["cell"] if steps else "?"
        print(f"  {path['from']} -> {path['to']}: {total:.2f} ns, {len(steps)} steps")
        print(f"      from {source}")
        print(f"      to   {sink}")


if __name__ == "__main__":
    main()
