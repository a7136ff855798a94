#!/usr/bin/env python3
import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "ir_map.py")
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"

# A 100 x 50 um die with four pins a rail; the worst VDD pin is 3 mV down (0.25%)
VDD = ["_1_,VDD,Metal1,10.0,10.0,1.199000", "_2_,VDD,Metal1,90.0,10.0,1.198500",
       "_3_,VDD,Metal1,10.0,40.0,1.197000", "_4_,VDD,Metal1,90.0,40.0,1.199900"]
VSS = ["_1_,VSS,Metal1,10.0,12.0,0.001000", "_2_,VSS,Metal1,90.0,12.0,0.002000",
       "_3_,VSS,Metal1,10.0,42.0,0.000500", "_4_,VSS,Metal1,90.0,42.0,0.000100"]
TAPS = """[power]
sources.VDD = [["TopMetal2", 50.0, 48.0], ["TopMetal2", 50.0, 2.0]]
sources.VSS = [["TopMetal2", 55.0, 48.0], ["TopMetal2", 55.0, 2.0]]
"""


def make_run(folder, vdd=None, vss=None, report_mv=3.0, header=HEADER):
    os.makedirs(folder / "ir")
    for net, lines in (("VDD", VDD if vdd is None else vdd), ("VSS", VSS if vss is None else vss)):
        (folder / "ir" / f"{net}.voltage.csv").write_text("\n".join([header] + lines) + "\n" if lines != "" else "")
    figures = {"die_width_um": 100.0, "die_height_um": 50.0}
    if report_mv is not None:
        figures["ir_drop_mv"] = report_mv
    (folder / "report.json").write_text(json.dumps({"name": "tiny", "figures": figures}))
    return folder


def run(folder, limit="0.8", extra=()):
    out = folder / "map.png"
    result = subprocess.run([sys.executable, SCRIPT, str(folder), "--out", str(out), "--limit-pct", limit, *extra],
                            capture_output=True, text=True)
    return result, out


def test_good_run_passes(tmp_path):
    (tmp_path / "taps.toml").write_text(TAPS)
    result, out = run(make_run(tmp_path / "run"), extra=["--taps", str(tmp_path / "taps.toml")])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "VDD drop: worst 3.000 mV (0.2500 %) at _3_ (10.00, 40.00)" in result.stdout
    assert "VSS rise: worst 2.000 mV" in result.stdout
    assert out.read_bytes().startswith(b"\x89PNG")


def test_die_from_def(tmp_path):
    folder = make_run(tmp_path / "run")
    (folder / "report.json").write_text(json.dumps({"figures": {"ir_drop_mv": 3.0}}))
    os.makedirs(folder / "layout")
    (folder / "layout" / "final.def").write_text("VERSION 5.8 ;\nUNITS DISTANCE MICRONS 2000 ;\n"
                                                 "DIEAREA ( 0 0 ) ( 200000 100000 ) ;\n")
    result, _ = run(folder)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "die 100.00 x 50.00 um" in result.stdout


# case: (arguments of make_run, limit, text that the failure prints)
BAD = {
    "missing column": ({"header": HEADER.replace(",Layer", "")}, "0.8", "header is not"),
    "bad voltage": ({"vdd": VDD[:3] + ["_4_,VDD,Metal1,90.0,40.0,1.19x"]}, "0.8", "unreadable number"),
    "short line": ({"vss": VSS[:3] + ["_4_,VSS,Metal1,90.0"]}, "0.8", "4 fields, not 6"),
    "over limit": ({}, "0.2", "FAIL, over 0.2 %"),
    "empty file": ({"vss": ""}, "0.8", "VSS.voltage.csv: empty"),
    "header only": ({"vdd": []}, "0.8", "no pins"),
    "figure differs": ({"report_mv": 2.9}, "0.8", "differs from report.json"),
    "no figure": ({"report_mv": None}, "0.8", "no ir_drop_mv figure"),
    "off the die": ({"vdd": VDD[:3] + ["_4_,VDD,Metal1,190.0,40.0,1.199900"]}, "0.8", "outside the die"),
}


@pytest.mark.parametrize("case", sorted(BAD))
def test_bad_input_fails(tmp_path, case):
    options, limit, message = BAD[case]
    result, _ = run(make_run(tmp_path / "run", **options), limit)
    assert result.returncode != 0, f"{case}: passed\n{result.stdout}"
    assert message in result.stdout + result.stderr


def test_missing_file_fails(tmp_path):
    folder = make_run(tmp_path / "run")
    os.remove(folder / "ir" / "VSS.voltage.csv")
    result, _ = run(folder)
    assert result.returncode != 0
    assert "VSS.voltage.csv: missing" in result.stderr
