#!/usr/bin/env python3
"""Build the post-processing testbenches, run every case and compare."""

import os
import shutil
import subprocess
import sys
import time

import numpy as np

import cases_cf
import cases_chain
import cases_envelope
import cases_framer

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.environ.get("POST_BUILD", os.path.join(ROOT, "build", "post", "sim"))
RTL = os.environ.get("POST_RTL", os.path.join(ROOT, "rtl", "post"))
MODELS = os.path.join(ROOT, "sim", "ecp5")
TIMEOUT = 120

BENCHES = {
    "cf": ("tb_cf_window", ["cf_window.v", "cf_quotient.v", "pair_delay.v"]),
    "env": ("tb_envelope", ["envelope.v", "isqrt_pipe.v"]),
    "frm": ("tb_framer", ["framer.v"]),
    "chain": ("tb_post_chain", ["cf_window.v", "cf_quotient.v", "pair_delay.v", "envelope.v",
                                "isqrt_pipe.v", "framer.v"]),
}


def compile_bench(unit):
    top, sources = BENCHES[unit]
    binary = os.path.join(BUILD, top + ".vvp")
    command = ["iverilog", "-g2005", "-Wall", "-o", binary, "-s", top, os.path.join(HERE, top + ".v")]
    command += [os.path.join(RTL, name) for name in sources]
    if "cf_quotient.v" in sources:
        command.append(os.path.join(MODELS, "MULT18X18D.v"))
    result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    if result.returncode != 0:
        raise RuntimeError("iverilog failed for %s:\n%s" % (top, result.stderr))
    return binary


def simulate(binary, case_in, case_out, extra=()):
    command = ["vvp", "-n", binary, "+in=" + case_in, "+out=" + case_out] + list(extra)
    result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    if result.returncode != 0 or "ERROR" in result.stdout:
        raise RuntimeError("simulation failed:\n%s%s" % (result.stdout, result.stderr))


def read_log(path):
    """Rows of the output log as integer tuples; the END line must be present."""
    rows, ended = [], False
    with open(path) as log:
        for line in log:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "END":
                ended = True
                continue
            rows.append(tuple(int(f) for f in fields))
    if not ended:
        raise RuntimeError("output log %s has no END line" % path)
    return rows


def compare_rows(expected, got, labels):
    """Return a list of mismatch descriptions (empty when equal)."""
    problems = []
    for index, (want, have) in enumerate(zip(expected, got)):
        if want != have:
            fields = ", ".join("%s %s/%s" % (label, w, h) for label, w, h in zip(labels, want, have) if w != h)
            problems.append("output %d: expected/got %s" % (index, fields))
            if len(problems) >= 5:
                break
    if len(expected) != len(got):
        problems.append("expected %d outputs, got %d" % (len(expected), len(got)))
    return problems


def run_cf(binary, name, rng):
    stream = cases_cf.build(name, rng)
    case_in = os.path.join(BUILD, name + ".in")
    case_out = os.path.join(BUILD, name + ".out")
    stream.write(case_in)
    simulate(binary, case_in, case_out)
    got = [(row[0] - 1,) + row[1:] for row in read_log(case_out)]
    return compare_rows(stream.expected, got, ("cycle", "first", "last", "line", "y0", "y1")), len(stream.expected)


def run_envelope(binary, name, rng):
    stream = cases_envelope.build(name, rng)
    case_in = os.path.join(BUILD, name + ".in")
    case_out = os.path.join(BUILD, name + ".out")
    stream.write(case_in)
    simulate(binary, case_in, case_out)
    got = [(row[0] - 1,) + row[1:] for row in read_log(case_out)]
    return compare_rows(stream.expected, got, ("cycle", "first", "last", "line", "data")), len(stream.expected)


def read_frame_log(case_out):
    log = []
    with open(case_out) as out:
        for line in out:
            fields = line.split()
            if fields and fields[0] in "WDL":
                # the log shows a word one cycle after the row that presented it
                values = [int(f) for f in fields[1:]] + [0, 0, 0]
                log.append((fields[0], values[0] - 1, values[1], values[2], values[3]))
            elif fields and fields[0] != "END":
                raise RuntimeError("unparsed log line: " + line.strip())
    if not any(line.startswith("END") for line in open(case_out)):
        raise RuntimeError("output log %s has no END line" % case_out)
    return log


def run_framer(binary, name, rng):
    stream = cases_framer.build(name, rng)
    case_in = os.path.join(BUILD, name + ".in")
    case_headers = os.path.join(BUILD, name + ".headers")
    case_out = os.path.join(BUILD, name + ".out")
    stream.write(case_in, case_headers)
    simulate(binary, case_in, case_out, ["+headers=" + case_headers])
    log = read_frame_log(case_out)
    words = sum(len(f.words) for f in stream.frames)
    return cases_framer.check(stream, log), words


def run_chain(binary, name, rng):
    stream = cases_chain.build(name, rng)
    case_in = os.path.join(BUILD, name + ".in")
    case_out = os.path.join(BUILD, name + ".out")
    cases_chain.write(stream, case_in)
    simulate(binary, case_in, case_out)
    log = read_frame_log(case_out)
    return cases_framer.check(stream, log), len(stream.frames[0].words)


def main():
    os.makedirs(BUILD, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print("FAIL: %s is not installed" % tool)
            print("0 passed, 1 failed")
            return 1
    passed = failed = 0
    plan = [("cf", name, run_cf) for name in cases_cf.NAMES]
    plan += [("env", name, run_envelope) for name in cases_envelope.NAMES]
    plan += [("frm", name, run_framer) for name in cases_framer.NAMES]
    plan += [("chain", name, run_chain) for name in cases_chain.NAMES]
    binaries = {}
    for unit, name, runner in plan:
        started = time.time()
        try:
            if unit not in binaries:
                print("compiling %s" % BENCHES[unit][0], flush=True)
                binaries[unit] = compile_bench(unit)
            rng = np.random.default_rng(sum(map(ord, name)))
            problems, count = runner(binaries[unit], name, rng)
            expect_failure = name.endswith("bad_golden")
            if expect_failure:
                ok = bool(problems)
                detail = ("corrupted expectation caught: " + problems[0]) if ok else "corrupted expectation NOT caught"
            else:
                ok = not problems
                detail = "%d outputs checked" % count if ok else "; ".join(problems)
        except Exception as error:  # a case that cannot run is a failure
            ok, detail = False, str(error).strip()
        elapsed = time.time() - started
        print("%s %-22s %5.1fs  %s" % ("PASS" if ok else "FAIL", name, elapsed, detail), flush=True)
        passed += ok
        failed += not ok
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
