#!/usr/bin/env python3
"""Top-level log checker"""

import argparse
import math
import os
import sys
from dataclasses import dataclass, field

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "model"))

from gmunden import framing  # noqa: E402
from gmunden.bitexact import Settings  # noqa: E402
import scenario as scenario_module  # noqa: E402
from scenario import (BY_ADDRESS, CONTROL, FLAG_BACKGROUND, FLAG_MAY_LOSE, FLAG_RESET,  # noqa: E402
                      RESET_REQUEST, Scenario)

CORE_PS = 1e12 / 90e6
WORD_PS = 50000.0
BIT_NS = 1000.0 / 480.0
CAPTURE_PS = 30e6
REPLUG_LIMIT_PS = 10e9

# SDRAM read calibration
# The DELAYF model steps 25 ps a tap (assumed), over taps 0 to 127.
TAP_PS = 25
TAPS = 128
SDRAM_CAL = 0x0424
STATUS = 0x0400
RING_FREE = 0x0410

# Core cycles within which a register read may still show the state before
# an edge that it was accepted ahead of, from acceptance to the answer
READ_SAMPLE_CYCLES = 8

# Core cycles by which SDRAM_CAL bit 16 may trail STATUS bit 10
CAL_SKEW_CYCLES = 9

# Steps whose failures a scenario may declare as its expected failure
EXPECTED_STEPS = {"frames": {"frames", "fires", "fire wavelengths", "frame contents", "raw requests", "lost flags",
                              "frame counts"}}
CAL_EXPECTATIONS = ("calibrated", "calibration_failed", "calibration_count_rises", "first_cycle_access",
                    "window_at_edge", "static_tap_misses")

# Time allowed to see a fault before firing must stop, covering the 2 us
# clock-loss detection, a parity window and the fire already under way
DETECT_PS = 10e6

# Fire latch bound, in sclk_l cycles of the left pins' word timeline
# The pair (n_f, p) is taken on the sclk_l edge at which the fire request
# arrives. That edge follows the fire pin by the core stages (fire_out one
# cycle after fire, then its toggle, at most 2 core cycles) and the two-flop
# synchronizer with up to one cycle of phase (at most 3 sclk cycles), so it
# lags the pin by at most 5.7 sclk cycles. The word timer itself lags the pins
# by the DELAYF setting, the IDDRX2F and the gearbox, at most one word and
# 2.8 sclk cycles. The phase quantization adds one cycle, so the spread over
# frames must stay within one sclk cycle plus the synchronizer's cycle of phase.
LATCH_LEAD_MAX = 5.7
LATCH_LAG_MAX = 6.0 + 2.8
LATCH_SPREAD_MAX = 2.0 + 0.1


class Results:
    def __init__(self, name, expected_failure=None):
        self.name = name
        self.passed = 0
        self.failed = 0
        self.step = None
        self.expected_steps = EXPECTED_STEPS.get(expected_failure, set())
        self.expected = []

    def check(self, test, ok, detail=""):
        if not ok and self.step in self.expected_steps:
            self.expected.append(test)
            print("XFAIL %s %s%s" % (self.name, test, (": " + detail) if detail else ""), flush=True)
        elif ok:
            self.passed += 1
            print("PASS %s %s%s" % (self.name, test, (": " + detail) if detail else ""), flush=True)
        else:
            self.failed += 1
            print("FAIL %s %s%s" % (self.name, test, (": " + detail) if detail else ""), flush=True)
        return ok

    def note(self, text):
        print("     %s %s" % (self.name, text), flush=True)


@dataclass
class Command:
    index: int
    queued: int
    rw: int
    addr: int
    data: int
    flags: int
    accepted: int = None
    answered: int = None
    response: tuple = None


@dataclass
class Packet:
    start: int
    kind: int
    body: list
    sequence: int
    padded: bool
    abort: bool
    times: list = field(default_factory=list)


@dataclass
class Frame:
    packet: Packet
    header: object
    words: np.ndarray
    fire: int = None
    fire_index: int = None
    cut: bool = False
    repeat: bool = False


# Logs

def read_events(path):
    events = []
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if parts:
                events.append(parts)
    return events


def read_upstream(path):
    times, words = [], []
    with open(path) as handle:
        for line in handle:
            time_text, word_text = line.split()
            times.append(int(time_text))
            words.append(int(word_text, 16))
    return np.array(times, dtype=np.int64), np.array(words, dtype=np.uint32)


def read_capture(path):
    """Return the logged words by absolute word number."""
    words = {}
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) != 6 + 64 or parts[0] != "W":
                raise ValueError("unparsed capture line: %s" % line[:80])
            number = int(parts[1])
            samples = np.array([int(text, 16) for text in parts[6:]], dtype=np.int64)
            samples = samples - ((samples & 0x800) << 1)
            words[number] = (int(parts[2]), int(parts[3]), int(parts[4]), int(parts[5]), samples)
    return words


def split_packets(times, words, results):
    """Cut the upstream words into packets, checking the framing."""
    packets = []
    position = 0
    framing_errors = 0
    while position < len(words):
        word = int(words[position])
        if word >> 24 != 0xA5:
            framing_errors += 1
            if framing_errors <= 5:
                results.note("word %d is 0x%08x, not a packet header" % (position, word))
            position += 1
            continue
        length = word & 0xFFFFF
        kind = (word >> 20) & 0xF
        if position + length >= len(words):
            results.note("packet at word %d declares %d words, %d left at the end of the run"
                         % (position, length, len(words) - position - 1))
            break
        trailer = int(words[position + length])
        if trailer >> 24 != 0x5A or trailer & 0xFFFC:
            framing_errors += 1
            results.note("packet at word %d has trailer 0x%08x" % (position, trailer))
            position += 1
            continue
        packets.append(Packet(int(times[position]), kind,
                              [int(w) for w in words[position + 1:position + length]],
                              (trailer >> 16) & 0xFF, bool(trailer & 2), bool(trailer & 1),
                              times[position:position + length + 1]))
        position += length + 1
    return packets, framing_errors


# Front-end timebase, the same formula as the board model

