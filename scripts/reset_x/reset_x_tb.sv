// Starts the top from X, resets it with idle inputs and watches every control output for X and Z.
`timescale 1ns/1ps
module reset_x_tb;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES   = 600;

  // CLOCKS
  logic running = 1'b0;
  logic clk     = 1'b0;
  logic mclk    = 1'b0;

  always begin
    wait (running);
    #3.75 clk = ~clk;
  end

  // mclk edges stay clear of those of clk, as in the testbench.
  always begin
    wait (running);
    #3.3;
    forever #10.0 mclk = ~mclk;
  end

  // DUT
  logic       rst_n;
  logic       mrst_n;
  wire  [4:0] scan_out;
  wire  [3:0] desc_ready;
  wire  [3:0] res_valid;
  wire        reg_ack;
  wire        bist_done;
  wire        bist_fail;

  shaper_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .mclk       (mclk),
    .mrst_n     (mrst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (5'd0),
    .scan_out   (scan_out),
    .bist_mode  (1'b0),
    .bist_start (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .desc_valid (4'd0),
    .desc_ready (desc_ready),
    .desc_leaf  (32'd0),
    .desc_len   (56'd0),
    .desc_retry (4'd0),
    .res_valid  (res_valid),
    .res_kind   (),
    .res_index  (),
    .res_level  (),
    .res_color  (),
    .res_held   (),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  ()
  );

  // CHECKS
  int      rounds;
  int      samples;
  int      unknown;
  string   seen [string];
  realtime first [string];
  realtime last [string];

  task automatic look(string name, logic value, string phase);
    samples++;
    if (!$isunknown(value))
      return;
    unknown++;
    last[name] = $realtime;
    if (!seen.exists(name)) begin
      seen[name]  = phase;
      first[name] = $realtime;
    end
  endtask

  task automatic sample(string phase);
    rounds++;
    for (int p = 0; p < 4; p++) begin
      look($sformatf("desc_ready[%0d]", p), desc_ready[p], phase);
      look($sformatf("res_valid[%0d]", p), res_valid[p], phase);
    end
    for (int k = 0; k < 5; k++)
      look($sformatf("scan_out[%0d]", k), scan_out[k], phase);
    look("reg_ack", reg_ack, phase);
    look("bist_done", bist_done, phase);
    look("bist_fail", bist_fail, phase);
    look("u_port0.busy", dut.u_port0.busy, phase);
    look("u_port1.busy", dut.u_port1.busy, phase);
    look("u_port2.busy", dut.u_port2.busy, phase);
    look("u_port3.busy", dut.u_port3.busy, phase);
  endtask

  // SEQUENCE
  initial begin
    // Both resets fall from X before any clock edge, so every control
    // output must come out of its asynchronous clear alone.
    #1;
    rst_n  = 1'b0;
    mrst_n = 1'b0;
    #19;
    sample("in reset before the first clock edge");

    running = 1'b1;
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      sample("in reset with clocks running");
    end

    rst_n  = 1'b1;
    mrst_n = 1'b1;
    repeat (RUN_CYCLES) begin
      @(negedge clk);
      sample("after reset");
    end

    // A run that never leaves initialisation would watch idle outputs only.
    foreach (seen[name])
      $display("X on %s from %0.1f to %0.1f ns, first %s", name, first[name], last[name], seen[name]);
    $display("reset_x outputs %0d samples %0d unknown %0d signals %0d desc_ready %b",
             samples / rounds, samples, unknown, seen.size(), desc_ready);
    if (unknown != 0)
      $error("control outputs were X or Z");
    if (desc_ready !== 4'hf)
      $error("desc_ready not high %0d cycles after reset", RUN_CYCLES);
    $finish;
  end

endmodule
