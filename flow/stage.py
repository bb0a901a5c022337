#!/usr/bin/env python3
# Content-keyed build stage
import argparse
import glob
import hashlib
import os
import subprocess
import sys


# Runs a command only when the content of its inputs (or the command itself)
# differs from the last successful run, because a fresh checkout gives every
# file a new date. The key is kept beside the stage's outputs.
def digest(paths, command):
    h = hashlib.sha256()
    h.update("\0".join(command).encode())
    for path in paths:
        h.update(path.encode())
        with open(path, "rb") as f:
            h.update(f.read())
    return h.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--inputs", nargs="+", required=True)
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("stage: no command given")

    # expand and sort the inputs
    paths = []
    for pattern in args.inputs:
        found = sorted(glob.glob(pattern, recursive=True))
        if not found:
            sys.exit(f"stage: input {pattern} matches nothing")
        paths.extend(p for p in found if os.path.isfile(p))
    key = digest(sorted(set(paths)), command)

    # skip when nothing changed
    outputs_present = all(os.path.exists(p) for p in args.outputs)
    if outputs_present and os.path.exists(args.stamp):
        with open(args.stamp) as f:
            if f.read().strip() == key:
                print(f"stage: {args.stamp} is up to date, inputs unchanged")
                return 0

    # run and record
    print(f"stage: running {' '.join(command)}", flush=True)
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    missing = [p for p in args.outputs if not os.path.exists(p)]
    if missing:
        print(f"stage: outputs missing after the run: {' '.join(missing)}")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp, "w") as f:
        f.write(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
