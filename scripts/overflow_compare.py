#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

NUMBER = r"-?\d+(?:\.\d+)?"
PLACE = rf"x ({NUMBER}) ({NUMBER}) y ({NUMBER}) ({NUMBER}) region (.+)"

# Lines of the report of measure_overflow.tcl. A key marked True may appear only once.
LINES = {
    "head": (True, re.compile(r"^overflow_report (\S+)$")),
    "database": (True, re.compile(r"^database (\S+)$")),
    "threads": (True, re.compile(r"^threads (\d+)$")),
    "whole_hook": (True, re.compile(r"^whole_hook ([01])$")),
    "route_args": (True, re.compile(r"^route_args (.*)$")),
    "nets": (True, re.compile(r"^nets (\d+) routed (\d+) wires_dropped (\d+)$")),
    "wire_length": (True, re.compile(r"^wire_length_um (\d+) vias (\d+)$")),
    "overflow": (True, re.compile(r"^overflow (\d+) edges (\d+)$")),
    "layer": (False, re.compile(r"^layer (\S+) (horizontal|vertical) capacity (\d+) usage (\d+) "
                                r"overflow (\d+) edges (\d+)$")),
    "worst": (False, re.compile(rf"^worst (\d+) (horizontal|vertical) (\S+) capacity (\d+) usage (\d+) "
                                rf"overflow (\d+) nets (\d+) {PLACE}$")),
    "edge": (False, re.compile(rf"^edge (\S+) (\d+) (\d+) capacity (\d+) usage (\d+) overflow (\d+) {PLACE}$")),
    "run_time": (True, re.compile(rf"^run_time_s route ({NUMBER}) session ({NUMBER})$")),
    "end": (True, re.compile(r"^end$")),
}


class ReportError(Exception):
    pass


def parse(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    found = defaultdict(list)
    for count, line in enumerate(lines, 1):
        where = f"{path}:{count}"
        if found["end"]:
            raise ReportError(f"{where}: text after the end line")
        for key, (once, pattern) in LINES.items():
            match = pattern.match(line)
            if match:
                break
        else:
            raise ReportError(f"{where}: cannot parse '{line}'")
        if once and found[key]:
            raise ReportError(f"{where}: second {key} line")
        if count == 1 and key != "head":
            raise ReportError(f"{where}: no head line")
        found[key].append(match.groups())
    for key, (once, pattern) in LINES.items():
        if once and not found[key]:
            raise ReportError(f"{path}: no {key} line" + (" (the session ended early)" if key == "end" else ""))
    if not found["layer"]:
        raise ReportError(f"{path}: no layer lines")

    report = {"path": path, "database": found["database"][0][0], "route_args": found["route_args"][0][0]}
    nets, routed, _ = (int(value) for value in found["nets"][0])
    if routed != nets:
        raise ReportError(f"{path}: the route left nets out ({routed} of {nets} routed)")
    report["nets"] = nets
    report["wire_length"], report["vias"] = (int(value) for value in found["wire_length"][0])
    report["overflow"], report["edge_count"] = (int(value) for value in found["overflow"][0])
    report["route_time"], report["session_time"] = (float(value) for value in found["run_time"][0])

    report["layers"] = {}
    for name, direction, capacity, usage, overflow, edges in found["layer"]:
        if name in report["layers"]:
            raise ReportError(f"{path}: second layer line for {name}")
        report["layers"][name] = {"direction": direction, "capacity": int(capacity), "usage": int(usage),
                                  "overflow": int(overflow), "edges": int(edges)}

    report["edges"] = {}
    sums = defaultdict(lambda: [0, 0])
    for name, x, y, capacity, usage, overflow, x0, x1, y0, y1, region in found["edge"]:
        key = (name, int(x), int(y))
        if name not in report["layers"]:
            raise ReportError(f"{path}: edge on {name}, which has no layer line")
        if key in report["edges"]:
            raise ReportError(f"{path}: second line for the {name} edge at {x}, {y}")
        if int(overflow) <= 0 or int(overflow) != int(usage) - int(capacity):
            raise ReportError(f"{path}: the {name} edge at {x}, {y} gives overflow {overflow} for usage "
                              f"{usage} on capacity {capacity}")
        report["edges"][key] = {"capacity": int(capacity), "usage": int(usage), "overflow": int(overflow),
                                "place": f"x {x0} to {x1}, y {y0} to {y1}", "region": region}
        sums[name][0] += int(overflow)
        sums[name][1] += 1

    # The totals, the layers and the edges must tell the same story.
    for name, layer in report["layers"].items():
        if [layer["overflow"], layer["edges"]] != sums[name]:
            raise ReportError(f"{path}: {name} states {layer['overflow']} tracks on {layer['edges']} edges, "
                              f"its edge lines {sums[name][0]} on {sums[name][1]}")
    layer_overflow = sum(layer["overflow"] for layer in report["layers"].values())
    layer_edges = sum(layer["edges"] for layer in report["layers"].values())
    if (report["overflow"], report["edge_count"]) != (layer_overflow, layer_edges):
        raise ReportError(f"{path}: total of {report['overflow']} tracks on {report['edge_count']} edges, "
                          f"layers {layer_overflow} on {layer_edges}")

    report["worst"] = []
    for rank, direction, layers, capacity, usage, overflow, nets, x0, x1, y0, y1, region in found["worst"]:
        if int(rank) != len(report["worst"]) + 1:
            raise ReportError(f"{path}: worst gcell {rank} out of order")
        report["worst"].append({"direction": direction, "layers": layers, "capacity": int(capacity),
                                "usage": int(usage), "overflow": int(overflow),
                                "place": f"x {x0} to {x1}, y {y0} to {y1}", "region": region})
    if report["overflow"] and not report["worst"]:
        raise ReportError(f"{path}: overflow but no worst gcells")
    return report


def table(rows):
    widths = [max(len(row[at]) for row in rows) for at in range(len(rows[0]))]
    return ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]


