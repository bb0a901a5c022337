"""Bit-exact pixel chain"""

from dataclasses import dataclass, field

import numpy as np

ELEMENTS = 64
SAMPLES = 512
LINES = 128
DEPTHS = 512
ROWS = 256
PAYLOAD_WORDS = 16384

PHASE_EIGHTHS = (0, 1, 3, 4, 5, 7)
HILBERT_TAPS = {1: 40261, 3: 9958, 5: 3037, 7: 686}

SOUND_SPEED = 1540.0
SAMPLE_RATE = 20e6
SAMPLE_MM = SOUND_SPEED / SAMPLE_RATE * 1e3


def _reciprocal_rom():
    index = np.arange(1024, dtype=np.int64)
    # Round half up exactly: floor(2**26 / (1024 + bi) + 1/2).
    return (2 ** 27 + (1024 + index)) // (2 * (1024 + index))


RECIP = _reciprocal_rom()


def pitch_register(pitch_mm):
    """Return the PITCH register value (UQ3.16 samples) for a pitch in mm."""
    return int(round(pitch_mm / SAMPLE_MM * 2 ** 16))


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Settings:
    pitch: int = 255335
    delay_offset: int = -32
    window: int = 7
    out_shift: int = 0
    mask: int = 0
    offsets: list = field(default_factory=lambda: [0] * ELEMENTS)
    gains: list = field(default_factory=lambda: [16384] * ELEMENTS)
    raw: bool = False

    def mask_bits(self):
        return np.array([(self.mask >> e) & 1 for e in range(ELEMENTS)], dtype=bool)

    @classmethod
    def from_registers(cls, registers):
        """Build settings from register values keyed by byte address."""
        settings = cls()
        settings.pitch = registers.get(0x0100, 255335) & 0x7FFFF
        settings.delay_offset = _signed(registers.get(0x0104, -32), 12)
        settings.window = (registers.get(0x0108, 7) & 0xF) | 1
        settings.out_shift = registers.get(0x010C, 0) & 0xF
        settings.mask = ((registers.get(0x0114, 0) & 0xFFFFFFFF) << 32) | (
            registers.get(0x0110, 0) & 0xFFFFFFFF)
        for channel in range(ELEMENTS):
            word = registers.get(0x0200 + 4 * channel, 0x40000000)
            settings.offsets[channel] = _signed(word, 12)
            settings.gains[channel] = (word >> 16) & 0xFFFF
        return settings

    def register_writes(self):
        """Return the (address, data) writes that program these settings."""
        writes = [
            (0x0100, self.pitch & 0x7FFFF),
            (0x0104, self.delay_offset & 0xFFF),
            (0x0108, self.window & 0xF),
            (0x010C, self.out_shift & 0xF),
            (0x0110, self.mask & 0xFFFFFFFF),
            (0x0114, (self.mask >> 32) & 0xFFFFFFFF),
        ]
        for channel in range(ELEMENTS):
            word = ((self.gains[channel] & 0xFFFF) << 16) | (self.offsets[channel] & 0xFFF)
            writes.append((0x0200 + 4 * channel, word))
        return writes


def isqrt(values):
    """Return the floor of the square root of non-negative integers below 2**52."""
    values = np.asarray(values, dtype=np.int64)
    root = np.floor(np.sqrt(values.astype(np.float64))).astype(np.int64)

    # Correct the float estimate by one either way
    root = np.where(root * root > values, root - 1, root)
    root = np.where((root + 1) * (root + 1) <= values, root + 1, root)
    return root


def bit_length(values):
    """Return the bit length of non-negative integers below 2**53."""
    values = np.asarray(values, dtype=np.int64)
    _, exponent = np.frexp(values.astype(np.float64))
    return np.where(values > 0, exponent, 0).astype(np.int64)


# Conditioning and banks

def condition(adc, settings):
    """Return conditioned samples c[64, 512] and the clip flags of every sample."""
    adc = np.asarray(adc, dtype=np.int64)
    offsets = np.asarray(settings.offsets, dtype=np.int64)[:, None]
    gains = np.asarray(settings.gains, dtype=np.int64)[:, None]
    scaled = ((adc - offsets) * gains + 8192) >> 14
    clipped = (scaled < -2048) | (scaled > 2047)
    return np.clip(scaled, -2048, 2047), clipped


def saturation_count(adc, settings):
    """Return the header's saturated-sample count (16 bits, saturating), masked elements excluded."""
    _, clipped = condition(adc, settings)
    clipped = clipped & ~settings.mask_bits()[:, None]
    return min(int(clipped.sum()), 0xFFFF)


