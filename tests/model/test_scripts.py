"""Command-line scripts"""

import json
import os
import subprocess
import sys

import numpy as np

from gmunden import framing, phantom
from gmunden.bitexact import Settings

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")


def run(*arguments):
    completed = subprocess.run([sys.executable] + list(arguments), cwd=ROOT, text=True,
                               capture_output=True, timeout=120)
    print(completed.stdout)
    return completed


def test_phantom_and_frame(tmp_path):
    print("phantom.py writes a phantom, frame.py writes its expected frame")
    folder = os.path.join(tmp_path, "points")
    result = run("model/phantom.py", "tests/cases/phantoms/points.json", "--pitch-mm", "0.19",
                 "--out", folder)
    assert result.returncode == 0, result.stderr
    codes, sidecar = phantom.read_phantom(folder)
    assert sidecar["pitch_mm"] == 0.19

    frame_file = os.path.join(tmp_path, "frame.bin")
    result = run("model/frame.py", folder, "--phase", "4", "--pulse-index", "21",
                 "--n-s", "99", "--out", frame_file)
    assert result.returncode == 0, result.stderr
    words = np.fromfile(frame_file, dtype="<u4")
    settings = Settings(pitch=sidecar["pitch_register"])
    expected = framing.frame_words(phantom.capture(codes, 4), settings, 99, 4, pulse_index=21)
    assert (words == expected).all()


def test_phantom_without_definition(tmp_path):
    print("phantom.py fails on a missing definition")
    result = run("model/phantom.py", os.path.join(tmp_path, "none.json"), "--out",
                 os.path.join(tmp_path, "x"))
    assert result.returncode != 0


def test_report(tmp_path):
    print("report.py runs every bar and exits 0 with no miss")
    result = run("model/report.py", "--out", str(tmp_path))
    assert result.returncode == 0, result.stderr
    assert "38 checks, 38 pass, 0 miss" in result.stdout
    with open(os.path.join(tmp_path, "report.json")) as handle:
        report = json.load(handle)
    assert len(report["checks"]) == 38
    phantoms = [(item["phantom"], item["pitch_mm"]) for item in report["backgrounds"]]
    assert sorted(phantoms) == sorted([(name, pitch) for pitch in (0.3, 0.19)
                                       for name in ("points", "disk", "low_contrast")]
                                      + [("bottom", 0.3)])
    assert os.path.exists(os.path.join(tmp_path, "phantoms", "low_contrast_0190", "samples.bin"))
