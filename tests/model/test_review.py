"""Design-review checks DR-1 and DR-3"""

import numpy as np
import pytest

from gmunden import bars, bitexact
from gmunden.bitexact import Settings


@pytest.mark.parametrize("pitch_mm", bars.REVIEW_PITCHES_MM)
def test_delays_against_geometry(pitch_mm):
    error = bars.delay_error(pitch_mm)
    print("DR-1 pitch %.4f mm: largest delay error %.4f samples" % (pitch_mm, error))
    assert error <= bars.DELAY_TOLERANCE


def test_delays_with_pitch_in_eighths():
    print("DR-1 check on a pitch held in whole eighths must fail")
    pitch = bitexact.pitch_register(0.300)
    coarse = (pitch + 2 ** 12) >> 13 << 13
    error = bars.delay_error(0.300, pitch=coarse)
    print("largest delay error %.3f samples" % error)
    assert error > 0.5


def test_bottom_rows():
    result = bars.review_bottom_results()[0]
    print("DR-3 %s: %.2f%% of the bottom-row peak" % (result.name, result.model))
    assert result.passed


def wrapped_interpolate(words, delay, mask):
    """Read with 9-bit wrapping addresses and no range rule."""
    index = delay >> 3
    fraction = delay & 7
    element = np.arange(64)[None, :, None]
    samples = words & 0xFFF
    samples = samples - ((samples & 0x800) << 1)
    u = samples[element, index & 511]
    v = samples[element, (index + 1) & 511]
    contributes = np.broadcast_to(~np.asarray(mask)[None, :, None], index.shape)
    return np.where(contributes, (u * (8 - fraction) + v * fraction + 4) >> 3, 0), contributes


def test_bottom_rows_with_wrapping_reads(monkeypatch):
    print("DR-3 check on a model whose reads wrap must fail")
    monkeypatch.setattr(bitexact, "interpolate", wrapped_interpolate)
    result = bars.review_bottom_results()[0]
    print("%s: %.2f%% of the bottom-row peak" % (result.name, result.model))
    assert not result.passed


def test_out_of_range_reads_add_nothing():
    print("DR-3 out-of-range reads contribute nothing to S, Q and N")
    settings = Settings(pitch=bitexact.pitch_register(0.300), delay_offset=-8)
    delay = bitexact.delays(settings.pitch, settings.delay_offset)
    index, fraction = delay >> 3, delay & 7
    assert index[:, :, 0].min() == -1 and index.max() > 511

    # Fill every bank with one value, so each read shows whether it was counted
    words = bitexact.bank_words(np.full((64, 512), 100))
    total, square, count = bitexact.pixel_sums(words, delay, settings.mask_bits())

    in_range = (index >= 0) & (index <= 511)
    sample = np.where(index == 511, (100 * (8 - fraction) + 4) >> 3, 100)
    sample = np.where(in_range, sample, 0)
    assert (count == in_range.sum(axis=1)).all()
    assert (total == sample.sum(axis=1)).all()
    assert (square == (sample * sample).sum(axis=1)).all()
    assert count[127, 511] < 64 and count[0, 0] < 64
