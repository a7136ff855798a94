import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "power_ratios.py"


def write_run(folder, run, power, macros, status="pass"):
    folder.mkdir(parents=True, exist_ok=True)
    check = {
        "status": status,
        "items": [{"name": "total", "status": status,
                   "text": f"{power:.2f} mW on the run test={run}, mode func, corner typ_1p20V_25C"}],
        "figures": {"power_mw": {"value": power}, "macro_power_mw": {"value": macros}},
    }
    (folder / "report.json").write_text(json.dumps({"checks": {"power": check}}))


def good_runs(tmp_path):
    # Partition: 2 mW at full load, 0.1 mW idle, 2.2 mW loaded alone.
    write_run(tmp_path / "port_workload", "workload", 2.0, 0.01)
    write_run(tmp_path / "port_idle", "idle", 0.1, 0.001)
    write_run(tmp_path / "port_one_port", "one_port", 2.2, 0.012)
    # Top: its own cells and SRAMs, and four copies at 1 mW each.
    write_run(tmp_path / "top_workload", "workload", 9.0, 4.02)
    write_run(tmp_path / "top_idle", "idle", 5.0, 4.0)
    write_run(tmp_path / "top_one_port", "one_port", 6.0, 4.005)


def run(tmp_path, **changes):
    folders = {f"{level}-{name.replace('_', '-')}": tmp_path / f"{level}_{name}"
               for level in ("port", "top") for name in ("workload", "idle", "one_port")}
    folders.update(changes)
    command = [sys.executable, str(SCRIPT), "--out", str(tmp_path / "ratios.json")]
    for key, folder in folders.items():
        command += [f"--{key}", str(folder)]
    return subprocess.run(command, capture_output=True, text=True)


def test_good_runs_pass(tmp_path):
    good_runs(tmp_path)
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    figures = json.loads((tmp_path / "ratios.json").read_text())
    # Idle cells: 1.0 + 4 x 0.099 against 4.98 + 4 x 1.99.
    assert abs(figures["idle_pct"] - 100 * 1.396 / 12.94) < 0.01
    assert "PASS power ratios" in result.stdout


def test_idle_over_limit_fails(tmp_path):
    good_runs(tmp_path)
    write_run(tmp_path / "port_idle", "idle", 1.0, 0.001)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "FAIL power ratios: idle" in result.stdout


def test_one_port_over_limit_fails(tmp_path):
    good_runs(tmp_path)
    write_run(tmp_path / "port_one_port", "one_port", 6.0, 0.012)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "one port over the limit" in result.stdout


def test_missing_report_fails(tmp_path):
    good_runs(tmp_path)
    result = run(tmp_path, **{"top-idle": tmp_path / "nowhere"})
    assert result.returncode == 1
    assert "can't read" in result.stdout


def test_wrong_bench_run_fails(tmp_path):
    good_runs(tmp_path)
    write_run(tmp_path / "port_idle", "workload", 0.1, 0.001)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "did not read the run test=idle" in result.stdout


def test_failed_power_check_fails(tmp_path):
    good_runs(tmp_path)
    write_run(tmp_path / "top_one_port", "one_port", 6.0, 4.005, status="fail")
    result = run(tmp_path)
    assert result.returncode == 1
    assert "did not pass" in result.stdout


def test_missing_figure_fails(tmp_path):
    good_runs(tmp_path)
    report = json.loads((tmp_path / "top_workload" / "report.json").read_text())
    del report["checks"]["power"]["figures"]["macro_power_mw"]
    (tmp_path / "top_workload" / "report.json").write_text(json.dumps(report))
    result = run(tmp_path)
    assert result.returncode == 1
    assert "no power_mw or macro_power_mw" in result.stdout


def test_copies_missing_from_top_fails(tmp_path):
    good_runs(tmp_path)
    write_run(tmp_path / "top_idle", "idle", 2.0, 1.0)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "less macro power than its copies" in result.stdout
