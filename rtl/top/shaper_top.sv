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

  // Every area of the die gets its own release flop at the root of its reset
  // tree, and all of them release in the same cycle. The synchronizer output
  // then only reaches these flops, and each partition's rst_n pin comes
  // straight from one of them. Assertion stays asynchronous through their
  // clear pins. test_mode is applied after the flops, because in shift they
  // carry scan data. The OAM strips, counters, engines and result taps have
  // release flops of their own in their generate blocks below.
  localparam int AREAS = 7;   // partitions, west, east, centre

  logic [AREAS-1:0] area_released;
  logic [AREAS-1:0] area_rst_n;
  logic [3:0]       port_rst_n;
  logic [1:0]       strip_rst_n;     // north, south
  logic             west_rst_n;
  logic             east_rst_n;
  logic             centre_rst_n;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      area_released <= '0;
    end else begin
      area_released <= '1;
    end
  end

  assign area_rst_n   = area_released | {AREAS{test_mode}};
  assign port_rst_n   = area_rst_n[3:0];
  assign west_rst_n   = area_rst_n[4];
  assign east_rst_n   = area_rst_n[5];
  assign centre_rst_n = area_rst_n[6];

  // BIST MODE
  logic       bist_mode_seen;
  logic [1:0] strip_bist_enable;
  logic [1:0] strip_hold;
  logic       bist_start_seen;

  sync_2ff u_bist_mode_sync (
    .clk      (clk),
    .rst_n    (centre_rst_n),
    .data_in  (bist_mode),
    .data_out (bist_mode_seen)
  );

  // Start level for every engine
  always_ff @(posedge clk or negedge centre_rst_n) begin
    if (!centre_rst_n) begin
      bist_start_seen <= 1'b0;
    end else begin
      bist_start_seen <= bist_start;
    end
  end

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

  always_ff @(posedge init_clk or negedge centre_rst_n) begin
    if (!centre_rst_n) begin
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

  // STATUS and the register block take a registered copy, because the
  // initialisation flags fan out to clock gates all over the die.
  always_ff @(posedge clk or negedge centre_rst_n) begin
    if (!centre_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ~init_active & (&port_ready_seen);
    end
  end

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
    .rst_n          (centre_rst_n),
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
  logic [3:0]   core_cfg_valid;
  logic [31:0]  core_cfg_data;
  logic [3:0]   core_cfg_rvalid;
  logic [31:0]  core_cfg_rdata;
  logic [3:0]   cfg_valid;          // at the partition pins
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
  logic [3:0]   tap_valid;          // eligible result in the output stage
  logic [55:0]  tap_len;
  logic         south_link_valid;   // counter link of the south strip
  logic [7:0]   south_link_data;
  logic         south_link_taken;
  logic         south_link_rvalid;
  logic [7:0]   south_link_rdata;
  logic         south_link_busy;
  logic         master_busy;

  // INPUT STAGE (T1) AND PARTITION CLOCK GATES
  // The input-stage valids and the one-cycle-late wake copies stay on the
  // ungated clock, because they decide when each partition clock runs.
  always_ff @(posedge clk or negedge west_rst_n) begin
    if (!west_rst_n) begin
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

  // Halfway copy of the initialisation and BIST flags for the input stage
  logic west_hold;

  always_ff @(posedge clk or negedge west_rst_n) begin
    if (!west_rst_n) begin
      west_hold <= 1'b1;
    end else begin
      west_hold <= init_active | bist_mode_seen;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_input
    logic take;
    logic input_clk;
    logic hold_open;
    logic port_enable;

    assign take = desc_valid[p] & desc_ready_pin[p];

    clock_gate u_input_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk or negedge west_rst_n) begin
      if (!west_rst_n) begin
        t1_leaf[8*p+:8]   <= 8'd0;
        t1_len[14*p+:14]  <= 14'd0;
        t1_retry[p]       <= 1'b0;
      end else begin
        t1_leaf[8*p+:8]   <= desc_leaf[8*p+:8];
        t1_len[14*p+:14]  <= desc_len[14*p+:14];
        t1_retry[p]       <= desc_retry[p];
      end
    end

    // Initialisation and BIST reach the gate through two copies, two cycles
    // late, because the flags start in the centre and the gates sit at the
    // west edge. The copies are set by reset, so the gate is open from reset on.
    always_ff @(posedge clk or negedge west_rst_n) begin
      if (!west_rst_n) begin
        hold_open <= 1'b1;
      end else begin
        hold_open <= west_hold;
      end
    end

    assign port_enable = t1_valid[p] | cfg_valid[p] | time_age | wake_delayed[p] | port_busy[p]
                       | hold_open;

    clock_gate u_port_gate (
      .clk         (clk),
      .enable      (port_enable),
      .test_enable (scan_en),
      .gated_clk   (port_clk[p])
    );
  end

  // CONFIGURATION LINK STAGES
  // Every lane gets one register each way between the register block and
  // its partition. The top has at most one partition request outstanding, so
  // the two lanes of the south row share a single relay across the rows: the
  // lane bytes are ORed (an idle lane is 0) and the beats are steered to the
  // right partition at the far end.
  for (genvar p = 0; p < 4; p += 2) begin : g_link_stage
    logic       stage_enable;
    logic       stage_clk;
    logic       beat_valid;
    logic [7:0] beat_data;
    logic       reply_valid;
    logic [7:0] reply_data;

    assign stage_enable = core_cfg_valid[p] | beat_valid | cfg_rvalid[p] | reply_valid;

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk or negedge centre_rst_n) begin
      if (!centre_rst_n) begin
        beat_valid  <= 1'b0;
        beat_data   <= 8'd0;
        reply_valid <= 1'b0;
        reply_data  <= 8'd0;
      end else begin
        beat_valid  <= core_cfg_valid[p];
        beat_data   <= core_cfg_data[8*p+:8];
        reply_valid <= cfg_rvalid[p];
        reply_data  <= cfg_rdata[8*p+:8];
      end
    end

    assign cfg_valid[p]           = beat_valid;
    assign cfg_data[8*p+:8]       = beat_data;
    assign core_cfg_rvalid[p]     = reply_valid;
    assign core_cfg_rdata[8*p+:8] = reply_data;
  end

  // The south counter link rides on the relay both ways. Its request beats
  // never meet partition beats, because a counter access sends its request
  // within a few cycles of starting and the gap read follows 32 cycles later.
  // Counter beats go straight to the input flops of the link target. Replies
  // share the data byte and keep a valid each. A counter reply is held while
  // a partition reply is owed. The reverse can't collide: the gap read is
  // only sent while the counter access waits, so its reply comes at least 13
  // cycles after the access is taken, when the counter reply has left.
  logic        relay_enable;
  logic        relay_clk;
  logic        relay_valid;         // toward the south row
  logic        relay_port;          // 1 for port 3
  logic        relay_counter;       // 1 for the counter link
  logic [7:0]  relay_data;
  logic [1:0]  relay_beat_valid;    // at the pins of ports 1 and 3
  logic [15:0] relay_beat_data;
  logic        relay_reply_valid;   // partition reply
  logic        relay_counter_rvalid;
  logic [7:0]  relay_reply_data;
  logic        partition_owed;      // a request to port 1 or 3 waits for its reply
  logic [1:0]  partition_beats;     // reply beats seen

  assign relay_valid   = core_cfg_valid[1] | core_cfg_valid[3] | south_link_valid;
  assign relay_port    = core_cfg_valid[3];
  assign relay_counter = south_link_valid;
  assign relay_data    = core_cfg_data[15:8] | core_cfg_data[31:24] | south_link_data;
  assign relay_enable  = relay_valid | (|relay_beat_valid) | cfg_rvalid[1] | cfg_rvalid[3] | relay_reply_valid
                       | south_link_rvalid | relay_counter_rvalid;

  clock_gate u_relay_gate (
    .clk         (clk),
    .enable      (relay_enable),
    .test_enable (scan_en),
    .gated_clk   (relay_clk)
  );

  always_ff @(posedge relay_clk or negedge strip_rst_n[1]) begin
    if (!strip_rst_n[1]) begin
      relay_beat_valid     <= 2'd0;
      relay_beat_data      <= 16'd0;
      relay_reply_valid    <= 1'b0;
      relay_counter_rvalid <= 1'b0;
      relay_reply_data     <= 8'd0;
      partition_owed       <= 1'b0;
      partition_beats      <= 2'd0;
    end else begin
      assert (!(south_link_valid && (core_cfg_valid[1] || core_cfg_valid[3])));
      assert (!(south_link_rvalid && (cfg_rvalid[1] || cfg_rvalid[3])));
      relay_beat_valid     <= {relay_valid & ~relay_counter & relay_port, relay_valid & ~relay_counter & ~relay_port};
      relay_beat_data      <= {relay_port ? relay_data : 8'd0, (relay_port | relay_counter) ? 8'd0 : relay_data};
      relay_reply_valid    <= cfg_rvalid[1] | cfg_rvalid[3];
      relay_counter_rvalid <= south_link_rvalid;
      relay_reply_data     <= cfg_rdata[15:8] | cfg_rdata[31:24] | south_link_rdata;
      if (relay_valid && !relay_counter) begin
        partition_owed <= 1'b1;
      end else if ((cfg_rvalid[1] || cfg_rvalid[3]) && partition_beats == 2'd3) begin
        partition_owed <= 1'b0;
      end
      if (cfg_rvalid[1] || cfg_rvalid[3]) begin
        partition_beats <= partition_beats + 2'd1;
      end
    end
  end

  assign cfg_valid[1]          = relay_beat_valid[0];
  assign cfg_valid[3]          = relay_beat_valid[1];
  assign cfg_data[15:8]        = relay_beat_data[7:0];
  assign cfg_data[31:24]       = relay_beat_data[15:8];
  assign core_cfg_rvalid[1]    = relay_reply_valid;
  assign core_cfg_rvalid[3]    = relay_reply_valid;
  assign core_cfg_rdata[15:8]  = relay_reply_data;
  assign core_cfg_rdata[31:24] = relay_reply_data;

  // PARTITIONS
  // The partition chains are linked 0, 2, 3, 1, so that of the links between
  // them only the one into u_port1 and the way back to the pins cross the rows.
  logic [3:0] chain1;
  logic [3:0] chain2;
  logic [3:0] chain3;

  shaper_port u_port0 (
    .clk        (port_clk[0]),
    .rst_n      (port_rst_n[0]),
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
    .bist_start (bist_start_seen),
    .bist_done  (port_bist_done[0]),
    .bist_fail  (port_bist_fail[0])
  );

  shaper_port u_port1 (
    .clk        (port_clk[1]),
    .rst_n      (port_rst_n[1]),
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
    .scan_in    (chain3),
    .scan_out   (scan_out[3:0]),
    .bist_mode  (bist_mode),
    .bist_start (bist_start_seen),
    .bist_done  (port_bist_done[1]),
    .bist_fail  (port_bist_fail[1])
  );

  shaper_port u_port2 (
    .clk        (port_clk[2]),
    .rst_n      (port_rst_n[2]),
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
    .scan_in    (chain1),
    .scan_out   (chain2),
    .bist_mode  (bist_mode),
    .bist_start (bist_start_seen),
    .bist_done  (port_bist_done[2]),
    .bist_fail  (port_bist_fail[2])
  );

  shaper_port u_port3 (
    .clk        (port_clk[3]),
    .rst_n      (port_rst_n[3]),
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
    .scan_in    (chain2),
    .scan_out   (chain3),
    .bist_mode  (bist_mode),
    .bist_start (bist_start_seen),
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

  // The flags come from the centre, so the output stage takes a registered copy.
  logic east_hold;

  always_ff @(posedge clk or negedge east_rst_n) begin
    if (!east_rst_n) begin
      east_hold <= 1'b1;
    end else begin
      east_hold <= init_active | bist_mode_seen;
    end
  end

  assign output_enable = (|port_res_valid) | (|res_valid) | east_hold;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge east_rst_n) begin
    if (!east_rst_n) begin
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

  // OAM STRIPS
  // Strip 0 is the north strip with ports 0 and 2, strip 1 the south strip
  // with ports 1 and 3. Each strip has its own clock gate, and each port its
  // own March engine and result tap, so only the access link and a few BIST
  // lines leave a strip.
  logic [1:0]  strip_clk;
  logic [1:0]  strip_init_active;
  logic [15:0] strip_init_address;
  logic [3:0]  oam_bist_enable;
  logic [3:0]  oam_bist_done;
  logic [3:0]  oam_bist_fail;
  logic [1:0]  strip_bist_done;      // with the partitions of the same row
  logic [1:0]  strip_bist_fail;
  logic [3:0]  access_write;
  logic [3:0]  access_kind;
  logic [31:0] access_leaf;
  logic [127:0] access_write_data;
  logic [3:0]  access_request;
  logic [3:0]  access_taken;
  logic [3:0]  access_done;
  logic [127:0] access_read_data;

  for (genvar s = 0; s < 2; s++) begin : g_strip
    logic strip_released;
    logic strip_enable;
    logic enable_delayed;
    logic local_busy;

    // Release flop of the strip's own logic and the relay
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        strip_released <= 1'b0;
      end else begin
        strip_released <= 1'b1;
      end
    end

    assign strip_rst_n[s] = strip_released | test_mode;

    assign strip_hold[s]   = bist_mode_seen | strip_bist_enable[s] | enable_delayed;
    assign strip_enable    = oam_active[s] | oam_active[s+2] | tap_valid[s] | tap_valid[s+2]
                           | strip_init_active[s] | strip_hold[s] | local_busy;

    clock_gate u_strip_gate (
      .clk         (clk),
      .enable      (strip_enable),
      .test_enable (scan_en),
      .gated_clk   (strip_clk[s])
    );

    // Each engine raises BIST_EN two cycles after its own synchronizer, which
    // only starts once the top's synchronizer has opened the strip clock, so
    // the hold is high from the cycle before BIST_EN rises to the cycle after
    // it falls.
    assign strip_bist_enable[s] = oam_bist_enable[s] | oam_bist_enable[s+2];

    always_ff @(posedge strip_clk[s] or negedge strip_rst_n[s]) begin
      if (!strip_rst_n[s]) begin
        enable_delayed <= 1'b0;
      end else begin
        enable_delayed <= strip_bist_enable[s];
      end
    end

    // Results of the row, combined before they leave it
    assign strip_bist_done[s] = oam_bist_done[s] & oam_bist_done[s+2] & port_bist_done[s] & port_bist_done[s+2];
    assign strip_bist_fail[s] = oam_bist_fail[s] | oam_bist_fail[s+2] | port_bist_fail[s] | port_bist_fail[s+2];

    if (s == 0) begin : g_north
      // Parallel access bus from the register block, which sits in this strip
      assign local_busy                = 1'b0;
      assign strip_init_active[s]      = init_active;
      assign strip_init_address[7:0]   = init_address;
      assign access_request[0]         = oam_request[0];
      assign access_request[2]         = oam_request[2];
      assign oam_taken[0]              = access_taken[0];
      assign oam_taken[2]              = access_taken[2];
      assign oam_done[0]               = access_done[0];
      assign oam_done[2]               = access_done[2];
      assign oam_read_data[31:0]       = access_read_data[31:0];
      assign oam_read_data[95:64]      = access_read_data[95:64];

      for (genvar q = 0; q < 4; q += 2) begin : g_port
        assign access_write[q]             = oam_write;
        assign access_kind[q]              = oam_kind;
        assign access_leaf[8*q+:8]         = oam_leaf;
        assign access_write_data[32*q+:32] = oam_write_data;
      end
    end else begin : g_south
      // Link target of the relay, and an initialisation counter of its own
      // that runs in step with the top's. The counter keeps the strip clock
      // on by itself, since its reset value is 1.
      logic        init_active_copy;
      logic [7:0]  init_address_copy;
      logic        request_valid;
      logic        request_write;
      logic [12:0] request_address;
      logic [31:0] request_write_data;
      logic        request_taken;
      logic        reply_valid;
      logic [31:0] reply_data;
      logic        counter_done;
      logic        reply_pending;
      logic        unused_address;

      always_ff @(posedge strip_clk[s] or negedge strip_rst_n[s]) begin
        if (!strip_rst_n[s]) begin
          init_active_copy  <= 1'b1;
          init_address_copy <= 8'd0;
        end else if (init_active_copy) begin
          init_address_copy <= init_address_copy + 8'd1;
          if (init_address_copy == 8'd255) begin
            init_active_copy <= 1'b0;
          end
        end
      end

      assign strip_init_active[s]     = init_active_copy;
      assign strip_init_address[15:8] = init_address_copy;

      cfg_link_target u_link (
        .clk                (strip_clk[s]),
        .rst_n              (strip_rst_n[s]),
        .cfg_valid          (relay_valid & relay_counter),
        .cfg_data           (relay_data),
        .cfg_rvalid         (south_link_rvalid),
        .cfg_rdata          (south_link_rdata),
        .request_valid      (request_valid),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_write_data (request_write_data),
        .request_taken      (request_taken),
        .reply_valid        (reply_valid),
        .reply_data         (reply_data),
        .link_busy          (south_link_busy)
      );

      assign access_request[1] = request_valid & ~request_address[9];
      assign access_request[3] = request_valid & request_address[9];
      assign request_taken     = access_taken[1] | access_taken[3];

      // Counter reply, held until no partition reply is owed
      assign counter_done = access_done[1] | access_done[3];

      always_ff @(posedge strip_clk[s] or negedge strip_rst_n[s]) begin
        if (!strip_rst_n[s]) begin
          reply_pending <= 1'b0;
          reply_data    <= 32'd0;
        end else if (counter_done) begin
          reply_pending <= 1'b1;
          reply_data    <= access_done[3] ? access_read_data[127:96] : access_read_data[63:32];
        end else if (reply_valid) begin
          reply_pending <= 1'b0;
        end
      end

      assign reply_valid = reply_pending & ~partition_owed;

      for (genvar q = 1; q < 4; q += 2) begin : g_port
        assign access_write[q]             = request_write;
        assign access_kind[q]              = request_address[8];
        assign access_leaf[8*q+:8]         = request_address[7:0];
        assign access_write_data[32*q+:32] = request_write_data;
      end

      always_ff @(posedge strip_clk[s] or negedge strip_rst_n[s]) begin
        if (!strip_rst_n[s]) begin
          south_link_taken <= 1'b0;
        end else begin
          south_link_taken <= request_taken;
        end
      end

      assign unused_address = ^request_address[12:10];
      assign local_busy     = south_link_valid | south_link_busy | south_link_taken | reply_pending;
    end
  end

  // South counters seen from the register block
  logic master_enable;
  logic master_clk;

  assign master_enable = oam_request[1] | oam_request[3] | master_busy;

  clock_gate u_master_gate (
    .clk         (clk),
    .enable      (master_enable),
    .test_enable (scan_en),
    .gated_clk   (master_clk)
  );

  oam_link_master u_south_link (
    .clk               (master_clk),
    .rst_n             (centre_rst_n),
    .access_request    ({oam_request[3], oam_request[1]}),
    .access_write      (oam_write),
    .access_kind       (oam_kind),
    .access_leaf       (oam_leaf),
    .access_write_data (oam_write_data),
    .access_taken      ({oam_taken[3], oam_taken[1]}),
    .access_done       ({oam_done[3], oam_done[1]}),
    .access_read_data  (oam_read_data[63:32]),
    .link_valid        (south_link_valid),
    .link_data         (south_link_data),
    .link_taken        (south_link_taken),
    .link_rvalid       (relay_counter_rvalid),
    .link_rdata        (relay_reply_data),
    .busy              (master_busy)
  );

  assign oam_read_data[127:96] = oam_read_data[63:32];

  for (genvar p = 0; p < 4; p++) begin : g_oam
    logic [4:0]  counter_released;   // one per register group of the counters
    logic        engine_released;
    logic        entry_released;
    logic        tap_released;
    logic [4:0]  counter_rst_n;
    logic        engine_rst_n;
    logic        entry_rst_n;
    logic        tap_rst_n;
    logic        tap_clk;
    logic        strip_valid;
    logic [7:0]  strip_leaf;
    logic [13:0] strip_len;
    logic        mem_write;
    logic        mem_read;
    logic [7:0]  mem_address;
    logic        mem_data;
    logic        expect_data;
    logic [1:0]  mismatch;
    logic        unused_expect_valid;

    // Release flops of the counters' register groups, the engine, the tap
    // registers where the results enter the strip and the tap register in
    // the output stage. Each drives less than a hundred flops, so that the
    // placer keeps it beside them.
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        counter_released <= '0;
        engine_released  <= 1'b0;
        entry_released   <= 1'b0;
        tap_released     <= 1'b0;
      end else begin
        counter_released <= '1;
        engine_released  <= 1'b1;
        entry_released   <= 1'b1;
        tap_released     <= 1'b1;
      end
    end

    assign counter_rst_n = counter_released | {5{test_mode}};
    assign engine_rst_n  = engine_released | test_mode;
    assign entry_rst_n   = entry_released | test_mode;
    assign tap_rst_n     = tap_released | test_mode;

    // March engine of this port's two memories, next to them
    mbist_march #(
      .MEMORIES (2)
    ) u_mbist (
      .clk           (strip_clk[p%2]),
      .rst_n         (engine_rst_n),
      .bist_mode     (bist_mode),
      .bist_start    (bist_start_seen),
      .test_enable   (scan_en),
      .bist_enable   (oam_bist_enable[p]),
      .mem_write     (mem_write),
      .mem_read      (mem_read),
      .mem_address   (mem_address),
      .mem_data      (mem_data),
      .read_mismatch (mismatch),
      .expect_valid  (unused_expect_valid),
      .expect_data   (expect_data),
      .done          (oam_bist_done[p]),
      .fail          (oam_bist_fail[p])
    );

    // Result tap, taken in the output stage on the east side and registered
    // again where it enters the strip. Its first register shares the output
    // stage clock and has a release flop of its own.
    always_ff @(posedge output_clk or negedge tap_rst_n) begin
      if (!tap_rst_n) begin
        tap_valid[p]       <= 1'b0;
        tap_len[14*p+:14]  <= 14'd0;
      end else begin
        tap_valid[p]       <= port_res_valid[p] & ~port_res_kind[p] & ~port_res_held[p];
        tap_len[14*p+:14]  <= port_res_len[14*p+:14];
      end
    end

    always_ff @(posedge strip_clk[p%2] or negedge entry_rst_n) begin
      if (!entry_rst_n) begin
        strip_valid <= 1'b0;
      end else begin
        strip_valid <= tap_valid[p];
      end
    end

    clock_gate u_tap_gate (
      .clk         (strip_clk[p%2]),
      .enable      (tap_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk or negedge entry_rst_n) begin
      if (!entry_rst_n) begin
        strip_leaf <= 8'd0;
        strip_len  <= 14'd0;
      end else begin
        strip_leaf <= res_index[8*p+:8];
        strip_len  <= tap_len[14*p+:14];
      end
    end

    oam_port u_oam (
      .clk               (strip_clk[p%2]),
      .rst_n             (counter_rst_n),
      .test_enable       (scan_en),
      .result_valid      (strip_valid),
      .result_leaf       (strip_leaf),
      .result_len        (strip_len),
      .access_request    (access_request[p]),
      .access_write      (access_write[p]),
      .access_kind       (access_kind[p]),
      .access_leaf       (access_leaf[8*p+:8]),
      .access_write_data (access_write_data[32*p+:32]),
      .access_taken      (access_taken[p]),
      .access_done       (access_done[p]),
      .access_read_data  (access_read_data[32*p+:32]),
      .init_active       (strip_init_active[p%2]),
      .init_address      (strip_init_address[8*(p%2)+:8]),
      .bist_hold         (strip_hold[p%2]),
      .bist_enable       (oam_bist_enable[p]),
      .bist_write        (mem_write),
      .bist_read         (mem_read),
      .bist_address      (mem_address),
      .bist_data         (mem_data),
      .expect_data       (expect_data),
      .read_mismatch     (mismatch),
      .active            (oam_active[p])
    );
  end

  // BIST RESULT
  // Registered at the pins. The gate stays open while the mode is seen and
  // until every result has fallen back to 0.
  logic result_enable;
  logic result_clk;

  assign result_enable = bist_mode_seen | bist_done | bist_fail | (|strip_bist_done) | (|strip_bist_fail);

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge centre_rst_n) begin
    if (!centre_rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= &strip_bist_done;
      bist_fail <= |strip_bist_fail;
    end
  end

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
    .rst_n           (centre_rst_n),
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
    .cfg_valid       (core_cfg_valid),
    .cfg_data        (core_cfg_data),
    .cfg_rvalid      (core_cfg_rvalid),
    .cfg_rdata       (core_cfg_rdata)
  );

endmodule
