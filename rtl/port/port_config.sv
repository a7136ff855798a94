// Register access decode and reply around the configuration link.
module port_config #(
  parameter int SUBSCRIBERS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // PINS
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_data,
  output logic        cfg_rvalid,
  output logic [7:0]  cfg_rdata,
  output logic        link_busy,

  // SLOT
  output logic        access_waiting,
  input  logic        access_taken,

  // REQUEST AT P0
  output logic [7:0]  request_leaf,
  output logic        request_profile_read,
  output logic        request_profile_write,
  output logic [63:0] profile_write_data,
  output logic [63:0] profile_write_mask,
  output logic        request_state,        // leaf word A or B
  output logic        request_state_write,

  // ACCESS IN FLIGHT
  output logic        access_write,
  output logic [31:0] access_data,
  output logic        access_profile,
  output logic        access_profile_high,
  output logic        access_word_a,
  output logic        access_word_b,
  output logic        access_sub,
  output logic        access_class,
  output logic        access_port,
  output logic [4:0]  access_node,
  output logic [2:0]  access_field,
  output logic        access_held,
  output logic        access_await,
  output logic [2:0]  access_word,
  output logic        access_interval,

  // REPLY
  input  logic        reply_load,
  input  logic [31:0] reply_value,
  input  logic        reply_send
);

  // LINK
  logic        request_valid;
  logic        request_write;
  logic [12:0] request_address;
  logic [31:0] request_write_data;
  logic        reply_valid;
  logic [31:0] reply_data;

  cfg_link_target u_link (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_valid          (cfg_valid),
    .cfg_data           (cfg_data),
    .cfg_rvalid         (cfg_rvalid),
    .cfg_rdata          (cfg_rdata),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .request_taken      (access_taken),
    .reply_valid        (reply_valid),
    .reply_data         (reply_data),
    .link_busy          (link_busy)
  );

  assign access_waiting = request_valid;

  // REQUEST AT P0
  // Leaf profile halves are written at P0 with the SRAM bit mask.
  logic request_profile;

  assign request_leaf          = request_address[7:0];
  assign request_profile       = request_address[12:9] == 4'd0;
  assign request_profile_read  = request_profile & ~request_write;
  assign request_profile_write = request_profile & request_write;
  assign request_state         = request_address[12:9] == 4'd1;
  assign request_state_write   = request_state & request_write;
  assign profile_write_data    = {request_write_data, request_write_data};
  // Profile bits 63:53 are never written, so they keep the 0 of initialisation.
  assign profile_write_mask    = request_address[8] ? {11'd0, {21{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // CAPTURED ACCESS
  // The address is decoded as it is captured, so the access flags leave
  // registers.
  logic        capture_clk;
  logic [8:0]  address;
  logic [4:0]  region;
  logic        decode_profile;
  logic        decode_word_a;
  logic        decode_word_b;
  logic        decode_sub;
  logic        decode_class;
  logic        decode_port;
  logic        decode_held;
  logic        decode_await;
  logic        decode_interval;

  assign region          = request_address[12:8];
  assign decode_profile  = region[4:1] == 4'd0;
  assign decode_word_a   = region == 5'h02;
  assign decode_word_b   = region == 5'h03;
  assign decode_sub      = region == 5'h04 && {1'b0, request_address[7:3]} < 6'(SUBSCRIBERS) &&
                           request_address[2:0] <= 3'd4;
  assign decode_class    = region == 5'h05 && request_address[7:5] == 3'd0 && request_address[2:0] <= 3'd4;
  assign decode_port     = region == 5'h05 && request_address[7:3] == 5'h08 && request_address[2:0] <= 3'd4;
  assign decode_held     = region == 5'h06 && request_address[7:3] == 5'h00;
  assign decode_await    = region == 5'h06 && request_address[7:3] == 5'h01;
  assign decode_interval = request_address == 13'h0700;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (access_taken),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    address         <= request_address[8:0];
    access_write    <= request_write;
    access_data     <= request_write_data;
    access_profile  <= decode_profile;
    access_word_a   <= decode_word_a;
    access_word_b   <= decode_word_b;
    access_sub      <= decode_sub;
    access_class    <= decode_class;
    access_port     <= decode_port;
    access_held     <= decode_held;
    access_await    <= decode_await;
    access_interval <= decode_interval;
  end

  assign access_profile_high = address[8];
  assign access_node         = address[7:3];
  assign access_field        = address[2:0];
  assign access_word         = address[2:0];

  // REPLY
  // A write replies 0, and so does a read of an address that is not listed.
  logic reply_clk;

  clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (access_taken | reply_load | reply_send | reply_valid),
    .test_enable (test_enable),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk or negedge rst_n) begin
    if (!rst_n)
      reply_valid <= 1'b0;
    else
      reply_valid <= reply_send;
  end

  always_ff @(posedge reply_clk) begin
    if (access_taken)
      reply_data <= '0;
    else if (reply_load)
      reply_data <= reply_value;
  end

endmodule
