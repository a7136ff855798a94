#!/usr/bin/env python3
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMPARE = os.path.join(ROOT, "scripts", "overflow_compare.py")
LAYERS = [("Metal2", "vertical", 2890104), ("Metal3", "horizontal", 3307104), ("Metal4", "vertical", 2889869),
          ("Metal5", "horizontal", 3307086), ("TopMetal1", "vertical", 422798)]
ARGS = "-congestion_iterations 100 -congestion_report_iter_step 5 -verbose -allow_congestion"
CHANNEL = "vertical channel"
STRIP = "north strip, in front of g_oam[2].u_oam.u_bytes.u_macro"


def place(x, y):
    return f"x {x * 7.2:.1f} {(x + 1) * 7.2:.1f} y {y * 7.2:.1f} {(y + 1) * 7.2:.1f}"


# Edges are (layer, x, y, capacity, usage, region); the totals are made to agree with them.
def report(edges, database="/runs/eco/6_final.odb", nets=18911, routed=None, args=ARGS, capacities=None):
    capacities = capacities or {}
    lines = ["overflow_report shaper_top", f"database {database}", "threads 2", "whole_hook 0",
             f"route_args {args}",
             f"nets {nets} routed {nets if routed is None else routed} wires_dropped {nets}",
             "wire_length_um 3064880 vias 137750",
             f"overflow {sum(usage - capacity for _, _, _, capacity, usage, _ in edges)} edges {len(edges)}"]
    for name, direction, capacity in LAYERS:
        mine = [edge for edge in edges if edge[0] == name]
        lines.append(f"layer {name} {direction} capacity {capacities.get(name, capacity)} usage 2000000 "
                     f"overflow {sum(usage - edge_capacity for _, _, _, edge_capacity, usage, _ in mine)} "
                     f"edges {len(mine)}")
    ranked = sorted(edges, key=lambda edge: edge[3] - edge[4])
    for rank, (name, x, y, capacity, usage, region) in enumerate(ranked, 1):
        direction = dict((layer[0], layer[1]) for layer in LAYERS)[name]
        lines.append(f"worst {rank} {direction} {name} capacity {capacity} usage {usage} overflow "
                     f"{usage - capacity} nets {usage} {place(x, y)} region {region}")
    for name, x, y, capacity, usage, region in edges:
        lines.append(f"edge {name} {x} {y} capacity {capacity} usage {usage} overflow {usage - capacity} "
                     f"{place(x, y)} region {region}")
    lines += ["run_time_s route 14.1 session 15.8", "end"]
    return "\n".join(lines) + "\n"


BEFORE = [("Metal2", 269, 145, 15, 17, CHANNEL), ("Metal4", 269, 145, 15, 16, CHANNEL),
          ("Metal3", 462, 329, 17, 18, STRIP)]


def run(tmp_path, before, after):
    paths = []
    for name, text in (("before", before), ("after", after)):
        path = tmp_path / f"{name}.rpt"
        if text is not None:
            path.write_text(text)
        paths.append(str(path))
    out = tmp_path / "compare.txt"
    result = subprocess.run([sys.executable, COMPARE, *paths, "--worst", "5", "--out", str(out)],
                            capture_output=True, text=True, timeout=60)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    assert len(verdicts) == 1, result.stdout + result.stderr
    assert out.read_text() == result.stdout
    return result.returncode, result.stdout


def test_less_overflow_passes(tmp_path):
    after = [("Metal2", 269, 145, 15, 16, CHANNEL), ("Metal3", 462, 329, 17, 18, STRIP)]
    status, output = run(tmp_path, report(BEFORE), report(after, database="/runs/pair/6_final.odb"))
    assert status == 0, output
    assert "PASS overflow: 2 tracks after, not above the 4 before" in output


def test_equal_overflow_passes(tmp_path):
    status, output = run(tmp_path, report(BEFORE), report(BEFORE))
    assert status == 0, output
    assert "gcell edges that got worse: 0" in output


def test_more_overflow_fails_and_names_the_edges(tmp_path):
    after = BEFORE[:2] + [("Metal3", 462, 329, 17, 21, STRIP), ("TopMetal1", 463, 340, 2, 4, STRIP)]
    status, output = run(tmp_path, report(BEFORE), report(after))
    assert status == 1, output
    assert "FAIL overflow: 9 tracks after, above the 4 before" in output
    assert "gcell edges that got worse: 2, the first 2" in output
    rows = [line.split() for line in output.splitlines() if re.match(r"^(Metal\d|TopMetal\d) +\d+,\d+ ", line)]
    assert [row[:2] + row[10:12] for row in rows] == [["Metal3", "462,329", "1", "4"],
                                                      ["TopMetal1", "463,340", "0", "2"]]
    regions = [line[len(STRIP):].split() for line in output.splitlines() if line.startswith(STRIP + " ")]
    assert regions == [["1", "6", "+5"]]


