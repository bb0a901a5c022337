"""Scenario files and the register map"""

import random
import shlex

# Registers: name, address, kind (R, RW, W), frame-shaping, reset value, read mask
REGISTERS = [
    ("ID", 0x0000, "R", False, 0x47504154, 0xFFFFFFFF),
    ("VERSION", 0x0004, "R", False, 0x00020000, 0xFFFFFFFF),
    ("CONTROL", 0x0008, "RW", False, 0, 0x3),
    ("WATCHDOG_KICK", 0x000C, "W", False, 0, 0),
    ("RESET_REQUEST", 0x0010, "W", False, 0, 0),
    ("PITCH", 0x0100, "RW", True, 255335, 0x7FFFF),
    ("DELAY_OFFSET", 0x0104, "RW", True, 0xFE0, 0xFFF),
    ("WINDOW", 0x0108, "RW", True, 7, 0xF),
    ("OUT_SHIFT", 0x010C, "RW", True, 0, 0xF),
    ("MASK_LO", 0x0110, "RW", True, 0, 0xFFFFFFFF),
    ("MASK_HI", 0x0114, "RW", True, 0, 0xFFFFFFFF),
    ("PULSE_PERIOD", 0x0300, "RW", False, 45000, 0xFFFF),
    ("WAVELENGTHS", 0x0304, "RW", False, 2, 0x3),
    ("LAMBDA_SETTLE", 0x0308, "RW", False, 900, 0xFFFF),
    ("FIRE_WIDTH", 0x030C, "RW", False, 9, 0xFF),
    ("WATCHDOG_TIMEOUT", 0x0310, "RW", False, 250000, 0xFFFFFF),
    ("STATUS", 0x0400, "R", False, None, 0),
    ("FAULTS", 0x0404, "R", False, None, 0),
    ("PULSE_INDEX", 0x0408, "R", False, None, 0),
    ("FRAMES_DONE", 0x040C, "R", False, None, 0),
    ("RING_FREE", 0x0410, "R", False, None, 0),
    ("PARITY_ERRORS", 0x0414, "R", False, None, 0),
    ("SETTINGS_SEQ", 0x0418, "R", False, None, 0),
    ("LANE_ALIGNED", 0x041C, "R", False, None, 0),
    ("TRAIN_COUNT", 0x0420, "R", False, None, 0),
    ("SDRAM_CAL", 0x0424, "R", False, None, 0),
    ("PARITY_LIMIT", 0x0500, "RW", False, 4, 0xFFFF),
    ("PARITY_WINDOW", 0x0504, "RW", False, 256, 0xFFFF),
    ("TRAIN_DWELL", 0x0508, "RW", False, 64, 0xFFFF),
    ("FE_SPI", 0x0600, "RW", False, None, 0),
]
for channel in range(64):
    REGISTERS.append(("COND%d" % channel, 0x0200 + 4 * channel, "RW", True, 0x40000000, 0xFFFF0FFF))

BY_NAME = {entry[0]: entry for entry in REGISTERS}
BY_ADDRESS = {entry[1]: entry for entry in REGISTERS}

CONTROL = 0x0008
WATCHDOG_KICK = 0x000C
RESET_REQUEST = 0x0010
RESET_BITS = {"left": 0, "right": 1, "sdram": 2, "bridge": 3, "core": 4}

# Command flags in the event log
FLAG_MAY_LOSE = 1
FLAG_RESET = 2
FLAG_BACKGROUND = 4

# Runner operations, as numbered in tb_top.sv
OPS = {
    "end": 0, "delay": 1, "write": 2, "read": 3, "poll": 4, "wait_frames": 5,
    "wait_fire": 6, "stall": 7, "fe_mode": 8, "fe_slip": 9, "fe_quiet": 10,
    "interlock": 11, "random_stalls": 12, "kick": 13, "wait_sent": 14, "mark": 15,
    "wait_valid": 16, "stall_at_end": 17, "wait_training": 18, "wait_init": 19,
    "txe_pattern": 20, "wait_answer": 21, "after_fire": 22, "wait_upload": 23, "wait_words": 24,
}

