#!/usr/bin/env python3
# Pin plan check
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DATABASE = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA381"

# Bank voltages of the plan
BANK_VCCIO = {0: "3.3", 1: "3.3", 8: "3.3", 2: "2.5", 3: "2.5", 6: "2.5", 7: "2.5"}
SIDE_BANKS = {"l": {6, 7}, "r": {2, 3}}
TERMINATION_BANKS = {2, 3, 6, 7}
SAFETY_OUTPUTS = ("laser_fire", "laser_lambda")

IO_VCCIO = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVCMOS18": "1.8", "LVCMOS15": "1.5", "LVCMOS12": "1.2"}

failures = []


def fail(message):
    failures.append(message)
    print(f"  FAIL {message}")


def step(title):
    print(f"check: {title}")


def read_ports(rst_path):
    # read the top-level port table of the interface chapter
    text = rst_path.read_text()
    match = re.search(r"^Top-level ports\n-+\n(.*?)(?=^\S[^\n]*\n-{3,}\n)", text, re.S | re.M)
    if not match:
        sys.exit(f"error: no 'Top-level ports' section in {rst_path}")
    ports = {}
    for line in match.group(1).splitlines():
        row = re.match(r"^``(\w+)``\s+(in|out|inout)\s+(\d+)\s+(\w+)\s", line)
        if row:
            ports[row.group(1)] = (row.group(2), int(row.group(3)), row.group(4))
    if not ports:
        sys.exit(f"error: the port table in {rst_path} has no rows")
    return ports


def read_lpf(lpf_path):
    # parse every statement, refusing anything unknown
    locate, iobuf, frequency = {}, {}, {}
    statements = re.split(r";", re.sub(r"#[^\n]*", "", lpf_path.read_text()))
    for number, statement in enumerate(statements):
        statement = " ".join(statement.split())
        if not statement:
            continue
        m = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "(\w+)"', statement)
        if m:
            if m.group(1) in locate:
                fail(f"{m.group(1)} is located twice")
            locate[m.group(1)] = m.group(2)
            continue
        m = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)+)', statement)
        if m:
            if m.group(1) in iobuf:
                fail(f"{m.group(1)} has two IOBUF statements")
            iobuf[m.group(1)] = dict(item.split("=") for item in m.group(2).split())
            continue
        m = re.fullmatch(r'FREQUENCY (PORT|NET) "([^"]+)" ([0-9.]+) MHZ', statement)
        if m:
            frequency[m.group(2)] = (m.group(1), float(m.group(3)))
            continue
        sys.exit(f"error: statement {number + 1} of {lpf_path} is not understood: '{statement}'")
    return locate, iobuf, frequency


# clock table of doc/units.rst; clk_osc is 38.75 MHz plus its 15% tolerance
CLOCK_MHZ = {"clk_ref": 25.0, "clk_core": 90.0, "clk_sdram": 133.333, "clk_osc": 44.6,
             "fe_l_clk": 240.0, "fe_r_clk": 240.0, "sclk_l": 120.0, "sclk_r": 120.0,
             "usb_clk": 100.0}