def banked_samples(conditioned, mask):
    """Return the samples as written to the banks, masked elements zero."""
    banked = np.array(conditioned, dtype=np.int64)
    banked[np.asarray(mask, dtype=bool)] = 0
    return banked


def bank_words(banked):
    """Return the 36-bit bank words [64, 512] from banked samples."""
    padded = np.zeros((banked.shape[0], SAMPLES + 2), dtype=np.int64)
    padded[:, :SAMPLES] = banked
    field_bits = padded & 0xFFF
    return (field_bits[:, :SAMPLES]
            | (field_bits[:, 1:SAMPLES + 1] << 12)
            | (field_bits[:, 2:SAMPLES + 2] << 24))


# Geometry and delays

def frame_offset(delay_offset, phase):
    return delay_offset + PHASE_EIGHTHS[phase]


def lateral_terms(pitch):
    """Return A[128 lines, 64 elements], the rounded squared lateral distance."""
    lines = np.arange(LINES, dtype=np.int64)[:, None]
    elements = np.arange(ELEMENTS, dtype=np.int64)[None, :]
    distance = (lines - 2 * elements) * int(pitch)
    return (distance * distance + 2 ** 27) >> 28


def flight_times(pitch):
    """Return d[128, 64, 512], the rounded one-way flight in eighths."""
    depth = np.arange(DEPTHS, dtype=np.int64)
    radicand = lateral_terms(pitch)[:, :, None] + 64 * depth * depth
    root = isqrt(radicand)
    return root + (radicand > root * root + root)


def delays(pitch, offset):
    """Return D[128 lines, 64 elements, 512 depths] in eighths."""
    return flight_times(pitch) + int(offset)


def read_addresses(delay):
    """Return the bank read address a[128, 64, 256] of every cycle."""
    return np.clip(delay[:, :, 0::2] >> 3, 0, SAMPLES - 1)


# Interpolation and sums

def interpolate(words, delay, mask):
    """Return s and the contribute flags, both [128, 64, 512]."""
    index = delay >> 3
    fraction = delay & 7
    address = np.repeat(read_addresses(delay), 2, axis=2)
    in_range = (index >= 0) & (index <= SAMPLES - 1)
    contributes = in_range & ~np.asarray(mask, dtype=bool)[None, :, None]

    # Pick the sample pair out of the word read at the clamped address
    element = np.arange(words.shape[0])[None, :, None]
    word = words[element, address]
    select = np.where(contributes, index - address, 0)
    u = (word >> (12 * select)) & 0xFFF
    v = (word >> (12 * select + 12)) & 0xFFF
    u = u - ((u & 0x800) << 1)
    v = v - ((v & 0x800) << 1)

    sample = (u * (8 - fraction) + v * fraction + 4) >> 3
    return np.where(contributes, sample, 0), contributes


def pixel_sums(words, delay, mask):
    """Return S, Q and N, each [128 lines, 512 depths]."""
    sample, contributes = interpolate(words, delay, mask)
    total = sample.sum(axis=1)
    square = (sample * sample).sum(axis=1)
    count = contributes.sum(axis=1).astype(np.int64)
    return total, square, count


# Coherence window and normalization

def _running_sum(values, window):
    half = (window - 1) // 2
    padded = np.zeros((values.shape[0], values.shape[1] + 2 * half + 1), dtype=np.int64)
    padded[:, half + 1:half + 1 + values.shape[1]] = values
    cumulative = np.cumsum(padded, axis=1)
    return cumulative[:, window:] - cumulative[:, :-window]


def window_sums(total, square, count, window):
    """Return SA and SB of every pixel for an odd window length."""
    total = np.asarray(total, dtype=np.int64)
    coherent = total * total
    incoherent = np.asarray(count, dtype=np.int64) * np.asarray(square, dtype=np.int64)
    return _running_sum(coherent, window), _running_sum(incoherent, window)


def coherence_factor(coherent_sum, incoherent_sum):
    """Return CF in Q1.15 from SA and SB."""
    coherent_sum = np.asarray(coherent_sum, dtype=np.int64)
    incoherent_sum = np.asarray(incoherent_sum, dtype=np.int64)
    shift = 40 - bit_length(incoherent_sum)
    shift = np.where(incoherent_sum > 0, shift, 0)
    numerator = (coherent_sum << shift) >> 24
    index = ((incoherent_sum << shift) >> 29) & 1023
    factor = np.minimum(32768, (numerator * RECIP[index] + 32768) >> 16)
    return np.where(incoherent_sum > 0, factor, 0)


