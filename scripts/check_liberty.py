#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from views_manifest import CORNERS, TIME_UNITS, ViewError, read_liberty, spef_name  # noqa: E402

SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "interface_timing.tcl")
PARTITION = "shaper_port"

# PORT BUDGETS
# The top's are those of the integration notes, the partition's those of its constraints' data pins.
BUDGETS = {
    "shaper_port": [
        ("input", "clk", "desc_valid"), ("input", "clk", "desc_leaf*"), ("input", "clk", "desc_len*"),
        ("input", "clk", "desc_retry"), ("input", "clk", "cfg_valid"), ("input", "clk", "cfg_data*"),
        ("input", "clk", "time_now*"), ("input", "clk", "time_age"),
        ("output", "clk", "desc_ready"), ("output", "clk", "res_*"), ("output", "clk", "cfg_rvalid"),
        ("output", "clk", "cfg_rdata*"), ("output", "clk", "busy"),
    ],
    "shaper_top": [
        ("input", "clk", "desc_valid*"), ("input", "clk", "desc_leaf*"), ("input", "clk", "desc_len*"),
        ("input", "clk", "desc_retry*"), ("input", "mclk", "reg_req"), ("input", "mclk", "reg_write"),
        ("input", "mclk", "reg_addr*"), ("input", "mclk", "reg_wdata*"),
        ("output", "clk", "desc_ready*"), ("output", "clk", "res_*"), ("output", "mclk", "reg_ack"),
        ("output", "mclk", "reg_rdata*"),
    ],
}

# Figure kinds and where a view keeps them: timing type, early group or not, and table by data edge.
# The timing-model writer puts the early clock-to-output times in the groups that carry an sdf_cond.
KINDS = {
    "setup": ("setup_rising", None, {"rise": "rise_constraint", "fall": "fall_constraint"}),
    "hold": ("hold_rising", None, {"rise": "rise_constraint", "fall": "fall_constraint"}),
    "output_late": ("rising_edge", False, {"rise": "cell_rise", "fall": "cell_fall"}),
    "output_early": ("rising_edge", True, {"rise": "cell_rise", "fall": "cell_fall"}),
}

NUMBER = r"-?\d+\.\d+"
REPORT_LINES = [
    ("head", re.compile(r"^interface_timing level (\S+) corner (\S+)$")),
    ("unannotated", re.compile(r"^unannotated (\d+) of (\d+)$")),
    ("figure", re.compile(rf"^({'|'.join(KINDS)}) (\S+) (\S+) (rise|fall) ({NUMBER}|none)$")),
    ("end", re.compile(r"^end$")),
]


class CheckError(Exception):
    pass


# TIMER REPORT
def read_report(path, level, corner):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: missing (the session failed)")
    with open(path) as handle:
        lines = handle.read().splitlines()
    figures = {}
    found = set()
    for count, line in enumerate(lines, 1):
        where = f"{path}:{count}"
        if "end" in found:
            raise CheckError(f"{where}: text after the end line")
        for kind, pattern in REPORT_LINES:
            match = pattern.match(line)
            if match:
                break
        else:
            raise CheckError(f"{where}: cannot parse '{line}'")
        if kind == "figure":
            name, port, clock, edge, value = match.groups()
            if value == "none":
                raise CheckError(f"{where}: the timer found no {name} path for {port} ({edge})")
            figures[(name, port, clock, edge)] = float(value)
            continue
        if kind in found:
            raise CheckError(f"{where}: second '{kind}' line")
        found.add(kind)
        if kind == "head" and match.groups() != (level, corner):
            raise CheckError(f"{where}: session of {' '.join(match.groups())}, expected {level} {corner}")
        if kind == "unannotated" and int(match.group(1)):
            raise CheckError(f"{where}: {match.group(1)} loaded nets have no parasitics, so the SPEF "
                             "does not fit the netlist")
    for kind in ("head", "unannotated", "end"):
        if kind not in found:
            raise CheckError(f"{path}: no '{kind}' line (the session ended early)")
    return figures


# LIBERTY
def table_index(table, templates, axis):
    for name, values in table.complex:
        if name == axis:
            return [float(word) for word in " ".join(values).replace(",", " ").split()]
    template = templates.get(table.args[0] if table.args else "")
    if template is not None:
        for name, values in template.complex:
            if name == axis:
                return [float(word) for word in " ".join(values).replace(",", " ").split()]
    return None


