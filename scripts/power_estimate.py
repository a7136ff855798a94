#!/usr/bin/env python3

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HERE = Path(__file__).resolve().parent / "power"
SETTINGS = ROOT / "signoff" / "power"

RUNS = ("workload", "idle", "one_port")
PORTS = ("u_port0", "u_port1", "u_port2", "u_port3")
DUT_SCOPE = "power_trace.tb.dut"

# At least this share of the registers and clock gates must take their activity from the simulation.
MIN_SEQUENTIAL_COVERAGE = 0.90

# Typical corner of the kit's Liberty
SUPPLY_VOLTS = 1.20

SRAM_MASTERS = ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")


class EstimateError(Exception):
    pass


def run(cmd, log, cpus, env=None, cwd=None):
    if cpus:
        cmd = ["taskset", "-c", cpus] + cmd
    with open(log, "w") as out:
        result = subprocess.run(cmd, stdout=out, stderr=subprocess.STDOUT, env=env, cwd=cwd)
    if result.returncode != 0:
        raise EstimateError(f"{Path(cmd[3 if cpus else 0]).name} failed with exit {result.returncode}, see {log}")


# SIMULATION

def design_files():
    design = json.loads((ROOT / "design.json").read_text())
    return design["files"], design["bench"]["files"], design["bench"]["inc"]


def build_simulator(args, build):
    binary = build / "sim" / "Vpower_trace"
    rtl, bench, inc = design_files()
    # The bench runs on its own SRAM model, as every sign-off simulation does,
    # since its checks use the model's package.
    sources = [HERE / "clock_gate_cell.v", ROOT / "tb" / "sram_models.sv"]
    sources += [ROOT / f for f in rtl + bench]
    sources.append(HERE / "trace_harness.sv")
    for source in sources:
        if not source.exists():
            raise EstimateError(f"missing source {source}")
    if binary.exists() and all(binary.stat().st_mtime > s.stat().st_mtime for s in sources):
        return binary
    cmd = [args.verilator, "--binary", "--timing", "--trace", "-j", str(args.threads),
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
           "--top-module", "power_trace", "-Mdir", str(build / "sim"), "+define+FUNCTIONAL"]
    cmd += [f"-I{ROOT / d}" for d in inc]
    cmd += [str(s) for s in sources]
    run(cmd, build / "sim_build.log", args.cpus)
    if not binary.exists():
        raise EstimateError("simulator build wrote no binary")
    return binary


def figure(log_text, name):
    found = re.findall(rf"^FIGURE {name} (\d+)\s*$", log_text, re.M)
    if len(found) != 1:
        raise EstimateError(f"expected one FIGURE {name}, found {len(found)}")
    return int(found[0])


def simulate(binary, test, build, cpu):
    # The first run finds the window, the second dumps it.
    first = build / f"{test}_window.log"
    run([str(binary), f"+test={test}"], first, cpu, cwd=build)
    text = first.read_text()
    if not re.search(r"^BENCH PASS\s*$", text, re.M):
        raise EstimateError(f"{test}: the testbench did not pass, see {first}")
    start_ns = figure(text, "power_window_start_ns")
    end_ns = figure(text, "power_window_end_ns")
    if end_ns <= start_ns:
        raise EstimateError(f"{test}: empty power window {start_ns} to {end_ns} ns")
    vcd = build / f"{test}.vcd"
    vcd.unlink(missing_ok=True)
    run([str(binary), f"+test={test}", f"+power_start_ns={start_ns}", f"+power_end_ns={end_ns}",
         f"+power_vcd={vcd}"], build / f"{test}_dump.log", cpu, cwd=build)
    if not vcd.exists():
        raise EstimateError(f"{test}: no dump written")
    return start_ns, end_ns, vcd


# ACTIVITY

def bits_of(name, width, index):
    """Flat bit names of one dumped variable, with the index range that the dump gives."""
    if width == 1 and not index:
        return [name]
    if index:
        match = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", index)
        msb = int(match.group(1))
        lsb = int(match.group(2)) if match.group(2) is not None else msb
    else:
        msb, lsb = width - 1, 0
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(lsb, msb - step, -step)]


