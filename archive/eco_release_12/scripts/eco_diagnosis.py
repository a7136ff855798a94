#!/usr/bin/env python3
import argparse
import csv
import os
import re
import statistics
import sys

PIN_ROW = re.compile(r"^\s*(?P<numbers>(?:-?\d+(?:\.\d+)?\s+)+)(?P<edge>[\^v])\s+(?P<pin>\S+)"
                     r"\s+\((?P<cell>[^)]+)\)\s*$")
NET_ROW = re.compile(r"^\s+(?P<net>\S+) \(net\)\s*$")
LABEL_ROW = re.compile(r"^\s*(?P<numbers>(?:-?\d+\.\d+\s+)+)(?P<label>[a-z].*?)\s*$")
CLOCK_EDGE = re.compile(r"^clock \S+ \((rise|fall) edge\)$")
HEADER = re.compile(r"^(clock_path|path) (\S+) (\S+)(?: (-?\d+\.\d+))?$")


class DiagnosisError(Exception):
    pass


# INPUT FILES
def read_table(path, key=None):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise DiagnosisError(f"{path}: missing or empty")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise DiagnosisError(f"{path}: no rows")
    if key is None:
        return rows
    return {row[key]: row for row in rows}


def read_summary(path):
    if not os.path.isfile(path):
        raise DiagnosisError(f"{path}: missing")
    values = {}
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if parts:
                values[parts[0]] = parts[1:]
    if "end" not in values:
        raise DiagnosisError(f"{path}: no end line (the session ended early)")
    return values


def parse_report(text):
    """Rows of one report_checks path, in order: pins, nets and labelled times."""
    rows = []
    for line in text.splitlines():
        match = PIN_ROW.match(line)
        if match:
            numbers = [float(value) for value in match.group("numbers").split()]
            row = {"type": "pin", "pin": match.group("pin"), "cell": match.group("cell"),
                   "edge": match.group("edge"), "delay": numbers[-2], "time": numbers[-1]}
            if len(numbers) >= 3:
                row["slew"] = numbers[-3]
            if len(numbers) >= 4:
                row["cap"] = numbers[-4]
            if len(numbers) == 5:
                row["fanout"] = int(numbers[0])
            rows.append(row)
            continue
        match = NET_ROW.match(line)
        if match:
            rows.append({"type": "net", "net": match.group("net")})
            continue
        match = LABEL_ROW.match(line)
        if match:
            numbers = [float(value) for value in match.group("numbers").split()]
            rows.append({"type": "label", "label": match.group("label"), "value": numbers[0],
                         "time": numbers[-1]})
    return rows


def read_reports(path):
    """Sections of a report file, each headed by a clock_path or path line."""
    if not os.path.isfile(path):
        raise DiagnosisError(f"{path}: missing")
    sections = []
    current = None
    with open(path) as handle:
        for line in handle:
            match = HEADER.match(line.rstrip("\n"))
            if match:
                current = {"kind": match.group(1), "first": match.group(2), "second": match.group(3),
                           "slack": float(match.group(4)) if match.group(4) else None, "text": []}
                sections.append(current)
            elif current is not None:
                current["text"].append(line)
    if not sections:
        raise DiagnosisError(f"{path}: no paths")
    for section in sections:
        section["rows"] = parse_report("".join(section["text"]))
        if not any(row["type"] == "pin" for row in section["rows"]):
            raise DiagnosisError(f"{path}: path {section['first']} {section['second']} has no stages")
    return sections


def read_coupling(path, wanted):
    """Ground and coupling capacitance in fF of the wanted nets of a SPEF, coupling split by neighbour."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise DiagnosisError(f"{path}: missing or empty")
    names = {}
    scale = None
    found = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                parts = line.split()
                name = names.get(parts[1], parts[1]).replace("\\", "")
                current = name if name in wanted else None
                if current:
                    found[current] = {"ground": 0.0, "neighbours": {}}
                section = None
            elif re.match(r"^\*\d+ \S", line) and current is None and section is None:
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif current is not None:
                if line.startswith("*CAP"):
                    section = "cap"
                elif line.startswith("*RES") or line.startswith("*CONN"):
                    section = None
                elif line.startswith("*END"):
                    current = None
                    section = None
                elif section == "cap":
                    parts = line.split()
                    if len(parts) == 3:
                        found[current]["ground"] += float(parts[2])
                    elif len(parts) == 4:
                        other = parts[2].rsplit(":", 1)[0]
                        other = names.get(other, other).replace("\\", "")
                        neighbours = found[current]["neighbours"]
                        neighbours[other] = neighbours.get(other, 0.0) + float(parts[3])
    if scale is None:
        raise DiagnosisError(f"{path}: no C_UNIT line")
    for entry in found.values():
        entry["ground"] *= scale
        entry["neighbours"] = {name: value * scale for name, value in entry["neighbours"].items()}
    return found


# PATH PIECES
def launch_rows(rows):
    """Pin and net rows of the launch clock and data path, up to the data arrival time."""
    found = []
    for row in rows:
        if row["type"] == "label" and row["label"] == "data arrival time":
            return found
        if row["type"] in ("pin", "net"):
            found.append(row)
    raise DiagnosisError("path without a data arrival time")


def clock_stages(rows, register):
    """The launch clock path up to the register's clock pin, one entry per pin with its net."""
    stages = []
    for row in launch_rows(rows):
        if row["type"] == "net":
            if stages:
                stages[-1]["net"] = row["net"]
            continue
        stages.append(dict(row))
        if row["pin"] == register:
            return stages
    raise DiagnosisError(f"clock path does not reach {register}")


