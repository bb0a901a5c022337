#!/usr/bin/env python3
# Release verdicts
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_check  # noqa: E402

SEEDS_REPORTED = 4

# nextpnr reports clk_ref under the output net of its DCCA, and it does not
# time the forwarded clocks, which reach only the edge clocks of the I/O logic.
REPORT_NAME = {"clk_ref_global": "clk_ref"}
UNTIMED = {"fe_l_clk": "forwarded clock, edge clocks into IDDRX2F only",
           "fe_r_clk": "forwarded clock, edge clocks into IDDRX2F only"}
FORBIDDEN = ("--timing-allow-fail", "--allow-unconstrained", "--ignore-loops", "--ignore-rel-clk")

FREQUENCY = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;', re.I)
RESULT = re.compile(r"(\d+) passed, (\d+) failed")


def log(message):
    print(message, flush=True)


def lpf_clocks(path):
    clocks = {}
    with open(path) as f:
        for line in f:
            m = FREQUENCY.match(line.strip())
            if m:
                clocks[m.group(2)] = float(m.group(3))
            elif line.lstrip().upper().startswith("FREQUENCY"):
                raise SystemExit(f"{path}: unparsed FREQUENCY line '{line.strip()}'")
    if not clocks:
        raise SystemExit(f"{path}: no FREQUENCY constraint")
    return clocks


def clock_label(name):
    name = name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    return REPORT_NAME.get(name, name)


# ---------------------------------------------------------------- one seed

def judge_seed(folder, seed, targets, speed):
    """Routing, setup and hold of one seed: (routed, faults, achieved per clock)."""
    path = os.path.join(folder, f"seed{seed}")
    report_path = os.path.join(path, "report.json")
    log_path = os.path.join(path, "nextpnr.log")
    faults = []

    # Refuse a run whose command line relaxed the timing
    command_path = os.path.join(path, "command.txt")
    if not os.path.exists(command_path):
        faults.append(f"{command_path} missing, the options of the run are unknown")
    else:
        with open(command_path) as f:
            command = f.read()
        for option in FORBIDDEN:
            if option in command:
                faults.append(f"run used {option}")

    routed = False
    if os.path.exists(log_path):
        with open(log_path, errors="replace") as f:
            text = f.read()
        routed = "Info: Routing complete." in text
        if re.search(r"^Warning: Max frequency for clock .*FAIL", text, re.M):
            faults.append("setup failures logged as warnings, the run used --timing-allow-fail")
    if not routed:
        faults.append("did not finish routing")
    if not os.path.exists(report_path):
        faults.append(f"{report_path} missing")
        return routed, faults, {}

    # Judge every clock against the LPF, or against the report's own constraint
    # where that is higher, since the LPF rounds 133.333 MHz
    with open(report_path) as f:
        fmax = json.load(f).get("fmax", {})
    achieved = {}
    for name, entry in fmax.items():
        label = clock_label(name)
        achieved[label] = entry["achieved"]
        if label not in targets:
            faults.append(f"{label}: reported clock without a FREQUENCY in the LPF")
            continue
        limit = max(targets[label], entry["constraint"])
        if entry["achieved"] < limit:
            faults.append(f"{label}: {entry['achieved']:.2f} MHz below {limit:.2f} "
                          f"(LPF {targets[label]:.2f}, routed against {entry['constraint']:.2f})")
    for label in targets:
        if label not in achieved and label not in UNTIMED:
            faults.append(f"{label}: constrained in the LPF but not in the report")

    if routed:
        faults += hold_check.check_run(log_path, report_path, speed, show=False)
        if not os.path.exists(os.path.join(path, "gmunden.bit")):
            faults.append("no bitstream packed")
    return routed, faults, achieved


