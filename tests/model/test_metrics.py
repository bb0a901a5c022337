"""Metric definitions"""

import math

import numpy as np
import pytest

from gmunden import metrics


def test_fwhm_of_gaussian():
    print("lateral FWHM of a Gaussian profile")
    lines = np.arange(128)[:, None]
    image = np.exp(-0.5 * ((lines - 60.3) / 3.0) ** 2) * np.ones((1, 256))
    width = metrics.lateral_fwhm(image, 60, 100, 0.3)
    assert abs(width.fwhm_mm - 2 * math.sqrt(2 * math.log(2)) * 3.0 * 0.15) < 0.01
    assert width.line == 60


def test_fwhm_at_edge():
    print("no crossing before the image edge gives NaN")
    lines = np.arange(128)[:, None]
    image = np.exp(-0.5 * ((lines - 1) / 4.0) ** 2) * np.ones((1, 256))
    assert math.isnan(metrics.lateral_fwhm(image, 1, 50, 0.3).fwhm_mm)


def test_contrast_formula():
    print("CR and CNR from known region statistics")
    image = np.zeros((128, 256))
    inside = np.zeros_like(image, dtype=bool)
    background = np.zeros_like(image, dtype=bool)
    inside[10:20, 10:20] = True
    background[50:60, 50:60] = True
    image[10:20, 10:20] = np.where(np.arange(10)[None, :] % 2, 12.0, 8.0)
    image[50:60, 50:60] = np.where(np.arange(10)[:, None] % 2, 3.0, 1.0)
    result = metrics.contrast(image, inside, background)
    assert result.cr == pytest.approx((2 - 10) / (2 + 10))
    assert result.cr_db == pytest.approx(20 * math.log10(8 / 12))
    assert result.cnr_db == pytest.approx(20 * math.log10(8 / math.sqrt((4 + 1) / 2)))


def test_disk_regions():
    print("inside and background regions of a disk")
    inside, background = metrics.disk_regions((128, 256), 0.3, 9.6, 20.0, 2.5)
    assert inside.sum() > 300 and background.sum() > inside.sum()
    assert not (inside & background).any()
    assert inside[64, int(round(20.0 / 0.077 / 2))]


def test_clearance_and_spread():
    print("pixels clear of two points, mean and deviation of a region")
    region = metrics.clear_of((128, 256), 0.3, [(9.6, 20.0), (3.0, 10.0)], 2.0)
    row = int(round(20.0 / 0.077 / 2))
    assert not region[64, row] and not region[20, int(round(10.0 / 0.077 / 2))]
    assert region[64, row + 14] and not region[64, row + 12]
    image = np.zeros((128, 256))
    image[region] = np.where(np.arange(region.sum()) % 2, 5.0, 1.0)
    mean, spread = metrics.spread(image, region)
    assert mean == pytest.approx(3.0) and spread == pytest.approx(2.0)
    with pytest.raises(ValueError):
        metrics.spread(image, np.zeros_like(region))
