"""A full image frame through the window, the envelope and the framer."""

import numpy as np

import cases_cf
import cases_framer
import golden

HEADER = dict(lam=1, ftype=0, flags=0, seq=0x1234, pulse=0xCAFE0001, ns=0x42, phase=3,
              offset=-32, time=0x00ABCDEF, sat=7, parity=9)
WINDOW = 7
SHIFT = 2


def build(name, rng):
    if name != "chain_frame":
        raise ValueError(name)
    cf = cases_cf.Stream()
    cf.idle(4, WINDOW, rst=1)
    cf.idle(30, WINDOW)
    start = 20
    pixels = []
    for line in range(128):
        sums = cases_cf.random_line(rng) if line % 16 else cases_cf.coherent_line(rng)
        s, q, n = sums
        pixels += golden.envelope_line(golden.coherence_line(s, q, n, WINDOW), SHIFT)
        cf.line(line, sums, WINDOW)
        cf.idle(8 + int(rng.integers(0, 4)), WINDOW)
    cf.idle(120, WINDOW)
    rows = [list(row) + [int(k == start), SHIFT] for k, row in enumerate(cf.rows)]

    stream = cases_framer.Stream(rng)
    stream.rows = rows
    header = golden.header_words(**HEADER)
    payload = golden.image_payload(pixels)
    words = [(cases_framer.TAG_FIRST, header[0])] + [(0, word) for word in header[1:]]
    words += [(0, word) for word in payload[:-1]] + [(cases_framer.TAG_LAST, payload[-1])]
    stream.frames = [cases_framer.Frame(start, header, words, False)]
    return stream


def write(stream, path):
    with open(path, "w") as out:
        for row in stream.rows:
            out.write(" ".join(format(v, "x") for v in row) + "\n")


NAMES = ["chain_frame"]
