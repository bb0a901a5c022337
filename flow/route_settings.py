#!/usr/bin/env python3
# Copy of the synthesized netlist with nextpnr settings added to its top module
#
# nextpnr-ecp5 reads the settings of the top module of its JSON input before
# it packs, and takes router2's weights only from there (its command line
# has no option for them). Usage:
#   route_settings.py IN.json OUT.json name=value ...
# Every name must be one of KNOWN and every value a number, or nothing is
# written.
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_plan import flag  # noqa: E402

KNOWN = {
    "router2/currCongWeightMult",
    "router2/initCurrCongWeight",
    "router2/histCongWeight",
    "router2/estimateWeight",
}


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: route_settings.py IN.json OUT.json [name=value ...]")
    source, target, pairs = sys.argv[1], sys.argv[2], sys.argv[3:]
    settings = {}
    for pair in pairs:
        name, sep, value = pair.partition("=")
        if not sep or name not in KNOWN:
            sys.exit(f"route_settings: {pair!r} is not name=value with a name of {sorted(KNOWN)}")
        try:
            number = float(value)
        except ValueError:
            sys.exit(f"route_settings: {name} needs a number, not {value!r}")
        settings[name] = f"{number:.6f}"
    with open(source) as f:
        design = json.load(f)
    tops = [m for m in design.get("modules", {}).values() if flag(m.get("attributes", {}).get("top", "0"))]
    if len(tops) != 1:
        sys.exit(f"route_settings: {source} has {len(tops)} top modules, expected one")
    tops[0].setdefault("settings", {}).update(settings)
    with open(target, "w") as f:
        json.dump(design, f)
    for name, value in sorted(settings.items()):
        print(f"route_settings: {name} = {value}")


if __name__ == "__main__":
    main()
