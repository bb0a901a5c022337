"""Scalar pixel chain"""

import math

PHASE_EIGHTHS = [0, 1, 3, 4, 5, 7]
HILBERT = [(1, 40261), (3, 9958), (5, 3037), (7, 686)]


def condition(x, offset, gain):
    value = ((x - offset) * gain + 8192) >> 14
    return max(-2048, min(2047, value)), value < -2048 or value > 2047


def trace(samples, offset, gain, masked):
    """Return one element's bank samples with the two padding zeros."""
    if masked:
        return [0] * 514
    return [condition(x, offset, gain)[0] for x in samples] + [0, 0]


def bank_word(padded, n):
    word = 0
    for position in range(3):
        word |= (padded[n + position] & 0xFFF) << (12 * position)
    return word


def flight(pitch, line, element, depth):
    m = (line - 2 * element) * pitch
    a = (m * m + 2 ** 27) >> 28
    r = a + 64 * depth * depth
    d = math.isqrt(r)
    if r > d * d + d:
        d += 1
    return d


def recip(index):
    return math.floor(2 ** 26 / (1024 + index) + 0.5)


def sums(traces, mask, pitch, offset, line):
    """Return S, Q and N of every depth of one line, reading words as the engine does."""
    total, square, count = [0] * 512, [0] * 512, [0] * 512
    for cycle in range(256):
        for element in range(64):
            delays = [flight(pitch, line, element, 2 * cycle + i) + offset for i in (0, 1)]
            address = min(max(delays[0] >> 3, 0), 511)
            word = bank_word(traces[element], address)
            for i in (0, 1):
                index, fraction = delays[i] >> 3, delays[i] & 7
                if index < 0 or index > 511 or mask[element]:
                    continue
                pair = word >> (12 * (index - address))
                u, v = pair & 0xFFF, (pair >> 12) & 0xFFF
                u = u - 4096 if u >= 2048 else u
                v = v - 4096 if v >= 2048 else v
                s = (u * (8 - fraction) + v * fraction + 4) >> 3
                total[2 * cycle + i] += s
                square[2 * cycle + i] += s * s
                count[2 * cycle + i] += 1
    return total, square, count


def coherence(total, square, count, window):
    half = (window - 1) // 2
    factors = []
    for z in range(512):
        sa = sb = 0
        for w in range(-half, half + 1):
            if 0 <= z + w < 512:
                sa += total[z + w] ** 2
                sb += count[z + w] * square[z + w]
        if sb == 0:
            factors.append(0)
            continue
        lz = 40 - sb.bit_length()
        a = (sa << lz) >> 24
        bi = ((sb << lz) >> 29) & 1023
        factors.append(min(32768, (a * recip(bi) + 32768) >> 16))
    return factors


def envelope(pixel):
    def at(z):
        return pixel[z] if 0 <= z < len(pixel) else 0

    result = []
    for z in range(len(pixel)):
        q = sum(weight * (at(z - k) - at(z + k)) for k, weight in HILBERT)
        qs = (q + 32768) >> 16
        radicand = pixel[z] ** 2 + qs ** 2
        root = math.isqrt(radicand)
        if radicand > root * root + root:
            root += 1
        result.append(root)
    return result


def rows(magnitude, out_shift):
    result = []
    for r in range(256):
        before = magnitude[2 * r - 1] if r > 0 else 0
        e = before + 2 * magnitude[2 * r] + magnitude[2 * r + 1]
        result.append(min(65535, (e + 2 ** (out_shift + 2)) >> (out_shift + 3)))
    return result


def line_pixels(adc, settings, phase, line):
    """Return the 256 output pixels of one line, following the chain step by step."""
    mask = [(settings.mask >> e) & 1 for e in range(64)]
    traces = [trace([int(x) for x in adc[e]], settings.offsets[e], settings.gains[e], mask[e])
              for e in range(64)]
    offset = settings.delay_offset + PHASE_EIGHTHS[phase]
    total, square, count = sums(traces, mask, settings.pitch, offset, line)
    factors = coherence(total, square, count, settings.window | 1)
    pixel = [(cf * s + 16384) >> 15 for cf, s in zip(factors, total)]
    return rows(envelope(pixel), settings.out_shift)


def payload_words(line, pixels):
    return {line * 128 + k: pixels[2 * k] | (pixels[2 * k + 1] << 16) for k in range(128)}
