#!/usr/bin/env python3
# Hold check of nextpnr runs
import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys

CASES = "tests/cases/hold"
DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]

HEADER = re.compile(r"^Info: (\d+) Hold/min time violations \(showing (\d+) worst paths\):$")
VIOLATION = re.compile(r"^(ERROR|Warning): Hold/min time violation for "
                       r"(?:clock '([^']+)'|path '([^']+)' -> '([^']+)'):$")
ROW = re.compile(r"^Info:\s+(clk-to-clk|clk-skew|clk-to-q|source|logic|routing|setup|hold)"
                 r"\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s")
CROSS_PATH = re.compile(r"^Info: Critical path report for cross-domain path '([^']+)' -> '([^']+)':$")
CLOCK_TO_CLOCK = re.compile(r"^Info: Clock to clock delay (.+?)\s+-> (.+?)\s*: (-?\d+\.\d+) ns$")
GLOBAL = re.compile(r"^Info:\s+routing clock net (\S+) using global \d+$")
ANALYSIS = re.compile(r"^Info: (Max frequency for clock|No Fmax available)")
PATH_END = re.compile(r"^Info: -?\d+\.\d+ ns logic, -?\d+\.\d+ ns routing$")


def log(message):
    print(message, flush=True)


# ---------------------------------------------------------------- log

def read_log(path):
    """Hold verdict of one nextpnr log, with every reason it cannot be trusted."""
    result = {"path": path, "problems": [], "count": None, "violations": [], "related": [],
              "globals": set(), "allow_fail": False}
    if not os.path.exists(path):
        result["problems"].append(f"{path}: log missing")
        return result
    with open(path, errors="replace") as f:
        lines = [line.rstrip("\n") for line in f]

    for line in lines:
        m = GLOBAL.match(line)
        if m:
            result["globals"].add(m.group(1))

    # Only the analysis after routing counts. nextpnr prints the hold
    # violations there and nothing at all when there are none, so the report
    # around them must be complete before a missing count can mean zero.
    ends = [i for i, line in enumerate(lines) if line == "Info: Routing complete."]
    if not ends:
        result["problems"].append(f"{path}: no 'Routing complete.' line, the run did not finish routing")
        return result
    tail = lines[ends[-1] + 1:]
    if not any(ANALYSIS.match(line) for line in tail):
        result["problems"].append(f"{path}: no timing analysis after routing")
    if "Info: Program finished normally." not in tail:
        result["problems"].append(f"{path}: no 'Program finished normally.' line")

    index = 0
    cross = None
    shown = None
    while index < len(tail):
        line = tail[index]
        m = CROSS_PATH.match(line)
        if m:
            cross = (m.group(1), m.group(2))
        elif not line.startswith("Info:") or line.startswith("Info: Critical path report for clock"):
            cross = None
        m = ROW.match(line)
        if m and m.group(1) == "clk-to-clk" and cross is not None:
            result["related"].append((cross[0], cross[1], float(m.group(2))))
        m = CLOCK_TO_CLOCK.match(line)
        if m:
            result["related"].append((m.group(1).strip(), m.group(2).strip(), float(m.group(3))))

        m = HEADER.match(line)
        if m:
            if result["count"] is not None:
                result["problems"].append(f"{path}: two hold summaries after routing")
            result["count"] = int(m.group(1))
            shown = min(result["count"], int(m.group(2)))
        elif "Hold/min" in line and not VIOLATION.match(line):
            result["problems"].append(f"{path}: unparsed hold line '{line}'")

        m = VIOLATION.match(line)
        if m:
            result["allow_fail"] |= m.group(1) == "Warning"
            label = m.group(2) or f"{m.group(3)} -> {m.group(4)}"
            slack = None
            index += 1
            while index < len(tail) and tail[index].startswith("Info:"):
                row = ROW.match(tail[index])
                if row and row.group(1) == "hold":
                    slack = float(row.group(3))
                if PATH_END.match(tail[index]):
                    break
                index += 1
            if slack is None:
                result["problems"].append(f"{path}: hold violation for {label} without a hold row")
            else:
                result["violations"].append((label, slack))
            continue
        index += 1

    if result["count"] is None:
        result["count"] = 0
    elif len(result["violations"]) != shown:
        result["problems"].append(f"{path}: {shown} hold paths announced, {len(result['violations'])} parsed")
    return result