def label(rows, name, occurrence=0):
    found = [row for row in rows if row["type"] == "label" and row["label"].startswith(name)]
    if len(found) <= occurrence:
        raise DiagnosisError(f"path has no '{name}' line")
    return found[occurrence]


def split_path(section):
    """Launch clock, data stages and the capture side of one setup path."""
    rows = section["rows"]
    start = section["first"]
    pieces = launch_rows(rows)
    pins = [row for row in pieces if row["type"] == "pin"]
    names = [row["pin"] for row in pins]
    if start not in names:
        raise DiagnosisError(f"path from {start} does not list its startpoint")
    first = names.index(start)
    # A register's path starts at its output, so the launch clock ends at the pin before it.
    if first > 0 and pins[first - 1]["pin"].rsplit("/", 1)[0] == start.rsplit("/", 1)[0]:
        launch = pins[first - 1]["time"]
    else:
        launch = pins[first]["time"] - pins[first]["delay"]
    data = []
    for row in pieces[pieces.index(pins[first]):]:
        if row["type"] == "net":
            if data:
                data[-1]["net"] = row["net"]
        else:
            data.append(dict(row))
    capture_clock = None
    past_arrival = False
    for row in rows:
        if row["type"] == "label" and row["label"] == "data arrival time":
            past_arrival = True
        if past_arrival and row["type"] == "pin":
            capture_clock = row
    edges = [row for row in rows if row["type"] == "label" and CLOCK_EDGE.match(row["label"])]
    period = edges[1]["time"] if len(edges) > 1 else None
    result = {
        "start": start, "end": section["second"], "slack": label(rows, "slack")["time"],
        "launch": launch, "data": data,
        "arrival": label(rows, "data arrival time")["time"],
        "required": label(rows, "data required time")["time"],
        "capture": capture_clock["time"] if capture_clock else None,
        "period": period,
    }
    for name, key in (("clock uncertainty", "uncertainty"), ("clock reconvergence pessimism", "crpr"),
                      ("library setup time", "setup"), ("output external delay", "external")):
        found = [row for row in rows if row["type"] == "label" and row["label"] == name]
        result[key] = found[-1]["value"] if found else 0.0
    return result


def data_stages(path, instances, nets, before_instances):
    """One entry per driving pin of the data path: the cell's delay and the wire after it."""
    stages = []
    pins = path["data"]
    for index, row in enumerate(pins):
        if "fanout" not in row:
            continue
        instance = row["pin"].rsplit("/", 1)[0] if "/" in row["pin"] else row["pin"]
        following = pins[index + 1] if index + 1 < len(pins) else None
        wire_delay = following["delay"] if following and "fanout" not in following else 0.0
        place = instances.get(instance)
        net = row.get("net", "")
        stages.append({
            "instance": instance, "master": row["cell"], "pin": row["pin"],
            "x": place["x"] if place else "-", "y": place["y"] if place else "-",
            "net": net, "wire": nets[net]["wire"] if net in nets else "-",
            "fanout": row.get("fanout", "-"), "cap": row.get("cap"), "slew": row.get("slew"),
            "cell_delay": row["delay"], "wire_delay": wire_delay,
            "new": bool(before_instances is not None and place and instance not in before_instances),
        })
    return stages


# FORMATTING
def table(headers, rows):
    lines = ["| " + " | ".join(headers) + " |", "|" + "|".join("---" for _ in headers) + "|"]
    for row in rows:
        lines.append("| " + " | ".join(str(value) for value in row) + " |")
    return "\n".join(lines)


def ps(value):
    return "-" if value is None else f"{value * 1000:.1f}"


def ns(value):
    return "-" if value is None else f"{value:.4f}"


def ff(value):
    return "-" if value is None else f"{value * 1000:.1f}"


def short(name, width=48):
    return name if len(name) <= width else name[:20] + "…" + name[-(width - 21):]


