"""Analytic phantom"""

import json
import math
import os

import numpy as np

from .bitexact import ELEMENTS, SAMPLE_MM, SAMPLES, pitch_register

PHASES = 6
TRACE_SAMPLES = 640
PRE_FIRE = 16
SAMPLES_FILE = "samples.bin"
SIDECAR_FILE = "phantom.json"


def load_definition(path):
    with open(path) as handle:
        return json.load(handle)


def pulse_width(pulse):
    """Return the Gaussian sigma in samples for the -6 dB bandwidth asked."""
    centre = pulse.get("centre_mhz", 4.0) / 20.0
    half_band = pulse.get("bandwidth", 0.7) * centre / 2
    return math.sqrt(2 * math.log(2)) / (2 * math.pi * half_band)


def pulse_shape(time, pulse):
    """Return the pulse at times in samples from its arrival."""
    centre = pulse.get("centre_mhz", 4.0) / 20.0
    sigma = pulse_width(pulse)
    return -np.sin(2 * np.pi * centre * time) * np.exp(-0.5 * (time / sigma) ** 2)


def _lateral(item, pitch_mm):
    if "lateral_mm" in item:
        return float(item["lateral_mm"])
    return float(item["line"]) * pitch_mm / 2


def sources(definition, pitch_mm, rng):
    """Return lateral and depth positions (mm) and strengths of every source."""
    lateral, depth, strength = [], [], []

    # Place points
    for point in definition.get("points", []):
        lateral.append(_lateral(point, pitch_mm))
        depth.append(float(point["depth_mm"]))
        strength.append(float(point.get("strength", 1.0)))

    # Fill disks and rings with sources at random positions, equal strength by area
    for disk in definition.get("disks", []):
        centre_x = _lateral(disk, pitch_mm)
        centre_z = float(disk["depth_mm"])
        radius = float(disk["radius_mm"])
        hole = float(disk.get("inner_radius_mm", 0.0))
        if not 0 <= hole < radius:
            raise ValueError("inner radius %g mm is outside 0 to %g mm" % (hole, radius))
        count = int(round(disk.get("density_per_mm2", 100.0) * math.pi * (radius ** 2 - hole ** 2)))
        angle = rng.uniform(0, 2 * math.pi, count)
        distance = radius * np.sqrt(rng.uniform((hole / radius) ** 2, 1, count))
        lateral.extend(centre_x + distance * np.cos(angle))
        depth.extend(centre_z + distance * np.sin(angle))
        strength.extend([float(disk.get("strength", 1.0))] * count)

    return np.array(lateral), np.array(depth), np.array(strength)


def noiseless_traces(definition, pitch_mm, rng):
    """Return the signal [6 phases, 64 elements, 640 samples] before scaling."""
    pulse = definition.get("pulse", {})
    lateral, depth, strength = sources(definition, pitch_mm, rng)
    element_x = np.arange(ELEMENTS) * pitch_mm

    # One-way flight in samples with 1/r spreading
    distance = np.hypot(lateral[:, None] - element_x[None, :], depth[:, None])
    arrival = (distance / SAMPLE_MM).reshape(-1)
    amplitude = (strength[:, None] / distance).reshape(-1)
    element = np.broadcast_to(np.arange(ELEMENTS), distance.shape).reshape(-1)

    reach = int(math.ceil(6 * pulse_width(pulse)))
    taps = np.arange(2 * reach + 1)
    traces = np.zeros((PHASES, ELEMENTS, TRACE_SAMPLES))
    for phase in range(PHASES):
        shift = phase / PHASES - PRE_FIRE

        # Evaluate each pulse only near its arrival
        first = np.ceil(arrival - shift - reach).astype(np.int64)
        index = first[:, None] + taps[None, :]
        time = index + shift
        value = amplitude[:, None] * pulse_shape(time - arrival[:, None], pulse)
        keep = (index >= 0) & (index < TRACE_SAMPLES) & (time >= 0)
        flat = (element[:, None] * TRACE_SAMPLES + index)[keep]
        traces[phase] = np.bincount(flat, weights=value[keep],
                                    minlength=ELEMENTS * TRACE_SAMPLES).reshape(
                                        ELEMENTS, TRACE_SAMPLES)
    return traces


def generate(definition, pitch_mm):
    """Return int16 ADC codes [6, 64, 640] and the sidecar record."""
    rng = np.random.default_rng(definition.get("seed", 1))
    traces = noiseless_traces(definition, pitch_mm, rng)

    # Scale the largest pulse to the asked code
    peak = np.abs(traces).max()
    scale = definition.get("peak_code", 1500.0) / peak if peak > 0 else 1.0
    signal = traces * scale

    noise = rng.normal(0.0, definition.get("noise_lsb", 0.0), signal.shape)
    codes = np.clip(np.rint(signal + noise), -2048, 2047).astype(np.int16)

    sidecar = {
        "definition": definition,
        "pitch_mm": pitch_mm,
        "pitch_register": pitch_register(pitch_mm),
        "sound_speed_m_s": 1540.0,
        "sample_rate_hz": 20e6,
        "elements": ELEMENTS,
        "phases": PHASES,
        "samples": TRACE_SAMPLES,
        "pre_fire_samples": PRE_FIRE,
        "layout": "int16 little-endian [phase][element][sample], "
                  "sample k at (k - 16 + phase/6) samples after the fire",
        "signal_scale": scale,
        "pulse_sigma_samples": pulse_width(definition.get("pulse", {})),
    }
    return codes, sidecar


def write_phantom(folder, definition, pitch_mm, generated=None):
    """Write a phantom folder, from the generate() result when one is given."""
    codes, sidecar = generated if generated is not None else generate(definition, pitch_mm)
    os.makedirs(folder, exist_ok=True)
    codes.astype("<i2").tofile(os.path.join(folder, SAMPLES_FILE))
    with open(os.path.join(folder, SIDECAR_FILE), "w") as handle:
        json.dump(sidecar, handle, indent=2)
    return codes, sidecar


def read_phantom(folder):
    codes = np.fromfile(os.path.join(folder, SAMPLES_FILE), dtype="<i2")
    expected = PHASES * ELEMENTS * TRACE_SAMPLES
    if codes.size != expected:
        raise ValueError("%s holds %d samples, expected %d" % (folder, codes.size, expected))
    with open(os.path.join(folder, SIDECAR_FILE)) as handle:
        sidecar = json.load(handle)
    return codes.reshape(PHASES, ELEMENTS, TRACE_SAMPLES), sidecar


def capture(codes, phase, advance=4):
    """Return the 512 captured samples for fire phase p of an ideal front end.

    Captured sample j is taken (j + advance - p/6) samples after the fire,
    which matches a DELAY_OFFSET of -8 * advance.
    """
    slice_phase = (PHASES - phase) % PHASES
    first = PRE_FIRE + advance - (1 if phase else 0)
    if first < 0 or first + SAMPLES > TRACE_SAMPLES:
        raise ValueError("advance %d leaves the stored traces" % advance)
    return np.asarray(codes[slice_phase, :, first:first + SAMPLES], dtype=np.int64)
