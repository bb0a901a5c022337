#!/usr/bin/env python3
# Pin and bank plan tables
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DATABASE = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA381"
DOC = ROOT / "doc" / "pins.rst"
TOP = ROOT / "rtl" / "top" / "gmunden_top.v"
SDRAM_PLL = "pll_sdram"

BANK_VCCIO = {0: "3.3", 1: "3.3", 8: "3.3", 2: "2.5", 3: "2.5", 6: "2.5", 7: "2.5"}


# Inside nextpnr: list every pad that reaches a PLL reference input without
# passing the global network, and write the list where the caller asked.
def dump_pll_inputs(ctx, out_path):
    from collections import deque

    inputs = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) != "EHXPLLL":
            continue
        start = ctx.getBelPinWire(bel, "CLKI")
        below = {start: None}
        queue = deque([(start, 0)])
        pads = []
        while queue:
            wire, depth = queue.popleft()
            name = str(wire).split("/")[-1]
            if name.startswith("JPADDI"):
                # only a pad that feeds the reference selector itself counts
                if str(below[wire]).split("/")[-1].startswith("JREFCLK"):
                    pads.append(str(wire))
                continue
            if depth >= 6 or name.startswith("G_"):
                continue
            for pip in ctx.getPipsUphill(wire):
                source = ctx.getPipSrcWire(pip)
                if source not in below:
                    below[source] = wire
                    queue.append((source, depth + 1))
        inputs[str(bel)] = sorted(pads)
    with open(out_path, "w") as handle:
        json.dump(inputs, handle, indent=1)


if "ctx" in globals():
    dump_pll_inputs(ctx, os.environ["PIN_PLAN_OUT"])  # noqa: F821
    sys.exit(0)


def load_package():
    if not DATABASE.is_file():
        sys.exit(f"pin_plan: Trellis database {DATABASE} not found")
    database = json.loads(DATABASE.read_text())
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for name, location in database["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        pins[name] = dict(metadata[key], row=key[0], col=key[1], pio=key[2])
    return pins


def pll_inputs(pins):
    """Dedicated PLL reference pins, from nextpnr's routing graph of the device."""
    at = {(p["col"], p["row"], p["pio"]): name for name, p in pins.items()}
    with tempfile.TemporaryDirectory() as scratch:
        design = Path(scratch) / "empty.json"
        design.write_text(json.dumps({"creator": "pin_plan", "modules": {"empty": {
            "attributes": {"top": "00000000000000000000000000000001"},
            "ports": {}, "cells": {}, "netnames": {}}}}))
        out = Path(scratch) / "pll_inputs.json"
        command = ["nextpnr-ecp5", "--85k", "--package", PACKAGE, "--json", str(design), "--pack-only",
                   "--pre-pack", str(Path(__file__).resolve()), "-q"]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=300,
                                    env=dict(os.environ, PIN_PLAN_OUT=str(out)))
        except (OSError, subprocess.TimeoutExpired) as error:
            sys.exit(f"pin_plan: nextpnr-ecp5 could not run: {error}")
        if result.returncode != 0 or not out.is_file():
            sys.exit(f"pin_plan: nextpnr-ecp5 failed listing the PLL inputs:\n{result.stdout}{result.stderr}")
        found = json.loads(out.read_text())
    if len(found) != 4:
        sys.exit(f"pin_plan: expected 4 PLLs in the device, found {len(found)}")
    inputs = {}
    for bel, wires in found.items():
        names = []
        for wire in wires:
            m = re.fullmatch(r"X(\d+)/Y(\d+)/JPADDI([A-D])_PIO", wire)
            if not m:
                sys.exit(f"pin_plan: unexpected pad wire {wire}")
            pin = at.get((int(m.group(1)), int(m.group(2)), m.group(3)))
            if pin is not None:
                names.append(pin)
        inputs[bel] = sorted(names, key=pin_order)
    return inputs


def pin_order(name):
    m = re.fullmatch(r"([A-Z]+)(\d+)", name)
    return (m.group(1), int(m.group(2))) if m else (name, 0)


def corner(bel):
    return bel.rsplit("_", 1)[-1]


def side_of(bank_pins):
    rows = {p["row"] for p in bank_pins}
    cols = {p["col"] for p in bank_pins}
    if rows == {0}:
        return "top"
    if cols == {0}:
        return "left"
    if len(cols) == 1 and min(rows) > 0:
        return "right"
    return "bottom"


def port_ranges(bits):
    """Compress port bits to names with index ranges, in port order."""
    groups = defaultdict(list)
    for bit in bits:
        m = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
        if m:
            groups[m.group(1)].append(int(m.group(2)))
        else:
            groups[bit] = []
    names = []
    for port in sorted(groups):
        indices = sorted(groups[port])
        if not indices:
            names.append(f"``{port}``")
            continue
        runs = []
        first = last = indices[0]
        for index in indices[1:]:
            if index == last + 1:
                last = index
                continue
            runs.append((first, last))
            first = last = index
        runs.append((first, last))
        for first, last in runs:
            names.append(f"``{port}[{first}]``" if first == last else f"``{port}[{first}:{last}]``")
    return names


