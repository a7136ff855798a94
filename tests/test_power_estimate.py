#!/usr/bin/env python3
import copy
import json
import os
import subprocess
import sys
import tempfile

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ESTIMATE = os.path.join(ROOT, "scripts", "power_estimate.py")
LEVELS = ("top", "u_port0", "u_port1", "u_port2", "u_port3")
WORD = "RM_IHPSG13_2P_256x32_c2_bm_bist"
PROFILE = "RM_IHPSG13_1P_256x64_c2_bm_bist"

sys.path.insert(0, os.path.join(ROOT, "scripts"))
import power_estimate  # noqa: E402


def level(cells, sram, counted):
    return {"clock": cells / 2, "registers": cells / 4, "logic": cells / 4, "cells": cells,
            "sram_timer": sram - counted, "sram_counted": counted, "sram": sram, "total": cells + sram,
            "clock_nets": 0.0, "annotated": 6000, "pins": 40000, "sequential_coverage": 0.98}


# Full load 10 mW of cells and 0.2 mW of SRAM per level, 51 mW in all
GOOD = {"runs": {
    "workload": {"window_ns": 45000, **{name: level(10e-3, 0.2e-3, 0.19e-3) for name in LEVELS}},
    "idle": {"window_ns": 45000, **{name: level(1e-3, 0.0, 0.0) for name in LEVELS}},
    "one_port": {"window_ns": 45000, **{name: level(2e-3, 0.1e-3, 0.09e-3) for name in LEVELS}},
}}


def check(summary):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "summary.json")
        with open(path, "w") as out:
            json.dump(summary, out)
        result = subprocess.run([sys.executable, ESTIMATE, "--check", path],
                                capture_output=True, text=True)
    return result.returncode, result.stdout


# SUMMARY CHECK

def test_good_summary_passes():
    code, out = check(GOOD)
    assert code == 0, out
    assert "PASS power estimate" in out
    assert "idle 10.0%, one port 20.6%" in out


def test_ratios_are_not_judged():
    high = copy.deepcopy(GOOD)
    high["runs"]["idle"]["top"]["cells"] = 3.6e-3
    high["runs"]["one_port"]["u_port0"]["cells"] = 12.5e-3
    code, out = check(high)
    assert code == 0, out
    assert "idle 15.2%" in out


def test_missing_run_fails():
    bad = copy.deepcopy(GOOD)
    del bad["runs"]["one_port"]
    code, out = check(bad)
    assert code == 1
    assert "run one_port missing" in out


def test_missing_level_fails():
    bad = copy.deepcopy(GOOD)
    del bad["runs"]["workload"]["u_port3"]
    code, out = check(bad)
    assert code == 1
    assert "workload: level u_port3 missing" in out


def test_unannotated_level_fails():
    bad = copy.deepcopy(GOOD)
    bad["runs"]["idle"]["u_port2"]["annotated"] = 0
    bad["runs"]["idle"]["u_port2"]["sequential_coverage"] = 0.0
    code, out = check(bad)
    assert code == 1
    assert "idle: u_port2 has no pin annotated" in out


def test_summary_without_counted_sram_fails():
    bad = copy.deepcopy(GOOD)
    del bad["runs"]["one_port"]["top"]["sram_counted"]
    code, out = check(bad)
    assert code == 1
    assert "one_port: top has no counted SRAM power" in out


def test_no_access_counted_at_full_load_fails():
    bad = copy.deepcopy(GOOD)
    for name in LEVELS:
        bad["runs"]["workload"][name]["sram_counted"] = 0.0
    code, out = check(bad)
    assert code == 1
    assert "no SRAM access counted at full load" in out


