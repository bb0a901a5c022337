"""Image quality bars and review checks"""

import functools
import os
from dataclasses import dataclass

import numpy as np

from . import metrics, phantom, reference
from .bitexact import (SAMPLE_MM, Settings, flight_times, pitch_register, run_chain,
                       unsaturated_pixels)

PHANTOM_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                              "..", "..", "tests", "cases", "phantoms")

PITCHES_MM = (0.300, 0.190)
REVIEW_PITCHES_MM = (0.190, 0.300, 0.3031)
FWHM_TOLERANCE = 0.05
CONTRAST_TOLERANCE_DB = 0.3
DELAY_TOLERANCE = 1 / 16 + 1 / 256
BOTTOM_ROWS = 32
BOTTOM_TOLERANCE = 0.05
POINT_CLEARANCE_MM = 2.0
DISK_PHANTOMS = (("disk", "disk"), ("low_contrast", "low-contrast disk"))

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


@dataclass
class Background:
    phantom: str
    pitch_mm: float
    model_mean: float
    model_std: float
    reference_mean: float
    reference_std: float
    fir_mean: float
    fir_std: float
    pixels: int


def definition(name):
    return phantom.load_definition(os.path.join(PHANTOM_FOLDER, name + ".json"))


@functools.lru_cache(maxsize=None)
def generated(name, pitch_mm):
    """Return phantom.generate() of a standard definition, made once per process."""
    codes, sidecar = phantom.generate(definition(name), pitch_mm)
    codes.setflags(write=False)
    return codes, sidecar


def out_shift_for(peak):
    """Return the smallest output shift that keeps a peak below saturation."""
    shift = 0
    while shift < 15 and unsaturated_pixels(int(peak), shift) > 65535:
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


def disk_background(shape, pitch_mm, disk):
    return metrics.disk_regions(shape, pitch_mm, disk["line"] * pitch_mm / 2, disk["depth_mm"],
                                disk["radius_mm"])[1]


def points_background(shape, pitch_mm, points):
    """Return the pixels at least POINT_CLEARANCE_MM from every point."""
    positions = [(point["line"] * pitch_mm / 2, point["depth_mm"]) for point in points]
    return metrics.clear_of(shape, pitch_mm, positions, POINT_CLEARANCE_MM)


def compare_background(name, stages, truth, settings, pitch_mm, region):
    """Return the background of the model, the reference and the reference with the FIR envelope."""
    fir_pixels = reference.decimate(reference.hilbert_fir_envelope(truth.pixel))
    fir_pixels = fir_pixels / 2 ** settings.out_shift
    model_mean, model_std = metrics.spread(stages.pixels, region)
    exact_mean, exact_std = metrics.spread(truth.pixels, region)
    fir_mean, fir_std = metrics.spread(fir_pixels, region)
    return Background(name, pitch_mm, model_mean, model_std, exact_mean, exact_std, fir_mean,
                      fir_std, int(np.count_nonzero(region)))


def compare_disk(model_pixels, reference_pixels, pitch_mm, disk, label="disk"):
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
        results.append(Result("%s %s" % (label, name), pitch_mm, value, truth_value, difference,
                              CONTRAST_TOLERANCE_DB, "dB", "dB",
                              bool(abs(difference) <= CONTRAST_TOLERANCE_DB)))
    return results


def point_results(pitch_mm, backgrounds=None):
    points = definition("points")
    codes, _ = generated("points", pitch_mm)
    stages, truth, settings = image_pair(codes, pitch_mm, POINTS_PHASE)
    if backgrounds is not None:
        region = points_background(stages.pixels.shape, pitch_mm, points["points"])
        backgrounds.append(compare_background("points", stages, truth, settings, pitch_mm,
                                              region))
    return compare_points(stages.pixels, truth.pixels, pitch_mm, points["points"])


def disk_results(pitch_mm, name="disk", label="disk", backgrounds=None):
    disk = definition(name)
    codes, _ = generated(name, pitch_mm)
    stages, truth, settings = image_pair(codes, pitch_mm, DISK_PHASE)
    if backgrounds is not None:
        region = disk_background(stages.pixels.shape, pitch_mm, disk["disks"][0])
        backgrounds.append(compare_background(name, stages, truth, settings, pitch_mm, region))
    return compare_disk(stages.pixels, truth.pixels, pitch_mm, disk["disks"][0], label)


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


def review_bottom_results(pitch_mm=0.300, backgrounds=None):
    """Run the bottom-row check on a frame that reads past both ends of a trace."""
    bottom = definition("bottom")
    codes, _ = generated("bottom", pitch_mm)
    stages, truth, settings = image_pair(codes, pitch_mm, 0, delay_offset=-8, advance=1)
    if backgrounds is not None:
        region = points_background(stages.pixels.shape, pitch_mm, bottom["points"])
        backgrounds.append(compare_background("bottom", stages, truth, settings, pitch_mm,
                                              region))

    # Check that the frame reaches both ends
    index = stages.delay >> 3
    reaches = bool(index[:, :, 0].min() == -1 and index.max() > 511)
    difference = bottom_difference(stages.pixels, truth.pixels)
    return [Result("DR-3 bottom rows, index %d to %d" % (index.min(), index.max()), pitch_mm,
                   100 * difference, 0.0, 100 * difference, 100 * BOTTOM_TOLERANCE, "%", "%",
                   reaches and difference <= BOTTOM_TOLERANCE)]


def all_results(progress=print):
    """Return every bar and review result, and the background of every phantom frame."""
    results, backgrounds = [], []
    for pitch_mm in PITCHES_MM:
        progress("points at pitch %.3f mm" % pitch_mm)
        results += point_results(pitch_mm, backgrounds)
        for name, label in DISK_PHANTOMS:
            progress("%s at pitch %.3f mm" % (label, pitch_mm))
            results += disk_results(pitch_mm, name, label, backgrounds)
    progress("DR-1 delays at pitches %s mm" % ", ".join("%.4g" % p for p in REVIEW_PITCHES_MM))
    results += review_delay_results()
    progress("DR-3 bottom rows")
    results += review_bottom_results(backgrounds=backgrounds)
    return results, backgrounds
