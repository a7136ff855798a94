`timescale 1ns/1ps

module shaper_tb;

  // CLOCKS
  real  clk_period = 7.5;
  logic clk  = 0;
  logic mclk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // mclk starts 3.3 ns late so that its edges never meet those of clk
  initial begin
    #3.3;
    forever #10.0 mclk = ~mclk;
  end

  // DUT
  shaper_if bench_if (.clk(clk), .mclk(mclk));

  shaper_top dut (
    .clk        (clk),
    .rst_n      (bench_if.rst_n),
    .mclk       (mclk),
    .mrst_n     (bench_if.mrst_n),
    .desc_valid (bench_if.desc_valid),
    .desc_ready (bench_if.desc_ready),
    .desc_leaf  (bench_if.desc_leaf),
    .desc_len   (bench_if.desc_len),
    .desc_retry (bench_if.desc_retry),
    .res_valid  (bench_if.res_valid),
    .res_kind   (bench_if.res_kind),
    .res_index  (bench_if.res_index),
    .res_level  (bench_if.res_level),
    .res_color  (bench_if.res_color),
    .res_held   (bench_if.res_held),
    .reg_req    (bench_if.reg_req),
    .reg_write  (bench_if.reg_write),
    .reg_addr   (bench_if.reg_addr),
    .reg_wdata  (bench_if.reg_wdata),
    .reg_ack    (bench_if.reg_ack),
    .reg_rdata  (bench_if.reg_rdata),
    .test_mode  (bench_if.test_mode),
    .scan_en    (bench_if.scan_en),
    .scan_in    (bench_if.scan_in),
    .scan_out   (bench_if.scan_out),
    .bist_mode  (bench_if.bist_mode),
    .bist_start (bench_if.bist_start),
    .bist_done  (bench_if.bist_done),
    .bist_fail  (bench_if.bist_fail)
  );

  // The RTL assertions hold from the first core reset on, not for the start values before it.
  initial begin
    $assertoff;
    @(negedge bench_if.rst_n);
    $asserton;
  end

  // BENCH
  shaper_bench bench;

  initial begin
    bench = new(bench_if);
    bench.main();
  end

endmodule
