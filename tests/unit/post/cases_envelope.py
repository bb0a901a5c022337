"""Input streams and expected rows for the envelope."""

import numpy as np

import golden

LATENCY = 35
PAIRS = 256


def random_line(rng):
    return rng.integers(-131072, 131072, golden.DEPTH)


def echo_line(rng, amplitude):
    """Bursts at a fifth of the sample rate, as a 4 MHz array gives at 20 MS/s."""
    z = np.arange(golden.DEPTH)
    y = np.zeros(golden.DEPTH)
    for _ in range(6):
        centre = rng.uniform(0, golden.DEPTH)
        width = rng.uniform(3, 20)
        y += amplitude * rng.uniform(0.1, 1.0) * np.exp(-((z - centre) / width) ** 2) * np.cos(
            2 * np.pi * 0.2 * (z - centre) + rng.uniform(0, 2 * np.pi))
    y += rng.normal(0, amplitude * 0.01 + 1, golden.DEPTH)
    return np.clip(np.rint(y), -131072, 131071).astype(np.int64)


def quiet_line(rng, amplitude):
    """Echoes a few LSB high in noise of one LSB, where the roundings decide the pixel."""
    z = np.arange(golden.DEPTH)
    y = rng.normal(0, 1.0, golden.DEPTH)
    for _ in range(4):
        centre = rng.uniform(0, golden.DEPTH)
        y += amplitude * np.exp(-((z - centre) / 8) ** 2) * np.cos(2 * np.pi * 0.2 * (z - centre))
    return np.rint(y).astype(np.int64)


def extreme_line(rng):
    """Full-scale alternating values, which give the largest quadrature sums."""
    z = np.arange(golden.DEPTH)
    y = np.where((z // 2) % 2 == 0, 131071, -131072)
    y[rng.random(golden.DEPTH) < 0.05] = 0
    return y


class Stream:
    """Rows of the input file and the pixels expected at the output."""

    def __init__(self):
        self.rows = []
        self.expected = []

    def idle(self, cycles, shift, rst=0):
        for _ in range(cycles):
            self.rows.append((rst, shift, 0, 0, 0, 0, 0, 0))

    def line(self, number, y, shift, cut=None, reset_after=None):
        y = np.array(y, dtype=np.int64)
        pairs = PAIRS if cut is None else cut
        if cut is not None:
            y[2 * cut:] = 0
        p = golden.envelope_line(y, shift)
        start = len(self.rows)
        for k in range(pairs):
            first, last = int(k == 0), int(k == PAIRS - 1)
            self.rows.append((0, shift, 1, first, last, number,
                              int(y[2 * k]) & 0x3FFFF, int(y[2 * k + 1]) & 0x3FFFF))
            self.expected.append((start + k + LATENCY, first, last, number, p[k]))
        if reset_after is not None:
            reset_row = start + pairs + reset_after
            self.expected = [e for e in self.expected if e[0] <= reset_row]

    def write(self, path):
        with open(path, "w") as out:
            for row in self.rows:
                out.write(" ".join(format(v, "x") for v in row) + "\n")


def build(name, rng):
    stream = Stream()
    stream.idle(4, 0, rst=1)
    stream.idle(10, 0)
    if name in ("env_random", "env_bad_golden"):
        for number in range(8 if name == "env_random" else 2):
            stream.line(number, random_line(rng), 4)
            stream.idle(8 if number % 2 else int(rng.integers(9, 30)), 4)
    elif name == "env_echoes":
        for number, shift in enumerate((0, 1, 2, 3, 5, 8, 12, 15)):
            stream.line(number, echo_line(rng, 120000 / (1 + number)), shift)
            stream.idle(40, shift)
    elif name == "env_quiet":
        for number, shift in enumerate((0, 0, 1, 0, 2, 0)):
            stream.line(number, quiet_line(rng, 2 + 6 * number), shift)
            stream.idle(40, shift)
    elif name == "env_saturation":
        for number, (shift, y) in enumerate(((0, extreme_line(rng)), (0, random_line(rng)),
                                             (1, extreme_line(rng)), (15, echo_line(rng, 120000)),
                                             (15, extreme_line(rng)), (0, np.zeros(golden.DEPTH)))):
            stream.line(number, y, shift)
            stream.idle(40, shift)
    elif name == "env_reset":
        stream.line(0, echo_line(rng, 60000), 2)
        stream.idle(8, 2)
        stream.line(1, echo_line(rng, 60000), 2, cut=100, reset_after=0)
        stream.idle(2, 2, rst=1)
        stream.line(2, random_line(rng), 2)
        stream.idle(8, 2)
        stream.line(3, echo_line(rng, 60000), 2)
    else:
        raise ValueError(name)
    stream.idle(60, stream.rows[-1][1])
    if name == "env_bad_golden":
        cycle, first, last, number, data = stream.expected[200]
        stream.expected[200] = (cycle, first, last, number, data ^ 0x100)
    return stream


NAMES = ["env_random", "env_echoes", "env_quiet", "env_saturation", "env_reset", "env_bad_golden"]
