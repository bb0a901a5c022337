#!/usr/bin/env python3
# Summary of place-and-route reports
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_check  # noqa: E402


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
    if reports:
        setup_summary(reports)
    else:
        print("no report to summarize")

    # hold of every seed, including those without a report
    failed = hold_summary(folder, seeds)
    for seed, fault in failed:
        print(f"FAULT seed {seed}: {fault}")
    seeds_failed = len({seed for seed, _ in failed})
    print(f"hold: {len(seeds) - seeds_failed} passed, {seeds_failed} failed")
    return 1 if failed or not reports else 0


def setup_summary(reports):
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


def hold_summary(folder, seeds):
    """Hold result of every seed. A seed without a usable post-route analysis fails."""
    m = re.search(r"grade(\d)", os.path.abspath(folder))
    if not m:
        sys.exit(f"{folder}: cannot tell the speed grade from the folder name")
    speed = int(m.group(1))
    print(f"\nHold (nextpnr's post-route analysis, and each clock's earliest arrival against the "
          f"grade-{speed} hold times)")
    failed = []
    for seed in seeds:
        print(f"seed {seed}:")
        path = os.path.join(folder, f"seed{seed}")
        for fault in hold_check.check_run(os.path.join(path, "nextpnr.log"), os.path.join(path, "report.json"), speed):
            failed.append((seed, fault))
    return failed


if __name__ == "__main__":
    sys.exit(main())
