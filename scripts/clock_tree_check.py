#!/usr/bin/env python3
import argparse
import re
import sys

NUMBER = r"-?\d+\.\d+"

HEAD = re.compile(r"^clock_tree mode (\S+) corner (\S+)$")
EMPTY = re.compile(r"^(\S+) (\S+) (registers|srams|entry) count 0$")
SPREAD = re.compile(rf"^(\S+) (\S+) (registers|srams|entry) count (\d+) min ({NUMBER}) mean ({NUMBER}) "
                    rf"max ({NUMBER}) skew ({NUMBER}) earliest (\S+) latest (\S+)$")
BLOCK = re.compile(r"^path_skew (setup|hold) (begin|end)$")

# report_clock_skew's own lines, inside a path_skew block
SKEW_LINES = [
    ("clock", re.compile(r"^\s*Clock (\S+)$")),
    ("skew", re.compile(rf"^\s*({NUMBER}) (setup|hold) skew$")),
    ("term", re.compile(rf"^\s*{NUMBER} (source latency|target latency) \S+ [v^]$")),
    ("term", re.compile(rf"^\s*{NUMBER} (clock uncertainty|CRPR)$")),
    ("rule", re.compile(r"^\s*-+$")),
    ("none", re.compile(r"^\s*No launch/capture paths found\.$")),
    ("blank", re.compile(r"^\s*$")),
]


class ReportError(Exception):
    pass


