#!/usr/bin/env python3
import importlib.util
import json
import os
import subprocess
import sys
import tempfile

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "sram_power.py")

spec = importlib.util.spec_from_file_location("sram_power", SCRIPT)
sram_power = importlib.util.module_from_spec(spec)
spec.loader.exec_module(sram_power)

# A two-port macro with a write on port A and a read on port B, energies in pJ
LIBERTY = """
library (two_port_test) {
  capacitive_load_unit (1, pf);
  voltage_unit : "1V";
  cell (TEST_2P) {
    pin (A_MEN) { direction : input; }
    pin (A_CLK) {
      direction : input;
      clock : "true";
      internal_power () {
        when : "A_MEN & A_WEN & !A_REN";
        rise_power ("scalar") { values ("30.0"); }
        fall_power ("scalar") { values ("0"); }
      }
      internal_power () {
        when : "!A_MEN & A_WEN"
        rise_power ("scalar") { values ("0.5"); }
      }
    }
    pin (B_CLK) {
      direction : input;
      clock : "true";
      internal_power () {
        when : "(B_MEN B_REN) * B_WEN'";
        rise_power ("scalar") { values ("20.0"); }
        fall_power ("scalar") { values ("1.0"); }
      }
    }
  }
}
"""

TABLE_LIBERTY = LIBERTY.replace('rise_power ("scalar") { values ("20.0"); }',
                                'rise_power ("energy") { index_1 ("0.1, 0.2"); values ("20.0, 21.0"); }')

PINS = ("A_CLK", "A_MEN", "A_WEN", "A_REN", "B_CLK", "B_MEN", "B_WEN", "B_REN")
SCOPES = {"port": ["u_port0", "u_leaf_state", "u_word_a", "u_macro"],
          "other": ["u_port1", "u_leaf_state", "u_word_a", "u_macro"],
          "top": ["g_oam[0]", "u_oam", "u_bytes", "u_macro"]}


def dump_text(steps, end_ns=200):
    """A dump of three macros; steps are (time in ns, {scope: {pin: value}})."""
    codes = {}
    lines = ["$timescale 1 ps $end", "$scope module sram_trace $end", "$scope module tb $end",
             "$scope module dut $end"]
    for key, path in SCOPES.items():
        for name in path:
            lines.append(f"$scope module {name} $end")
        for pin in PINS:
            code = f"{key[0]}{pin}"
            codes[(key, pin)] = code
            lines.append(f"$var wire 1 {code} {pin} $end")
        lines.append(f"$var wire 8 {key[0]}addr A_ADDR [7:0] $end")
        lines += ["$upscope $end"] * len(path)
    lines += ["$upscope $end"] * 3 + ["$enddefinitions $end"]
    for time, changes in steps:
        lines.append(f"#{time * 1000}")
        for key, pins in changes.items():
            for pin, value in pins.items():
                lines.append(f"{value}{codes[(key, pin)]}")
    lines.append(f"#{end_ns * 1000}")
    return "\n".join(lines) + "\n"


def quiet(value=0):
    return {pin: value for pin in PINS}


def start(key_values):
    return {key: dict(quiet(), **values) for key, values in key_values.items()}


# Port 0's word SRAM writes at 20, 40 and 60 ns and reads at 40 ns; the top's
# strip writes once at 40 ns. The window is 30 to 60 ns, so the edges at 20 and
# 60 ns are outside it.
GOOD_STEPS = [
    (0, start({"port": {}, "other": {}, "top": {}})),
    (15, {"port": {"A_MEN": 1, "A_WEN": 1}}),
    (20, {"port": {"A_CLK": 1}}),
    (24, {"port": {"A_CLK": 0}}),
    (35, {"port": {"B_MEN": 1, "B_REN": 1}, "top": {"A_MEN": 1, "A_WEN": 1}}),
    (40, {"port": {"A_CLK": 1, "B_CLK": 1, "A_MEN": 0, "A_WEN": 0}, "top": {"A_CLK": 1}}),
    (44, {"port": {"A_CLK": 0, "B_CLK": 0}, "top": {"A_CLK": 0}}),
    (50, {"port": {"A_WEN": 1}}),
    (52, {"port": {"A_CLK": 1}}),
    (54, {"port": {"A_CLK": 0}}),
    (55, {"port": {"A_MEN": 1}}),
    (60, {"port": {"A_CLK": 1}}),
]


