#!/usr/bin/env python3
import argparse
import os
import re
import sys

NUMBER = r"(-?\d+\.\d+|none)"

LINES = [
    ("head", re.compile(r"^flat_timing mode (\S+) corner (\S+)$")),
    ("inputs", re.compile(r"^inputs top (\S+) port (\S+) copies (\d+)$")),
    ("slack", re.compile(rf"^(setup|hold) wns {NUMBER} tns (-?\d+\.\d+) violations (\d+)$")),
    ("boundary", re.compile(rf"^boundary (setup|hold) into {NUMBER} (\d+) from {NUMBER} (\d+)$")),
    ("ports", re.compile(rf"^ports (setup|hold) in {NUMBER} out {NUMBER}$")),
    ("unannotated", re.compile(r"^unannotated (\d+) of (\d+)$")),
    ("seconds", re.compile(r"^seconds load (\d+\.\d+) total (\d+\.\d+)$")),
    ("end", re.compile(r"^end$")),
]


class ReportError(Exception):
    pass


def number(text):
    return None if text == "none" else float(text)


def parse(path):
    if not os.path.exists(path):
        raise ReportError(f"{path}: missing")
    found = {"slack": {}, "boundary": {}, "ports": {}}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for count, line in enumerate(lines, 1):
        if "end" in found:
            raise ReportError(f"{path}:{count}: text after the end line")
        for kind, pattern in LINES:
            match = pattern.match(line)
            if match:
                break
        else:
            raise ReportError(f"{path}:{count}: cannot parse '{line}'")
        values = match.groups()
        if kind == "slack":
            found["slack"][values[0]] = {"wns": number(values[1]), "tns": float(values[2]),
                                         "violations": int(values[3])}
        elif kind == "boundary":
            found["boundary"][values[0]] = {"into": number(values[1]), "into_violations": int(values[2]),
                                            "from": number(values[3]), "from_violations": int(values[4])}
        elif kind == "ports":
            found["ports"][values[0]] = {"in": number(values[1]), "out": number(values[2])}
        elif kind in found:
            raise ReportError(f"{path}:{count}: second '{kind}' line")
        else:
            found[kind] = values
    for kind in ("head", "inputs", "unannotated", "seconds", "end"):
        if kind not in found:
            raise ReportError(f"{path}: no '{kind}' line (the session ended early)")
    for kind in ("slack", "boundary", "ports"):
        if set(found[kind]) != {"setup", "hold"}:
            raise ReportError(f"{path}: '{kind}' lines for setup and hold expected, found {sorted(found[kind])}")
    return found


def cell(value):
    return "-" if value is None else f"{value:+.3f}"


def worst(*values):
    present = [value for value in values if value is not None]
    return min(present) if present else None


def main():
    parser = argparse.ArgumentParser(description="Summary of the flat timing sessions")
    parser.add_argument("--build", required=True, help="folder with MODE/CORNER/summary.rpt")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--out", help="table to write")
    arguments = parser.parse_args()

    rows = []
    faults = []
    misses = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = os.path.join(arguments.build, mode, corner, "summary.rpt")
            try:
                report = parse(path)
            except ReportError as error:
                faults.append(str(error))
                continue
            if report["head"] != (mode, corner):
                faults.append(f"{path}: the report is of {report['head'][0]} at {report['head'][1]}")
                continue
            if int(report["inputs"][2]) != arguments.copies:
                faults.append(f"{path}: {report['inputs'][2]} partition copies, {arguments.copies} expected")
            if int(report["unannotated"][0]):
                faults.append(f"{path}: {report['unannotated'][0]} loaded drivers without parasitics")
            setup, hold = report["slack"]["setup"], report["slack"]["hold"]
            for check, figures in (("setup", setup), ("hold", hold)):
                if figures["wns"] is None:
                    faults.append(f"{path}: no {check} path was timed")
                elif figures["wns"] < 0 or figures["violations"]:
                    misses.append(f"{mode} {corner} {check}: WNS {figures['wns']:+.4f} ns, "
                                  f"TNS {figures['tns']:+.4f} ns, {figures['violations']} endpoints")
            boundary = report["boundary"]
            rows.append([mode, corner, cell(setup["wns"]), cell(setup["tns"]), str(setup["violations"]),
                         cell(hold["wns"]), cell(hold["tns"]), str(hold["violations"]),
                         cell(worst(boundary["setup"]["into"], boundary["setup"]["from"])),
                         cell(worst(boundary["hold"]["into"], boundary["hold"]["from"])),
                         cell(worst(report["ports"]["setup"]["in"], report["ports"]["setup"]["out"])),
                         cell(worst(report["ports"]["hold"]["in"], report["ports"]["hold"]["out"])),
                         report["seconds"][1]])

    header = ["mode", "corner", "setup WNS", "setup TNS", "viol", "hold WNS", "hold TNS", "viol",
              "boundary setup", "boundary hold", "ports setup", "ports hold", "s"]
    widths = [max(len(row[at]) for row in [header] + rows) for at in range(len(header))]
    table = ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in [header] + rows]
    text = "\n".join(table + [""] + [f"fault: {fault}" for fault in faults] + [f"miss: {miss}" for miss in misses])
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text + "\n")

    if faults:
        print(f"FAIL flat timing: {len(faults)} reports missing or unreadable")
        return 2
    if misses:
        print(f"FAIL flat timing: {len(misses)} setup or hold misses in {len(rows)} sessions")
        return 1
    print(f"PASS flat timing: {len(rows)} sessions, setup and hold met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