def parse(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    report = {"head": None, "spreads": {}, "path_skew": {}, "end": False}
    block = None
    clock = None
    for count, line in enumerate(lines, 1):
        where = f"{path}:{count}"
        if report["end"]:
            raise ReportError(f"{where}: text after the end line")
        match = BLOCK.match(line)
        if match:
            check, edge = match.groups()
            if edge == "begin":
                if block or check in report["path_skew"]:
                    raise ReportError(f"{where}: path_skew {check} opened twice")
                block, clock = check, None
                report["path_skew"][check] = {}
            elif block != check:
                raise ReportError(f"{where}: path_skew {check} closed but not open")
            else:
                block = None
            continue
        if block:
            for kind, pattern in SKEW_LINES:
                found = pattern.match(line)
                if found:
                    break
            else:
                raise ReportError(f"{where}: cannot parse '{line}'")
            if kind == "clock":
                clock = found.group(1)
            elif kind == "skew":
                if clock is None or found.group(2) != block:
                    raise ReportError(f"{where}: skew line out of place")
                report["path_skew"][block][clock] = float(found.group(1))
            continue
        if line == "end":
            report["end"] = True
            continue
        match = HEAD.match(line)
        if match:
            if report["head"]:
                raise ReportError(f"{where}: second head line")
            report["head"] = match.groups()
            continue
        match = SPREAD.match(line) or EMPTY.match(line)
        if not match:
            raise ReportError(f"{where}: cannot parse '{line}'")
        key = match.groups()[:3]
        if key in report["spreads"]:
            raise ReportError(f"{where}: second line for {' '.join(key)}")
        values = match.groups()
        if len(values) == 3:
            report["spreads"][key] = {"count": 0}
        else:
            report["spreads"][key] = {"count": int(values[3]), "min": float(values[4]), "mean": float(values[5]),
                                      "max": float(values[6]), "skew": float(values[7]),
                                      "earliest": values[8], "latest": values[9]}
    if report["head"] is None:
        raise ReportError(f"{path}: no head line")
    if block:
        raise ReportError(f"{path}: path_skew {block} never closed")
    if not report["end"]:
        raise ReportError(f"{path}: no end line (the session ended early)")
    for check in ("setup", "hold"):
        if check not in report["path_skew"]:
            raise ReportError(f"{path}: no path_skew {check} section")
    return report


def need(report, path, clock, level, kind):
    key = (clock, level, kind)
    if key not in report["spreads"]:
        raise ReportError(f"{path}: no '{clock} {level} {kind}' line")
    spread = report["spreads"][key]
    if kind != "srams" and not spread["count"]:
        raise ReportError(f"{path}: '{clock} {level} {kind}' holds no pin")
    return spread


def main():
    parser = argparse.ArgumentParser(description="Clock skew and insertion delay against their targets")
    parser.add_argument("reports", nargs="+", help="clock_tree.rpt of each corner")
    parser.add_argument("--max-skew", type=float, required=True, help="ns, at the registers of each level and flat")
    parser.add_argument("--insertion", type=float, nargs=2, required=True, metavar=("LOW", "HIGH"),
                        help="ns, partition registers from the partition's clock pin")
    parser.add_argument("--insertion-corner", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--partition-clock", required=True)
    parser.add_argument("--copies", nargs="+", required=True)
    parser.add_argument("--out", help="table to write")
    arguments = parser.parse_args()

    rows = []
    faults = []
    misses = []
    corners = set()
    for path in arguments.reports:
        try:
            report = parse(path)
            mode, corner = report["head"]
            corners.add(corner)
            for clock in arguments.clocks:
                levels = ["flat", "top"]
                if clock == arguments.partition_clock:
                    levels += arguments.copies
                for level in levels:
                    spread = need(report, path, clock, level, "registers")
                    need(report, path, clock, level, "srams")
                    if level in arguments.copies:
                        need(report, path, clock, level, "entry")
                    verdicts = []
                    if spread["skew"] > arguments.max_skew:
                        verdicts.append(f"skew over {arguments.max_skew:.3f}")
                    low, high = arguments.insertion
                    if level in arguments.copies and corner == arguments.insertion_corner:
                        if spread["min"] < low or spread["max"] > high:
                            verdicts.append(f"insertion outside {low:.2f} to {high:.2f}")
                    for verdict in verdicts:
                        misses.append(f"{corner} {clock} {level}: {verdict} (min {spread['min']:.3f}, "
                                      f"max {spread['max']:.3f}, skew {spread['skew']:.3f} ns; "
                                      f"earliest {spread['earliest']}, latest {spread['latest']})")
                    rows.append([corner, clock, level, str(spread["count"]), f"{spread['min']:.3f}",
                                 f"{spread['mean']:.3f}", f"{spread['max']:.3f}", f"{spread['skew']:.3f}",
                                 "miss" if verdicts else "met"])
                    srams = report["spreads"][(clock, level, "srams")]
                    if srams["count"]:
                        rows.append([corner, clock, level + " SRAMs", str(srams["count"]), f"{srams['min']:.3f}",
                                     f"{srams['mean']:.3f}", f"{srams['max']:.3f}", f"{srams['skew']:.3f}", "-"])
                for check in ("setup", "hold"):
                    if clock not in report["path_skew"][check]:
                        raise ReportError(f"{path}: no {check} path skew for {clock}")
                    rows.append([corner, clock, f"timed paths, {check}", "-", "-", "-", "-",
                                 f"{report['path_skew'][check][clock]:.3f}", "-"])
        except ReportError as error:
            faults.append(str(error))
    if arguments.insertion_corner not in corners:
        faults.append(f"no report of {arguments.insertion_corner}, where the insertion delay is held")

    header = ["corner", "clock", "level", "pins", "min", "mean", "max", "skew", "target"]
    widths = [max(len(row[at]) for row in [header] + rows) for at in range(len(header))]
    table = ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in [header] + rows]
    text = "\n".join(table + [""] + [f"fault: {fault}" for fault in faults] + [f"miss: {miss}" for miss in misses])
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text + "\n")

    if faults:
        print(f"FAIL clock tree: {len(faults)} reports missing or unreadable")
        return 2
    if misses:
        print(f"FAIL clock tree: {len(misses)} figures miss their targets")
        return 1
    print(f"PASS clock tree: skew and insertion delay within their targets at {len(corners)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