def change(before, after):
    return f"{after - before:+,}"


def compare(before, after, worst_count):
    lines = [f"before: {before['database']}", f"after:  {after['database']}", ""]
    rows = [["figure", "before", "after", "change"]]
    rows.append(["overflow (tracks)", f"{before['overflow']:,}", f"{after['overflow']:,}",
                 change(before["overflow"], after["overflow"])])
    rows.append(["gcell edges over capacity", f"{before['edge_count']:,}", f"{after['edge_count']:,}",
                 change(before["edge_count"], after["edge_count"])])
    for name in before["layers"]:
        first, second = before["layers"][name], after["layers"][name]
        rows.append([f"{name} overflow (edges)", f"{first['overflow']:,} ({first['edges']:,})",
                     f"{second['overflow']:,} ({second['edges']:,})", change(first["overflow"], second["overflow"])])
    rows.append(["wire length (um)", f"{before['wire_length']:,}", f"{after['wire_length']:,}",
                 change(before["wire_length"], after["wire_length"])])
    rows.append(["vias", f"{before['vias']:,}", f"{after['vias']:,}", change(before["vias"], after["vias"])])
    rows.append(["nets routed", f"{before['nets']:,}", f"{after['nets']:,}", change(before["nets"], after["nets"])])
    rows.append(["route time (s)", f"{before['route_time']:.1f}", f"{after['route_time']:.1f}", ""])
    lines += table(rows)

    regions = defaultdict(lambda: [0, 0])
    for index, report in enumerate((before, after)):
        for edge in report["edges"].values():
            regions[edge["region"]][index] += edge["overflow"]
    moved = sorted(((second - first, second, region) for region, (first, second) in regions.items()
                    if second != first), reverse=True)
    if moved:
        lines += ["", "overflow by region where it changed"]
        lines += table([["region", "before", "after", "change"]] +
                       [[region, f"{regions[region][0]:,}", f"{second:,}", f"{rise:+,}"]
                        for rise, second, region in moved])

    worse = []
    for key, edge in after["edges"].items():
        old = before["edges"].get(key, {"overflow": 0})["overflow"]
        if edge["overflow"] > old:
            worse.append((edge["overflow"] - old, edge["overflow"], key, old, edge))
    worse.sort(key=lambda item: (-item[0], -item[1], item[2]))
    lines += ["", f"gcell edges that got worse: {len(worse):,}, the first {min(worst_count, len(worse))}"]
    if worse:
        lines += table([["layer", "gcell", "place (um)", "before", "after", "region"]] +
                       [[key[0], f"{key[1]},{key[2]}", edge["place"], str(old), str(edge["overflow"]), edge["region"]]
                        for _, _, key, old, edge in worse[:worst_count]])
    for label, report in (("before", before), ("after", after)):
        lines += ["", f"worst gcells {label} (congestion report, all layers of a direction)"]
        lines += table([["rank", "direction", "layers", "place (um)", "capacity", "usage", "overflow", "region"]] +
                       [[str(rank), item["direction"], item["layers"], item["place"], str(item["capacity"]),
                         str(item["usage"]), str(item["overflow"]), item["region"]]
                        for rank, item in enumerate(report["worst"][:worst_count], 1)])
    return lines


