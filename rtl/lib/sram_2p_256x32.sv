// Two-port 256x32 SRAM: port A writes, port B reads.
module sram_2p_256x32 (
  input  logic        clk,
  input  logic        test_enable,

  // FUNCTIONAL PORTS
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,

  // BIST PORTS
  input  logic        bist_enable,
  input  logic        bist_write_enable,
  input  logic        bist_read_enable,
  input  logic [7:0]  bist_address,
  input  logic [31:0] bist_write_data
);

  logic write_clk;
  logic read_clk;
  logic write_access;
  logic read_access;

  assign write_access = bist_enable ? bist_write_enable : write_enable;
  assign read_access  = bist_enable ? bist_read_enable : read_enable;

  // Each port's clock runs only in a cycle that accesses it.
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_access),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_access),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (write_clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (write_clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_write_enable),
    .A_BIST_WEN  (bist_write_enable),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (read_clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_address),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        (32'd0),
    .B_BIST_CLK  (read_clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_read_enable),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_read_enable),
    .B_BIST_ADDR (bist_address),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
