import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "eco_coverage.py"
PATCH = ROOT / "eco" / "rtl.patch"

sys.path.insert(0, str(ROOT / "scripts"))

import eco_coverage  # noqa: E402

OTHER_ENTRY = "src/rtl/port/slot_arbiter.sv:68\tslot_arbiter\telse\telse if (take_aging && !age_tick)\n"


@pytest.fixture
def work(tmp_path):
    # Patched sources as make eco-src leaves them, under src/ instead of build/eco/src/
    shutil.copytree(ROOT / "rtl", tmp_path / "src" / "rtl")
    applied = subprocess.run(["patch", "-d", str(tmp_path / "src"), "-p1", "--no-backup-if-mismatch", "-s",
                              "-i", str(PATCH)], capture_output=True, text=True, timeout=60)
    assert applied.returncode == 0, applied.stdout + applied.stderr
    return tmp_path


def patch_line(text):
    for path, line, added in eco_coverage.added_lines(PATCH.read_text()):
        if text in added:
            return path, line, added
    raise AssertionError(f"no added line holds {text}")


def run(work, uncovered_text, patch=PATCH, root="src"):
    listing = work / "uncovered.txt"
    if uncovered_text is not None:
        listing.write_text(uncovered_text)
    return subprocess.run([sys.executable, str(SCRIPT), "--uncovered", str(listing), "--patch", str(patch),
                           "--root", root], cwd=work, capture_output=True, text=True, timeout=60)


def test_patch_lines_are_found():
    added = eco_coverage.added_lines(PATCH.read_text())
    assert {path for path, _, _ in added} == {"rtl/top/oam_port.sv"}
    assert any("reply_captured ? capture_bytes : reply_live" in text for _, _, text in added)
    assert any("~access_write);" in text for _, _, text in added)


def test_passes_when_only_other_lines_are_uncovered(work):
    _, line, _ = patch_line("capture_clear  =")
    unchanged = f"src/rtl/top/oam_port.sv:{line - 40}\toam_port\tline\tunchanged\n"
    outcome = run(work, OTHER_ENTRY + unchanged)
    assert outcome.returncode == 0, outcome.stdout
    assert outcome.stdout.startswith("ECO COVERAGE PASS")


def test_passes_on_an_empty_listing(work):
    outcome = run(work, "")
    assert outcome.returncode == 0, outcome.stdout


@pytest.mark.parametrize("text, kind", [("capture_clear  =", "line"), ("reply_captured ? capture_bytes", "?:"),
                                        ("capture_valid <= capture_load;", "else")],
                         ids=["line", "condition", "branch"])
def test_fails_on_an_uncovered_patch_line(work, text, kind):
    path, line, added = patch_line(text)
    outcome = run(work, OTHER_ENTRY + f"src/{path}:{line}\toam_port\t{kind}\t{added.strip()}\n")
    assert outcome.returncode == 1
    assert f"uncovered: src/{path}:{line}" in outcome.stdout
    assert outcome.stdout.strip().splitlines()[-1].startswith("ECO COVERAGE FAIL: 1 entries")


def test_fails_without_the_listing(work):
    outcome = run(work, None)
    assert outcome.returncode == 1
    assert "cannot read" in outcome.stdout


def test_fails_without_the_patch(work):
    outcome = run(work, OTHER_ENTRY, patch=work / "missing.patch")
    assert outcome.returncode == 1
    assert "cannot read" in outcome.stdout


def test_fails_on_a_patch_that_adds_nothing(work):
    removing = work / "removing.patch"
    removing.write_text("--- a/rtl/top/oam_port.sv\n+++ b/rtl/top/oam_port.sv\n@@ -1,2 +1,1 @@\n-x\n y\n")
    outcome = run(work, OTHER_ENTRY, patch=removing)
    assert outcome.returncode == 1
    assert "adds or changes no line" in outcome.stdout


def test_fails_on_unpatched_sources(work):
    shutil.copy(ROOT / "rtl" / "top" / "oam_port.sv", work / "src" / "rtl" / "top" / "oam_port.sv")
    outcome = run(work, OTHER_ENTRY)
    assert outcome.returncode == 1
    assert "is not the patch's line" in outcome.stdout


def test_fails_on_an_unreadable_listing(work):
    outcome = run(work, "oam_port.sv line 12 uncovered\n")
    assert outcome.returncode == 1
    assert "names no file and line" in outcome.stdout


def test_fails_on_a_patch_line_named_through_the_build_link(work):
    # The coverage check names files by their resolved path, and build/ is a link.
    (work / "link").symlink_to(work / "src")
    path, line, added = patch_line("capture_hit = capture_valid")
    outcome = run(work, f"{work / 'src' / path}:{line}\toam_port\tline\t{added.strip()}\n", root="link")
    assert outcome.returncode == 1
    assert "ECO COVERAGE FAIL: 1 entries" in outcome.stdout


def test_fails_on_a_listing_of_other_sources(work):
    outcome = run(work, "rtl/port/slot_arbiter.sv:68\tslot_arbiter\telse\telse if (take_aging && !age_tick)\n")
    assert outcome.returncode == 1
    assert "not of the patched sources" in outcome.stdout
