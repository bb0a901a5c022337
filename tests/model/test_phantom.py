"""Phantom generator and file layout"""

import json
import os

import numpy as np
import pytest

from gmunden import phantom
from gmunden.bitexact import SAMPLE_MM

ONE_POINT = {"name": "one", "seed": 3, "noise_lsb": 0.0, "peak_code": 1000,
             "points": [{"lateral_mm": 3.0, "depth_mm": 12.0}]}


def oversampled(codes, element):
    """Return times and samples of one element with the six phases interleaved."""
    times = (np.arange(640)[None, :] - 16 + np.arange(6)[:, None] / 6).reshape(-1)
    values = codes[:, element, :].reshape(-1).astype(np.float64)
    order = np.argsort(times)
    return times[order], values[order]


def test_file_layout(tmp_path):
    print("samples file size, byte order and sidecar")
    folder = os.path.join(tmp_path, "one")
    codes, _ = phantom.write_phantom(folder, ONE_POINT, 0.3)
    raw = open(os.path.join(folder, phantom.SAMPLES_FILE), "rb").read()
    assert len(raw) == 6 * 64 * 640 * 2
    first_nonzero = np.flatnonzero(codes.reshape(-1))[0]
    value = int.from_bytes(raw[2 * first_nonzero:2 * first_nonzero + 2], "little", signed=True)
    assert value == codes.reshape(-1)[first_nonzero]
    again, sidecar = phantom.read_phantom(folder)
    assert (again == codes).all()
    assert sidecar["pitch_register"] == 255335 and sidecar["definition"] == ONE_POINT
    json.dumps(sidecar)


@pytest.mark.parametrize("element", [0, 39, 63])
def test_arrival_time(element):
    print("pulse centre at the one-way flight time, element %d" % element)
    codes, _ = phantom.generate(ONE_POINT, 0.3)
    times, values = oversampled(codes, element)
    flight = np.hypot(3.0 - 0.3 * element, 12.0) / SAMPLE_MM

    # Find the zero crossing between the two main lobes
    top, bottom = np.argmax(values), np.argmin(values)
    assert times[top] < flight < times[bottom]
    span = slice(top, bottom + 1)
    crossing = np.interp(0.0, -values[span], times[span])
    assert abs(crossing - flight) < 0.05


def test_spreading():
    print("1/r spreading between the nearest and the farthest element")
    codes, _ = phantom.generate(ONE_POINT, 0.3)
    near = np.abs(oversampled(codes, 10)[1]).max()
    far = np.abs(oversampled(codes, 63)[1]).max()
    ratio = np.hypot(3.0 - 18.9, 12.0) / np.hypot(3.0 - 3.0, 12.0)
    assert abs(near / far / ratio - 1) < 0.02


def test_noise_before_fire():
    print("nothing but noise before the fire")
    shallow = dict(ONE_POINT, points=[{"lateral_mm": 0.0, "depth_mm": 0.05}])
    codes, _ = phantom.generate(shallow, 0.3)
    times, values = oversampled(codes, 0)
    assert not values[times < 0].any() and values[times >= 0].any()

    noisy = dict(shallow, noise_lsb=4.0)
    codes, _ = phantom.generate(noisy, 0.3)
    times, values = oversampled(codes, 0)
    assert 3.5 < values[times < 0].std() < 4.5


def test_seed_repeats():
    print("same seed, same samples")
    disk = {"name": "d", "seed": 5, "noise_lsb": 2.0, "peak_code": 900,
            "disks": [{"line": 64, "depth_mm": 10.0, "radius_mm": 1.0}]}
    first, _ = phantom.generate(disk, 0.19)
    second, _ = phantom.generate(disk, 0.19)
    assert (first == second).all()
    assert not (first == phantom.generate(dict(disk, seed=6), 0.19)[0]).all()


@pytest.mark.parametrize("phase", range(6))
def test_capture_timing(phase):
    print("captured sample j at time j + 4 - p/6, phase %d" % phase)
    codes = np.zeros((6, 64, 640), dtype=np.int16)
    for slice_phase in range(6):
        for k in range(640):
            codes[slice_phase, 0, k] = (6 * (k - 16) + slice_phase) % 30000
    adc = phantom.capture(codes, phase)
    for j in (0, 1, 511):
        assert adc[0, j] == (6 * (j + 4) - phase) % 30000


def test_ring_sources():
    print("a ring holds its sources between its radii, at the density asked")
    ring = {"disks": [{"line": 64, "depth_mm": 20.0, "radius_mm": 6.0, "inner_radius_mm": 2.5,
                       "density_per_mm2": 100, "strength": 1.0}]}
    lateral, depth, strength = phantom.sources(ring, 0.3, np.random.default_rng(1))
    distance = np.hypot(lateral - 64 * 0.15, depth - 20.0)
    assert distance.min() >= 2.5 and distance.max() <= 6.0
    assert lateral.size == round(100 * np.pi * (36 - 6.25))
    with pytest.raises(ValueError):
        phantom.sources({"disks": [dict(ring["disks"][0], inner_radius_mm=6.0)]}, 0.3,
                        np.random.default_rng(1))
