"""Image quality bars"""

import numpy as np
import pytest

from gmunden import bars, bitexact, phantom


@pytest.fixture(scope="module", params=bars.PITCHES_MM)
def points_pair(request):
    pitch_mm = request.param
    print("points phantom at pitch %.3f mm" % pitch_mm)
    codes, _ = phantom.generate(bars.definition("points"), pitch_mm)
    stages, truth, _ = bars.image_pair(codes, pitch_mm, bars.POINTS_PHASE)
    return pitch_mm, stages.pixels, truth.pixels


@pytest.fixture(scope="module", params=bars.PITCHES_MM)
def disk_pair(request):
    pitch_mm = request.param
    print("disk phantom at pitch %.3f mm" % pitch_mm)
    codes, _ = phantom.generate(bars.definition("disk"), pitch_mm)
    stages, truth, _ = bars.image_pair(codes, pitch_mm, bars.DISK_PHASE)
    return pitch_mm, stages.pixels, truth.pixels


@pytest.fixture(scope="module", params=bars.PITCHES_MM)
def low_contrast_pair(request):
    pitch_mm = request.param
    print("low-contrast phantom at pitch %.3f mm" % pitch_mm)
    codes, _ = bars.generated("low_contrast", pitch_mm)
    stages, truth, _ = bars.image_pair(codes, pitch_mm, bars.DISK_PHASE)
    return pitch_mm, stages.pixels, truth.pixels


def show(results):
    for result in results:
        print("%-28s %.3f mm  model %.4f  reference %.4f  difference %.3f %s"
              % (result.name, result.pitch_mm, result.model, result.reference,
                 result.difference, "pass" if result.passed else "MISS"))


def test_fwhm(points_pair):
    pitch_mm, model, truth = points_pair
    results = bars.compare_points(model, truth, pitch_mm, bars.definition("points")["points"])
    show(results)
    assert all(result.passed for result in results)


def test_fwhm_of_blurred_image(points_pair):
    print("FWHM bar on a laterally blurred image must miss")
    pitch_mm, _, truth = points_pair
    blurred = truth.copy()
    blurred[1:-1] = (truth[:-2] + 2 * truth[1:-1] + truth[2:]) / 4
    results = bars.compare_points(blurred, truth, pitch_mm, bars.definition("points")["points"])
    show(results)
    assert not all(result.passed for result in results)


def test_contrast(disk_pair):
    pitch_mm, model, truth = disk_pair
    results = bars.compare_disk(model, truth, pitch_mm, bars.definition("disk")["disks"][0])
    show(results)
    assert all(result.passed for result in results)


def test_contrast_of_altered_images(disk_pair):
    print("CR bar on an image with a raised floor, CNR bar on a stretched image must miss")
    pitch_mm, _, truth = disk_pair
    disk = bars.definition("disk")["disks"][0]
    raised = truth + 0.5 * truth.mean()
    results = bars.compare_disk(raised, truth, pitch_mm, disk)
    show(results)
    assert not results[0].passed

    stretched = truth ** 1.2
    results = bars.compare_disk(stretched, truth, pitch_mm, disk)
    show(results)
    assert not results[1].passed


def test_low_contrast(low_contrast_pair):
    pitch_mm, model, truth = low_contrast_pair
    disk = bars.definition("low_contrast")["disks"][0]
    results = bars.compare_disk(model, truth, pitch_mm, disk, "low-contrast disk")
    show(results)
    assert all(result.passed for result in results)


def truncated_pixels(decimated, out_shift):
    return np.minimum(65535, np.asarray(decimated, dtype=np.int64) >> (out_shift + 3))


@pytest.mark.parametrize("pitch_mm", bars.PITCHES_MM)
def test_contrast_with_truncated_output(monkeypatch, pitch_mm):
    print("output stage that truncates: the low-contrast CR bar must miss, the disk CR bar passes")
    monkeypatch.setattr(bitexact, "output_pixels", truncated_pixels)
    low = bars.disk_results(pitch_mm, "low_contrast", "low-contrast disk")
    bright = bars.disk_results(pitch_mm)
    show(low + bright)
    assert not low[0].passed
    assert bright[0].passed


def test_backgrounds():
    print("background regions of the point and disk phantoms")
    backgrounds = []
    bars.disk_results(0.300, "low_contrast", "low-contrast disk", backgrounds)
    bars.point_results(0.300, backgrounds)
    for item in backgrounds:
        print("%-14s %.3f mm  model %.2f (%.2f)  reference %.2f (%.2f)  FIR %.2f (%.2f)  %d pixels"
              % (item.phantom, item.pitch_mm, item.model_mean, item.model_std,
                 item.reference_mean, item.reference_std, item.fir_mean, item.fir_std,
                 item.pixels))
    low, points = backgrounds
    assert 1000 < low.pixels < 5000 and points.pixels > 10000
    assert abs(low.model_mean - low.reference_mean) < 0.1 * low.reference_mean
    assert abs(points.model_mean - points.fir_mean) < 0.1 * points.fir_mean
