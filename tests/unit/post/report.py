#!/usr/bin/env python3
"""Summarize the out-of-context runs of the post-processing units."""

import json
import re
import sys

TARGET_MHZ = 120.0


def pnr_figures(path):
    text = open(path).read()
    figures = {}
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"):
        found = re.search(r"^Info:\s+%s:\s+(\d+)/" % name, text, re.M)
        if not found:
            raise RuntimeError("%s: no %s line" % (path, name))
        figures[name] = int(found.group(1))
    fmax = re.findall(r"Max frequency for clock '[^']+': ([\d.]+) MHz", text)
    if not fmax or "Program finished normally" not in text:
        raise RuntimeError("%s: routing did not finish" % path)
    figures["fmax"] = float(fmax[-1])
    return figures


def loop_depth(netlist_path, register):
    """LUT4 levels and carry cells between the window sums and their own inputs."""
    module = json.load(open(netlist_path))["modules"]["cf_window"]
    cells = module["cells"]
    driver = {}
    for name, cell in cells.items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    driver[bit] = name
    sinks = [name for name, cell in cells.items()
             if cell["type"] == "TRELLIS_FF" and name.startswith(register)]
    if not sinks:
        raise RuntimeError("no registers named %s" % register)
    levels, carries, sources = {}, set(), set()

    def depth(name):
        if name in levels:
            return levels[name]
        levels[name] = 0
        cell = cells[name]
        worst = 0
        for port, direction in cell["port_directions"].items():
            if direction != "input":
                continue
            for bit in cell["connections"][port]:
                source = driver.get(bit)
                if source is None:
                    continue
                if cells[source]["type"] == "TRELLIS_FF":
                    sources.add(source.split("_TRELLIS_FF")[0])
                    continue
                worst = max(worst, depth(source))
        if cell["type"] == "CCU2C":
            carries.add(name)
        levels[name] = worst + (cell["type"] == "LUT4")
        return levels[name]

    luts = 0
    for ff in sinks:
        for bit in cells[ff]["connections"]["DI"]:
            source = driver.get(bit)
            if source and cells[source]["type"] != "TRELLIS_FF":
                luts = max(luts, depth(source))
    return luts, len(carries), sorted(sources)


def main():
    build = sys.argv[1]
    failed = False
    print("%-10s %6s %6s %5s %4s %5s %9s" % ("unit", "LUTs", "FFs", "RAMW", "EBR", "MULT", "Fmax MHz"))
    for unit in ("cf_window", "envelope", "framer"):
        try:
            f = pnr_figures("%s/%s.pnr.log" % (build, unit))
        except (OSError, RuntimeError) as error:
            print("%-10s missing: %s" % (unit, error))
            failed = True
            continue
        ok = f["fmax"] >= TARGET_MHZ
        failed |= not ok
        print("%-10s %6d %6d %5d %4d %5d %9.1f %s" % (unit, f["TRELLIS_COMB"], f["TRELLIS_FF"], f["TRELLIS_RAMW"],
                                                   f["DP16KD"], f["MULT18X18D"], f["fmax"],
                                                   "" if ok else "below %.0f MHz" % TARGET_MHZ))
    try:
        for register in ("even_quotient.sum_a", "even_quotient.sum_b"):
            luts, carries, sources = loop_depth("%s/cf_window.json" % build, register)
            print("window loop %s: %d LUT4 levels, %d CCU2C on the chain, from %s"
                  % (register, luts, carries, ", ".join(sources)))
    except (OSError, RuntimeError, KeyError) as error:
        print("window loop: cannot trace: %s" % error)
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
