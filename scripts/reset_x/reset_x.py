#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
BENCH = os.path.join(HERE, "reset_x_tb.sv")

SUMMARY = re.compile(r"reset_x outputs (\d+) samples (\d+) unknown (\d+) signals (\d+) desc_ready (\S+)")
FIRST_X = re.compile(r"^X on (\S+) from ([\d.]+) to ([\d.]+) ns, first (.*)$")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the top's control outputs.")
    parser.add_argument("--files", nargs="*", help="design sources, by default those of the design description")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--label", default="RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", help="simulator command, with {files} and {top}")
    args = parser.parse_args()
    started = time.time()
    label = f"reset X {args.label}"

    files = args.files
    if not files:
        try:
            design = json.load(open(args.design))
            files = [os.path.join(os.path.dirname(os.path.abspath(args.design)), f) for f in design["files"]]
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL {label}: can't read the file list of {args.design}: {error}")
            return 1
    missing = [f for f in args.models + files if not os.path.isfile(f)]
    if missing:
        print(f"FAIL {label}: no file {missing[0]}")
        return 1
    if not args.simulate:
        print(f"FAIL {label}: no simulator command given")
        return 1

    os.makedirs(args.out, exist_ok=True)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as out:
        for path in args.models + files + [BENCH]:
            out.write(os.path.abspath(path) + "\n")
    command = [word.replace("{files}", file_list).replace("{top}", "reset_x_tb")
               for word in shlex.split(args.simulate)]
    log = os.path.join(args.out, "sim.log")
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        print(f"FAIL {label}: can't run {command[0]}: {error.strerror}")
        return 1

    summary = None
    first = []
    for line in open(log):
        line = line.strip()
        if SUMMARY.search(line):
            summary = SUMMARY.search(line)
        elif FIRST_X.match(line):
            first.append(FIRST_X.match(line).groups())
    for name, start, end, phase in first:
        print(f"{name} X from {start} to {end} ns, first {phase}")
    if summary is None:
        print(f"FAIL {label}: the simulation ended with {status} and no summary (see {log})")
        return 1
    outputs, samples, unknown, signals, ready = summary.groups()
    problems = []
    if int(unknown):
        problems.append(f"{signals} outputs X or Z in {unknown} of {samples} samples")
    if ready != "1111":
        problems.append(f"desc_ready {ready} at the end")
    if status != 0 and not problems:
        problems.append(f"the simulation ended with {status} (see {log})")
    verdict = "FAIL" if problems or status != 0 else "PASS"
    detail = "; ".join(problems) if problems else f"no X or Z on {outputs} control outputs in {samples} samples"
    print(f"{verdict} {label}: {detail}, {time.time() - started:.0f} s")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