def faults(result):
    """Reasons the run fails the hold check; empty when it passes."""
    found = list(result["problems"])
    if result["count"]:
        found.append(f"{result['count']} hold violation(s) reported by nextpnr")
    if result["allow_fail"]:
        found.append("hold violations logged as warnings, the run used --timing-allow-fail")
    for source, destination, delay in result["related"]:
        found.append(f"derived clock: {source} -> {destination} has a clock-to-clock delay of "
                     f"{delay:.2f} ns, which nextpnr 0.11.1 applies with the wrong sign, so hold "
                     f"between them is not checked")
    return found


# ---------------------------------------------------------------- report

def trellis_cells(speed):
    """Cell timing of the installed Trellis database, the source of nextpnr's ECP5 figures."""
    roots = [os.environ.get("TRELLIS_DB", "")]
    for tool in ("nextpnr-ecp5", "ecppack"):
        found = shutil.which(tool)
        if found:
            roots.append(os.path.join(os.path.dirname(os.path.dirname(os.path.realpath(found))),
                                      "share", "trellis", "database"))
    roots += ["/usr/local/share/trellis/database", "/usr/share/trellis/database"]
    for root in roots:
        path = os.path.join(root, "ECP5", "timing", f"speed_{speed}", "cells.json")
        if root and os.path.exists(path):
            with open(path) as f:
                return json.load(f), path
    raise SystemExit(f"hold: no Trellis timing database for speed grade {speed} (looked in {roots})")


# nextpnr gives every register input of an I/O cell a setup of 0.1 ns and a
# hold of 0 instead of the database figures.
IO_REGISTER = (0.1, 0.0)


def register_times(cells):
    """Largest setup and hold (ns) per endpoint port name, over every cell type with that port."""
    times = {}
    for cell, entries in cells.items():
        kind = cell.split(":")[0]
        if kind in ("IOLOGIC", "PIO"):
            continue
        for entry in entries:
            if entry["type"] != "SetupHold" or isinstance(entry["pin"], list):
                continue
            pin = entry["pin"]
            if kind in ("SLOGICB", "SDPRAME"):
                pin = re.sub(r"^(DI|M|WD)[01]$", r"\1", pin)
            elif kind == "MULT18X18D":
                pin = {"A": "A#", "B": "B#", "CE0": "CE#", "RST0": "RST#"}.get(pin, pin)
            setup, hold = times.get(pin, (0.0, 0.0))
            times[pin] = (max(setup, entry["setup"][2] / 1000), max(hold, entry["hold"][2] / 1000))
    return times


def port_times(times, port, io_register=False):
    """(setup, hold) of an endpoint port, or None for a port the table does not know.
    The table merges cell types by port name, so a shared name gets the larger figure."""
    if io_register:
        return IO_REGISTER
    if port in times:
        return times[port]
    generic = re.sub(r"^(A|B|CE|RST)\d+$", r"\1#", port)
    return times.get(generic)


def hold_margins(report_path, global_nets, speed):
    """Earliest arrival less the hold time, per clock on the global network.

    nextpnr gives a global clock net no delay, so for such a clock the hold
    slack of an endpoint is its earliest arrival less the endpoint's hold
    time. The arrival is taken from every launch clock the report lists for
    the endpoint, which can only lower the figure."""
    with open(report_path) as f:
        report = json.load(f)
    if "detailed_net_timings" not in report:
        raise SystemExit(f"{report_path}: no detailed_net_timings, run nextpnr with --detailed-timing-report")
    times = register_times(trellis_cells(speed)[0])
    margins = {}
    unknown = collections.Counter()
    for net in report["detailed_net_timings"]:
        if net["event"] == "<async>":
            continue
        for sink in net["endpoints"]:
            event = sink["event"]
            if not event.startswith(("posedge ", "negedge ")):
                continue
            clock = event.split(" ", 1)[1]
            found = port_times(times, sink["port"], sink["cell"].endswith("$IOL"))
            if found is None:
                unknown[sink["port"]] += 1
                continue
            margin = min(sink["delay"]) - found[1]
            entry = margins.setdefault(clock, {"global": clock in global_nets, "endpoints": 0,
                                               "margin": None, "at": None})
            entry["endpoints"] += 1
            if entry["margin"] is None or margin < entry["margin"]:
                entry["margin"] = margin
                entry["at"] = (sink["cell"], sink["port"], min(sink["delay"]), found[1])
    return margins, unknown


