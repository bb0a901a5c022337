#!/usr/bin/env python3
"""Expected frame writer"""

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gmunden import framing, phantom  # noqa: E402
from gmunden.bitexact import Settings  # noqa: E402


def main():
    parser = argparse.ArgumentParser(
        description="Write the expected frame (8 header and 16,384 payload words, "
                    "uint32 little-endian) of a phantom for one fire phase.")
    parser.add_argument("phantom", help="folder written by phantom.py")
    parser.add_argument("--phase", type=int, default=0, help="fire phase p, 0 to 5")
    parser.add_argument("--advance", type=int, default=4,
                        help="samples from the fire to captured sample 0 at phase 0")
    parser.add_argument("--delay-offset", type=int, default=-32)
    parser.add_argument("--window", type=int, default=7)
    parser.add_argument("--out-shift", type=int, default=0)
    parser.add_argument("--mask", type=lambda text: int(text, 0), default=0)
    parser.add_argument("--raw", action="store_true", help="raw-trace frame")
    parser.add_argument("--pulse-index", type=int, default=0)
    parser.add_argument("--wavelength", type=int, default=0)
    parser.add_argument("--settings-seq", type=int, default=0)
    parser.add_argument("--n-s", type=int, default=0, help="start sample counter")
    parser.add_argument("--out", required=True, help="output file (under build/)")
    args = parser.parse_args()
    start = time.time()

    # Read the phantom and take the capture
    codes, sidecar = phantom.read_phantom(args.phantom)
    adc = phantom.capture(codes, args.phase, args.advance)
    settings = Settings(pitch=sidecar["pitch_register"], delay_offset=args.delay_offset,
                        window=args.window, out_shift=args.out_shift, mask=args.mask,
                        raw=args.raw)
    print("phantom %s, pitch register %d, phase %d" % (args.phantom, settings.pitch, args.phase),
          flush=True)

    # Run the model and write the words
    words = framing.frame_words(adc, settings, args.n_s, args.phase,
                                pulse_index=args.pulse_index, wavelength=args.wavelength,
                                settings_seq=args.settings_seq)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    words.astype("<u4").tofile(args.out)
    print("wrote %d words to %s (%.1f s)" % (len(words), args.out, time.time() - start))
    print("header " + " ".join("%08x" % word for word in words[:8]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
