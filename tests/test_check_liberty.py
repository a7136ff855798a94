#!/usr/bin/env python3
import fnmatch
import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_liberty.py")
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_liberty import BUDGETS, SIGNOFF_CORNERS  # noqa: E402

EXTRACTIONS = {"slow": "rcmax", "typ": "rctyp", "fast": "rcmin"}
SCALE = {"slow": 1.5, "typ": 1.0, "fast": 0.7}
OWN_LOAD = 0.003

# The timer's stand-in copies the report that the test wrote for the session's level and corner, and keeps
# the session's inputs beside it.
TIMER = """
import json, os, shutil, sys
folder = os.environ["FAKE_REPORTS"]
name = os.environ["INTERFACE_LEVEL"] + "_" + os.environ["INTERFACE_CORNER"]
with open(os.path.join(folder, name + ".inputs.json"), "w") as handle:
    json.dump({key: value for key, value in os.environ.items() if key.startswith("INTERFACE_")}, handle)
if os.path.exists(os.path.join(folder, name + ".exit")):
    sys.exit(3)
report = os.path.join(folder, name + ".rpt")
if os.path.exists(report):
    shutil.copy(report, os.environ["INTERFACE_REPORT"])
"""


def ports(level):
    """One pin for each budget, named as a bus bit where the budget is a pattern."""
    chosen = []
    for direction, clock, pattern in BUDGETS[level]:
        chosen.append((direction, clock, pattern.replace("*", "[0]")))
    return chosen


def figures(level, corner):
    """Value of each arc: (kind, port, clock, edge) -> ns."""
    scale = SCALE[corner]
    values = {}
    for number, (direction, clock, port) in enumerate(ports(level)):
        base = (1.0 + 0.01 * number) * scale
        for offset, edge in enumerate(("rise", "fall")):
            if direction == "input":
                values[("setup", port, clock, edge)] = round(-0.5 * base + 0.01 * offset, 5)
                values[("hold", port, clock, edge)] = round(0.6 * base + 0.01 * offset, 5)
            else:
                values[("output_late", port, clock, edge)] = round(2.0 * base + 0.01 * offset, 5)
                values[("output_early", port, clock, edge)] = round(1.9 * base + 0.01 * offset, 5)
    return values


def table(kind, values, template):
    return [f"        {kind}({template}) {{",
            f'          values("{values:.5f}, {values + 0.1:.5f}", \\',
            f'                 "{values + 0.2:.5f}, {values + 0.3:.5f}");',
            "        }"]


def liberty(level, corner, drop=()):
    values = figures(level, corner)
    lines = [f"library ({level}) {{", '  time_unit : "1ns";', "  capacitive_load_unit (1,pF);",
             "  lu_table_template(constraint) {", "    variable_1 : related_pin_transition;",
             "    variable_2 : constrained_pin_transition;", '    index_1("0, 0.2");', '    index_2("0, 0.2");',
             "  }",
             "  lu_table_template(delay) {", "    variable_1 : input_net_transition;",
             "    variable_2 : total_output_net_capacitance;", '    index_1("0, 0.2");',
             f'    index_2("{OWN_LOAD}, 0.18");', "  }",
             f"  cell ({level}) {{"]
    for clock in ("clk", "mclk"):
        lines += [f'    pin("{clock}") {{', "      direction : input;", "      clock : true;", "    }"]
    for direction, clock, port in ports(level):
        lines += [f'    pin("{port}") {{', f"      direction : {direction};",
                  f"      rise_capacitance : {OWN_LOAD};", f"      fall_capacitance : {OWN_LOAD};"]
        if direction == "input":
            for kind, timing_type in (("setup", "setup_rising"), ("hold", "hold_rising")):
                if (kind, port) in drop:
                    continue
                lines += ["      timing() {", f'        related_pin : "{clock}";', f"        timing_type : {timing_type};"]
                lines += table("rise_constraint", values[(kind, port, clock, "rise")], "constraint")
                lines += table("fall_constraint", values[(kind, port, clock, "fall")], "constraint")
                lines += ["      }"]
        else:
            for kind in ("output_early", "output_late"):
                if (kind, port) in drop:
                    continue
                lines += ["      timing() {", f'        related_pin : "{clock}";', "        timing_type : rising_edge;"]
                if kind == "output_early":
                    lines += ["        sdf_cond : \"1'b1\";"]
                lines += table("cell_rise", values[(kind, port, clock, "rise")], "delay")
                lines += table("cell_fall", values[(kind, port, clock, "fall")], "delay")
                lines += ["      }"]
        lines += ["    }"]
    lines += ["  }", "}", ""]
    return "\n".join(lines)