class Timebase:
    def __init__(self, settings):
        self.start = settings["fe_start_ps"] / 1000.0
        self.ppm = settings["fe_ppm"]
        self.drift = settings["fe_drift_ps"] / 1000.0
        self.period = settings["fe_drift_period_us"] * 1000.0
        self.skew = settings["fe_side_skew_ps"] / 1000.0

    def word_ps(self, number):
        t = 24.0 * number * BIT_NS
        return 1000.0 * (self.start + t * (1.0 + self.ppm * 1e-6)
                         + self.drift * math.sin(2 * math.pi * t / self.period))

    def position(self, time_ps):
        """Return the fractional word number arriving at the left pins."""
        guess = int((time_ps - self.start * 1000.0) // (WORD_PS * (1 + self.ppm * 1e-6)))
        for number in range(guess - 3, guess + 4):
            start, stop = self.word_ps(number), self.word_ps(number + 1)
            if start <= time_ps < stop:
                return number + (time_ps - start) / (stop - start)
        raise ValueError("no word at %d ps" % time_ps)


# Register model

class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.values = {address: entry[4] for address, entry in BY_ADDRESS.items()
                       if entry[2] == "RW" and entry[4] is not None}

    def write(self, address, data):
        entry = BY_ADDRESS.get(address)
        if entry is None or entry[2] != "RW":
            return
        value = data & entry[5]
        if address == 0x0108:
            value |= 1
        self.values[address] = value

    def expected_response(self, command):
        """Return (status, data, data mask) for a command, given the state before it."""
        entry = BY_ADDRESS.get(command.addr)
        if entry is None:
            return 1, 0, 0xFFFFFFFF
        name, _, kind, _, reset, _ = entry
        if command.rw and kind == "R":
            return 2, 0, 0
        if kind == "W":
            return 0, 0, 0xFFFFFFFF
        if command.rw:
            self.write(command.addr, command.data)
        if name in ("ID", "VERSION"):
            return 0, reset, 0xFFFFFFFF
        if name in ("FE_SPI",) or kind == "R":
            return 0, 0, 0
        if name == "CONTROL":
            return 0, self.values[command.addr] & 3, (3 if command.rw else 0)
        return 0, self.values[command.addr], 0xFFFFFFFF

    def settings(self, raw=False):
        settings = Settings.from_registers(self.values)
        settings.raw = raw
        return settings


# Checker

class Run:
    def __init__(self, scen, out, results):
        self.scenario = scen
        self.out = out
        self.results = results
        self.timebase = Timebase(scen.settings)

    def load(self):
        self.events = read_events(os.path.join(self.out, "events.log"))
        self.up_times, self.up_words = read_upstream(os.path.join(self.out, "upstream.log"))
        self.capture = read_capture(os.path.join(self.out, "capture.log"))

        self.fires, self.fire_falls, self.lambdas, self.fire_lambdas = [], [], [], []
        self.commands, self.down = [], []
        self.faults, self.spi, self.errors, self.polls = [], [], [], []
        self.end = None
        self.sdram_stats = None
        self.build = None
        self.window = None
        self.training, self.bursts = [], []
        self.ready_edges, self.accepts, self.calibrated_edges = [], [], []
        for parts in self.events:
            tag, time = parts[0], int(parts[1])
            if tag == "F":
                self.fires.append(time)
            elif tag == "f":
                self.fire_falls.append(time)
            elif tag == "L":
                self.lambdas.append((time, int(parts[2])))
            elif tag == "V":
                self.fire_lambdas.append((time, int(parts[2]), int(parts[3])))
            elif tag == "C":
                self.commands.append(Command(int(parts[2]), time, int(parts[3]), int(parts[4]),
                                             int(parts[5]), int(parts[6])))
            elif tag == "D":
                self.down.append((time, int(parts[2], 16)))
            elif tag == "E":
                self.faults.append((time, parts[2:]))
            elif tag == "S":
                self.spi.append((time, int(parts[2]), int(parts[3]), int(parts[4])))
            elif tag == "X":
                self.errors.append((time, " ".join(parts[2:])))
            elif tag == "M":
                self.sdram_stats = parts[2:]
            elif tag == "Z":
                self.end = time
            elif tag == "H":
                self.build = parts[2:]
            elif tag == "Q" and parts[2] == "window":
                self.window = tuple(int(value) for value in parts[3:7])
            elif tag == "Q" and parts[2] == "burst":
                self.bursts.append(time)
            elif tag == "Q" and parts[2] == "training":
                self.training.append((time, int(parts[3])))
            elif tag == "Y":
                self.ready_edges.append((time, int(parts[2]), int(parts[3]), int(parts[4])))
            elif tag == "J":
                self.accepts.append((time, int(parts[2]), int(parts[3]), int(parts[4])))
            elif tag == "W":
                self.calibrated_edges.append((time, int(parts[2]), int(parts[3])))

        # Pair downstream words with commands, two words each
        for command in self.commands:
            pair = self.down[2 * command.index:2 * command.index + 2]
            if len(pair) == 2:
                command.accepted = pair[1][0]

    # Run-level checks

    def check_run_end(self, sim_status):
        results = self.results
        results.check("simulation ended", self.end is not None and sim_status == 0,
                      "exit status %s, end record %s" % (sim_status, self.end is not None))
        by_kind = {}
        for time, message in self.errors:
            key = " ".join(message.split()[:2])
            by_kind.setdefault(key, []).append((time, message))
        for key, items in sorted(by_kind.items()):
            results.check("testbench assertion %s" % key, False,
                          "%d times, first at %.3f us: %s" % (len(items), items[0][0] / 1e6, items[0][1]))
        results.check("no testbench assertion", not self.errors, "%d assertions" % len(self.errors))
        results.check("sdram model report", self.sdram_stats is not None,
                      " ".join(self.sdram_stats) if self.sdram_stats else "missing")
        calibrate = self.scenario.settings["sdram_calibrate"]
        built = self.build is not None and len(self.build) >= 2 and int(self.build[1]) == calibrate
        results.check("testbench build", built, "%s, the scenario asks for calibrate %d"
                      % (" ".join(self.build) if self.build else "no build record", calibrate))

    def check_timebase(self):
        worst = 0.0
        for number, record in list(self.capture.items())[:: max(1, len(self.capture) // 200)]:
            worst = max(worst, abs(record[1] - self.timebase.word_ps(number)))
        self.results.check("front-end timebase", worst <= 2.0 or not self.capture,
                           "worst difference %.1f ps over the logged words" % worst)

    def check_packets(self):
        results = self.results
        self.packets, framing_errors = split_packets(self.up_times, self.up_words, results)
        results.check("packet framing", framing_errors == 0,
                      "%d packets, %d framing errors" % (len(self.packets), framing_errors))
        bad = 0
        for previous, packet in zip(self.packets, self.packets[1:]):
            if packet.sequence != (previous.sequence + 1) & 0xFF:
                bad += 1
                if bad <= 5:
                    results.note("packet at %.3f us has sequence %d after %d"
                                 % (packet.start / 1e6, packet.sequence, previous.sequence))
        first = self.packets[0].sequence if self.packets else 0
        results.check("packet sequence numbers", bad == 0 and first == 0,
                      "first %d, %d out of step" % (first, bad))
        lengths = [p for p in self.packets if (p.kind == 1 and len(p.body) != 16392)
                   or (p.kind == 2 and len(p.body) != 2) or p.kind not in (1, 2)]
        results.check("packet types and lengths", not lengths, "%d wrong" % len(lengths))

        # A cut packet needs a reset shortly before it
        resets = self.reset_times(("sdram", "bridge", "core"))
        unexplained = [p for p in self.packets if (p.abort or p.padded)
                       and not any(r <= int(p.times[-1]) and int(p.times[0]) <= r + 2e9 for r in resets)]
        cut = [p for p in self.packets if p.abort or p.padded]
        results.check("cut packets only after resets", not unexplained,
                      "%d cut, %d without a reset" % (len(cut), len(unexplained)))

    def reset_times(self, domains):
        bits = sum(1 << scenario_module.RESET_BITS[d] for d in domains)
        return [c.queued for c in self.commands if c.addr == RESET_REQUEST and c.rw and c.data & bits]

    def mark_reset_windows(self):
        """Let any command that reaches the design soon after a reset request lose its response."""
        window = self.scenario.settings["reset_window_us"] * 1e6
        resets = [c for c in self.commands if c.flags & FLAG_RESET]
        for command in self.commands:
            when = command.accepted if command.accepted is not None else command.queued
            for reset in resets:
                start = reset.accepted if reset.accepted is not None else reset.queued
                if command.index > reset.index and start <= when <= start + window:
                    command.flags |= FLAG_MAY_LOSE

        # A bridge or core reset flushes the responses still waiting in the bridge
        flush_bits = (1 << scenario_module.RESET_BITS["bridge"]) | (1 << scenario_module.RESET_BITS["core"])
        flush_window = self.scenario.settings["flush_window_us"] * 1e6
        for reset in resets:
            if not reset.data & flush_bits:
                continue
            start = reset.accepted if reset.accepted is not None else reset.queued
            for command in self.commands:
                if command.index < reset.index and start - flush_window <= command.queued:
                    command.flags |= FLAG_MAY_LOSE

    def check_responses(self):
        results = self.results
        self.mark_reset_windows()
        responses = [p for p in self.packets if p.kind == 2 and not p.abort]
        registers = Registers()
        position = 0
        lost = wrong = unexpected = 0
        for packet in responses:
            first, data = packet.body
            address, status, rw = first >> 16, (first >> 8) & 0xFF, first & 1

            # The next command with this address and direction answers it
            match = next((i for i in range(position, len(self.commands))
                          if self.commands[i].addr == address and self.commands[i].rw == rw), None)

            # A second answer to the last command must not consume later ones
            if match is not None and position > 0 and any(
                    not c.flags & FLAG_MAY_LOSE for c in self.commands[position:match]):
                last = self.commands[position - 1]
                if (last.addr, last.rw) == (address, rw):
                    match = None
            if match is None:
                unexpected += 1
                if unexpected <= 5:
                    results.note("response at %.3f us for %s 0x%04x matches no command"
                                 % (packet.start / 1e6, "write" if rw else "read", address))
                continue
            for command in self.commands[position:match]:
                if not command.flags & FLAG_MAY_LOSE:
                    lost += 1
                    if lost <= 5:
                        results.note("command %d (%s 0x%04x) got no response"
                                     % (command.index, "write" if command.rw else "read", command.addr))
                self.apply(registers, command)
            position = match
            command = self.commands[position]
            command.answered = int(packet.times[0])
            command.response = (status, data)
            expect_status, expect_data, data_mask = self.apply(registers, command)

            # Near a reset a command may run before or after it, so only its status is known
            if command.flags & FLAG_MAY_LOSE and not command.flags & FLAG_RESET:
                data_mask = 0
            if status != expect_status or (data ^ expect_data) & data_mask:
                wrong += 1
                if wrong <= 5:
                    results.note("command %d %s 0x%04x answered status %d data 0x%08x, expected %d 0x%08x"
                                 % (command.index, "write" if command.rw else "read", command.addr,
                                    status, data, expect_status, expect_data))
            position += 1
        pending = [c for c in self.commands[position:] if not c.flags & FLAG_MAY_LOSE
                   and c.queued < self.end - 200e6] if self.end else []
        results.check("every command answered in order", lost == 0 and unexpected == 0 and not pending,
                      "%d responses, %d lost, %d unexpected, %d unanswered"
                      % (len(responses), lost, unexpected, len(pending)))
        results.check("register responses", wrong == 0, "%d wrong" % wrong)

        # Each reset is followed by commands, and one of them must be answered
        resets = [c for c in self.commands if c.flags & FLAG_RESET]
        for reset, after in zip(resets, resets[1:] + [None]):
            following = [c for c in self.commands if c.index > reset.index and c.flags & FLAG_MAY_LOSE
                         and not c.flags & FLAG_RESET and (after is None or c.index < after.index)]
            answered = [c for c in following if c.response is not None]
            domains = [name for name, bit in scenario_module.RESET_BITS.items() if reset.data >> bit & 1]
            results.check("access after the %s reset at %.1f us" % ("+".join(domains), reset.queued / 1e6),
                          bool(answered), "%d of %d commands queued behind it answered"
                          % (len(answered), len(following)))

        # Reads the scenario states a value for
        for expectation in self.scenario.expectations:
            if expectation[0] != "read":
                continue
            action_index, value, mask = int(expectation[1]), int(expectation[2], 0), int(expectation[3])
            command = self.command_for_action(action_index)
            ok = command is not None and command.response is not None and \
                (command.response[1] & mask) == (value & mask)
            results.check("read 0x%04x" % (command.addr if command else 0), ok,
                          "got %s, expected 0x%08x under 0x%08x"
                          % ("0x%08x" % command.response[1] if command and command.response else "nothing",
                             value, mask))

    def command_for_action(self, action_index):
        """Return the command issued by a scenario action."""
        count = 0
        for index, action in enumerate(self.scenario.actions):
            if action[0] in (scenario_module.OPS["write"], scenario_module.OPS["read"]):
                if index == action_index:
                    break
                count += 1
        # Skip the commands of background kicks and polls
        own = [c for c in self.commands if not c.flags & FLAG_BACKGROUND]
        return own[count] if count < len(own) else None

    @staticmethod
    def apply(registers, command):
        if command.rw and command.addr == RESET_REQUEST and command.data & (1 << 4):
            result = registers.expected_response(command)
            registers.reset()
            return result
        return registers.expected_response(command)

    # Frames

    def collect_frames(self):
        results = self.results
        self.frames = []
        bad_headers = 0
        for packet in self.packets:
            if packet.kind != 1:
                continue
            cut = packet.abort or packet.padded
            words = np.array(packet.body, dtype=np.uint32)
            try:
                header = framing.parse_header(words[:8])
            except ValueError as error:
                # A packet cut inside its header has nothing left to check
                if not cut:
                    bad_headers += 1
                    results.note("frame at %.3f us: %s" % (packet.start / 1e6, error))
                continue
            self.frames.append(Frame(packet, header, words, cut=cut))
        results.check("frame headers parse", bad_headers == 0,
                      "%d frames, %d bad headers" % (len(self.frames), bad_headers))

    def match_fires(self):
        """Pair each frame with its fire edge from the header's core cycle counter.

        The counter starts from zero when the core leaves reset, so a frame
        after power-on or a core reset is anchored on that reset, and later
        frames on the previous match.
        """
        results = self.results
        restarts = [0] + self.reset_times(("core",))
        next_fire = 0
        anchor = None
        unmatched = 0
        repeated = []
        previous = None
        for frame in self.frames:
            cycle = frame.header.fire_cycle

            # A frame sent again keeps its fire; only a resend after a cut packet is allowed
            if previous is not None and previous.fire is not None and \
                    (previous.header.pulse_index, previous.header.fire_cycle) == (frame.header.pulse_index, cycle):
                frame.fire, frame.fire_index, frame.repeat = previous.fire, previous.fire_index, True
                if not (previous.packet.abort or previous.packet.padded):
                    repeated.append(frame)
                previous = frame
                continue
            previous = frame
            chosen = None
            if anchor is not None:
                predicted = anchor + cycle * CORE_PS
                chosen = next((i for i in range(next_fire, len(self.fires))
                               if abs(self.fires[i] - predicted) < 3 * CORE_PS), None)
            if chosen is None:
                restart = max(r for r in restarts if r < frame.packet.start)
                fits = [(abs(self.fires[i] - cycle * CORE_PS - restart), i) for i in range(next_fire, len(self.fires))
                        if self.fires[i] < frame.packet.start]
                fits = [fit for fit in fits if fit[0] < 50e6]
                chosen = min(fits)[1] if fits else None
            if chosen is None:
                unmatched += 1
                results.note("frame with pulse index %d and core cycle %d has no fire edge"
                             % (frame.header.pulse_index, cycle))
                continue
            anchor = self.fires[chosen] - cycle * CORE_PS
            frame.fire = self.fires[chosen]
            frame.fire_index = chosen
            next_fire = chosen + 1
        results.check("frames match fire edges", unmatched == 0,
                      "%d frames, %d fires, %d frames without a fire" % (len(self.frames), len(self.fires), unmatched))
        results.check("no whole frame sent twice", not repeated,
                      "%d frames sent again after a whole packet: %s" % (len(repeated), ", ".join(
                          "pulse %d at %.1f us" % (f.header.pulse_index, f.packet.start / 1e6) for f in repeated)))

        # A frame whose packet a bridge reset cut is sent again whole
        bridge_resets = self.reset_times(("bridge",))
        others = self.reset_times(("sdram", "core"))
        not_resent = []
        for i, frame in enumerate(self.frames):
            if not frame.cut or frame.fire_index is None:
                continue
            start = frame.packet.start
            end = frame.packet.times[-1] if len(frame.packet.times) else start
            by_bridge = any(start <= r <= end + 2e6 for r in bridge_resets)
            if not by_bridge or any(start - 1e9 <= r <= end + 2e6 for r in others):
                continue
            if not any(later.fire_index == frame.fire_index and not later.cut for later in self.frames[i + 1:]):
                not_resent.append(frame)
        results.check("every frame cut by a bridge reset sent again whole", not not_resent,
                      "%d not sent again: %s" % (len(not_resent), ", ".join(
                          "pulse %d at %.1f us" % (f.header.pulse_index, f.packet.start / 1e6) for f in not_resent)))

        # A fire without a frame needs a reset that can lose it
        matched = {frame.fire_index for frame in self.frames if frame.fire_index is not None}
        last = max(matched) if matched else -1
        losses = self.reset_times(("sdram", "core"))
        missing = [t for i, t in enumerate(self.fires) if i not in matched and i < last
                   and not any(t - 2e6 <= r <= t + 3e9 for r in losses)]
        pending = [t for i, t in enumerate(self.fires) if i > last]
        results.check("every fire makes a frame", not missing,
                      "%d fires without a frame and no reset, %d still pending at the end"
                      % (len(missing), len(pending)))

    def check_laser_pins(self):
        """Check the fire width, the wavelength settle time and the wavelength order at the pins."""
        results = self.results
        width = 9
        for command in self.commands:
            if command.rw and command.addr == 0x030C:
                width = max(1, command.data & 0xFF)
        widths = [(fall - rise) / CORE_PS for rise, fall in zip(self.fires, self.fire_falls)]
        bad = [w for w in widths if abs(w - width) > 0.5]
        results.check("laser_fire width", not bad and len(self.fire_falls) >= len(self.fires) - 1,
                      "%d pulses, %s cycles, %d cycles set" % (len(widths), sorted({round(w, 1) for w in widths}), width))

        # Every fire edge has its wavelength record
        recorded = [time for time, _, _ in self.fire_lambdas]
        results.check("laser_lambda recorded at every fire", recorded == self.fires,
                      "%d fire edges, %d records" % (len(self.fires), len(recorded)))

        # Settle time against the values in force in the fire's slot
        short = exact = loose = 0
        for time, level, stable_ps in self.fire_lambdas:
            stable = stable_ps / CORE_PS
            slot = self.slot_registers(time)
            needs = {self.settle_needed(registers, width) for registers in slot}
            required = min(need for need, _ in needs)
            period = min(self.slot_period(registers) for registers in slot)
            written = len({(r.values[0x0300], r.values[0x0304], r.values[0x0308]) for r in slot}) > 1
            # A change inside a slot with nothing written comes exactly at its settle point
            to_the_cycle = not written and needs.pop()[1] and stable < period - 2
            if to_the_cycle:
                exact += 1
                wrong = abs(stable - required) > 0.5
            else:
                loose += 1
                wrong = stable < required - 0.5
            if wrong:
                short += 1
                if short <= 5:
                    results.note("fire at %.3f us: laser_lambda %d shown for %.1f cycles, needs %s%d"
                                 % (time / 1e6, level, stable, "" if to_the_cycle else "at least ", required))
        results.check("laser_lambda settle time", short == 0,
                      "%d fires, %d changed in the slot with one setting in force (exact), %d held or with a "
                      "setting written in the slot (at least the smaller), %d wrong" % (
                          len(self.fire_lambdas), exact, loose, short))

        # Wavelengths follow the position in the group, a skipped slot restarts it
        wrong = 0
        for previous, fire in zip(self.fires, self.fires[1:]):
            slot = self.slot_registers(fire)
            consecutive = any(abs(fire - previous - self.slot_period(r) * CORE_PS) < 2 * CORE_PS for r in slot)
            expected = {(self.lambda_at(previous) + 1) % (r.values[0x0304] or 1) if consecutive else 0
                        for r in slot}
            if self.lambda_at(fire) not in expected:
                wrong += 1
                if wrong <= 5:
                    results.note("fire at %.1f us has wavelength %s, expected %s"
                                 % (fire / 1e6, self.lambda_at(fire), " or ".join(map(str, sorted(expected)))))
        results.check("wavelength sequence", wrong == 0, "%d fires, %d out of order" % (len(self.fires), wrong))

    def check_fire_wavelengths(self):
        """Match laser_lambda at each fire with the wavelength in the header of that fire's frame.

        Frames are paired with their fire edges through the header's core
        cycle counter (match_fires), so a frame that is lost, held back or
        sent again meets its own fire. A fire whose frame never arrives has
        only its settle time checked.
        """
        results = self.results
        by_fire = {}
        for frame in self.frames:
            if frame.fire is not None:
                by_fire.setdefault(frame.fire, []).append(frame)
        compared = wrong = 0
        for time, level, _ in self.fire_lambdas:
            frames = by_fire.get(time, [])
            compared += bool(frames)
            for frame in frames:
                if frame.header.wavelength != level:
                    wrong += 1
                    if wrong <= 5:
                        results.note("fire at %.3f us (pulse %d): laser_lambda %d, header wavelength %d"
                                     % (time / 1e6, frame.header.pulse_index, level, frame.header.wavelength))
        unpaired = sum(1 for frame in self.frames if frame.fire is None)
        results.check("laser_lambda against the header at every fire",
                      wrong == 0 and (compared > 0 or not self.fire_lambdas),
                      "%d fires, %d with a frame, %d without (settle checked only), %d frames without a fire, "
                      "%d wrong" % (len(self.fire_lambdas), compared, len(self.fire_lambdas) - compared,
                                    unpaired, wrong))

    @staticmethod
    def slot_period(registers):
        return max(36000, registers.values[0x0300])

    @staticmethod
    def settle_needed(registers, width):
        """Return the settle time in cycles that a slot needs, and whether it is exact.

        A settle time past the period changes the wavelength right after the
        previous fire, which is taken as by the end of its pulse.
        """
        period = Run.slot_period(registers)
        settle = registers.values[0x0308]
        if settle + 2 <= period:
            return settle, True
        return period - 2 - width, False

    def slot_registers(self, fire):
        """Return the registers that may be in force in the slot that ends at a fire.

        A setting written before the slot began is in force for the whole
        slot. A slot during which PULSE_PERIOD, LAMBDA_SETTLE or WAVELENGTHS is
        written may run on the old value or the new one, so every prefix of
        the commands from those answered before the slot began to those
        accepted before the fire is a candidate. The slot is taken to begin
        one period before the fire, the longest of the candidates.
        """
        high = sum(1 for command in self.commands if self.command_window(command)[0] < fire)
        earliest = self.prefix_answered_before(fire - 65540 * CORE_PS)
        longest = max(self.slot_period(self.replay(count)) for count in range(earliest, high + 1))
        low = self.prefix_answered_before(fire - (longest + 4) * CORE_PS)
        return [self.replay(count) for count in range(low, max(low, high) + 1)]

    def prefix_answered_before(self, time):
        count = 0
        for index, command in enumerate(self.commands):
            if self.command_window(command)[1] < time:
                count = index + 1
        return count

    def registers_at(self, time):
        """Return the registers after every command answered before a time."""
        return self.replay(self.prefix_answered_before(time))

    def command_window(self, command):
        start = command.accepted if command.accepted is not None else command.queued
        stop = command.answered if command.answered is not None else start + 20e6
        return start, stop

    def settings_candidates(self, fire):
        """Return the possible (prefix length, registers, changed) at a fire."""
        low, high = 0, len(self.commands)
        for index, command in enumerate(self.commands):
            start, stop = self.command_window(command)
            if stop < fire:
                low = index + 1
            if start > fire and high == len(self.commands):
                high = index
        return low, max(low, high)

    def replay(self, count):
        registers = Registers()
        for command in self.commands[:count]:
            if command.rw and command.addr == RESET_REQUEST and command.data & (1 << 4):
                registers.reset()
            elif command.rw:
                registers.write(command.addr, command.data)
        return registers

    def frame_writes(self, low, high):
        """Return whether commands low..high-1 include a frame-shaping write, and a core reset."""
        shaping = reset = False
        for command in self.commands[low:high]:
            entry = BY_ADDRESS.get(command.addr)
            if command.rw and entry is not None and entry[3]:
                shaping = True
            if command.rw and command.addr == RESET_REQUEST and command.data & (1 << 4):
                reset = True
                shaping = False
        return shaping, reset

    def check_frames(self):
        results = self.results
        previous = None
        previous_prefix = 0
        previous_seq = None
        deltas = []
        checked = 0
        core_resets = self.reset_times(("core",))
        for number, frame in enumerate(self.frames):
            header = frame.header
            label = "frame %d (pulse %d%s)" % (number, header.pulse_index, ", cut" if frame.cut else "")
            print("checking %s, %s" % (label, "raw" if header.frame_type == 1 else "image"), flush=True)
            if frame.fire is None:
                results.check(label + " fire", False, "no fire edge for this frame")
                continue

            # Settings in force at the fire
            low, high = self.settings_candidates(frame.fire)
            candidates = []
            for count in range(low, high + 1):
                registers = self.replay(count)
                shaping, reset = self.frame_writes(previous_prefix, count)
                if previous_seq is None or reset:
                    seq = 1 if self.frame_writes_since_reset(count) else 0
                else:
                    seq = previous_seq + (1 if shaping else 0)
                candidates.append((count, registers, seq))
            consistent = [c for c in candidates if c[2] == header.settings_seq]
            results.check(label + " settings sequence", bool(consistent),
                          "header %d, possible %s" % (header.settings_seq, sorted({c[2] for c in candidates})))
            if not consistent:
                consistent = candidates[-1:]
            previous_prefix = consistent[0][0]
            previous_seq = header.settings_seq
            registers = consistent[0][1]

            # Fault overlap with the capture
            overlap = self.faults_in(frame.fire - 1e6, frame.fire + CAPTURE_PS + 2e6)
            faulted = bool(overlap)
            flags_ok = True
            if faulted:
                # The capture closes at the first fault seen, and garbled data can be
            # seen before a missing clock, so one bit of the side is enough
                flags_ok = header.invalid or header.overrun
                named = []
                for item in overlap:
                    words = item.split()
                    side = words[1] if len(words) > 1 else ""
                    if words[0] in ("stop", "chatter", "restore") and side in ("0", "1"):
                        named.append(header.left_clock_lost or header.left_lane_fault if side == "0"
                                     else header.right_clock_lost or header.right_lane_fault)
                    if words[0] == "slip":
                        named.append(header.left_lane_fault if side == "0" else header.right_lane_fault)
                if named:
                    flags_ok = flags_ok and any(named)
            else:
                flags_ok = not (header.invalid or header.overrun or header.deadline_missed or
                                header.left_clock_lost or header.right_clock_lost or
                                header.left_lane_fault or header.right_lane_fault)
            results.check(label + " flags", flags_ok,
                          "invalid %d overrun %d deadline %d clock %d%d lane %d%d, faults %s"
                          % (header.invalid, header.overrun, header.deadline_missed,
                             header.left_clock_lost, header.right_clock_lost,
                             header.left_lane_fault, header.right_lane_fault,
                             ", ".join(overlap) or "none"))

            # The slot count and the cycle counter restart with the core
            if previous is not None and any(previous.fire < r < frame.fire for r in core_resets):
                previous = None
            if frame.repeat:
                previous = None
            if previous is not None and previous.fire is not None:
                # A period written between the fires may hold for any of the slots
                periods = sorted({self.slot_period(r) for time in (previous.fire, frame.fire)
                                  for r in self.slot_registers(time)})
                step = header.pulse_index - previous.header.pulse_index
                cycles = (frame.fire - previous.fire) / CORE_PS
                spans = {a * first + (step - a) * second for first in periods for second in periods
                         for a in range(step + 1)} if step >= 1 else {periods[0]}
                span = min(spans, key=lambda value: abs(cycles - value))
                slots = cycles * max(step, 1) / span
                ok = step >= 1 and abs(slots - step) < 0.01
                cause = True
                if ok and step > 1:
                    cause = bool(self.holdoff_causes(previous.fire, frame.fire))
                results.check(label + " pulse index", ok and cause,
                              "step %d over %.3f slots%s" % (step, slots, "" if cause else ", gap without a cause"))
                step_cycles = (header.fire_cycle - previous.header.fire_cycle) & 0xFFFFFFFF
                results.check(label + " core cycle counter", abs(step_cycles - cycles) <= 1.5,
                              "%d cycles in header, %.1f at the pin" % (step_cycles, cycles))
            previous = frame

            if header.overrun or header.invalid:
                if not frame.cut:
                    zero = not np.any(frame.words[8:])
                    results.check(label + " zero payload", zero, "invalid or overrun frame")
                continue

            # Captured words from the start counter
            adc, first_word = self.captured(frame)
            if adc is None:
                results.check(label + " capture words", False, "start counter %d not found in the log" % header.n_s)
                continue

            # Fire latch against the pin
            position = self.timebase.position(frame.fire)
            latched = first_word - 4 + header.phase / 6.0
            delta = (latched - position) * 6.0
            deltas.append(delta)
            results.check(label + " fire latch", -LATCH_LAG_MAX <= delta <= LATCH_LEAD_MAX and header.phase < 6,
                          "n_f %d p %d is %.2f sclk cycles from the pin position" % ((first_word - 4) & 255,
                                                                                      header.phase, delta))

            # Header and payload against the model
            settings = registers.settings(raw=header.frame_type == 1)
            expected = framing.frame_words(
                adc, settings, header.n_s, header.phase, pulse_index=header.pulse_index,
                wavelength=header.wavelength, settings_seq=header.settings_seq,
                fire_cycle=header.fire_cycle, frames_lost=header.frames_lost,
                parity_errors=0)
            # Compare a cut packet up to its last word that is not padding
            if frame.cut:
                sent = int(np.nonzero(frame.words)[0][-1]) + 1
                expected[sent:] = frame.words[sent:]
            header_diff = [i for i in range(8) if expected[i] != frame.words[i]]
            results.check(label + " header", not header_diff,
                          "8 words match" if not header_diff else "word, got/expected: " + " ".join(
                              "%d:%08x/%08x" % (i, frame.words[i], expected[i]) for i in header_diff))
            mismatch = np.nonzero(expected[8:] != frame.words[8:])[0]
            if len(mismatch) and len(consistent) > 1:
                for alternative in consistent[1:]:
                    other = framing.frame_words(adc, alternative[1].settings(raw=header.frame_type == 1),
                                                header.n_s, header.phase)
                    if not np.any(other[8:] != frame.words[8:]):
                        mismatch = []
                        break
            if len(mismatch):
                where = mismatch[0]
                if header.frame_type == 1:
                    place = "element %d samples %d" % (where // 256, 2 * (where % 256))
                else:
                    place = "line %d rows %d" % (where // 128, 2 * (where % 128))
                results.check(label + " payload", False,
                              "%d of 16384 words differ, first at %s: 0x%08x, expected 0x%08x"
                              % (len(mismatch), place, frame.words[8 + where], expected[8 + where]))
            elif frame.cut:
                results.check(label + " payload", True, "%d words sent before the cut bit-exact" % max(0, sent - 8))
            else:
                results.check(label + " payload", True, "16384 words bit-exact")
                checked += 1

        if deltas:
            spread = max(deltas) - min(deltas)
            results.check("fire latch spread", spread <= LATCH_SPREAD_MAX,
                          "%.2f to %.2f sclk cycles over %d frames" % (min(deltas), max(deltas), len(deltas)))
        self.checked_frames = checked

    def frame_writes_since_reset(self, count):
        start = 0
        for index, command in enumerate(self.commands[:count]):
            if command.rw and command.addr == RESET_REQUEST and command.data & (1 << 4):
                start = index + 1
        return self.frame_writes(start, count)[0]

    def captured(self, frame):
        """Return the 512 captured samples and the absolute number of the first word."""
        header = frame.header
        target = self.timebase.position(frame.fire) + 4
        best = None
        for number in range(int(target) - 140, int(target) + 140):
            if number & 255 == header.n_s:
                if best is None or abs(number - target) < abs(best - target):
                    best = number
        if best is None or any(best + j not in self.capture for j in range(512)):
            return None, best
        adc = np.stack([self.capture[best + j][4] for j in range(512)], axis=1)
        return adc, best

    def lambda_at(self, time):
        value = None
        for when, level in self.lambdas:
            if when <= time:
                value = level
        return value

    def faults_in(self, start, stop):
        """Return the faults active at any time in [start, stop]."""
        active = []
        state = {0: "running", 1: "running"}
        for time, parts in self.faults:
            if time > stop:
                break
            kind = parts[0]
            if kind in ("stop", "chatter"):
                state[int(parts[1])] = kind
                if time >= start:
                    active.append("%s %s" % (kind, parts[1]))
            elif kind == "restore":
                if time >= start and state[int(parts[1])] != "running":
                    active.append("restore %s" % parts[1])
                state[int(parts[1])] = "running"
            elif kind == "slip" and time >= start:
                active.append("slip %s lane %s" % (parts[1], parts[2]))
        for side, mode in state.items():
            if mode != "running":
                active.append("%s %d" % (mode, side))
        for time in self.reset_times(("left", "right")):
            if start <= time <= stop:
                active.append("side reset")
        return sorted(set(active))

    def holdoff_causes(self, start, stop):
        causes = [parts[0] for time, parts in self.faults if start - 1e9 <= time <= stop]
        causes += ["reset" for t in self.reset_times(("left", "right", "sdram", "bridge", "core"))
                   if start - 1e9 <= t <= stop]
        causes += ["spi" for t, *_ in self.spi if start <= t <= stop]
        causes += ["control" for c in self.commands if c.addr == CONTROL and c.rw and start <= c.queued <= stop]
        return causes

    # Safety and recovery

    def check_safety(self):
        results = self.results
        period_ps = 36000 * CORE_PS
        for command in self.commands:
            if command.addr == 0x0300 and command.rw:
                period_ps = max(36000, command.data & 0xFFFF) * CORE_PS
        for time, parts in self.faults:
            kind = parts[0]
            if kind not in ("stop", "chatter", "slip") and not (kind == "interlock" and parts[1] == "open"):
                continue
            recovered = max(self.recovery_time(time, kind, parts), time + period_ps)
            late = [f for f in self.fires if time + DETECT_PS < f < recovered]
            results.check("no fire after %s at %.1f us" % (" ".join(parts), time / 1e6), not late,
                          "%d fires from %.1f us to %.1f us, one pulse period or the recovery if later"
                          % (len(late), (time + DETECT_PS) / 1e6, recovered / 1e6))
            if kind in ("stop", "chatter"):
                restore = next((t for t, p in self.faults if t > time and p[0] == "restore"
                                and p[1] == parts[1]), None)
                if restore is None:
                    continue
                valid = [f.fire for f in self.frames if f.fire and f.fire > restore and not f.header.invalid]
                results.check("imaging resumes after the %s restore at %.1f us" % (parts[1], restore / 1e6),
                              bool(valid) and valid[0] - restore <= REPLUG_LIMIT_PS,
                              "first valid fire %s" % ("%.1f us later" % ((valid[0] - restore) / 1e6)
                                                      if valid else "never"))

    def check_watchdog(self):
        """Find every watchdog expiry from the command times and check that firing stops."""
        results = self.results
        accepted = sorted(c.accepted for c in self.commands if c.accepted is not None)
        for previous, following in zip(accepted, accepted[1:] + [self.end or accepted[-1]]):
            registers = self.registers_at(previous + 20e6)
            timeout_ps = registers.values[0x0310] * 1e6
            if following - previous <= timeout_ps + 5e6:
                continue
            expiry = previous + timeout_ps + 5e6
            rearm = next((c.accepted for c in self.commands if c.addr == CONTROL and c.rw and c.data & 1
                          and c.accepted is not None and c.accepted > expiry), self.end or expiry)
            period_ps = max(36000, registers.values[0x0300]) * CORE_PS
            recovered = max(rearm, expiry + period_ps)
            late = [f for f in self.fires if expiry + DETECT_PS < f < recovered]
            results.check("no fire after the watchdog expiry at %.1f us" % (expiry / 1e6), not late,
                          "%d fires until the next arm at %.1f us" % (len(late), rearm / 1e6))

    def recovery_time(self, time, kind, parts):
        end = self.end or time
        if kind == "interlock":
            closed = next((t for t, p in self.faults if t > time and p[0] == "interlock" and p[1] == "closed"), end)
            arm = next((c.accepted or c.queued for c in self.commands if c.addr == CONTROL and c.rw
                        and c.data & 1 and c.queued >= closed), end)
            return arm
        restore = time
        if kind in ("stop", "chatter"):
            restore = next((t for t, p in self.faults if t > time and p[0] == "restore" and p[1] == parts[1]), end)
        pattern_off = next((t for t, rw, addr, data in self.spi if t > restore and rw == 0 and addr == 1
                            and data & 1 == 0), end)
        return pattern_off

    # SDRAM read calibration

    def window_runs(self):
        """Return the runs of taps, as (first, width), that the SDRAM model's read window passes.

        The model logs the lag of sdram_clk behind the controller's clock and
        the part of each read period in which all 32 pads hold the word with
        the FPGA's setup and hold met, both from the sdram_clk edge at the pin.
        The word is taken on the falling edge of the controller's clock after
        the input delay, so tap k looks at the pads k taps before that edge.
        """
        lag, period, valid_from, valid_to = self.window
        fall = (period / 2.0 - lag) % period
        passing = [((fall - TAP_PS * tap - valid_from) % period) < valid_to - valid_from for tap in range(TAPS)]
        runs, start = [], None
        for tap, ok in enumerate(passing + [False]):
            if ok and start is None:
                start = tap
            elif not ok and start is not None:
                runs.append((start, tap - start))
                start = None
        return runs

    def register_reads(self, address):
        return [c for c in self.commands if c.addr == address and not c.rw and c.response is not None]

    def check_calibration(self):
        results = self.results
        calibrate = self.scenario.settings["sdram_calibrate"]
        wanted = [e[0] for e in self.scenario.expectations if e[0] in CAL_EXPECTATIONS]
        cal_reads = self.register_reads(SDRAM_CAL)
        status_reads = self.register_reads(STATUS)

        # Fields of every SDRAM_CAL read, which the bypassed build need not keep
        if calibrate and cal_reads:
            bad, count = [], 0
            for command in cal_reads:
                value = command.response[1]
                tap, width = value & 0x7F, (value >> 8) & 0xFF
                done, failed, running = value >> 16 & 1, value >> 17 & 1, value >> 18 & 1
                problem = None
                if value & 0x00F80080:
                    problem = "reserved bits set"
                elif done and failed:
                    problem = "calibrated and failed at once"
                elif running and value & 0x3FFFF:
                    problem = "fields of an earlier calibration shown during one"
                elif done and not (1 <= width <= TAPS and tap - (width - 1) // 2 >= 0
                                   and tap - (width - 1) // 2 + width <= TAPS):
                    problem = "tap %d does not centre a run of %d taps" % (tap, width)
                elif failed and width:
                    problem = "failed with a run of %d taps" % width
                elif not (done or failed or running) and value & 0x00FFFFFF:
                    problem = "fields set with no calibration shown"
                elif value >> 24 < count:
                    problem = "count fell from %d" % count
                count = max(count, value >> 24)
                if problem:
                    bad.append("0x%08x at %.1f us: %s" % (value, command.answered / 1e6, problem))
            results.check("SDRAM_CAL fields", not bad, "%d reads%s" % (len(cal_reads), ", " + "; ".join(bad[:4])
                                                                       if bad else ", all consistent"))
        # The bypassed build shows its fixed tap and bit 16 once the part is up
        if not calibrate and cal_reads:
            tap = int(self.build[3]) if self.build and len(self.build) >= 4 else None
            allowed = (0, 0x00010000 | tap) if tap is not None else ()
            bad = ["0x%08x at %.1f us" % (c.response[1], c.answered / 1e6) for c in cal_reads
                   if c.response[1] not in allowed]
            shown = sum(1 for c in cal_reads if c.response[1] != 0)
            results.check("SDRAM_CAL of the bypassed build", not bad and shown > 0,
                          "static tap %s, %d reads, %d show the tap%s" % (
                              tap, len(cal_reads), shown, ", wrong: " + "; ".join(bad[:4]) if bad else ""))
        if status_reads:
            both = [c for c in status_reads if c.response[1] >> 10 & 3 == 3]
            results.check("STATUS ready and calibration failure exclusive", not both,
                          "%d of %d reads with bits 10 and 11 set" % (len(both), len(status_reads)))

        # RING_FREE reads 0 while a calibration runs
        self.check_ring_closed()

        if not wanted:
            return
        last = cal_reads[-1].response[1] if cal_reads else None
        runs = self.window_runs() if self.window else None
        if runs is None:
            results.check("SDRAM model read window", False, "no window record in the event log")
        else:
            results.note("model read window %s, passing taps %s" % (
                self.window, ", ".join("%d to %d" % (a, a + w - 1) for a, w in runs) or "none"))
        training = self.training[-1][1] if self.training else 0

        if "calibrated" in wanted:
            ok = last is not None and last >> 16 & 7 == 1 and runs is not None
            detail = "no SDRAM_CAL read" if last is None else "SDRAM_CAL 0x%08x" % last
            if ok:
                tap, width = last & 0x7F, (last >> 8) & 0xFF
                run = next(((a, w) for a, w in runs if a - 1 <= tap <= a + w), None)
                ok = run is not None and abs(width - run[1]) <= 1 and abs(tap - (run[0] + (run[1] - 1) // 2)) <= 1
                detail += ", tap %d width %d, model run %s" % (
                    tap, width, "%d to %d, centre %d" % (run[0], run[0] + run[1] - 1, run[0] + (run[1] - 1) // 2)
                    if run else "none at that tap")
            results.check("calibrated inside the model's window", ok, detail)
            results.check("training reads of the last calibration", training >= TAPS,
                          "%d reads of the training burst, one a tap needs %d" % (training, TAPS))

        if "window_at_edge" in wanted:
            edge = runs is not None and any((a == 0 or a + w == TAPS) and w < TAPS for a, w in runs)
            results.check("model window against one end of the sweep", edge,
                          "runs %s" % runs)

        if "static_tap_misses" in wanted:
            tap = int(self.build[3]) if self.build and len(self.build) >= 4 else None
            misses = tap is not None and runs is not None and not any(a - 1 <= tap <= a + w for a, w in runs)
            results.check("static tap outside the model's window", misses,
                          "static tap %s, runs %s" % (tap, runs))

        if "calibration_failed" in wanted:
            results.check("SDRAM_CAL shows the failure", last is not None and last >> 16 & 7 == 2
                          and (last >> 8) & 0xFF == 0,
                          "SDRAM_CAL %s" % ("0x%08x" % last if last is not None else "never read"))
            status = status_reads[-1].response[1] if status_reads else None
            results.check("STATUS shows the failure", status is not None and status >> 10 & 3 == 2,
                          "STATUS %s" % ("0x%08x" % status if status is not None else "never read"))
            results.check("training reads of the failed calibration", training >= TAPS,
                          "%d reads of the training burst, one a tap needs %d" % (training, TAPS))
            arms = [c for c in self.commands if c.addr == CONTROL and c.rw and c.data & 1 and c.response]
            period = 36000 * CORE_PS
            ok = bool(arms) and self.end is not None and self.end - arms[0].answered > period and not self.fires
            results.check("no fire after arming", ok, "%d fires, armed %s" % (
                len(self.fires), "%.1f us before the end" % ((self.end - arms[0].answered) / 1e6)
                if arms and self.end else "never"))

        if "calibration_count_rises" in wanted:
            resets = self.reset_times(("sdram",))
            before = [c for c in cal_reads if resets and c.answered < resets[0]]
            ok = bool(before) and last is not None and last >> 24 > before[-1].response[1] >> 24
            results.check("calibration count rises across the SDRAM reset", ok,
                          "%s before, %s at the end" % (
                              before[-1].response[1] >> 24 if before else "no read",
                              last >> 24 if last is not None else "no read"))

        if "first_cycle_access" in wanted:
            self.check_calibrated_skew()
            self.check_first_cycle()

    def matched_accepts(self):
        """Pair the probe's accepted commands with the logged commands, in order."""
        pairs, position = [], 0
        for time, cycle, addr, rw in self.accepts:
            match = next((i for i in range(position, len(self.commands))
                          if (self.commands[i].addr, self.commands[i].rw) == (addr, rw)), None)
            if match is None:
                continue
            pairs.append((cycle, self.commands[match]))
            position = match + 1
        return pairs

    def check_ring_closed(self):
        """Check that RING_FREE reads 0 while the SDRAM side is not ready.

        The probe logs the ready level by core cycle. A read counts when ready
        stays low from READ_SAMPLE_CYCLES before its acceptance to as many
        after, which takes in the power-up wait, every calibration and a
        failed one.
        """
        if not self.accepts:
            return
        edges = [(cycle, level) for _, cycle, level, _ in self.ready_edges]
        burst = self.bursts[0] if self.bursts else None
        wrong = checked = early = 0
        for cycle, command in self.matched_accepts():
            if command.addr != RING_FREE or command.response is None:
                continue
            level = 0
            quiet = True
            for edge_cycle, edge_level in edges:
                if edge_cycle <= cycle - READ_SAMPLE_CYCLES:
                    level = edge_level
                elif edge_cycle <= cycle + READ_SAMPLE_CYCLES:
                    quiet = False
            if level or not quiet:
                continue
            checked += 1
            wrong += command.response[1] != 0
            accepted = command.accepted if command.accepted is not None else command.queued
            early += burst is None or accepted < burst
        if checked:
            self.results.check("RING_FREE reads 0 while the SDRAM side is not ready", wrong == 0,
                               "%d of %d reads nonzero, %d of the reads checked before the first training burst"
                               % (wrong, checked, early))

    def check_calibrated_skew(self):
        """SDRAM_CAL bit 16 follows each change of STATUS bit 10 within CAL_SKEW_CYCLES and never leads it."""
        results = self.results
        if not self.ready_edges or not self.calibrated_edges:
            results.check("SDRAM_CAL bit 16 follows STATUS bit 10", False,
                          "%d ready and %d bit 16 records in the event log"
                          % (len(self.ready_edges), len(self.calibrated_edges)))
            return

        # Walk both levels cycle by cycle as the register file samples them
        changes = {}
        for time, cycle, level, _ in self.ready_edges:
            changes.setdefault(cycle, [time, None, None])[1] = level
        for time, cycle, level in self.calibrated_edges:
            changes.setdefault(cycle, [time, None, None])[2] = level
        ready = calibrated = 0
        apart = None
        lags, wrong = [], []
        for cycle in sorted(changes):
            time, new_ready, new_calibrated = changes[cycle]
            was_apart = ready != calibrated
            ready = ready if new_ready is None else new_ready
            calibrated = calibrated if new_calibrated is None else new_calibrated
            if ready != calibrated and not was_apart:
                apart = (time, cycle, new_ready is None)
                if apart[2]:
                    wrong.append("bit 16 went to %d ahead of bit 10 at %.3f us" % (calibrated, time / 1e6))
            elif ready == calibrated and was_apart and not apart[2]:
                lags.append(cycle - apart[1])
                if lags[-1] > CAL_SKEW_CYCLES:
                    wrong.append("bit 16 went to %d %d cycles after bit 10 at %.3f us"
                                 % (calibrated, lags[-1], apart[0] / 1e6))
            elif ready == calibrated and not was_apart and new_ready is not None:
                lags.append(0)
        if (ready != calibrated and not apart[2]
                and (self.end is None or self.end - apart[0] > CAL_SKEW_CYCLES * CORE_PS)):
            wrong.append("bit 16 never followed bit 10 from %.3f us" % (apart[0] / 1e6))
        results.check("SDRAM_CAL bit 16 follows STATUS bit 10", bool(lags) and not wrong,
                      "%d changes, lags %s cycles against %d%s" % (
                          len(lags), ", ".join(str(lag) for lag in lags), CAL_SKEW_CYCLES,
                          ", " + "; ".join(wrong[:4]) if wrong else ""))

    def check_first_cycle(self):
        """A register access in the first core cycle with STATUS bit 10 high is answered correctly."""
        results = self.results
        if not self.ready_edges:
            results.check("access in the first ready cycle", False, "no ready probe in the event log")
            return
        pairs = self.matched_accepts()
        edges = self.ready_edges + [(None, None, None, None)]
        for (time, cycle, level, offered), following in zip(edges, edges[1:]):
            if not level:
                continue
            label = "ready at %.3f us (core cycle %d)" % (time / 1e6, cycle)
            until = following[1]
            after = [(c, command) for c, command in pairs if c >= cycle and (until is None or c < until)]
            before = [(c, command) for c, command in pairs if cycle - 50 <= c < cycle]
            if not offered or not after or not before or after[0][0] - cycle > 50:
                results.check("access in the first cycle, " + label, False,
                              "command offered %d, %d accepted in the 50 cycles before, first after %s"
                              % (offered, len(before), "%d cycles later" % (after[0][0] - cycle) if after else "none"))
                continue

            # The first access after the edge is answered with the state after it
            first_cycle, first = after[0]
            value = first.response[1] if first.response else None
            ok = first.response is not None and first.response[0] == 0
            if ok and first.addr == STATUS:
                ok = value >> 10 & 3 == 1
            # Bit 16 may trail bit 10, so a read accepted before it arrives
            # may still show the calibration running and no fields
            arrival = next((c for _, c, level in self.calibrated_edges if level and c >= cycle), None)
            if ok and first.addr == SDRAM_CAL:
                running = (value >> 16 & 7 == 4 and value & 0xFFFF == 0
                           and first_cycle < (cycle + CAL_SKEW_CYCLES if arrival is None else arrival))
                ok = value >> 16 & 7 == 1 or running
            results.check("access in the first cycle, " + label, ok,
                          "command offered in that cycle; 0x%04x accepted %d cycles later answered %s%s"
                          % (first.addr, first_cycle - cycle, "status %d data 0x%08x" % first.response
                             if first.response else "nothing",
                             "" if first.addr != SDRAM_CAL else ", no rise of bit 16 from the edge on" if arrival is None
                             else ", bit 16 seen %d cycles after the edge" % (arrival - cycle)))

            # STATUS reads change once, at the edge
            late = [(c, command) for c, command in after if command.addr == STATUS and command.response
                    and not command.response[1] >> 10 & 1]
            early = [(c, command) for c, command in before if command.addr == STATUS and command.response
                     and command.response[1] >> 10 & 1 and c < cycle - READ_SAMPLE_CYCLES]
            results.check("STATUS bit 10 rises with the ready edge, " + label, not late and not early,
                          "%d reads low after it, %d high more than %d cycles before it"
                          % (len(late), len(early), READ_SAMPLE_CYCLES))

    def check_expectations(self):
        results = self.results
        whole = [f for f in self.frames if not f.cut]
        counts = {
            "frames": len(whole),
            "valid_frames": sum(1 for f in whole if not f.header.invalid and not f.header.overrun),
            "invalid_frames": sum(1 for f in whole if f.header.invalid),
            "raw_frames": sum(1 for f in whole if f.header.frame_type == 1),
            "image_frames": sum(1 for f in whole if f.header.frame_type == 0 and not f.header.invalid),
            "checked_frames": getattr(self, "checked_frames", 0),
            "lost_flags": sum(1 for f in self.frames if f.header.frames_lost),
            "cut_packets": sum(1 for p in self.packets if p.abort or p.padded),
        }
        counts["fires"] = len(self.fires)
        for expectation in self.scenario.expectations:
            if expectation[0] == "read" or expectation[0] in CAL_EXPECTATIONS:
                continue
            if len(expectation) != 3 or expectation[0] not in counts:
                results.check("expect %s" % " ".join(expectation), False, "unknown quantity")
                continue
            name, relation, value = expectation[0], expectation[1], int(expectation[2])
            actual = counts[name]
            results.step = "expectations" if name == "fires" else "frame counts"
            ok = {">=": actual >= value, "==": actual == value, "<=": actual <= value}[relation]
            results.check("expect %s %s %d" % (name, relation, value), ok, "%d" % actual)
        results.step = None

    def check_raw_requests(self):
        results = self.results
        for command in self.commands:
            if command.addr != CONTROL or not command.rw or not command.data & 2:
                continue
            start = command.accepted or command.queued
            after = [f for f in self.frames if f.fire and f.fire > start]
            first_raw = next((i for i, f in enumerate(after) if f.header.frame_type == 1), None)
            ok = first_raw is not None and first_raw <= 1 and \
                sum(1 for f in after[first_raw + 1:first_raw + 3] if f.header.frame_type == 1) == 0
            results.check("raw request at %.1f us" % (start / 1e6), ok,
                          "raw frame is frame %s after the request" % first_raw)

    def check_lost_flags(self):
        results = self.results
        resets = self.reset_times(("sdram",))
        flagged = [f for f in self.frames if f.header.frames_lost]
        for reset in resets:
            after = [f for f in self.frames if not f.cut and f.packet.start > reset + 1e6]
            results.check("lost flag after the sdram reset at %.1f us" % (reset / 1e6),
                          bool(after) and after[0].header.frames_lost,
                          "first frame after it %s" % ("has the flag" if after and after[0].header.frames_lost
                                                       else "has no flag" if after else "never came"))
        stray = [f for f in flagged if not any(r < f.packet.start for r in resets)]
        results.check("lost flag only after sdram resets", not stray, "%d frames flagged" % len(flagged))


def check_run(scen, out, sim_status=0):
    results = Results(scen.name, scen.expected_failure)
    run = Run(scen, out, results)
    try:
        run.load()
    except (OSError, ValueError) as error:
        results.check("logs readable", False, str(error))
        return results
    print("checking %s: %d events, %d upstream words, %d captured words"
          % (scen.name, len(run.events), len(run.up_words), len(run.capture)), flush=True)
    steps = [
        ("run end", lambda: run.check_run_end(sim_status)),
        ("timebase", run.check_timebase),
        ("packets", run.check_packets),
        ("responses", run.check_responses),
        ("frames", run.collect_frames),
        ("fires", run.match_fires),
        ("laser pins", run.check_laser_pins),
        ("fire wavelengths", run.check_fire_wavelengths),
        ("frame contents", run.check_frames),
        ("raw requests", run.check_raw_requests),
        ("lost flags", run.check_lost_flags),
        ("safety", run.check_safety),
        ("watchdog", run.check_watchdog),
        ("calibration", run.check_calibration),
        ("expectations", run.check_expectations),
    ]
    for name, step in steps:
        results.step = name
        try:
            step()
        except Exception as error:  # a check that cannot run fails
            results.check("%s step" % name, False, "%s: %s" % (type(error).__name__, error))
    results.step = None

    # A declared failure must happen, in the frames that arrived
    if scen.expected_failure == "frames":
        frame_packets = [p for p in getattr(run, "packets", []) if p.kind == 1]
        contents = [name for name in results.expected if "header" in name or "payload" in name]
        results.check("expected failure: frame mismatches", bool(frame_packets) and bool(contents),
                      "%d frame packets, %d checks failed as declared (%s)"
                      % (len(frame_packets), len(results.expected), "; ".join(results.expected[:6])))
    return results


def main():
    parser = argparse.ArgumentParser(description="Check the logs of one top-level run.")
    parser.add_argument("scenario", help="scenario file")
    parser.add_argument("run", help="run folder with events.log, capture.log and upstream.log")
    args = parser.parse_args()
    results = check_run(Scenario(args.scenario), args.run)
    print("%d passed, %d failed" % (results.passed, results.failed))
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
