// Port partition of the shaper: one operation a cycle from P0 to P7.
module shaper_port #(
  parameter int SUBSCRIBERS = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // WEST
  input  logic        desc_valid,
  input  logic [7:0]  desc_leaf,
  input  logic [13:0] desc_len,
  input  logic        desc_retry,
  output logic        desc_ready,

  // EAST
  output logic        res_valid,
  output logic        res_kind,
  output logic [7:0]  res_index,
  output logic [1:0]  res_level,
  output logic        res_color,
  output logic        res_held,
  output logic [13:0] res_len,

  // NORTH
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_data,
  output logic        cfg_rvalid,
  output logic [7:0]  cfg_rdata,
  input  logic [19:0] time_now,   // Gray code
  input  logic        time_age,
  output logic        busy,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        bist_mode,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  // Scan is stitched after synthesis.
  logic unused_pins;

  assign unused_pins = test_mode ^ (^scan_in);
  assign scan_out    = 4'd0;

  // PIN REGISTERS
  logic        descriptor_pin;
  logic [7:0]  leaf_pin;
  logic [13:0] length_pin;
  logic        retry_pin;
  logic [19:0] time_pin;
  logic        age_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_pin <= 1'b0;
      age_pin        <= 1'b0;
    end else begin
      descriptor_pin <= desc_valid;
      age_pin        <= time_age;
    end
  end

  always_ff @(posedge clk) begin
    leaf_pin   <= desc_leaf;
    length_pin <= desc_len;
    retry_pin  <= desc_retry;
    time_pin   <= time_now;
  end

  // An operation in P0 in cycle s has the time base of cycle s - 2, which
  // is exactly the value of the time register now. The Gray code is decoded
  // across the P1 register to keep it out of a 19-gate ripple. P0 forms the
  // running XOR inside each group of four bits, and P1 adds the parities of
  // the groups above.
  logic [19:0] gray_part;

  for (genvar i = 0; i < 20; i++) begin : g_gray_part
    if (i % 4 == 3) begin : g_top
      assign gray_part[i] = time_pin[i];
    end else begin : g_rest
      assign gray_part[i] = gray_part[i + 1] ^ time_pin[i];
    end
  end

  // BIST
  logic       bist_enable;
  logic       bist_write;
  logic       bist_read;
  logic [7:0] bist_address;
  logic       bist_data;
  logic       bist_expect;
  logic [2:0] bist_mismatch;
  logic       memory_hold;
  logic       bist_active;

  port_bist u_bist (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_enable    (bist_enable),
    .memory_write   (bist_write),
    .memory_read    (bist_read),
    .memory_address (bist_address),
    .memory_data    (bist_data),
    .expect_data    (bist_expect),
    .read_mismatch  (bist_mismatch),
    .memory_hold    (memory_hold),
    .mode_active    (bist_active),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // CONFIGURATION
  logic        access_waiting;
  logic        take_access;
  logic [7:0]  request_leaf;
  logic        request_profile_read;
  logic        request_profile_write;
  logic [63:0] profile_write_data;
  logic [63:0] profile_write_mask;
  logic        request_state;
  logic        request_state_write;
  logic        access_write;
  logic [31:0] access_data;
  logic        access_profile;
  logic        access_profile_high;
  logic        access_word_a;
  logic        access_word_b;
  logic        access_sub;
  logic        access_class;
  logic        access_port;
  logic [4:0]  access_node;
  logic [2:0]  access_field;
  logic        access_held;
  logic        access_await;
  logic [2:0]  access_word;
  logic        access_interval;
  logic        link_busy;
  logic        reply_load;
  logic [31:0] reply_value;
  logic        reply_send;

  port_config #(
    .SUBSCRIBERS (SUBSCRIBERS)
  ) u_config (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_enable           (scan_en),
    .cfg_valid             (cfg_valid),
    .cfg_data              (cfg_data),
    .cfg_rvalid            (cfg_rvalid),
    .cfg_rdata             (cfg_rdata),
    .link_busy             (link_busy),
    .access_waiting        (access_waiting),
    .access_taken          (take_access),
    .request_leaf          (request_leaf),
    .request_profile_read  (request_profile_read),
    .request_profile_write (request_profile_write),
    .profile_write_data    (profile_write_data),
    .profile_write_mask    (profile_write_mask),
    .request_state         (request_state),
    .request_state_write   (request_state_write),
    .access_write          (access_write),
    .access_data           (access_data),
    .access_profile        (access_profile),
    .access_profile_high   (access_profile_high),
    .access_word_a         (access_word_a),
    .access_word_b         (access_word_b),
    .access_sub            (access_sub),
    .access_class          (access_class),
    .access_port           (access_port),
    .access_node           (access_node),
    .access_field          (access_field),
    .access_held           (access_held),
    .access_await          (access_await),
    .access_word           (access_word),
    .access_interval       (access_interval),
    .reply_load            (reply_load),
    .reply_value           (reply_value),
    .reply_send            (reply_send)
  );

  // SLOT CHOICE (P0)
  logic       take_descriptor;
  logic       take_aging;
  logic       take_check;
  logic       check_waiting;
  logic       sweep_active;
  logic [7:0] check_leaf;
  logic [1:0] age_level;
  logic [7:0] age_index;
  logic       init_active;
  logic [7:0] init_address;
  logic       work_pending;

  slot_arbiter #(
    .SUBSCRIBERS (SUBSCRIBERS)
  ) u_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .memory_hold     (memory_hold),
    .descriptor      (descriptor_pin),
    .access_waiting  (access_waiting),
    .age_tick        (age_pin),
    .check_waiting   (check_waiting),
    .sweep_active    (sweep_active),
    .take_descriptor (take_descriptor),
    .take_access     (take_access),
    .take_aging      (take_aging),
    .take_check      (take_check),
    .age_level       (age_level),
    .age_index       (age_index),
    .desc_ready      (desc_ready),
    .init_active     (init_active),
    .init_address    (init_address),
    .work_pending    (work_pending)
  );

  logic       p0_valid;
  logic       p0_aging_leaf;
  logic       p0_profile_read;
  logic       p0_state_read;
  logic       p0_writes_leaf;
  logic       p0_profile_write;
  logic [7:0] p0_leaf;

  assign p0_valid         = take_descriptor | take_access | take_aging | take_check;
  assign p0_aging_leaf    = take_aging & (age_level == 2'd0);
  assign p0_profile_read  = take_descriptor | take_check | p0_aging_leaf | (take_access & request_profile_read);
  assign p0_state_read    = take_descriptor | take_check | p0_aging_leaf | (take_access & request_state);
  assign p0_writes_leaf   = take_descriptor | p0_aging_leaf | (take_access & request_state_write);
  assign p0_profile_write = take_access & request_profile_write;

  always_comb begin
    if (take_descriptor)
      p0_leaf = leaf_pin;
    else if (take_access)
      p0_leaf = request_leaf;
    else if (take_aging)
      p0_leaf = age_index;
    else
      p0_leaf = check_leaf;
  end

  // P1
  logic        p1_valid;
  logic        p1_descriptor;
  logic        p1_check;
  logic        p1_aging;
  logic        p1_access;
  logic        p1_profile_read;
  logic        p1_state_read;
  logic        p1_writes_leaf;
  logic [1:0]  p1_level;
  logic [7:0]  p1_leaf;
  logic [13:0] p1_length;
  logic        p1_retry;
  logic [1:0][19:0] p1_gray_part;  // the second copy is decoded for the node timestamps only
  logic [1:0][19:0] p1_time;
  logic [19:0] p1_stamp;
  logic        p1_clk;
  logic        p1_control_clk;

  clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (p0_valid),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  clock_gate u_p1_control_gate (
    .clk         (clk),
    .enable      (p0_valid | p1_valid),
    .test_enable (scan_en),
    .gated_clk   (p1_control_clk)
  );

  always_ff @(posedge p1_control_clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid        <= 1'b0;
      p1_descriptor   <= 1'b0;
      p1_check        <= 1'b0;
      p1_aging        <= 1'b0;
      p1_access       <= 1'b0;
      p1_profile_read <= 1'b0;
      p1_state_read   <= 1'b0;
      p1_writes_leaf  <= 1'b0;
    end else begin
      p1_valid        <= p0_valid;
      p1_descriptor   <= take_descriptor;
      p1_check        <= take_check;
      p1_aging        <= take_aging;
      p1_access       <= take_access;
      p1_profile_read <= p0_profile_read;
      p1_state_read   <= p0_state_read;
      p1_writes_leaf  <= p0_writes_leaf;
    end
  end

  always_ff @(posedge p1_clk) begin
    p1_level     <= age_level;
    p1_leaf      <= p0_leaf;
    p1_length    <= length_pin;
    p1_retry     <= retry_pin;
    p1_gray_part <= {2{gray_part}};
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_decode
    logic [4:0] group_parity_above;

    assign group_parity_above[4] = 1'b0;

    for (genvar group = 0; group < 4; group++) begin : g_group_parity
      assign group_parity_above[group] = group_parity_above[group + 1] ^ p1_gray_part[copy][4 * group + 4];
    end

    for (genvar i = 0; i < 20; i++) begin : g_bit
      assign p1_time[copy][i] = p1_gray_part[copy][i] ^ group_parity_above[i / 4];
    end
  end

  assign p1_stamp = p1_time[0];

  // P2
  logic        p2_valid;
  logic        p2_descriptor;
  logic        p2_check;
  logic        p2_aging;
  logic        p2_access;
  logic        p2_state_read;
  logic        p2_writes_leaf;
  logic        p2_path;           // descriptor or check, so the indices come from the profile
  logic        p2_time_path;      // copy of p2_path for the subscriber timestamp select
  logic [4:0]  p2_other_sub;      // node index of an aging operation or register access
  logic [SUBSCRIBERS-1:0] p2_other_select;  // the same, one-hot
  logic [1:0]  p2_level;
  logic [7:0]  p2_leaf;
  logic [13:0] p2_length;
  logic        p2_retry;
  logic [19:0] p2_stamp;
  logic        p2_clk;
  logic        p2_control_clk;

  clock_gate u_p2_gate (
    .clk         (clk),
    .enable      (p1_valid),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  clock_gate u_p2_control_gate (
    .clk         (clk),
    .enable      (p1_valid | p2_valid),
    .test_enable (scan_en),
    .gated_clk   (p2_control_clk)
  );

  always_ff @(posedge p2_control_clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid       <= 1'b0;
      p2_descriptor  <= 1'b0;
      p2_check       <= 1'b0;
      p2_aging       <= 1'b0;
      p2_access      <= 1'b0;
      p2_state_read  <= 1'b0;
      p2_writes_leaf <= 1'b0;
      p2_path        <= 1'b0;
      p2_time_path   <= 1'b0;
    end else begin
      p2_valid       <= p1_valid;
      p2_descriptor  <= p1_descriptor;
      p2_check       <= p1_check;
      p2_aging       <= p1_aging;
      p2_access      <= p1_access;
      p2_state_read  <= p1_state_read;
      p2_writes_leaf <= p1_writes_leaf;
      p2_path        <= p1_descriptor | p1_check;
      p2_time_path   <= p1_descriptor | p1_check;
    end
  end

  logic [4:0] p1_other_sub;

  assign p1_other_sub = p1_aging ? p1_leaf[4:0] : access_node;

  always_ff @(posedge p2_clk) begin
    p2_level     <= p1_level;
    p2_other_sub <= p1_other_sub;
    for (int i = 0; i < SUBSCRIBERS; i++)
      p2_other_select[i] <= p1_other_sub == 5'(i);
    p2_leaf      <= p1_leaf;
    p2_length    <= p1_length;
    p2_retry     <= p1_retry;
    p2_stamp     <= p1_stamp;
  end

  // LEAF STATE
  logic [63:0]      profile;
  logic [19:0]      leaf_start;
  logic [2:0]       ahead_write_leaf;
  logic [2:0][7:0]  ahead_leaf;
  logic [2:0][19:0] ahead_stamp;
  logic [31:0]      word_a;
  logic [11:0]      word_b_low;
  logic [31:0]      p5_word_a;
  logic [31:0]      p5_word_b;
  logic [1:0][4:0]  profile_sub_copy;
  logic [3:0][19:0] base_c;       // credits if the frame is not debited
  logic [3:0][19:0] base_e;
  logic [3:0][19:0] spent;        // the debited bucket if it is
  logic [3:0]       committed;
  logic             eligible;

  // Stages ahead of P2, for forwarding
  logic        p3_valid;
  logic        p3_state_read;
  logic        p3_writes_leaf;
  logic        p3_writes_sub;
  logic        p3_writes_class;
  logic        p3_writes_port;
  logic [7:0]  p3_leaf;
  logic [4:0]  p3_sub;
  logic [1:0]  p3_class;
  logic [19:0] p3_stamp;
  logic        p4_valid;
  logic        p4_state_read;
  logic        p4_writes_leaf;
  logic        p4_writes_sub;
  logic        p4_writes_class;
  logic        p4_writes_port;
  logic [7:0]  p4_leaf;
  logic [4:0]  p4_sub;
  logic [1:0]  p4_class;
  logic [19:0] p4_stamp;
  logic        p5_valid;
  logic        p5_writes_leaf;
  logic        p5_writes_sub;
  logic        p5_writes_class;
  logic        p5_writes_port;
  logic [7:0]  p5_leaf;
  logic [4:0]  p5_sub;
  logic [1:0]  p5_class;
  logic [19:0] p5_stamp;

  assign ahead_write_leaf = {p5_writes_leaf, p4_writes_leaf, p3_writes_leaf};
  assign ahead_leaf       = {p5_leaf, p4_leaf, p3_leaf};
  assign ahead_stamp      = {p5_stamp, p4_stamp, p3_stamp};

  leaf_state u_leaf_state (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (scan_en),
    .memory_hold         (memory_hold),
    .init_active         (init_active),
    .init_address        (init_address),
    .stage0_profile_read (p0_profile_read),
    .stage0_state_read   (p0_state_read),
    .stage0_leaf         (p0_leaf),
    .profile_write       (p0_profile_write),
    .profile_write_data  (profile_write_data),
    .profile_write_mask  (profile_write_mask),
    .stage1_profile_read (p1_profile_read),
    .stage1_state_read   (p1_state_read),
    .stage1_leaf         (p1_leaf),
    .stage2_write        (p2_writes_leaf),
    .stage2_state_read   (p2_state_read),
    .stage2_leaf         (p2_leaf),
    .profile             (profile),
    .profile_sub_copy    (profile_sub_copy),
    .leaf_start          (leaf_start),
    .ahead_write         (ahead_write_leaf),
    .ahead_leaf          (ahead_leaf),
    .ahead_stamp         (ahead_stamp),
    .stage3_state_read   (p3_state_read),
    .stage4_state_read   (p4_state_read),
    .stage4_leaf         (p4_leaf),
    .word_a              (word_a),
    .word_b_low          (word_b_low),
    .stage5_write        (p5_writes_leaf),
    .stage5_leaf         (p5_leaf),
    .stage5_word_a       (p5_word_a),
    .stage5_word_b       (p5_word_b),
    .stage5_spent        (spent[0]),
    .stage5_committed    (committed[0]),
    .stage5_taken        (eligible),
    .bist_enable         (bist_enable),
    .bist_write          (bist_write),
    .bist_read           (bist_read),
    .bist_address        (bist_address),
    .bist_data           (bist_data),
    .bist_expect         (bist_expect),
    .bist_mismatch       (bist_mismatch)
  );

  // PATH AT P2
  logic [4:0] leaf_sub;
  logic [4:0] p2_sub;
  logic [4:0] p2_time_sub;
  logic [SUBSCRIBERS-1:0] p2_time_select;
  logic [4:0] p2_path_sub;
  logic [1:0] p2_class;
  logic [1:0] path_class;
  logic       access_upper;

  assign access_upper = access_sub | access_class | access_port;

  // Three subtractions reduce any 5-bit index, because SUBSCRIBERS is at least 8.
  function automatic logic [4:0] subscriber_of(input logic [4:0] field);
    logic [5:0] index;
    index = {1'b0, field};
    for (int i = 0; i < 3; i++)
      if (index >= 6'(SUBSCRIBERS))
        index = index - 6'(SUBSCRIBERS);
    return index[4:0];
  endfunction

  assign leaf_sub = subscriber_of(profile[52:48]);

  // UPPER NODES
  logic [11:0] sub_rate_c;
  logic [11:0] sub_rate_e;
  logic [7:0]  sub_burst_c;
  logic [7:0]  sub_burst_e;
  logic [1:0]  sub_class;
  logic [11:0] class_rate_c;
  logic [11:0] class_rate_e;
  logic [7:0]  class_burst_c;
  logic [7:0]  class_burst_e;
  logic [11:0] port_rate_c;
  logic [11:0] port_rate_e;
  logic [7:0]  port_burst_c;
  logic [7:0]  port_burst_e;
  logic [19:0] sub_start;
  logic [19:0] class_start;
  logic [19:0] port_start;
  logic [19:0] sub_credit_c;
  logic [19:0] sub_credit_e;
  logic [19:0] class_credit_c;
  logic [19:0] class_credit_e;
  logic [19:0] port_credit_c;
  logic [19:0] port_credit_e;
  logic        node_profile_write;
  logic [2:0][19:0] ahead_elapsed;
  logic [19:0] sub_elapsed;
  logic [19:0] class_elapsed;
  logic [19:0] port_elapsed;

  for (genvar s = 0; s < 3; s++) begin : g_ahead_elapsed
    assign ahead_elapsed[s] = p2_stamp - ahead_stamp[s];
  end

  assign p2_sub      = p2_path ? leaf_sub : p2_other_sub;
  assign p2_time_sub = p2_time_path ? subscriber_of(profile_sub_copy[0]) : p2_other_sub;

  always_comb
    for (int i = 0; i < SUBSCRIBERS; i++)
      p2_time_select[i] = p2_time_path ? subscriber_of(profile_sub_copy[0]) == 5'(i) : p2_other_select[i];

  assign p2_path_sub = subscriber_of(profile_sub_copy[1]);
  assign p2_class    = p2_path ? path_class : p2_other_sub[1:0];

  assign node_profile_write = p2_access & access_write & access_upper & (access_field <= 3'd1);

  upper_node_bank #(
    .SUBSCRIBERS (SUBSCRIBERS)
  ) u_nodes (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (scan_en),
    .sub_index         (p2_sub),
    .path_sub_index    (p2_path_sub),
    .path_class        (path_class),
    .time_sub_index    (p2_time_sub),
    .time_sub_select   (p2_time_select),
    .sub_rate_c        (sub_rate_c),
    .sub_rate_e        (sub_rate_e),
    .sub_burst_c       (sub_burst_c),
    .sub_burst_e       (sub_burst_e),
    .sub_class         (sub_class),
    .class_index       (p2_class),
    .class_rate_c      (class_rate_c),
    .class_rate_e      (class_rate_e),
    .class_burst_c     (class_burst_c),
    .class_burst_e     (class_burst_e),
    .port_rate_c       (port_rate_c),
    .port_rate_e       (port_rate_e),
    .port_burst_c      (port_burst_c),
    .port_burst_e      (port_burst_e),
    .profile_write     (node_profile_write),
    .profile_sub       (access_sub),
    .profile_class     (access_class),
    .profile_port      (access_port),
    .profile_index     (access_node),
    .profile_field     (access_field[0]),
    .profile_data      (access_data[27:0]),
    .ahead_write_sub   ({p5_writes_sub, p4_writes_sub, p3_writes_sub}),
    .ahead_sub         ({p5_sub, p4_sub, p3_sub}),
    .ahead_write_class ({p5_writes_class, p4_writes_class, p3_writes_class}),
    .ahead_class       ({p5_class, p4_class, p3_class}),
    .ahead_write_port  ({p5_writes_port, p4_writes_port, p3_writes_port}),
    .ahead_stamp       (ahead_stamp),
    .sub_start         (sub_start),
    .class_start       (class_start),
    .port_start        (port_start),
    .stage1_valid      (p1_valid),
    .stage1_stamp      (p1_time[1]),
    .stamp_now         (p2_stamp),
    .ahead_elapsed     (ahead_elapsed),
    .sub_elapsed       (sub_elapsed),
    .class_elapsed     (class_elapsed),
    .port_elapsed      (port_elapsed),
    .stage4_valid      (p4_valid),
    .stage4_sub        (p4_sub),
    .stage4_class      (p4_class),
    .sub_credit_c      (sub_credit_c),
    .sub_credit_e      (sub_credit_e),
    .class_credit_c    (class_credit_c),
    .class_credit_e    (class_credit_e),
    .port_credit_c     (port_credit_c),
    .port_credit_e     (port_credit_e),
    .write_sub         (p5_writes_sub),
    .write_class       (p5_writes_class),
    .write_port        (p5_writes_port),
    .base_c            (base_c[3:1]),
    .base_e            (base_e[3:1]),
    .spent             (spent[3:1]),
    .committed         (committed[3:1]),
    .debit_taken       (eligible),
    .stamp             (p5_stamp)
  );

  // DEBIT AND REFILL OPERANDS AT P2
  logic [18:0] p2_debit;
  logic [19:0] p2_next_stamp;
  logic        p2_writes_sub;
  logic        p2_writes_class;
  logic        p2_writes_port;
  logic        node_state_write;
  logic [19:0] node_start;

  overhead_unit u_overhead (
    .length     (p2_length),
    .adjustment (profile[47:40]),
    .debit      (p2_debit)
  );

  assign node_state_write = p2_access & access_write & (access_field >= 3'd2);
  assign p2_writes_sub    = p2_descriptor | (p2_aging & p2_level == 2'd1) | (node_state_write & access_sub);
  assign p2_writes_class  = p2_descriptor | (p2_aging & p2_level == 2'd2) | (node_state_write & access_class);
  assign p2_writes_port   = p2_descriptor | (p2_aging & p2_level == 2'd3) | (node_state_write & access_port);

  always_comb begin
    if (access_sub)
      node_start = sub_start;
    else if (access_class)
      node_start = class_start;
    else
      node_start = port_start;
  end

  // A register access carries the timestamp that it leaves in the node,
  // so that later operations forward it like any other write.
  always_comb begin
    p2_next_stamp = p2_stamp;
    if (p2_access) begin
      if (access_word_b && access_write)
        p2_next_stamp = access_data[31:12];
      else if (access_word_a || access_word_b)
        p2_next_stamp = leaf_start;
      else if (access_field == 3'd4 && access_write)
        p2_next_stamp = access_data[19:0];
      else
        p2_next_stamp = node_start;
    end
  end

  // P3
  logic        p3_descriptor;
  logic        p3_check;
  logic        p3_aging;
  logic        p3_access;
  logic [13:0] p3_length;
  logic        p3_retry;
  logic [18:0] p3_debit;
  logic [7:0][11:0] p3_rate;     // committed rates from leaf to port, then excess rates
  logic [7:0][7:0]  p3_burst;
  logic [1:0]       p3_sub_class;  // for register reads only
  logic [3:0][19:0] p3_elapsed;
  logic [3:0][14:0] p3_start_low;
  logic        p3_clk;
  logic        p3_control_clk;

  clock_gate u_p3_gate (
    .clk         (clk),
    .enable      (p2_valid),
    .test_enable (scan_en),
    .gated_clk   (p3_clk)
  );

  clock_gate u_p3_control_gate (
    .clk         (clk),
    .enable      (p2_valid | p3_valid),
    .test_enable (scan_en),
    .gated_clk   (p3_control_clk)
  );

  always_ff @(posedge p3_control_clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_valid        <= 1'b0;
      p3_descriptor   <= 1'b0;
      p3_check        <= 1'b0;
      p3_aging        <= 1'b0;
      p3_access       <= 1'b0;
      p3_state_read   <= 1'b0;
      p3_writes_leaf  <= 1'b0;
      p3_writes_sub   <= 1'b0;
      p3_writes_class <= 1'b0;
      p3_writes_port  <= 1'b0;
    end else begin
      p3_valid        <= p2_valid;
      p3_descriptor   <= p2_descriptor;
      p3_check        <= p2_check;
      p3_aging        <= p2_aging;
      p3_access       <= p2_access;
      p3_state_read   <= p2_state_read;
      p3_writes_leaf  <= p2_writes_leaf;
      p3_writes_sub   <= p2_writes_sub;
      p3_writes_class <= p2_writes_class;
      p3_writes_port  <= p2_writes_port;
    end
  end

  always_ff @(posedge p3_clk) begin
    p3_leaf         <= p2_leaf;
    p3_length       <= p2_length;
    p3_retry        <= p2_retry;
    p3_stamp        <= p2_next_stamp;
    p3_sub          <= p2_sub;
    p3_class        <= p2_class;
    p3_debit        <= p2_debit;
    p3_rate[0]      <= profile[11:0];
    p3_rate[1]      <= sub_rate_c;
    p3_rate[2]      <= class_rate_c;
    p3_rate[3]      <= port_rate_c;
    p3_rate[4]      <= profile[23:12];
    p3_rate[5]      <= sub_rate_e;
    p3_rate[6]      <= class_rate_e;
    p3_rate[7]      <= port_rate_e;
    p3_burst[0]     <= profile[31:24];
    p3_burst[1]     <= sub_burst_c;
    p3_burst[2]     <= class_burst_c;
    p3_burst[3]     <= port_burst_c;
    p3_burst[4]     <= profile[39:32];
    p3_burst[5]     <= sub_burst_e;
    p3_burst[6]     <= class_burst_e;
    p3_burst[7]     <= port_burst_e;
    p3_sub_class    <= sub_class;
    p3_elapsed[0]   <= p2_stamp - leaf_start;
    p3_elapsed[1]   <= sub_elapsed;
    p3_elapsed[2]   <= class_elapsed;
    p3_elapsed[3]   <= port_elapsed;
    p3_start_low[0] <= leaf_start[14:0];
    p3_start_low[1] <= sub_start[14:0];
    p3_start_low[2] <= class_start[14:0];
    p3_start_low[3] <= port_start[14:0];
  end

  // P4
  logic        p4_descriptor;
  logic        p4_check;
  logic        p4_aging;
  logic        p4_access;
  logic [13:0] p4_length;
  logic        p4_retry;
  logic [18:0] p4_debit;
  logic        p4_clk;
  logic        p4_control_clk;

  clock_gate u_p4_gate (
    .clk         (clk),
    .enable      (p3_valid),
    .test_enable (scan_en),
    .gated_clk   (p4_clk)
  );

  clock_gate u_p4_control_gate (
    .clk         (clk),
    .enable      (p3_valid | p4_valid),
    .test_enable (scan_en),
    .gated_clk   (p4_control_clk)
  );

  always_ff @(posedge p4_control_clk or negedge rst_n) begin
    if (!rst_n) begin
      p4_valid        <= 1'b0;
      p4_descriptor   <= 1'b0;
      p4_check        <= 1'b0;
      p4_aging        <= 1'b0;
      p4_access       <= 1'b0;
      p4_state_read   <= 1'b0;
      p4_writes_leaf  <= 1'b0;
      p4_writes_sub   <= 1'b0;
      p4_writes_class <= 1'b0;
      p4_writes_port  <= 1'b0;
    end else begin
      p4_valid        <= p3_valid;
      p4_descriptor   <= p3_descriptor;
      p4_check        <= p3_check;
      p4_aging        <= p3_aging;
      p4_access       <= p3_access;
      p4_state_read   <= p3_state_read;
      p4_writes_leaf  <= p3_writes_leaf;
      p4_writes_sub   <= p3_writes_sub;
      p4_writes_class <= p3_writes_class;
      p4_writes_port  <= p3_writes_port;
    end
  end

  always_ff @(posedge p4_clk) begin
    p4_leaf   <= p3_leaf;
    p4_length <= p3_length;
    p4_retry  <= p3_retry;
    p4_stamp  <= p3_stamp;
    p4_sub    <= p3_sub;
    p4_class  <= p3_class;
    p4_debit  <= p3_debit;
  end

  // REFILL
  logic [7:0][19:0] refill_amount;
  logic [7:0]       refill_carry;
  logic [7:0][19:0] limit;
  logic [7:0][19:0] refill_debit;
  logic [7:0][7:0]  burst;

  for (genvar b = 0; b < 8; b++) begin : g_refill
    refill u_refill (
      .clk           (clk),
      .test_enable   (scan_en),
      .stage3_valid  (p3_valid),
      .rate          (p3_rate[b]),
      .elapsed       (p3_elapsed[b % 4]),
      .start_low     (p3_start_low[b % 4]),
      .burst         (p3_burst[b]),
      .stage4_valid  (p4_valid),
      .debit         (p4_debit),
      .refill_amount (refill_amount[b]),
      .refill_carry  (refill_carry[b]),
      .limit         (limit[b]),
      .refill_debit  (refill_debit[b]),
      .burst_out     (burst[b])
    );
  end

  // HOLD STATE READ AT P4
  logic stored_held;
  logic stored_await;

  // P5
  logic        p5_descriptor;
  logic        p5_check;
  logic        p5_aging;
  logic        p5_access;
  logic [13:0] p5_length;
  logic        p5_retry;
  logic [18:0] p5_debit;
  logic        p5_clk;
  logic        p5_control_clk;

  clock_gate u_p5_gate (
    .clk         (clk),
    .enable      (p4_valid),
    .test_enable (scan_en),
    .gated_clk   (p5_clk)
  );

  clock_gate u_p5_control_gate (
    .clk         (clk),
    .enable      (p4_valid | p5_valid),
    .test_enable (scan_en),
    .gated_clk   (p5_control_clk)
  );

  always_ff @(posedge p5_control_clk or negedge rst_n) begin
    if (!rst_n) begin
      p5_valid        <= 1'b0;
      p5_descriptor   <= 1'b0;
      p5_check        <= 1'b0;
      p5_aging        <= 1'b0;
      p5_access       <= 1'b0;
      p5_writes_leaf  <= 1'b0;
      p5_writes_sub   <= 1'b0;
      p5_writes_class <= 1'b0;
      p5_writes_port  <= 1'b0;
    end else begin
      p5_valid        <= p4_valid;
      p5_descriptor   <= p4_descriptor;
      p5_check        <= p4_check;
      p5_aging        <= p4_aging;
      p5_access       <= p4_access;
      p5_writes_leaf  <= p4_writes_leaf;
      p5_writes_sub   <= p4_writes_sub;
      p5_writes_class <= p4_writes_class;
      p5_writes_port  <= p4_writes_port;
    end
  end

  always_ff @(posedge p5_clk) begin
    p5_leaf   <= p4_leaf;
    p5_length <= p4_length;
    p5_retry  <= p4_retry;
    p5_stamp  <= p4_stamp;
    p5_sub    <= p4_sub;
    p5_class  <= p4_class;
    p5_debit  <= p4_debit;
  end

  // BUCKET UPDATE AT P5
  logic [3:0][19:0] credit_c;
  logic [3:0][19:0] credit_e;
  logic [3:0][19:0] fill_c;
  logic [3:0][19:0] fill_e;
  logic [3:0][19:0] spent_c;
  logic [3:0][19:0] spent_e;
  logic [3:0]       deficit;

  assign credit_c[0] = {word_a[31:16], word_b_low[11:8]};
  assign credit_e[0] = {word_a[15:0], word_b_low[7:4]};
  assign credit_c[1] = sub_credit_c;
  assign credit_e[1] = sub_credit_e;
  assign credit_c[2] = class_credit_c;
  assign credit_e[2] = class_credit_e;
  assign credit_c[3] = port_credit_c;
  assign credit_e[3] = port_credit_e;

  for (genvar l = 0; l < 4; l++) begin : g_level
    bucket_update u_update (
      .credit_c       (credit_c[l]),
      .refill_c       (refill_amount[l]),
      .carry_c        (refill_carry[l]),
      .limit_c        (limit[l]),
      .refill_debit_c (refill_debit[l]),
      .burst_c        (burst[l]),
      .credit_e       (credit_e[l]),
      .refill_e       (refill_amount[l + 4]),
      .carry_e        (refill_carry[l + 4]),
      .limit_e        (limit[l + 4]),
      .refill_debit_e (refill_debit[l + 4]),
      .burst_e        (burst[l + 4]),
      .debit          (p5_debit),
      .fill_c         (fill_c[l]),
      .fill_e         (fill_e[l]),
      .spent_c        (spent_c[l]),
      .spent_e        (spent_e[l]),
      .committed      (committed[l]),
      .deficit        (deficit[l])
    );

    // The final choice between base and spent credits is made after the
    // P6 register, where the node and leaf writes are.
    always_comb begin
      if (p5_access) begin
        base_c[l] = (access_write && access_field == 3'd2) ? access_data[19:0] : credit_c[l];
        base_e[l] = (access_write && access_field == 3'd3) ? access_data[19:0] : credit_e[l];
      end else begin
        base_c[l] = fill_c[l];
        base_e[l] = fill_e[l];
      end
    end

    assign spent[l] = committed[l] ? spent_c[l] : spent_e[l];
  end

  // LEAF WRITE-BACK
  always_comb begin
    p5_word_a = {base_c[0][19:4], base_e[0][19:4]};
    p5_word_b = {p5_stamp, base_c[0][3:0], base_e[0][3:0], 4'd0};
    if (p5_access) begin
      p5_word_a = word_a;
      p5_word_b = {p5_stamp, word_b_low};
      if (access_word_a)
        p5_word_a = access_data;
      else
        p5_word_b = access_data;
    end
  end

  // DECISION AND RESULT
  logic       hold_write;
  logic [7:0] hold_leaf;
  logic       hold_held;
  logic       hold_await;

  result_stage u_result (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (scan_en),
    .stage4_valid      (p4_valid),
    .stage4_leaf       (p4_leaf),
    .stored_held       (stored_held),
    .stored_await      (stored_await),
    .stage5_valid      (p5_valid),
    .stage5_descriptor (p5_descriptor),
    .stage5_check      (p5_check),
    .stage5_retry      (p5_retry),
    .stage5_leaf       (p5_leaf),
    .stage5_length     (p5_length),
    .deficit           (deficit),
    .committed         (committed),
    .eligible          (eligible),
    .hold_write        (hold_write),
    .hold_leaf         (hold_leaf),
    .hold_held         (hold_held),
    .hold_await        (hold_await),
    .res_valid         (res_valid),
    .res_kind          (res_kind),
    .res_index         (res_index),
    .res_level         (res_level),
    .res_color         (res_color),
    .res_held          (res_held),
    .res_len           (res_len)
  );

  // P6
  logic p6_valid;
  logic p6_access;
  logic p6_control_clk;

  clock_gate u_p6_control_gate (
    .clk         (clk),
    .enable      (p5_valid | p6_valid),
    .test_enable (scan_en),
    .gated_clk   (p6_control_clk)
  );

  always_ff @(posedge p6_control_clk or negedge rst_n) begin
    if (!rst_n) begin
      p6_valid  <= 1'b0;
      p6_access <= 1'b0;
    end else begin
      p6_valid  <= p5_valid;
      p6_access <= p5_access;
    end
  end

  // SCANNER AND HOLD STATE
  logic        any_held;
  logic [31:0] held_word;
  logic [31:0] await_word;
  logic [15:0] check_interval;

  scanner u_scanner (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .check_taken    (take_check),
    .check_waiting  (check_waiting),
    .check_leaf     (check_leaf),
    .sweep_active   (sweep_active),
    .any_held       (any_held),
    .read_leaf      (p4_leaf),
    .read_held      (stored_held),
    .read_await     (stored_await),
    .hold_write     (hold_write),
    .hold_leaf      (hold_leaf),
    .hold_held      (hold_held),
    .hold_await     (hold_await),
    .word_index     (access_word),
    .held_word      (held_word),
    .await_word     (await_word),
    .interval_write (p6_access & access_write & access_interval),
    .interval_data  (access_data[15:0]),
    .check_interval (check_interval)
  );

  // REGISTER READS
  // Each kind of state is read at the stage where it is written, so a read
  // returns the value after every operation in an earlier slot.
  logic        read_p2;
  logic        read_p5;
  logic        read_p6;
  logic [31:0] node_profile;
  logic [19:0] node_credit_c;
  logic [19:0] node_credit_e;
  logic [31:0] value_p2;
  logic [31:0] value_p5;
  logic [31:0] value_p6;

  // Node profiles are read back from the P3 operand registers, one cycle
  // after P2, where the node index would otherwise lengthen the reply path.
  always_comb begin
    if (access_sub) begin
      node_profile  = access_field[0] ? {14'd0, p3_sub_class, p3_burst[5], p3_burst[1]}
                                      : {4'd0, p3_rate[5], 4'd0, p3_rate[1]};
      node_credit_c = sub_credit_c;
      node_credit_e = sub_credit_e;
    end else if (access_class) begin
      node_profile  = access_field[0] ? {16'd0, p3_burst[6], p3_burst[2]}
                                      : {4'd0, p3_rate[6], 4'd0, p3_rate[2]};
      node_credit_c = class_credit_c;
      node_credit_e = class_credit_e;
    end else begin
      node_profile  = access_field[0] ? {16'd0, p3_burst[7], p3_burst[3]}
                                      : {4'd0, p3_rate[7], 4'd0, p3_rate[3]};
      node_credit_c = port_credit_c;
      node_credit_e = port_credit_e;
    end
  end

  assign read_p2 = p2_access & ~access_write & (access_profile | (access_upper & access_field <= 3'd1));
  assign read_p5 = p5_access & ~access_write & (access_word_a | access_word_b | (access_upper & access_field >= 3'd2));
  assign read_p6 = p6_access & ~access_write & (access_held | access_await | access_interval);

  assign value_p2 = access_profile_high ? profile[63:32] : profile[31:0];

  always_comb begin
    if (access_word_a)
      value_p5 = word_a;
    else if (access_word_b)
      value_p5 = {p5_stamp, word_b_low};
    else if (access_field == 3'd2)
      value_p5 = {{12{node_credit_c[19]}}, node_credit_c};
    else if (access_field == 3'd3)
      value_p5 = {{12{node_credit_e[19]}}, node_credit_e};
    else
      value_p5 = {12'd0, p5_stamp};
  end

  always_comb begin
    if (access_held)
      value_p6 = held_word;
    else if (access_await)
      value_p6 = await_word;
    else
      value_p6 = {16'd0, check_interval};
  end

  // Reads at P2 and P5 are registered beside their sources and reach the
  // reply register one cycle later, which is still before the reply is sent.
  // A node profile read made at P2 is taken from the P3 registers instead.
  logic        reply_from_p2;
  logic        reply_from_p5;
  logic [31:0] value_from_p2;
  logic [31:0] value_from_p5;
  logic        read_flag_clk;
  logic        read_p2_clk;
  logic        read_p5_clk;

  clock_gate u_read_flag_gate (
    .clk         (clk),
    .enable      (read_p2 | read_p5 | reply_from_p2 | reply_from_p5),
    .test_enable (scan_en),
    .gated_clk   (read_flag_clk)
  );

  clock_gate u_read_p2_gate (
    .clk         (clk),
    .enable      (read_p2),
    .test_enable (scan_en),
    .gated_clk   (read_p2_clk)
  );

  clock_gate u_read_p5_gate (
    .clk         (clk),
    .enable      (read_p5),
    .test_enable (scan_en),
    .gated_clk   (read_p5_clk)
  );

  always_ff @(posedge read_flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_from_p2 <= 1'b0;
      reply_from_p5 <= 1'b0;
    end else begin
      reply_from_p2 <= read_p2;
      reply_from_p5 <= read_p5;
    end
  end

  always_ff @(posedge read_p2_clk)
    value_from_p2 <= value_p2;

  always_ff @(posedge read_p5_clk)
    value_from_p5 <= value_p5;

  assign reply_load  = reply_from_p2 | reply_from_p5 | read_p6;
  always_comb begin
    if (reply_from_p2)
      reply_value = access_profile ? value_from_p2 : node_profile;
    else if (reply_from_p5)
      reply_value = value_from_p5;
    else
      reply_value = value_p6;
  end
  assign reply_send  = p6_access;

  // BUSY
  logic busy_next;

  assign busy_next = p0_valid | p1_valid | p2_valid | p3_valid | p4_valid | p5_valid | p6_valid |
                     link_busy | work_pending | age_pin | sweep_active | any_held | bist_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      busy <= 1'b1;
    else
      busy <= busy_next;
  end

  // CHECKS
  logic live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      live <= 1'b0;
    else
      live <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (live) begin
      assert (!(p5_writes_leaf && !p5_valid));
      assert (!(p5_writes_sub && !(p5_descriptor || p5_aging || p5_access)));
      assert (!(p5_check && (p5_writes_leaf || p5_writes_sub || p5_writes_class || p5_writes_port)));
    end
  end

endmodule
