#!/usr/bin/env python3
"""Image quality report"""

import argparse
import json
import os
import sys
import time
from dataclasses import asdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gmunden import bars, phantom  # noqa: E402


def row_text(result):
    model = "%.4f %s" % (result.model, result.unit)
    truth = "-" if result.name.startswith("DR-") else "%.4f %s" % (result.reference, result.unit)
    difference = "%+.3f %s" % (result.difference, result.difference_unit)
    limit = "%.4g %s" % (result.limit, result.difference_unit)
    return "%-34s %6.4f %17s %17s %17s %15s  %s" % (
        result.name, result.pitch_mm, model, truth, difference, limit,
        "pass" if result.passed else "MISS")


def background_text(background):
    return "%-14s %6.4f %10.2f %10.2f %10.2f %10.2f %+10.2f %10.2f %10.2f %7d" % (
        background.phantom, background.pitch_mm, background.model_mean, background.model_std,
        background.reference_mean, background.reference_std,
        background.model_mean - background.reference_mean, background.fir_mean,
        background.fir_std, background.pixels)


def main():
    parser = argparse.ArgumentParser(
        description="Run the standard phantoms through the model and the reference.")
    parser.add_argument("--out", required=True, help="output folder (under build/)")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    # Write the standard phantoms for the testbench
    for name in ("points", "disk", "low_contrast", "bottom"):
        for pitch_mm in bars.PITCHES_MM:
            folder = os.path.join(args.out, "phantoms", "%s_%04d" % (name, round(pitch_mm * 1000)))
            phantom.write_phantom(folder, bars.definition(name), pitch_mm,
                                  bars.generated(name, pitch_mm))
            print("wrote phantom %s" % folder, flush=True)

    # Run every bar and review check
    results, backgrounds = bars.all_results(progress=lambda text: print(text, flush=True))

    # Print the table and the misses
    header = "%-34s %6s %17s %17s %17s %15s  %s" % (
        "check", "pitch", "model", "reference", "difference", "limit", "result")
    lines = [header, "-" * len(header)] + [row_text(result) for result in results]
    misses = [result for result in results if not result.passed]
    lines.append("")
    lines.append("%d checks, %d pass, %d miss" % (len(results), len(results) - len(misses),
                                                  len(misses)))
    for result in misses:
        lines.append("MISS: " + row_text(result))

    # Add the background of every phantom frame
    header = "%-14s %6s %10s %10s %10s %10s %10s %10s %10s %7s" % (
        "background", "pitch", "model mean", "model std", "ref mean", "ref std", "mean diff",
        "FIR mean", "FIR std", "pixels")
    lines += ["", header, "-" * len(header)] + [background_text(item) for item in backgrounds]
    text = "\n".join(lines)
    print(text)

    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write(text + "\n")
    with open(os.path.join(args.out, "report.json"), "w") as handle:
        json.dump({"checks": [asdict(result) for result in results],
                   "backgrounds": [asdict(item) for item in backgrounds]},
                  handle, indent=2, default=float)
    print("report written to %s (%.1f s)" % (args.out, time.time() - start))
    print("%d passed, %d failed" % (len(results) - len(misses), len(misses)))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
