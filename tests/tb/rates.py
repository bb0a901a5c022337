#!/usr/bin/env python3
"""Rate report of a full-length run"""

import argparse
import bisect
import os
import sys
from dataclasses import dataclass

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from gmunden import framing  # noqa: E402
from gmunden.bitexact import PAYLOAD_WORDS  # noqa: E402

# Frame and clocks
LINES = 128
DEPTHS = 512
ROWS = 256
PIXEL_BITS = 16
CORE_HZ = 90e6
CORE_PS = 1e12 / CORE_HZ
PERIOD_CYCLES = 45000
FRAME_HZ = CORE_HZ / PERIOD_CYCLES
SDRAM_HZ = 400e6 / 3
USB_HZ = 100e6
BUS_BITS = 32
LOAD_LIMIT = 0.70
PULSE_PERIOD_ADDRESS = 0x0300

# Targets
ENGINE_PIXELS = LINES * DEPTHS
PIXEL_RATE = ENGINE_PIXELS * FRAME_HZ
STREAM_RATE = LINES * ROWS * PIXEL_BITS * FRAME_HZ
SDRAM_LIMIT = LOAD_LIMIT * BUS_BITS * SDRAM_HZ
BRIDGE_LIMIT = LOAD_LIMIT * BUS_BITS * USB_HZ

# The first frames after arming are left out, and at least this many
# pulse periods are measured
WARMUP_FRAMES = 2
MIN_PERIODS = 20

# The core cycle counter starts when the core leaves reset, within this
# time of the start of the run
FIRE_MATCH_PS = 50e6


class InputError(Exception):
    pass


@dataclass
class Packet:
    kind: int
    first: int
    start: int
    end: int
    words: list
    cut: bool


@dataclass
class Frame:
    packet: Packet
    header: object
    fire: int = None


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.table = []

    def check(self, name, ok, detail):
        self.passed += bool(ok)
        self.failed += not ok
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail), flush=True)
        return ok

    def rate(self, name, measured, target, unit, ok, relation=">="):
        detail = "%.4f %s, target %s %.4f %s" % (measured, unit, relation, target, unit)
        self.table.append((name, "%.4f %s" % (measured, unit), "%s %.4f" % (relation, target),
                           "pass" if ok else "FAIL"))
        return self.check(name, ok, detail)


# Logs