def report(level, corner, shift=None, lines_after=(), unannotated=0, cut=False, missing=()):
    values = figures(level, corner)
    if shift:
        key, picoseconds = shift
        values[key] += picoseconds / 1000.0
    lines = [f"interface_timing level {level} corner {SIGNOFF_CORNERS[corner]}",
             f"unannotated {unannotated} of 120"]
    for (kind, port, clock, edge), value in values.items():
        text = "none" if (kind, port) in missing else f"{value:.5f}"
        lines.append(f"{kind} {port} {clock} {edge} {text}")
    lines += list(lines_after)
    if not cut:
        lines.append("end")
    return "\n".join(lines) + "\n"


@pytest.fixture
def views(tmp_path):
    folder = tmp_path / "views"
    reports = tmp_path / "reports"
    reports.mkdir()
    for level in BUDGETS:
        (folder / level).mkdir(parents=True)
        for name in (f"{level}.v", f"{level}.sdc"):
            (folder / level / name).write_text(f"{name}\n")
        for corner in SCALE:
            (folder / level / f"{level}_{corner}.lib").write_text(liberty(level, corner))
            (folder / level / f"{level}_{corner}_{EXTRACTIONS[corner]}.spef").write_text("*SPEF\n")
            (reports / f"{level}_{SIGNOFF_CORNERS[corner]}.rpt").write_text(report(level, corner))
    (tmp_path / "timer.py").write_text(TIMER)
    return folder


def run(tmp_path, *extra):
    command = [sys.executable, CHECK, str(tmp_path / "views"), "--timer", f"{sys.executable} {tmp_path / 'timer.py'}",
               "--tolerance-ps", "10", "--out", str(tmp_path / "check"), *extra]
    environment = dict(os.environ, FAKE_REPORTS=str(tmp_path / "reports"))
    result = subprocess.run(command, capture_output=True, text=True, timeout=120, env=environment)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS liberty", "FAIL liberty"))]
    assert len(verdicts) == 1, result.stdout + result.stderr
    return result.returncode, result.stdout


def write_report(tmp_path, level, corner, text):
    (tmp_path / "reports" / f"{level}_{SIGNOFF_CORNERS[corner]}.rpt").write_text(text)


def test_views_that_agree_pass(tmp_path, views):
    status, output = run(tmp_path)
    assert status == 0, output
    assert "PASS liberty: 2 levels, 3 corners, tolerance 10 ps" in output
    assert "ok shaper_top slow: 48 arcs of 12 ports, worst difference +0.0 ps" in output
    assert (tmp_path / "check" / "summary.txt").read_text().splitlines()[-1].startswith("PASS liberty")


def test_sessions_take_the_handed_off_files(tmp_path, views):
    status, output = run(tmp_path, "--levels", "shaper_top", "--corners", "fast")
    assert status == 0, output
    inputs = json.loads((tmp_path / "reports" / "shaper_top_fast_1p32V_m40C.inputs.json").read_text())
    assert inputs["INTERFACE_SPEF"] == str(views / "shaper_top" / "shaper_top_fast_rcmin.spef")
    assert inputs["INTERFACE_NETLIST"] == str(views / "shaper_top" / "shaper_top.v")
    assert inputs["INTERFACE_LIBERTY"] == str(views / "shaper_port" / "shaper_port_fast.lib")
    requested = (tmp_path / "check" / "shaper_top" / "fast" / "ports.txt").read_text().splitlines()
    assert "input mclk {reg_addr[0]}" in requested
    assert len(requested) == len(BUDGETS["shaper_top"])


def test_small_difference_passes(tmp_path, views):
    write_report(tmp_path, "shaper_top", "slow",
                 report("shaper_top", "slow", shift=(("output_late", "res_[0]", "clk", "fall"), -9.0)))
    status, output = run(tmp_path)
    assert status == 0, output
    assert "worst difference +9.0 ps (output_late res_[0] clk fall)" in output


