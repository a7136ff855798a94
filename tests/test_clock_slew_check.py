#!/usr/bin/env python3
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "clock_slew_check.py")
MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]


def report(mode, corner, worst=("u_port0/clkbuf_3_0__f__00343_/A", 0.1413), over=(), limit="0.1500", tail="end"):
    lines = [f"clock_slew mode {mode} corner {corner}",
             f"limit clk {limit}",
             "limit mclk 0.1500",
             "pins 30512",
             f"worst {worst[0]} {worst[1]:.4f} 0.1500"]
    lines += [f"over {pin} {slew:.4f} 0.1500" for pin, slew in over]
    if tail:
        lines.append(tail)
    return "\n".join(lines) + "\n"


def write(tmp_path, change=None):
    for mode in MODES:
        for corner in CORNERS:
            folder = tmp_path / mode / corner
            folder.mkdir(parents=True, exist_ok=True)
            text = report(mode, corner)
            if change:
                text = change(mode, corner, text)
            if text is not None:
                (folder / "clock_slew.rpt").write_text(text)


def run(tmp_path):
    result = subprocess.run([sys.executable, CHECK, "--build", str(tmp_path), "--modes", *MODES,
                             "--corners", *CORNERS, "--out", str(tmp_path / "summary.txt")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_all_within_limit_passes(tmp_path):
    write(tmp_path)
    code, out = run(tmp_path)
    assert code == 0, out
    assert "PASS clock slew: no clock pin over its limit in 4 sessions" in out
    assert "met slew/func/slow_1p08V_125C: 0 of 30512 clock pins over" in out


def test_pin_over_limit_fails(tmp_path):
    gate = "u_time_base.u_interval_gate.u_cell/GCLK"

    def over(mode, corner, text):
        if corner != "slow_1p08V_125C":
            return text
        return report(mode, corner, worst=(gate, 0.1618), over=[(gate, 0.1618), ("clkbuf_0__00725_/A", 0.1619)])
    write(tmp_path, over)
    code, out = run(tmp_path)
    assert code == 1, out
    assert f"miss slew/shift/slow_1p08V_125C: 2 of 30512 clock pins over; worst {gate} 0.1618 ns" in out
    assert "over clkbuf_0__00725_/A 0.1619 ns (at most 0.1500)" in out
    assert "in 2 of 4 sessions" in out


def test_missing_report_fails(tmp_path):
    write(tmp_path, lambda mode, corner, text: None if mode == "shift" and corner == "fast_1p32V_m40C" else text)
    code, out = run(tmp_path)
    assert code == 2, out
    assert "slew/shift/fast_1p32V_m40C" in out and "FAIL clock slew" in out


def test_report_cut_short_fails(tmp_path):
    write(tmp_path, lambda mode, corner, text: report(mode, corner, tail=None) if mode == "func" else text)
    code, out = run(tmp_path)
    assert code == 2, out
    assert "no end line" in out


def test_unparsed_line_fails(tmp_path):
    write(tmp_path, lambda mode, corner, text: text.replace("pins 30512", "pins 30512\nwarning: odd"))
    code, out = run(tmp_path)
    assert code == 2, out
    assert "unparsed line" in out


def test_clock_without_limit_fails(tmp_path):
    write(tmp_path, lambda mode, corner, text: report(mode, corner, limit="none"))
    code, out = run(tmp_path)
    assert code == 2, out
    assert "no clock slew limit for clk" in out


def test_worst_over_limit_without_listed_pins_fails(tmp_path):
    write(tmp_path, lambda mode, corner, text: report(mode, corner, worst=("a/GCLK", 0.1600)))
    code, out = run(tmp_path)
    assert code == 2, out
    assert "disagree" in out


def test_report_of_another_session_fails(tmp_path):
    write(tmp_path, lambda mode, corner, text: text.replace("mode shift", "mode func"))
    code, out = run(tmp_path)
    assert code == 2, out
    assert "head names func" in out


def test_no_pin_measured_fails(tmp_path):
    write(tmp_path, lambda mode, corner, text: text.replace("pins 30512", "pins 0"))
    code, out = run(tmp_path)
    assert code == 2, out
    assert "no clock pin measured" in out