def main():
    parser = argparse.ArgumentParser(description="Check an LPF against the package and the port table")
    parser.add_argument("lpf", nargs="?", default=str(ROOT / "constraints" / "gmunden.lpf"))
    parser.add_argument("--ports", default=str(ROOT / "doc" / "interface.rst"))
    parser.add_argument("--doc", default=str(ROOT / "doc" / "pins.rst"))
    args = parser.parse_args()

    # load the package pins
    if not DATABASE.is_file():
        sys.exit(f"error: Trellis database {DATABASE} not found")
    database = json.loads(DATABASE.read_text())
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    by_location = {}
    for name, location in database["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        pins[name] = dict(metadata[key], row=key[0], col=key[1], pio=key[2])
        by_location[key] = name
    print(f"loaded {len(pins)} pins of {PACKAGE}")

    ports = read_ports(Path(args.ports))
    print(f"loaded {len(ports)} top-level ports, {sum(p[1] for p in ports.values())} bits")
    locate, iobuf, frequency = read_lpf(Path(args.lpf))
    print(f"loaded {len(locate)} LOCATE, {len(iobuf)} IOBUF, {len(frequency)} FREQUENCY from {args.lpf}")

    # expand ports to bits
    bits = {}
    for name, (direction, width, standard) in ports.items():
        for index in range(width):
            bits[f"{name}[{index}]" if width > 1 else name] = (name, direction, standard)

    step("every port bit has a pin and an I/O type")
    for bit in bits:
        if bit not in locate:
            fail(f"{bit} has no LOCATE")
        if bit not in iobuf or "IO_TYPE" not in iobuf.get(bit, {}):
            fail(f"{bit} has no IO_TYPE")
    for comp in set(locate) | set(iobuf):
        if comp not in bits:
            fail(f"{comp} is constrained but is no top-level port")

    step("I/O type matches the port table")
    for bit, (name, direction, standard) in bits.items():
        io_type = iobuf.get(bit, {}).get("IO_TYPE")
        if io_type and io_type != standard:
            fail(f"{bit} is {io_type}, the port table says {standard}")

    step("pins exist and are used once")
    used = {}
    for comp, site in locate.items():
        if site not in pins:
            fail(f"{comp} on {site}, which {PACKAGE} does not have")
            continue
        if site in used:
            fail(f"{comp} and {used[site]} share {site}")
        used[site] = comp

    step("LVDS inputs sit on true pairs with a free complement")
    for comp, site in locate.items():
        if iobuf.get(comp, {}).get("IO_TYPE") != "LVDS" or site not in pins:
            continue
        pin = pins[site]
        if pin["pio"] not in ("A", "C"):
            fail(f"{comp} on {site} (PIO {pin['pio']}), which is no true pin of a pair")
            continue
        complement = by_location.get((pin["row"], pin["col"], "B" if pin["pio"] == "A" else "D"))
        if complement is None:
            fail(f"{comp} on {site}: the complement is not bonded in {PACKAGE}")
        elif complement in used:
            fail(f"{comp} on {site}: the complement {complement} is taken by {used[complement]}")
        else:
            used[complement] = f"{comp} (complement)"
        if bits.get(comp, ("", ""))[1] != "in":
            fail(f"{comp} is an LVDS output, which the plan does not use")

    step("terminations only where the bank supports them")
    for comp, attributes in iobuf.items():
        if "DIFFRESISTOR" in attributes:
            site = locate.get(comp)
            if attributes.get("IO_TYPE") != "LVDS":
                fail(f"{comp} has DIFFRESISTOR without IO_TYPE=LVDS")
            if site in pins and pins[site]["bank"] not in TERMINATION_BANKS:
                fail(f"{comp} has DIFFRESISTOR in bank {pins[site]['bank']}, which has no termination")

    step("bank voltages agree with each other and with the plan")
    bank_users = defaultdict(set)
    for comp, site in locate.items():
        if site not in pins:
            continue
        attributes = iobuf.get(comp, {})
        io_type = attributes.get("IO_TYPE", "")
        vccio = IO_VCCIO.get(io_type)
        if io_type == "LVDS" and "DIFFRESISTOR" in attributes:
            vccio = "2.5"
        if io_type and vccio is None and io_type != "LVDS":
            fail(f"{comp} has unknown IO_TYPE {io_type}")
        if vccio:
            bank_users[pins[site]["bank"]].add((vccio, comp))
    for bank, users in sorted(bank_users.items()):
        voltages = {v for v, _ in users}
        if len(voltages) > 1:
            fail(f"bank {bank} mixes {sorted(voltages)} V")
        for voltage in voltages:
            if BANK_VCCIO.get(bank) != voltage:
                fail(f"bank {bank} at {voltage} V, the plan says {BANK_VCCIO.get(bank)} V")
        print(f"  bank {bank}: {len(users)} pins at {', '.join(sorted(voltages))} V")

    step("clocks sit on pins that reach their logic")
    def function(comp):
        site = locate.get(comp)
        return pins[site].get("function", "") if site in pins else ""
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import pin_plan
    plls = pin_plan.pll_inputs(pins)
    reached = [bel for bel, names in sorted(plls.items()) if locate.get("clk_ref") in names]
    if not reached:
        fail(f"clk_ref on {locate.get('clk_ref')} reaches no PLL on a dedicated input")
    else:
        print(f"  clk_ref on {locate['clk_ref']} reaches {', '.join(reached)} directly")
    if not function("usb_clk").startswith("PCLKT"):
        fail(f"usb_clk on {locate.get('usb_clk')} is no PCLK pin")
    for side, banks in SIDE_BANKS.items():
        clock = f"fe_{side}_clk"
        if not function(clock).startswith("PCLKT"):
            fail(f"{clock} on {locate.get(clock)} is no PCLK pin")
        for comp, site in locate.items():
            if comp.startswith(f"fe_{side}_") and site in pins and pins[site]["bank"] not in banks:
                fail(f"{comp} on {site} in bank {pins[site]['bank']}, outside banks {sorted(banks)}")

    step("every clock input has a FREQUENCY")
    for clock in ("clk_ref", "fe_l_clk", "fe_r_clk", "usb_clk"):
        if frequency.get(clock, ("", 0))[0] != "PORT":
            fail(f"{clock} has no FREQUENCY PORT")

    step("every clock is constrained at no less than its specified frequency")
    for clock, mhz in CLOCK_MHZ.items():
        if clock not in frequency:
            fail(f"{clock} has no FREQUENCY")
        elif float(frequency[clock][1]) < mhz:
            fail(f"{clock} constrained at {frequency[clock][1]} MHz, below {mhz} MHz")

    step("no safety output on a configuration pin")
    for comp, site in locate.items():
        if comp.startswith(SAFETY_OUTPUTS) and site in pins:
            if pins[site]["bank"] == 8 or "/" in pins[site].get("function", ""):
                fail(f"{comp} on {site}, a dual-purpose configuration pin")

    step("generated tables of the pin plan are current")
    generated, _, _ = pin_plan.tables(args.lpf)
    text = Path(args.doc).read_text()
    updated, missing = pin_plan.refresh(text, generated)
    if missing:
        fail(f"{args.doc} has no place for the tables {sorted(missing)}")
    elif updated != text:
        fail(f"the generated tables in {args.doc} are out of date, run python3 flow/pin_plan.py")

    print(f"pins used {len(used)} of {len(pins)}")
    if failures:
        print(f"check_pins: FAILED, {len(failures)} errors")
        return 1
    print("check_pins: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
