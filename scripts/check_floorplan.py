#!/usr/bin/env python3
import argparse
import math
import re
import sys

# The outline is sized for 54% once the clock tree and timing and hold repair
# have added their cells. Those are not in a placed design yet, so the check
# adds them as a share of the placed cell area, as measured on the routed block.
TARGET_UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 2.0
LATER_CELL_ALLOWANCE = 0.05

# The top places four copies in a 2 x 2 block between its strips and should
# come out about 1.5 times as wide as it is high.
TARGET_TOP_ASPECT = 1.5
TOP_ASPECT_TOLERANCE = 0.03
SITE_WIDTH = 0.48

PROFILE_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
STATE_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SCAN_FLOP = "sg13g2_sdfrbp_1"
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
MAX_ROUTING_LAYER = "TopMetal1"
SOUTH_END = 0.4  # share of the edge height that counts as its south end

# The top's clock distribution ends at the middle of the south edge.
CLOCK_PIN = "clk"
CLOCK_TOLERANCE = 1.0

WEST_PINS = re.compile(r"^(rst_n|desc_\w+)(\[\d+\])?$")
EAST_PINS = re.compile(r"^res_\w+(\[\d+\])?$")
NORTH_PINS = re.compile(
    r"^(cfg_\w+|time_now|time_age|busy|test_mode|scan_en|scan_in|scan_out|bist_\w+)(\[\d+\])?$")


def read_settings(path):
    """Reads 'export NAME = value' lines of a make file, continued lines joined."""
    text = open(path).read().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def sections(text):
    """Yields (section name, list of statements) of a DEF."""
    for match in re.finditer(r"^(PINS|COMPONENTS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END \1",
                             text, re.S | re.M):
        statements = [s.strip() for s in match.group(2).split(";")]
        yield match.group(1), [s for s in statements if s.startswith("-")]


class Design:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(
            r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = [v / self.units for v in die]
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.straps = {}
        for name, statements in sections(text):
            for statement in statements:
                getattr(self, "_" + name.lower())(statement)

    def _components(self, statement):
        words = statement.split()
        match = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        place = None
        if match:
            place = (int(match.group(2)) / self.units, int(match.group(3)) / self.units, match.group(4))
        self.components[words[1]] = {"master": words[2], "place": place}

    def _pins(self, statement):
        words = statement.split()
        name = words[1]
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        self.pins[name] = {
            "net": net.group(1) if net else None,
            "special": "+ SPECIAL" in statement,
            "layers": layers,
            "place": (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None,
        }

    def _nets(self, statement):
        words = statement.split()
        head = statement.split("+")[0]
        self.nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)

    def _specialnets(self, statement):
        self.special_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
        net = statement.split()[1]
        for x0, x1 in re.findall(r"(?:ROUTED|NEW)\s+TopMetal1\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+"
                                 r"\(\s*(-?\d+)\s+-?\d+\s*\)\s+\(\s*(\S+)\s+\S+\s*\)", statement):
            if x1 in ("*", x0):
                self.straps.setdefault(net, set()).add(int(x0) / self.units)


def placed_box(component, sizes):
    x, y, orientation = component["place"]
    width, height = sizes[component["master"]]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_outline(design, settings, top_settings, figures):
    """The partition's die against its settings, the top's outline and aspect, and the strap pitch."""
    problems = []
    die = [float(v) for v in settings["DIE_AREA"].split()]
    if any(abs(a - b) > 0.005 for a, b in zip(die, design.die)):
        problems.append(f"the DEF's die {design.die} is not the settings' DIE_AREA {die}")
    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]

    # The top's core holds both columns and rows with its strips and channels,
    # the east strip rounded up to whole sites. The margins come on top.
    top_die = [float(v) for v in top_settings["DIE_AREA"].split()]
    top_core = [float(v) for v in top_settings["CORE_AREA"].split()]
    channel_x = float(top_settings["CHANNEL_VERTICAL"])
    core_width = 2 * width + channel_x + 2 * float(top_settings["STRIP_WEST"])
    core_width = math.ceil(round(core_width / SITE_WIDTH, 6)) * SITE_WIDTH
    core_height = 2 * height + float(top_settings["CHANNEL_HORIZONTAL"]) + 2 * float(top_settings["STRIP_SOUTH"])
    if abs(core_width - (top_core[2] - top_core[0])) > 0.005 or abs(core_height - (top_core[3] - top_core[1])) > 0.005:
        problems.append(f"the top's CORE_AREA {top_core} does not fit four partitions and the strips "
                        f"({core_width:.2f} x {core_height:.2f})")
    if not (top_die[0] <= top_core[0] < top_core[2] <= top_die[2] and top_die[1] <= top_core[1] < top_core[3] <= top_die[3]):
        problems.append(f"the top's DIE_AREA {top_die} does not hold its CORE_AREA")
    top_width, top_height = top_die[2] - top_die[0], top_die[3] - top_die[1]
    aspect = top_width / top_height
    figures.update(die_um=f"{width:.2f} x {height:.2f}", top_um=f"{top_width:.2f} x {top_height:.2f}",
                   top_aspect=round(aspect, 3))
    if abs(aspect - TARGET_TOP_ASPECT) > TOP_ASPECT_TOLERANCE:
        problems.append(f"the top's aspect {aspect:.3f} is outside {TARGET_TOP_ASPECT} +- {TOP_ASPECT_TOLERANCE}")

    # One TopMetal2 pattern covers the straps of both columns only if the
    # partition and the channel span a whole number of strap pitches.
    pitches = set()
    for net in ("VDD", "VSS"):
        columns = sorted(design.straps.get(net, ()))
        if len(columns) < 2:
            problems.append(f"{net} has fewer than two TopMetal1 straps")
            continue
        pitches.update(round(b - a, 3) for a, b in zip(columns, columns[1:]))
    if len(pitches) > 1:
        problems.append(f"the TopMetal1 straps have several pitches {sorted(pitches)}")
    elif pitches:
        pitch = pitches.pop()
        count = (width + channel_x) / pitch
        figures["strap_pitch_um"] = pitch
        if abs(count - round(count)) * pitch > 0.005:
            problems.append(f"partition and channel ({width + channel_x:.2f} um) are {count:.3f} strap pitches "
                            f"of {pitch} um, not a whole number")
    return problems


