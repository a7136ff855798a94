#!/usr/bin/env python3
import os
import shutil
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# A two-port and a single-port SRAM driven at their pins, as the wrappers in rtl/lib drive them: the BIST clock is
# the functional clock, and BIST_EN comes from a flop behind a clock gate, as the engines' does.
DRIVER = r"""
`timescale 1ns/1ps
module driver;
  logic        clk = 0;
  logic        gate_open = 1;
  logic        engine_clk;
  logic        bist_en = 0;
  logic        bist_next = 0;
  logic        a_men = 0, a_wen = 0, b_men = 0, b_ren = 0;
  logic        bist_wen = 0, bist_ren = 0;
  logic [7:0]  a_addr = 0, b_addr = 0, bist_addr = 0;
  logic [31:0] a_din = 0, a_bm = '1, bist_din = 0;
  logic [31:0] a_dout, b_dout;
  logic [63:0] p_dout;
  logic        p_men = 0, p_wen = 0, p_ren = 0;
  logic [7:0]  p_addr = 0;
  logic [63:0] p_din = 0, p_bm = '1;
  string       scenario = "clean";

  always #3.75 clk = ~clk;

  assign engine_clk = clk & gate_open;

  always @(posedge engine_clk)
    bist_en <= bist_next;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_word (
    .A_CLK (clk), .A_MEN (a_men), .A_WEN (a_wen), .A_REN (1'b0), .A_ADDR (a_addr), .A_DIN (a_din), .A_DLY (1'b1),
    .A_DOUT (a_dout), .A_BM (a_bm), .A_BIST_CLK (clk), .A_BIST_EN (bist_en), .A_BIST_MEN (bist_wen),
    .A_BIST_WEN (bist_wen), .A_BIST_REN (1'b0), .A_BIST_ADDR (bist_addr), .A_BIST_DIN (bist_din), .A_BIST_BM ('1),
    .B_CLK (clk), .B_MEN (b_men), .B_WEN (1'b0), .B_REN (b_ren), .B_ADDR (b_addr), .B_DIN ('0), .B_DLY (1'b1),
    .B_DOUT (b_dout), .B_BM ('0), .B_BIST_CLK (clk), .B_BIST_EN (bist_en), .B_BIST_MEN (bist_ren),
    .B_BIST_WEN (1'b0), .B_BIST_REN (bist_ren), .B_BIST_ADDR (bist_addr), .B_BIST_DIN ('0), .B_BIST_BM ('0)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist u_profile (
    .A_CLK (clk), .A_MEN (p_men), .A_WEN (p_wen), .A_REN (p_ren), .A_ADDR (p_addr), .A_DIN (p_din), .A_DLY (1'b1),
    .A_DOUT (p_dout), .A_BM (p_bm), .A_BIST_CLK (clk), .A_BIST_EN (bist_en), .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0), .A_BIST_REN (1'b0), .A_BIST_ADDR ('0), .A_BIST_DIN ('0), .A_BIST_BM ('0)
  );

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic write_word(input logic [7:0] address, input logic [31:0] data, input logic [31:0] mask);
    a_men = 1; a_wen = 1; a_addr = address; a_din = data; a_bm = mask;
    tick();
    a_men = 0; a_wen = 0;
  endtask

  task automatic read_word(input logic [7:0] address);
    b_men = 1; b_ren = 1; b_addr = address;
    tick();
    b_men = 0; b_ren = 0;
  endtask

  initial begin
    longint start_count;
    void'($value$plusargs("scenario=%s", scenario));
    sram_check_pkg::checking = 1;
    tick();

    // WRITES, MASK AND READS
    write_word(8'd3, 32'h1234_5678, '1);
    write_word(8'd3, 32'hFFFF_0000, 32'h00FF_FF00);
    read_word(8'd3);
    $display("READ 0x%08h", b_dout);
    repeat (2) tick();
    $display("HELD 0x%08h", b_dout);
    p_men = 1; p_wen = 1; p_addr = 8'd7; p_din = 64'h0123_4567_89AB_CDEF;
    tick();
    p_wen = 0; p_ren = 1;
    tick();
    p_men = 0; p_ren = 0;
    $display("PROFILE 0x%016h", p_dout);

    // FAULT
    if (scenario == "fault" || scenario == "fault_elsewhere") begin
      sram_check_pkg::set_fault(scenario == "fault" ? "u_word" : "u_other", 3, 64'h8000_0001);
      read_word(8'd3);
      $display("FAULTY 0x%08h", b_dout);
      sram_check_pkg::clear_fault();
      read_word(8'd3);
      $display("CLEARED 0x%08h", b_dout);
    end

    // BIST_EN RISES AND FALLS
    start_count = sram_check_pkg::accesses;
    if (scenario == "before") begin
      a_men = 1; a_wen = 1;
    end
    bist_next = 1;
    tick();
    a_men = 0; a_wen = 0;
    tick();
    bist_wen = 1; bist_addr = 8'd9; bist_din = '1;
    tick();
    bist_wen = 0;
    tick();
    bist_next = 0;
    tick();
    if (scenario == "after") begin
      b_men = 1; b_ren = 1;
    end
    tick();
    b_men = 0; b_ren = 0;
    repeat (2) tick();
    $display("ACCESSES %0d", sram_check_pkg::accesses - start_count);
    $display("VIOLATIONS %0d %s", sram_check_pkg::violations, sram_check_pkg::first_violation);
    $finish;
  end
endmodule
"""


@pytest.fixture(scope="module")
def bench(tmp_path_factory):
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not installed")
    folder = tmp_path_factory.mktemp("sram_models")
    (folder / "driver.sv").write_text(DRIVER)
    result = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                             "--top-module", "driver", "-o", "driver", "--Mdir", str(folder / "obj"),
                             str(folder / "driver.sv"), os.path.join(ROOT, "tb/sram_models.sv")],
                            capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stdout + result.stderr
    return folder / "obj" / "driver"


def run(bench, scenario):
    result = subprocess.run([str(bench), f"+scenario={scenario}"], capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = {}
    for line in result.stdout.splitlines():
        words = line.split(" ", 1)
        if len(words) == 2 and words[0].isupper():
            lines[words[0]] = words[1]
    return lines


def test_clean_pins(bench):
    lines = run(bench, "clean")
    assert lines["READ"] == "0x12ff0078"
    assert lines["HELD"] == lines["READ"]
    assert lines["PROFILE"] == "0x0123456789abcdef"
    assert lines["ACCESSES"] == "1"
    assert lines["VIOLATIONS"].startswith("0 ")


def test_access_before_bist_en_rises(bench):
    lines = run(bench, "before")
    assert lines["VIOLATIONS"].startswith("1 ")
    assert "u_word.u_model port 0 accessed in the cycle before BIST_EN changed" in lines["VIOLATIONS"]


def test_access_after_bist_en_falls(bench):
    lines = run(bench, "after")
    assert lines["VIOLATIONS"].startswith("1 ")
    assert "u_word.u_model port 1 accessed in the cycle after BIST_EN changed" in lines["VIOLATIONS"]


def test_fault_in_scope(bench):
    lines = run(bench, "fault")
    assert lines["FAULTY"] == "0x92ff0079"
    assert lines["CLEARED"] == "0x12ff0078"


def test_fault_out_of_scope(bench):
    lines = run(bench, "fault_elsewhere")
    assert lines["FAULTY"] == "0x12ff0078"
