#!/usr/bin/env python3
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "gated_flops.py")


# A partition with an inverter pair at the clock root, one gate and a
# buffered leaf, and free flops clocked straight from the root
def partition(gated, free, leaf="gclk_leaf"):
    lines = ["module shaper_port (clk, scan_en, data_in, data_out);",
             " input clk;", " input scan_en;", " input [1:0] data_in;", " output data_out;",
             " wire [1:0] data_in;",
             " sg13g2_inv_4 clkbuf_0_clk (.A(clk), .Y(clk_n));",
             " sg13g2_inv_8 clkbuf_1_clk (.A(clk_n), .Y(clk_buf));",
             " sg13g2_slgcp_1 \\u_stage.u_gate.u_cell  (.GATE(data_in[0]), .SCE(scan_en), .CLK(clk_buf), .GCLK(gclk));",
             " sg13g2_buf_4 clkbuf_leaf_gclk (.A(gclk), .X(gclk_leaf));"]
    for i in range(gated):
        lines.append(f" sg13g2_sdfrbp_1 \\u_stage.value[{i}]$_DFF_P_  (.CLK({leaf}), .D(data_in[1]), .Q(q_{i}));")
    for i in range(free):
        lines.append(f" sg13g2_sdfrbp_2 free_{i} (.CLK(clk_buf), .D(data_in[1]), .Q(r_{i}));")
    lines += [" assign data_out = q_0;", "endmodule", ""]
    return "\n".join(lines)


def top(gated, free, copies=2):
    lines = ["module shaper_top (clk, scan_en, data_in, data_out);",
             " input clk;", " input scan_en;", " input [1:0] data_in;", " output [1:0] data_out;",
             " sg13g2_slgcp_1 u_port_gate (.GATE(1'b1), .SCE(scan_en), .CLK(clk), .GCLK(port_clk));"]
    for k in range(copies):
        lines.append(f" shaper_port u_port{k} (.clk(port_clk), .scan_en(scan_en), .data_in({{data_in[0], q_0}}),"
                     f" .data_out(data_out[{k % 2}]));")
    for i in range(gated):
        lines.append(f" sg13g2_sdfrbp_1 top_{i} (.CLK(port_clk), .D(data_in[1]), .Q(q_{i}));")
    for i in range(free):
        lines.append(f" sg13g2_sdfrbp_1 top_free_{i} (.CLK(clk), .D(data_in[1]), .Q(s_{i}));")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def run(tmp_path, port_text, top_text=None, *extra):
    (tmp_path / "port.v").write_text(port_text)
    command = [sys.executable, CHECK, "--port", str(tmp_path / "port.v")]
    if top_text is not None:
        (tmp_path / "top.v").write_text(top_text)
        command += ["--top", str(tmp_path / "top.v")]
    result = subprocess.run(command + list(extra), capture_output=True, text=True, timeout=60)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    assert len(verdicts) == 1, result.stdout + result.stderr
    return result.returncode, verdicts[0], result.stdout


def test_gated_netlists_pass(tmp_path):
    status, verdict, output = run(tmp_path, partition(19, 1), top(9, 1))
    assert status == 0, output
    assert "PASS gated flops: 94.0% of 50 in total (shaper_port 95.0%, shaper_top 90.0%)" in verdict


def test_bypassed_gates_fail(tmp_path):
    status, verdict, output = run(tmp_path, partition(19, 1, leaf="clk_buf"), top(9, 1))
    assert status != 0
    assert "shaper_port 0.0%" in verdict
    assert "u_stage.value[0]$_DFF_P_  <- port clk" in output


def test_each_level_must_reach_the_target(tmp_path):
    # The total is 98.2%, but the partition alone is short.
    status, verdict, _ = run(tmp_path, partition(17, 3), top(300, 0))
    assert status != 0
    assert "short: shaper_port" in verdict


def test_gate_driven_by_logic_counts_as_free(tmp_path):
    text = partition(10, 0).replace(".CLK(clk_buf), .GCLK(gclk)", ".CLK(clk_mux), .GCLK(gclk)")
    text = text.replace(" sg13g2_buf_4 clkbuf_leaf_gclk", " sg13g2_mux2_1 clock_mux (.A0(clk_buf), .A1(clk), .S(scan_en), .X(clk_mux));\n"
                        " sg13g2_buf_4 clkbuf_leaf_gclk")
    status, verdict, _ = run(tmp_path, text)
    assert status == 0 and "shaper_port 100.0%" in verdict
    text = partition(10, 0).replace(".CLK(gclk_leaf)", ".CLK(clk_mux)").replace(
        " sg13g2_buf_4 clkbuf_leaf_gclk", " sg13g2_mux2_1 clock_mux (.A0(gclk), .A1(clk), .S(scan_en), .X(clk_mux));\n"
        " sg13g2_buf_4 clkbuf_leaf_gclk")
    status, verdict, output = run(tmp_path, text)
    assert status != 0
    assert "<- logic clock_mux (sg13g2_mux2_1)" in output


@pytest.mark.parametrize("text, message", [
    (partition(0, 0), "no flops found"),
    (partition(4, 0).replace(" sg13g2_buf_4 clkbuf_leaf_gclk", " always @(posedge clk) x <= 1;\n sg13g2_buf_4 clkbuf_leaf_gclk"),
     "expected"),
    (partition(4, 0).replace("endmodule", ""), "text ends early"),
])
def test_unreadable_or_empty_netlist_fails(tmp_path, text, message):
    status, verdict, _ = run(tmp_path, text)
    assert status != 0
    assert message in verdict


def test_missing_netlist_fails(tmp_path):
    result = subprocess.run([sys.executable, CHECK, "--port", str(tmp_path / "none.v")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
    assert result.stdout.startswith("FAIL gated flops: can't read")


def test_top_without_partition_fails(tmp_path):
    status, verdict, _ = run(tmp_path, partition(10, 0), top(10, 0, copies=0))
    assert status != 0
    assert "places no shaper_port" in verdict


def with_spares(text, count):
    lines = [" sg13g2_tielo spare_north_tielo1 (.L_LO(spare_low));"]
    for i in range(count):
        lines.append(f" sg13g2_sdfrbp_1 spare_north_{i + 1} (.CLK(clk), .D(spare_low), .SCD(spare_low), "
                     f".SCE(spare_low), .Q());")
    return text.replace("endmodule", "\n".join(lines) + "\nendmodule")


def test_spare_flops_are_counted_apart(tmp_path):
    text = with_spares(top(9, 1), 2)
    status, verdict, output = run(tmp_path, partition(19, 1), text, "--spares", "spare_*")
    assert status == 0, output
    assert ("PASS gated flops: 94.0% of 50 in total (shaper_port 95.0%, shaper_top 90.0%), "
            "90.4% with the 2 spare flops") in verdict
    assert "spare_north_1" not in output
    # Without the pattern they count as free flops of the top.
    status, verdict, output = run(tmp_path, partition(19, 1), text)
    assert status != 0
    assert "shaper_top 75.0%" in verdict and "spare_north_1  <- port clk" in output


def test_spares_may_take_the_total_below_the_target(tmp_path):
    status, verdict, _ = run(tmp_path, partition(19, 1), with_spares(top(9, 1), 5), "--spares", "spare_*")
    assert status != 0
    assert "85.5% with the 5 spare flops" in verdict and "short: total with spares" in verdict
