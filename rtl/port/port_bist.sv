// March test of the three SRAMs of the partition.
module port_bist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       bist_mode,
  input  logic       bist_start,

  output logic       bist_enable,
  output logic       memory_write,
  output logic       memory_read,
  output logic [7:0] memory_address,
  output logic       memory_data,
  output logic       expect_data,
  input  logic [2:0] read_mismatch,

  output logic       memory_hold,   // functional SRAM enables off
  output logic       mode_active,
  output logic       bist_done,
  output logic       bist_fail
);

  logic start_pin;
  logic mode_sync;
  logic enable_delayed;
  logic engine_done;
  logic engine_fail;
  logic unused_expect_valid;  // the engine qualifies the mismatch itself

  // The engine synchronizes bist_mode by itself. This second synchronizer
  // blocks the functional enables from the cycle before BIST_EN rises.
  sync_2ff u_mode_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (bist_mode),
    .data_out (mode_sync)
  );

  mbist_march #(
    .MEMORIES (3)
  ) u_march (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_mode     (bist_mode),
    .bist_start    (start_pin),
    .test_enable   (test_enable),
    .bist_enable   (bist_enable),
    .mem_write     (memory_write),
    .mem_read      (memory_read),
    .mem_address   (memory_address),
    .mem_data      (memory_data),
    .read_mismatch (read_mismatch),
    .expect_valid  (unused_expect_valid),
    .expect_data   (expect_data),
    .done          (engine_done),
    .fail          (engine_fail)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pin      <= 1'b0;
      enable_delayed <= 1'b0;
      bist_done      <= 1'b0;
      bist_fail      <= 1'b0;
    end else begin
      start_pin      <= bist_start;
      enable_delayed <= bist_enable;
      bist_done      <= engine_done;
      bist_fail      <= engine_fail;
    end
  end

  assign memory_hold = mode_sync | bist_enable | enable_delayed;
  assign mode_active = mode_sync;

endmodule
