#!/usr/bin/env python3
"""Phantom writer"""

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gmunden import phantom  # noqa: E402


def main():
    parser = argparse.ArgumentParser(
        description="Write front-end samples of an analytic phantom for the testbench.")
    parser.add_argument("definition", help="phantom definition (JSON)")
    parser.add_argument("--pitch-mm", type=float, default=0.300, help="element pitch in mm")
    parser.add_argument("--out", required=True, help="output folder (under build/)")
    args = parser.parse_args()

    # Generate the traces
    start = time.time()
    definition = phantom.load_definition(args.definition)
    print("phantom %s at pitch %.4f mm" % (definition.get("name", "?"), args.pitch_mm),
          flush=True)
    codes, sidecar = phantom.write_phantom(args.out, definition, args.pitch_mm)

    # Report what was written
    clipped = int(((codes == -2048) | (codes == 2047)).sum())
    print("wrote %s and %s in %s (%.1f s)" % (phantom.SAMPLES_FILE, phantom.SIDECAR_FILE,
                                            args.out, time.time() - start))
    print("pitch register %d, peak code %d, clipped samples %d"
          % (sidecar["pitch_register"], int(abs(codes.astype(int)).max()), clipped))
    return 0


if __name__ == "__main__":
    sys.exit(main())
