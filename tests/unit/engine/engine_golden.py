#!/usr/bin/env python3
"""Beamformer golden model and output check."""

import argparse
import pathlib
import sys

import numpy as np

ELEMENTS = 64
SAMPLES = 512
LINES = 128
FRAME_LIMIT = 45000
RAW_FRAME_CYCLES = 16401


def pitch_of(millimetres):
    return int(round(millimetres / 0.077 * 65536))


# Frames in the order they run
CASES = [
    dict(name="pitch 0.300 mm, offset -32, random traces, 10% masked",
         pitch=pitch_of(0.300), offset=-32, traces="random", mask=0.10, buffer=0),
    dict(name="pitch 0.190 mm, offset -5 (index -1 at depth 0), structured traces",
         pitch=pitch_of(0.190), offset=-5, traces="structured", mask=0.0, buffer=1),
    dict(name="maximum pitch, offset +200 (outer lines past 511), 50% masked",
         pitch=(1 << 19) - 1, offset=200, traces="random", mask=0.5, buffer=0),
    dict(name="pitch 0.3031 mm, offset -8 (index -1, fraction 0), extreme traces",
         pitch=pitch_of(0.3031), offset=-8, traces="extreme", mask=0.25, buffer=1),
    dict(name="raw read-out, buffer 0", raw=True, traces="random", buffer=0),
    dict(name="pitch 0.300 mm, offset -32, every element masked", pitch=pitch_of(0.300),
         offset=-32, traces="random", mask=1.0, buffer=1),
    dict(name="raw read-out, buffer 1", raw=True, traces="structured", buffer=1),
    dict(name="pitch 0, offset +4095, restarted after a reset", pitch=0, offset=4095,
         traces="random", mask=0.1, buffer=0),
]
RESET_CASE = 7


def make_traces(kind, rng):
    if kind == "random":
        return rng.integers(-2048, 2048, size=(ELEMENTS, SAMPLES))
    t = np.arange(SAMPLES)
    traces = np.zeros((ELEMENTS, SAMPLES), dtype=np.int64)
    for e in range(ELEMENTS):
        style = e % 8
        if style == 0:
            pass
        elif style == 1:
            traces[e] = 2047
        elif style == 2:
            traces[e] = -2048
        elif style == 3:
            traces[e] = np.where(t % 2 == 0, 2047, -2048)
        elif style == 4:
            traces[e] = (t * 8) % 4096 - 2048
        elif style == 5:
            spikes = rng.random(SAMPLES) < 0.05
            traces[e] = np.where(spikes, rng.choice([-2048, 2047], SAMPLES), 0)
        elif style == 6:
            traces[e] = np.round(2047 * np.sin(2 * np.pi * t / (5 + e % 7))).astype(np.int64)
        else:
            traces[e] = rng.integers(-4, 5, size=SAMPLES)
    if kind == "extreme":
        flip = rng.random((ELEMENTS, SAMPLES)) < 0.5
        traces = np.where(flip, 2047, -2048)
    return traces


def bank_words(traces):
    padded = np.concatenate([traces, np.zeros((ELEMENTS, 2), dtype=np.int64)], axis=1) & 0xFFF
    return padded[:, :SAMPLES] | (padded[:, 1:SAMPLES + 1] << 12) | (padded[:, 2:] << 24)


def isqrt(values):
    root = np.floor(np.sqrt(values.astype(np.float64))).astype(np.int64)
    root -= (root * root > values)
    root += ((root + 1) * (root + 1) <= values)
    return root


def delays(pitch, offset):
    line = np.arange(LINES, dtype=np.int64)[:, None]
    element = np.arange(ELEMENTS, dtype=np.int64)[None, :]
    m = (line - 2 * element) * pitch
    area = (m * m + (1 << 27)) >> 28
    depth = np.arange(SAMPLES, dtype=np.int64)
    radicand = area[:, :, None] + 64 * depth * depth
    d = isqrt(radicand)
    d += radicand > d * d + d
    return d + offset


def beamform(traces, masked, pitch, offset):
    D = delays(pitch, offset)
    j = D >> 3
    f = D & 7
    inside = (j >= 0) & (j <= SAMPLES - 1)
    padded = np.concatenate([traces, np.zeros((ELEMENTS, 1), dtype=np.int64)], axis=1)
    jc = np.clip(j, 0, SAMPLES - 1)
    rows = np.arange(ELEMENTS)[None, :, None]
    u = padded[rows, jc]
    v = padded[rows, jc + 1]
    s = (u * (8 - f) + v * f + 4) >> 3
    contributes = inside & ~masked[None, :, None]
    s = np.where(contributes, s, 0)
    return s.sum(axis=1), (s * s).sum(axis=1), contributes.sum(axis=1)


def raw_words(traces):
    low = traces[:, 0::2] & 0xFFFF
    high = traces[:, 1::2] & 0xFFFF
    return ((high << 16) | low).reshape(-1)


def generate(directory, seed):
    rng = np.random.default_rng(seed)
    directory.mkdir(parents=True, exist_ok=True)
    for index, case in enumerate(CASES):
        traces = [make_traces(case["traces"], rng), make_traces("random", rng)]
        if case["buffer"] == 1:
            traces.reverse()
        words = np.concatenate([bank_words(t) for t in traces])
        (directory / f"case{index}.bank").write_text(
            "".join(f"{w:09x}\n" for w in words.reshape(-1)))
        chosen = traces[case["buffer"]]
        raw = case.get("raw", False)
        masked = rng.random(ELEMENTS) < case.get("mask", 0.0)
        bits = int(sum(1 << e for e in range(ELEMENTS) if masked[e]))
        pitch = case.get("pitch", 0)
        offset = case.get("offset", 0)
        (directory / f"case{index}.params").write_text(
            f"{pitch} {offset} {bits >> 32:08x} {bits & 0xFFFFFFFF:08x} {int(raw)} "
            f"{case['buffer']}\n")
        if raw:
            np.save(directory / f"case{index}.golden.npy", raw_words(chosen))
        else:
            np.savez(directory / f"case{index}.golden.npz",
                     *beamform(chosen, masked, pitch, offset))
        print(f"generated case {index}: {case['name']}", flush=True)