def read_vcd(path, start_ns, end_ns):
    """Toggle count and time at one, per bit, of every signal under the design."""
    scope = []
    variables = {}
    timescale_ps = None
    with open(path) as vcd:
        lines = iter(vcd)
        pending = ""
        for line in lines:
            pending += line
            if "$end" not in line:
                continue
            words = pending.split()
            pending = ""
            if not words:
                continue
            if words[0] == "$timescale":
                unit = "".join(words[1:-1])
                match = re.fullmatch(r"(\d+)(fs|ps|ns|us)", unit)
                timescale_ps = int(match.group(1)) * {"fs": 1e-3, "ps": 1, "ns": 1e3, "us": 1e6}[match.group(2)]
            elif words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                width, code, name = int(words[2]), words[3], words[4]
                index = words[5] if len(words) > 6 else ""
                path_name = ".".join(scope + [name])
                if path_name.startswith(DUT_SCOPE + "."):
                    relative = path_name[len(DUT_SCOPE) + 1:]
                    variables.setdefault(code, []).append(bits_of(relative, width, index))
            elif words[0] == "$enddefinitions":
                break
        if timescale_ps is None:
            raise EstimateError(f"{path}: no timescale")

        start = start_ns * 1000 / timescale_ps
        end = end_ns * 1000 / timescale_ps
        value = {}
        toggles = {code: [0] * len(v[0]) for code, v in variables.items()}
        high = {code: [0.0] * len(v[0]) for code, v in variables.items()}
        rise = {code: [start] * len(v[0]) for code, v in variables.items()}
        now = start
        last_time = start

        def change(code, bits):
            if code not in variables:
                return
            new = int(bits.replace("x", "0").replace("z", "0"), 2)
            old = value.get(code)
            value[code] = new
            if old is None:
                for i in range(len(toggles[code])):
                    rise[code][i] = now
                return
            diff = old ^ new
            counts, on, since = toggles[code], high[code], rise[code]
            while diff:
                low = diff & -diff
                i = low.bit_length() - 1
                diff ^= low
                if i >= len(counts):
                    continue
                counts[i] += 1
                if new & low:
                    since[i] = now
                else:
                    on[i] += now - since[i]

        for line in lines:
            head = line[0:1]
            if head == "#":
                now = int(line[1:])
                last_time = now
                if now > end:
                    break
            elif head in ("b", "B"):
                bits, code = line[1:].split()
                change(code, bits)
            elif head in ("0", "1", "x", "z"):
                change(line[1:].strip(), head)

    # The last change must fall within two core cycles of the window end.
    if last_time < end - 2 * 7500 / timescale_ps:
        raise EstimateError(f"{path}: dump ends at {last_time * timescale_ps / 1000:.0f} ns, "
                            f"before the window end {end_ns} ns")
    duration = end - start
    activity = {}
    for code, names in variables.items():
        current = value.get(code, 0)
        for i in range(len(toggles[code])):
            on = high[code][i]
            if (current >> i) & 1:
                on += end - rise[code][i]
            entry = (toggles[code][i], on / duration)
            for bit_names in names:
                activity[bit_names[i]] = entry
    return activity, (end_ns - start_ns)


def split_levels(activity):
    """Activity per netlist: the top and each partition copy, with names relative to it."""
    levels = {"top": {}}
    for port in PORTS:
        levels[port] = {}
    for name, entry in activity.items():
        head = name.split(".", 1)
        if head[0] in PORTS and len(head) == 2:
            levels[head[0]][head[1]] = entry
        levels["top"][name] = entry
    return levels


# NETLIST

def unescape(name):
    return name.replace("\\", "")


def netlist_pins(args, level, db, build):
    table = build / f"{level}_pins.tsv"
    if not table.exists() or table.stat().st_mtime < Path(db).stat().st_mtime:
        env = dict(os.environ, POWER_DB=str(db), POWER_PINS=str(table))
        run([args.sta, "-no_init", "-exit", str(HERE / "netlist_pins.tcl")],
            build / f"{level}_pins.log", args.cpus, env=env)
    ports, pins = [], []
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "port":
            ports.append(fields[1:])
        else:
            pins.append(fields[1:])
    if not pins:
        raise EstimateError(f"{table}: no pins listed")
    return ports, pins


