import subprocess
import sys
from pathlib import Path

import klayout.db as db

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "gds_compare.py"


def write_gds(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    layer = layout.layer(8, 0)
    for box in boxes:
        top.shapes(layer).insert(db.Box(*box))
    layout.write(str(path))


def compare(first, second):
    return subprocess.run([sys.executable, str(SCRIPT), str(first), str(second)], capture_output=True, text=True)


def test_same_shapes_written_twice(tmp_path):
    write_gds(tmp_path / "a.gds", [(0, 0, 100, 100), (200, 0, 300, 50)])
    write_gds(tmp_path / "b.gds", [(0, 0, 100, 100), (200, 0, 300, 50)])
    result = compare(tmp_path / "a.gds", tmp_path / "b.gds")
    assert result.returncode == 0
    assert result.stdout.startswith("SAME")


def test_one_shape_moved(tmp_path):
    write_gds(tmp_path / "a.gds", [(0, 0, 100, 100), (200, 0, 300, 50)])
    write_gds(tmp_path / "b.gds", [(0, 0, 100, 100), (201, 0, 301, 50)])
    result = compare(tmp_path / "a.gds", tmp_path / "b.gds")
    assert result.returncode == 1
    assert result.stdout.startswith("DIFFERENT")


def test_missing_file_fails(tmp_path):
    write_gds(tmp_path / "a.gds", [(0, 0, 100, 100)])
    result = compare(tmp_path / "a.gds", tmp_path / "none.gds")
    assert result.returncode != 0