def log_text(start_ns=30, end_ns=60, verdict="BENCH PASS"):
    return f"FIGURE power_window_start_ns {start_ns}\nFIGURE power_window_end_ns {end_ns}\n{verdict}\n"


def write_case(folder, liberty=LIBERTY, steps=GOOD_STEPS, log=None, end_ns=200, runs=sram_power.RUNS):
    dumps = os.path.join(folder, "dumps")
    os.makedirs(dumps, exist_ok=True)
    for run in runs:
        with open(os.path.join(dumps, f"{run}.vcd"), "w") as out:
            out.write(dump_text(steps, end_ns))
        with open(os.path.join(dumps, f"{run}.log"), "w") as out:
            out.write(log or log_text())
    path = os.path.join(folder, "test.lib")
    with open(path, "w") as out:
        out.write(liberty)
    return path, dumps


def run_script(folder, liberty, dumps, *extra):
    result = subprocess.run([sys.executable, SCRIPT, "--liberty", liberty, "--dumps", dumps,
                             "--out", os.path.join(folder, "out"), *extra], capture_output=True, text=True)
    return result.returncode, result.stdout


def counts(folder):
    with open(os.path.join(folder, "out", "counts.json")) as stream:
        return json.load(stream)


def test_accesses_in_the_window_are_counted_with_their_energy():
    with tempfile.TemporaryDirectory() as folder:
        code, out = run_script(folder, *write_case(folder))
        assert code == 0, out
        assert "PASS SRAM power" in out
        port = counts(folder)["runs"]["workload"]["instances"]["u_port0.u_leaf_state.u_word_a.u_macro"]
        assert port["cell"] == "TEST_2P"
        assert port["ports"]["A"] == {"read": 0, "write": 1, "read_write": 0, "idle": 1}
        assert port["ports"]["B"] == {"read": 1, "write": 0, "read_write": 0, "idle": 0}
        # write 30 pJ, a clock without enable 0.5 pJ, read 20 pJ rising and 1 pJ falling
        assert port["energy_pj"] == pytest.approx(51.5)
        assert port["power_mw"] == pytest.approx(51.5e-12 / 30e-9 * 1e3)
        top = counts(folder)["runs"]["workload"]["instances"]["g_oam[0].u_oam.u_bytes.u_macro"]
        assert top["ports"]["A"]["write"] == 1
        assert top["energy_pj"] == pytest.approx(30.0)


def test_settings_are_written_and_checked():
    with tempfile.TemporaryDirectory() as folder:
        liberty, dumps = write_case(folder)
        settings = os.path.join(folder, "settings")
        code, out = run_script(folder, liberty, dumps, "--settings", settings)
        assert code == 0, out
        with open(os.path.join(settings, "shaper_port_srams_idle.toml")) as stream:
            text = stream.read()
        assert "Written by scripts/sram_power.py" in text
        assert f"macro_mw.TEST_2P = {51.5e-12 / 30e-9 * 1e3:.4f}" in text
        with open(os.path.join(settings, "shaper_top_srams_one_port.toml")) as stream:
            assert f"macro_mw.TEST_2P = {30e-12 / 30e-9 * 1e3:.4f}" in stream.read()
        code, out = run_script(folder, liberty, dumps, "--check-settings", settings)
        assert code == 0, out

        with open(os.path.join(settings, "shaper_top_srams_workload.toml"), "a") as stream:
            stream.write("# edited\n")
        code, out = run_script(folder, liberty, dumps, "--check-settings", settings)
        assert code == 1
        assert "differ from the counts: shaper_top_srams_workload.toml" in out