# CLOCK NETWORK
class ClockTree:
    def __init__(self, folder):
        self.nets = read_table(os.path.join(folder, "clock_nets.tsv"), "net")
        self.loads = {}
        for row in read_table(os.path.join(folder, "clock_loads.tsv")):
            self.loads.setdefault(row["net"], {})[row["pin"]] = row
        self.driven = {}
        for name, row in self.nets.items():
            self.driven[row["driver"].rsplit("/", 1)[0]] = name
        self.groups = {}
        self.depth = {}
        for name, row in self.nets.items():
            if row["master"] == "port":
                self._walk(name, 0)

    def _walk(self, net, depth):
        self.depth[net] = depth
        found = set()
        for pin, load in self.loads.get(net, {}).items():
            instance = pin.rsplit("/", 1)[0]
            if load["kind"] == "stage" and instance in self.driven:
                found |= self._walk(self.driven[instance], depth + 1)
            else:
                found.add(group_of(instance))
        self.groups[net] = found
        return found


def group_of(instance):
    match = re.match(r"^(g_oam\[\d\])\.", instance)
    if match:
        return match.group(1)
    match = re.match(r"^(u_port\d)$", instance)
    if match:
        return match.group(1)
    return "top"


def bank_of(pin):
    return re.sub(r"\[\d+\]\$.*$", "", pin.rsplit("/", 1)[0])


def mean(values):
    return sum(values) / len(values) if values else None


def clock_section(before, after, register, corner, before_tree, after_tree, spefs=None):
    lines = [f"### Clock path of `{register}` at {corner}", ""]
    paths = {}
    for side, folder in (("before", before), ("after", after)):
        sections = read_reports(os.path.join(folder, "clock_paths.rpt"))
        found = {}
        for section in sections:
            if section["first"] == register:
                found[section["second"]] = clock_stages(section["rows"], register)
        if set(found) != {"max", "min"}:
            raise DiagnosisError(f"{folder}/clock_paths.rpt: no late and early clock path of {register}")
        paths[side] = found
    order = [stage["pin"] for stage in paths["after"]["max"]]
    for stage in paths["before"]["max"]:
        if stage["pin"] not in order:
            order.append(stage["pin"])
    lookup = {side: {kind: {stage["pin"]: stage for stage in paths[side][kind]} for kind in ("max", "min")}
              for side in paths}
    trees = {"before": before_tree, "after": after_tree}
    rows = []
    for pin in order:
        cells = []
        for side in ("before", "after"):
            late = lookup[side]["max"].get(pin)
            early = lookup[side]["min"].get(pin)
            if late is None:
                cells.append(["-"] * 6)
                continue
            arrival = (late["time"] + early["time"]) / 2 if early else None
            cells.append([ps(late["delay"]), ns(late["time"]), ns(arrival), ps(late.get("slew")),
                          ff(late.get("cap")) if "cap" in late else "", late.get("fanout", "")])
        late_before = lookup["before"]["max"].get(pin)
        late_after = lookup["after"]["max"].get(pin)
        change = ps(late_after["delay"] - late_before["delay"]) if late_before and late_after else "-"
        stage = late_after or late_before
        kind = "cell" if "fanout" in stage or stage["cell"] == "in" else "wire"
        net = stage.get("net", "")
        rows.append([f"`{short(pin, 60)}`", stage["cell"], kind, *cells[0], *cells[1], change,
                     f"`{short(net, 50)}`" if net else ""])
    headers = ["pin", "cell", "arc", "delay 1.1 (ps)", "late 1.1", "mean 1.1", "slew 1.1 (ps)",
               "load 1.1 (fF)", "fanout 1.1", "delay 1.2 (ps)", "late 1.2", "mean 1.2", "slew 1.2 (ps)",
               "load 1.2 (fF)", "fanout 1.2", "delay change (ps)", "net driven"]
    lines += [table(headers, rows), ""]

    # Loads and wires of the nets on the path
    net_rows = []
    added = []
    for pin in order:
        stage = lookup["after"]["max"].get(pin) or lookup["before"]["max"].get(pin)
        net = stage.get("net")
        if not net:
            continue
        old = before_tree.nets.get(net)
        new = after_tree.nets.get(net)
        if old is None or new is None:
            net_rows.append([f"`{net}`", "only in " + ("1.2" if old is None else "1.1")] + ["-"] * 7)
            continue
        net_rows.append([f"`{short(net, 60)}`", old["fanout"], new["fanout"], old["pin_cap"], new["pin_cap"],
                         old["wire_cap"], new["wire_cap"], old["wire"], new["wire"],
                         f"{float(new['total_cap']) - float(old['total_cap']):+.2f}"])
        old_loads = before_tree.loads.get(net, {})
        for load_pin, load in after_tree.loads.get(net, {}).items():
            if load_pin not in old_loads:
                added.append([f"`{short(net, 50)}`", f"`{load_pin}`", load["master"], load["pin_cap"],
                              f"{load['x']}, {load['y']}"])
        for load_pin, load in old_loads.items():
            if load_pin not in after_tree.loads.get(net, {}):
                added.append([f"`{short(net, 50)}`", f"`{load_pin}` (removed)", load["master"],
                              f"-{load['pin_cap']}", f"{load['x']}, {load['y']}"])
    lines += ["Nets of the path, sign-off's extraction (capacitance in fF, wire in um):", "",
              table(["net", "fanout 1.1", "fanout 1.2", "pins 1.1", "pins 1.2", "wire cap 1.1", "wire cap 1.2",
                     "wire 1.1", "wire 1.2", "total change"], net_rows), ""]
    if added:
        lines += ["Loads that the ECO added to or took from these nets:", "",
                  table(["net", "load pin", "master", "pin cap (fF)", "x, y (um)"], added), ""]
    else:
        lines += ["The ECO added no load pin to the nets of this path.", ""]
    if spefs:
        path_nets = [stage.get("net") for pin in order
                     for stage in [lookup["after"]["max"].get(pin) or lookup["before"]["max"].get(pin)]
                     if stage.get("net")]
        lines += coupling_section(path_nets, spefs, before, after)
    return lines


