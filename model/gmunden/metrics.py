"""Image quality metrics"""

import math
from dataclasses import dataclass

import numpy as np

from .bitexact import SAMPLE_MM

INSIDE_FRACTION = 0.7
BACKGROUND_FRACTIONS = (1.3, 2.0)


def row_depth_mm(row):
    return 2 * np.asarray(row) * SAMPLE_MM


def line_lateral_mm(line, pitch_mm):
    return np.asarray(line) * pitch_mm / 2


@dataclass
class Width:
    line: int
    row: int
    peak: float
    left: float
    right: float
    fwhm_mm: float


def _crossing(profile, start, step, half):
    index = start
    while 0 <= index + step < len(profile):
        nearer, farther = profile[index], profile[index + step]
        if farther <= half:
            return index + step * (nearer - half) / (nearer - farther)
        index += step
    return math.nan


def lateral_fwhm(image, line, row, pitch_mm, search_lines=4, search_rows=6):
    """Return the lateral FWHM of the brightest pixel near (line, row).

    The profile is taken along the lines at the peak's own row, and each
    half-maximum crossing is interpolated linearly between lines. A crossing
    that is not found before the image edge gives NaN.
    """
    image = np.asarray(image, dtype=np.float64)
    line_low, row_low = max(0, line - search_lines), max(0, row - search_rows)
    area = image[line_low:line + search_lines + 1, row_low:row + search_rows + 1]
    peak_line, peak_row = np.unravel_index(np.argmax(area), area.shape)
    peak_line += line_low
    peak_row += row_low

    # Walk out to each half-maximum crossing
    profile = image[:, peak_row]
    half = profile[peak_line] / 2
    left = _crossing(profile, peak_line, -1, half)
    right = _crossing(profile, peak_line, 1, half)
    width = (right - left) * pitch_mm / 2
    return Width(int(peak_line), int(peak_row), float(profile[peak_line]), left, right, width)


@dataclass
class Contrast:
    mean_inside: float
    mean_background: float
    variance_inside: float
    variance_background: float
    pixels_inside: int
    pixels_background: int
    cr: float
    cr_db: float
    cnr_db: float


def disk_regions(shape, pitch_mm, centre_lateral_mm, centre_depth_mm, radius_mm):
    """Return the inside and background pixel masks of a disk."""
    lateral = line_lateral_mm(np.arange(shape[0]), pitch_mm)[:, None]
    depth = row_depth_mm(np.arange(shape[1]))[None, :]
    distance = np.hypot(lateral - centre_lateral_mm, depth - centre_depth_mm)
    inside = distance <= INSIDE_FRACTION * radius_mm
    background = ((distance >= BACKGROUND_FRACTIONS[0] * radius_mm)
                  & (distance <= BACKGROUND_FRACTIONS[1] * radius_mm))
    return inside, background


def clear_of(shape, pitch_mm, positions, clearance_mm):
    """Return the pixels at least clearance_mm from every (lateral, depth) position in mm."""
    lateral = line_lateral_mm(np.arange(shape[0]), pitch_mm)[:, None]
    depth = row_depth_mm(np.arange(shape[1]))[None, :]
    region = np.ones(shape, dtype=bool)
    for position_lateral, position_depth in positions:
        region &= np.hypot(lateral - position_lateral, depth - position_depth) >= clearance_mm
    return region


def spread(image, region):
    """Return the mean and standard deviation of an image over a pixel region."""
    values = np.asarray(image, dtype=np.float64)[region]
    if values.size < 2:
        raise ValueError("a background region holds fewer than two pixels")
    return float(values.mean()), float(values.std())


def contrast(image, inside, background):
    """Return CR and CNR of an image between two pixel regions.

    CR is (mean_out - mean_in) / (mean_out + mean_in) and is compared in dB as
    20 log10 |CR|. CNR is 20 log10 of |mean_in - mean_out| over the RMS of the
    two standard deviations.
    """
    image = np.asarray(image, dtype=np.float64)
    values_in, values_out = image[inside], image[background]
    if values_in.size < 2 or values_out.size < 2:
        raise ValueError("a contrast region holds fewer than two pixels")
    mean_in, mean_out = values_in.mean(), values_out.mean()
    var_in, var_out = values_in.var(), values_out.var()
    cr = (mean_out - mean_in) / (mean_out + mean_in)
    cnr = abs(mean_in - mean_out) / math.sqrt((var_in + var_out) / 2)
    return Contrast(mean_in, mean_out, var_in, var_out, int(values_in.size),
                    int(values_out.size), cr, 20 * math.log10(abs(cr)), 20 * math.log10(cnr))