def match_pins(ports, pins, activity):
    """Netlist pins with the RTL signal whose activity they take.

    A register's Q takes the signal that names the register, a macro or clock
    gate pin the port of the model instance with the same path, and the driver
    of a net the signal that names the net.
    """
    matched = {}
    for name, direction, _net in ports:
        if unescape(name) in activity:
            matched[name] = unescape(name)
    net_driver = {}
    for inst, pin, direction, net, master in pins:
        if direction == "OUTPUT":
            net_driver.setdefault(net, f"{inst}/{pin}")
    sequential = covered = 0
    for inst, pin, direction, net, master in pins:
        plain = unescape(inst)
        is_register = "$_DFF" in plain or "$_SDFF" in plain
        is_gate = master.startswith("sg13g2_slgcp")
        if (is_register and pin == "Q") or (is_gate and pin == "GCLK"):
            sequential += 1
        candidates = [f"{plain}.{pin}"]
        if is_register and pin == "Q":
            candidates.append(plain.split("$", 1)[0])
        for candidate in candidates:
            if candidate in activity:
                matched[f"{inst}/{pin}"] = candidate
                if (is_register and pin == "Q") or (is_gate and pin == "GCLK"):
                    covered += 1
                break
    for net, driver in net_driver.items():
        if driver not in matched and unescape(net) in activity:
            matched[driver] = unescape(net)
    return matched, sequential, covered


def write_activity(path, matched, activity, window_ns):
    with open(path, "w") as out:
        for pin, signal in sorted(matched.items()):
            toggles, duty = activity[signal]
            density = toggles / window_ns
            out.write(f"{pin}\t{density:.6g}\t{min(max(duty, 0.0), 1.0):.6g}\n")


# POWER

def constraints_for(sdc, build, name, activity, window_ns):
    """The placed constraints, at the typical corner and with each clock at its rate in the window.

    A clock's period becomes the window over half the edges that its port saw,
    because the partition's clock is gated at the top's clock root and is
    otherwise taken as free-running.
    """
    text = Path(sdc).read_text()
    text = text.replace("sg13g2_stdcell_slow_1p08V_125C", "sg13g2_stdcell_typ_1p20V_25C")

    def rescale(match):
        port = match.group(3)
        if port not in activity:
            raise EstimateError(f"{name}: clock port {port} not in the dump")
        toggles = activity[port][0]
        period = 2 * window_ns / toggles if toggles else 1e6 * window_ns
        return f"{match.group(1)}{period:.4f}{match.group(2)}{port}{match.group(4)}"

    text, count = re.subn(r"(create_clock .*-period )[0-9.]+( \[get_ports \{?)(\w+)(\}?\])", rescale, text)
    if count == 0:
        raise EstimateError(f"{sdc}: no clock found")
    out = build / f"{name}.sdc"
    out.write_text(text)
    return out


def report_power(args, name, db, sdc, libraries, activity_file, build, cpu):
    result = build / f"{name}.json"
    env = dict(os.environ, POWER_DB=str(db), POWER_SDC=str(sdc), POWER_LIBS=" ".join(map(str, libraries)),
               POWER_ACTIVITY=str(activity_file), POWER_RESULT=str(result),
               POWER_RC=str(args.rc))
    result.unlink(missing_ok=True)
    run([args.sta, "-no_init", "-exit", str(HERE / "report_power.tcl")], build / f"{name}.log", cpu, env=env)
    if not result.exists():
        raise EstimateError(f"{name}: no power result")
    report = json.loads(result.read_text())
    if report["unmatched"]:
        raise EstimateError(f"{name}: {report['unmatched']} annotated pins not found in the netlist")
    return report


