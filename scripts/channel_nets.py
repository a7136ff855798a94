#!/usr/bin/env python3
"""Nets and free tracks in each arm of the top's channels, from a routed DEF and its netlist."""

import argparse
import collections
import re
import sys

LAYERS = {1: "Metal1", 2: "Metal2", 3: "Metal3", 4: "Metal4", 5: "Metal5", 6: "TopMetal1", 7: "TopMetal2"}
VERTICAL = ("Metal2", "Metal4", "TopMetal1")
HORIZONTAL = ("Metal3", "Metal5")
BUFFERS = re.compile(r"sg13g2_(buf|inv|dlygate|antenna)")
CLASSES = [
    ("clock", re.compile(r"^(clk|mclk|clknet_|port_skew_net_)")),
    ("scan", re.compile(r"^scan_|chain_\d+_source")),
    ("resets", re.compile(r"rst_n|reset")),
    ("time bus", re.compile(r"time_(now|age)|time_base")),
    ("configuration relay", re.compile(r"^cfg_|relay|south_link|link_stage|\.u_link\.|partition_(beats|owed)")),
    ("descriptors", re.compile(r"^desc_|^t1_|west_hold")),
    ("results", re.compile(r"^res_|^t2_|east_hold")),
    ("OAM taps", re.compile(r"^tap_|strip_|oam")),
    ("BIST", re.compile(r"bist")),
    ("test and status", re.compile(r"test_mode|busy|wake|released|hold_open|enable_delayed")),
]


class DefError(Exception):
    pass


def parse_def(path):
    """Components, vias, special shapes and routed segments of a DEF."""
    text = open(path).read()
    unit = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not unit:
        raise DefError(f"{path}: no UNITS line")
    scale = float(unit.group(1))

    components = {}
    for name, x, y in re.findall(r"^\s*-\s+(u_port\d)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
        components[name] = (int(x) / scale, int(y) / scale)

    tracks = collections.defaultdict(list)
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        tracks[(layer, axis)].append((int(start) / scale, int(count), int(step) / scale))

    special = collections.defaultdict(list)
    block = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if block:
        for line in block.group(1).splitlines():
            match = re.search(r"(?:ROUTED|NEW|FIXED)\s+(\S+)\s+(\d+)\s+(?:\+\s+\S+\s+\S+\s+)*(.*)", line)
            if not match:
                continue
            layer, width = match.group(1), int(match.group(2)) / scale
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(3))
            via = re.search(r"\)\s+(via(\d)_(\d)_(\d+)_(\d+)\S*)", match.group(3))
            if via and points:
                x, y = int(points[0][0]) / scale, int(points[0][1]) / scale
                w, h = int(via.group(4)) / scale, int(via.group(5)) / scale
                for index in (int(via.group(2)), int(via.group(3))):
                    special[LAYERS[index]].append((x - w / 2, y - h / 2, x + w / 2, y + h / 2))
            elif len(points) >= 2 and width > 0:
                (x0, y0), (x1, y1) = points[0], points[1]
                x0, y0 = int(x0) / scale, int(y0) / scale
                x1 = x0 if x1 == "*" else int(x1) / scale
                y1 = y0 if y1 == "*" else int(y1) / scale
                special[layer].append((min(x0, x1) - width / 2, min(y0, y1) - width / 2,
                                       max(x0, x1) + width / 2, max(y0, y1) + width / 2))

    wires = collections.defaultdict(list)
    block = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not block:
        raise DefError(f"{path}: no NETS section")
    net = None
    for line in block.group(1).splitlines():
        line = line.strip()
        if line.startswith("- "):
            net = line.split()[1].replace("\\", "")
            continue
        match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", line)
        if not match or net is None:
            continue
        layer = match.group(1)
        previous = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(2)):
            if previous is None:
                previous = (int(x) / scale, int(y) / scale)
                continue
            point = (previous[0] if x == "*" else int(x) / scale, previous[1] if y == "*" else int(y) / scale)
            wires[net].append((layer, previous, point))
            previous = point
    return components, tracks, special, wires