def judge_pnr(folder, seeds, lpf, speed):
    """The release rule over the reported seeds; the list of faults."""
    targets = lpf_clocks(lpf)
    faults = []
    if len(seeds) < SEEDS_REPORTED:
        faults.append(f"{len(seeds)} seeds given, the release reports {SEEDS_REPORTED}")
    results = {}
    for seed in seeds:
        results[seed] = judge_seed(folder, seed, targets, speed)

    # Seed table
    clocks = [c for c in targets if c not in UNTIMED]
    log(f"pnr: {folder}, grade {speed}, seeds {' '.join(seeds)} (committed seed {seeds[0]}), "
        f"clocks judged against {lpf}")
    log(f"  {'clock':12s} {'LPF MHz':>8s} " + " ".join(f"{'seed ' + s:>10s}" for s in seeds))
    for clock in clocks:
        row = []
        for seed in seeds:
            value = results[seed][2].get(clock)
            row.append(f"{'-':>10s}" if value is None else
                       f"{value:9.2f}{'*' if value < targets[clock] else ' '}")
        log(f"  {clock:12s} {targets[clock]:8.2f} " + " ".join(row))
    log("  (* below the LPF)")

    meets = []
    for seed in seeds:
        routed, seed_faults, _ = results[seed]
        state = "meets every clock and hold" if not seed_faults else "misses"
        log(f"  seed {seed}: {'routed' if routed else 'NOT ROUTED'}, {state}")
        for fault in seed_faults:
            log(f"      {fault}")
        # A seed that does not route is reported and listed; the rule asks for
        # the committed seed and one other, not for every seed to route
        if not routed:
            log(f"  listed miss seed {seed} did not route")
        elif not seed_faults:
            meets.append(seed)
        # options that relax the timing fail the release whichever seed used them
        for fault in seed_faults:
            if "used --" in fault or "options of the run" in fault or fault == "no bitstream packed":
                faults.append(f"seed {seed}: {fault}")

    committed, others = seeds[0], seeds[1:]
    if committed not in meets:
        faults.append(f"committed seed {committed} does not meet every clock and hold")
    if not any(s in meets for s in others):
        faults.append(f"no seed besides {committed} meets every clock and hold")
    return faults, meets


# ---------------------------------------------------------------- release summary

def judge_part(folder, name):
    """A part's verdict from its exit status and log: (state, result line, listed misses)."""
    status_path = os.path.join(folder, name + ".status")
    log_path = os.path.join(folder, name + ".log")
    if not os.path.exists(status_path) or not os.path.exists(log_path):
        return "FAIL", "did not run (no exit status or log)", []
    with open(status_path) as f:
        status = f.read().strip()
    with open(log_path, errors="replace") as f:
        lines = f.read().splitlines()
    results = [line.strip() for line in lines if RESULT.search(line)]
    misses = [line.strip() for line in lines if re.match(r"^\s*(MISS|listed miss)\b", line)]
    result = results[-1] if results else "no 'N passed, N failed' line"
    state = "PASS" if status == "0" and results else "FAIL"
    return state, f"{result} (exit {status})", misses


def summary(folder, parts, out):
    lines = [f"Release verdicts, {folder}", ""]
    failed = 0
    for name in parts:
        state, result, misses = judge_part(folder, name)
        failed += state != "PASS"
        lines.append(f"{state}  {name}: {result}")
        for miss in misses:
            lines.append("      listed miss " + re.sub(r"^(MISS|listed miss)\s+", "", miss))
    passed = len(parts) - failed
    lines += ["", f"release: {passed} passed, {failed} failed"]
    with open(out, "w") as f:
        f.write("\n".join(lines) + "\n")
    for line in lines:
        log(line)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Verdicts of make release")
    commands = parser.add_subparsers(dest="command", required=True)
    pnr = commands.add_parser("pnr", help="judge the seeds of one place-and-route folder")
    pnr.add_argument("folder")
    pnr.add_argument("seeds", nargs="+", help="reported seeds, the committed seed first")
    pnr.add_argument("--lpf", default="constraints/gmunden.lpf")
    pnr.add_argument("--speed", type=int, required=True)
    total = commands.add_parser("summary", help="write the verdict of every release part")
    total.add_argument("folder")
    total.add_argument("parts", nargs="+")
    total.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "summary":
        return summary(args.folder, args.parts, args.out)
    if not os.path.isdir(args.folder):
        log(f"pnr: {args.folder} missing")
        log("pnr: 0 passed, 1 failed")
        return 1
    faults, meets = judge_pnr(args.folder, args.seeds, args.lpf, args.speed)
    log(f"pnr: seeds meeting every clock and hold: {' '.join(meets) or 'none'}")
    for fault in faults:
        log(f"FAULT {fault}")
    log(f"pnr: {0 if faults else 1} passed, {1 if faults else 0} failed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
