// Runs the testbench and dumps the pins of every SRAM macro for the whole run.
`timescale 1ns/1ps
module sram_trace;

  shaper_tb tb ();

  string dump_path;

  initial begin
    if (!$value$plusargs("sram_vcd=%s", dump_path))
      dump_path = "sram.vcd";
    $dumpfile(dump_path);

    // PARTITION SRAMS
    $dumpvars(1, tb.dut.u_port0.u_leaf_state.u_profile.u_macro);
    $dumpvars(1, tb.dut.u_port0.u_leaf_state.u_word_a.u_macro);
    $dumpvars(1, tb.dut.u_port0.u_leaf_state.u_word_b.u_macro);
    $dumpvars(1, tb.dut.u_port1.u_leaf_state.u_profile.u_macro);
    $dumpvars(1, tb.dut.u_port1.u_leaf_state.u_word_a.u_macro);
    $dumpvars(1, tb.dut.u_port1.u_leaf_state.u_word_b.u_macro);
    $dumpvars(1, tb.dut.u_port2.u_leaf_state.u_profile.u_macro);
    $dumpvars(1, tb.dut.u_port2.u_leaf_state.u_word_a.u_macro);
    $dumpvars(1, tb.dut.u_port2.u_leaf_state.u_word_b.u_macro);
    $dumpvars(1, tb.dut.u_port3.u_leaf_state.u_profile.u_macro);
    $dumpvars(1, tb.dut.u_port3.u_leaf_state.u_word_a.u_macro);
    $dumpvars(1, tb.dut.u_port3.u_leaf_state.u_word_b.u_macro);

    // OAM COUNTER STRIPS
    $dumpvars(1, tb.dut.g_oam[0].u_oam.u_frames.u_macro);
    $dumpvars(1, tb.dut.g_oam[0].u_oam.u_bytes.u_macro);
    $dumpvars(1, tb.dut.g_oam[1].u_oam.u_frames.u_macro);
    $dumpvars(1, tb.dut.g_oam[1].u_oam.u_bytes.u_macro);
    $dumpvars(1, tb.dut.g_oam[2].u_oam.u_frames.u_macro);
    $dumpvars(1, tb.dut.g_oam[2].u_oam.u_bytes.u_macro);
    $dumpvars(1, tb.dut.g_oam[3].u_oam.u_frames.u_macro);
    $dumpvars(1, tb.dut.g_oam[3].u_oam.u_bytes.u_macro);
  end

endmodule
