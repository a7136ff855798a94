#!/usr/bin/env python3
import os
import re
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SUMMARY = re.compile(r"SRAM MODEL COMPARE (PASS|FAIL) seed (\d+): (\d+) cycles a memory, (\d+) reads compared, "
                     r"(\d+) mismatches, (\d+) hidden X, (\d+) rule breaks")


# make sram-model-compare through the project's make files, as CI runs it
def run(tmp_path, *settings):
    result = subprocess.run(["make", "-s", "-f", "scripts/checks.mk", "sram-model-compare", "THREADS=1",
                             f"CHECKS_BUILD={tmp_path / 'build'}", *settings],
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    assert len(verdicts) == 1, result.stdout + result.stderr
    summary = SUMMARY.search(verdicts[0])
    assert summary, result.stdout + result.stderr
    return result.returncode, summary, result.stdout


def memory_lines(output):
    return {line.split(":")[0]: line for line in output.splitlines() if line.startswith("MEMORY ")}


def test_bench_model_matches_kit(tmp_path):
    status, summary, output = run(tmp_path)
    assert status == 0, output
    verdict, seed, cycles, compared, mismatches, hidden, breaks = summary.groups()
    assert verdict == "PASS"
    assert int(cycles) == 4000
    assert int(compared) > 3000
    assert (mismatches, hidden, breaks) == ("0", "0", "0")
    memories = memory_lines(output)
    assert set(memories) == {"MEMORY 2P 256x32", "MEMORY 1P 256x64"}
    for line in memories.values():
        assert not re.search(r" 0 reads compared", line), line
    # the traffic reaches the BIST pins and the changes of BIST_EN on every port
    ports = [line for line in output.splitlines() if line.startswith("PORT ")]
    assert len(ports) == 3
    for line in ports:
        assert not re.search(r"\(0 through BIST pins\)|, 0 BIST_EN changes|\(0 masked\)", line), line


@pytest.mark.parametrize("plant, memory", [("mask", "MEMORY 1P 256x64"), ("flip", "MEMORY 2P 256x32")])
def test_planted_difference_fails(tmp_path, plant, memory):
    status, summary, output = run(tmp_path, f"SRAM_COMPARE_PLANT={plant}")
    assert status != 0, output
    assert summary.group(1) == "FAIL"
    assert int(summary.group(5)) > 0
    assert "MISMATCH cycle " in output
    assert not re.search(r", 0 mismatches", memory_lines(output)[memory])
    # the copy with the plant is in the build folder, and the bench's model is left as it is
    assert (tmp_path / "build" / f"sram_model_compare.{plant}" / f"sram_models.{plant}.sv").is_file()
    assert "port_mask | 1'b1" not in open(os.path.join(ROOT, "tb", "sram_models.sv")).read()


def test_no_read_compared_fails(tmp_path):
    status, summary, output = run(tmp_path, "SRAM_COMPARE_CYCLES=0")
    assert status != 0, output
    assert summary.group(1) == "FAIL"
    assert summary.group(4) == "0"
