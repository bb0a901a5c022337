#!/usr/bin/env python3
# Planted-fault check
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "faults", "table.csv")
SOURCES = os.path.join(ROOT, "faults", "sources.txt")
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check", "equivalent"]
COPY = ["rtl", "sim", "tests", "model", "constraints", "flow", "doc", "Makefile"]

# fixed operator list: name, categories, pattern, replacement
OPERATORS = [
    ("eq-to-ne",        "rtl",         r"(?<![=!<>])==(?!=)", "!="),
    ("ne-to-eq",        "rtl",         r"!=(?!=)", "=="),
    ("and-to-or",       "rtl",         r"&&", "||"),
    ("or-to-and",       "rtl",         r"\|\|", "&&"),
    ("plus-to-minus",   "rtl",         r"(?<=\w|\)|\]) \+ (?=[\w(])", " - "),
    ("minus-to-plus",   "rtl",         r"(?<=\w|\)|\]) - (?=[\w(])", " + "),
    ("bit-one-to-zero", "rtl",         r"1'b1", "1'b0"),
    ("bit-zero-to-one", "rtl",         r"1'b0", "1'b1"),
    ("less-to-greater", "rtl",         r"(?<=\w|\)|\]) < (?=[\w(])", " > "),
    ("iotype-lvds-to-single", "constraints", r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    ("iotype-33-to-25", "constraints", r"IO_TYPE=LVCMOS33\b", "IO_TYPE=LVCMOS25"),
    ("frequency-halved", "constraints", r"FREQUENCY (PORT|NET) (\"[^\"]+\") ([0-9.]+) MHZ",
     lambda m: f"FREQUENCY {m.group(1)} {m.group(2)} {float(m.group(3)) / 2:g} MHZ"),
]


# draw: picks lines from the files of faults/sources.txt and a fault for
# each from the fixed operator list, and appends the rows to
# faults/table.csv. Rows are only ever added.
# run:  plants each row's fault in a copy of the project and runs the check
# that covers the file. A fault counts as caught only if that check
# fails on the copy. A row whose line is gone fails the run.
def load_sources():
    rows = []
    with open(SOURCES) as f:
        for line in f:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            pattern, category, check = line.split(None, 2)
            rows.append((pattern, category, check))
    return rows


def load_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as f:
        return list(csv.DictReader(f))


def candidates(path, category):
    found = []
    with open(os.path.join(ROOT, path)) as f:
        lines = f.read().split("\n")
    for number, text in enumerate(lines, 1):
        code = text.split("//")[0].split("#")[0] if category == "rtl" else text
        if category == "constraints" and text.lstrip().startswith("#"):
            continue
        # loop headers only make elaboration fail, which is no test of the checks
        if category == "rtl" and re.search(r"\bfor\s*\(", code):
            continue
        for name, op_category, pattern, replacement in OPERATORS:
            if op_category != category:
                continue
            if re.search(pattern, code):
                found.append((number, text, name))
    return found


def apply(text, operator):
    for name, _, pattern, replacement in OPERATORS:
        if name == operator:
            return re.sub(pattern, replacement, text, count=1)
    raise KeyError(operator)


def draw(count, seed, category):
    import glob
    rng = random.Random(seed)
    table = load_table()
    sources = [s for s in load_sources() if category in (None, s[1])]
    files = []
    for pattern, cat, check in sources:
        for path in sorted(glob.glob(os.path.join(ROOT, pattern))):
            files.append((os.path.relpath(path, ROOT), cat, check))
    if not files:
        sys.exit("draw: no source files")
    taken = {(r["file"], r["line"]) for r in table}
    next_id = 1 + max((int(r["id"]) for r in table), default=0)
    added = 0
    attempts = 0
    while added < count and attempts < 1000:
        attempts += 1
        path, cat, check = rng.choice(files)
        options = [c for c in candidates(path, cat) if (path, str(c[0])) not in taken]
        if not options:
            continue
        number, text, operator = rng.choice(options)
        table.append({"id": str(next_id), "file": path, "line": str(number), "operator": operator,
                      "original": text, "mutated": apply(text, operator), "check": check,
                      "equivalent": ""})
        taken.add((path, str(number)))
        print(f"draw: row {next_id}: {path}:{number} {operator}")
        next_id += 1
        added += 1
    with open(TABLE, "w", newline="") as f:
        writer = csv.DictWriter(f, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(table)
    return 0 if added == count else 1


def run(only):
    table = load_table()
    if not table:
        print("run: the fault table is empty")
        print("0 passed, 1 failed")
        return 1
    caught = missed = 0
    for row in table:
        if only and row["id"] not in only:
            continue
        label = f"fault {row['id']} ({row['file']}:{row['line']} {row['operator']})"
        if row.get("equivalent"):
            print(f"{label}: shown equivalent, not counted: {row['equivalent']}")
            continue
        source = os.path.join(ROOT, row["file"])
        with open(source) as f:
            lines = f.read().split("\n")
        matches = [i for i, text in enumerate(lines) if text == row["original"]]
        if not matches:
            print(f"{label}: its line is gone; draw a new row")
            missed += 1
            continue
        index = min(matches, key=lambda i: abs(i + 1 - int(row["line"])))

        # plant the fault in a fresh copy
        copy = os.path.join(ROOT, "build", "faults", f"row{row['id']}")
        shutil.rmtree(copy, ignore_errors=True)
        os.makedirs(copy)
        for item in COPY:
            src = os.path.join(ROOT, item)
            if os.path.isdir(src):
                shutil.copytree(src, os.path.join(copy, item))
            elif os.path.exists(src):
                shutil.copy2(src, os.path.join(copy, item))
        lines[index] = row["mutated"]
        with open(os.path.join(copy, row["file"]), "w") as f:
            f.write("\n".join(lines))

        # run the covering check on the copy
        print(f"{label}: planted, running {row['check']}", flush=True)
        start = time.time()
        log = os.path.join(copy, "check.log")
        with open(log, "w") as f:
            code = subprocess.run(row["check"], shell=True, cwd=copy, stdout=f,
                                  stderr=subprocess.STDOUT).returncode
        seconds = time.time() - start
        if code != 0:
            caught += 1
            print(f"{label}: caught (check exit {code}, {seconds:.0f} s)")
        else:
            missed += 1
            print(f"{label}: NOT caught ({seconds:.0f} s), log {log}")
    print(f"{caught} passed, {missed} failed")
    return 0 if missed == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--count", type=int, default=1)
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--category", choices=["rtl", "constraints"])
    r = sub.add_parser("run")
    r.add_argument("--only", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        return draw(args.count, args.seed, args.category)
    return run(args.only)


if __name__ == "__main__":
    sys.exit(main())