def check_image(records, golden, problems):
    pixels = [r for r in records if r[0] == "P"]
    if len(pixels) != LINES * 256:
        problems.append(f"{len(pixels)} valid cycles, expected {LINES * 256}")
        return
    data = np.array([[int(x) for x in r[1:]] for r in pixels], dtype=np.int64)
    cycle, line, first, last = data[:, 0], data[:, 1], data[:, 2], data[:, 3]
    expected_line = np.repeat(np.arange(LINES), 256)
    if not np.array_equal(line, expected_line):
        problems.append("lines out of order")
    k = np.tile(np.arange(256), LINES)
    if not np.array_equal(first, (k == 0).astype(int)) or \
            not np.array_equal(last, (k == 255).astype(int)):
        problems.append("first or last marks misplaced")
    step = np.diff(cycle)
    inside = step[k[1:] != 0]
    between = step[k[1:] == 0]
    if np.any(inside != 1):
        problems.append("a line has a gap")
    if between.size and between.min() < 9:
        problems.append(f"only {between.min() - 1} idle cycles between lines")
    names = ["S", "Q", "N"]
    for lane in range(2):
        for which in range(3):
            got = data[:, 4 + 2 * which + lane].reshape(LINES, 256)
            want = golden[which][:, lane::2]
            wrong = np.argwhere(got != want)
            if wrong.size:
                l, kk = wrong[0]
                problems.append(
                    f"{len(wrong)} wrong {names[which]} values in lane {lane}, first at line "
                    f"{l} depth {2 * kk + lane}: got {got[l, kk]}, expected {want[l, kk]}")


def check_raw(records, golden, problems):
    words = [r for r in records if r[0] == "R"]
    if len(words) != golden.size:
        problems.append(f"{len(words)} raw words, expected {golden.size}")
        return
    cycles = np.array([int(r[1]) for r in words])
    got = np.array([int(r[2], 16) for r in words], dtype=np.int64)
    wrong = np.nonzero(got != golden)[0]
    if wrong.size:
        w = wrong[0]
        problems.append(f"{wrong.size} wrong raw words, first word {w}: "
                        f"got {got[w]:08x}, expected {golden[w]:08x}")
    if np.any(np.diff(cycles) != 1):
        problems.append("raw words are not contiguous")


def report(results, line):
    print(line, flush=True)
    if results:
        with open(results, "a") as handle:
            handle.write(line + "\n")


def compare(directory, corrupt, results):
    passed = failed = 0
    for index, case in enumerate(CASES):
        problems = []
        path = directory / f"case{index}.out"
        if not path.exists():
            problems.append("no output file")
            records = []
        else:
            records = [line.split() for line in path.read_text().splitlines()]
        starts = [int(r[1]) for r in records if r[0] == "S"]
        dones = [int(r[1]) for r in records if r[0] == "D"]
        if len(starts) != 1 or len(dones) != 1:
            problems.append(f"{len(starts)} starts and {len(dones)} done pulses")
        else:
            length = dones[0] - starts[0]
            outputs = [int(r[1]) for r in records if r[0] in "PR"]
            if outputs and dones[0] <= max(outputs):
                problems.append("done before the last output")
            if length >= FRAME_LIMIT:
                problems.append(f"frame took {length} cycles")
            # The start record is written in the cycle after start
            if case.get("raw", False) and length + 1 != RAW_FRAME_CYCLES:
                problems.append(f"raw frame took {length + 1} cycles, "
                                f"expected {RAW_FRAME_CYCLES}")
        if case.get("raw", False):
            golden = np.load(directory / f"case{index}.golden.npy")
            if corrupt:
                golden[12345] ^= 1
            if records:
                check_raw(records, golden, problems)
        else:
            archive = np.load(directory / f"case{index}.golden.npz")
            golden = [archive[f"arr_{i}"] for i in range(3)]
            if corrupt:
                golden[1][77, 301] += 1
            if records:
                check_image(records, golden, problems)
        verdict = "FAIL" if problems else "PASS"
        report(results, f"{verdict} case {index}: {case['name']}")
        for problem in problems:
            print(f"    {problem}", flush=True)
        passed += not problems
        failed += bool(problems)

    # Handshake and protocol checks made by the testbench
    summary = directory / "testbench.txt"
    fields = summary.read_text().split() if summary.exists() else []
    clean = len(fields) == 2 and fields[0] == "errors" and fields[1] == "0"
    report(results, f"{'PASS' if clean else 'FAIL'} testbench checks: "
                    f"{' '.join(fields) if fields else 'no summary'}")
    passed += clean
    failed += not clean
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["generate", "compare", "count", "reset-case"])
    parser.add_argument("directory", type=pathlib.Path, nargs="?")
    parser.add_argument("--seed", type=int, default=20261220)
    parser.add_argument("--corrupt", action="store_true")
    parser.add_argument("--results", type=pathlib.Path)
    args = parser.parse_args()
    if args.action == "generate":
        generate(args.directory, args.seed)
    elif args.action == "count":
        print(len(CASES))
    elif args.action == "reset-case":
        print(RESET_CASE)
    else:
        passed, failed = compare(args.directory, args.corrupt, args.results)
        print(f"compare: {passed} passed, {failed} failed", flush=True)
        sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
