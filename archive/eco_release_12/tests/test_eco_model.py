import importlib.util
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
PATCH = ROOT / "eco" / "model.patch"


@pytest.fixture(scope="module")
def m(tmp_path_factory):
    # Release 1.2's model is release 1.1's with eco/model.patch applied, as make eco-src builds it.
    copy = tmp_path_factory.mktemp("eco")
    shutil.copytree(ROOT / "model", copy / "model")
    applied = subprocess.run(["patch", "-d", str(copy), "-p1", "--no-backup-if-mismatch", "-s", "-i", str(PATCH)],
                             capture_output=True, text=True, timeout=60)
    assert applied.returncode == 0, applied.stdout + applied.stderr
    spec = importlib.util.spec_from_file_location("shaper_model_eco", copy / "model" / "shaper_model.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def frames(port, leaf):
    return 0x4000 + 0x200 * port + leaf


def bytes_(port, leaf):
    return 0x4000 + 0x200 * port + 0x100 + leaf


@pytest.fixture
def top(m):
    top = m.Top()
    fastest = m.rate_code(255, 15)
    for partition in top.ports:
        for node in partition.subscriber_nodes + partition.class_nodes + [partition.port_node]:
            node.committed_rate = node.excess_rate = fastest
            node.committed_burst = node.excess_burst = 0xFF
        for leaf in range(8):
            partition.set_profile(leaf, m.LeafProfile(fastest, fastest, 0xFF, 0xFF, 0, 0))
    top.t = 100
    return top


def send(top, port, leaf, length):
    top.t += 3
    assert not top.descriptor(port, leaf, length, 0, top.t).held


# PAIRS
def test_byte_read_returns_the_frame_reads_sample(top):
    send(top, 1, 3, 100)
    send(top, 1, 3, 40)
    assert top.read(frames(1, 3)) == 2
    send(top, 1, 3, 7)
    assert top.byte_count[1][3] == 147
    assert top.read(bytes_(1, 3)) == 140
    send(top, 1, 3, 9)
    assert top.read(bytes_(1, 3)) == 140
    assert top.read(frames(1, 3)) == 4
    assert top.read(bytes_(1, 3)) == 156


def test_byte_read_without_capture_is_live(top):
    send(top, 0, 2, 64)
    assert top.read(bytes_(0, 2)) == 64
    send(top, 0, 2, 64)
    assert top.read(bytes_(0, 2)) == 128


@pytest.mark.parametrize("kind", [0, 1], ids=["frames", "bytes"])
def test_write_of_the_leaf_releases(top, kind):
    send(top, 2, 5, 300)
    top.read(frames(2, 5))
    send(top, 2, 5, 20)
    address = bytes_(2, 5) if kind else frames(2, 5)
    top.write(address, 0x1000)
    send(top, 2, 5, 1)
    assert top.read(bytes_(2, 5)) == (0x1001 if kind else 321)


def test_other_leaves_and_ports_keep_the_capture(top):
    for port, leaf in ((0, 4), (0, 5), (3, 4)):
        send(top, port, leaf, 50 + leaf)
    top.read(frames(0, 4))
    send(top, 0, 4, 10)

    assert top.read(bytes_(0, 5)) == 55
    top.write(frames(0, 5), 7)
    top.write(bytes_(0, 5), 8)
    assert top.read(frames(3, 4)) == 1
    assert top.read(bytes_(3, 4)) == 54
    top.write(bytes_(3, 4), 9)
    assert top.read(bytes_(0, 4)) == 54
    assert top.byte_count[0][4] == 64


def test_frame_read_of_another_leaf_replaces(top):
    send(top, 1, 0, 70)
    top.read(frames(1, 0))
    send(top, 1, 0, 30)
    send(top, 1, 1, 5)
    top.read(frames(1, 1))
    send(top, 1, 1, 6)
    assert top.read(bytes_(1, 0)) == 100
    assert top.read(bytes_(1, 1)) == 5


def test_refused_frames_and_releases_leave_the_sample(top, m):
    send(top, 0, 6, 80)
    top.read(frames(0, 6))
    top.ports[0].hold[6] = m.HELD
    assert top.descriptor(0, 6, 500, 0, top.t + 1).held
    assert top.check(0, 6, top.t + 2).kind == "release"
    assert top.read(bytes_(0, 6)) == 80
    assert top.byte_count[0][6] == 80


# RESETS AND MEMORY BIST
def test_core_reset_releases(top):
    send(top, 2, 1, 90)
    top.read(frames(2, 1))
    top.reset()
    assert top.capture == [None] * 4
    top.byte_count[2][1] = 33
    assert top.read(bytes_(2, 1)) == 33


def test_mbist_releases_and_takes_nothing(top):
    send(top, 3, 2, 120)
    send(top, 3, 7, 11)
    top.read(frames(3, 2))
    send(top, 3, 2, 5)

    top.set_bist_mode(True)
    assert top.read(frames(3, 7)) is None
    assert top.read(bytes_(3, 2)) is None
    top.write(bytes_(3, 2), 0xABCD)
    top.set_bist_mode(False)

    assert top.read(bytes_(3, 2)) == 125
    assert top.read(bytes_(3, 7)) == 11
    assert top.read(0x0000) == 0x53485001


def test_other_registers_keep_release_11_outcomes(top):
    top.write(0x8000 | 2 << 13 | 0x0700, 77)
    assert top.read(0x8000 | 2 << 13 | 0x0700) == 77
    assert top.read(0x4800) == 0
    top.write(0x4800, 5)
    assert top.capture == [None] * 4
