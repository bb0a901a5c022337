"""Model stages against the scalar chain"""

import numpy as np
import pytest

import scalar
from gmunden import bitexact, framing
from gmunden.bitexact import Settings

LINES = (0, 1, 63, 127)


def random_settings(rng):
    settings = Settings(pitch=bitexact.pitch_register(0.3031), window=9, out_shift=1)
    settings.offsets = [int(x) for x in rng.integers(-40, 40, 64)]
    settings.gains = [int(x) for x in rng.integers(12000, 30000, 64)]
    settings.mask = (1 << 5) | (1 << 40) | (1 << 63)
    return settings


def strong_adc(rng):
    """Return ADC codes with a loud pulse early in the trace and near its end."""
    adc = rng.integers(-60, 60, (64, 512))
    adc[:, 50:60] += np.array([0, 900, 1800, 900, 0, -900, -1800, -900, 0, 0])
    adc[:, 500:506] += np.array([1500, 2000, 1500, -1500, -2000, -1500])
    return np.clip(adc, -2048, 2047)


def test_conditioning(rng):
    print("conditioning and saturation count against scalar code")
    settings = random_settings(rng)
    adc = rng.integers(-2048, 2048, (64, 512))
    conditioned, clipped = bitexact.condition(adc, settings)
    for e in range(64):
        for j in range(0, 512, 7):
            value, flag = scalar.condition(int(adc[e, j]), settings.offsets[e], settings.gains[e])
            assert conditioned[e, j] == value and clipped[e, j] == flag
    masked = settings.mask_bits()
    expected = sum(scalar.condition(int(adc[e, j]), settings.offsets[e], settings.gains[e])[1]
                   for e in range(64) for j in range(512) if not masked[e])
    assert bitexact.saturation_count(adc, settings) == min(expected, 0xFFFF)
    assert expected > 0


def test_bank_words(rng):
    print("bank words with padding against scalar code")
    settings = random_settings(rng)
    adc = rng.integers(-2048, 2048, (64, 512))
    conditioned, _ = bitexact.condition(adc, settings)
    banked = bitexact.banked_samples(conditioned, settings.mask_bits())
    words = bitexact.bank_words(banked)
    for e in (0, 5, 33, 63):
        padded = scalar.trace([int(x) for x in adc[e]], settings.offsets[e], settings.gains[e],
                              (settings.mask >> e) & 1)
        for n in (0, 1, 255, 509, 510, 511):
            assert words[e, n] == scalar.bank_word(padded, n)
    assert words[0, 511] >> 12 == 0


@pytest.mark.parametrize("pitch_mm", [0.190, 0.300, 0.3031])
def test_delays(pitch_mm):
    print("delays of lines %s at pitch %.4f mm against scalar code" % (LINES, pitch_mm))
    pitch = bitexact.pitch_register(pitch_mm)
    delay = bitexact.delays(pitch, -29)
    assert delay.shape == (128, 64, 512)
    for line in LINES:
        for e in range(0, 64, 3):
            for z in (0, 1, 2, 100, 511):
                assert delay[line, e, z] == scalar.flight(pitch, line, e, z) - 29


def test_pixel_sums(rng):
    print("S, Q and N with mask and both range ends against scalar code")
    settings = random_settings(rng)
    adc = strong_adc(rng)
    conditioned, _ = bitexact.condition(adc, settings)
    mask = settings.mask_bits()
    words = bitexact.bank_words(bitexact.banked_samples(conditioned, mask))
    offset = -8
    delay = bitexact.delays(settings.pitch, offset)
    total, square, count = bitexact.pixel_sums(words, delay, mask)

    traces = [scalar.trace([int(x) for x in adc[e]], settings.offsets[e], settings.gains[e],
                           mask[e]) for e in range(64)]
    for line in (0, 127):
        expected = scalar.sums(traces, list(mask), settings.pitch, offset, line)
        assert list(total[line]) == expected[0]
        assert list(square[line]) == expected[1]
        assert list(count[line]) == expected[2]
    assert count[0, 0] < 61 and count[127, 511] < 61


@pytest.mark.parametrize("phase", [2, 4])
def test_whole_lines(rng, phase):
    print("whole lines %s at phase %d, image payload words against scalar code"
          % (LINES, phase))
    settings = random_settings(rng)
    adc = strong_adc(rng)
    payload = bitexact.frame_payload(adc, settings, 17, phase)
    assert payload.dtype == np.uint32 and payload.shape == (16384,)
    for line in LINES:
        pixels = scalar.line_pixels(adc, settings, phase, line)
        for index, word in scalar.payload_words(line, pixels).items():
            assert payload[index] == word, "line %d word %d" % (line, index)