# Core clock period, exactly 90 MHz from the 25 MHz reference
CORE_CYCLE_PS = 1e12 / 90e6

# Shortest high run of usb_txe_n that the bridge chip gives (assumed)
TXE_HIGH_MIN = 4

# Front-end and run settings with their defaults
DEFAULTS = {
    "phantom": "points",
    "pitch_mm": 0.300,
    "fe_ppm": 120.0,
    "fe_drift_ps": 1500,
    "fe_drift_period_us": 300,
    "fe_side_skew_ps": 700,
    "fe_latency_ps": 100000,
    "fe_jitter_ps": 20,
    "fe_start_ps": 2000000,
    "fe_noise": 4,
    "seed": 1,
    "limit_us": 5000,
    "reset_window_us": 30,
    # a response can wait behind a whole frame packet (16,392 words)
    "flush_window_us": 200,
    "sdram_tco_ps": 4500,
    "sdram_board_ps": 700,
    # pad-to-pad read delay, -1 to take it from the board trace
    "sdram_pad_ps": -1,
    # FPGA input setup and hold at the pad and the bit-to-bit skew, -1 for
    # the model's read-budget figures
    "sdram_setup_ps": -1,
    "sdram_hold_ps": -1,
    "sdram_skew_ps": -1,
    "sdram_stuck_bit": -1,
    "sdram_calibrate": 1,
}

# Check groups that a scenario may declare as its expected failure
EXPECTED_FAILURES = ("frames",)

# Random frame-shaping writes, with legal values
RANDOM_FIELDS = [
    ("PITCH", lambda rng: rng.randint(150000, 330000)),
    ("DELAY_OFFSET", lambda rng: rng.randint(-48, 0) & 0xFFF),
    ("WINDOW", lambda rng: rng.randint(0, 15)),
    ("OUT_SHIFT", lambda rng: rng.randint(0, 2)),
    ("MASK_LO", lambda rng: 1 << rng.randint(0, 31)),
    ("MASK_HI", lambda rng: rng.getrandbits(32) & rng.getrandbits(32) & rng.getrandbits(32)),
    ("COND", lambda rng: ((rng.randint(12000, 20000) << 16) | (rng.randint(-100, 100) & 0xFFF))),
]


class ScenarioError(Exception):
    pass


def parse_time(text):
    """Return a time in picoseconds from text such as 20us, 1.5ms or 8000cycles (core cycles)."""
    units = (("cycles", CORE_CYCLE_PS), ("ps", 1), ("ns", 1000), ("us", 1000000), ("ms", 1000000000),
             ("s", 1000000000000))
    for suffix, scale in units:
        if text.endswith(suffix) and text[:-len(suffix)].replace(".", "", 1).isdigit():
            return int(round(float(text[:-len(suffix)]) * scale))
    raise ScenarioError("bad time %r (give a unit: ns, us, ms or cycles)" % text)


def parse_int(text):
    return int(text, 0)


def register_address(text):
    if text.upper() in BY_NAME:
        return BY_NAME[text.upper()][1]
    match = text.upper()
    if match.startswith("COND[") and match.endswith("]"):
        return 0x0200 + 4 * int(match[5:-1])
    return parse_int(text)


