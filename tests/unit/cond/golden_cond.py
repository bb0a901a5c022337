#!/usr/bin/env python3
"""Conditioning and bank golden"""

import argparse
import os
import random
import sys

FRAMES = 6
ELEMENTS = 64
SAMPLES = 512
RESET_ENTRY = (0, 16384)


def sat12(value):
    return max(-2048, min(2047, value))


def condition(x, offset, gain):
    return sat12(((x - offset) * gain + 8192) >> 14)


def clipped(x, offset, gain):
    return ((x - offset) * gain + 8192) >> 14 != condition(x, offset, gain)


def signed12(value):
    return value - 4096 if value & 0x800 else value


def pick_gain(rng):
    kind = rng.randrange(6)
    if kind == 0:
        return rng.randrange(15000, 18000)
    if kind == 1:
        return rng.choice([0, 1, 16384, 65535])
    return rng.randrange(65536)


def pick_sample(rng):
    kind = rng.randrange(4)
    if kind == 0:
        return rng.choice([-2048, 2047, -1, 0])
    if kind == 1:
        return rng.randrange(-64, 64)
    return rng.randrange(-2048, 2048)


def table_write(rng):
    index = rng.randrange(ELEMENTS)
    offset = rng.randrange(-2048, 2048)
    gain = pick_gain(rng)
    junk = rng.randrange(16) << 12
    return index, (gain << 16) | junk | (offset & 0xFFF)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit to prove the testbench catches it")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    table = [RESET_ENTRY] * ELEMENTS
    writes = []
    configs = []
    data_lines = []
    expect_lines = []
    sat_lines = []

    for frame in range(FRAMES):
        print(f"golden: frame {frame}", flush=True)

        # Reset the table before the last frame, as the testbench resets the core there
        if frame == FRAMES - 1:
            table = [RESET_ENTRY] * ELEMENTS

        # Draw the table writes of this frame
        before = [table_write(rng) for _ in range(rng.randrange(10, 40))]
        at_fire = [table_write(rng)]
        during = [table_write(rng) for _ in range(rng.randrange(5, 20))]

        # Aim the writes of the three cycles after the fire at groups still being copied
        fire_group = at_fire[0][0] // 16
        late_groups = [group for group in (3, 2, 1, 0) if group != fire_group][:3]
        for slot, group in enumerate(late_groups):
            index, data = during[slot]
            during[slot] = (16 * group + index % 16, data)
        for phase, group in enumerate((before, at_fire, during)):
            for index, data in group:
                writes.append((frame, phase, index, data))

        # Apply writes made before the fire cycle
        for index, data in before:
            table[index] = (signed12(data & 0xFFF), data >> 16)
        snapshot = list(table)
        for index, data in at_fire + during:
            table[index] = (signed12(data & 0xFFF), data >> 16)

        buffer = frame % 2 if frame < 3 else 1 - frame % 2
        mask = 0 if frame == 0 else rng.getrandbits(64) & rng.getrandbits(64) & rng.getrandbits(64)
        configs.append((buffer << 64) | mask)

        # Draw raw samples
        raw = [[pick_sample(rng) for _ in range(SAMPLES)] for _ in range(ELEMENTS)]

        # Pack side words
        for j in range(SAMPLES):
            for side in range(2):
                word = 0
                for lane in range(16):
                    upper = raw[32 * side + 2 * lane][j] & 0xFFF
                    lower = raw[32 * side + 2 * lane + 1][j] & 0xFFF
                    word |= ((upper << 12) | lower) << (24 * lane)
                data_lines.append(f"{word:096x}")

        # Condition and build bank words
        saturated = 0
        for element in range(ELEMENTS):
            offset, gain = snapshot[element]
            masked = (mask >> element) & 1
            trace = []
            for j in range(SAMPLES):
                x = raw[element][j]
                if masked:
                    trace.append(0)
                else:
                    trace.append(condition(x, offset, gain))
                    saturated += clipped(x, offset, gain)
            trace += [0, 0]
            for n in range(SAMPLES):
                word = (trace[n] & 0xFFF) | ((trace[n + 1] & 0xFFF) << 12) | ((trace[n + 2] & 0xFFF) << 24)
                expect_lines.append(word)
        sat_lines.append(min(saturated, 0xFFFF))
        print(f"golden: frame {frame} buffer {buffer} masked {bin(mask).count('1')} "
              f"saturated {saturated} writes {len(before)}+1+{len(during)}", flush=True)

    if args.corrupt:
        spot = rng.randrange(len(expect_lines))
        expect_lines[spot] ^= 1 << rng.randrange(36)
        print(f"golden: corrupted expected word {spot}", flush=True)

    writes += [(15, 3, 0, 0)] * (256 - len(writes))
    with open(os.path.join(args.out, "data.hex"), "w") as f:
        f.write("\n".join(data_lines) + "\n")
    with open(os.path.join(args.out, "setup.hex"), "w") as f:
        f.write("\n".join(f"{c:017x}" for c in configs) + "\n")
    with open(os.path.join(args.out, "writes.hex"), "w") as f:
        f.write("\n".join(f"{fr:x}{ph:x}{ix:02x}{d:08x}" for fr, ph, ix, d in writes) + "\n")
    with open(os.path.join(args.out, "expected.hex"), "w") as f:
        f.write("\n".join(f"{w:09x}" for w in expect_lines) + "\n")
    with open(os.path.join(args.out, "sat.hex"), "w") as f:
        f.write("\n".join(f"{s:04x}" for s in sat_lines) + "\n")
    print(f"golden: wrote {FRAMES} frames to {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