def settings_file(folder, run, level):
    if level == "top":
        return Path(folder) / f"shaper_top_srams_{run}.toml"
    # The partition's settings count copy u_port0. In the one-port run the other
    # copies see exactly the accesses of the idle run.
    if run == "one_port" and level != PORTS[0]:
        return Path(folder) / "shaper_port_srams_idle.toml"
    return Path(folder) / f"shaper_port_srams_{run}.toml"


def counted_srams(path):
    """macro_mw of each SRAM master in one settings file of make sram-power, in mW."""
    try:
        settings = tomllib.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise EstimateError(f"can't read the SRAM power settings {path}: {error}")
    figures = settings.get("power", {}).get("macro_mw", {})
    unknown = sorted(set(figures) - set(SRAM_MASTERS))
    if unknown:
        raise EstimateError(f"{path}: {unknown[0]} is not an SRAM of the design")
    return {master: float(power) for master, power in figures.items()}


def level_figures(report, counted_mw):
    """Power of one level by group, with each SRAM at the timer's figure plus its counted access power."""
    srams = [i for i in report["macros"] if i["master"] in SRAM_MASTERS]
    sram_timer = sum(i["total"] for i in srams)
    blocks = sum(i["total"] for i in report["macros"] if i["master"] not in SRAM_MASTERS)
    groups = report["groups"]
    if abs(groups["macro"] - sram_timer - blocks) > 1e-6 + 1e-3 * groups["macro"]:
        raise EstimateError(f"the timer's macro group, {groups['macro']:.4g} W, is not the SRAMs' and "
                            f"blocks' {sram_timer + blocks:.4g} W")
    for master in counted_mw:
        if not any(i["master"] == master for i in srams):
            raise EstimateError(f"counted power for {master}, which the level does not hold")
    sram_counted = sum(counted_mw.get(i["master"], 0.0) * 1e-3 for i in srams)

    clock_nets = sum(n["cap"] * SUPPLY_VOLTS ** 2 / (n["period"] * 1e-9) for n in report["clock_nets"])
    clock = groups["clock"] + clock_nets
    registers = groups["sequential"]
    logic = groups["combinational"] + groups["pad"]
    cells = clock + registers + logic
    sram = sram_timer + sram_counted
    return {"clock": clock, "registers": registers, "logic": logic, "cells": cells,
            "sram_timer": sram_timer, "sram_counted": sram_counted, "sram": sram, "total": cells + sram,
            "clock_nets": clock_nets, "annotated": report["annotated"]}


def group_of(instance):
    plain = unescape(instance)
    head = plain.split(".", 1)[0] if "." in plain else plain
    return re.split(r"[\[$\d]", head)[0].rstrip("_") or head


def idle_groups(build, count=8):
    """Cell power of the idle run by the first level of the RTL hierarchy, highest first."""
    groups = {}
    for level in ("top",) + PORTS:
        path = build / f"idle_{level}.instances"
        for line in path.read_text().splitlines():
            name, master, power = line.split("\t")
            if master in SRAM_MASTERS or master == "shaper_port":
                continue
            key = ("" if level == "top" else "u_portN/") + group_of(name)
            groups[key] = groups.get(key, 0.0) + float(power)
    return sorted(groups.items(), key=lambda item: -item[1])[:count]


# CHECK

