#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

RUNS = ("workload", "idle", "one_port")
COPIES = 4
COPY_MW = 1.0  # macro_mw of each partition copy in the top's window runs
IDLE_LIMIT_PCT = 15.0
ONE_PORT_LIMIT_PCT = 40.0


class Miss(Exception):
    pass


def power_of(folder, run):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Miss(f"can't read {path}: {error}")
    checks = report.get("checks")
    if not isinstance(checks, dict) or "power" not in checks:
        raise Miss(f"{path} has no power check")
    check = checks["power"]
    if check.get("status") != "pass":
        raise Miss(f"{path}: the power check did not pass ({check.get('status')})")
    total = [item for item in check.get("items", []) if item.get("name") == "total"]
    if not total or f"on the run test={run}," not in total[0].get("text", ""):
        raise Miss(f"{path}: the power check did not read the run test={run}")
    figures = check.get("figures", {})
    try:
        power = float(figures["power_mw"]["value"])
        macros = float(figures["macro_power_mw"]["value"])
    except (KeyError, TypeError, ValueError):
        raise Miss(f"{path}: no power_mw or macro_power_mw figure")
    if power <= 0.0 or macros < 0.0 or macros > power:
        raise Miss(f"{path}: implausible figures, power {power} mW, macros {macros} mW")
    return power, macros


def ratios(port, top):
    # The top's runs count each partition copy at COPY_MW, so its SRAMs are
    # the rest of its macro power. Each copy comes from the partition's run
    # of the same bench test, and in the one-port run the three unloaded
    # copies are taken as in the idle run.
    cells = {}
    srams = {}
    for run in RUNS:
        for level, figures in (("top", top), ("port", port)):
            power, macros = figures[run]
            if level == "top":
                macros -= COPIES * COPY_MW
                if macros < -1e-3:
                    raise Miss(f"the top's {run} run has less macro power than its copies at {COPY_MW} mW")
                power -= COPIES * COPY_MW
            cells[(level, run)] = power - max(macros, 0.0)
            srams[(level, run)] = max(macros, 0.0)

    full_cells = cells[("top", "workload")] + COPIES * cells[("port", "workload")]
    full_total = full_cells + srams[("top", "workload")] + COPIES * srams[("port", "workload")]
    idle_cells = cells[("top", "idle")] + COPIES * cells[("port", "idle")]
    idle_port = cells[("port", "idle")] + srams[("port", "idle")]
    one_total = (cells[("top", "one_port")] + srams[("top", "one_port")]
                 + cells[("port", "one_port")] + srams[("port", "one_port")]
                 + (COPIES - 1) * idle_port)
    return {
        "full_load_cells_mw": full_cells,
        "full_load_total_mw": full_total,
        "idle_cells_mw": idle_cells,
        "one_port_total_mw": one_total,
        "idle_pct": 100.0 * idle_cells / full_cells,
        "one_port_pct": 100.0 * one_total / full_total,
    }


def main():
    parser = argparse.ArgumentParser(description="Idle and one-port power against full load, from sign-off's power check")
    for level in ("port", "top"):
        for run in RUNS:
            parser.add_argument(f"--{level}-{run.replace('_', '-')}", required=True, metavar="RUN_FOLDER")
    parser.add_argument("--out", help="JSON file for the figures")
    args = parser.parse_args()

    try:
        port = {run: power_of(getattr(args, f"port_{run}"), run) for run in RUNS}
        top = {run: power_of(getattr(args, f"top_{run}"), run) for run in RUNS}
        figures = ratios(port, top)
    except Miss as miss:
        print(f"FAIL power ratios: {miss}")
        return 1

    print(f"full load: {figures['full_load_cells_mw']:.3f} mW standard cells, {figures['full_load_total_mw']:.3f} mW with SRAMs")
    print(f"idle: {figures['idle_cells_mw']:.3f} mW standard cells, {figures['idle_pct']:.1f}% of full load (limit {IDLE_LIMIT_PCT:.0f}%)")
    print(f"one port: {figures['one_port_total_mw']:.3f} mW with SRAMs, {figures['one_port_pct']:.1f}% of full load (limit {ONE_PORT_LIMIT_PCT:.0f}%)")
    if args.out:
        Path(args.out).write_text(json.dumps(figures, indent=2) + "\n")
    failed = []
    if figures["idle_pct"] > IDLE_LIMIT_PCT:
        failed.append("idle")
    if figures["one_port_pct"] > ONE_PORT_LIMIT_PCT:
        failed.append("one port")
    if failed:
        print(f"FAIL power ratios: {' and '.join(failed)} over the limit")
        return 1
    print("PASS power ratios")
    return 0


if __name__ == "__main__":
    sys.exit(main())