def weighted(factor, total):
    """Return y = CF * S rounded to the LSB of S."""
    return (np.asarray(factor, dtype=np.int64) * np.asarray(total, dtype=np.int64) + 16384) >> 15


# Envelope and output

def quadrature(pixel):
    """Return qs, the rounded Hilbert FIR output along depth."""
    pixel = np.asarray(pixel, dtype=np.int64)
    depth = pixel.shape[1]
    padded = np.zeros((pixel.shape[0], depth + 14), dtype=np.int64)
    padded[:, 7:7 + depth] = pixel
    accumulator = np.zeros_like(pixel)
    for tap, weight in HILBERT_TAPS.items():
        earlier = padded[:, 7 - tap:7 - tap + depth]
        later = padded[:, 7 + tap:7 + tap + depth]
        accumulator += weight * (earlier - later)
    return (accumulator + 32768) >> 16


def magnitude(pixel, quad):
    """Return m, the magnitude rounded to nearest."""
    pixel = np.asarray(pixel, dtype=np.int64)
    quad = np.asarray(quad, dtype=np.int64)
    radicand = pixel * pixel + quad * quad
    root = isqrt(radicand)
    return root + (radicand > root * root + root)


def decimate(envelope):
    """Return e[lines, 256], the unscaled [1 2 1] sum at every even depth."""
    envelope = np.asarray(envelope, dtype=np.int64)
    previous = np.zeros_like(envelope[:, 0::2])
    previous[:, 1:] = envelope[:, 1:-1:2]
    return previous + 2 * envelope[:, 0::2] + envelope[:, 1::2]


def unsaturated_pixels(decimated, out_shift):
    """Return e scaled to the pixel unit (S/2 at shift 0) and rounded, before saturation."""
    decimated = np.asarray(decimated, dtype=np.int64)
    return (decimated + (1 << (out_shift + 2))) >> (out_shift + 3)


def output_pixels(decimated, out_shift):
    return np.minimum(65535, unsaturated_pixels(decimated, out_shift))


# Payloads

def image_payload(pixels):
    """Pack pixels[128, 256] line-major, two rows a word."""
    pixels = np.asarray(pixels, dtype=np.uint32)
    return (pixels[:, 0::2] | (pixels[:, 1::2] << 16)).reshape(-1).astype(np.uint32)


def raw_payload(banked):
    """Pack banked samples[64, 512] element-major, two samples a word."""
    halves = np.asarray(banked, dtype=np.int64) & 0xFFFF
    return (halves[:, 0::2] | (halves[:, 1::2] << 16)).reshape(-1).astype(np.uint32)


# Whole chain

@dataclass
class Stages:
    conditioned: np.ndarray
    clipped: np.ndarray
    banked: np.ndarray
    words: np.ndarray
    offset: int
    delay: np.ndarray
    total: np.ndarray
    square: np.ndarray
    count: np.ndarray
    coherent_sum: np.ndarray
    incoherent_sum: np.ndarray
    factor: np.ndarray
    pixel: np.ndarray
    quad: np.ndarray
    envelope: np.ndarray
    decimated: np.ndarray
    pixels: np.ndarray


def run_chain(adc, settings, phase):
    """Return every stage of one image frame."""
    mask = settings.mask_bits()
    conditioned, clipped = condition(adc, settings)
    banked = banked_samples(conditioned, mask)
    words = bank_words(banked)
    offset = frame_offset(settings.delay_offset, phase)
    delay = delays(settings.pitch, offset)
    total, square, count = pixel_sums(words, delay, mask)
    coherent_sum, incoherent_sum = window_sums(total, square, count, settings.window | 1)
    factor = coherence_factor(coherent_sum, incoherent_sum)
    pixel = weighted(factor, total)
    quad = quadrature(pixel)
    envelope = magnitude(pixel, quad)
    decimated = decimate(envelope)
    pixels = output_pixels(decimated, settings.out_shift)
    return Stages(conditioned, clipped, banked, words, offset, delay, total, square, count,
                  coherent_sum, incoherent_sum, factor, pixel, quad, envelope, decimated,
                  pixels)


def frame_payload(adc, settings, n_s, phase):
    """Return the 16,384 payload words of one frame.

    n_s does not change the payload. It is accepted so that a checker can pass
    the capture fields of the header unchanged.
    """
    del n_s
    if settings.raw:
        conditioned, _ = condition(adc, settings)
        return raw_payload(banked_samples(conditioned, settings.mask_bits()))
    return image_payload(run_chain(adc, settings, phase).pixels)