def test_tampered_total_fails(tmp_path):
    text = report(BEFORE).replace("overflow 4 edges 3", "overflow 40 edges 3")
    status, output = run(tmp_path, text, report(BEFORE))
    assert status == 2, output
    assert "total of 40 tracks on 3 edges, layers 4 on 3" in output


def test_tampered_edge_fails(tmp_path):
    text = report(BEFORE).replace("edge Metal3 462 329 capacity 17 usage 18 overflow 1",
                                  "edge Metal3 462 329 capacity 17 usage 18 overflow 0")
    status, output = run(tmp_path, report(BEFORE), text)
    assert status == 2, output
    assert "gives overflow 0 for usage 18 on capacity 17" in output


def test_dropped_edge_fails(tmp_path):
    text = "\n".join(line for line in report(BEFORE).splitlines() if not line.startswith("edge Metal4"))
    status, output = run(tmp_path, report(BEFORE), text + "\n")
    assert status == 2, output
    assert "Metal4 states 1 tracks on 1 edges, its edge lines 0 on 0" in output


def test_missing_report_fails(tmp_path):
    status, output = run(tmp_path, report(BEFORE), None)
    assert status == 2, output
    assert "No such file or directory" in output


def test_truncated_report_fails(tmp_path):
    text = report(BEFORE)
    status, output = run(tmp_path, text[:text.index("edge Metal3")], report(BEFORE))
    assert status == 2, output
    assert "no run_time line" in output


def test_report_without_end_fails(tmp_path):
    text = report(BEFORE).replace("end\n", "")
    status, output = run(tmp_path, report(BEFORE), text)
    assert status == 2, output
    assert "no end line (the session ended early)" in output


def test_unparsed_line_fails(tmp_path):
    text = report(BEFORE).replace("threads 2\n", "threads 2\nWarning: the route ended with congestion\n")
    status, output = run(tmp_path, text, report(BEFORE))
    assert status == 2, output
    assert "cannot parse 'Warning: the route ended with congestion'" in output


def test_incomplete_route_fails(tmp_path):
    status, output = run(tmp_path, report(BEFORE), report(BEFORE, nets=20229, routed=0))
    assert status == 2, output
    assert "the route left nets out (0 of 20229 routed)" in output


def test_other_capacity_fails(tmp_path):
    status, output = run(tmp_path, report(BEFORE), report(BEFORE, capacities={"Metal4": 3431222}))
    assert status == 2, output
    assert "other gcell capacities: Metal4 ('vertical', 2889869) and ('vertical', 3431222)" in output


def test_other_route_options_fail(tmp_path):
    status, output = run(tmp_path, report(BEFORE), report(BEFORE, args=ARGS + " -critical_nets_percentage 0"))
    assert status == 2, output
    assert "the routes ran with other options" in output


def run_limit(tmp_path, text, limit, args=ARGS):
    path = tmp_path / "final.rpt"
    path.write_text(text)
    result = subprocess.run([sys.executable, COMPARE, str(path), "--limit", str(limit), "--limit-route-args", args],
                            capture_output=True, text=True, timeout=60)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    assert len(verdicts) == 1, result.stdout + result.stderr
    return result.returncode, result.stdout


def test_limit_met_passes(tmp_path):
    status, output = run_limit(tmp_path, report(BEFORE), 4)
    assert status == 0, output
    assert "PASS overflow: 4 tracks, not above the limit of 4" in output


def test_limit_exceeded_fails(tmp_path):
    status, output = run_limit(tmp_path, report(BEFORE), 3)
    assert status == 1, output
    assert "FAIL overflow: 4 tracks, above the limit of 3" in output


def test_limit_of_other_route_options_fails(tmp_path):
    status, output = run_limit(tmp_path, report(BEFORE), 236, args=ARGS + " -critical_nets_percentage 0")
    assert status == 2, output
    assert "the limit's with" in output


def test_limit_on_broken_report_fails(tmp_path):
    text = report(BEFORE).replace("end\n", "")
    status, output = run_limit(tmp_path, text, 236)
    assert status == 2, output
    assert "no end line" in output