def first_value(table, path, what):
    for name, values in table.complex:
        if name == "values":
            words = " ".join(values).replace(",", " ").split()
            if words:
                return float(words[0])
    raise CheckError(f"{path}: {what} has no values")


def liberty_figures(path, level):
    """Each arc's value at its first table point, which is no slew at either pin and no load beyond the
    pin's own, as in the timer's session."""
    try:
        library = read_liberty(path)
    except (OSError, ViewError) as error:
        raise CheckError(str(error))
    unit = library.attributes.get("time_unit")
    if unit not in TIME_UNITS:
        raise CheckError(f"{path}: time_unit {unit!r} not known")
    scale = TIME_UNITS[unit]
    load_unit = dict(library.complex).get("capacitive_load_unit")
    if load_unit is None or [word.lower() for word in load_unit] != ["1", "pf"]:
        raise CheckError(f"{path}: capacitive_load_unit {load_unit} is not (1, pF)")
    templates = {group.args[0]: group for group in library.find("lu_table_template") if group.args}
    cells = [cell for cell in library.find("cell") if cell.args == [level]]
    if len(cells) != 1:
        raise CheckError(f"{path}: no cell {level}")

    figures = {}
    pins = []
    for pin in cells[0].walk():
        if pin.kind != "pin" or not pin.args:
            continue
        port = pin.args[0]
        pins.append(port)
        own_load = max(float(pin.attributes.get(name, 0.0)) for name in ("rise_capacitance", "fall_capacitance"))
        for timing in pin.find("timing"):
            clock = timing.attributes.get("related_pin")
            timing_type = timing.attributes.get("timing_type", "combinational")
            early = "sdf_cond" in timing.attributes
            for kind, (wanted, wanted_early, tables) in KINDS.items():
                if timing_type != wanted or (wanted_early is not None and early != wanted_early):
                    continue
                for edge, table_kind in tables.items():
                    for table in timing.find(table_kind):
                        what = f"{kind} {port} {edge} table"
                        slews = table_index(table, templates, "index_1")
                        if slews is None or slews[0] != 0.0:
                            raise CheckError(f"{path}: {what} does not start at a slew of 0")
                        if kind.startswith("output"):
                            loads = table_index(table, templates, "index_2")
                            if loads is None or abs(loads[0] - own_load) > 1e-4:
                                raise CheckError(f"{path}: {what} does not start at the pin's own load")
                        value = first_value(table, path, what) * scale
                        key = (kind, port, clock, edge)
                        worse = min if kind == "output_early" else max
                        figures[key] = worse(figures[key], value) if key in figures else value
    return figures, pins


# SESSIONS
def budget_ports(level, ports):
    """Ports of the view that the budgets name, each with its direction and clock."""
    chosen = {}
    for direction, clock, pattern in BUDGETS[level]:
        matched = [port for port in ports if fnmatch.fnmatchcase(port, pattern)]
        if not matched:
            raise CheckError(f"{level}: no pin of the view matches the budget's {pattern}")
        for port in matched:
            chosen[port] = (direction, clock)
    return chosen


def run_session(timer, level, corner, inputs, ports, folder, time_out):
    os.makedirs(folder, exist_ok=True)
    request = os.path.join(folder, "ports.txt")
    with open(request, "w") as handle:
        for port, (direction, clock) in sorted(ports.items()):
            handle.write(f"{direction} {clock} {{{port}}}\n")
    report = os.path.join(folder, "timer.rpt")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, INTERFACE_LEVEL=level, INTERFACE_CORNER=SIGNOFF_CORNERS[corner],
                       INTERFACE_NETLIST=inputs["netlist"], INTERFACE_SPEF=inputs["spef"],
                       INTERFACE_SDC=inputs["sdc"], INTERFACE_LIBERTY=" ".join(inputs["macros"]),
                       INTERFACE_PORTS=request, INTERFACE_REPORT=report)
    log = os.path.join(folder, "session.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(shlex.split(timer) + [SESSION], stdout=handle, stderr=subprocess.STDOUT,
                                    env=environment, timeout=time_out)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"the timer did not finish ({error})")
    if result.returncode != 0:
        raise CheckError(f"the timer stopped with exit {result.returncode}, see {log}")
    return read_report(report, level, SIGNOFF_CORNERS[corner])