def read_events(path):
    events = {"F": [], "D": [], "N": [], "B": [], "C": [], "X": [], "M": [], "T": [], "Z": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            try:
                tag, time = parts[0], int(parts[1])
                if len(tag) != 1 or not tag.isalpha():
                    raise ValueError("tag")
                if tag in ("N", "T"):
                    if len(parts) != 7:
                        raise ValueError("fields")
                    events[tag].append([time] + [int(p) for p in parts[2:]])
                elif tag == "B":
                    if len(parts) != 8:
                        raise ValueError("fields")
                    events[tag].append([time] + [int(p) for p in parts[2:]])
                elif tag == "C":
                    events[tag].append((time, int(parts[3]), int(parts[4]), int(parts[5])))
                elif tag in events:
                    events[tag].append((time, parts[2:]))
            except (IndexError, ValueError):
                raise InputError("%s:%d: unparsed line %r" % (path, number, line.strip()[:80]))
    return events


def read_upstream(path):
    times, words = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            try:
                if len(parts) != 2 or len(parts[1]) != 8:
                    raise ValueError("fields")
                times.append(int(parts[0]))
                words.append(int(parts[1], 16))
            except ValueError:
                raise InputError("%s:%d: unparsed line %r" % (path, number, line.strip()[:80]))
    return times, words


def split_packets(times, words):
    packets = []
    position = 0
    while position < len(words):
        word = words[position]
        if word >> 24 != 0xA5:
            raise InputError("upstream word %d is 0x%08x, not a packet header" % (position, word))
        length = word & 0xFFFFF
        if position + length >= len(words):
            raise InputError("the upstream log ends inside the packet at word %d, %d of %d words logged"
                             % (position, len(words) - position, length + 1))
        trailer = words[position + length]
        if trailer >> 24 != 0x5A or trailer & 0xFFFC:
            raise InputError("packet at word %d has trailer 0x%08x" % (position, trailer))
        packets.append(Packet((word >> 20) & 0xF, position, times[position], times[position + length],
                              words[position + 1:position + length], bool(trailer & 3)))
        position += length + 1
    return packets


def at_time(samples, time, what):
    """Return the sample logged at a fire edge."""
    index = bisect.bisect_left([s[0] for s in samples], time)
    if index == len(samples) or samples[index][0] != time:
        raise InputError("no %s record at the fire edge at %.3f us" % (what, time / 1e6))
    return samples[index]


# Frames

def collect_frames(packets, fires):
    frames = []
    for packet in packets:
        if packet.kind != framing.PACKET_FRAME:
            continue
        try:
            header = framing.parse_header(packet.words[:framing.HEADER_WORDS])
        except ValueError as error:
            raise InputError("frame packet at %.3f us: %s" % (packet.start / 1e6, error))
        frame = Frame(packet, header)

        # Pair with the nearest fire edge, by the header's core cycle counter
        predicted = header.fire_cycle * CORE_PS
        index = bisect.bisect_left(fires, predicted)
        nearby = [fires[i] for i in (index - 1, index) if 0 <= i < len(fires)]
        if nearby:
            fire = min(nearby, key=lambda t: abs(t - predicted))
            if abs(fire - predicted) < FIRE_MATCH_PS and fire < packet.start:
                frame.fire = fire
        frames.append(frame)
    return frames


def usable(frame):
    header = frame.header
    return (frame.fire is not None and not frame.packet.cut and header.frame_type == 0
            and not header.invalid and not header.overrun
            and len(frame.packet.words) == framing.HEADER_WORDS + PAYLOAD_WORDS)


def steady_window(frames):
    """Return the longest run of consecutive whole image frames after the warm-up."""
    best, run = [], []
    for frame in frames[WARMUP_FRAMES:]:
        if not usable(frame):
            run = []
            continue
        if run and (frame.header.pulse_index != run[-1].header.pulse_index + 1
                    or frame.header.fire_cycle <= run[-1].header.fire_cycle):
            run = []
        run.append(frame)
        if len(run) > len(best):
            best = list(run)
    return best


def main():
    parser = argparse.ArgumentParser(description="Report the rates of a full-length run against their targets.")
    parser.add_argument("run", help="run folder with events.log and upstream.log")
    args = parser.parse_args()
    report = Report()
    try:
        measure(args.run, report)
    except (OSError, InputError) as error:
        report.check("inputs", False, str(error))
    if report.table:
        print("\n%-44s %-22s %-16s %s" % ("Rate", "Measured", "Target", "Result"))
        for row in report.table:
            print("%-44s %-22s %-16s %s" % row)
    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed or not report.passed else 0


def measure(folder, report):
    # Read the logs
    print("rates: reading %s" % folder, flush=True)
    events = read_events(os.path.join(folder, "events.log"))
    times, words = read_upstream(os.path.join(folder, "upstream.log"))
    packets = split_packets(times, words)
    fires = sorted(t for t, _ in events["F"])
    print("rates: %d fires, %d upstream words in %d packets, %d traffic records, %d engine records"
          % (len(fires), len(words), len(packets), len(events["N"]), len(events["B"])), flush=True)

    # Check that the run is whole
    report.check("run ended", len(events["Z"]) == 1 and not events["X"],
                 "end record %s, %d testbench assertions%s"
                 % ("present" if events["Z"] else "missing", len(events["X"]),
                    ", first: " + " ".join(events["X"][0][1]) if events["X"] else ""))
    if len(events["T"]) != 1:
        raise InputError("events.log has %d traffic totals (T), one expected" % len(events["T"]))
    if not events["N"]:
        raise InputError("events.log has no traffic record (N)")
    if not events["B"]:
        raise InputError("events.log has no engine record (B); build the testbench with ENGINE_PROBE")

    # Check the upstream log against the host model's word counts
    missing = []
    for record in events["N"] + events["T"]:
        logged = bisect.bisect_right(times, record[0])
        if record[5] not in (logged, bisect.bisect_left(times, record[0])):
            missing.append("%.3f us: %d logged, %d counted" % (record[0] / 1e6, logged, record[5]))
    report.check("upstream log complete", not missing,
                 "%d words, %d counts compared%s" % (len(words), len(events["N"]) + 1,
                                                      ", first difference at " + missing[0] if missing else ""))

    # Find the steady window
    frames = collect_frames(packets, fires)
    window = steady_window(frames)
    periods = len(window) - 1
    if periods < MIN_PERIODS:
        report.check("steady window", False, "%d frames, %d consecutive whole image frames after the first %d,"
                     " %d needed" % (len(frames), len(window), WARMUP_FRAMES, MIN_PERIODS + 1))
        return
    first, last = window[0], window[-1]
    report.check("steady window", True, "%d consecutive frames, pulses %d to %d, %d periods from %.3f us"
                 % (len(window), first.header.pulse_index, last.header.pulse_index, periods, first.fire / 1e6))

    # Pulse period and wavelengths
    steps = sorted({b.header.fire_cycle - a.header.fire_cycle for a, b in zip(window, window[1:])})
    writes = [c for c in events["C"] if c[1] == 1 and c[2] == PULSE_PERIOD_ADDRESS]
    report.check("default pulse period", steps == [PERIOD_CYCLES] and not writes,
                 "header steps %s core cycles, %d writes to PULSE_PERIOD" % (steps, len(writes)))
    wavelengths = [f.header.wavelength for f in window]
    report.check("wavelengths alternate", all(b == 1 - a for a, b in zip(wavelengths, wavelengths[1:]))
                 and set(wavelengths) == {0, 1}, "".join(str(w) for w in wavelengths))

    # Frame rate at laser_fire
    # Every rate below is taken over a span of whole pulse periods, whose ends
    # are logged to 1 ps, so 2 ps of the span is allowed.
    span_ps = last.fire - first.fire
    period_ps = span_ps / periods
    frame_hz = 1e12 / period_ps
    resolution = 1.0 - 2.0 / span_ps
    intervals = [b.fire - a.fire for a, b in zip(window, window[1:])]
    print("rates: fire intervals %.6f to %.6f us, %.6f expected"
          % (min(intervals) / 1e6, max(intervals) / 1e6, PERIOD_CYCLES * CORE_PS / 1e6), flush=True)
    report.rate("frame rate at laser_fire", frame_hz, FRAME_HZ, "Hz", frame_hz >= FRAME_HZ * resolution)

    # Engine pixels and busy time, from the probe
    records = events["B"]
    engine = []
    position = 0
    for frame in window:
        while position < len(records) and records[position][0] <= frame.fire:
            position += 1
        if position == len(records):
            raise InputError("no engine record after the fire at %.3f us" % (frame.fire / 1e6))
        engine.append(records[position])
        position += 1
    pixels = [2 * r[5] for r in engine]
    lines = [r[6] for r in engine]
    report.check("pixels per frame from the engine", set(pixels) == {ENGINE_PIXELS} and set(lines) == {LINES},
                 "%s pixels in %s lines, %d expected in %d lines" % (sorted(set(pixels)), sorted(set(lines)),
                                                                    ENGINE_PIXELS, LINES))
    stream_pixels = {2 * (len(f.packet.words) - framing.HEADER_WORDS) for f in window}
    lengths = {f.header.payload_length for f in window}
    report.check("pixels per frame at the bridge pins", stream_pixels == {LINES * ROWS} and lengths == {PAYLOAD_WORDS},
                 "%s pixels, header length %s words, %d expected (%d lines x %d rows)"
                 % (sorted(stream_pixels), sorted(lengths), LINES * ROWS, LINES, ROWS))
    pixel_rate = min(pixels) * frame_hz
    report.rate("pixel rate through the engine", pixel_rate / 1e6, PIXEL_RATE / 1e6, "Mpixel/s",
                pixel_rate >= PIXEL_RATE * resolution)
    busy = [r[3] - r[2] + 1 for r in engine]
    occupied = [r[4] - r[1] for r in engine]
    report.check("engine busy time per frame", max(busy) <= PERIOD_CYCLES,
                 "first to last output row %d to %d cycles (%.1f us, %.1f%% of the period), start to done"
                 " %d to %d cycles, limit %d" % (min(busy), max(busy), max(busy) / CORE_HZ * 1e6,
                                                 100.0 * max(busy) / PERIOD_CYCLES, min(occupied),
                                                 max(occupied), PERIOD_CYCLES))
    busy_rate = min(pixels) / (max(busy) / CORE_HZ)
    print("rates: engine rate inside its busy time %.2f Mpixel/s, %.3f pixels a cycle"
          % (busy_rate / 1e6, min(pixels) / max(busy)), flush=True)

    # Pixels out at the bridge pins over whole periods from the first packet
    opened = first.packet.start
    closed = opened + periods * period_ps
    payload = 0
    for frame in window[:-1]:
        start = frame.packet.first + 1 + framing.HEADER_WORDS
        payload += bisect.bisect_left(times, closed, start, start + PAYLOAD_WORDS) - start
    stream_rate = payload * BUS_BITS / (closed - opened) * 1e3
    report.rate("pixel stream at the bridge pins", stream_rate, STREAM_RATE / 1e9, "Gb/s",
                stream_rate >= STREAM_RATE / 1e9 * resolution)

    # Count the downstream words too, because both directions share the bus
    down = sorted(t for t, _ in events["D"])
    logged = bisect.bisect_left(times, closed) - bisect.bisect_left(times, opened)
    commands = bisect.bisect_left(down, closed) - bisect.bisect_left(down, opened)
    bridge_rate = (logged + commands) * BUS_BITS / (closed - opened) * 1e3
    report.rate("bridge load, every word both ways", bridge_rate, BRIDGE_LIMIT / 1e9, "Gb/s",
                bridge_rate <= BRIDGE_LIMIT / 1e9, "<=")
    print("rates: %d upstream and %d downstream words in the bridge window" % (logged, commands), flush=True)

    # Report the rate inside a frame packet, which the SDRAM read pacing sets
    burst = [(len(f.packet.words) + 2) * BUS_BITS / (f.packet.end - f.packet.start + 1e12 / USB_HZ) * 1e3
             for f in window]
    longest = 0
    for frame in window:
        run = 1
        for index in range(frame.packet.first + 1, frame.packet.first + len(frame.packet.words) + 2):
            run = run + 1 if times[index] - times[index - 1] < 1.5e12 / USB_HZ else 1
            longest = max(longest, run)
    print("rates: inside a frame packet %.4f to %.4f Gb/s, longest run of back-to-back words %d"
          % (min(burst), max(burst), longest), flush=True)
    latency = [f.packet.end - f.fire for f in window]
    print("rates: fire to the last word of its packet %.1f to %.1f us" % (min(latency) / 1e6, max(latency) / 1e6),
          flush=True)

    # SDRAM traffic between the first and last fire of the window
    opening = at_time(events["N"], first.fire, "traffic")
    closing = at_time(events["N"], last.fire, "traffic")
    cycles = closing[1] - opening[1]
    written = (closing[3] - opening[3]) * BUS_BITS / span_ps * 1e3
    read = (closing[4] - opening[4]) * BUS_BITS / span_ps * 1e3
    clock_hz = cycles / span_ps * 1e12
    print("rates: SDRAM clock %.4f MHz, %.1f words written and %.1f read per period, %.1f commands per period"
          % (clock_hz / 1e6, (closing[3] - opening[3]) / periods, (closing[4] - opening[4]) / periods,
             (closing[2] - opening[2]) / periods), flush=True)
    report.rate("SDRAM written", written, STREAM_RATE / 1e9, "Gb/s", written >= STREAM_RATE / 1e9 * resolution)
    report.rate("SDRAM read", read, STREAM_RATE / 1e9, "Gb/s", read >= STREAM_RATE / 1e9 * resolution)
    report.rate("SDRAM written plus read", written + read, 2 * STREAM_RATE / 1e9, "Gb/s",
                written + read >= 2 * STREAM_RATE / 1e9 * resolution)
    report.rate("SDRAM load against 70% of its bus", written + read, SDRAM_LIMIT / 1e9, "Gb/s",
                written + read <= SDRAM_LIMIT / 1e9, "<=")
    print("rates: SDRAM data on %.1f%% of its clock cycles" % (100.0 * (written + read) / (BUS_BITS * clock_hz / 1e9)),
          flush=True)


if __name__ == "__main__":
    sys.exit(main())
