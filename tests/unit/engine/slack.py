#!/usr/bin/env python3
"""Worst slack of each engine structure in a nextpnr report."""

import json
import re
import sys

# Endpoint cell names, before and after the slice interpolation was split
STRUCTURES = [
    ("slice, bank word to first register", r"slice\.(partial[01]_d|first[01]_d)"),
    ("slice, cycle 4 to sample", r"slice\.sample[01]"),
    ("slice, controls to address and flags",
     r"slice\.(address|blank[01]_a|shift_a|fraction[01]_a|raw_\w+_q|masked_q)"),
    ("LUT squarer", r"in_luts\.squarer"),
    ("S tree", r"sample_tree"),
    ("Q tree", r"square_tree"),
    ("N tree", r"blank_tree"),
    ("totals and outputs", r"(_align|^(engine\.)?px_|raw_data|raw_valid)"),
]


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: slack.py report.json [cell prefix]")
    prefix = sys.argv[2] if len(sys.argv) == 3 else ""
    with open(sys.argv[1]) as f:
        report = json.load(f)
    if "detailed_net_timings" not in report:
        sys.exit(f"{sys.argv[1]}: no detailed_net_timings, run nextpnr with --detailed-timing-report")
    period = {"posedge " + clock: 1000.0 / entry["constraint"]
              for clock, entry in report["fmax"].items()}

    # Keep the worst same-clock endpoint of each structure
    worst = {}
    for net in report["detailed_net_timings"]:
        for sink in net["endpoints"]:
            cell = sink["cell"]
            if sink["event"] != net["event"] or sink["event"] not in period:
                continue
            if not cell.startswith(prefix) or cell.startswith(prefix + "delays."):
                continue
            slack = period[sink["event"]] - max(sink["delay"])
            for name, pattern in STRUCTURES:
                if re.search(pattern, cell[len(prefix):]):
                    if name not in worst or slack < worst[name][0]:
                        worst[name] = (slack, cell)
                    break
    if not worst:
        sys.exit(f"{sys.argv[1]}: no engine endpoint under '{prefix}'")

    for name, _ in STRUCTURES:
        if name in worst:
            slack, cell = worst[name]
            print(f"{name:40s} {slack:6.2f} ns  {cell[:72]}")
        else:
            print(f"{name:40s}    none")


if __name__ == "__main__":
    main()
