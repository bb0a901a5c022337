"""Double-precision reference chain"""

from dataclasses import dataclass

import numpy as np

from .bitexact import DEPTHS, ELEMENTS, HILBERT_TAPS, LINES, SAMPLE_MM, SAMPLES


def exact_flight(pitch_samples):
    """Return the exact one-way flight in samples, [128 lines, 64 elements, 512 depths]."""
    lines = np.arange(LINES)[:, None, None]
    elements = np.arange(ELEMENTS)[None, :, None]
    depth = np.arange(DEPTHS)[None, None, :]
    return np.hypot((lines / 2 - elements) * pitch_samples, depth)


def exact_offset(delay_offset, phase):
    """Return the frame offset in samples with the fire phase unrounded."""
    return delay_offset / 8 + phase / 6


@dataclass
class ReferenceStages:
    conditioned: np.ndarray
    position: np.ndarray
    total: np.ndarray
    square: np.ndarray
    count: np.ndarray
    factor: np.ndarray
    pixel: np.ndarray
    envelope: np.ndarray
    decimated: np.ndarray
    pixels: np.ndarray


def window_sum(values, window):
    half = (window - 1) // 2
    depth = values.shape[1]
    padded = np.zeros((values.shape[0], depth + 2 * half))
    padded[:, half:half + depth] = values
    total = np.zeros_like(values)
    for shift in range(window):
        total += padded[:, shift:shift + depth]
    return total


def analytic_envelope(pixel, length=2048):
    """Return |analytic signal| along depth from a zero-padded FFT."""
    spectrum = np.fft.fft(pixel, n=length, axis=1)
    weight = np.zeros(length)
    weight[0] = 1
    weight[1:length // 2] = 2
    weight[length // 2] = 1
    analytic = np.fft.ifft(spectrum * weight[None, :], axis=1)
    return np.abs(analytic[:, :pixel.shape[1]])


def hilbert_fir_envelope(pixel):
    """Return |y + j q| with the model's 15-tap Hilbert FIR in double precision.

    Only the background diagnosis uses it, to tell the envelope method apart
    from the model's rounding.
    """
    pixel = np.asarray(pixel, dtype=np.float64)
    depth = pixel.shape[1]
    padded = np.zeros((pixel.shape[0], depth + 14))
    padded[:, 7:7 + depth] = pixel
    quad = np.zeros_like(pixel)
    for tap, weight in HILBERT_TAPS.items():
        earlier = padded[:, 7 - tap:7 - tap + depth]
        later = padded[:, 7 + tap:7 + tap + depth]
        quad += weight / 65536 * (earlier - later)
    return np.hypot(pixel, quad)


def decimate(envelope):
    previous = np.zeros_like(envelope[:, 0::2])
    previous[:, 1:] = envelope[:, 1:-1:2]
    return (previous + 2 * envelope[:, 0::2] + envelope[:, 1::2]) / 4


def run_reference(adc, settings, phase, pitch_mm=None):
    """Return every stage of the reference for one frame.

    The geometry uses pitch_mm when given, otherwise the PITCH register value.
    """
    mask = settings.mask_bits()
    adc = np.asarray(adc, dtype=np.float64)
    offsets = np.asarray(settings.offsets, dtype=np.float64)[:, None]
    gains = np.asarray(settings.gains, dtype=np.float64)[:, None]

    # Condition without rounding or clipping
    conditioned = (adc - offsets) * gains / 16384
    conditioned[mask] = 0
    padded = np.zeros((ELEMENTS, SAMPLES + 1))
    padded[:, :SAMPLES] = conditioned

    # Interpolate at the exact delay
    pitch_samples = pitch_mm / SAMPLE_MM if pitch_mm is not None else settings.pitch / 2 ** 16
    position = exact_flight(pitch_samples) + exact_offset(settings.delay_offset, phase)
    index = np.floor(position).astype(np.int64)
    fraction = position - index
    contributes = (index >= 0) & (index <= SAMPLES - 1) & ~mask[None, :, None]
    safe = np.clip(index, 0, SAMPLES - 1)
    element = np.arange(ELEMENTS)[None, :, None]
    sample = padded[element, safe] * (1 - fraction) + padded[element, safe + 1] * fraction
    sample = np.where(contributes, sample, 0.0)

    # Sum and weight by the coherence factor
    total = sample.sum(axis=1)
    square = (sample * sample).sum(axis=1)
    count = contributes.sum(axis=1).astype(np.float64)
    window = settings.window | 1
    coherent_sum = window_sum(total * total, window)
    incoherent_sum = window_sum(count * square, window)
    factor = np.divide(coherent_sum, incoherent_sum, out=np.zeros_like(coherent_sum),
                       where=incoherent_sum > 0)
    # Work in the pixel unit of the fixed-point chain, S/2 at shift 0
    pixel = factor * total / 2

    # Detect, decimate and scale
    envelope = analytic_envelope(pixel)
    decimated = decimate(envelope)
    pixels = decimated / 2 ** settings.out_shift
    return ReferenceStages(conditioned, position, total, square, count, factor, pixel,
                           envelope, decimated, pixels)
