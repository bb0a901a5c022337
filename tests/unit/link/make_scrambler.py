#!/usr/bin/env python3
# Scrambler table for the link testbench
import sys
from pathlib import Path

SEED = 0xB4C3A5
OUTPUT = Path(__file__).resolve().parents[2] / "cases" / "link" / "scrambler.hex"


def step(g):
    new = ((g >> 23) ^ (g >> 22) ^ (g >> 21) ^ (g >> 16)) & 1
    return ((g << 1) & 0xFFFFFF) | new


def main():
    # write g(n) for every 8-bit counter value, one word a line
    g = SEED
    lines = []
    for _ in range(256):
        lines.append(f"{g:06X}")
        for _ in range(24):
            g = step(g)
    OUTPUT.parent.mkdir(parents=True, exist_ok=True)
    OUTPUT.write_text("\n".join(lines) + "\n")
    print(f"wrote {len(lines)} scrambler words to {OUTPUT}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