def check(design, settings, sizes, top_settings):
    problems = []
    figures = {}
    problems += check_outline(design, settings, top_settings, figures)

    # OUTLINE AND UTILIZATION
    core = tuple(float(v) for v in settings["CORE_AREA"].split())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    missing = sorted({c["master"] for c in design.components.values() if c["master"] not in sizes})
    if missing:
        problems.append("no LEF size for " + ", ".join(missing[:5]))
        return problems, figures
    macros = {n: c for n, c in design.components.items() if c["master"] in (PROFILE_MASTER, STATE_MASTER)}
    cells = {n: c for n, c in design.components.items()
             if n not in macros and not c["master"].startswith("sg13g2_fill")}
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros.values())
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells.values())
    placed = 100.0 * (macro_area + cell_area) / core_area
    projected = 100.0 * (macro_area + cell_area * (1 + LATER_CELL_ALLOWANCE)) / core_area
    figures.update(core_um2=round(core_area), macro_um2=round(macro_area), cell_um2=round(cell_area),
                   placed_utilization_pct=round(placed, 1), projected_utilization_pct=round(projected, 1))
    if abs(projected - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        problems.append(f"projected utilization {projected:.1f}% is outside "
                        f"{TARGET_UTILIZATION} +- {UTILIZATION_TOLERANCE}%")
    unplaced = [n for n, c in design.components.items() if c["place"] is None]
    if unplaced:
        problems.append(f"{len(unplaced)} components are unplaced, such as {unplaced[0]}")
        return problems, figures

    # MACROS AND KEEP-OUTS
    profile = [n for n, c in macros.items() if c["master"] == PROFILE_MASTER]
    state = [n for n, c in macros.items() if c["master"] == STATE_MASTER]
    if len(profile) != 1 or len(state) != 2:
        problems.append(f"expected 1 profile and 2 state SRAMs, found {len(profile)} and {len(state)}")
    for name in profile:
        box = placed_box(macros[name], sizes)
        if macros[name]["place"][2] != "N":
            problems.append(f"profile SRAM {name} is {macros[name]['place'][2]}, not N (R0)")
        if abs(box[3] - core[3]) > 0.01:
            problems.append(f"profile SRAM {name} is not at the north core edge")
    for name in state:
        box = placed_box(macros[name], sizes)
        if macros[name]["place"][2] != "FS":
            problems.append(f"state SRAM {name} is {macros[name]['place'][2]}, not FS (MX)")
        if abs(box[1] - core[1]) > 0.01:
            problems.append(f"state SRAM {name} is not at the south core edge")
    halo_x, halo_y = (float(v) for v in settings["MACRO_PLACE_HALO"].split())
    for name, macro in macros.items():
        box = placed_box(macro, sizes)
        halo = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        inside = [n for n, c in cells.items() if overlaps(placed_box(c, sizes), halo)]
        if inside:
            problems.append(f"{len(inside)} cells lie in the halo of {name}, such as {inside[0]}")
        for other, other_macro in macros.items():
            if other < name and overlaps(box, placed_box(other_macro, sizes)):
                problems.append(f"SRAMs {name} and {other} overlap")

    # PINS
    x_min, y_min, x_max, y_max = design.die
    middle = (x_min + x_max) / 2
    profile_box = placed_box(macros[profile[0]], sizes) if len(profile) == 1 else None
    if CLOCK_PIN not in design.pins:
        problems.append(f"pin {CLOCK_PIN} is missing")
    for name, pin in design.pins.items():
        if pin["special"]:
            continue
        if "TopMetal2" in pin["layers"]:
            problems.append(f"pin {name} is on TopMetal2")
        if pin["place"] is None:
            problems.append(f"pin {name} is unplaced")
            continue
        x, y = pin["place"]
        side = ("west" if math.isclose(x, x_min, abs_tol=1.0) else
                "east" if math.isclose(x, x_max, abs_tol=1.0) else
                "south" if math.isclose(y, y_min, abs_tol=1.0) else
                "north" if math.isclose(y, y_max, abs_tol=1.0) else "inside")
        south_end = y <= y_min + SOUTH_END * (y_max - y_min)
        if name == CLOCK_PIN:
            if side != "south" or abs(x - middle) > CLOCK_TOLERANCE:
                problems.append(f"pin {name} is on the {side} edge at x {x:.2f}, not within {CLOCK_TOLERANCE:g} um "
                                f"of the middle of the south edge at x {middle:.2f}")
        elif WEST_PINS.match(name):
            if side != "west" or not south_end:
                problems.append(f"pin {name} is on the {side} edge at y {y:.1f}, not at the south end of the west edge")
        elif EAST_PINS.match(name):
            if side != "east" or not south_end:
                problems.append(f"pin {name} is on the {side} edge at y {y:.1f}, not at the south end of the east edge")
        elif NORTH_PINS.match(name):
            if side != "north":
                problems.append(f"pin {name} is on the {side} edge, not the north edge")
            elif profile_box and profile_box[0] <= x <= profile_box[2]:
                problems.append(f"pin {name} lies over the profile SRAM")
        else:
            problems.append(f"pin {name} is not in the pin plan")

    # ROUTING LAYERS
    if settings.get("MAX_ROUTING_LAYER") != MAX_ROUTING_LAYER:
        problems.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {MAX_ROUTING_LAYER}")
    if "TopMetal2" in design.special_layers:
        problems.append("the supply grid uses TopMetal2, which belongs to the top")

    # SCAN CHAINS
    problems += check_chains(design, settings, figures)
    return problems, figures


def check_chains(design, settings, figures):
    problems = []
    sinks_of = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            sinks_of.setdefault(net, []).append((component, pin))
    net_of = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            net_of[(component, pin)] = net
    for name, pin in design.pins.items():
        if pin["net"]:
            net_of[("PIN", name)] = pin["net"]

    def master(component):
        return design.components[component]["master"] if component in design.components else None

    def follow(net, depth=0):
        """Scan data sinks and output pins reached from a net through buffers."""
        found = []
        for component, pin in sinks_of.get(net, []):
            if component == "PIN":
                found.append(("PIN", pin))
            elif master(component) == SCAN_FLOP and pin == "SCD":
                found.append((component, pin))
            elif BUFFER.match(master(component) or "") and pin == "A" and depth < 64:
                found += follow(net_of.get((component, "X")), depth + 1)
        return found

    specs = re.findall(r"\{(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\}", settings.get("SCAN_CHAINS", ""))
    if len(specs) != 4:
        problems.append(f"SCAN_CHAINS lists {len(specs)} chains, not 4")
    scan_flops = {n for n, c in design.components.items() if c["master"] == SCAN_FLOP}
    seen = set()
    lengths = []
    for index, _, scan_in, scan_out in specs:
        flop = None
        chain = []
        net = design.pins.get(scan_in, {}).get("net")
        while net is not None:
            reached = follow(net)
            next_flops = [c for c, p in reached if c != "PIN"]
            outputs = [p for c, p in reached if c == "PIN"]
            if scan_out in outputs and not next_flops:
                break
            if len(next_flops) != 1:
                where = flop or scan_in
                problems.append(f"chain {index} forks or stops after {where} ({len(next_flops)} scan inputs follow)")
                chain = None
                break
            flop = next_flops[0]
            if flop in seen:
                problems.append(f"chain {index} meets {flop} a second time")
                chain = None
                break
            seen.add(flop)
            chain.append(flop)
            net = net_of.get((flop, "Q"))
        if chain is None:
            continue
        if net is None:
            problems.append(f"chain {index} does not start at {scan_in}")
            continue
        if not chain:
            problems.append(f"chain {index} holds no flops")
            continue
        if re.search(r"\.stage1\$", chain[-1]):
            problems.append(f"chain {index} ends on the synchronizer stage {chain[-1]}")
        lengths.append(len(chain))
    missing = scan_flops - seen
    if missing:
        problems.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > 2:
        problems.append(f"chain lengths {lengths} differ by more than 2")
    figures["chain_lengths"] = lengths

    # The scan enable must reach every scan flop and clock gate through buffers.
    enable_loads = 0
    worst_fanout = 0
    stack = [design.pins.get("scan_en", {}).get("net")]
    while stack:
        net = stack.pop()
        if net is None:
            continue
        sinks = [(c, p) for c, p in sinks_of.get(net, []) if c != "PIN" and p not in ("X", "Y", "Q", "Q_N")]
        worst_fanout = max(worst_fanout, len(sinks))
        for component, pin in sinks:
            if BUFFER.match(master(component) or "") and pin == "A":
                stack.append(net_of.get((component, "X")))
            elif pin == "SCE":
                enable_loads += 1
    gates = sum(1 for c in design.components.values() if c["master"] == "sg13g2_slgcp_1")
    figures["scan_enable_worst_fanout"] = worst_fanout
    if enable_loads != len(scan_flops) + gates:
        problems.append(f"scan_en reaches {enable_loads} SCE pins of {len(scan_flops) + gates}")
    return problems


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed shaper_port DEF and its flow settings to the floorplan and scan targets.")
    parser.add_argument("def_file", help="placed DEF of shaper_port")
    parser.add_argument("--settings", required=True, help="the partition's flow config.mk")
    parser.add_argument("--top-settings", required=True, help="the top's flow config.mk")
    parser.add_argument("--lef", action="append", default=[], help="LEF with cell and macro sizes")
    args = parser.parse_args()
    try:
        design = Design(args.def_file)
        settings = read_settings(args.settings)
        top_settings = read_settings(args.top_settings)
        sizes = read_lef_sizes(args.lef)
        problems, figures = check(design, settings, sizes, top_settings)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"FAIL: the inputs could not be read: {error!r}")
        return 1
    for name, value in figures.items():
        print(f"{name} {value}")
    for problem in problems:
        print(f"FAIL: {problem}")
    print("floorplan check " + ("failed" if problems else "passed"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
