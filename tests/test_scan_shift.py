#!/usr/bin/env python3
import os
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# A small partition: two chains behind one clock gate, with an inverter pair
# at the clock root and a hold buffer and an inverter pair on the chains.
def partition(edits=()):
    flops = {0: [f"chain0_{i}" for i in range(5)], 1: [f"chain1_{i}" for i in range(4)]}
    lines = ["module shaper_port (clk, rst_n, test_mode, scan_en, data_in, scan_in, scan_out);",
             " input clk;", " input rst_n;", " input test_mode;", " input scan_en;", " input data_in;",
             " input [1:0] scan_in;", " output [1:0] scan_out;",
             " sg13g2_inv_2 clk_root_a (.A(clk), .Y(clk_n));",
             " sg13g2_inv_2 clk_root_b (.A(clk_n), .Y(clk_buf));",
             " sg13g2_xor2_1 enable_logic (.A(chain1_0_q), .B(data_in), .X(enable));",
             " sg13g2_slgcp_1 \\u_gate.u_cell  (.GATE(enable), .SCE(scan_en), .CLK(clk_buf), .GCLK(gclk));",
             " sg13g2_buf_1 clock_leaf (.A(gclk), .X(gclk_leaf));"]
    for k, names in flops.items():
        previous = f"scan_in[{k}]"
        for i, name in enumerate(names):
            scan_data = previous
            if (k, i) == (0, 3):
                lines.append(f" sg13g2_dlygate4sd3_1 hold_{name} (.A({previous}), .X({name}_hold));")
                scan_data = f"{name}_hold"
            lines.append(f" sg13g2_sdfrbp_1 {name} (.CLK(gclk_leaf), .D(data_in), .RESET_B(rst_n), "
                         f".SCD({scan_data}), .SCE(scan_en), .Q({name}_q));")
            previous = f"{name}_q"
    lines += [" sg13g2_inv_1 out0_a (.A(chain0_4_q), .Y(out0_n));",
              " sg13g2_inv_4 out0_b (.A(out0_n), .Y(scan_out[0]));",
              " sg13g2_buf_2 out1 (.A(chain1_3_q), .X(scan_out[1]));",
              "endmodule", ""]
    text = "\n".join(lines)
    for old, new in edits:
        assert old in text
        text = text.replace(old, new)
    return text


PARTITION_CHAINS = """chain 0 clock clk flops 5 from scan_in[0] to scan_out[0]
  first chain0_0
  last chain0_4
chain 1 clock clk flops 4 from scan_in[1] to scan_out[1]
  first chain1_0
  last chain1_3
"""


# A top with one flop a chain ahead of two partitions in turn
def top(edits=()):
    lines = ["module shaper_top (clk, mclk, rst_n, mrst_n, test_mode, scan_en, scan_in, scan_out);",
             " input clk;", " input mclk;", " input rst_n;", " input mrst_n;", " input test_mode;",
             " input scan_en;", " input [1:0] scan_in;", " output [1:0] scan_out;",
             " wire [1:0] head;", " wire [1:0] middle;",
             " sg13g2_slgcp_1 port_gate (.GATE(1'b0), .SCE(scan_en), .CLK(clk), .GCLK(port_clk));"]
    for k in range(2):
        lines.append(f" sg13g2_sdfrbp_1 head_{k} (.CLK(port_clk), .D(1'b0), .RESET_B(rst_n), "
                     f".SCD(scan_in[{k}]), .SCE(scan_en), .Q(head[{k}]));")
    lines += [" shaper_port u_port0 (.clk(port_clk), .rst_n(rst_n), .test_mode(test_mode), .scan_en(scan_en),"
              " .data_in(1'b0), .scan_in({head[1], head[0]}), .scan_out(middle));",
              " shaper_port u_port1 (.clk(port_clk), .rst_n(rst_n), .test_mode(test_mode), .scan_en(scan_en),"
              " .data_in(1'b0), .scan_in({middle[1], middle[0]}), .scan_out(scan_out));",
              "endmodule", ""]
    text = "\n".join(lines)
    for old, new in edits:
        assert old in text
        text = text.replace(old, new)
    return text


TOP_CHAINS = """chain 0 clock clk flops 1 from scan_in[0] to u_port0/scan_in[0]
  first head_0
  last head_0
chain 1 clock clk flops 1 from scan_in[1] to u_port0/scan_in[1]
  first head_1
  last head_1
"""


