interface shaper_if (
  input logic clk,
  input logic mclk
);

  logic        rst_n;
  logic        mrst_n;
  logic [3:0]  desc_valid;
  logic [3:0]  desc_ready;
  logic [31:0] desc_leaf;
  logic [55:0] desc_len;
  logic [3:0]  desc_retry;
  logic [3:0]  res_valid;
  logic [3:0]  res_kind;
  logic [31:0] res_index;
  logic [7:0]  res_level;
  logic [3:0]  res_color;
  logic [3:0]  res_held;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode;
  logic        scan_en;
  logic [4:0]  scan_in;
  logic [4:0]  scan_out;
  logic        bist_mode;
  logic        bist_start;
  logic        bist_done;
  logic        bist_fail;

endinterface
