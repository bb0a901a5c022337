"""Double-precision reference"""

import numpy as np

from gmunden import reference
from gmunden.bitexact import Settings


def test_envelope_of_tone():
    print("FFT envelope of a Gaussian-windowed 4 MHz tone")
    depth = np.arange(512)
    window = np.exp(-0.5 * ((depth - 250) / 20.0) ** 2)
    tone = 300 * window * np.cos(2 * np.pi * 0.2 * depth)
    envelope = reference.analytic_envelope(tone[None, :])[0]
    assert np.abs(envelope - 300 * window).max() < 0.5


def test_flight():
    print("exact flight at a few geometry points")
    flight = reference.exact_flight(3.9)
    assert flight[10, 5, 0] == 0
    assert abs(flight[0, 63, 100] - np.hypot(63 * 3.9, 100)) < 1e-9
    assert abs(flight[127, 0, 7] - np.hypot(63.5 * 3.9, 7)) < 1e-9


def test_point_image():
    print("a synthetic point: in-range rule, CF of one and the peak position")
    settings = Settings(pitch=int(3.9 * 2 ** 16), delay_offset=0, window=1)
    position = reference.exact_flight(settings.pitch / 2 ** 16)[64, :, 200]
    adc = np.zeros((64, 512))
    for element in range(64):
        centre = position[element]
        times = np.arange(512) - centre
        adc[element] = 500 * np.exp(-0.5 * (times / 2.7) ** 2) * np.cos(2 * np.pi * 0.2 * times)
    stages = reference.run_reference(adc, settings, 0)
    assert stages.count[64, 200] == 64
    assert abs(stages.factor[64, 200] - 1) < 1e-2
    line, row = np.unravel_index(np.argmax(stages.pixels), stages.pixels.shape)
    assert line == 64 and row == 100

    # Check that a trace past sample 511 adds nothing
    assert stages.count[127, 511] < 64
    assert (stages.position[127][stages.position[127] >= 512].size > 0)
