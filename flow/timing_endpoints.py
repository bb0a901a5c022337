#!/usr/bin/env python3
# Failing endpoints of a routed design, grouped by clock, unit and driving net
#
# Reads a nextpnr report written with --detailed-timing-report. Each entry gives
# the arrival time at an endpoint from the launch edge, so for a same-clock path
# the slack is the clock period minus the latest arrival. Paths between
# different clocks are crossings, which nextpnr does not bound, and are skipped.
import collections
import json
import re
import sys


def unit_of(cell, depth):
    parts = re.sub(r"\[\d+\]", "", cell).split(".")
    return ".".join(parts[:depth]) if len(parts) > 1 else "(top)"


def main():
    path = sys.argv[1]
    depth = int(sys.argv[2]) if len(sys.argv) > 2 else 2
    with open(path) as f:
        report = json.load(f)
    if "detailed_net_timings" not in report:
        sys.exit(f"{path}: no detailed_net_timings, run nextpnr with --detailed-timing-report")

    # clock periods from the constraints
    period = {}
    for clock, entry in report["fmax"].items():
        period["posedge " + clock] = 1000.0 / entry["constraint"]

    # slack of every same-clock endpoint
    endpoints = {}
    for net in report["detailed_net_timings"]:
        for sink in net["endpoints"]:
            if sink["event"] != net["event"] or sink["event"] not in period:
                continue
            slack = period[sink["event"]] - max(sink["delay"])
            key = (sink["cell"], sink["port"], sink["event"])
            if key not in endpoints or slack < endpoints[key][0]:
                endpoints[key] = (slack, net["net"], net["driver"])
    if not endpoints:
        sys.exit(f"{path}: no same-clock endpoint found")

    failing = {k: v for k, v in endpoints.items() if v[0] < 0}
    print(f"{len(endpoints)} same-clock endpoints, {len(failing)} with negative slack")

    # per clock
    by_clock = collections.defaultdict(list)
    for (cell, port, event), (slack, net, driver) in failing.items():
        by_clock[event].append(slack)
    print("\nclock                                  failing   worst ns   total ns")
    for event in sorted(by_clock):
        values = by_clock[event]
        print(f"{event:38s} {len(values):8d} {min(values):10.2f} {sum(values):10.1f}")

    # per endpoint unit
    by_unit = collections.defaultdict(list)
    for (cell, port, event), (slack, net, driver) in failing.items():
        by_unit[(event, unit_of(cell, depth))].append(slack)
    print("\nendpoint unit (clock)                                  failing   worst ns")
    for (event, unit), values in sorted(by_unit.items(), key=lambda kv: sum(kv[1])):
        print(f"{unit + ' (' + event.split()[-1] + ')':54s} {len(values):8d} {min(values):10.2f}")

    # per net into the endpoint (the last hop, which shows high-fanout drivers)
    by_net = collections.defaultdict(list)
    for (cell, port, event), (slack, net, driver) in failing.items():
        by_net[re.sub(r"\[\d+\]", "[*]", net)].append(slack)
    print("\nlast net into failing endpoints (bus bits merged)            failing   worst ns")
    for net, values in sorted(by_net.items(), key=lambda kv: sum(kv[1]))[:60]:
        print(f"{net[:62]:62s} {len(values):8d} {min(values):10.2f}")


if __name__ == "__main__":
    main()