def test_missing_summary_fails():
    with tempfile.TemporaryDirectory() as folder:
        result = subprocess.run([sys.executable, ESTIMATE, "--check", os.path.join(folder, "none.json")],
                                capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL" in result.stdout


# COUNTED SRAM POWER

def report(macros, clock=2e-3):
    """A timer result with 1 mW of registers and logic each and the given SRAMs."""
    sram = sum(power for _, power in macros)
    return {"total": 2e-3 + clock + sram, "annotated": 100, "unmatched": 0,
            "groups": {"sequential": 1e-3, "combinational": 1e-3, "clock": clock, "macro": sram, "pad": 0.0},
            "clock_nets": [{"port": "clk", "cap": 100e-15, "period": 10.0}],
            "macros": [{"name": f"u_{i}", "master": master, "total": power} for i, (master, power) in enumerate(macros)]}


def test_counted_power_is_added_to_each_instance():
    figures = power_estimate.level_figures(report([(WORD, 0.05e-3), (WORD, 0.05e-3), (PROFILE, 0.05e-3)]),
                                           {WORD: 1.1606, PROFILE: 1.2541})
    assert figures["sram_timer"] == pytest.approx(0.15e-3)
    assert figures["sram_counted"] == pytest.approx(3.5753e-3)
    assert figures["sram"] == pytest.approx(3.7253e-3)
    # Clock port net: 100 fF at 1.2 V every 10 ns
    assert figures["clock"] == pytest.approx(2e-3 + 14.4e-6)
    assert figures["cells"] == pytest.approx(4e-3 + 14.4e-6)
    assert figures["total"] == pytest.approx(figures["cells"] + figures["sram"])


def test_counted_power_for_a_missing_sram_fails():
    with pytest.raises(power_estimate.EstimateError, match="does not hold"):
        power_estimate.level_figures(report([(WORD, 0.05e-3)]), {PROFILE: 1.2541})


def test_macro_group_apart_from_the_srams_fails():
    result = report([(WORD, 0.05e-3)])
    result["groups"]["macro"] = 0.0
    with pytest.raises(power_estimate.EstimateError, match="macro group"):
        power_estimate.level_figures(result, {WORD: 1.0})


def settings_name(run, level):
    return power_estimate.settings_file(power_estimate.SETTINGS, run, level).name


def test_settings_of_each_level_and_run():
    assert settings_name("workload", "top") == "shaper_top_srams_workload.toml"
    assert settings_name("workload", "u_port3") == "shaper_port_srams_workload.toml"
    assert settings_name("one_port", "u_port0") == "shaper_port_srams_one_port.toml"
    assert settings_name("one_port", "u_port1") == "shaper_port_srams_idle.toml"


def test_committed_settings_read():
    folder = power_estimate.SETTINGS
    port = power_estimate.counted_srams(power_estimate.settings_file(folder, "workload", "u_port0"))
    assert 2 * port[WORD] + port[PROFILE] == pytest.approx(3.5753, abs=1e-3)
    assert power_estimate.counted_srams(power_estimate.settings_file(folder, "idle", "top")) == {}


def test_settings_naming_another_macro_fail(tmp_path):
    path = tmp_path / "shaper_top_srams_workload.toml"
    path.write_text("[power]\nmacro_mw.shaper_port = 1.0\n")
    with pytest.raises(power_estimate.EstimateError, match="not an SRAM"):
        power_estimate.counted_srams(path)


def test_missing_settings_fail(tmp_path):
    with pytest.raises(power_estimate.EstimateError, match="can't read"):
        power_estimate.counted_srams(tmp_path / "shaper_port_srams_idle.toml")


# ACTIVITY

VCD = """$timescale 1ps $end
$scope module power_trace $end
$scope module tb $end
$scope module dut $end
$var wire 1 ! clk $end
$var wire 2 " state [1:0] $end
$scope module u_port0 $end
$var wire 1 ! clk $end
$upscope $end
$upscope $end
$upscope $end
$upscope $end
$enddefinitions $end
#1000
$dumpvars
0!
b01 "
$end
#2000
1!
#3000
0!
b10 "
#4000
1!
#5000
0!
"""


def read_dump(text, end_ns):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "run.vcd")
        with open(path, "w") as out:
            out.write(text)
        return power_estimate.read_vcd(path, 1, end_ns)


def test_dump_toggles_and_duty():
    activity, window = read_dump(VCD, 5)
    assert window == 4
    assert activity["clk"] == (4, 0.5)
    assert activity["u_port0.clk"] == (4, 0.5)
    assert activity["state[0]"] == (1, 0.5)
    assert activity["state[1]"] == (1, 0.5)


def test_dump_shorter_than_window_fails():
    with pytest.raises(power_estimate.EstimateError, match="before the window end"):
        read_dump(VCD, 40)
