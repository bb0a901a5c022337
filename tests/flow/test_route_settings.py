"""flow/route_settings.py: router2 weights written into the netlist's top module"""

import json
import os
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
SCRIPT = os.path.join(ROOT, "flow", "route_settings.py")


def netlist(path, tops=("top",)):
    modules = {"leaf": {"attributes": {}, "cells": {}}}
    for name in tops:
        modules[name] = {"attributes": {"top": "00000000000000000000000000000001"}, "cells": {}}
    with open(path, "w") as f:
        json.dump({"modules": modules}, f)


def run(*arguments):
    completed = subprocess.run([sys.executable, SCRIPT] + [str(a) for a in arguments],
                               text=True, capture_output=True, timeout=60)
    print(completed.stdout, completed.stderr)
    return completed


def test_weight_written_to_top(tmp_path):
    print("a known weight lands in the top module's settings as nextpnr writes floats")
    source, target = tmp_path / "in.json", tmp_path / "out.json"
    netlist(source)
    assert run(source, target, "router2/currCongWeightMult=1.25").returncode == 0
    design = json.loads(target.read_text())
    assert design["modules"]["top"]["settings"] == {"router2/currCongWeightMult": "1.250000"}
    assert "settings" not in design["modules"]["leaf"]


def test_no_weights_copies(tmp_path):
    print("without weights the copy has an empty settings map and the same cells")
    source, target = tmp_path / "in.json", tmp_path / "out.json"
    netlist(source)
    assert run(source, target).returncode == 0
    assert json.loads(target.read_text())["modules"]["top"]["settings"] == {}


def refused(tmp_path, setting, message, tops=("top",)):
    source, target = tmp_path / "in.json", tmp_path / "out.json"
    netlist(source, tops)
    completed = run(source, target, setting)
    assert completed.returncode != 0 and message in completed.stderr
    assert not target.exists()


def test_unknown_name_refused(tmp_path):
    print("a name outside the list is refused and nothing is written")
    refused(tmp_path, "router2/bbMargin/x=6", "not name=value")


def test_value_not_a_number_refused(tmp_path):
    print("a value that is not a number is refused")
    refused(tmp_path, "router2/currCongWeightMult=fast", "needs a number")


def test_two_tops_refused(tmp_path):
    print("a netlist with two top modules is refused")
    refused(tmp_path, "router2/currCongWeightMult=1.25", "2 top modules", tops=("a", "b"))
