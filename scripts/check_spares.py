#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from collections import Counter

FLOP = re.compile(r"^sg13g2_s?df\w*$")
CHAIN_BUFFER = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
CLOCK_BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
TIE = {"sg13g2_tielo": "low", "sg13g2_tiehi": "high"}
# The flops' pins other than CLK, and the level that they are tied to
FLOP_TIES = {"D": "low", "SCD": "low", "SCE": "low", "RESET_B": "high"}
ROTATED = {"E", "W", "FE", "FW"}


class CheckError(Exception):
    pass


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")


# SETTINGS
def read_settings(path, names):
    """Values of make variables, with continued lines joined."""
    values = {}
    text = read_text(path).replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if match and match.group(1) in names:
            values[match.group(1)] = " ".join(match.group(2).split())
    missing = [name for name in names if not values.get(name)]
    if missing:
        raise CheckError(f"{path}: no {', '.join(missing)}")
    return values


def parse_mix(text):
    mix = {}
    for entry in text.split():
        match = re.match(r"^(\w+):(\d+)$", entry)
        if not match or int(match.group(2)) < 1:
            raise CheckError(f"bad SPARE_CELLS entry '{entry}'")
        mix[match.group(1)] = mix.get(match.group(1), 0) + int(match.group(2))
    return mix


def parse_groups(text):
    named = {}
    for match in re.finditer(r"\{([^{}]*)\}", text):
        words = match.group(1).split()
        if len(words) < 2 or not re.match(r"^\w+$", words[0]) or words[0] in named:
            raise CheckError(f"bad SPARE_GROUPS entry '{match.group(1)}'")
        named[words[0]] = words[1:]
    if re.sub(r"\{[^{}]*\}", "", text).strip() or not named:
        raise CheckError(f"can't read SPARE_GROUPS '{text}'")
    return named


def pattern_regexp(pattern):
    return re.compile("^" + ".*".join(re.escape(piece) for piece in pattern.split("*")) + "$")


def register_name(name):
    return re.sub(r"\[\d+\]$", "", re.sub(r"\$.*$", "", name))


# LEF
def read_lef(paths):
    """Masters by name: size in microns and pins with their direction and use."""
    masters = {}
    for path in paths:
        master = pin = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                master = masters[words[1]] = {"size": None, "pins": {}}
            elif master is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                if len(words) < 4 or words[2] != "BY":
                    raise CheckError(f"{path}:{number}: can't read '{line.strip()}'")
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = master["pins"][words[1]] = {"direction": None, "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if pin is not None and words[1] in master["pins"]:
                    pin = None
                elif pin is None:
                    master = None
    for name, master in masters.items():
        if master["size"] is None:
            raise CheckError(f"LEF master {name} has no size")
    if not masters:
        raise CheckError(f"no masters in {' '.join(paths)}")
    return masters


# DEF
class Layout:
    def __init__(self):
        self.scale = None
        self.components = {}   # name -> (master, x, y, orientation) in dbu, or (master, None, None, None)
        self.nets = {}         # name -> [(component or "PIN", pin)]
        self.net_of = {}       # (component, pin) -> net
        self.ports = {}        # name -> direction


# Sections that the check has no use for, and single lines outside sections
SKIPPED = {"SPECIALNETS", "BLOCKAGES", "GROUPS", "REGIONS", "VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS",
           "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES"}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "TECHNOLOGY",
          "HISTORY"}


def statements(lines, path, section, connections_only=False):
    """Statements of a section, each as its words and first line number, up to END section. With
    connections_only, the words after the first '+' are dropped, which skips the wiring of routed nets."""
    words = []
    start = None
    cut = False
    for number, line in lines:
        items = line.split()
        if not items:
            continue
        if not words and items[0] == "END":
            if items[1:] != [section]:
                raise CheckError(f"{path}:{number}: expected END {section}, found '{line.strip()}'")
            return
        if not words:
            if items[0] != "-":
                raise CheckError(f"{path}:{number}: can't read '{line.strip()}' in {section}")
            start = number
            cut = False
        if not cut:
            if connections_only and "+" in items:
                items = items[:items.index("+")] + (["+", ";"] if items[-1] == ";" else ["+"])
                cut = True
            words.extend(items)
        if items[-1] == ";":
            yield words, start
            words = []
    raise CheckError(f"{path}: {section} has no END")


