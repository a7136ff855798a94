// Core clock side of the register port: decodes and carries out one access at a time.
module reg_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // CROSSING FROM THE FRONT END
  input  logic         core_request,
  input  logic         hold_write,
  input  logic [15:0]  hold_address,
  input  logic [31:0]  hold_write_data,
  output logic         core_done,
  output logic [31:0]  hold_read_data,

  // TOP REGISTERS
  input  logic         ready,
  input  logic [31:0]  time_value,
  input  logic [15:0]  age_interval,
  output logic         time_write,
  output logic         interval_write,

  // OAM COUNTERS
  output logic [3:0]   oam_request,
  output logic         oam_write,
  output logic         oam_kind,
  output logic [7:0]   oam_leaf,
  output logic [31:0]  oam_write_data,
  input  logic [3:0]   oam_taken,
  input  logic [3:0]   oam_done,
  input  logic [127:0] oam_read_data,

  // CONFIGURATION BUS (port p in bits 8p+7:8p)
  output logic [3:0]   cfg_valid,
  output logic [31:0]  cfg_data,
  input  logic [3:0]   cfg_rvalid,
  input  logic [31:0]  cfg_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h5348_5001;
  localparam logic [12:0] CHECK_INTERVAL_ADDRESS = 13'h0700;

  logic        request_seen;
  logic        core_enable;
  logic        core_clk;
  logic        begin_access;
  logic        top_space;
  logic        oam_space;
  logic        oam_listed;
  logic        port_space;
  logic        immediate;
  logic [31:0] top_read_data;
  logic        active;
  logic        abandoned;
  logic        oam_waiting;
  logic        link_waiting;
  logic        hole_sent;
  logic        hole_start;
  logic [4:0]  oam_wait_count;
  logic [1:0]  access_port;
  logic        oam_finish;
  logic        finish;
  logic        link_start;
  logic [1:0]  link_port;
  logic        link_write;
  logic [12:0] link_address;
  logic        link_reply;
  logic [31:0] link_reply_data;
  logic        rdata_from_oam;
  logic        rdata_from_link;
  logic        rdata_enable;
  logic        rdata_clk;

  sync_2ff u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (core_request),
    .data_out (request_seen)
  );

  assign core_enable = request_seen | active | core_done;

  clock_gate u_core_gate (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (test_enable),
    .gated_clk   (core_clk)
  );

  // DECODE
  // The holding registers are stable from the rise of the request until the
  // core has seen it fall, so they are read here without a copy.
  assign begin_access = request_seen & ~core_done & ~active & ready;
  assign top_space    = hold_address[15:14] == 2'b00;
  assign oam_space    = hold_address[15:14] == 2'b01;
  assign oam_listed   = oam_space & (hold_address[13:11] == 3'd0);
  assign port_space   = hold_address[15];
  assign immediate    = top_space | (oam_space & ~oam_listed);

  always_comb begin
    top_read_data = 32'd0;
    if (top_space && !hold_write && hold_address[13:2] == 12'd0) begin
      case (hold_address[1:0])
        2'd0: top_read_data = BLOCK_ID;
        2'd1: top_read_data = time_value;
        2'd2: top_read_data = {16'd0, age_interval};
        default: top_read_data = {31'd0, ready};
      endcase
    end
  end

  assign time_write     = begin_access & top_space & hold_write & (hold_address[13:0] == 14'd1);
  assign interval_write = begin_access & top_space & hold_write & (hold_address[13:0] == 14'd2);

  // ACCESS SEQUENCE
  // A counter access that finds no free slot for 32 cycles sends a read of
  // CHECK_INTERVAL to the same partition. That read takes a slot at P0, which
  // leaves a gap in the port's results, and the counter access is taken in
  // the gap. Its reply is dropped.
  assign oam_finish = oam_done[access_port];
  assign hole_start = active & oam_waiting & ~hole_sent & ~link_waiting & (oam_request != 4'd0) & (oam_wait_count == 5'd31);
  assign finish     = active & ~oam_waiting & ~link_waiting;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_done      <= 1'b0;
      active         <= 1'b0;
      abandoned      <= 1'b0;
      oam_waiting    <= 1'b0;
      link_waiting   <= 1'b0;
      hole_sent      <= 1'b0;
      oam_wait_count <= 5'd0;
      access_port    <= 2'd0;
      oam_request    <= 4'd0;
      oam_write      <= 1'b0;
      oam_kind       <= 1'b0;
      oam_leaf       <= 8'd0;
      oam_write_data <= 32'd0;
    end else if (begin_access) begin
      abandoned <= 1'b0;
      hole_sent <= 1'b0;
      if (immediate) begin
        core_done <= 1'b1;
      end else if (oam_space) begin
        active                          <= 1'b1;
        oam_waiting                     <= 1'b1;
        oam_wait_count                  <= 5'd0;
        access_port                     <= hold_address[10:9];
        oam_request[hold_address[10:9]] <= 1'b1;
        oam_write                       <= hold_write;
        oam_kind                        <= hold_address[8];
        oam_leaf                        <= hold_address[7:0];
        oam_write_data                  <= hold_write_data;
      end else begin
        active       <= 1'b1;
        link_waiting <= 1'b1;
        access_port  <= hold_address[14:13];
      end
    end else if (active) begin
      if (!request_seen) begin
        abandoned <= 1'b1;
      end
      oam_request <= oam_request & ~oam_taken;
      if (oam_request != 4'd0 && oam_wait_count != 5'd31) begin
        oam_wait_count <= oam_wait_count + 5'd1;
      end
      if (oam_finish) begin
        oam_waiting <= 1'b0;
      end
      if (hole_start) begin
        hole_sent    <= 1'b1;
        link_waiting <= 1'b1;
      end else if (link_reply) begin
        link_waiting <= 1'b0;
      end
      // An abandoned access still runs to its end, so that a late reply or
      // counter result can never be taken for the next access.
      if (finish) begin
        active <= 1'b0;
        if (!abandoned && request_seen) begin
          core_done <= 1'b1;
        end
      end
    end else if (core_done && !request_seen) begin
      core_done <= 1'b0;
    end
  end

  // CONFIGURATION BUS
  assign link_start   = (begin_access & port_space) | hole_start;
  assign link_port    = hole_start ? access_port : hold_address[14:13];
  assign link_write   = ~hole_start & hold_write;
  assign link_address = hole_start ? CHECK_INTERVAL_ADDRESS : hold_address[12:0];

  cfg_link_master u_link (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .start            (link_start),
    .start_port       (link_port),
    .start_write      (link_write),
    .start_address    (link_address),
    .start_write_data (hold_write_data),
    .reply_valid      (link_reply),
    .reply_data       (link_reply_data),
    .cfg_valid        (cfg_valid),
    .cfg_data         (cfg_data),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rdata        (cfg_rdata)
  );

  // READ DATA HOLDING REGISTER
  // Loaded only while done is low, which the front end has seen before it
  // raised the request. It has no reset.
  assign rdata_from_oam  = active & oam_finish & ~oam_write;
  assign rdata_from_link = active & link_reply & ~hole_sent & ~hold_write;
  assign rdata_enable    = begin_access | rdata_from_oam | rdata_from_link;

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_enable),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rdata_from_oam) begin
      hold_read_data <= oam_read_data[32*access_port+:32];
    end else if (rdata_from_link) begin
      hold_read_data <= link_reply_data;
    end else begin
      hold_read_data <= top_read_data;
    end
  end

endmodule
