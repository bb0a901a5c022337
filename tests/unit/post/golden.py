"""Reference arithmetic for the coherence window, envelope and framer."""

from fractions import Fraction
from math import floor, isqrt

DEPTH = 512
ROWS = 256
PAYLOAD_WORDS = 16384
HILBERT = {1: 40261, 3: 9958, 5: 3037, 7: 686}


def recip(index):
    return floor(Fraction(2**26, 1024 + index) + Fraction(1, 2))


RECIP = [recip(i) for i in range(1024)]


def coherence_line(s, q, n, window):
    """Weighted pixels y of one line from S, Q and N (lists of 512)."""
    w = window | 1
    h = (w - 1) // 2
    a = [int(s[z]) ** 2 for z in range(DEPTH)]
    b = [int(n[z]) * int(q[z]) for z in range(DEPTH)]
    y = []
    for z in range(DEPTH):
        lo, hi = max(0, z - h), min(DEPTH - 1, z + h)
        sa = sum(a[lo:hi + 1])
        sb = sum(b[lo:hi + 1])
        if sb == 0:
            cf = 0
        else:
            lz = 40 - sb.bit_length()
            an, bn = sa << lz, sb << lz
            top = an >> 24
            index = (bn >> 29) & 1023
            cf = min(32768, (top * RECIP[index] + 32768) >> 16)
        y.append((cf * int(s[z]) + 16384) >> 15)
    return y


def envelope_line(y, shift):
    """Output pixels p of one line from the 512 weighted pixels y."""
    def at(z):
        return int(y[z]) if 0 <= z < DEPTH else 0

    m = []
    for z in range(DEPTH):
        q = sum(c * (at(z - k) - at(z + k)) for k, c in HILBERT.items())
        qs = (q + 32768) >> 16
        radicand = at(z) ** 2 + qs ** 2
        root = isqrt(radicand)
        m.append(root + 1 if radicand > root * root + root else root)

    def mag(z):
        return m[z] if 0 <= z < DEPTH else 0

    p = []
    for r in range(ROWS):
        e = mag(2 * r - 1) + 2 * mag(2 * r) + mag(2 * r + 1)
        p.append(min(65535, (e + (4 << shift)) >> (shift + 3)))
    return p


def header_words(lam, ftype, flags, seq, pulse, ns, phase, offset, time, sat, parity):
    """The eight header words of a frame."""
    words = [
        0x5041 << 16 | 1 << 8 | 8,
        pulse & 0xFFFFFFFF,
        (seq & 0xFFFF) << 16 | (flags & 0xFF) << 4 | (ftype & 3) << 2 | (lam & 3),
        PAYLOAD_WORDS,
        (offset & 0xFFFF) << 16 | (phase & 7) << 8 | (ns & 0xFF),
        time & 0xFFFFFFFF,
        (parity & 0xFFFF) << 16 | (sat & 0xFFFF),
    ]
    check = 0
    for word in words:
        check ^= word
    return words + [check]


def image_payload(pixels):
    """Payload words from the line-major list of 32,768 pixels."""
    return [pixels[2 * k] | pixels[2 * k + 1] << 16 for k in range(PAYLOAD_WORDS)]


def raw_payload(samples):
    """Payload words from the element-major list of 32,768 conditioned samples."""
    return [(samples[2 * k] & 0xFFFF) | (samples[2 * k + 1] & 0xFFFF) << 16
            for k in range(PAYLOAD_WORDS)]