def read_def(path):
    layout = Layout()
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")
    lines = ((number, line) for number, line in enumerate(handle, 1))
    sections = set()
    with handle:
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#") or words[0] in HEADER or words == ["END", "DESIGN"]:
                continue
            if words[0] == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) < 4 or not words[3].isdigit():
                    raise CheckError(f"{path}:{number}: can't read '{line.strip()}'")
                layout.scale = int(words[3])
            elif words[0] == "COMPONENTS":
                sections.add("COMPONENTS")
                for items, start in statements(lines, path, "COMPONENTS"):
                    read_component(layout, items, f"{path}:{start}")
            elif words[0] == "PINS":
                sections.add("PINS")
                for items, start in statements(lines, path, "PINS"):
                    read_port(layout, items, f"{path}:{start}")
            elif words[0] == "NETS":
                sections.add("NETS")
                for items, start in statements(lines, path, "NETS", connections_only=True):
                    read_net(layout, items, f"{path}:{start}")
            elif words[0] in SKIPPED:
                for number, line in lines:
                    if line.split()[:2] == ["END", words[0]]:
                        break
                else:
                    raise CheckError(f"{path}: {words[0]} has no END")
            else:
                raise CheckError(f"{path}:{number}: can't read '{line.strip()}'")
    if layout.scale is None:
        raise CheckError(f"{path}: no UNITS line")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in sections:
            raise CheckError(f"{path}: no {section} section")
    return layout


def read_component(layout, items, where):
    if len(items) < 4 or items[0] != "-":
        raise CheckError(f"{where}: can't read component '{' '.join(items)}'")
    name, master = items[1].replace("\\", ""), items[2]
    place = (master, None, None, None)
    for index, word in enumerate(items):
        if word in ("PLACED", "FIXED", "COVER"):
            try:
                if items[index + 1] != "(" or items[index + 4] != ")":
                    raise ValueError
                place = (master, int(items[index + 2]), int(items[index + 3]), items[index + 5])
            except (IndexError, ValueError):
                raise CheckError(f"{where}: can't read the place of {name}")
    layout.components[name] = place


def read_port(layout, items, where):
    name = items[1].replace("\\", "")
    for index, word in enumerate(items[:-1]):
        if word == "DIRECTION":
            layout.ports[name] = items[index + 1]
    if name not in layout.ports:
        raise CheckError(f"{where}: port {name} has no direction")


def read_net(layout, items, where):
    name = items[1].replace("\\", "")
    pins = []
    index = 2
    while index < len(items) and items[index] == "(":
        if index + 3 >= len(items) or items[index + 3] != ")":
            raise CheckError(f"{where}: can't read the connections of net {name}")
        owner, pin = items[index + 1].replace("\\", ""), items[index + 2]
        pins.append((owner, pin))
        if owner != "PIN":
            layout.net_of[(owner, pin)] = name
        index += 4
    if index < len(items) and items[index] not in ("+", ";"):
        raise CheckError(f"{where}: can't read '{items[index]}' in net {name}")
    layout.nets[name] = pins


# CONNECTIVITY
def direction(layout, masters, owner, pin):
    """Direction of a pin as its net sees it, so an input port is an output here."""
    if owner == "PIN":
        if pin not in layout.ports:
            raise CheckError(f"no port {pin} in PINS")
        return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(layout.ports[pin], layout.ports[pin])
    master = layout.components.get(owner, (None,))[0]
    if master not in masters:
        raise CheckError(f"no LEF for {master}, the master of {owner}")
    if pin not in masters[master]["pins"]:
        raise CheckError(f"{master} has no pin {pin} ({owner})")
    return masters[master]["pins"][pin]["direction"]


def driver(layout, masters, net):
    """The one component pin or input port that drives a net."""
    drivers = []
    for owner, pin in layout.nets.get(net, []):
        kind = direction(layout, masters, owner, pin)
        if kind == "OUTPUT":
            drivers.append((owner, pin))
    if len(drivers) != 1:
        raise CheckError(f"net {net} has {len(drivers)} drivers")
    return drivers[0]


def clock_source(layout, masters, net):
    """Follows a clock net up through buffers and inverters to a port, or returns the cell that stops it."""
    for _ in range(64):
        owner, pin = driver(layout, masters, net)
        if owner == "PIN":
            return f"port {pin}"
        master = layout.components[owner][0]
        if not CLOCK_BUFFER.match(master):
            return f"{owner} ({master})"
        net = layout.net_of.get((owner, "A"))
        if net is None:
            return f"{owner} ({master}) with no input"
    raise CheckError(f"clock net {net} runs through more than 64 buffers")


