#!/usr/bin/env python3
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "eco_diagnosis.py")
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import eco_diagnosis  # noqa: E402

PATH = """path u_a$_DFF_PP0_/Q u_b$_DFF_P_/D 0.2397
Startpoint: u_a$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
Endpoint: u_b$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: max

Fanout       Cap      Slew     Delay      Time   Description
-------------------------------------------------------------------------------------
                              0.0000    0.0000   clock clk (rise edge)
                              0.0000    0.0000   clock source latency
     4    0.0611    0.1176    0.0775    0.0775 ^ clk (in)
                                                 clk (net)
                    0.1181    0.0065    0.0840 ^ u_buf/A (sg13g2_buf_16)
     2    0.1042    0.0590    0.1652    0.2492 ^ u_buf/X (sg13g2_buf_16)
                                                 clk_net (net)
                    0.0824    0.0298    0.2790 ^ u_a$_DFF_PP0_/CLK (sg13g2_sdfrbp_1)
     2    0.0247    0.1659    0.4342    0.7132 ^ u_a$_DFF_PP0_/Q (sg13g2_sdfrbp_1)
                                                 a_q (net)
                    0.1660    0.0023    0.7155 ^ eco_cell_1/A (sg13g2_inv_1)
     1    0.0164    0.1919    0.2895    1.0050 v eco_cell_1/Y (sg13g2_inv_1)
                                                 eco_net_1 (net)
                    0.1919    0.0014    1.0064 v u_b$_DFF_P_/D (sg13g2_sdfrbp_1)
                                        1.0064   data arrival time

                              7.5000    7.5000   clock clk (rise edge)
                              0.0000    7.5000   clock source latency
     4    0.0611    0.1176    0.0701    7.5701 ^ clk (in)
                                                 clk (net)
                    0.1181    0.0059    7.5760 ^ u_b$_DFF_P_/CLK (sg13g2_sdfrbp_1)
                             -0.2400    7.3360   clock uncertainty
                              0.0000    7.3360   clock reconvergence pessimism
                             -0.3762    6.9598   library setup time
                                        6.9598   data required time
-------------------------------------------------------------------------------------
                                        6.9598   data required time
                                       -1.0064   data arrival time
-------------------------------------------------------------------------------------
                                        5.9534   slack (MET)
"""


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    return path


def test_path_splits_into_clock_and_stages(tmp_path):
    path = eco_diagnosis.split_path(eco_diagnosis.read_reports(str(write(tmp_path / "paths.rpt", PATH)))[0])
    assert path["launch"] == pytest.approx(0.2790)
    assert path["capture"] == pytest.approx(7.5760)
    assert path["period"] == pytest.approx(7.5)
    assert path["setup"] == pytest.approx(-0.3762)
    assert path["slack"] == pytest.approx(5.9534)
    instances = {"u_a$_DFF_PP0_": {"x": "1.0", "y": "2.0"}, "eco_cell_1": {"x": "3.0", "y": "4.0"}}
    nets = {"a_q": {"wire": "10.0"}, "eco_net_1": {"wire": "20.0"}}
    stages = eco_diagnosis.data_stages(path, instances, nets, {"u_a$_DFF_PP0_": {}})
    assert [stage["instance"] for stage in stages] == ["u_a$_DFF_PP0_", "eco_cell_1"]
    assert [stage["new"] for stage in stages] == [False, True]
    assert stages[0]["cell_delay"] == pytest.approx(0.4342)
    assert stages[0]["wire_delay"] == pytest.approx(0.0023)
    assert stages[1]["wire"] == "20.0"


def test_clock_path_must_reach_its_register(tmp_path):
    rows = eco_diagnosis.parse_report(PATH)
    stages = eco_diagnosis.clock_stages(rows, "u_a$_DFF_PP0_/CLK")
    assert [stage["pin"] for stage in stages] == ["clk", "u_buf/A", "u_buf/X", "u_a$_DFF_PP0_/CLK"]
    assert stages[2]["net"] == "clk_net"
    with pytest.raises(eco_diagnosis.DiagnosisError):
        eco_diagnosis.clock_stages(rows, "u_c$_DFF_PP0_/CLK")


def test_coupling_is_scaled_and_split_by_neighbour(tmp_path):
    spef = write(tmp_path / "slow.spef", "\n".join([
        '*SPEF "ieee 1481-1999"',
        "*C_UNIT 1.12 PF",
        "*NAME_MAP",
        "*1 clk_a",
        "*2 eco_net_3",
        "*D_NET *1 0.0100",
        "*CONN",
        "*I u_x:A I",
        "*CAP",
        "1 *1:1 0.0050",
        "2 *1:2 *2:4 0.0040",
        "3 *1:3 u_y:A 0.0010",
        "*RES",
        "1 *1:1 *1:2 1.0",
        "*END",
        "",
    ]))
    found = eco_diagnosis.read_coupling(str(spef), {"clk_a"})
    assert found["clk_a"]["ground"] == pytest.approx(5.6)
    assert found["clk_a"]["neighbours"] == {"eco_net_3": pytest.approx(4.48), "u_y": pytest.approx(1.12)}


def test_session_cut_short_fails(tmp_path):
    for side in ("before", "after"):
        write(tmp_path / side / "slow" / "summary.rpt", "eco_timing corner slow\nsetup_wns 0.1\n")
    command = [sys.executable, SCRIPT, "timing", "--before", str(tmp_path / "before"), "--after",
               str(tmp_path / "after"), "--corners", "slow", "--registers", "u_a/CLK", "--out", str(tmp_path)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "ended early" in result.stderr


def test_missing_cell_list_fails(tmp_path):
    header = "strip\tgroup\tband\trows\tsites\tfree\tempty\tfill\tlargest\tlargest_x\tlargest_y\tfitting\tblocked\n"
    for side in ("before", "after"):
        write(tmp_path / side / "free_sites.tsv", header + "0\treply\t20\t1\t10\t5\t0\t5\t5\t1.0\t2.0\t0\t0\n")
    write(tmp_path / "after" / "summary.rpt", "free_sites database x\nrows 1 site_width 0.480 flop f sites 38\nend\n")
    write(tmp_path / "before" / "groups.tsv", "strip\tgroup\tcells\tx0\ty0\tx1\ty1\twhat\n0\treply\t1\t0\t0\t1\t1\tx\n")
    command = [sys.executable, SCRIPT, "sites", "--before", str(tmp_path / "before"), "--after",
               str(tmp_path / "after"), "--out", str(tmp_path)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "eco_cells.tsv: missing or empty" in result.stderr
