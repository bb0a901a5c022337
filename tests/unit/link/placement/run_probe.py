#!/usr/bin/env python3
# Edge clock placement experiment
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[4]
BUILD = ROOT / "build" / "link" / "probe"
SOURCE = Path(__file__).resolve().parent / "probe_side.v"
PLAN = ROOT / "constraints" / "gmunden.lpf"
DATABASE = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")

# Spare pins of each side carry the probe's control and result ports
SPARE = {"l": ["L1", "N1", "P1", "P2", "P3", "P4", "A5"], "r": ["U17", "U16", "T17", "N18", "P17", "N17", "P16"]}


def bank_of():
    database = json.loads(DATABASE.read_text())
    metadata = {(m["row"], m["col"], m["pio"]): m["bank"] for m in database["pio_metadata"]}
    return {pin: metadata[(loc["row"], loc["col"], loc["pio"])] for pin, loc in database["packages"]["CABGA381"].items()}


def plan_sites():
    return dict(re.findall(r'LOCATE COMP "([^"]+)" SITE "(\w+)"', PLAN.read_text()))


def write_lpf(path, clock_site, lane_sites, spare):
    lines = [f'LOCATE COMP "fe_clk" SITE "{clock_site}";',
             'IOBUF PORT "fe_clk" IO_TYPE=LVDS DIFFRESISTOR=100;',
             'FREQUENCY PORT "fe_clk" 240 MHZ;']
    for k, site in enumerate(lane_sites):
        lines += [f'LOCATE COMP "fe_lane[{k}]" SITE "{site}";',
                  f'IOBUF PORT "fe_lane[{k}]" IO_TYPE=LVDS DIFFRESISTOR=100;']
    for port, site in zip(["move", "direction", "loadn", "result[0]", "result[1]", "result[2]", "result[3]"], spare):
        lines += [f'LOCATE COMP "{port}" SITE "{site}";', f'IOBUF PORT "{port}" IO_TYPE=LVCMOS25;']
    path.write_text("\n".join(lines) + "\n")


def run(name, side, split, swap_clock_with=None, extra=()):
    sites = plan_sites()
    banks = bank_of()
    clock_site = sites[f"fe_{side}_clk"]
    lanes = [sites[f"fe_{side}_data[{k}]"] for k in range(16)] + [sites[f"fe_{side}_frame"]]
    if swap_clock_with is not None:
        clock_site, lanes[swap_clock_with] = lanes[swap_clock_with], clock_site
    clock_bank = banks[clock_site]
    second = sum(1 << k for k, site in enumerate(lanes) if banks[site] != clock_bank)

    lpf = BUILD / f"{name}.lpf"
    netlist = BUILD / f"{name}.json"
    log = BUILD / f"{name}.log"
    write_lpf(lpf, clock_site, lanes, SPARE[side])
    print(f"{name}: clock {clock_site} in bank {clock_bank}, "
          f"{bin(second).count('1')} lanes in the other bank, SPLIT {split}", flush=True)

    subprocess.run(["yosys", "-q", "-l", str(BUILD / f"{name}.yosys.log"), "-p",
                    f"read_verilog {SOURCE}; chparam -set SPLIT {split} -set SECOND_BANK {second} probe_side; "
                    f"synth_ecp5 -nowidelut -top probe_side -json {netlist}"], check=True)
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8",
                             "--json", str(netlist), "--lpf", str(lpf), "--placer", "static",
                             "--threads", "1", "--textcfg", str(BUILD / f"{name}.config"), *extra],
                            capture_output=True, text=True, timeout=900)
    log.write_text(result.stdout + result.stderr)
    text = result.stdout + result.stderr
    promoted = sorted(set(re.findall(r"Promoted '(\S+)' to (bank \d+ ECLK\d)", text)))
    errors = re.findall(r"ERROR: (.*)", text)
    fmax = re.findall(r"Max frequency for clock '\$glbnet\$sclk': ([0-9.]+) MHz", text)
    status = "routed" if result.returncode == 0 else "failed"
    config = BUILD / f"{name}.config"
    terminations = config.read_text().count("DIFFRESISTOR 100") if status == "routed" and config.exists() else 0
    print(f"  {status}; edge clocks {', '.join(f'{n} {b}' for n, b in promoted) or 'none'}"
          f"{'; sclk ' + fmax[-1] + ' MHz' if fmax else ''}"
          f"{'; ' + str(terminations) + ' inputs terminated' if status == 'routed' else ''}", flush=True)
    for error in errors:
        print(f"  error: {error}", flush=True)
    return status, terminations


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    # name, side, edge clock arrangement, lane swapped with the clock, expected result
    cases = [
        ("left_one_sync", "l", 0, None, "routed"),
        ("left_sync_per_bank", "l", 1, None, "routed"),
        ("left_bridge", "l", 2, None, "failed"),
        ("left_clock_off_pclk", "l", 0, 6, "failed"),
        ("left_clock_in_bank_6", "l", 0, 13, "routed"),
        ("right_one_sync", "r", 0, None, "routed"),
        ("right_sync_per_bank", "r", 1, None, "routed"),
    ]
    passed = failed = 0
    for name, side, split, swap, expected in cases:
        try:
            status, terminations = run(name, side, split, swap)
        except (subprocess.SubprocessError, OSError) as error:
            print(f"  error: {error}", flush=True)
            status, terminations = "crashed", 0
        ok = status == expected and (status != "routed" or terminations == 18)
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: {status}, expected {expected}", flush=True)
    print(f"placement: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