def parse_netlist(path):
    """Driver and loads of every net, as (instance, cell, pin)."""
    text = open(path).read()
    drivers, loads = {}, collections.defaultdict(list)
    inputs, outputs, blocks = {}, {}, collections.defaultdict(list)
    for cell, instance, body in re.findall(r"^\s*(sg13g2_\w+|RM_\w+|shaper_port\w*)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        instance = instance.replace("\\", "")
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip().replace("\\", "")
            if not net:
                continue
            if cell.startswith("shaper_port"):
                for member in net.strip("{}").split(","):
                    blocks[member.strip()].append(pin)
                continue
            elif pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO") or pin.startswith(("A_DOUT", "B_DOUT")):
                drivers[net] = (instance, cell, pin)
                outputs[instance] = net
            else:
                loads[net].append((instance, cell, pin))
                if pin == "A":
                    inputs[instance] = net
    return drivers, loads, inputs, outputs, blocks


def buffered(net, drivers, loads, inputs, outputs):
    """The net ahead of any buffers and inverters, and every net and load behind them."""
    root = net
    for _ in range(200):
        driver = drivers.get(root)
        if driver is None or not BUFFERS.match(driver[1]) or driver[0] not in inputs:
            break
        root = inputs[driver[0]]
    tree, ends, pending = [], [], [root]
    while pending and len(tree) < 2000:
        current = pending.pop()
        tree.append(current)
        for instance, cell, pin in loads.get(current, []):
            if BUFFERS.match(cell) and instance in outputs:
                pending.append(outputs[instance])
            else:
                ends.append((instance, cell, pin))
    return root, driver, tree, ends


def classify(net, drivers, loads, inputs, outputs, blocks):
    """Class of a net by its source ahead of any buffers, its loads behind them and the partition pins it meets."""
    root, driver, tree, ends = buffered(net, drivers, loads, inputs, outputs)
    if driver is not None and driver[2] == "GCLK":
        return "clock", root
    block_pins = [pin for member in tree for pin in blocks.get(member, [])]
    names = [root] + ([driver[0]] if driver else []) + block_pins + [instance for instance, _, _ in ends]
    for kind, pattern in CLASSES:
        if any(pattern.search(pin) for pin in block_pins):
            return kind, root
    pins = collections.Counter(pin for _, _, pin in ends)
    if pins["RESET_B"] * 2 > sum(pins.values()):
        return "resets", root
    if pins and set(pins) <= {"SCE", "SCD"}:
        return "scan", root
    for kind, pattern in CLASSES:
        if any(pattern.search(name) for name in names):
            return kind, root
    return "other", root


def arms(components, width, height):
    for name in ("u_port0", "u_port1", "u_port2", "u_port3"):
        if name not in components:
            raise DefError(f"no placement for {name}")
    west_x = components["u_port0"][0] + width
    east_x = components["u_port2"][0]
    south_top = components["u_port1"][1] + height
    north_bottom = components["u_port0"][1]
    return {
        "vertical channel, south": ("V", west_x, east_x, components["u_port1"][1], south_top),
        "vertical channel, north": ("V", west_x, east_x, north_bottom, north_bottom + height),
        "horizontal channel, west": ("H", components["u_port0"][0], west_x, south_top, north_bottom),
        "horizontal channel, east": ("H", east_x, east_x + width, south_top, north_bottom),
    }


def in_arm(segment, arm):
    layer, (x0, y0), (x1, y1) = segment
    direction, left, right, bottom, top = arm
    if direction == "V" and x0 == x1 and left <= x0 <= right:
        return max(0.0, min(max(y0, y1), top) - max(min(y0, y1), bottom))
    if direction == "H" and y0 == y1 and bottom <= y0 <= top:
        return max(0.0, min(max(x0, x1), right) - max(min(x0, x1), left))
    return 0.0


def free_tracks(arm, tracks, special):
    direction, left, right, bottom, top = arm
    result = {}
    for layer in VERTICAL if direction == "V" else HORIZONTAL:
        axis = "X" if direction == "V" else "Y"
        lines = []
        for start, count, step in tracks.get((layer, axis), []):
            lines += [start + i * step for i in range(count)]
        low, high = (left, right) if direction == "V" else (bottom, top)
        lines = sorted({round(p, 3) for p in lines if low < p < high})
        blocked = 0
        for position in lines:
            for x0, y0, x1, y1 in special.get(layer, []):
                if direction == "V" and x0 <= position <= x1 and y1 > bottom and y0 < top:
                    blocked += 1
                    break
                if direction == "H" and y0 <= position <= y1 and x1 > left and x0 < right:
                    blocked += 1
                    break
        result[layer] = (len(lines), len(lines) - blocked)
    return result


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block-size", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    try:
        components, tracks, special, wires = parse_def(args.def_file)
        drivers, loads, inputs, outputs, blocks = parse_netlist(args.netlist)
        channel_arms = arms(components, *args.block_size)
    except (OSError, DefError) as error:
        print(f"FAIL channel nets: {error}")
        return 1
    if not drivers:
        print(f"FAIL channel nets: no cells read from {args.netlist}")
        return 1

    lines = []
    for name, arm in channel_arms.items():
        length = (arm[4] - arm[3]) if arm[0] == "V" else (arm[2] - arm[1])
        counts = collections.Counter()
        used = collections.Counter()
        for net, segments in wires.items():
            along = collections.Counter()
            for segment in segments:
                along[segment[0]] += in_arm(segment, arm)
            for layer, value in along.items():
                used[layer] += value / length
            if sum(along.values()) > length / 2:
                counts[classify(net, drivers, loads, inputs, outputs, blocks)[0]] += 1
        free = free_tracks(arm, tracks, special)
        lines.append(f"{name}: {sum(counts.values())} nets over half of its {length:.1f} um")
        for kind, count in sorted(counts.items(), key=lambda item: -item[1]):
            lines.append(f"  {kind:22s} {count}")
        for layer, (total, open_tracks) in free.items():
            lines.append(f"  {layer:10s} tracks {total:4d}, free of the grid {open_tracks:4d}, used on average {used[layer]:6.1f}")
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
