// Single-port 256x64 SRAM with a bit mask on writes.
module sram_1p_256x64 (
  input  logic        clk,
  input  logic        test_enable,

  // FUNCTIONAL PORT
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,  // 1 writes the bit
  output logic [63:0] read_data,

  // BIST PORT
  input  logic        bist_enable,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [63:0] bist_write_data
);

  logic gated_clk;
  logic access;

  assign access = bist_enable ? bist_access : enable;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (gated_clk),
    .A_MEN       (enable),
    .A_WEN       (enable & write),
    .A_REN       (enable & ~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (gated_clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_access),
    .A_BIST_WEN  (bist_access & bist_write),
    .A_BIST_REN  (bist_access & ~bist_write),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