def coupling_section(path_nets, spefs, before, after):
    wanted = set(path_nets)
    old = read_coupling(spefs[0], wanted)
    new = read_coupling(spefs[1], wanted)
    old_nets = read_table(os.path.join(before, "nets.tsv"), "net")
    new_nets = read_table(os.path.join(after, "nets.tsv"), "net")
    old_cells = read_table(os.path.join(before, "instances.tsv"), "name")
    rows = []
    neighbours = []
    for net in path_nets:
        if net not in old or net not in new:
            continue
        old_coupled = sum(old[net]["neighbours"].values())
        new_coupled = sum(new[net]["neighbours"].values())
        rows.append([f"`{short(net, 60)}`", f"{old[net]['ground']:.2f}", f"{new[net]['ground']:.2f}",
                     f"{old_coupled:.2f}", f"{new_coupled:.2f}",
                     f"{new[net]['ground'] + new_coupled - old[net]['ground'] - old_coupled:+.2f}"])
        gains = sorted(((value - old[net]["neighbours"].get(other, 0.0), other)
                        for other, value in new[net]["neighbours"].items()), reverse=True)
        for gain, other in gains:
            if gain < 0.5:
                break
            if other == net:
                continue
            # A coupling node can also be an instance pin, named by the instance alone.
            if other in new_nets:
                driver = new_nets[other]
                state = "net of release 1.1" if other in old_nets else "new net"
                source = driver["driver"]
                instance = source.rsplit("/", 1)[0]
                master, wire = driver["master"], driver["wire"]
            else:
                state, source, instance, master, wire = "cell pin", other, other, "-", "-"
            origin = "cell of release 1.1" if instance in old_cells or master == "port" else "new cell"
            neighbours.append([f"`{short(net, 50)}`", f"`{other}`", f"{gain:+.2f}", state,
                               f"`{source}` ({master}, {origin})", wire])
    lines = ["Wire capacitance of the path's nets split into ground and coupling, from the two SPEFs (fF, "
             "scaled by their C_UNIT):", "",
             table(["net", "ground 1.1", "ground 1.2", "coupling 1.1", "coupling 1.2", "total change"], rows), ""]
    if neighbours:
        lines += ["Neighbours that gained 0.5 fF or more of coupling to a net of the path, with their driver and "
                  "routed length (um):", "",
                  table(["net of the path", "neighbour", "gain (fF)", "neighbour is", "driven by", "wire"],
                        neighbours), ""]
    return lines


def clock_net_changes(before_tree, after_tree, before_registers, after_registers, threshold):
    rows = []
    for net, old in before_tree.nets.items():
        new = after_tree.nets.get(net)
        if new is None:
            rows.append({"net": net, "groups": before_tree.groups.get(net, set()), "depth": before_tree.depth.get(net),
                         "removed": True})
            continue
        old_loads = before_tree.loads.get(net, {})
        new_loads = after_tree.loads.get(net, {})
        total = float(new["total_cap"]) - float(old["total_cap"])
        if abs(total) < threshold and set(old_loads) == set(new_loads):
            continue
        common = [pin for pin in old_loads if pin in new_loads]
        shift = mean([float(new_loads[pin]["mean"]) - float(old_loads[pin]["mean"]) for pin in common])
        below = registers_below(before_tree, net)
        register_shift = mean([after_registers[pin] - before_registers[pin] for pin in below
                               if pin in after_registers and pin in before_registers])
        rows.append({
            "net": net, "driver": old["driver"], "master": old["master"],
            "groups": before_tree.groups.get(net, set()), "depth": before_tree.depth.get(net),
            "fanout": (int(old["fanout"]), int(new["fanout"])),
            "pin_cap": float(new["pin_cap"]) - float(old["pin_cap"]),
            "wire_cap": float(new["wire_cap"]) - float(old["wire_cap"]),
            "total_cap": total, "old_total": float(old["total_cap"]),
            "wire": float(new["wire"]) - float(old["wire"]),
            "added": sorted(set(new_loads) - set(old_loads)),
            "dropped": sorted(set(old_loads) - set(new_loads)),
            "sink_shift": shift, "register_shift": register_shift, "registers": len(below),
            "removed": False,
        })
    return rows