def test_unaccessed_macro_is_left_out_of_the_settings():
    steps = [step for step in GOOD_STEPS if "top" not in step[1] or step[0] == 0]
    with tempfile.TemporaryDirectory() as folder:
        liberty, dumps = write_case(folder, steps=steps)
        settings = os.path.join(folder, "settings")
        code, out = run_script(folder, liberty, dumps, "--settings", settings)
        assert code == 0, out
        with open(os.path.join(settings, "shaper_top_srams_idle.toml")) as stream:
            text = stream.read()
        assert "macro_mw" not in text and "[power]" not in text
        assert "No SRAM of shaper_top is accessed in the window." in text


def test_missing_dump_fails():
    with tempfile.TemporaryDirectory() as folder:
        liberty, dumps = write_case(folder)
        os.remove(os.path.join(dumps, "idle.vcd"))
        code, out = run_script(folder, liberty, dumps)
        assert code == 1
        assert "FAIL SRAM power: can't read" in out and "idle.vcd" in out


def test_failed_bench_run_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, out = run_script(folder, *write_case(folder, log=log_text(verdict="BENCH FAIL")))
        assert code == 1
        assert "the testbench did not pass" in out


def test_missing_window_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, out = run_script(folder, *write_case(folder, log="BENCH PASS\n"))
        assert code == 1
        assert "expected one FIGURE power_window_start_ns, found 0" in out


def test_dump_that_ends_early_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, out = run_script(folder, *write_case(folder, steps=GOOD_STEPS[:4], end_ns=25))
        assert code == 1
        assert "the dump ends before the window end at 60 ns" in out


def test_unknown_enable_at_an_edge_fails():
    steps = [(0, start({"port": {"B_WEN": "x"}, "other": {}, "top": {}}))] + GOOD_STEPS[1:]
    with tempfile.TemporaryDirectory() as folder:
        code, out = run_script(folder, *write_case(folder, steps=steps))
        assert code == 1
        assert "u_port0.u_leaf_state.u_word_a.u_macro.B_WEN is x at the B_CLK edge at 40.0 ns" in out


def test_energy_table_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, out = run_script(folder, *write_case(folder, liberty=TABLE_LIBERTY))
        assert code == 1
        assert "rise_power is a table of 2 values" in out


def test_missing_liberty_fails():
    with tempfile.TemporaryDirectory() as folder:
        _, dumps = write_case(folder)
        code, out = run_script(folder, os.path.join(folder, "none.lib"), dumps)
        assert code == 1
        assert "FAIL SRAM power: can't read" in out


def test_comparison_reads_signoff_instances():
    with tempfile.TemporaryDirectory() as folder:
        liberty, dumps = write_case(folder)
        run = os.path.join(folder, "signoff", "power")
        os.makedirs(run)
        with open(os.path.join(run, "instances.tsv"), "w") as out:
            out.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
            out.write("u_leaf_state.u_word_a.u_macro\tTEST_2P\t1e-5\t1e-6\t1e-7\t1.11e-5\n")
            out.write("_1_\tsg13g2_inv_1\t1e-9\t0\t0\t1e-9\n")
        code, out = run_script(folder, liberty, dumps, "--compare",
                               f"shaper_port:workload={os.path.dirname(run)}")
        assert code == 0, out
        row = counts(folder)["compare"][0]
        assert row["instance"] == "u_leaf_state.u_word_a.u_macro"
        assert row["signoff_internal_mw"] == pytest.approx(0.01)

        os.remove(os.path.join(run, "instances.tsv"))
        code, out = run_script(folder, liberty, dumps, "--compare",
                               f"shaper_port:workload={os.path.dirname(run)}")
        assert code == 1
        assert "instances.tsv" in out


def test_conditions():
    values = {"A": 1, "B": 0, "C": 1}
    for text, expected in (("A & !B", 1), ("A B", 0), ("(A | B) & C", 1), ("B' * C", 1),
                           ("A ^ C", 0), ("!(A & C) + B", 0), ("A & (B | !C)", 0)):
        assert sram_power.evaluate(sram_power.parse_when(text), values) == expected, text
    with pytest.raises(sram_power.Failure):
        sram_power.parse_when("A & (B")