def clock_label(net):
    return net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def check_run(log_path, report_path=None, speed=8, show=True):
    """Faults of one run, printing its hold figures."""
    result = read_log(log_path)
    found = faults(result)
    if show:
        if result["problems"]:
            log("  post-route hold analysis: not usable")
        else:
            log(f"  post-route hold analysis: {result['count']} violation(s) reported by nextpnr")
        worst = {}
        for label, slack in result["violations"]:
            worst[label] = min(worst.get(label, slack), slack)
        for label, slack in sorted(worst.items()):
            log(f"    worst reported hold slack {slack:7.2f} ns  {label}")
    if report_path is not None and not result["problems"]:
        if not os.path.exists(report_path):
            found.append(f"{report_path}: report missing")
            return found
        margins, unknown = hold_margins(report_path, result["globals"], speed)
        for port, count in sorted(unknown.items()):
            found.append(f"{report_path}: no setup or hold time known for port {port} ({count} endpoints)")
        if show:
            log(f"    {'clock':28s} {'arrivals':>9s} {'earliest':>9s} {'hold':>6s} {'margin':>7s}  endpoint")
        for clock, entry in sorted(margins.items()):
            if not entry["global"]:
                if show:
                    log(f"    {clock_label(clock):28s} {entry['endpoints']:9d}  not on the global network, "
                        f"nextpnr's own count applies")
                continue
            cell, port, earliest, hold = entry["at"]
            if show:
                log(f"    {clock_label(clock):28s} {entry['endpoints']:9d} {earliest:9.3f} {hold:6.3f} "
                    f"{entry['margin']:7.3f}  {cell}.{port}")
            # nextpnr counts a slack of exactly zero as a violation too
            if entry["margin"] <= 0:
                found.append(f"{clock_label(clock)}: earliest arrival {earliest:.3f} ns at {cell}.{port} "
                             f"is not above its hold time {hold:.3f} ns")
    return found


# ---------------------------------------------------------------- cases

