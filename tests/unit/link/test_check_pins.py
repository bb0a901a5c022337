#!/usr/bin/env python3
# Pin check tests
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
PLAN = ROOT / "constraints" / "gmunden.lpf"
CHECKER = ROOT / "flow" / "check_pins.py"
BUILD = ROOT / "build" / "link" / "pins"

# one planted fault a case, with the message that must name it
CASES = [
    ("unknown pin", lambda t: t.replace('SITE "H4"', 'SITE "Z99"'), r"Z99, which CABGA381 does not have"),
    ("shared pin", lambda t: t.replace('"fe_spi_mosi" SITE "K3"', '"fe_spi_mosi" SITE "J3"'), r"share J3"),
    ("LVDS on a complement pin", lambda t: t.replace('"fe_l_data[0]" SITE "H4"', '"fe_l_data[0]" SITE "G5"'),
     r"no true pin of a pair"),
    ("complement taken", lambda t: t.replace('"usb_be[1]" SITE "L2"', '"usb_be[1]" SITE "K17"'),
     r"the complement K17 is taken by usb_be\[1\]"),
    ("mixed bank voltage", lambda t: t.replace('PORT "fe_reset_n" IO_TYPE=LVCMOS25', 'PORT "fe_reset_n" IO_TYPE=LVCMOS33'),
     r"bank 6 mixes|is LVCMOS33, the port table says LVCMOS25"),
    ("port without pin", lambda t: re.sub(r'LOCATE COMP "usb_wakeup_n" SITE "\w+";\n', "", t), r"usb_wakeup_n has no LOCATE"),
    ("clock off a clock pin", lambda t: t.replace('"usb_clk" SITE "L19"', '"usb_clk" SITE "U17"'), r"usb_clk on U17 is no PCLK pin"),
    ("safety output on a configuration pin",
     lambda t: t.replace('"laser_fire" SITE "A6"', '"laser_fire" SITE "V1"'), r"dual-purpose configuration pin"),
    ("termination outside a side bank",
     lambda t: t.replace('IOBUF PORT "laser_fire" IO_TYPE=LVCMOS33 PULLMODE=DOWN',
                         'IOBUF PORT "laser_fire" IO_TYPE=LVCMOS33 DIFFRESISTOR=100'), r"DIFFRESISTOR"),
    ("missing clock frequency", lambda t: t.replace('FREQUENCY PORT "fe_r_clk" 240 MHZ;\n', ""), r"fe_r_clk has no FREQUENCY"),
    ("unparsed statement", lambda t: t + 'LOCATE COMP "x" SITE;\n', r"is not understood"),
    ("pin tables out of date", lambda t: t.replace('"status_led[1]" SITE "U1"', '"status_led[1]" SITE "T2"'),
     r"generated tables in .* are out of date"),
]


def run(lpf):
    result = subprocess.run([sys.executable, str(CHECKER), str(lpf)], capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    passed = failed = 0

    # the plan itself passes
    code, text = run(PLAN)
    ok = code == 0 and "check_pins: passed" in text
    print(f"{'PASS' if ok else 'FAIL'} pin plan passes the check", flush=True)
    if not ok:
        print(text)
    passed += ok
    failed += not ok

    # every planted fault is caught and named
    plan = PLAN.read_text()
    for number, (name, change, message) in enumerate(CASES):
        bad = change(plan)
        if bad == plan:
            print(f"FAIL {name}: the fault could not be planted", flush=True)
            failed += 1
            continue
        lpf = BUILD / f"fault_{number}.lpf"
        lpf.write_text(bad)
        code, text = run(lpf)
        ok = code != 0 and re.search(message, text) is not None
        print(f"{'PASS' if ok else 'FAIL'} {name} is caught", flush=True)
        if not ok:
            print(text)
        passed += ok
        failed += not ok

    print(f"check_pins: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
