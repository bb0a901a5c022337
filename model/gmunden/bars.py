"""Image quality bars and review checks"""

import os
from dataclasses import dataclass

import numpy as np

from . import metrics, phantom, reference
from .bitexact import SAMPLE_MM, Settings, flight_times, pitch_register, run_chain

PHANTOM_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                              "..", "..", "tests", "cases", "phantoms")

PITCHES_MM = (0.300, 0.190)
REVIEW_PITCHES_MM = (0.190, 0.300, 0.3031)
FWHM_TOLERANCE = 0.05
CONTRAST_TOLERANCE_DB = 0.3
DELAY_TOLERANCE = 1 / 16 + 1 / 256
BOTTOM_ROWS = 32
BOTTOM_TOLERANCE = 0.05

POINTS_PHASE = 2
DISK_PHASE = 5


@dataclass
class Result:
    name: str
    pitch_mm: float
    model: float
    reference: float
    difference: float
    limit: float
    unit: str
    difference_unit: str
    passed: bool


def definition(name):
    return phantom.load_definition(os.path.join(PHANTOM_FOLDER, name + ".json"))


def out_shift_for(peak):
    """Return the smallest output shift that keeps a peak below saturation."""
    shift = 0
    while shift < 15 and (int(peak) + ((1 << shift) >> 1)) >> shift > 65535:
        shift += 1
    return shift


def image_pair(codes, pitch_mm, phase, delay_offset=-32, advance=4):
    """Return the model and reference output images of one phantom frame."""
    adc = phantom.capture(codes, phase, advance)
    settings = Settings(pitch=pitch_register(pitch_mm), delay_offset=delay_offset)
    stages = run_chain(adc, settings, phase)
    settings.out_shift = out_shift_for(stages.decimated.max())
    if settings.out_shift:
        stages = run_chain(adc, settings, phase)
    truth = reference.run_reference(adc, settings, phase, pitch_mm=pitch_mm)
    return stages, truth, settings


def compare_points(model_pixels, reference_pixels, pitch_mm, points):
    """Return one FWHM result for every point of a phantom definition."""
    results = []
    for point in points:
        line = int(round(point["line"]))
        row = int(round(point["depth_mm"] / SAMPLE_MM / 2))
        model = metrics.lateral_fwhm(model_pixels, line, row, pitch_mm).fwhm_mm
        exact = metrics.lateral_fwhm(reference_pixels, line, row, pitch_mm).fwhm_mm
        change = model / exact - 1
        results.append(Result("FWHM line %d at %.0f mm" % (line, point["depth_mm"]), pitch_mm,
                              model, exact, 100 * change, 100 * FWHM_TOLERANCE, "mm", "%",
                              bool(abs(change) <= FWHM_TOLERANCE)))
    return results


def compare_disk(model_pixels, reference_pixels, pitch_mm, disk):
    """Return the CR and CNR results of one disk."""
    inside, background = metrics.disk_regions(
        np.shape(model_pixels), pitch_mm, disk["line"] * pitch_mm / 2, disk["depth_mm"],
        disk["radius_mm"])
    model = metrics.contrast(model_pixels, inside, background)
    exact = metrics.contrast(reference_pixels, inside, background)

    results = []
    for name, value, truth_value in (("CR", model.cr_db, exact.cr_db),
                                     ("CNR", model.cnr_db, exact.cnr_db)):
        difference = value - truth_value
        results.append(Result("disk %s" % name, pitch_mm, value, truth_value, difference,
                              CONTRAST_TOLERANCE_DB, "dB", "dB",
                              bool(abs(difference) <= CONTRAST_TOLERANCE_DB)))
    return results


def point_results(pitch_mm):
    points = definition("points")
    codes, _ = phantom.generate(points, pitch_mm)
    stages, truth, _ = image_pair(codes, pitch_mm, POINTS_PHASE)
    return compare_points(stages.pixels, truth.pixels, pitch_mm, points["points"])


def disk_results(pitch_mm):
    disk = definition("disk")
    codes, _ = phantom.generate(disk, pitch_mm)
    stages, truth, _ = image_pair(codes, pitch_mm, DISK_PHASE)
    return compare_disk(stages.pixels, truth.pixels, pitch_mm, disk["disks"][0])


def delay_error(pitch_mm, pitch=None):
    """Return the largest delay error in samples where the flight is one sample or more.

    The model runs with the PITCH value given, by default the nearest to pitch_mm,
    and is compared with the geometry of pitch_mm itself.
    """
    if pitch is None:
        pitch = pitch_register(pitch_mm)
    flight = flight_times(pitch) / 8
    exact = reference.exact_flight(pitch_mm / SAMPLE_MM)
    considered = exact >= 1
    return float(np.abs(flight - exact)[considered].max())


def review_delay_results():
    results = []
    for pitch_mm in REVIEW_PITCHES_MM:
        error = delay_error(pitch_mm)
        results.append(Result("DR-1 delay error", pitch_mm, error, 0.0, error,
                               DELAY_TOLERANCE, "samples", "samples", bool(error <= DELAY_TOLERANCE)))
    return results


def bottom_difference(model_pixels, reference_pixels):
    """Return the largest bottom-row difference as a fraction of the bottom-row peak."""
    model = np.asarray(model_pixels, dtype=np.float64)[:, -BOTTOM_ROWS:]
    exact = np.asarray(reference_pixels, dtype=np.float64)[:, -BOTTOM_ROWS:]
    return float(np.abs(model - exact).max() / exact.max())


def review_bottom_results(pitch_mm=0.300):
    """Run the bottom-row check on a frame that reads past both ends of a trace."""
    codes, _ = phantom.generate(definition("bottom"), pitch_mm)
    stages, truth, _ = image_pair(codes, pitch_mm, 0, delay_offset=-8, advance=1)

    # Check that the frame reaches both ends
    index = stages.delay >> 3
    reaches = bool(index[:, :, 0].min() == -1 and index.max() > 511)
    difference = bottom_difference(stages.pixels, truth.pixels)
    return [Result("DR-3 bottom rows, index %d to %d" % (index.min(), index.max()), pitch_mm,
                   100 * difference, 0.0, 100 * difference, 100 * BOTTOM_TOLERANCE, "%", "%",
                   reaches and difference <= BOTTOM_TOLERANCE)]


def all_results(progress=print):
    results = []
    for pitch_mm in PITCHES_MM:
        progress("points at pitch %.3f mm" % pitch_mm)
        results += point_results(pitch_mm)
        progress("disk at pitch %.3f mm" % pitch_mm)
        results += disk_results(pitch_mm)
    progress("DR-1 delays at pitches %s mm" % ", ".join("%.4g" % p for p in REVIEW_PITCHES_MM))
    results += review_delay_results()
    progress("DR-3 bottom rows")
    results += review_bottom_results()
    return results