def check(summary):
    """A complete estimate: every run and level, annotated from the simulation, with counted SRAM power.

    The ratios are for comparison only, since make power-ratios judges the targets.
    """
    failures = []
    levels = ("top",) + PORTS
    totals = {}
    for test in RUNS:
        if test not in summary.get("runs", {}):
            failures.append(f"run {test} missing")
            continue
        figures = summary["runs"][test]
        cells = sram = counted = 0.0
        for level in levels:
            entry = figures.get(level)
            if entry is None:
                failures.append(f"{test}: level {level} missing")
                continue
            if entry.get("annotated", 0) <= 0:
                failures.append(f"{test}: {level} has no pin annotated from the simulation")
            coverage = entry.get("sequential_coverage")
            if coverage is None or coverage < MIN_SEQUENTIAL_COVERAGE:
                failures.append(f"{test}: {level} registers and clock gates annotated {coverage}, "
                                f"below {MIN_SEQUENTIAL_COVERAGE}")
            if entry.get("sram_counted") is None:
                failures.append(f"{test}: {level} has no counted SRAM power")
            cells += entry.get("cells", 0.0)
            sram += entry.get("sram", 0.0)
            counted += entry.get("sram_counted") or 0.0
        totals[test] = (cells, sram, counted)
    if failures:
        return None, failures
    full_cells, full_sram, full_counted = totals["workload"]
    if full_cells <= 0 or full_cells + full_sram <= 0:
        return None, ["full-load power is not positive"]
    # Every SRAM is accessed at full load, so a count of zero means settings of the wrong run.
    if full_counted <= 0:
        return None, ["workload: no SRAM access counted at full load"]
    idle = totals["idle"][0] / full_cells
    one_port = (totals["one_port"][0] + totals["one_port"][1]) / (full_cells + full_sram)
    return {"idle": idle, "one_port": one_port}, failures


COLUMNS = (("clock", "clock"), ("registers", "regs"), ("logic", "logic"), ("cells", "cells"),
           ("sram_timer", "SRAM tmr"), ("sram_counted", "SRAM cnt"), ("total", "total"))


def format_table(summary, ratios):
    lines = []
    for test in RUNS:
        lines.append(f"{test} (window {summary['runs'][test]['window_ns']} ns), mW")
        lines.append(f"  {'level':<8}" + "".join(f" {title:>9}" for _, title in COLUMNS)
                     + f" {'annotated':>12} {'reg/gate':>8}")
        sums = dict.fromkeys((key for key, _ in COLUMNS), 0.0)
        for level in ("top",) + PORTS:
            entry = summary["runs"][test][level]
            for key in sums:
                sums[key] += entry[key]
            lines.append(f"  {level:<8}" + "".join(f" {entry[key] * 1e3:9.3f}" for key, _ in COLUMNS)
                         + f" {entry['annotated']:>5}/{entry['pins']:<6} {entry['sequential_coverage']:8.1%}")
        lines.append(f"  {'sum':<8}" + "".join(f" {sums[key] * 1e3:9.3f}" for key, _ in COLUMNS))

    lines.append("clock network by level (tree cells, clock gates and clock port nets), mW")
    lines.append(f"  {'level':<8}" + "".join(f" {test:>9}" for test in RUNS))
    sums = dict.fromkeys(RUNS, 0.0)
    for level in ("top",) + PORTS:
        row = f"  {level:<8}"
        for test in RUNS:
            clock = summary["runs"][test][level]["clock"]
            sums[test] += clock
            row += f" {clock * 1e3:9.3f}"
        lines.append(row)
    lines.append(f"  {'sum':<8}" + "".join(f" {sums[test] * 1e3:9.3f}" for test in RUNS))

    lines.append("SRAM tmr is the timer's own figure and SRAM cnt the access power counted by make sram-power.")
    lines.append("Both are added, as sign-off's power check adds power.macro_mw to its own figure.")
    if ratios:
        lines.append(f"idle / full load (cells): {ratios['idle']:.1%}")
        lines.append(f"one port / full load (cells and SRAMs): {ratios['one_port']:.1%}")
        lines.append("These ratios are for comparison. make power-ratios judges the idle and one-port targets.")
    return "\n".join(lines)


def main_check(path):
    try:
        summary = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    ratios, failures = check(summary)
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS power estimate: every run and level annotated, with counted SRAM power "
          f"(idle {ratios['idle']:.1%}, one port {ratios['one_port']:.1%}, for comparison)")
    return 0


# FLOW

