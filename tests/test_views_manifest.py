#!/usr/bin/env python3
import hashlib
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "views_manifest.py")

CLOCKS = {"shaper_port": ["clk"], "shaper_top": ["clk", "mclk"]}
SCALE = {"slow": 1.5, "typ": 1.0, "fast": 0.7}


def liberty(level, corner, clocks=None, checks=("setup_rising", "hold_rising"), scale=None):
    scale = SCALE[corner] if scale is None else scale
    clocks = CLOCKS[level] if clocks is None else clocks
    lines = [f"library ({level}) {{", '  time_unit : "1ns";', "  /* one clock pin a clock */",
             f"  cell ({level}) {{"]
    for clock in clocks:
        lines += [f'    pin("{clock}") {{', "      direction : input;", "      clock : true;", "    }"]
    lines += ['    pin("data_in") {', "      direction : input;"]
    for check in checks:
        lines += ["      timing() {", '        related_pin : "clk";', f"        timing_type : {check};",
                  "        rise_constraint(scalar) {", '          values("0.1");', "        }", "      }"]
    lines += ["    }", '    pin("data_out") {', "      direction : output;", "      timing() {",
              '        related_pin : "clk";', "        timing_type : rising_edge;",
              "        cell_rise(template_1) {",
              f'          values("{1.0 * scale:.3f},{1.2 * scale:.3f}", \\',
              f'                 "{1.1 * scale:.3f},{1.4 * scale:.3f}");',
              "        }", "      }", "    }", "  }", "}", ""]
    return "\n".join(lines)


def complete_set(views, results):
    for level in CLOCKS:
        folder = views / level
        folder.mkdir(parents=True)
        for suffix in (".gds", ".lef", ".v", ".sdc", "_func.sdc", "_mbist.sdc", "_shift.sdc",
                       "_slow_rcmax.spef", "_typ_rctyp.spef", "_fast_rcmin.spef"):
            (folder / f"{level}{suffix}").write_text(f"{level}{suffix}\n")
        for corner in SCALE:
            (folder / f"{level}_{corner}.lib").write_text(liberty(level, corner))
    results.mkdir()
    (results / "shaper_port.lef").write_bytes((views / "shaper_port" / "shaper_port.lef").read_bytes())
    logs = views / "logs" / "shaper_top"
    logs.mkdir(parents=True)
    for corner in SCALE:
        (logs / f"abstract_{corner}.log").write_text(session_log(views, corner))


def session_log(views, corner, partition=None):
    partition = partition or views / "shaper_port" / f"shaper_port_{corner}.lib"
    return "\n".join([f"read_liberty -corner {corner} /kit/lib/sg13g2_stdcell_{corner}.lib",
                      f"read_liberty -corner {corner} /kit/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_{corner}.lib",
                      f"read_liberty -corner {corner} {partition}",
                      f"read {partition} generated-by: timer", ""])


def run(tmp_path):
    result = subprocess.run([sys.executable, CHECK, str(tmp_path / "views"), "--port-variant", "base",
                             "--top-variant", "trial", "--partition-views", str(tmp_path / "results"),
                             "--commit", "0123abc"], capture_output=True, text=True, timeout=60)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    assert len(verdicts) == 1, result.stdout + result.stderr
    return result.returncode, verdicts[0]


@pytest.fixture
def views(tmp_path):
    complete_set(tmp_path / "views", tmp_path / "results")
    return tmp_path / "views"


def test_complete_set_passes(tmp_path, views):
    status, verdict = run(tmp_path)
    assert status == 0, verdict
    assert verdict.startswith("PASS views: 26 files")
    lines = (views / "MANIFEST.txt").read_text().splitlines()
    assert "#   shaper_top 2.100 1.400 0.980" in lines
    assert "# parasitics of sign-off's extraction: rcmax at slow, rctyp at typ, rcmin at fast" in lines
    lef = views / "shaper_top" / "shaper_top.lef"
    digest = hashlib.sha256(lef.read_bytes()).hexdigest()
    assert f"{digest}  {lef.stat().st_size}  trial  0123abc  shaper_top/shaper_top.lef" in lines
    assert any(line.endswith("  base  0123abc  shaper_port/shaper_port_fast.lib") for line in lines)
    assert len([line for line in lines if not line.startswith("#")]) == 26