def trace_chain(layout, masters, output):
    """Flops of a chain in the DEF from the scan_out port back to its scan_in port, and partitions passed."""
    nets = [net for net, pins in layout.nets.items() if ("PIN", output) in pins]
    if len(nets) != 1:
        raise CheckError(f"no net on port {output}")
    net = nets[0]
    flops = []
    partitions = []
    seen = set()
    while True:
        if net in seen:
            raise CheckError(f"chain of {output} loops at {net}")
        seen.add(net)
        owner, pin = driver(layout, masters, net)
        if owner == "PIN":
            return flops, partitions, pin
        master = layout.components[owner][0]
        if FLOP.match(master):
            flops.append(owner)
            step = "SCD"
        elif CHAIN_BUFFER.match(master) or INVERTER.match(master):
            step = "A"
        elif pin.startswith("scan_out["):
            partitions.append(owner)
            step = "scan_in" + pin[len("scan_out"):]
        else:
            raise CheckError(f"chain of {output} passes through {owner} ({master}) at {pin}")
        net = layout.net_of.get((owner, step))
        if net is None:
            raise CheckError(f"chain of {output} stops at {owner}, whose {step} is open")


def centre(layout, masters, name):
    master, x, y, orientation = layout.components[name]
    width, height = masters[master]["size"]
    if orientation in ROTATED:
        width, height = height, width
    return x / layout.scale + width / 2, y / layout.scale + height / 2


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# CHECKS
def check(args):
    settings = read_settings(args.config, ["SPARE_CELLS", "SPARE_GROUPS"])
    mix = parse_mix(settings["SPARE_CELLS"])
    groups = parse_groups(settings["SPARE_GROUPS"])
    masters = read_lef(args.lef)
    layout = read_def(args.layout)
    problems = []

    # Spares by cluster: spare_<group>_r<run>_<number> or _tie<kind><number>. The flow cuts each
    # register group into runs along its longer side and gives every run a cluster of its own.
    clusters = {}
    for name in layout.components:
        if not name.startswith("spare_"):
            continue
        match = re.match(r"^spare_(.+)_r(\d+)_(\d+|tie\w+)$", name)
        if not match or match.group(1) not in groups:
            problems.append(f"{name} belongs to no spare group")
            continue
        cluster = clusters.setdefault(f"{match.group(1)}_r{match.group(2)}",
                                      {"group": match.group(1), "spares": {}, "ties": {}})
        kind = "ties" if match.group(3).startswith("tie") else "spares"
        cluster[kind][name] = layout.components[name][0]

    rows = {}
    for group in groups:
        if not any(cluster["group"] == group for cluster in clusters.values()):
            problems.append(f"group {group}: no spare cluster")
    for cluster_name in sorted(clusters):
        cluster = clusters[cluster_name]
        row = rows[cluster_name] = {"spares": len(cluster["spares"]), "ties": len(cluster["ties"]), "untied": 0,
                                    "spread": None}
        found = Counter(cluster["spares"].values())
        if found != Counter(mix):
            extra = found - Counter(mix)
            short = Counter(mix) - found
            problems.append(f"cluster {cluster_name}: mix differs from SPARE_CELLS"
                            + (f", short {dict(short)}" if short else "") + (f", extra {dict(extra)}" if extra else ""))
        for name, master in cluster["ties"].items():
            if master not in TIE:
                problems.append(f"{name} is {master}, no tie cell")

        # Tie-offs, clock and outputs
        for name, master in sorted(cluster["spares"].items()):
            if master not in masters:
                raise CheckError(f"no LEF for {master}, the master of {name}")
            if layout.components[name][1] is None:
                problems.append(f"{name} is not placed")
            flop = bool(FLOP.match(master))
            for pin, info in sorted(masters[master]["pins"].items()):
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = layout.net_of.get((name, pin))
                if info["direction"] == "OUTPUT":
                    others = [p for p in layout.nets.get(net, []) if p != (name, pin)]
                    if others:
                        problems.append(f"{name} {pin} drives {len(others)} pins")
                    continue
                if net is None:
                    problems.append(f"{name} {pin} is open")
                    row["untied"] += 1
                    continue
                if flop and pin == "CLK":
                    source = clock_source(layout, masters, net)
                    if source != f"port {args.clock}":
                        problems.append(f"{name} CLK reaches {source}, not port {args.clock}")
                        row["untied"] += 1
                    continue
                owner, _ = driver(layout, masters, net)
                level = TIE.get(layout.components.get(owner, ("",))[0])
                wanted = FLOP_TIES.get(pin) if flop else None
                if level is None:
                    problems.append(f"{name} {pin} is on {net}, which no tie cell drives")
                    row["untied"] += 1
                elif wanted and level != wanted:
                    problems.append(f"{name} {pin} is tied {level}, not {wanted}")
                    row["untied"] += 1

        cells = [centre(layout, masters, n) for n in list(cluster["spares"]) + list(cluster["ties"])
                 if layout.components[n][1] is not None]
        cluster["cells"] = cells
        if cells:
            middle = (statistics.median(c[0] for c in cells), statistics.median(c[1] for c in cells))
            row["spread"] = max(manhattan(middle, c) for c in cells)

    # Registers of every named group
    reach_rows = {}
    for group in groups:
        expressions = [pattern_regexp(pattern) for pattern in groups[group]]
        points = []
        for name, (master, x, y, _) in layout.components.items():
            if FLOP.match(master) and not name.startswith("spare_") and x is not None \
                    and any(e.match(register_name(name)) for e in expressions):
                points.append(centre(layout, masters, name))
        reach_rows[group] = {"registers": len(points), "points": points, "reach": None, "over": 0,
                             "clusters": sum(1 for cluster in clusters.values() if cluster["group"] == group)}
        if not points:
            problems.append(f"group {group}: no registers match {' '.join(groups[group])}")

    # Scan chains
    outputs = sorted({pin for pins in layout.nets.values() for owner, pin in pins
                      if owner == "PIN" and re.match(rf"^{re.escape(args.scan_out)}\[\d+\]$", pin)},
                     key=lambda p: int(re.search(r"\[(\d+)\]", p).group(1)))
    if not outputs:
        problems.append(f"no {args.scan_out} ports in the layout")
    chain_rows = []
    every_spare = {n for cluster in clusters.values() for n in list(cluster["spares"]) + list(cluster["ties"])}
    for output in outputs:
        try:
            flops, partitions, start = trace_chain(layout, masters, output)
        except CheckError as error:
            problems.append(str(error))
            chain_rows.append((output, "-", "-", "-"))
            continue
        on_chain = sorted(every_spare & set(flops))
        for name in on_chain:
            problems.append(f"{name} is on the chain of {output}")
        if not start.startswith(f"{args.scan_in}["):
            problems.append(f"chain of {output} starts at port {start}")
        chain_rows.append((output, len(flops), len(partitions), len(on_chain)))

    # Reach of the spare clusters from every group's registers
    placed = [cluster["cells"] for cluster in clusters.values() if cluster.get("cells")]
    for group, row in reach_rows.items():
        if not row["points"] or not placed:
            continue
        worst = 0.0
        for point in row["points"]:
            reach = min(max(manhattan(point, c) for c in cells) for cells in placed)
            worst = max(worst, reach)
            if reach > args.reach_um:
                row["over"] += 1
        row["reach"] = worst
        if row["over"]:
            problems.append(f"group {group}: {row['over']} of {row['registers']} registers lie over "
                            f"{args.reach_um:g} um from every spare cluster, the farthest {worst:.1f} um")
    return rows, reach_rows, chain_rows, problems


