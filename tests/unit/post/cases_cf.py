"""Input streams and expected pixels for the coherence window."""

import numpy as np

import golden

LATENCY = 27
PAIRS = 256


def element_sums(rng, coherent, noise, count, equal=False):
    """S, Q and N of 512 pixels built from element samples, so S*S <= N*Q."""
    s = np.zeros(golden.DEPTH, dtype=np.int64)
    q = np.zeros(golden.DEPTH, dtype=np.int64)
    for z in range(golden.DEPTH):
        n = int(count[z])
        if n == 0:
            continue
        if equal:
            samples = np.full(n, coherent[z])
        else:
            samples = coherent[z] + rng.normal(0.0, noise[z], n)
        samples = np.clip(np.rint(samples), -2048, 2047).astype(np.int64)
        s[z] = samples.sum()
        q[z] = (samples * samples).sum()
    return s, q, np.asarray(count, dtype=np.int64)


def random_line(rng):
    count = rng.integers(0, 65, golden.DEPTH)
    count[rng.random(golden.DEPTH) < 0.1] = 0
    count[rng.random(golden.DEPTH) < 0.3] = 64
    coherent = np.cumsum(rng.normal(0, 60, golden.DEPTH))
    coherent = np.clip(coherent, -2047, 2047)
    noise = np.exp(rng.uniform(0, np.log(2000), golden.DEPTH))
    return element_sums(rng, coherent, noise, count)


def coherent_line(rng, extreme=False):
    count = np.full(golden.DEPTH, 64)
    count[rng.random(golden.DEPTH) < 0.2] = rng.integers(1, 64)
    if extreme:
        coherent = np.where(rng.random(golden.DEPTH) < 0.5, -2048, 2047)
    else:
        coherent = np.rint(2047 * np.sin(np.arange(golden.DEPTH) * 0.63))
    return element_sums(rng, coherent, None, count, equal=True)


def zero_line():
    zeros = np.zeros(golden.DEPTH, dtype=np.int64)
    return zeros, zeros.copy(), zeros.copy()


class Stream:
    """Rows of the input file and the pixels expected at the output."""

    def __init__(self):
        self.rows = []
        self.expected = []

    def idle(self, cycles, window, rst=0):
        for _ in range(cycles):
            self.rows.append((rst, window, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0))

    def line(self, number, sums, window, cut=None, reset_after=None):
        """Append one line; cut it after `cut` pairs, with a reset `reset_after` rows later."""
        s, q, n = (np.array(v, dtype=np.int64) for v in sums)
        pairs = PAIRS if cut is None else cut
        if cut is not None:
            s[2 * cut:] = 0
            q[2 * cut:] = 0
            n[2 * cut:] = 0
        y = golden.coherence_line(s, q, n, window)
        start = len(self.rows)
        for k in range(pairs):
            first, last = int(k == 0), int(k == PAIRS - 1)
            self.rows.append((0, window, 1, first, last, number,
                              int(s[2 * k]) & 0x3FFFF, int(s[2 * k + 1]) & 0x3FFFF,
                              int(q[2 * k]), int(q[2 * k + 1]), int(n[2 * k]), int(n[2 * k + 1])))
            self.expected.append((start + k + LATENCY, first, last, number, y[2 * k], y[2 * k + 1]))
        if reset_after is not None:
            reset_row = start + pairs + reset_after
            self.expected = [e for e in self.expected if e[0] <= reset_row]

    def write(self, path):
        with open(path, "w") as out:
            for row in self.rows:
                out.write(" ".join(format(v, "x") for v in row) + "\n")


def build(name, rng):
    stream = Stream()
    stream.idle(4, 7, rst=1)
    stream.idle(10, 7)
    if name in ("cf_random", "cf_bad_golden"):
        for number in range(10 if name == "cf_random" else 3):
            stream.line(number, random_line(rng), 7)
            stream.idle(int(rng.integers(8, 24)) if number % 3 else 8, 7)
    elif name == "cf_window_sweep":
        for window in range(16):
            stream.line(window, random_line(rng), window)
            stream.idle(40, window)
    elif name == "cf_coherent":
        for number, window in enumerate((7, 15, 1, 7, 15, 1)):
            stream.line(number, coherent_line(rng, extreme=number >= 3), window)
            stream.idle(40, window)
    elif name == "cf_zero_lines":
        for number in range(8):
            sums = zero_line() if number in (0, 3, 4, 7) else random_line(rng)
            stream.line(number, sums, 5)
            stream.idle(8, 5)
    elif name == "cf_reset":
        stream.line(0, random_line(rng), 9)
        stream.idle(8, 9)
        stream.line(1, random_line(rng), 9, cut=150, reset_after=0)
        stream.idle(3, 9, rst=1)
        stream.line(2, random_line(rng), 9)
        stream.idle(8, 9)
        stream.line(3, coherent_line(rng), 9)
    elif name == "cf_short_reset":
        stream.line(0, random_line(rng), 15, cut=200, reset_after=0)
        stream.idle(1, 15, rst=1)
        stream.line(1, random_line(rng), 15)
        stream.idle(8, 15)
        stream.line(2, coherent_line(rng), 15, cut=100, reset_after=0)
        stream.idle(1, 15, rst=1)
        stream.line(3, coherent_line(rng), 15)
    else:
        raise ValueError(name)
    stream.idle(40, stream.rows[-1][1])
    if name == "cf_bad_golden":
        cycle, first, last, number, y0, y1 = stream.expected[300]
        stream.expected[300] = (cycle, first, last, number, y0 ^ 1, y1)
    return stream


NAMES = ["cf_random", "cf_window_sweep", "cf_coherent", "cf_zero_lines", "cf_reset", "cf_short_reset",
         "cf_bad_golden"]
