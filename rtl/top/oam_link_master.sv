// Register port end of the byte-wide link to the counters of the south strip.
module oam_link_master (
  input  logic        clk,
  input  logic        rst_n,

  // ACCESS (bit 0 port 1, bit 1 port 3)
  input  logic [1:0]  access_request,
  input  logic        access_write,
  input  logic        access_kind,
  input  logic [7:0]  access_leaf,
  input  logic [31:0] access_write_data,
  output logic [1:0]  access_taken,
  output logic [1:0]  access_done,
  output logic [31:0] access_read_data,

  // LINK
  output logic        link_valid,
  output logic [7:0]  link_data,
  input  logic        link_taken,
  input  logic        link_rvalid,
  input  logic [7:0]  link_rdata,

  output logic        busy
);

  logic        start;
  logic        launch;
  logic        sending;
  logic [2:0]  beats_left;   // request beats after the one on the link
  logic [47:0] payload;
  logic        in_flight;
  logic        port_select;  // 1 for port 3
  logic        taken_seen;
  logic        rvalid_seen;
  logic [7:0]  rdata_seen;
  logic [1:0]  reply_count;
  logic        done_pulse;

  // REQUEST
  // The request is seen in one cycle and loaded in the next, so that only
  // three flops hang on the request lines from the register block. The
  // access fields are held there until the access is done. Same beat format
  // as the configuration bus, with the port in address bit 9, the counter
  // kind in bit 8 and the leaf below.
  assign start = (|access_request) & ~in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch      <= 1'b0;
      port_select <= 1'b0;
    end else begin
      launch <= start;
      if (start) begin
        port_select <= access_request[1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending    <= 1'b0;
      beats_left <= 3'd0;
      payload    <= 48'd0;
      link_valid <= 1'b0;
      link_data  <= 8'd0;
    end else if (launch) begin
      sending    <= 1'b1;
      beats_left <= 3'd6;
      payload    <= {6'd0, port_select, access_kind, access_leaf, access_write_data};
      link_valid <= 1'b1;
      link_data  <= {7'd0, access_write};
    end else if (sending) begin
      if (beats_left != 3'd0) begin
        beats_left <= beats_left - 3'd1;
        payload    <= {payload[39:0], 8'd0};
        link_data  <= payload[47:40];
      end else begin
        sending    <= 1'b0;
        link_valid <= 1'b0;
        link_data  <= 8'd0;
      end
    end
  end

  // REPLY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_seen  <= 1'b0;
      rvalid_seen <= 1'b0;
      rdata_seen  <= 8'd0;
    end else begin
      taken_seen  <= link_taken;
      rvalid_seen <= link_rvalid;
      rdata_seen  <= link_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight        <= 1'b0;
      reply_count      <= 2'd0;
      done_pulse       <= 1'b0;
      access_read_data <= 32'd0;
    end else begin
      done_pulse <= 1'b0;
      if (start) begin
        in_flight   <= 1'b1;
        reply_count <= 2'd0;
      end else if (in_flight && rvalid_seen) begin
        access_read_data <= {access_read_data[23:0], rdata_seen};
        reply_count      <= reply_count + 2'd1;
        if (reply_count == 2'd3) begin
          in_flight  <= 1'b0;
          done_pulse <= 1'b1;
        end
      end
    end
  end

  assign access_taken = {2{in_flight & taken_seen}} & {port_select, ~port_select};
  assign access_done  = {2{done_pulse}} & {port_select, ~port_select};

  assign busy = in_flight | launch | sending | done_pulse | taken_seen | rvalid_seen;

endmodule