def level_inputs(views, level, corner):
    folder = os.path.join(views, level)
    inputs = {
        "liberty": os.path.join(folder, f"{level}_{corner}.lib"),
        "netlist": os.path.join(folder, f"{level}.v"),
        "spef": os.path.join(folder, spef_name(level, corner)),
        "sdc": os.path.join(folder, f"{level}.sdc"),
        "macros": [],
    }
    # The top's views were written on the partition's handed-off views, so the partitions are timed by those.
    if level != PARTITION:
        inputs["macros"].append(os.path.join(views, PARTITION, f"{PARTITION}_{corner}.lib"))
    for path in [inputs["liberty"], inputs["netlist"], inputs["spef"], inputs["sdc"]] + inputs["macros"]:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CheckError(f"{path}: missing or empty")
    return {name: os.path.abspath(value) if isinstance(value, str) else [os.path.abspath(one) for one in value]
            for name, value in inputs.items()}


# COMPARISON
def compare(liberty, timer, tolerance):
    differences = []
    for key, measured in sorted(timer.items()):
        if key not in liberty:
            kind, port, clock, edge = key
            raise CheckError(f"the view has no {kind} arc of {port} to {clock} ({edge})")
        differences.append((liberty[key] - measured, key))
    if not differences:
        raise CheckError("nothing to compare")
    over = [(difference, key) for difference, key in differences if abs(difference) > tolerance]
    return differences, over


def main():
    parser = argparse.ArgumentParser(description="Compares the Liberty views' interface arcs with the timer "
                                                 "on the hand-off netlist and sign-off's parasitics.")
    parser.add_argument("views", help="hand-off folder with one subfolder a level")
    parser.add_argument("--levels", nargs="+", default=list(BUDGETS), choices=list(BUDGETS))
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--time-out", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tolerance = args.tolerance_ps / 1000.0
    lines = []
    status = 0
    for level in args.levels:
        for corner in args.corners:
            label = f"{level} {corner}"
            try:
                inputs = level_inputs(args.views, level, corner)
                liberty, pins = liberty_figures(inputs["liberty"], level)
                ports = budget_ports(level, pins)
                timer = run_session(args.timer, level, corner, inputs, ports,
                                    os.path.join(args.out, level, corner), args.time_out)
                differences, over = compare(liberty, timer, tolerance)
                with open(os.path.join(args.out, level, corner, "differences.txt"), "w") as handle:
                    for difference, key in sorted(differences, key=lambda item: -abs(item[0])):
                        handle.write(f"{difference * 1000:+8.2f} ps  {' '.join(key)}  view {liberty[key]:.5f}  "
                                     f"timer {timer[key]:.5f}\n")
            except CheckError as error:
                lines.append(f"FAIL {label}: {error}")
                status = 1
                continue
            worst, key = max(differences, key=lambda item: abs(item[0]))
            text = (f"{label}: {len(differences)} arcs of {len(ports)} ports, worst difference "
                    f"{worst * 1000:+.1f} ps ({' '.join(key)})")
            if over:
                status = 1
                lines.append(f"FAIL {text}, {len(over)} over {args.tolerance_ps:g} ps")
                for difference, (kind, port, clock, edge) in sorted(over, key=lambda item: -abs(item[0]))[:10]:
                    lines.append(f"  {kind} {port} {clock} {edge}: view {liberty[(kind, port, clock, edge)]:.5f} ns, "
                                 f"timer {timer[(kind, port, clock, edge)]:.5f} ns")
            else:
                lines.append(f"ok {text}")

    os.makedirs(args.out, exist_ok=True)
    verdict = (f"{'PASS' if status == 0 else 'FAIL'} liberty: {len(args.levels)} levels, "
               f"{len(args.corners)} corners, tolerance {args.tolerance_ps:g} ps")
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines + [verdict]) + "\n")
    print("\n".join(lines + [verdict]))
    return status


if __name__ == "__main__":
    sys.exit(main())