def test_difference_over_tolerance_fails(tmp_path, views):
    key = ("setup", "desc_valid[0]", "clk", "rise")
    write_report(tmp_path, "shaper_top", "slow", report("shaper_top", "slow", shift=(key, 35.0)))
    status, output = run(tmp_path)
    assert status == 1
    assert "FAIL shaper_top slow: 48 arcs of 12 ports, worst difference -35.0 ps" in output
    assert "setup desc_valid[0] clk rise: view -0.75000 ns, timer -0.71500 ns" in output
    assert "FAIL liberty" in output


def test_missing_corner_fails(tmp_path, views):
    (views / "shaper_top" / "shaper_top_typ.lib").unlink()
    status, output = run(tmp_path)
    assert status == 1
    assert "FAIL shaper_top typ:" in output and "shaper_top_typ.lib: missing or empty" in output
    assert "ok shaper_top fast" in output


def test_missing_corner_spef_fails(tmp_path, views):
    (views / "shaper_port" / "shaper_port_fast_rcmin.spef").write_text("")
    status, output = run(tmp_path)
    assert status == 1
    assert "shaper_port_fast_rcmin.spef: missing or empty" in output


def test_missing_arc_fails(tmp_path, views):
    (views / "shaper_port" / "shaper_port_slow.lib").write_text(liberty("shaper_port", "slow",
                                                                       drop=[("hold", "cfg_data[0]")]))
    status, output = run(tmp_path)
    assert status == 1
    assert "FAIL shaper_port slow: the view has no hold arc of cfg_data[0] to clk (fall)" in output


def test_missing_budget_pin_fails(tmp_path, views):
    text = liberty("shaper_top", "fast").replace('pin("reg_ack")', 'pin("reg_acknowledge")')
    (views / "shaper_top" / "shaper_top_fast.lib").write_text(text)
    status, output = run(tmp_path)
    assert status == 1
    assert "no pin of the view matches the budget's reg_ack" in output


def test_unparsed_liberty_fails(tmp_path, views):
    text = liberty("shaper_top", "slow").replace("timing_type : setup_rising;", "timing_type : setup_rising", 1)
    (views / "shaper_top" / "shaper_top_slow.lib").write_text(text)
    status, output = run(tmp_path)
    assert status == 1
    assert "FAIL shaper_top slow:" in output and "expected ';'" in output


def test_table_off_the_session_point_fails(tmp_path, views):
    text = liberty("shaper_top", "typ").replace(f'index_2("{OWN_LOAD}, 0.18");', 'index_2("0.02, 0.18");')
    (views / "shaper_top" / "shaper_top_typ.lib").write_text(text)
    status, output = run(tmp_path)
    assert status == 1
    assert "does not start at the pin's own load" in output


@pytest.mark.parametrize("text, message", [
    (report("shaper_port", "typ", lines_after=["setup busy clk rise 1e-5"]), "cannot parse 'setup busy clk rise 1e-5'"),
    (report("shaper_port", "typ", cut=True), "no 'end' line (the session ended early)"),
    (report("shaper_port", "typ", missing=[("hold", "time_age")]), "the timer found no hold path for time_age"),
    (report("shaper_port", "typ", unannotated=4), "4 loaded nets have no parasitics"),
    (report("shaper_port", "slow"), "session of shaper_port slow_1p08V_125C, expected shaper_port typ_1p20V_25C"),
])
def test_bad_timer_report_fails(tmp_path, views, text, message):
    write_report(tmp_path, "shaper_port", "typ", text)
    status, output = run(tmp_path)
    assert status == 1
    assert message in output


def test_failed_session_fails(tmp_path, views):
    (tmp_path / "reports" / "shaper_top_fast_1p32V_m40C.exit").write_text("")
    status, output = run(tmp_path)
    assert status == 1
    assert "FAIL shaper_top fast: the timer stopped with exit 3" in output


def test_session_without_report_fails(tmp_path, views):
    (tmp_path / "reports" / "shaper_top_fast_1p32V_m40C.rpt").unlink()
    status, output = run(tmp_path)
    assert status == 1
    assert "timer.rpt: missing (the session failed)" in output


def test_budget_patterns_match_the_pins():
    for level in BUDGETS:
        names = [port for _, _, port in ports(level)]
        for _, _, pattern in BUDGETS[level]:
            assert any(fnmatch.fnmatchcase(name, pattern) for name in names)
