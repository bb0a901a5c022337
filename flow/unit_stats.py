#!/usr/bin/env python3
# Resource table per unit from a hierarchical yosys stat
import re
import sys

PRIMITIVES = ("LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "PDPW16KD",
              "MULT18X18D", "ALU54B")


# Sums every module's own cells with those of the modules it instantiates,
# then prints one row per instance type under the top level. LUT figures
# count a CCU2C as two LUT4 and a distributed RAM cell as two.
def parse(path):
    modules = {}
    current = None
    with open(path) as f:
        for line in f:
            header = re.match(r"^=== (.+) ===$", line.strip())
            if header:
                name = header.group(1)
                current = None if name == "design hierarchy" else modules.setdefault(name, {})
                continue
            if current is None:
                continue
            item = re.match(r"^\s*(\d+)\s{3}(\S+)\s*$", line)
            if item:
                current[item.group(2).lstrip("\\")] = int(item.group(1))
    if not modules:
        sys.exit(f"{path}: no module statistics found")
    return modules


def totals(modules, name, memo):
    if name in memo:
        return memo[name]
    own = modules.get(name, {})
    total = {p: 0 for p in PRIMITIVES}
    for cell, count in own.items():
        if cell in total:
            total[cell] += count
        elif cell in modules:
            sub = totals(modules, cell, memo)
            for p in PRIMITIVES:
                total[p] += count * sub[p]
    memo[name] = total
    return total


def luts(t):
    return t["LUT4"] + 2 * t["CCU2C"] + 2 * t["TRELLIS_DPR16X4"]


def main():
    path = sys.argv[1]
    top = sys.argv[2] if len(sys.argv) > 2 else "gmunden_top"
    modules = parse(path)
    if top not in modules:
        sys.exit(f"{path}: top module {top} not found")
    memo = {}
    print(f"{'unit':28s} {'count':>5s} {'LUTs':>8s} {'FFs':>8s} {'EBR':>5s} {'MULT18':>6s}")
    for cell, count in sorted(modules[top].items()):
        if cell not in modules:
            continue
        t = totals(modules, cell, memo)
        print(f"{cell:28s} {count:5d} {count * luts(t):8d} {count * t['TRELLIS_FF']:8d} "
              f"{count * (t['DP16KD'] + t['PDPW16KD']):5d} {count * t['MULT18X18D']:6d}")
    t = totals(modules, top, memo)
    print(f"{'total':28s} {'':5s} {luts(t):8d} {t['TRELLIS_FF']:8d} "
          f"{t['DP16KD'] + t['PDPW16KD']:5d} {t['MULT18X18D']:6d}")


if __name__ == "__main__":
    main()
