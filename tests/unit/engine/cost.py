#!/usr/bin/env python3
"""Beamformer cost per element, per lane and per tree level."""

import collections
import json
import re
import sys

KINDS = ("LUT4", "CCU2C", "TRELLIS_FF", "MULT18X18D", "DP16KD", "TRELLIS_DPR16X4")
TREES = {12: "S", 23: "Q", 1: "N"}
TOTALS = {18: "S", 29: "Q", 7: "N"}


def fail(message):
    print(f"cost: {message}", flush=True)
    sys.exit(1)


def parameter(module, name):
    value = module.get("parameter_default_values", {}).get(name)
    if value is None:
        fail(f"parameter {name} missing")
    return int(value, 2)


def base_name(name, module):
    return module.get("attributes", {}).get("hdlname", name.split("\\")[-1])


# The carry chains of mux_add count with the part that uses them
def own_cells(module, modules):
    counts = collections.Counter()
    for cell in module["cells"].values():
        kind = cell["type"]
        if kind in modules:
            if base_name(kind, modules[kind]) == "mux_add":
                counts.update(own_cells(modules[kind], modules))
            continue
        if kind not in KINDS:
            fail(f"unexpected cell {kind}")
        counts[kind] += 1
    return counts


def part_of(name, module):
    base = base_name(name, module)
    if base == "adder_tree":
        width = parameter(module, "WIDTH")
        if width not in TREES:
            fail(f"adder tree of width {width} is none of S, Q, N")
        return f"{TREES[width]} tree level {parameter(module, 'LEVELS')}"
    if base == "total_delay":
        return f"{TOTALS.get(parameter(module, 'WIDTH'), '?')} total delay"
    if base == "engine_element":
        return "slice own logic"
    return {"interpolate_front": "interpolation, first term",
            "interpolate_back": "interpolation, last two terms",
            "lut_square": "LUT squarer", "dsp_square": "multiplier squarer",
            "lane_sums": "lane own logic", "slice_controls": "group controls",
            "address_clamp": "read address",
            "beamformer": "sequencing and outputs"}.get(base, base)


def main():
    if len(sys.argv) != 3:
        fail("usage: cost.py parts.json stat.txt")
    with open(sys.argv[1]) as f:
        design = json.load(f)
    modules = {name: m for name, m in design["modules"].items()
               if "blackbox" not in m.get("attributes", {})}
    top = [name for name, m in modules.items() if "top" in m.get("attributes", {})]
    if len(top) != 1:
        fail(f"{len(top)} top modules")

    # Count the instances of every module below the top
    instances = collections.Counter()

    def walk(name, times):
        instances[name] += times
        for cell in modules[name]["cells"].values():
            kind = cell["type"]
            if kind in modules and base_name(kind, modules[kind]) != "mux_add":
                walk(kind, times)

    walk(top[0], 1)

    # Gather the own cells of every part
    parts = collections.defaultdict(lambda: [0, collections.Counter(), set()])
    for name, count in instances.items():
        module = modules[name]
        label = part_of(name, module)
        cells = own_cells(module, modules)
        entry = parts[label]
        entry[0] += count
        entry[1].update({kind: n * count for kind, n in cells.items()})
        entry[2].add(tuple(sorted(cells.items())))

    whole = collections.Counter()
    for _, cells, _ in parts.values():
        whole.update(cells)

    def lut(cells):
        return cells["LUT4"] + 2 * cells["CCU2C"]

    print(f"{'Part':34s} {'count':>6s} {'LUT4':>7s} {'CCU2C':>7s} {'LUTs':>7s} "
          f"{'FF':>7s} {'MULT':>5s}   each (LUTs, FF)")
    first = ("group controls", "read address", "slice own logic", "interpolation",
             "LUT squarer", "multiplier squarer", "S tree", "Q tree", "N tree", "S total",
             "Q total", "N total", "lane own", "sequencing")
    order = sorted(parts, key=lambda label: (
        [label.startswith(prefix) for prefix in first].index(True)
        if any(label.startswith(prefix) for prefix in first) else len(first), label))
    for label in order:
        count, cells, shapes = parts[label]
        if not cells:
            continue
        each = f"{lut(cells) / count:.1f}, {cells['TRELLIS_FF'] / count:.1f}"
        if len(shapes) > 1:
            each += " (mean)"
        print(f"{label:34s} {count:6d} {cells['LUT4']:7d} {cells['CCU2C']:7d} {lut(cells):7d} "
              f"{cells['TRELLIS_FF']:7d} {cells['MULT18X18D']:5d}   {each}")
    print(f"{'unit':34s} {'':6s} {whole['LUT4']:7d} {whole['CCU2C']:7d} {lut(whole):7d} "
          f"{whole['TRELLIS_FF']:7d} {whole['MULT18X18D']:5d}")

    # Check the roll-up against the totals that Yosys gives for the hierarchy
    with open(sys.argv[2]) as f:
        text = f.read()
    if "=== design hierarchy ===" not in text:
        fail(f"{sys.argv[2]}: no design hierarchy section")
    hierarchy = text.split("=== design hierarchy ===", 1)[1]
    for kind in ("LUT4", "CCU2C", "TRELLIS_FF", "MULT18X18D"):
        found = re.findall(rf"^\s*(\d+)\s+{kind}\s*$", hierarchy, re.M)
        if len(found) != 1:
            fail(f"{sys.argv[2]}: {len(found)} totals for {kind}")
        if int(found[0]) != whole[kind]:
            fail(f"{kind}: table {whole[kind]}, Yosys {found[0]}")
    print("cost: every cell of the unit is in the table", flush=True)

if __name__ == "__main__":
    main()
