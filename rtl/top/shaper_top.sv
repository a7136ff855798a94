// Skikda-SHP top level: four port partitions with their input, output, time and register logic.
module shaper_top (
  // CLOCK, RESET AND TEST
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mclk,
  input  logic        mrst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out,
  input  logic        bist_mode,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,

  // DESCRIPTORS (WEST)
  input  logic [3:0]  desc_valid,
  output logic [3:0]  desc_ready,
  input  logic [31:0] desc_leaf,
  input  logic [55:0] desc_len,
  input  logic [3:0]  desc_retry,

  // RESULTS (EAST)
  output logic [3:0]  res_valid,
  output logic [3:0]  res_kind,
  output logic [31:0] res_index,
  output logic [7:0]  res_level,
  output logic [3:0]  res_color,
  output logic [3:0]  res_held,

  // REGISTER PORT (NORTH)
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  // RESETS
  logic core_reset_released;
  logic core_rst_n;
  logic management_reset_released;
  logic management_rst_n;

  sync_2ff u_core_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (1'b1),
    .data_out (core_reset_released)
  );

  sync_2ff u_management_reset_sync (
    .clk      (mclk),
    .rst_n    (mrst_n),
    .data_in  (1'b1),
    .data_out (management_reset_released)
  );

  assign core_rst_n       = core_reset_released | test_mode;
  assign management_rst_n = management_reset_released | test_mode;

  // BIST MODE
  // The engine raises BIST_EN two cycles after its own synchronizer, which
  // only starts once this one has opened the strip clock, so bist_hold is
  // high from the cycle before BIST_EN rises to the cycle after it falls.
  logic bist_mode_seen;
  logic bist_enable;
  logic bist_enable_delayed;
  logic bist_hold;
  logic north_clk;

  sync_2ff u_bist_mode_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (bist_mode),
    .data_out (bist_mode_seen)
  );

  always_ff @(posedge north_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_enable_delayed <= 1'b0;
    end else begin
      bist_enable_delayed <= bist_enable;
    end
  end

  assign bist_hold = bist_mode_seen | bist_enable | bist_enable_delayed;

  // INITIALISATION
  logic       init_active;
  logic [7:0] init_address;
  logic [3:0] port_ready_seen;
  logic [3:0] desc_ready_pin;
  logic       init_enable;
  logic       init_clk;
  logic       ready;

  assign init_enable = init_active | ~(&port_ready_seen);

  clock_gate u_init_gate (
    .clk         (clk),
    .enable      (init_enable),
    .test_enable (scan_en),
    .gated_clk   (init_clk)
  );

  always_ff @(posedge init_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      init_active     <= 1'b1;
      init_address    <= 8'd0;
      port_ready_seen <= 4'd0;
    end else begin
      if (init_active) begin
        init_address <= init_address + 8'd1;
        if (init_address == 8'd255) begin
          init_active <= 1'b0;
        end
      end
      port_ready_seen <= port_ready_seen | desc_ready_pin;
    end
  end

  assign ready = ~init_active & (&port_ready_seen);

  // TIME BASE
  logic        time_write;
  logic        interval_write;
  logic [31:0] hold_write_data;
  logic [31:0] time_value;
  logic [15:0] age_interval;
  logic [19:0] time_now;
  logic        time_age;

  time_base u_time_base (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .time_write     (time_write),
    .interval_write (interval_write),
    .write_data     (hold_write_data),
    .time_value     (time_value),
    .age_interval   (age_interval),
    .time_now       (time_now),
    .time_age       (time_age)
  );

  // PER-PORT SIGNALS
  logic [3:0]   t1_valid;
  logic [3:0]   t1_retry;
  logic [31:0]  t1_leaf;
  logic [55:0]  t1_len;
  logic [3:0]   wake_delayed;
  logic [3:0]   port_clk;
  logic [3:0]   port_desc_ready;
  logic [3:0]   port_res_valid;
  logic [3:0]   port_res_kind;
  logic [31:0]  port_res_index;
  logic [7:0]   port_res_level;
  logic [3:0]   port_res_color;
  logic [3:0]   port_res_held;
  logic [55:0]  port_res_len;
  logic [3:0]   port_busy;
  logic [3:0]   port_bist_done;
  logic [3:0]   port_bist_fail;
  logic [3:0]   cfg_valid;
  logic [31:0]  cfg_data;
  logic [3:0]   cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic [3:0]   oam_active;
  logic [3:0]   oam_request;
  logic [3:0]   oam_taken;
  logic [3:0]   oam_done;
  logic [127:0] oam_read_data;
  logic         oam_write;
  logic         oam_kind;
  logic [7:0]   oam_leaf;
  logic [31:0]  oam_write_data;
  logic [7:0]   port_mismatch;
  logic         south_clk;
  logic         mem_write;
  logic         mem_read;
  logic [7:0]   mem_address;
  logic         mem_data;
  logic         expect_data;

  // INPUT STAGE (T1) AND PARTITION CLOCK GATES
  // The input-stage valids and the one-cycle-late wake copies stay on the
  // ungated clock, because they decide when each partition clock runs.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      desc_ready_pin <= 4'd0;
      t1_valid       <= 4'd0;
      wake_delayed   <= 4'd0;
    end else begin
      desc_ready_pin <= port_desc_ready;
      t1_valid       <= desc_valid & desc_ready_pin;
      wake_delayed   <= t1_valid | cfg_valid | {4{time_age}};
    end
  end

  assign desc_ready = desc_ready_pin;

  for (genvar p = 0; p < 4; p++) begin : g_input
    logic take;
    logic input_clk;
    logic port_enable;

    assign take = desc_valid[p] & desc_ready_pin[p];

    clock_gate u_input_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        t1_leaf[8*p+:8]   <= 8'd0;
        t1_len[14*p+:14]  <= 14'd0;
        t1_retry[p]       <= 1'b0;
      end else begin
        t1_leaf[8*p+:8]   <= desc_leaf[8*p+:8];
        t1_len[14*p+:14]  <= desc_len[14*p+:14];
        t1_retry[p]       <= desc_retry[p];
      end
    end

    assign port_enable = t1_valid[p] | cfg_valid[p] | time_age | wake_delayed[p] | port_busy[p]
                       | init_active | bist_hold;

    clock_gate u_port_gate (
      .clk         (clk),
      .enable      (port_enable),
      .test_enable (scan_en),
      .gated_clk   (port_clk[p])
    );
  end

  // PARTITIONS
  logic [3:0] chain1;
  logic [3:0] chain2;
  logic [3:0] chain3;

  shaper_port u_port0 (
    .clk        (port_clk[0]),
    .rst_n      (core_rst_n),
    .desc_valid (t1_valid[0]),
    .desc_leaf  (t1_leaf[7:0]),
    .desc_len   (t1_len[13:0]),
    .desc_retry (t1_retry[0]),
    .desc_ready (port_desc_ready[0]),
    .res_valid  (port_res_valid[0]),
    .res_kind   (port_res_kind[0]),
    .res_index  (port_res_index[7:0]),
    .res_level  (port_res_level[1:0]),
    .res_color  (port_res_color[0]),
    .res_held   (port_res_held[0]),
    .res_len    (port_res_len[13:0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_data   (cfg_data[7:0]),
    .cfg_rvalid (cfg_rvalid[0]),
    .cfg_rdata  (cfg_rdata[7:0]),
    .time_now   (time_now),
    .time_age   (time_age),
    .busy       (port_busy[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (chain1),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (port_bist_done[0]),
    .bist_fail  (port_bist_fail[0])
  );

  shaper_port u_port1 (
    .clk        (port_clk[1]),
    .rst_n      (core_rst_n),
    .desc_valid (t1_valid[1]),
    .desc_leaf  (t1_leaf[15:8]),
    .desc_len   (t1_len[27:14]),
    .desc_retry (t1_retry[1]),
    .desc_ready (port_desc_ready[1]),
    .res_valid  (port_res_valid[1]),
    .res_kind   (port_res_kind[1]),
    .res_index  (port_res_index[15:8]),
    .res_level  (port_res_level[3:2]),
    .res_color  (port_res_color[1]),
    .res_held   (port_res_held[1]),
    .res_len    (port_res_len[27:14]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_data   (cfg_data[15:8]),
    .cfg_rvalid (cfg_rvalid[1]),
    .cfg_rdata  (cfg_rdata[15:8]),
    .time_now   (time_now),
    .time_age   (time_age),
    .busy       (port_busy[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (chain1),
    .scan_out   (chain2),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (port_bist_done[1]),
    .bist_fail  (port_bist_fail[1])
  );

  shaper_port u_port2 (
    .clk        (port_clk[2]),
    .rst_n      (core_rst_n),
    .desc_valid (t1_valid[2]),
    .desc_leaf  (t1_leaf[23:16]),
    .desc_len   (t1_len[41:28]),
    .desc_retry (t1_retry[2]),
    .desc_ready (port_desc_ready[2]),
    .res_valid  (port_res_valid[2]),
    .res_kind   (port_res_kind[2]),
    .res_index  (port_res_index[23:16]),
    .res_level  (port_res_level[5:4]),
    .res_color  (port_res_color[2]),
    .res_held   (port_res_held[2]),
    .res_len    (port_res_len[41:28]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_data   (cfg_data[23:16]),
    .cfg_rvalid (cfg_rvalid[2]),
    .cfg_rdata  (cfg_rdata[23:16]),
    .time_now   (time_now),
    .time_age   (time_age),
    .busy       (port_busy[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (chain2),
    .scan_out   (chain3),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (port_bist_done[2]),
    .bist_fail  (port_bist_fail[2])
  );

  shaper_port u_port3 (
    .clk        (port_clk[3]),
    .rst_n      (core_rst_n),
    .desc_valid (t1_valid[3]),
    .desc_leaf  (t1_leaf[31:24]),
    .desc_len   (t1_len[55:42]),
    .desc_retry (t1_retry[3]),
    .desc_ready (port_desc_ready[3]),
    .res_valid  (port_res_valid[3]),
    .res_kind   (port_res_kind[3]),
    .res_index  (port_res_index[31:24]),
    .res_level  (port_res_level[7:6]),
    .res_color  (port_res_color[3]),
    .res_held   (port_res_held[3]),
    .res_len    (port_res_len[55:42]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_data   (cfg_data[31:24]),
    .cfg_rvalid (cfg_rvalid[3]),
    .cfg_rdata  (cfg_rdata[31:24]),
    .time_now   (time_now),
    .time_age   (time_age),
    .busy       (port_busy[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (chain3),
    .scan_out   (scan_out[3:0]),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (port_bist_done[3]),
    .bist_fail  (port_bist_fail[3])
  );

  // The top segments and the mclk chain are stitched after synthesis.
  logic unused_scan_in;

  assign unused_scan_in = scan_in[4];
  assign scan_out[4]    = 1'b0;

  // OUTPUT STAGE (T2)
  logic output_enable;
  logic output_clk;

  assign output_enable = (|port_res_valid) | (|res_valid) | init_active | bist_hold;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      res_valid <= 4'd0;
      res_kind  <= 4'd0;
      res_index <= 32'd0;
      res_level <= 8'd0;
      res_color <= 4'd0;
      res_held  <= 4'd0;
    end else begin
      res_valid <= port_res_valid;
      res_kind  <= port_res_kind;
      res_index <= port_res_index;
      res_level <= port_res_level;
      res_color <= port_res_color;
      res_held  <= port_res_held;
    end
  end

  // OAM COUNTERS
  // North strip holds ports 0 and 2, south strip ports 1 and 3.
  logic north_enable;
  logic south_enable;

  assign north_enable = oam_active[0] | oam_active[2] | init_active | bist_hold;
  assign south_enable = oam_active[1] | oam_active[3] | init_active | bist_hold;

  clock_gate u_north_gate (
    .clk         (clk),
    .enable      (north_enable),
    .test_enable (scan_en),
    .gated_clk   (north_clk)
  );

  clock_gate u_south_gate (
    .clk         (clk),
    .enable      (south_enable),
    .test_enable (scan_en),
    .gated_clk   (south_clk)
  );

  for (genvar p = 0; p < 4; p++) begin : g_oam
    logic strip_clk;

    if (p % 2 == 0) begin : g_north
      assign strip_clk = north_clk;
    end else begin : g_south
      assign strip_clk = south_clk;
    end

    oam_port u_oam (
      .clk               (strip_clk),
      .rst_n             (core_rst_n),
      .test_enable       (scan_en),
      .result_valid      (port_res_valid[p] & ~port_res_kind[p] & ~port_res_held[p]),
      .result_leaf       (port_res_index[8*p+:8]),
      .result_len        (port_res_len[14*p+:14]),
      .access_request    (oam_request[p]),
      .access_write      (oam_write),
      .access_kind       (oam_kind),
      .access_leaf       (oam_leaf),
      .access_write_data (oam_write_data),
      .access_taken      (oam_taken[p]),
      .access_done       (oam_done[p]),
      .access_read_data  (oam_read_data[32*p+:32]),
      .init_active       (init_active),
      .init_address      (init_address),
      .bist_hold         (bist_hold),
      .bist_enable       (bist_enable),
      .bist_write        (mem_write),
      .bist_read         (mem_read),
      .bist_address      (mem_address),
      .bist_data         (mem_data),
      .expect_data       (expect_data),
      .read_mismatch     (port_mismatch[2*p+:2]),
      .active            (oam_active[p])
    );
  end

  // MEMORY BIST
  logic unused_expect_valid;
  logic top_bist_done;
  logic top_bist_fail;

  mbist_march #(
    .MEMORIES (8)
  ) u_mbist (
    .clk           (north_clk),
    .rst_n         (core_rst_n),
    .bist_mode     (bist_mode),
    .bist_start    (bist_start),
    .test_enable   (scan_en),
    .bist_enable   (bist_enable),
    .mem_write     (mem_write),
    .mem_read      (mem_read),
    .mem_address   (mem_address),
    .mem_data      (mem_data),
    .read_mismatch (port_mismatch),
    .expect_valid  (unused_expect_valid),
    .expect_data   (expect_data),
    .done          (top_bist_done),
    .fail          (top_bist_fail)
  );

  assign bist_done = top_bist_done & (&port_bist_done);
  assign bist_fail = top_bist_fail | (|port_bist_fail);

  // REGISTER PORT
  logic        core_request;
  logic        hold_write;
  logic [15:0] hold_address;
  logic        core_done;
  logic [31:0] hold_read_data;

  reg_front_end u_reg_front_end (
    .mclk            (mclk),
    .mrst_n          (management_rst_n),
    .test_enable     (scan_en),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .core_request    (core_request),
    .hold_write      (hold_write),
    .hold_address    (hold_address),
    .hold_write_data (hold_write_data),
    .core_done       (core_done),
    .hold_read_data  (hold_read_data)
  );

  reg_core u_reg_core (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .core_request    (core_request),
    .hold_write      (hold_write),
    .hold_address    (hold_address),
    .hold_write_data (hold_write_data),
    .core_done       (core_done),
    .hold_read_data  (hold_read_data),
    .ready           (ready),
    .time_value      (time_value),
    .age_interval    (age_interval),
    .time_write      (time_write),
    .interval_write  (interval_write),
    .oam_request     (oam_request),
    .oam_write       (oam_write),
    .oam_kind        (oam_kind),
    .oam_leaf        (oam_leaf),
    .oam_write_data  (oam_write_data),
    .oam_taken       (oam_taken),
    .oam_done        (oam_done),
    .oam_read_data   (oam_read_data),
    .cfg_valid       (cfg_valid),
    .cfg_data        (cfg_data),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata)
  );

endmodule
