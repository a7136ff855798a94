#!/usr/bin/env python3
import copy
import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ESTIMATE = os.path.join(ROOT, "scripts", "power_estimate.py")
LEVELS = ("top", "u_port0", "u_port1", "u_port2", "u_port3")


def level(cells, sram):
    return {"cells": cells, "sram": sram, "total": cells + sram, "clock_nets": 0.0,
            "annotated": 6000, "pins": 40000, "sequential_coverage": 0.98}


# Full load 10 mW of cells and 0.2 mW of SRAM per level, 51 mW in all
GOOD = {"runs": {
    "workload": {"window_ns": 45000, **{name: level(10e-3, 0.2e-3) for name in LEVELS}},
    "idle": {"window_ns": 45000, **{name: level(1e-3, 0.0) for name in LEVELS}},
    "one_port": {"window_ns": 45000, **{name: level(2e-3, 0.1e-3) for name in LEVELS}},
}}


def check(summary):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "summary.json")
        with open(path, "w") as out:
            json.dump(summary, out)
        result = subprocess.run([sys.executable, ESTIMATE, "--check", path],
                                capture_output=True, text=True)
    return result.returncode, result.stdout


def test_good_summary_passes():
    code, out = check(GOOD)
    assert code == 0, out
    assert "PASS: idle 10.0%, one port 20.6%" in out


def test_idle_over_limit_fails():
    bad = copy.deepcopy(GOOD)
    bad["runs"]["idle"]["top"]["cells"] = 3.6e-3
    code, out = check(bad)
    assert code == 1
    assert "idle cell power is 15.2% of full load, above 15%" in out


def test_one_port_over_limit_fails():
    bad = copy.deepcopy(GOOD)
    bad["runs"]["one_port"]["u_port0"]["cells"] = 12.5e-3
    code, out = check(bad)
    assert code == 1
    assert "one-port power is 41.2% of full load, above 40%" in out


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


def test_missing_summary_fails():
    with tempfile.TemporaryDirectory() as folder:
        result = subprocess.run([sys.executable, ESTIMATE, "--check", os.path.join(folder, "none.json")],
                                capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL" in result.stdout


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
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import power_estimate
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
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import power_estimate
    try:
        read_dump(VCD, 40)
    except power_estimate.EstimateError as error:
        assert "before the window end" in str(error)
    else:
        raise AssertionError("a dump that stops early was accepted")