def test_frame_offset():
    print("frame offset of every fire phase")
    for phase in range(6):
        assert bitexact.frame_offset(-32, phase) == -32 + round(8 * phase / 6)


def test_stage_values(rng):
    print("CF, Hilbert, magnitude and decimation against scalar code")
    total = rng.integers(-2000, 2000, (2, 512))
    count = rng.integers(0, 65, (2, 512))
    square = (total * total // np.maximum(count, 1)) + rng.integers(0, 5000, (2, 512))
    square = np.where(count == 0, 0, square)
    total = np.where(count == 0, 0, total)
    coherent, incoherent = bitexact.window_sums(total, square, count, 15)
    factor = bitexact.coherence_factor(coherent, incoherent)
    pixel = bitexact.weighted(factor, total)
    quad = bitexact.quadrature(pixel)
    envelope = bitexact.magnitude(pixel, quad)
    pixels = bitexact.output_pixels(bitexact.decimate(envelope), 3)
    for row in range(2):
        factors = scalar.coherence([int(x) for x in total[row]], [int(x) for x in square[row]],
                                   [int(x) for x in count[row]], 15)
        assert list(factor[row]) == factors
        expected_pixel = [(cf * int(s) + 16384) >> 15 for cf, s in zip(factors, total[row])]
        assert list(pixel[row]) == expected_pixel
        magnitude = scalar.envelope(expected_pixel)
        assert list(envelope[row]) == magnitude
        assert list(pixels[row]) == scalar.rows(magnitude, 3)


def test_cf_limits():
    print("CF at zero, at one and at the top of the 40-bit range")
    assert bitexact.coherence_factor([0], [0])[0] == 0
    assert bitexact.coherence_factor([5], [5])[0] == 32768
    top = 2 ** 39 + 12345
    assert bitexact.coherence_factor([top], [top])[0] == 32768
    assert bitexact.coherence_factor([top // 2], [top])[0] == 16384
    assert bitexact.RECIP[0] == 65536 and bitexact.RECIP[1023] == scalar.recip(1023)
    for index in range(1024):
        assert bitexact.RECIP[index] == scalar.recip(index)


def test_magnitude_rounding():
    print("magnitude rounded to nearest, both sides of each half")
    pixel = np.array([1, 1, 2, 1, 0, 131072, -131072])
    quad = np.array([1, 2, 3, 3, 0, 215714, -215714])
    assert list(bitexact.magnitude(pixel, quad)) == [1, 2, 4, 3, 0, 252413, 252413]


def test_output_saturation():
    print("output scaling by 8 << shift, rounding and saturation")
    decimated = np.array([[0, 3, 4, 524283, 524284, 1009672, 60]])
    assert list(bitexact.output_pixels(decimated, 0)[0]) == [0, 0, 1, 65535, 65535, 65535, 8]
    assert list(bitexact.output_pixels(decimated, 1)[0]) == [0, 0, 0, 32768, 32768, 63105, 4]
    assert bitexact.unsaturated_pixels(524284, 0) == 65536


def test_raw_payload(rng):
    print("raw-trace payload packing and masked elements")
    settings = random_settings(rng)
    settings.raw = True
    adc = rng.integers(-2048, 2048, (64, 512))
    payload = bitexact.frame_payload(adc, settings, 0, 0)
    for e in (0, 5, 31, 63):
        padded = scalar.trace([int(x) for x in adc[e]], settings.offsets[e], settings.gains[e],
                              (settings.mask >> e) & 1)
        for k in (0, 1, 255):
            word = (padded[2 * k] & 0xFFFF) | ((padded[2 * k + 1] & 0xFFFF) << 16)
            assert payload[e * 256 + k] == word
    assert not payload[5 * 256:6 * 256].any()


def test_registers_round_trip(rng):
    print("settings to register writes and back")
    settings = random_settings(rng)
    settings.delay_offset = -100
    registers = dict(settings.register_writes())
    again = Settings.from_registers(registers)
    assert again == settings
    assert Settings.from_registers({0x0108: 8}).window == 9
    assert Settings.from_registers({}).gains[0] == 16384


def test_frame_words(rng):
    print("whole frame words: header fields taken from the model")
    settings = Settings(delay_offset=-20)
    adc = rng.integers(-2048, 2048, (64, 512))
    words = framing.frame_words(adc, settings, 200, 5, pulse_index=9, wavelength=1)
    fields = framing.parse_header(words[:8])
    assert fields.offset == -20 + 7 and fields.phase == 5 and fields.n_s == 200
    assert fields.saturated == bitexact.saturation_count(adc, settings)
    assert (words[8:] == bitexact.frame_payload(adc, settings, 200, 5)).all()