def place_and_route(source, out_dir, extra=()):
    """Synthesis, placement and routing of one case; the log and report paths."""
    name = os.path.splitext(os.path.basename(source))[0] + "".join(extra).replace("-", "_")
    netlist = os.path.join(out_dir, name + ".json")
    subprocess.run(["yosys", "-q", "-l", os.path.join(out_dir, name + ".yosys.log"), "-p",
                    f"read_verilog {source}; synth_ecp5 -top case_top; write_json {netlist}"],
                   check=True, stdout=subprocess.DEVNULL)
    log_path = os.path.join(out_dir, name + ".log")
    report = os.path.join(out_dir, name + ".report.json")
    code = subprocess.run(["nextpnr-ecp5", *DEVICE, "--json", netlist, "--lpf", os.path.join(CASES, "case.lpf"),
                           "--threads", "1", "--seed", "1", "--report", report, "--detailed-timing-report",
                           "--log", log_path, "-q", *extra],
                          stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode
    return log_path, report, code


def verdict(name, found, expect):
    ok = (not found) if expect is None else any(expect in f for f in found)
    log(f"selftest {name}: {len(found)} fault(s), expected {'pass' if expect is None else 'reject'}, "
        f"{'ok' if ok else 'WRONG VERDICT'}")
    for fault in found[:3]:
        log(f"    {fault}")
    return ok


def self_test(out_dir):
    os.makedirs(out_dir, exist_ok=True)
    results = []
    logs = {}
    cases = sorted(f for f in os.listdir(CASES) if f.endswith(".v"))
    if not cases:
        raise SystemExit(f"hold: no cases in {CASES}")
    for case in cases:
        path = os.path.join(CASES, case)
        with open(path) as f:
            m = re.search(r"expect (pass|reject: (.+))$", f.readline().strip())
        if not m:
            raise SystemExit(f"{path}: first line must state 'expect pass' or 'expect reject: <text>'")
        log(f"selftest {case[:-2]}: synthesis, placement and routing")
        log_path, report, code = place_and_route(path, out_dir)
        logs[case[:-2]] = (path, log_path, report)
        log(f"selftest {case[:-2]}: nextpnr exit code {code}")
        results.append(verdict(case[:-2], check_run(log_path, report, show=True), m.group(2)))
    if "good" not in logs or "late_launch" not in logs:
        raise SystemExit(f"hold: {CASES} needs good.v and late_launch.v")

    # a log that stops after routing, before the timing report
    _, good_log, good_report = logs["good"]
    with open(good_log) as f:
        text = f.read()
    cut = os.path.join(out_dir, "cut.log")
    with open(cut, "w") as f:
        f.write(text[:text.index("Info: Routing complete.") + len("Info: Routing complete.\n")])
    results.append(verdict("cut_log", check_run(cut, good_report, show=False), "no timing analysis after routing"))

    # an arrival planted below the hold time, and a port the table does not know
    with open(good_report) as f:
        report = json.load(f)
    sink = report["detailed_net_timings"][0]["endpoints"][0]
    sink["delay"] = [0.05, 0.05]
    early = os.path.join(out_dir, "early.report.json")
    with open(early, "w") as f:
        json.dump(report, f)
    results.append(verdict("early_arrival", check_run(good_log, early, show=False), "not above its hold time"))
    sink["port"] = "XYZ"
    strange = os.path.join(out_dir, "strange.report.json")
    with open(strange, "w") as f:
        json.dump(report, f)
    results.append(verdict("unknown_port", check_run(good_log, strange, show=False), "no setup or hold time known"))

    # a log that was never written
    results.append(verdict("missing_log", check_run(os.path.join(out_dir, "none.log"), show=False), "log missing"))

    # a violation whose table lost its hold row
    source, late_log, _ = logs["late_launch"]
    with open(late_log) as f:
        lines = f.readlines()
    mangled = os.path.join(out_dir, "mangled.log")
    with open(mangled, "w") as f:
        f.writelines(line for line in lines if not re.match(r"^Info:\s+hold\s", line))
    results.append(verdict("mangled_log", check_run(mangled, show=False), "without a hold row"))

    # the same violation with failures allowed
    log("selftest allow_fail: placement and routing with --timing-allow-fail")
    allowed, _, code = place_and_route(source, out_dir, ("--timing-allow-fail",))
    log(f"selftest allow_fail: nextpnr exit code {code}")
    results.append(verdict("allow_fail", check_run(allowed, show=False), "--timing-allow-fail"))
    return results


def main():
    parser = argparse.ArgumentParser(description="Hold results of nextpnr runs")
    parser.add_argument("log", nargs="?", help="nextpnr log of a routed run")
    parser.add_argument("--report", help="report.json of the same run, written with --detailed-timing-report")
    parser.add_argument("--speed", type=int, default=8)
    parser.add_argument("--cases", action="store_true", help=f"run the cases of {CASES}")
    args = parser.parse_args()
    if args.cases:
        results = self_test("build/hold")
        passed = sum(results)
        log(f"hold: {passed} passed, {len(results) - passed} failed")
        return 0 if passed == len(results) else 1
    if not args.log:
        parser.error("give a log or --cases")
    log(f"hold: {args.log}")
    found = check_run(args.log, args.report, args.speed)
    for fault in found:
        log(f"FAULT {fault}")
    log(f"hold: {0 if found else 1} passed, {1 if found else 0} failed")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