def test_missing_view_fails(tmp_path, views):
    (views / "MANIFEST.txt").write_text("left from an earlier run\n")
    (views / "shaper_top" / "shaper_top_mbist.sdc").unlink()
    status, verdict = run(tmp_path)
    assert status != 0
    assert verdict == "FAIL views: missing: shaper_top/shaper_top_mbist.sdc"
    assert not (views / "MANIFEST.txt").exists()


def test_empty_view_fails(tmp_path, views):
    (views / "shaper_port" / "shaper_port_fast_rcmin.spef").write_text("")
    status, verdict = run(tmp_path)
    assert status != 0
    assert verdict == "FAIL views: empty: shaper_port/shaper_port_fast_rcmin.spef"


def test_missing_corner_spef_fails(tmp_path, views):
    (views / "shaper_top" / "shaper_top_slow_rcmax.spef").unlink()
    status, verdict = run(tmp_path)
    assert status != 0
    assert verdict == "FAIL views: missing: shaper_top/shaper_top_slow_rcmax.spef"


@pytest.mark.parametrize("level, corner, text, message", [
    ("shaper_top", "typ", liberty("shaper_top", "typ").replace("clock : true;", "clock : true"),
     "shaper_top_typ.lib:8: expected ';', found '}'"),
    ("shaper_port", "slow", liberty("shaper_port", "slow")[:-3], "text ends early"),
    ("shaper_top", "slow", liberty("shaper_top", "slow", clocks=["clk"]), "no clock pin mclk"),
    ("shaper_top", "fast", liberty("shaper_top", "fast").replace('"mclk") {\n      direction : input;\n      clock : true;',
                                                                  '"mclk") {\n      direction : input;'),
     "pin mclk is not a clock"),
    ("shaper_port", "typ", liberty("shaper_port", "typ", checks=("setup_rising",)), "no hold arcs"),
    ("shaper_port", "typ", liberty("shaper_port", "typ", checks=("hold_rising",)), "no setup arcs"),
    ("shaper_port", "fast", liberty("shaper_port", "fast").replace("rising_edge", "combinational"),
     "no clock-to-output arcs"),
    ("shaper_top", "fast", liberty("shaper_top", "fast", scale=SCALE["slow"]),
     "shaper_top: clock-to-output is not fast < typical < slow (slow 2.100 ns, typ 1.400 ns, fast 2.100 ns)"),
])
def test_bad_timing_view_fails(tmp_path, views, level, corner, text, message):
    (views / level / f"{level}_{corner}.lib").write_text(text)
    status, verdict = run(tmp_path)
    assert status != 0
    assert message in verdict


def test_partition_abstract_other_than_the_tops_fails(tmp_path, views):
    (tmp_path / "results" / "shaper_port.lef").write_text("an older abstract\n")
    status, verdict = run(tmp_path)
    assert status != 0
    assert "shaper_port.lef differs from the one that the top was laid out with" in verdict


def test_top_view_on_other_partition_views_fails(tmp_path, views):
    log = views / "logs" / "shaper_top" / "abstract_typ.log"
    log.write_text(session_log(views, "typ", partition="/flow/results/shaper_port/base/shaper_port_typ.lib"))
    status, verdict = run(tmp_path)
    assert status != 0
    assert "the top's typ view was written on /flow/results/shaper_port/base/shaper_port_typ.lib" in verdict


def test_top_view_without_log_fails(tmp_path, views):
    (views / "logs" / "shaper_top" / "abstract_fast.log").unlink()
    status, verdict = run(tmp_path)
    assert status != 0
    assert "abstract_fast.log: missing" in verdict
