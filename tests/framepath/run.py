#!/usr/bin/env python3
"""Frame-path runner."""

import argparse
import os
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

CONTROL_KEYS = {"must_fail", "wall_limit_s"}

print_lock = threading.Lock()


def say(line):
    with print_lock:
        print(line, flush=True)


def read_case(path):
    settings = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            parts = line.split()
            if len(parts) != 2:
                raise ValueError(f"{path}:{number}: expected 'key value', got {line!r}")
            settings[parts[0]] = parts[1]
    return settings


def read_misses(path):
    misses = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            parts = line.split(None, 2)
            if len(parts) < 3:
                raise ValueError(f"{path}:{number}: expected 'case check reason'")
            misses[(parts[0], parts[1])] = parts[2]
    return misses


def run_case(path, binary, runs, misses):
    name = os.path.splitext(os.path.basename(path))[0]
    outcome = {"name": name, "failed": [], "missed": [], "measures": [], "wall": 0.0}
    try:
        settings = read_case(path)
    except (OSError, ValueError) as error:
        outcome["failed"].append(f"case file: {error}")
        return outcome

    folder = os.path.join(runs, name)
    os.makedirs(folder, exist_ok=True)
    args = [binary] + [f"+{k}={v}" for k, v in settings.items() if k not in CONTROL_KEYS]
    wall_limit = float(settings.get("wall_limit_s", 1800))
    must_fail = settings.get("must_fail")

    say(f"[{name}] start: {' '.join(args[1:])}")
    checks = {}
    result = None
    start = time.monotonic()
    with open(os.path.join(folder, "sim.log"), "w") as log:
        process = subprocess.Popen(args, cwd=folder, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(wall_limit, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            line = line.rstrip()
            if line.startswith("CHECK "):
                parts = line.split(None, 3)
                if len(parts) < 3 or parts[2] not in ("PASS", "FAIL"):
                    outcome["failed"].append(f"unparsed line: {line}")
                else:
                    checks[parts[1]] = (parts[2] == "PASS", parts[3] if len(parts) > 3 else "")
            elif line.startswith("RESULT "):
                result = line.split()[1]
            elif line.startswith("MEASURE "):
                outcome["measures"].append(line[8:])
            say(f"[{name}] {line}")
        code = process.wait()
        timer.cancel()
    outcome["wall"] = time.monotonic() - start

    if time.monotonic() - start >= wall_limit:
        outcome["failed"].append(f"killed after its wall limit of {wall_limit:.0f} s")
    if code != 0:
        outcome["failed"].append(f"simulator exit code {code}")
    if result is None:
        outcome["failed"].append("no RESULT line")
    if not checks:
        outcome["failed"].append("no CHECK lines")

    if must_fail:
        # a planted fault: the run must end and the named check must fail
        if must_fail not in checks:
            outcome["failed"].append(f"check {must_fail} not reported")
        elif checks[must_fail][0]:
            outcome["failed"].append(f"planted fault not caught: {must_fail} passed")
        else:
            say(f"[{name}] planted fault caught: {must_fail} failed as it must")
        return outcome

    for check, (passed, detail) in checks.items():
        reason = misses.get((name, check))
        if passed and reason:
            outcome["failed"].append(f"{check} passes but is listed as a miss; remove it from the list")
        elif not passed and reason:
            outcome["missed"].append(f"{check} ({detail}): listed, {reason}")
        elif not passed:
            outcome["failed"].append(f"{check}: {detail}")
    for (case, check), reason in misses.items():
        if case == name and check not in checks:
            outcome["failed"].append(f"listed check {check} was not reported")
    return outcome


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--misses", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("cases", nargs="+")
    options = parser.parse_args()

    if not os.access(options.binary, os.X_OK):
        say(f"framepath: no simulator at {options.binary}")
        say("framepath: 0 passed, 1 failed")
        return 1
    misses = read_misses(options.misses)

    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        outcomes = list(pool.map(lambda c: run_case(c, options.binary, options.runs, misses),
                                 options.cases))

    passed = failed = missed = 0
    say("")
    for outcome in outcomes:
        say(f"{outcome['name']}: {outcome['wall']:.1f} s wall time")
        for measure in outcome["measures"]:
            say(f"  {measure}")
        for line in outcome["missed"]:
            say(f"  MISS {line}")
        for line in outcome["failed"]:
            say(f"  FAIL {line}")
        if outcome["failed"]:
            failed += 1
            say(f"{outcome['name']}: FAILED")
        elif outcome["missed"]:
            missed += 1
            say(f"{outcome['name']}: listed miss")
        else:
            passed += 1
            say(f"{outcome['name']}: passed")
    if missed:
        say(f"framepath: {missed} of the failed cases are listed misses")
    say(f"framepath: {passed} passed, {failed + missed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
