// Top end of the configuration bus: sends one request and collects its reply.
module cfg_link_master (
  input  logic        clk,
  input  logic        rst_n,

  // ACCESS
  input  logic        start,
  input  logic [1:0]  start_port,
  input  logic        start_write,
  input  logic [12:0] start_address,
  input  logic [31:0] start_write_data,
  output logic        reply_valid,
  output logic [31:0] reply_data,

  // PARTITION PINS (port p in bits 8p+7:8p)
  output logic [3:0]  cfg_valid,
  output logic [31:0] cfg_data,
  input  logic [3:0]  cfg_rvalid,
  input  logic [31:0] cfg_rdata
);

  logic [1:0]  port;
  logic        sending;
  logic [2:0]  beats_left;   // request beats after the one on the pins
  logic [47:0] payload;
  logic        waiting;
  logic [1:0]  reply_count;
  logic        reply_beat;
  logic [7:0]  reply_byte;

  // REQUEST
  // Lanes are written by constant index: Yosys reads a variable part-select
  // on the left as a shift that can go negative.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port       <= 2'd0;
      sending    <= 1'b0;
      beats_left <= 3'd0;
      payload    <= 48'd0;
      cfg_valid  <= 4'd0;
      cfg_data   <= 32'd0;
    end else if (start) begin
      port                  <= start_port;
      sending               <= 1'b1;
      beats_left            <= 3'd6;
      payload               <= {3'd0, start_address, start_write_data};
      cfg_valid[start_port] <= 1'b1;
      for (int p = 0; p < 4; p++)
        if (start_port == 2'(p))
          cfg_data[8*p+:8] <= {7'd0, start_write};
    end else if (sending) begin
      if (beats_left != 3'd0) begin
        beats_left <= beats_left - 3'd1;
        payload    <= {payload[39:0], 8'd0};
        for (int p = 0; p < 4; p++)
          if (port == 2'(p))
            cfg_data[8*p+:8] <= payload[47:40];
      end else begin
        sending         <= 1'b0;
        cfg_valid[port] <= 1'b0;
        for (int p = 0; p < 4; p++)
          if (port == 2'(p))
            cfg_data[8*p+:8] <= 8'd0;
      end
    end
  end

  // REPLY
  assign reply_beat = cfg_rvalid[port];
  assign reply_byte = cfg_rdata[8*port+:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting     <= 1'b0;
      reply_count <= 2'd0;
      reply_valid <= 1'b0;
      reply_data  <= 32'd0;
    end else begin
      reply_valid <= 1'b0;
      if (sending && beats_left == 3'd0) begin
        waiting     <= 1'b1;
        reply_count <= 2'd0;
      end else if (waiting && reply_beat) begin
        reply_data  <= {reply_data[23:0], reply_byte};
        reply_count <= reply_count + 2'd1;
        if (reply_count == 2'd3) begin
          waiting     <= 1'b0;
          reply_valid <= 1'b1;
        end
      end
    end
  end

endmodule