def grid(header, rows, last=None):
    """An RST simple table, wrapping the last column at the given width."""
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    if last is not None:
        widths[-1] = last
    last = widths[-1]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        words = str(row[-1]).split(" ")
        cells = []
        current = ""
        for word in words:
            if current and len(current) + 1 + len(word) > last:
                cells.append(current)
                current = word
            else:
                current = f"{current} {word}" if current else word
        cells.append(current)
        lead = "  ".join(str(c).ljust(w) for c, w in zip(row[:-1], widths[:-1]))
        lines.append(f"{lead}  {cells[0]}".rstrip() if lead else cells[0])
        for more in cells[1:]:
            lines.append((" " * (len(lead) + 2) + more).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def tables(lpf_path):
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import check_pins

    pins = load_package()
    locate, iobuf, _ = check_pins.read_lpf(Path(lpf_path))
    if check_pins.failures:
        sys.exit(f"pin_plan: {lpf_path} has errors: {check_pins.failures}")
    plls = pll_inputs(pins)
    user = {site: comp for comp, site in locate.items()}
    for comp, site in locate.items():
        if iobuf.get(comp, {}).get("IO_TYPE") == "LVDS" and site in pins:
            pin = pins[site]
            for name, other in pins.items():
                if (other["row"], other["col"]) == (pin["row"], pin["col"]) \
                        and other["pio"] == {"A": "B", "C": "D"}.get(pin["pio"]):
                    user[name] = f"{comp} (complement)"

    bank_pins = defaultdict(list)
    for name, pin in pins.items():
        bank_pins[pin["bank"]].append(dict(pin, name=name))
    generated = {}

    # banks
    rows = []
    for bank in sorted(bank_pins):
        members = bank_pins[bank]
        used = [p for p in members if p["name"] in user]
        types = sorted({iobuf.get(locate_name(user[p["name"]]), {}).get("IO_TYPE", "") for p in used} - {""})
        rows.append((bank, side_of(members), BANK_VCCIO.get(bank, "-"), len(members), len(used),
                     len(members) - len(used), ", ".join(types) or "-"))
    generated["banks"] = grid(("Bank", "Side", "VCCIO", "Bonded", "Used", "Free", "I/O types"), rows)

    # ports by bank
    rows = []
    for bank in sorted(bank_pins):
        bits = [comp for comp, site in locate.items() if site in pins and pins[site]["bank"] == bank]
        free = sorted((p["name"] for p in bank_pins[bank] if p["name"] not in user), key=pin_order)
        text = ", ".join(port_ranges(bits)) or "none"
        if free:
            text += "; free: " + " ".join(free)
        rows.append((bank, text))
    generated["ports"] = grid(("Bank", "Ports and free pins"), rows, 66)

    # clock inputs
    rows = []
    clocks = [c for c in ("clk_ref", "fe_l_clk", "fe_r_clk", "usb_clk") if c in locate]
    for clock in clocks:
        site = locate[clock]
        pin = pins.get(site, {})
        reaches = []
        if pin.get("function", "").startswith("PCLKT"):
            reaches.append("primary clock network")
        reaches += [f"PLL {corner(bel)}" for bel, names in sorted(plls.items()) if site in names]
        rows.append((f"``{clock}``", site, pin.get("bank", "-"), pin.get("function", "-"),
                     ", ".join(reaches) or "general routing only"))
    generated["clocks"] = grid(("Clock", "Pin", "Bank", "Function", "Dedicated route to"), rows)

    # PLL reference inputs
    rows = []
    for bel, names in sorted(plls.items(), key=lambda item: ["UL", "UR", "LL", "LR"].index(corner(item[0]))):
        uses = [f"{name} ({strip(user[name])})" if name in user else f"{name} (free)" for name in names]
        rows.append((corner(bel), f"``{bel}``", ", ".join(uses)))
    generated["plls"] = grid(("PLL", "Site", "Dedicated reference pins and their use"), rows, 52)
    return generated, plls, locate


def locate_name(user):
    return user.split(" ")[0]


def strip(user):
    return user.replace(" (complement)", " complement")


MARK = re.compile(r"^\.\. table generated by flow/pin_plan\.py \((\w+)\), do not edit\n\n(.*?)\n\n"
                  r"\.\. end of generated table\n", re.S | re.M)


def refresh(text, generated):
    seen = set()

    def replace(match):
        name = match.group(1)
        if name not in generated:
            sys.exit(f"pin_plan: {DOC} names an unknown table '{name}'")
        seen.add(name)
        return (f".. table generated by flow/pin_plan.py ({name}), do not edit\n\n{generated[name]}\n\n"
                f".. end of generated table\n")

    updated = MARK.sub(replace, text)
    missing = set(generated) - seen
    return updated, missing


def flag(value):
    text = str(value)
    return int(text, 2) if set(text) <= {"0", "1"} else int(text)


def check_netlist(netlist_path, lpf_path):
    """The SDRAM PLL takes its reference from the pad on a dedicated path."""
    print(f"check: {SDRAM_PLL} takes clk_ref on a dedicated input ({netlist_path})")
    failures = []
    pins = load_package()
    _, plls, locate = tables(lpf_path)
    try:
        data = json.loads(Path(netlist_path).read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"pin_plan: cannot read {netlist_path}: {error}")
    tops = [m for m in data["modules"].values() if flag(m.get("attributes", {}).get("top", "0"))]
    if len(tops) != 1:
        sys.exit(f"pin_plan: {netlist_path} has {len(tops)} top modules")
    top = tops[0]
    if "clk_ref" not in top["ports"]:
        sys.exit(f"pin_plan: {netlist_path} has no port clk_ref")
    port_bit = top["ports"]["clk_ref"]["bits"][0]

    # follow the pad buffer to the net it drives
    pad_net = None
    for name, cell in top["cells"].items():
        if cell["type"] == "TRELLIS_IO" and cell["connections"].get("B") == [port_bit]:
            pad_net = cell["connections"]["O"][0]
    if pad_net is None:
        pad_net = port_bit
    loads = []
    for name, cell in top["cells"].items():
        for port, bits in cell["connections"].items():
            if pad_net in bits and cell.get("port_directions", {}).get(port) != "output" \
                    and not (cell["type"] == "TRELLIS_IO" and port == "B"):
                loads.append((name, cell, port))
    print(f"  the clk_ref pad drives {len(loads)} loads: "
          + ", ".join(f"{name}.{port} ({cell['type']})" for name, cell, port in loads))

    plls_here = [(n, c) for n, c, p in loads if c["type"] == "EHXPLLL" and p == "CLKI"]
    if [n for n, _ in plls_here] != [SDRAM_PLL]:
        failures.append(f"the clk_ref pad drives the CLKI of {[n for n, _ in plls_here]}, expected {SDRAM_PLL} alone")
    others = [(n, c, p) for n, c, p in loads if not (c["type"] == "EHXPLLL" and p == "CLKI")
              and not (c["type"] == "DCCA" and p == "CLKI")]
    for name, cell, port in others:
        failures.append(f"the clk_ref pad also drives {name}.{port} ({cell['type']}), so nextpnr "
                        f"moves the PLL onto the global network")
    for name, cell in plls_here:
        site = cell.get("attributes", {}).get("BEL")
        if not site:
            failures.append(f"{name} has no BEL attribute, so its corner and input path are left to the placer")
            continue
        if site not in plls:
            failures.append(f"{name} is placed on {site}, which is no PLL site")
        elif locate.get("clk_ref") not in plls[site]:
            failures.append(f"{name} is placed on {site}, which pin {locate.get('clk_ref')} does not reach "
                            f"directly (its pins: {' '.join(plls[site])})")
        else:
            print(f"  {name} on {site}, reached from pin {locate['clk_ref']} directly")
    for message in failures:
        print(f"  FAIL {message}")
    print(f"pin_plan: netlist check {'FAILED' if failures else 'passed'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Write or check the generated tables of doc/pins.rst")
    parser.add_argument("lpf", nargs="?", default=str(ROOT / "constraints" / "gmunden.lpf"))
    parser.add_argument("--check", action="store_true", help="fail if doc/pins.rst is not current")
    parser.add_argument("--doc", default=str(DOC))
    parser.add_argument("--netlist", help="check the SDRAM PLL's reference path in a synthesized netlist")
    args = parser.parse_args()

    if args.netlist:
        return check_netlist(args.netlist, args.lpf)

    print(f"pin_plan: tables from {args.lpf}, {DATABASE} and nextpnr-ecp5's routing graph")
    generated, _, _ = tables(args.lpf)
    doc = Path(args.doc)
    text = doc.read_text()
    updated, missing = refresh(text, generated)
    if missing:
        print(f"pin_plan: {doc} has no place for the tables {sorted(missing)}")
        return 1
    if args.check:
        if updated != text:
            print(f"pin_plan: the generated tables in {doc} are out of date, run python3 flow/pin_plan.py")
            return 1
        print(f"pin_plan: {len(generated)} generated tables in {doc} are current")
        return 0
    if updated != text:
        doc.write_text(updated)
        print(f"pin_plan: wrote {len(generated)} tables into {doc}")
    else:
        print(f"pin_plan: {doc} already current")
    return 0


if __name__ == "__main__":
    sys.exit(main())