def registers_below(tree, net, seen=None):
    found = []
    for pin, load in tree.loads.get(net, {}).items():
        instance = pin.rsplit("/", 1)[0]
        if load["kind"] == "stage" and instance in tree.driven:
            found += registers_below(tree, tree.driven[instance])
        elif load["kind"] == "sink":
            found.append(pin)
    return found


def register_means(folder):
    return {row["pin"]: float(row["mean"]) for row in read_table(os.path.join(folder, "registers.tsv"))
            if row["clock"] == "clk" and row["kind"] == "register"}


def timing(args):
    lines = ["# Release 1.2 against release 1.1: clock and setup", ""]
    registers = args.registers.split()
    main = args.corners[0]
    for corner in args.corners:
        before = os.path.join(args.before, corner)
        after = os.path.join(args.after, corner)
        summaries = {side: read_summary(os.path.join(folder, "summary.rpt"))
                     for side, folder in (("1.1", before), ("1.2", after))}
        lines += [f"## {corner}", ""]
        lines.append(table(["release", "setup WNS (ns)", "earliest top register", "arrival", "latest top register",
                            "arrival", "top skew"],
                           [[side, values["setup_wns"][0], f"`{values['earliest'][0]}`", values["earliest"][1],
                             f"`{values['latest'][0]}`", values["latest"][1], values["skew"][0]]
                            for side, values in summaries.items()]))
        lines.append("")
        before_tree = ClockTree(before)
        after_tree = ClockTree(after)
        spefs = (args.before_spef, args.after_spef) if corner == main and args.before_spef else None
        for register in registers:
            lines += clock_section(before, after, register, corner, before_tree, after_tree, spefs)

        before_means = register_means(before)
        after_means = register_means(after)
        changes = clock_net_changes(before_tree, after_tree, before_means, after_means, args.cap_threshold)
        rises = sorted(((after_means[pin] - before_means[pin], pin) for pin in before_means if pin in after_means),
                       reverse=True)
        write_changes(os.path.join(args.out, f"clock_nets_{corner}.tsv"), changes)
        write_rises(os.path.join(args.out, f"register_shift_{corner}.tsv"), rises)
        if corner != main:
            risen = [item for item in rises if item[0] > args.rise_limit]
            lines += [f"Clock nets of release 1.1 whose load changed by {args.cap_threshold} fF or more, or whose "
                      f"loads changed: {len(changes)}. Top registers later by more than "
                      f"{args.rise_limit * 1000:.0f} ps: {len(risen)}.", ""]
            continue
        lines += changes_section(changes, args.cap_threshold)
        lines += rises_section(rises, args.rise_limit)

    lines += setup_section(args, main)
    with open(os.path.join(args.out, "timing.md"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {os.path.join(args.out, 'timing.md')}")


def write_changes(path, changes):
    with open(path, "w") as handle:
        handle.write("net\tdriver\tmaster\tgroups\tdepth\tfanout_before\tfanout_after\tpin_cap\twire_cap\t"
                     "total_cap\twire\tsink_shift\tregister_shift\tregisters\tadded\tdropped\n")
        for row in changes:
            if row["removed"]:
                handle.write(f"{row['net']}\tremoved\n")
                continue
            handle.write("\t".join(str(value) for value in (
                row["net"], row["driver"], row["master"], ",".join(sorted(row["groups"])), row["depth"],
                row["fanout"][0], row["fanout"][1], f"{row['pin_cap']:.2f}", f"{row['wire_cap']:.2f}",
                f"{row['total_cap']:.2f}", f"{row['wire']:.1f}", ns(row["sink_shift"]), ns(row["register_shift"]),
                row["registers"], " ".join(row["added"]), " ".join(row["dropped"]))) + "\n")


def write_rises(path, rises):
    with open(path, "w") as handle:
        handle.write("pin\tshift\n")
        for shift, pin in rises:
            handle.write(f"{pin}\t{shift:.4f}\n")


def changes_section(changes, threshold):
    lines = [f"### Clock nets of release 1.1 whose load changed", "",
             f"Every clock net of release 1.1, from the clock ports down, whose total capacitance on sign-off's "
             f"extraction changed by {threshold} fF or more, or which gained or lost a load pin. Capacitance in fF, "
             "wire in um, shifts in ps (mean of early and late arrival at the net's own loads present in both, "
             "and at the registers below it).", ""]
    strips = sorted({group for row in changes for group in row["groups"] if group.startswith("g_oam")})
    for strip in strips + ["top"]:
        rows = [row for row in changes if not row["removed"] and
                ((strip in row["groups"]) if strip != "top" else not any(g.startswith("g_oam") for g in row["groups"]))]
        rows.sort(key=lambda row: (row["depth"] if row["depth"] is not None else 99, row["net"]))
        if not rows:
            continue
        title = f"Nets above {strip}'s registers" if strip != "top" else "Nets above no OAM strip"
        lines += [f"{title} ({len(rows)}):", ""]
        body = []
        for row in rows:
            others = sorted(row["groups"] - {strip})
            body.append([f"`{short(row['net'], 56)}`", row["depth"], row["master"],
                         f"{row['fanout'][0]}→{row['fanout'][1]}", f"{row['old_total']:.1f}",
                         f"{row['pin_cap']:+.2f}", f"{row['wire_cap']:+.2f}", f"{row['total_cap']:+.2f}",
                         f"{row['wire']:+.1f}", ps(row["sink_shift"]), ps(row["register_shift"]),
                         row["registers"], len(row["added"]), ", ".join(others) if others else ""])
        lines += [table(["net", "level", "driver", "fanout", "load 1.1", "pins", "wire cap", "total", "wire",
                         "loads' shift", "registers' shift", "registers", "new loads", "also serves"], body), ""]
    removed = [row["net"] for row in changes if row["removed"]]
    if removed:
        lines += ["Clock nets of release 1.1 that the ECO removed: " + ", ".join(f"`{net}`" for net in removed), ""]
    return lines


def rises_section(rises, limit):
    risen = [(shift, pin) for shift, pin in rises if shift > limit]
    lines = [f"### Top registers later by more than {limit * 1000:.0f} ps", ""]
    if not risen:
        return lines + ["None.", ""]
    banks = {}
    for shift, pin in risen:
        banks.setdefault(bank_of(pin), []).append(shift)
    body = [[f"`{bank}`", len(shifts), ps(min(shifts)), ps(max(shifts))]
            for bank, shifts in sorted(banks.items(), key=lambda item: -max(item[1]))]
    lines += [f"{len(risen)} of {len(rises)} top registers, by register bank (shift of the mean arrival in ps):", "",
              table(["bank", "registers", "least", "most"], body), ""]
    return lines


# SETUP
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")


def setup_section(args, corner):
    before = os.path.join(args.before, corner)
    after = os.path.join(args.after, corner)
    instances = {side: read_table(os.path.join(folder, "instances.tsv"), "name")
                 for side, folder in (("before", before), ("after", after))}
    nets = {side: read_table(os.path.join(folder, "nets.tsv"), "net")
            for side, folder in (("before", before), ("after", after))}
    clocks = {side: read_table(os.path.join(folder, "registers.tsv"), "pin")
              for side, folder in (("before", before), ("after", after))}
    lines = [f"## Setup paths at {corner}", ""]

    paths = [split_path(section) for section in read_reports(os.path.join(after, "setup_paths.rpt"))]
    summary = []
    detail = []
    for number, path in enumerate(paths, 1):
        stages = data_stages(path, instances["after"], nets["after"], instances["before"])
        new = sum(1 for stage in stages if stage["new"])
        wire = sum(float(stage["wire"]) for stage in stages if stage["wire"] != "-")
        summary.append([number, f"`{path['start']}`", f"`{path['end']}`", ns(path["slack"]), len(stages), new,
                        f"{wire:.0f}", ns(path["launch"]), ns(path["capture"])])
        detail += [f"## Path {number}: slack {path['slack']:.4f} ns", "",
                   f"From `{path['start']}` to `{path['end']}`, launch clock {path['launch']:.4f} ns, capture "
                   f"clock {ns(path['capture'])} ns.", "", stage_table(stages), ""]
    lines += [f"The {len(paths)} worst setup endpoints of release 1.2, one path each (wire is the routed length of "
              "the nets that the path's cells drive, in um):", "",
              table(["#", "startpoint", "endpoint", "slack", "stages", "new cells", "wire", "launch clock",
                     "capture clock"], summary), ""]
    with open(os.path.join(args.out, "setup_paths.md"), "w") as handle:
        handle.write("\n".join([f"# Worst setup paths of release 1.2 at {corner}", "",
                                 "Cell centres in um, wire of the net that the cell drives in um, delays and "
                                 "slews in ps. New marks a cell that release 1.1 lacks.", ""] + detail) + "\n")

    worst = paths[0]
    worst_stages = data_stages(worst, instances["after"], nets["after"], instances["before"])
    lines += ["Stages of the worst path (cell centre in um, wire of the net that the cell drives in um, delays "
              "and slews in ps; new marks a cell that release 1.1 lacks):", "", stage_table(worst_stages), ""]
    old_worst = split_path(read_reports(os.path.join(before, "setup_paths.rpt"))[0])
    old_stages = data_stages(old_worst, instances["before"], nets["before"], None)
    lines += [f"Release 1.1's worst path, from `{old_worst['start']}` to `{old_worst['end']}`, slack "
              f"{old_worst['slack']:.4f} ns:", "", stage_table(old_stages), ""]

    # Paths to the named endpoints in both releases
    now = {path["end"]: path for path in
           (split_path(section) for section in read_reports(os.path.join(after, "endpoint_paths.rpt")))}
    for old_path in (split_path(section) for section in read_reports(os.path.join(before, "endpoint_paths.rpt"))):
        new_path = now.get(old_path["end"])
        old_path_stages = data_stages(old_path, instances["before"], nets["before"], None)
        lines += [f"Release 1.1's path to `{old_path['end']}`, from `{old_path['start']}`, slack "
                  f"{old_path['slack']:.4f} ns:", "", stage_table(old_path_stages), ""]
        if new_path is None:
            raise DiagnosisError(f"no release 1.2 path to {old_path['end']}")
        new_path_stages = data_stages(new_path, instances["after"], nets["after"], instances["before"])
        lines += [f"The path to `{old_path['end']}` by part, release 1.1 from `{old_path['start']}` and release 1.2 "
                  f"from `{new_path['start']}` (ns, change in ps):", "",
                  parts_table(old_path, old_path_stages, new_path, new_path_stages), ""]

    lines += [f"The clocks of the worst path's registers, mean of early and late arrival and the arrival that "
              "the path takes (late at launch, early at capture), in ns:", "",
              clock_table(worst, clocks), ""]
    return lines


def stage_table(stages):
    rows = []
    for stage in stages:
        rows.append([f"`{short(stage['instance'], 52)}`", stage["master"], f"{stage['x']}, {stage['y']}",
                     stage["fanout"], f"`{short(stage['net'], 40)}`" if stage["net"] else "", stage["wire"],
                     ps(stage["cell_delay"]), ps(stage["wire_delay"]), ps(stage["slew"]),
                     "new" if stage["new"] else ""])
    return table(["cell", "master", "x, y", "fanout", "net driven", "wire", "cell delay", "wire delay", "slew", ""],
                 rows)


def parts(path, stages):
    first, rest = stages[0], stages[1:]
    found = {
        "launch clock (late)": path["launch"],
        "clock to output of the startpoint": first["cell_delay"],
    }
    for name, new, buffer in (("gates of release 1.1", False, False), ("buffers of release 1.1", False, True),
                              ("new gates", True, False), ("new buffers and inverters", True, True)):
        found[name] = sum(stage["cell_delay"] for stage in rest
                          if stage["new"] == new and bool(BUFFER.match(stage["master"])) == buffer)
    found["wires after cells of release 1.1"] = sum(stage["wire_delay"] for stage in stages if not stage["new"])
    found["wires after new cells"] = sum(stage["wire_delay"] for stage in stages if stage["new"])
    found["data arrival"] = path["arrival"]
    found["capture clock (early, less the period)"] = (path["capture"] - path["period"]) \
        if path["period"] is not None and path["capture"] is not None else None
    found["clock reconvergence pessimism"] = path["crpr"]
    found["setup time"] = path["setup"]
    found["uncertainty"] = path["uncertainty"]
    found["data required"] = path["required"]
    found["slack"] = path["slack"]
    found["routed wire (um)"] = sum(float(stage["wire"]) for stage in stages if stage["wire"] != "-") / 1000.0
    return found


def parts_table(old_path, old_stages, new_path, new_stages):
    old = parts(old_path, old_stages)
    new = parts(new_path, new_stages)
    rows = []
    for name in old:
        if name == "routed wire (um)":
            rows.append([name, f"{old[name] * 1000:.0f}", f"{new[name] * 1000:.0f}",
                         f"{(new[name] - old[name]) * 1000:+.0f}"])
            continue
        change = ps(new[name] - old[name]) if old[name] is not None and new[name] is not None else "-"
        rows.append([name, ns(old[name]), ns(new[name]), change])
    return table(["part", "1.1", "1.2", "change"], rows)


def clock_table(path, clocks):
    rows = []
    for role, pin, side in (("launch", path["start"], "late"), ("capture", path["end"], "early")):
        register = pin.rsplit("/", 1)[0]
        clock_pin = next((name for name in clocks["after"] if name.rsplit("/", 1)[0] == register), None)
        if clock_pin is None:
            continue
        old = clocks["before"].get(clock_pin)
        new = clocks["after"][clock_pin]
        rows.append([role, f"`{clock_pin}`", old["mean"] if old else "-", new["mean"],
                     old[side] if old else "-", new[side],
                     ps(float(new[side]) - float(old[side])) if old else "-"])
    return table(["role", "clock pin", "mean 1.1", "mean 1.2", "used 1.1", "used 1.2", "change (ps)"], rows)


# FREE SITES
def sites(args):
    rows = read_table(os.path.join(args.before, "free_sites.tsv"))
    groups = read_table(os.path.join(args.before, "groups.tsv"))
    eco = read_table(os.path.join(args.after, "eco_cells.tsv"))
    after_rows = read_table(os.path.join(args.after, "free_sites.tsv"))
    summary = read_summary(os.path.join(args.after, "summary.rpt"))
    site_width = summary["rows"][2]
    lines = ["# Free sites beside the OAM strips", ""]
    lines += ["Groups on release 1.1's top (bounding boxes in um):", "",
              table(["strip", "group", "cells", "x0", "y0", "x1", "y1", "what"],
                    [[row["strip"], row["group"], row["cells"], row["x0"], row["y0"], row["x1"], row["y1"],
                      row["what"]] for row in groups]), ""]
    for title, data in (("Release 1.1", rows), ("Release 1.2", after_rows)):
        lines += [f"{title}: free sites in each group's box grown by the band on every side (box included). "
                  "Free counts sites under fill cells; empty counts only sites under no cell at all.", "",
                  table(["strip", "group", "band (um)", "row sites", "free", "empty", "under fill",
                         "largest gap", "at (um)", "flop places", "free under blockages"],
                        [[row["strip"], row["group"], row["band"], row["sites"], row["free"], row["empty"],
                          row["fill"], row["largest"], f"{row['largest_x']}, {row['largest_y']}", row["fitting"],
                          row["blocked"]] for row in data]), ""]
    strips = sorted({row["strip"] for row in eco})
    kinds = ["flop", "clock gate", "clock buffer", "copied logic", "start net buffer", "repair", "antenna"]
    body = []
    for strip in strips:
        cells = [row for row in eco if row["strip"] == strip]
        counts = [sum(int(row["sites"]) for row in cells if row["kind"] == kind) for kind in kinds]
        body.append([strip, len(cells), sum(int(row["sites"]) for row in cells), *counts])
    lines += ["Cells of release 1.2 that release 1.1 lacks, by strip, and the sites that they take (one site is "
              f"{site_width} um):", "",
              table(["strip", "cells", "sites", *[f"{kind} sites" for kind in kinds]], body), ""]
    body = []
    for strip in strips:
        for kind in kinds:
            cells = [row for row in eco if row["strip"] == strip and row["kind"] == kind]
            if not cells:
                continue
            distances = [float(row["distance"]) for row in cells]
            centres = [float(row["centre_distance"]) for row in cells]
            body.append([strip, kind, len(cells), f"{statistics.median(distances):.0f}", f"{max(distances):.0f}",
                         f"{statistics.median(centres):.0f}",
                         *[sum(1 for value in distances if value <= band) for band in (20, 50, 100)],
                         sum(1 for row in cells if row["how"] == "nearest")])
    lines += ["Where the ECO placed them: distance of each cell's centre from the strip's reply register box "
              "(0 inside it) and from the box's middle, in um:", "",
              table(["strip", "kind", "cells", "median", "largest", "median from middle", "within 20",
                     "within 50", "within 100", "strip by distance"], body), ""]
    with open(os.path.join(args.out, "sites.md"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {os.path.join(args.out, 'sites.md')}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    compare = commands.add_parser("timing")
    compare.add_argument("--before", required=True)
    compare.add_argument("--after", required=True)
    compare.add_argument("--corners", nargs="+", required=True)
    compare.add_argument("--registers", required=True)
    compare.add_argument("--rise-limit", type=float, default=0.020)
    compare.add_argument("--cap-threshold", type=float, default=0.5)
    compare.add_argument("--before-spef", help="SPEF of release 1.1 at the first corner, for coupling")
    compare.add_argument("--after-spef", help="SPEF of release 1.2 at the first corner")
    compare.add_argument("--out", required=True)
    free = commands.add_parser("sites")
    free.add_argument("--before", required=True)
    free.add_argument("--after", required=True)
    free.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    try:
        timing(args) if args.command == "timing" else sites(args)
    except DiagnosisError as error:
        print(f"eco_diagnosis: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