class Scenario:
    def __init__(self, path):
        self.path = path
        self.name = path.rsplit("/", 1)[-1].rsplit(".", 1)[0]
        self.settings = dict(DEFAULTS)
        self.actions = []
        self.expectations = []
        self.expected_failure = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = shlex.split(line, comments=True)
                if not words:
                    continue
                try:
                    self._parse(words)
                except (ScenarioError, ValueError, IndexError) as error:
                    raise ScenarioError("%s:%d: %s" % (path, number, error)) from error
        if not self.actions or self.actions[-1][0] != OPS["end"]:
            raise ScenarioError("%s: the scenario must finish with an end action" % path)

    def set(self, key, text):
        if key not in DEFAULTS:
            raise ScenarioError("unknown setting %s" % key)
        self.settings[key] = type(DEFAULTS[key])(text)

    def _add(self, op, a=0, b=0, c=0, d=0):
        self.actions.append((OPS[op], int(a), int(b), int(c), int(d)))

    def _parse(self, words):
        keyword = words[0]
        if keyword == "set":
            self.set(words[1], words[2])
        elif keyword == "expect":
            self.expectations.append(words[1:])
        elif keyword == "expect_failure":
            if words[1] not in EXPECTED_FAILURES:
                raise ScenarioError("expect_failure takes one of %s" % ", ".join(EXPECTED_FAILURES))
            self.expected_failure = words[1]
        elif keyword == "write":
            self._add("write", register_address(words[1]), parse_int(words[2]) & 0xFFFFFFFF, 0)
        elif keyword == "read":
            self._add("read", register_address(words[1]), 0)
            if len(words) > 2:
                if words[2] != "expect":
                    raise ScenarioError("read takes 'expect VALUE [mask MASK]'")
                mask = parse_int(words[5]) if len(words) > 5 else 0xFFFFFFFF
                self.expectations.append(["read", str(len(self.actions) - 1), words[3], str(mask)])
        elif keyword == "reads":
            addresses = [register_address(word) for word in words[2:]]
            for number in range(parse_int(words[1])):
                self._add("read", addresses[number % len(addresses)], 0)
        elif keyword == "arm":
            self._add("write", CONTROL, 1, 0)
        elif keyword == "raw":
            self._add("write", CONTROL, 3, 0)
        elif keyword == "poll":
            self._add("poll", register_address(words[1]), parse_int(words[2]), parse_int(words[3]),
                      parse_time(words[4]))
        elif keyword == "delay":
            self._add("delay", parse_time(words[1]))
        elif keyword == "wait_frames":
            self._add("wait_frames", parse_int(words[1]), parse_time(words[2]))
        elif keyword == "wait_fire":
            self._add("wait_fire", parse_time(words[1]))
        elif keyword == "wait_training":
            self._add("wait_training", parse_int(words[1]), parse_time(words[2]))
        elif keyword == "wait_init":
            self._add("wait_init", parse_time(words[1]))
        elif keyword == "wait_valid":
            self._add("wait_valid", parse_time(words[1]))
        elif keyword == "wait_sent":
            self._add("wait_sent", parse_time(words[1]))
        elif keyword == "stall":
            self._add("stall", parse_time(words[1]))
        elif keyword == "stall_at_end":
            self._add("stall_at_end", parse_int(words[1]), parse_time(words[2]), parse_time(words[3]))
        elif keyword == "txe_pattern":
            if words[1] == "off":
                self._add("txe_pattern", 0, 0)
            else:
                low, high = parse_int(words[1]), parse_int(words[2])
                if low < 1 or high < TXE_HIGH_MIN:
                    raise ScenarioError("txe_pattern needs at least 1 low edge and %d high edges" % TXE_HIGH_MIN)
                self._add("txe_pattern", low, high)
        elif keyword == "wait_answer":
            self._add("wait_answer", parse_time(words[1]))
        elif keyword == "wait_upload":
            self._add("wait_upload", parse_time(words[1]))
        elif keyword == "wait_words":
            self._add("wait_words", parse_int(words[1]), parse_time(words[2]))
        elif keyword == "after_fire":
            self._add("after_fire", parse_time(words[1]))
        elif keyword == "random_stalls":
            self._add("random_stalls", parse_int(words[1]))
        elif keyword == "kick":
            self._add("kick", 0 if words[1] == "off" else parse_time(words[1]))
        elif keyword == "interlock":
            self._add("interlock", {"open": 1, "closed": 0}[words[1]])
        elif keyword == "fe":
            self._parse_frontend(words[1:])
        elif keyword == "reset":
            self._add("write", RESET_REQUEST, 1 << RESET_BITS[words[1]], FLAG_MAY_LOSE | FLAG_RESET)
        elif keyword == "random_writes":
            self._random_writes(parse_int(words[1]), parse_int(words[2]))
        elif keyword == "mark":
            self._add("mark", parse_int(words[1]))
        elif keyword == "end":
            self._add("end", parse_time(words[1]))
        else:
            raise ScenarioError("unknown action %s" % keyword)

    def _parse_frontend(self, words):
        sides = {"left": 0, "right": 1}
        if words[0] in ("stop", "chatter", "restore"):
            self._add("fe_mode", sides[words[1]], {"restore": 0, "stop": 1, "chatter": 2}[words[0]])
        elif words[0] == "slip":
            self._add("fe_slip", sides[words[1]], parse_int(words[2]), parse_int(words[3]))
        elif words[0] == "quiet":
            if words[1] == "off":
                self._add("fe_quiet", -1, 0)
            else:
                self._add("fe_quiet", parse_int(words[1]), parse_int(words[2]))
        else:
            raise ScenarioError("unknown front-end action %s" % words[0])

    def _random_writes(self, count, seed):
        """Write random legal frame settings at random times inside frames."""
        rng = random.Random(seed)
        for _ in range(count):
            self._add("wait_fire", 2000000000)
            self._add("delay", rng.randint(5, 380) * 1000000)
            name, value = rng.choice(RANDOM_FIELDS)
            value = value(rng)
            if name == "COND":
                address = 0x0200 + 4 * rng.randint(0, 63)
            else:
                address = BY_NAME[name][1]
            self._add("write", address, value & 0xFFFFFFFF, 0)

    def action_lines(self, reset_window_ps=None):
        """Return the runner's action file, marking commands near resets."""
        if reset_window_ps is None:
            reset_window_ps = self.settings["reset_window_us"] * 1000000
        lines = []
        since_reset = None
        for op, a, b, c, d in self.actions:
            if op == OPS["write"] and c & FLAG_RESET:
                since_reset = 0
            elif op in (OPS["write"], OPS["read"]) and since_reset is not None:
                if since_reset <= reset_window_ps:
                    if op == OPS["write"]:
                        c |= FLAG_MAY_LOSE
                    else:
                        b |= FLAG_MAY_LOSE
            if op == OPS["delay"] and since_reset is not None:
                since_reset += a
            if op in (OPS["wait_fire"], OPS["wait_frames"], OPS["poll"], OPS["wait_training"],
                      OPS["wait_init"]):
                since_reset = None
            lines.append("%d %d %d %d %d" % (op, a, b, c, d))
        return "\n".join(lines) + "\n"

    def plusargs(self):
        settings = self.settings
        return [
            "+fe_ppm_milli=%d" % int(round(settings["fe_ppm"] * 1000)),
            "+fe_drift_ps=%d" % settings["fe_drift_ps"],
            "+fe_drift_period_ns=%d" % (settings["fe_drift_period_us"] * 1000),
            "+fe_side_skew_ps=%d" % settings["fe_side_skew_ps"],
            "+fe_latency_ps=%d" % settings["fe_latency_ps"],
            "+fe_jitter_ps=%d" % settings["fe_jitter_ps"],
            "+fe_start_ps=%d" % settings["fe_start_ps"],
            "+fe_noise=%d" % settings["fe_noise"],
            "+seed=%d" % settings["seed"],
            "+limit_us=%d" % settings["limit_us"],
            "+sdram_tco_ps=%d" % settings["sdram_tco_ps"],
            "+sdram_board_ps=%d" % settings["sdram_board_ps"],
            "+sdram_pad_ps=%d" % settings["sdram_pad_ps"],
            "+sdram_setup_ps=%d" % settings["sdram_setup_ps"],
            "+sdram_hold_ps=%d" % settings["sdram_hold_ps"],
            "+sdram_skew_ps=%d" % settings["sdram_skew_ps"],
            "+sdram_stuck_bit=%d" % settings["sdram_stuck_bit"],
        ]
