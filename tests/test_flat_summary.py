#!/usr/bin/env python3
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SUMMARY = os.path.join(ROOT, "scripts", "flat_summary.py")
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]


def report(mode, corner, setup="0.1250", violations=0):
    total = min(float(setup), 0.0) * violations
    return "\n".join([
        f"flat_timing mode {mode} corner {corner}",
        "inputs top /runs/top port /runs/port copies 4",
        f"setup wns {setup} tns {total:.4f} violations {violations}",
        "hold wns 0.0800 tns 0.0000 violations 0",
        "boundary setup into 0.9475 0 from 0.9475 0",
        "boundary hold into 0.1480 0 from 0.9357 0",
        "ports setup in 1.3785 out 0.2000",
        "ports hold in 0.2827 out 0.4192",
        "unannotated 0 of 26650",
        "seconds load 17.3 total 22.0",
        "end",
    ]) + "\n"


def run(tmp_path, reports):
    for (mode, corner), text in reports.items():
        folder = tmp_path / mode / corner
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "summary.rpt").write_text(text)
    command = [sys.executable, SUMMARY, "--build", str(tmp_path), "--modes", "func", "--corners", *CORNERS]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def test_clean_sessions_pass(tmp_path):
    status, output = run(tmp_path, {("func", corner): report("func", corner) for corner in CORNERS})
    assert status == 0, output
    assert "PASS flat timing: 2 sessions" in output


def test_truncated_report_fails(tmp_path):
    cut = report("func", CORNERS[0]).split("unannotated")[0]
    status, output = run(tmp_path, {("func", CORNERS[0]): cut, ("func", CORNERS[1]): report("func", CORNERS[1])})
    assert status == 2, output
    assert "the session ended early" in output


def test_missing_report_fails(tmp_path):
    status, output = run(tmp_path, {("func", CORNERS[0]): report("func", CORNERS[0])})
    assert status == 2, output
    assert "fast_1p32V_m40C/summary.rpt: missing" in output


def test_setup_miss_fails(tmp_path):
    reports = {("func", corner): report("func", corner) for corner in CORNERS}
    reports[("func", CORNERS[0])] = report("func", CORNERS[0], setup="-0.3937", violations=2)
    status, output = run(tmp_path, reports)
    assert status == 1, output
    assert "miss: func slow_1p08V_125C setup: WNS -0.3937 ns" in output
