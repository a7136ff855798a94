#!/usr/bin/env python3
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "clock_tree_check.py")
COPIES = ["u_port0", "u_port1", "u_port2", "u_port3"]
SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"


def spread(clock, level, kind, count, low, high):
    mean = (low + high) / 2
    return (f"{clock} {level} {kind} count {count} min {low:.4f} mean {mean:.4f} max {high:.4f} "
            f"skew {high - low:.4f} earliest {level}/first/CLK latest {level}/last/CLK")


def path_skew(check, clocks):
    lines = [f"path_skew {check} begin"]
    for clock in clocks:
        lines += [f"  Clock {clock}",
                  f"   2.5443 source latency {clock}_launch/CLK ^",
                  f"  -2.3861 target latency {clock}_capture/CLK ^",
                  "   0.2400 clock uncertainty",
                  "  -0.0716 CRPR",
                  "  --------------",
                  f"   0.3266 {check} skew",
                  "  "]
    lines.append(f"path_skew {check} end")
    return lines


# A corner whose tree meets every target: partition registers 2.25 to 2.40 ns behind
# their clock pin at the slow corner, 0.15 ns of skew at each level and flat
def report(corner, top_skew=0.20, insertion=(2.25, 2.40)):
    scale = 1.0 if corner == SLOW else 0.45
    lines = [f"clock_tree mode func corner {corner}",
             spread("clk", "flat", "registers", 26049, 4.70 * scale, (4.70 + top_skew) * scale),
             spread("clk", "flat", "srams", 36, 4.50 * scale, 4.80 * scale),
             spread("clk", "top", "registers", 2501, 4.70 * scale, (4.70 + top_skew) * scale),
             spread("clk", "top", "srams", 16, 4.60 * scale, 4.80 * scale)]
    for copy in COPIES:
        lines += [spread("clk", copy, "entry", 1, 2.50 * scale, 2.50 * scale),
                  spread("clk", copy, "registers", 5887, insertion[0] * scale, insertion[1] * scale),
                  spread("clk", copy, "srams", 5, 2.00 * scale, 2.05 * scale)]
    lines += [spread("mclk", "flat", "registers", 89, 0.54, 0.56),
              "mclk flat srams count 0",
              spread("mclk", "top", "registers", 89, 0.54, 0.56),
              "mclk top srams count 0"]
    lines += path_skew("setup", ["clk", "mclk"]) + path_skew("hold", ["clk", "mclk"])
    lines.append("end")
    return "\n".join(lines) + "\n"


def run(tmp_path, texts):
    paths = []
    for corner, text in texts.items():
        path = tmp_path / f"{corner}.rpt"
        path.write_text(text)
        paths.append(str(path))
    command = [sys.executable, CHECK, *paths, "--max-skew", "0.25", "--insertion", "2.2", "2.6",
               "--insertion-corner", SLOW, "--clocks", "clk", "mclk", "--partition-clock", "clk",
               "--copies", *COPIES]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    assert len(verdicts) == 1, result.stdout + result.stderr
    return result.returncode, result.stdout


def test_good_tree_passes(tmp_path):
    status, output = run(tmp_path, {SLOW: report(SLOW), FAST: report(FAST)})
    assert status == 0, output
    assert "PASS clock tree" in output


def test_skew_over_target_fails(tmp_path):
    status, output = run(tmp_path, {SLOW: report(SLOW, top_skew=0.30), FAST: report(FAST)})
    assert status == 1, output
    assert "miss: slow_1p08V_125C clk top: skew over 0.250" in output
    assert "miss: slow_1p08V_125C clk flat: skew over 0.250" in output


def test_skew_at_fast_corner_is_held_too(tmp_path):
    status, output = run(tmp_path, {SLOW: report(SLOW), FAST: report(FAST, top_skew=0.70)})
    assert status == 1, output
    assert "miss: fast_1p32V_m40C clk top: skew over 0.250" in output


def test_early_partition_registers_fail(tmp_path):
    status, output = run(tmp_path, {SLOW: report(SLOW, insertion=(2.15, 2.35)), FAST: report(FAST)})
    assert status == 1, output
    assert "miss: slow_1p08V_125C clk u_port0: insertion outside 2.20 to 2.60" in output


def test_missing_section_fails(tmp_path):
    text = "\n".join(line for line in report(SLOW).splitlines() if not line.startswith("clk u_port2 registers"))
    status, output = run(tmp_path, {SLOW: text + "\n", FAST: report(FAST)})
    assert status == 2, output
    assert "no 'clk u_port2 registers' line" in output


def test_missing_path_skew_fails(tmp_path):
    lines = report(SLOW).splitlines()
    start = lines.index("path_skew hold begin")
    text = "\n".join(lines[:start] + ["end"])
    status, output = run(tmp_path, {SLOW: text + "\n", FAST: report(FAST)})
    assert status == 2, output
    assert "no path_skew hold section" in output


def test_unparsed_line_fails(tmp_path):
    text = report(SLOW).replace("mclk flat srams count 0", "mclk flat srams count 0\nWarning: 3 pins not found")
    status, output = run(tmp_path, {SLOW: text, FAST: report(FAST)})
    assert status == 2, output
    assert "cannot parse 'Warning: 3 pins not found'" in output


def test_truncated_report_fails(tmp_path):
    text = report(SLOW)
    status, output = run(tmp_path, {SLOW: text[:text.index("path_skew hold end")], FAST: report(FAST)})
    assert status == 2, output
    assert "never closed" in output


def test_missing_insertion_corner_fails(tmp_path):
    status, output = run(tmp_path, {FAST: report(FAST)})
    assert status == 2, output
    assert "no report of slow_1p08V_125C" in output


def test_missing_report_fails(tmp_path):
    command = [sys.executable, CHECK, str(tmp_path / "absent.rpt"), "--max-skew", "0.25", "--insertion", "2.2",
               "2.6", "--insertion-corner", SLOW, "--clocks", "clk", "--partition-clock", "clk", "--copies", *COPIES]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode == 2, result.stdout
    assert "FAIL clock tree" in result.stdout