def run(tmp_path, target, port_text, port_chains=PARTITION_CHAINS, top_text=None, top_chains=TOP_CHAINS, settings=()):
    (tmp_path / "port.v").write_text(port_text)
    (tmp_path / "port_chains.txt").write_text(port_chains)
    settings = [f"CHECK_PORT_NETLIST={tmp_path / 'port.v'}", f"CHECK_PORT_CHAINS={tmp_path / 'port_chains.txt'}",
                f"CHECKS_BUILD={tmp_path / 'build'}"] + list(settings)
    if top_text is not None:
        (tmp_path / "top.v").write_text(top_text)
        (tmp_path / "top_chains.txt").write_text(top_chains)
        settings += [f"CHECK_TOP_NETLIST={tmp_path / 'top.v'}", f"CHECK_TOP_CHAINS={tmp_path / 'top_chains.txt'}"]
    result = subprocess.run(["make", "-s", "-f", "scripts/checks.mk", target, "THREADS=1"] + settings,
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    assert len(verdicts) == 1, result.stdout + result.stderr
    return result.returncode, verdicts[0], result.stdout


def test_partition_passes(tmp_path):
    status, verdict, output = run(tmp_path, "scan-shift-port", partition())
    assert status == 0, output
    assert verdict.startswith("PASS scan shift shaper_port: 2 chains, 9 flops")


def test_swapped_scan_inputs_fail(tmp_path):
    text = partition([(".SCD(scan_in[0])", ".SCD(swap_marker)"), (".SCD(scan_in[1])", ".SCD(scan_in[0])"),
                      (".SCD(swap_marker)", ".SCD(scan_in[1])")])
    status, verdict, output = run(tmp_path, "scan-shift-port", text)
    assert status != 0
    assert "chain 0: starts at scan_in[1]" in output


def test_cut_chain_fails(tmp_path):
    status, verdict, output = run(tmp_path, "scan-shift-port", partition([(".SCD(chain1_1_q)", ".SCD(cut)")]))
    assert status != 0
    assert "undriven net cut" in verdict


def test_gate_without_test_enable_fails_in_simulation(tmp_path):
    # The chain is intact, so only the simulation sees that the gate stays shut.
    status, verdict, output = run(tmp_path, "scan-shift-port", partition([(".SCE(scan_en), .CLK(clk_buf)",
                                                                           ".SCE(1'b0), .CLK(clk_buf)")]))
    assert status != 0
    assert "unknown bits" in output and verdict.startswith("FAIL")


def test_flop_out_of_shift_fails_in_simulation(tmp_path):
    text = partition([(".SCD(chain0_1_q), .SCE(scan_en)", ".SCD(chain0_1_q), .SCE(1'b0)")])
    status, verdict, output = run(tmp_path, "scan-shift-port", text)
    assert status != 0
    assert "chain 0: " in output and "wrong" in output


def test_report_length_must_match(tmp_path):
    chains = PARTITION_CHAINS.replace("flops 4", "flops 5")
    status, verdict, output = run(tmp_path, "scan-shift-port", partition(), port_chains=chains)
    assert status != 0
    assert "chain 1: 4 flops at this level, report 5" in output


def test_missing_netlist_fails(tmp_path):
    result = subprocess.run(["make", "-s", "-f", "scripts/checks.mk", "scan-shift-port",
                             f"CHECK_PORT_NETLIST={tmp_path / 'none.v'}", f"CHECKS_BUILD={tmp_path}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
    assert "FAIL scan shift shaper_port: can't read" in result.stdout


def test_top_passes_through_partitions(tmp_path):
    status, verdict, output = run(tmp_path, "scan-shift-top", partition(), top_text=top())
    assert status == 0, output
    assert "2 chains, 20 flops" in verdict


def test_top_with_crossed_partition_chains_fails(tmp_path):
    text = top([(".scan_in({middle[1], middle[0]})", ".scan_in({middle[0], middle[1]})")])
    status, verdict, output = run(tmp_path, "scan-shift-top", partition(), top_text=text)
    assert status != 0


@pytest.mark.parametrize("line", ["chain 0 clock clk flops five from scan_in[0] to scan_out[0]", "  middle x"])
def test_unreadable_report_fails(tmp_path, line):
    status, verdict, output = run(tmp_path, "scan-shift-port", partition(), port_chains=PARTITION_CHAINS + line + "\n")
    assert status != 0
    assert "can't read" in verdict


# Spare flops of the top, with their inputs tied and their clock on clk
TOP_SPARES = [("endmodule", " sg13g2_tielo spare_north_tielo1 (.L_LO(spare_low));\n"
               " sg13g2_tiehi spare_north_tiehi1 (.L_HI(spare_high));\n"
               " sg13g2_sdfrbp_1 spare_north_1 (.CLK(clk), .D(spare_low), .RESET_B(spare_high), .SCD(spare_low),"
               " .SCE(spare_low), .Q());\nendmodule")]


def test_top_spare_flops_are_left_out(tmp_path):
    status, verdict, output = run(tmp_path, "scan-shift-top", partition(), top_text=top(TOP_SPARES))
    assert status == 0, output
    assert "2 chains, 20 flops, 1 spare flops left out" in verdict


def test_top_spare_flops_count_as_missing_without_the_pattern(tmp_path):
    status, verdict, output = run(tmp_path, "scan-shift-top", partition(), top_text=top(TOP_SPARES),
                                  settings=["CHECK_SPARES="])
    assert status != 0
    assert "1 of 3 flops of shaper_top are on no chain" in output


def test_top_spare_flop_in_shift_fails(tmp_path):
    spares = [(TOP_SPARES[0][0], TOP_SPARES[0][1].replace(".SCE(spare_low)", ".SCE(scan_en)"))]
    status, verdict, output = run(tmp_path, "scan-shift-top", partition(), top_text=top(spares))
    assert status != 0
    assert "spare flop spare_north_1 has its scan enable on ['scan_en'], not tied low" in output