def measured(report):
    rows = [["figure", "value"], ["overflow (tracks)", f"{report['overflow']:,}"],
            ["gcell edges over capacity", f"{report['edge_count']:,}"]]
    for name, layer in report["layers"].items():
        rows.append([f"{name} overflow (edges)", f"{layer['overflow']:,} ({layer['edges']:,})"])
    rows += [["wire length (um)", f"{report['wire_length']:,}"], ["vias", f"{report['vias']:,}"],
             ["nets routed", f"{report['nets']:,}"], ["route time (s)", f"{report['route_time']:.1f}"]]
    return [f"database: {report['database']}", ""] + table(rows)


def main():
    parser = argparse.ArgumentParser(description="Global route overflow of two final databases, or of one "
                                     "against a recorded figure")
    parser.add_argument("reports", nargs="+", help="overflow.rpt of the earlier and the later database, or of "
                        "one database with --limit")
    parser.add_argument("--limit", type=int, help="most tracks allowed, a figure recorded from another run")
    parser.add_argument("--limit-route-args", help="route options of the run that gave the limit")
    parser.add_argument("--worst", type=int, default=20, help="edges and gcells to list")
    parser.add_argument("--out", help="comparison to write")
    arguments = parser.parse_args()
    if (arguments.limit is None) != (len(arguments.reports) == 2) or len(arguments.reports) > 2:
        parser.error("give two reports, or one report with --limit")
    if arguments.limit is not None and arguments.limit_route_args is None:
        parser.error("--limit needs --limit-route-args")

    status = 0
    try:
        reports = [parse(path) for path in arguments.reports]
        # Routes with other options or over other capacities don't measure the same thing.
        if arguments.limit is not None:
            if reports[0]["route_args"] != arguments.limit_route_args.strip():
                raise ReportError(f"the route ran with '{reports[0]['route_args']}', the limit's with "
                                  f"'{arguments.limit_route_args.strip()}'")
        else:
            before, after = reports
            if before["route_args"] != after["route_args"]:
                raise ReportError(f"the routes ran with other options: '{before['route_args']}' and "
                                  f"'{after['route_args']}'")
            capacities = [{name: (layer["direction"], layer["capacity"]) for name, layer in report["layers"].items()}
                          for report in (before, after)]
            if capacities[0] != capacities[1]:
                raise ReportError("the routes had other gcell capacities: "
                                  + ", ".join(f"{name} {capacities[0].get(name)} and {capacities[1].get(name)}"
                                              for name in sorted(set(capacities[0]) | set(capacities[1]))
                                              if capacities[0].get(name) != capacities[1].get(name)))
    except ReportError as error:
        lines = [f"fault: {error}", "FAIL overflow: the reports can't be compared"]
        status = 2
    else:
        if arguments.limit is not None:
            after = reports[0]
            lines = measured(after)
            if after["overflow"] > arguments.limit:
                lines.append(f"FAIL overflow: {after['overflow']:,} tracks, above the limit of "
                             f"{arguments.limit:,}")
                status = 1
            else:
                lines.append(f"PASS overflow: {after['overflow']:,} tracks, not above the limit of "
                             f"{arguments.limit:,}")
        else:
            lines = compare(before, after, arguments.worst)
            if after["overflow"] > before["overflow"]:
                lines.append(f"FAIL overflow: {after['overflow']:,} tracks after, above the {before['overflow']:,} before")
                status = 1
            else:
                lines.append(f"PASS overflow: {after['overflow']:,} tracks after, not above the "
                             f"{before['overflow']:,} before")

    text = "\n".join(lines)
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
