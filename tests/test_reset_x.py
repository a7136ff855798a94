#!/usr/bin/env python3
import json
import os
import shutil
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

RESULT_RESET = """    if (!rst_n) begin
      res_valid <= 1'b0;
      res_kind  <= 1'b0;"""

ACK_RESET = """      core_request <= 1'b0;
      reg_ack      <= 1'b0;"""


# A copy of the top's RTL with one text replaced in one file
def rtl_copy(tmp_path, path=None, old=None, new=None):
    files = json.load(open(os.path.join(ROOT, "design.json")))["files"]
    copies = []
    for name in files:
        target = tmp_path / "rtl" / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(os.path.join(ROOT, name), target)
        copies.append(str(target))
    if path is not None:
        target = tmp_path / "rtl" / path
        text = target.read_text()
        assert text.count(old) == 1
        target.write_text(text.replace(old, new))
    return copies


def run(tmp_path, files):
    result = subprocess.run(["make", "-s", "-f", "scripts/checks.mk", "reset-x", "THREADS=1",
                             f"CHECK_RTL={' '.join(files)}", f"CHECKS_BUILD={tmp_path / 'build'}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    assert len(verdicts) == 1, result.stdout + result.stderr
    return result.returncode, verdicts[0], result.stdout


def test_rtl_passes(tmp_path):
    status, verdict, output = run(tmp_path, rtl_copy(tmp_path))
    assert status == 0, output
    assert verdict.startswith("PASS reset X RTL: no X or Z on 20 control outputs")


# Without its reset the partition's res_valid is X until its gated clock first
# ticks, and the top's output register passes that X on once after release.
@pytest.mark.parametrize("path, old, new, output", [
    ("rtl/port/result_stage.sv", RESULT_RESET, RESULT_RESET.replace("      res_valid <= 1'b0;\n", ""), "res_valid[0]"),
    ("rtl/top/reg_front_end.sv", ACK_RESET, ACK_RESET.replace("\n      reg_ack      <= 1'b0;", ""), "reg_ack"),
])
def test_removed_reset_fails(tmp_path, path, old, new, output):
    status, verdict, text = run(tmp_path, rtl_copy(tmp_path, path, old, new))
    assert status != 0
    assert verdict.startswith("FAIL reset X RTL")
    assert f"{output} X from" in text


def test_missing_source_fails(tmp_path):
    files = rtl_copy(tmp_path)
    os.remove(files[-1])
    status, verdict, _ = run(tmp_path, files)
    assert status != 0
    assert "no file" in verdict


def test_source_that_does_not_compile_fails(tmp_path):
    files = rtl_copy(tmp_path, "rtl/top/time_base.sv", "endmodule", "endmodul")
    status, verdict, _ = run(tmp_path, files)
    assert status != 0
    assert "no summary" in verdict