def main():
    parser = argparse.ArgumentParser(description="Spare cells of the top: mix, tie-offs, scan chains and reach.")
    parser.add_argument("layout", help="DEF of the top")
    parser.add_argument("--config", required=True, help="the top's flow settings, with SPARE_CELLS and SPARE_GROUPS")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of every master in the layout")
    parser.add_argument("--reach-um", type=float, required=True,
                        help="largest Manhattan distance from a register to every cell of its nearest spare group")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-in", dest="scan_in", default="scan_in")
    parser.add_argument("--scan-out", dest="scan_out", default="scan_out")
    args = parser.parse_args()

    try:
        rows, reach_rows, chain_rows, problems = check(args)
    except CheckError as error:
        print(f"FAIL spare cells: {error}")
        return 1

    def number(value, digits=1):
        return "-" if value is None else f"{value:.{digits}f}"

    print(f"{'cluster':<16}{'spares':>7}{'ties':>6}{'untied':>8}{'spread':>8}")
    for cluster, row in rows.items():
        print(f"{cluster:<16}{row['spares']:>7}{row['ties']:>6}{row['untied']:>8}{number(row['spread']):>8}")
    print()
    print(f"{'group':<16}{'registers':>10}{'clusters':>10}{'reach':>8}{'over':>6}")
    for group, row in reach_rows.items():
        print(f"{group:<16}{row['registers']:>10}{row['clusters']:>10}{number(row['reach']):>8}{row['over']:>6}")
    print()
    print(f"{'chain':<14}{'flops':>7}{'partitions':>12}{'spares':>8}")
    for output, flops, partitions, on_chain in chain_rows:
        print(f"{output:<14}{flops:>7}{partitions:>12}{on_chain:>8}")
    for problem in problems:
        print(problem)

    spares = sum(row["spares"] for row in rows.values())
    ties = sum(row["ties"] for row in rows.values())
    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict} spare cells: {len(reach_rows)} groups in {len(rows)} clusters, {spares} spares, {ties} tie cells, {len(chain_rows)} chains, "
          f"reach limit {args.reach_um:g} um, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
