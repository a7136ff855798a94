// Management clock side of the register port: pin handshake and holding registers.
module reg_front_end (
  input  logic        mclk,
  input  logic        mrst_n,
  input  logic        test_enable,

  // REGISTER PORT PINS
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CROSSING TO THE CORE
  output logic        core_request,
  output logic        hold_write,
  output logic [15:0] hold_address,
  output logic [31:0] hold_write_data,
  input  logic        core_done,
  input  logic [31:0] hold_read_data
);

  logic       done_seen;
  logic [1:0] quiet_count;   // mclk cycles since the management reset, up to 3
  logic       launch;
  logic       answer;
  logic       release_ack;
  logic       hold_clk;
  logic       rdata_enable;
  logic       rdata_clk;

  sync_2ff u_done_sync (
    .clk      (mclk),
    .rst_n    (mrst_n),
    .data_in  (core_done),
    .data_out (done_seen)
  );

  // HANDSHAKE
  // After a management reset the request stays low for three cycles and a new
  // one waits for done to be seen low, so a done from before the reset can
  // never answer the new access.
  assign launch      = reg_req & ~reg_ack & ~core_request & ~done_seen & (quiet_count == 2'd3);
  assign answer      = core_request & done_seen;
  assign release_ack = reg_ack & ~reg_req;

  always_ff @(posedge mclk or negedge mrst_n) begin
    if (!mrst_n) begin
      quiet_count  <= 2'd0;
      core_request <= 1'b0;
      reg_ack      <= 1'b0;
    end else begin
      if (quiet_count != 2'd3) begin
        quiet_count <= quiet_count + 2'd1;
      end
      if (launch) begin
        core_request <= 1'b1;
      end else if (answer) begin
        core_request <= 1'b0;
      end
      if (answer) begin
        reg_ack <= 1'b1;
      end else if (release_ack) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // HOLDING REGISTERS
  // No reset, and loaded only while the request is low and the core has seen
  // it low, so the core never samples a changing address or data.
  clock_gate u_hold_gate (
    .clk         (mclk),
    .enable      (launch),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write      <= reg_write;
    hold_address    <= reg_addr;
    hold_write_data <= reg_wdata;
  end

  // READ DATA
  assign rdata_enable = answer | release_ack;

  clock_gate u_rdata_gate (
    .clk         (mclk),
    .enable      (rdata_enable),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge mrst_n) begin
    if (!mrst_n) begin
      reg_rdata <= 32'd0;
    end else if (answer) begin
      reg_rdata <= hold_read_data;
    end else begin
      reg_rdata <= 32'd0;
    end
  end

endmodule
