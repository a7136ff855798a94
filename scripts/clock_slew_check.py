#!/usr/bin/env python3
"""Slews on clock paths against the SDC's clock slew limit, from the flat timing sessions.

Each session of scripts/flat_timing.tcl writes clock_slew.rpt: the clock-path limit of every clock as the
session applied it (set_max_transition -clock_path), the number of pins measured, the worst pin and every
pin over its limit. Items are named slew/MODE/CORNER, one for each session.
"""
import argparse
import os
import re
import sys

NUMBER = r"\d+\.\d+"
HEAD = re.compile(r"^clock_slew mode (\S+) corner (\S+)$")
LIMIT = re.compile(rf"^limit (\S+) ({NUMBER}|none)$")
PINS = re.compile(r"^pins (\d+)$")
PIN = re.compile(rf"^(worst|over) (\S+) ({NUMBER}) ({NUMBER})$")


class ReportError(Exception):
    pass


def parse(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    report = {"head": None, "limits": {}, "pins": None, "worst": None, "over": [], "end": False}
    for count, line in enumerate(lines, 1):
        where = f"{path}:{count}"
        if report["end"]:
            raise ReportError(f"{where}: text after the end line")
        if count == 1:
            match = HEAD.match(line)
            if not match:
                raise ReportError(f"{where}: no clock_slew head line")
            report["head"] = match.groups()
            continue
        if line == "end":
            report["end"] = True
            continue
        match = LIMIT.match(line)
        if match:
            clock, value = match.groups()
            if clock in report["limits"]:
                raise ReportError(f"{where}: limit of {clock} given twice")
            report["limits"][clock] = None if value == "none" else float(value)
            continue
        match = PINS.match(line)
        if match:
            if report["pins"] is not None:
                raise ReportError(f"{where}: pin count given twice")
            report["pins"] = int(match.group(1))
            continue
        match = PIN.match(line)
        if match:
            kind, pin, slew, limit = match.groups()
            entry = (pin, float(slew), float(limit))
            if kind == "worst":
                if report["worst"] is not None:
                    raise ReportError(f"{where}: worst pin given twice")
                report["worst"] = entry
            else:
                report["over"].append(entry)
            continue
        raise ReportError(f"{where}: unparsed line: {line}")
    if report["head"] is None:
        raise ReportError(f"{path}: empty report")
    if not report["end"]:
        raise ReportError(f"{path}: no end line, the session was cut short")
    if not report["limits"]:
        raise ReportError(f"{path}: no clock listed")
    missing = sorted(clock for clock, limit in report["limits"].items() if limit is None)
    if missing:
        raise ReportError(f"{path}: no clock slew limit for {', '.join(missing)}")
    if not report["pins"]:
        raise ReportError(f"{path}: no clock pin measured")
    if report["worst"] is None:
        raise ReportError(f"{path}: no worst pin")
    # Every pin over its limit is listed, and the worst is the one with the least margin.
    pin, slew, limit = report["worst"]
    if (slew > limit) != bool(report["over"]):
        raise ReportError(f"{path}: worst pin and the pins over their limit disagree")
    return report


def main():
    parser = argparse.ArgumentParser(description="Slews on clock paths against the SDC's clock slew limit")
    parser.add_argument("--build", required=True, help="folder of the flat timing sessions, MODE/CORNER/")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", help="summary to write")
    arguments = parser.parse_args()

    lines = []
    faults = []
    misses = 0
    for mode in arguments.modes:
        for corner in arguments.corners:
            item = f"slew/{mode}/{corner}"
            path = os.path.join(arguments.build, mode, corner, "clock_slew.rpt")
            try:
                report = parse(path)
                if report["head"] != (mode, corner):
                    raise ReportError(f"{path}: head names {' '.join(report['head'])}, not {mode} {corner}")
            except ReportError as error:
                faults.append(f"{item}: {error}")
                continue
            pin, slew, limit = report["worst"]
            over = report["over"]
            verdict = "miss" if over else "met"
            text = (f"{verdict} {item}: {len(over)} of {report['pins']} clock pins over; "
                    f"worst {pin} {slew:.4f} ns (at most {limit:.4f})")
            lines.append(text)
            for pin, slew, limit in over:
                lines.append(f"  over {pin} {slew:.4f} ns (at most {limit:.4f})")
            if over:
                misses += 1
    text = "\n".join(lines + [f"fault: {fault}" for fault in faults])
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text + "\n")
    if faults:
        print(f"FAIL clock slew: {len(faults)} reports missing or unreadable")
        return 2
    if misses:
        sessions = len(arguments.modes) * len(arguments.corners)
        print(f"FAIL clock slew: pins over the clock slew limit in {misses} of {sessions} sessions")
        return 1
    print(f"PASS clock slew: no clock pin over its limit in {len(arguments.modes) * len(arguments.corners)} sessions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