def estimate(args):
    build = Path(args.build).absolute()
    build.mkdir(parents=True, exist_ok=True)
    for path in (args.port_db, args.top_db, args.port_sdc, args.top_sdc, args.rc, *args.port_libs, *args.top_libs):
        if not Path(path).exists():
            raise EstimateError(f"missing input {path}")
    counted = {(test, level): counted_srams(settings_file(args.sram_settings, test, level))
               for test in RUNS for level in ("top",) + PORTS}

    binary = build_simulator(args, build)
    cores = expand_cpus(args.cpus)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        sims = {test: pool.submit(simulate, binary, test, build, cores[i % len(cores)] if cores else None)
                for i, test in enumerate(RUNS)}
        windows = {test: future.result() for test, future in sims.items()}

    netlists = {"port": netlist_pins(args, "port", args.port_db, build),
                "top": netlist_pins(args, "top", args.top_db, build)}

    jobs = {}
    coverage = {}
    summary = {"runs": {}}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        for test in RUNS:
            start_ns, end_ns, vcd = windows[test]
            activity, window_ns = read_vcd(vcd, start_ns, end_ns)
            summary["runs"][test] = {"window_ns": window_ns, "start_ns": start_ns}
            for level, level_activity in split_levels(activity).items():
                kind = "top" if level == "top" else "port"
                ports, pins = netlists[kind]
                matched, sequential, covered = match_pins(ports, pins, level_activity)
                activity_file = build / f"{test}_{level}.activity"
                write_activity(activity_file, matched, level_activity, window_ns)
                coverage[(test, level)] = covered / sequential if sequential else 0.0
                db = args.top_db if kind == "top" else args.port_db
                libraries = args.top_libs if kind == "top" else args.port_libs
                core = cores[len(jobs) % len(cores)] if cores else None
                sdc = constraints_for(args.top_sdc if kind == "top" else args.port_sdc, build,
                                      f"{test}_{level}", level_activity, window_ns)
                jobs[(test, level)] = pool.submit(report_power, args, f"{test}_{level}", db, sdc,
                                                  libraries, activity_file, build, core)
        for (test, level), future in jobs.items():
            try:
                figures = level_figures(future.result(), counted[(test, level)])
            except EstimateError as error:
                raise EstimateError(f"{test}_{level}: {error}")
            figures["sequential_coverage"] = coverage[(test, level)]
            ports, pins = netlists["top" if level == "top" else "port"]
            figures["pins"] = len(ports) + len(pins)
            summary["runs"][test][level] = figures

    (build / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    ratios, failures = check(summary)
    table = format_table(summary, ratios)
    table += "\nidle cell power by group (partition groups summed over the four copies)\n"
    table += "\n".join(f"  {name:<32} {power * 1e3:8.4f} mW" for name, power in idle_groups(build))
    (build / "summary.txt").write_text(table + "\n")
    print(table)
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("PASS power estimate")
    return 0


def expand_cpus(spec):
    cores = []
    for part in (spec or "").split(","):
        if "-" in part:
            low, high = part.split("-")
            cores += [str(c) for c in range(int(low), int(high) + 1)]
        elif part:
            cores.append(part)
    return cores


def main():
    parser = argparse.ArgumentParser(description="Power of shaper_top by level and group in the bench's power windows")
    parser.add_argument("--check", metavar="SUMMARY", help="check that a summary.json is complete, and exit")
    parser.add_argument("--build", default=str(ROOT / "build/power"))
    parser.add_argument("--port-db")
    parser.add_argument("--top-db")
    parser.add_argument("--port-sdc")
    parser.add_argument("--top-sdc")
    parser.add_argument("--port-libs", nargs="+", default=[])
    parser.add_argument("--top-libs", nargs="+", default=[])
    parser.add_argument("--rc", help="layer and wire RC of the placement estimate")
    parser.add_argument("--sram-settings", default=str(SETTINGS),
                        help="folder of the counted SRAM power, LEVEL_srams_RUN.toml")
    parser.add_argument("--sta", default="openroad")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--cpus", default="", help="cores to pin to, as 12-14")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()
    if args.check:
        return main_check(args.check)
    missing = [o for o in ("port_db", "top_db", "port_sdc", "top_sdc", "rc") if not getattr(args, o)]
    if missing or not args.port_libs or not args.top_libs:
        parser.error("the estimate needs --port-db, --top-db, --port-sdc, --top-sdc, --rc and both library lists")
    try:
        return estimate(args)
    except EstimateError as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
