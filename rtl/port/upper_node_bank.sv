// Subscriber, class and port nodes held in flops.
module upper_node_bank #(
  parameter int SUBSCRIBERS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // PROFILES AT P2
  input  logic [4:0]  sub_index,
  output logic [11:0] sub_rate_c,
  output logic [11:0] sub_rate_e,
  output logic [7:0]  sub_burst_c,
  output logic [7:0]  sub_burst_e,
  output logic [1:0]  sub_class,
  input  logic [1:0]  class_index,
  input  logic [4:0]  path_sub_index,  // copy of sub_index for the class lookup
  output logic [1:0]  path_class,
  input  logic [4:0]  time_sub_index,  // copy of sub_index for the timestamp
  input  logic [SUBSCRIBERS-1:0] time_sub_select,  // the same, one-hot
  output logic [11:0] class_rate_c,
  output logic [11:0] class_rate_e,
  output logic [7:0]  class_burst_c,
  output logic [7:0]  class_burst_e,
  output logic [11:0] port_rate_c,
  output logic [11:0] port_rate_e,
  output logic [7:0]  port_burst_c,
  output logic [7:0]  port_burst_e,

  input  logic        profile_write,
  input  logic        profile_sub,
  input  logic        profile_class,
  input  logic        profile_port,
  input  logic [4:0]  profile_index,
  input  logic        profile_field,  // 0 rates, 1 bursts and class
  input  logic [27:0] profile_data,

  // TIMESTAMPS AT P2, FORWARDED FROM P3, P4 AND P5
  input  logic [2:0]       ahead_write_sub,
  input  logic [2:0][4:0]  ahead_sub,
  input  logic [2:0]       ahead_write_class,
  input  logic [2:0][1:0]  ahead_class,
  input  logic [2:0]       ahead_write_port,
  input  logic [2:0][19:0] ahead_stamp,
  output logic [19:0] sub_start,
  output logic [19:0] class_start,
  output logic [19:0] port_start,

  // ELAPSED TIME, STORED PART FROM P1
  input  logic        stage1_valid,
  input  logic [19:0] stage1_stamp,

  // ELAPSED TIME AT P2
  input  logic [19:0]      stamp_now,
  input  logic [2:0][19:0] ahead_elapsed,  // stamp_now minus each ahead_stamp
  output logic [19:0] sub_elapsed,
  output logic [19:0] class_elapsed,
  output logic [19:0] port_elapsed,

  // SELECTS AT P4
  input  logic        stage4_valid,
  input  logic [4:0]  stage4_sub,
  input  logic [1:0]  stage4_class,

  // CREDITS AT P5
  output logic [19:0] sub_credit_c,
  output logic [19:0] sub_credit_e,
  output logic [19:0] class_credit_c,
  output logic [19:0] class_credit_e,
  output logic [19:0] port_credit_c,
  output logic [19:0] port_credit_e,
  input  logic        write_sub,
  input  logic        write_class,
  input  logic        write_port,
  input  logic [2:0][19:0] base_c,     // subscriber, class, port: credits if not debited
  input  logic [2:0][19:0] base_e,
  input  logic [2:0][19:0] spent,      // the debited bucket if debited
  input  logic [2:0]       committed,  // the debit goes to the committed bucket
  input  logic             debit_taken,
  input  logic [19:0] stamp
);

  localparam int NODES = SUBSCRIBERS + 5;  // subscribers, then classes, then the port node
  localparam int CLASS_BASE = SUBSCRIBERS;
  localparam int PORT_NODE = SUBSCRIBERS + 4;

  // NODE STORAGE
  logic [NODES-1:0][11:0] rate_c;
  logic [NODES-1:0][11:0] rate_e;
  logic [NODES-1:0][7:0]  burst_c;
  logic [NODES-1:0][7:0]  burst_e;
  logic [SUBSCRIBERS-1:0][1:0] class_of;
  logic [NODES-1:0][19:0] credit_c;
  logic [NODES-1:0][19:0] credit_e;
  logic [NODES-1:0][19:0] node_stamp;

  // P5 SELECTS
  logic [SUBSCRIBERS-1:0] sub_select;
  logic [3:0]             class_select;
  logic                   select_clk;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (stage4_valid),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_select   <= '0;
      class_select <= '0;
    end else begin
      for (int i = 0; i < SUBSCRIBERS; i++)
        sub_select[i] <= (stage4_sub == 5'(i));
      for (int k = 0; k < 4; k++)
        class_select[k] <= (stage4_class == 2'(k));
    end
  end

  // WRITE ENABLES
  logic [NODES-1:0] profile_enable;
  logic [NODES-1:0] rate_enable;
  logic [NODES-1:0] burst_enable;
  logic [NODES-1:0] state_enable;

  always_comb begin
    for (int i = 0; i < SUBSCRIBERS; i++) begin
      profile_enable[i] = profile_write & profile_sub & (profile_index == 5'(i));
      state_enable[i]   = write_sub & sub_select[i];
    end
    for (int k = 0; k < 4; k++) begin
      profile_enable[CLASS_BASE + k] = profile_write & profile_class & (profile_index[1:0] == 2'(k));
      state_enable[CLASS_BASE + k]   = write_class & class_select[k];
    end
    profile_enable[PORT_NODE] = profile_write & profile_port;
    state_enable[PORT_NODE]   = write_port;
    rate_enable  = profile_enable & {NODES{~profile_field}};
    burst_enable = profile_enable & {NODES{profile_field}};
  end

  // P6 DECISION REGISTER
  // The P5 decision is registered before the credits are chosen, so the
  // eligibility that joins all four levels drives a few flops rather than
  // every node. Credits land in the flops at the end of P6, and the P5
  // operands forward the two writes still in flight.
  logic                   decision_clk;
  logic                   decision_control_clk;
  logic                   late_sub;
  logic                   late_class;
  logic                   late_port;
  logic [SUBSCRIBERS-1:0] late_sub_select;
  logic [3:0]             late_class_select;
  logic [2:0][19:0]       late_base_c;
  logic [2:0][19:0]       late_base_e;
  logic [2:0][19:0]       late_spent;
  logic [2:0]             late_taken_c;   // debit taken from the committed bucket
  logic [2:0]             late_taken_e;
  logic [2:0][19:0]       resolved_c;
  logic [2:0][19:0]       resolved_e;
  logic                   write_any;

  assign write_any = write_sub | write_class | write_port;

  clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (write_any),
    .test_enable (test_enable),
    .gated_clk   (decision_clk)
  );

  clock_gate u_decision_control_gate (
    .clk         (clk),
    .enable      (write_any | late_sub | late_class | late_port),
    .test_enable (test_enable),
    .gated_clk   (decision_control_clk)
  );

  always_ff @(posedge decision_control_clk or negedge rst_n) begin
    if (!rst_n) begin
      late_sub   <= 1'b0;
      late_class <= 1'b0;
      late_port  <= 1'b0;
    end else begin
      late_sub   <= write_sub;
      late_class <= write_class;
      late_port  <= write_port;
    end
  end

  always_ff @(posedge decision_clk) begin
    late_sub_select   <= sub_select;
    late_class_select <= class_select;
    late_base_c       <= base_c;
    late_base_e       <= base_e;
    late_spent        <= spent;
    late_taken_c      <= committed & {3{debit_taken}};
    late_taken_e      <= ~committed & {3{debit_taken}};
  end

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      resolved_c[l] = late_taken_c[l] ? late_spent[l] : late_base_c[l];
      resolved_e[l] = late_taken_e[l] ? late_spent[l] : late_base_e[l];
    end
  end

  logic [NODES-1:0] credit_enable;

  always_comb begin
    for (int i = 0; i < SUBSCRIBERS; i++)
      credit_enable[i] = late_sub & late_sub_select[i];
    for (int k = 0; k < 4; k++)
      credit_enable[CLASS_BASE + k] = late_class & late_class_select[k];
    credit_enable[PORT_NODE] = late_port;
  end

  // NODE REGISTERS
  for (genvar n = 0; n < NODES; n++) begin : g_node
    logic        rate_clk;
    logic        burst_clk;
    logic        state_clk;
    logic        credit_clk;
    logic [19:0] next_c;
    logic [19:0] next_e;
    logic [11:0] node_rate_c;
    logic [11:0] node_rate_e;
    logic [7:0]  node_burst_c;
    logic [7:0]  node_burst_e;
    logic [19:0] node_credit_c;
    logic [19:0] node_credit_e;
    logic [19:0] node_time;

    clock_gate u_rate_gate (
      .clk         (clk),
      .enable      (rate_enable[n]),
      .test_enable (test_enable),
      .gated_clk   (rate_clk)
    );

    clock_gate u_burst_gate (
      .clk         (clk),
      .enable      (burst_enable[n]),
      .test_enable (test_enable),
      .gated_clk   (burst_clk)
    );

    clock_gate u_state_gate (
      .clk         (clk),
      .enable      (state_enable[n]),
      .test_enable (test_enable),
      .gated_clk   (state_clk)
    );

    clock_gate u_credit_gate (
      .clk         (clk),
      .enable      (credit_enable[n]),
      .test_enable (test_enable),
      .gated_clk   (credit_clk)
    );

    always_ff @(posedge rate_clk or negedge rst_n) begin
      if (!rst_n) begin
        node_rate_c <= '0;
        node_rate_e <= '0;
      end else begin
        node_rate_c <= profile_data[11:0];
        node_rate_e <= profile_data[27:16];
      end
    end

    always_ff @(posedge burst_clk or negedge rst_n) begin
      if (!rst_n) begin
        node_burst_c <= '0;
        node_burst_e <= '0;
      end else begin
        node_burst_c <= profile_data[7:0];
        node_burst_e <= profile_data[15:8];
      end
    end

    assign rate_c[n]  = node_rate_c;
    assign rate_e[n]  = node_rate_e;
    assign burst_c[n] = node_burst_c;
    assign burst_e[n] = node_burst_e;

    if (n < SUBSCRIBERS) begin : g_sub
      logic [1:0] node_class;

      always_ff @(posedge burst_clk or negedge rst_n) begin
        if (!rst_n)
          node_class <= '0;
        else
          node_class <= profile_data[17:16];
      end

      assign class_of[n] = node_class;
      assign next_c      = resolved_c[0];
      assign next_e      = resolved_e[0];
    end else if (n < PORT_NODE) begin : g_class
      assign next_c = resolved_c[1];
      assign next_e = resolved_e[1];
    end else begin : g_port
      assign next_c = resolved_c[2];
      assign next_e = resolved_e[2];
    end

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n)
        node_time <= '0;
      else
        node_time <= stamp;
    end

    always_ff @(posedge credit_clk or negedge rst_n) begin
      if (!rst_n) begin
        node_credit_c <= '0;
        node_credit_e <= '0;
      end else begin
        node_credit_c <= next_c;
        node_credit_e <= next_e;
      end
    end

    assign credit_c[n]   = node_credit_c;
    assign credit_e[n]   = node_credit_e;
    assign node_stamp[n] = node_time;
  end

  // PROFILE READ
  always_comb begin
    sub_rate_c  = '0;
    sub_rate_e  = '0;
    sub_burst_c = '0;
    sub_burst_e = '0;
    sub_class   = '0;
    for (int i = 0; i < SUBSCRIBERS; i++) begin
      if (sub_index == 5'(i)) begin
        sub_rate_c  = rate_c[i];
        sub_rate_e  = rate_e[i];
        sub_burst_c = burst_c[i];
        sub_burst_e = burst_e[i];
        sub_class   = class_of[i];
      end
    end
  end

  always_comb begin
    path_class = '0;
    for (int i = 0; i < SUBSCRIBERS; i++)
      if (path_sub_index == 5'(i))
        path_class = class_of[i];
  end

  assign class_rate_c  = rate_c[CLASS_BASE + int'(class_index)];
  assign class_rate_e  = rate_e[CLASS_BASE + int'(class_index)];
  assign class_burst_c = burst_c[CLASS_BASE + int'(class_index)];
  assign class_burst_e = burst_e[CLASS_BASE + int'(class_index)];
  assign port_rate_c   = rate_c[PORT_NODE];
  assign port_rate_e   = rate_e[PORT_NODE];
  assign port_burst_c  = burst_c[PORT_NODE];
  assign port_burst_e  = burst_e[PORT_NODE];

  // TIMESTAMP FORWARDING
  // A node written at P5 has its flops updated at the end of that cycle,
  // so the operations at P3, P4 and P5 are ahead of the stored value.
  // The subscriber timestamp is selected twice, so that the copy that feeds
  // the elapsed-time subtractor drives nothing else.
  logic [19:0] sub_stored;
  logic [19:0] sub_stored_start;
  logic [19:0] class_stored;

  always_comb begin
    sub_stored       = '0;
    sub_stored_start = '0;
    for (int i = 0; i < SUBSCRIBERS; i++) begin
      sub_stored = sub_stored | (node_stamp[i] & {20{time_sub_select[i]}});
      if (sub_index == 5'(i))
        sub_stored_start = node_stamp[i];
    end
  end

  assign class_stored = node_stamp[CLASS_BASE + int'(class_index)];

  logic [2:0] sub_hit;
  logic [2:0] sub_start_hit;
  logic [2:0] class_hit;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      sub_hit[s]       = ahead_write_sub[s] && ahead_sub[s] == time_sub_index;
      sub_start_hit[s] = ahead_write_sub[s] && ahead_sub[s] == sub_index;
      class_hit[s]     = ahead_write_class[s] && ahead_class[s] == class_index;
    end
  end

  always_comb begin
    sub_start   = sub_stored_start;
    class_start = class_stored;
    port_start  = node_stamp[PORT_NODE];
    for (int s = 2; s >= 0; s--) begin
      if (sub_start_hit[s])
        sub_start = ahead_stamp[s];
      if (class_hit[s])
        class_start = ahead_stamp[s];
      if (ahead_write_port[s])
        port_start = ahead_stamp[s];
    end
  end

  // ELAPSED TIME
  // Every difference is formed before the node index is known, and the
  // forwarding compares only choose among them. The class index is known
  // last, so the class and port differences against the stored timestamps
  // are made at P1. They take in the write that P5 makes at the same edge,
  // which is the one that P3 to P5 no longer cover at P2.
  logic [19:0]      sub_stored_elapsed;
  logic [3:0][19:0] class_stored_elapsed;
  logic [19:0]      port_stored_elapsed;
  logic [4:0][19:0] early_elapsed;     // classes, then the port node
  logic             early_clk;

  // The subscriber timestamp arrives last, so its subtraction is split at
  // bit 10 and the upper half is formed for both borrows.
  logic [10:0] sub_low_elapsed;
  logic [9:0]  sub_high_borrow;
  logic [9:0]  sub_high_plain;

  assign sub_low_elapsed    = {1'b0, stamp_now[9:0]} - {1'b0, sub_stored[9:0]};
  assign sub_high_borrow    = stamp_now[19:10] + ~sub_stored[19:10];
  assign sub_high_plain     = stamp_now[19:10] + ~sub_stored[19:10] + 10'd1;
  assign sub_stored_elapsed = {sub_low_elapsed[10] ? sub_high_borrow : sub_high_plain, sub_low_elapsed[9:0]};

  for (genvar k = 0; k < 5; k++) begin : g_early_elapsed
    logic [19:0] stored_next;

    assign stored_next = state_enable[CLASS_BASE + k] ? stamp : node_stamp[CLASS_BASE + k];

    always_ff @(posedge early_clk)
      early_elapsed[k] <= stage1_stamp - stored_next;
  end

  clock_gate u_early_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (test_enable),
    .gated_clk   (early_clk)
  );

  assign class_stored_elapsed = early_elapsed[3:0];
  assign port_stored_elapsed  = early_elapsed[4];

  always_comb begin
    sub_elapsed   = sub_stored_elapsed;
    class_elapsed = class_stored_elapsed[class_index];
    port_elapsed  = port_stored_elapsed;
    for (int s = 2; s >= 0; s--) begin
      if (sub_hit[s])
        sub_elapsed = ahead_elapsed[s];
      if (class_hit[s])
        class_elapsed = ahead_elapsed[s];
      if (ahead_write_port[s])
        port_elapsed = ahead_elapsed[s];
    end
  end

  // P5 OPERANDS
  // The credits of the P4 node are taken from the flops at P4. The write of
  // the operation one slot ahead is then still in the decision register,
  // and the one of two slots ahead lands in the flops at the same edge and
  // is kept in the last-write register.
  logic [19:0] sub_operand_c;
  logic [19:0] sub_operand_e;
  logic [19:0] class_operand_c;
  logic [19:0] class_operand_e;
  logic        sub_near;
  logic        sub_far;
  logic        class_near;
  logic        class_far;
  logic        sub_near_next;
  logic        sub_far_next;
  logic        class_near_next;
  logic        class_far_next;

  always_comb begin
    sub_operand_c = '0;
    sub_operand_e = '0;
    sub_near_next = 1'b0;
    sub_far_next  = 1'b0;
    for (int i = 0; i < SUBSCRIBERS; i++) begin
      if (stage4_sub == 5'(i)) begin
        sub_operand_c = credit_c[i];
        sub_operand_e = credit_e[i];
        sub_near_next = state_enable[i];
        sub_far_next  = credit_enable[i];
      end
    end
    class_operand_c = '0;
    class_operand_e = '0;
    class_near_next = 1'b0;
    class_far_next  = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (stage4_class == 2'(k)) begin
        class_operand_c = credit_c[CLASS_BASE + k];
        class_operand_e = credit_e[CLASS_BASE + k];
        class_near_next = state_enable[CLASS_BASE + k];
        class_far_next  = credit_enable[CLASS_BASE + k];
      end
    end
  end

  logic [19:0] sub_operand_q_c;
  logic [19:0] sub_operand_q_e;
  logic [19:0] class_operand_q_c;
  logic [19:0] class_operand_q_e;

  always_ff @(posedge select_clk) begin
    sub_operand_q_c   <= sub_operand_c;
    sub_operand_q_e   <= sub_operand_e;
    class_operand_q_c <= class_operand_c;
    class_operand_q_e <= class_operand_e;
  end

  // The debit choice of the slot ahead is folded into the near select.
  logic sub_spent_c;
  logic sub_spent_e;
  logic class_spent_c;
  logic class_spent_e;

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_near      <= 1'b0;
      sub_far       <= 1'b0;
      class_near    <= 1'b0;
      class_far     <= 1'b0;
      sub_spent_c   <= 1'b0;
      sub_spent_e   <= 1'b0;
      class_spent_c <= 1'b0;
      class_spent_e <= 1'b0;
    end else begin
      sub_near      <= sub_near_next;
      sub_far       <= sub_far_next & ~sub_near_next;
      class_near    <= class_near_next;
      class_far     <= class_far_next & ~class_near_next;
      sub_spent_c   <= sub_near_next & debit_taken & committed[0];
      sub_spent_e   <= sub_near_next & debit_taken & ~committed[0];
      class_spent_c <= class_near_next & debit_taken & committed[1];
      class_spent_e <= class_near_next & debit_taken & ~committed[1];
    end
  end

  logic        sub_last_clk;
  logic        class_last_clk;
  logic [19:0] sub_last_c;
  logic [19:0] sub_last_e;
  logic [19:0] class_last_c;
  logic [19:0] class_last_e;

  clock_gate u_sub_last_gate (
    .clk         (clk),
    .enable      (late_sub),
    .test_enable (test_enable),
    .gated_clk   (sub_last_clk)
  );

  clock_gate u_class_last_gate (
    .clk         (clk),
    .enable      (late_class),
    .test_enable (test_enable),
    .gated_clk   (class_last_clk)
  );

  always_ff @(posedge sub_last_clk) begin
    sub_last_c <= resolved_c[0];
    sub_last_e <= resolved_e[0];
  end

  always_ff @(posedge class_last_clk) begin
    class_last_c <= resolved_c[1];
    class_last_e <= resolved_e[1];
  end

  logic [19:0] sub_base_c;
  logic [19:0] sub_base_e;
  logic [19:0] class_base_c;
  logic [19:0] class_base_e;

  always_comb begin
    if (sub_near) begin
      sub_base_c = late_base_c[0];
      sub_base_e = late_base_e[0];
    end else if (sub_far) begin
      sub_base_c = sub_last_c;
      sub_base_e = sub_last_e;
    end else begin
      sub_base_c = sub_operand_q_c;
      sub_base_e = sub_operand_q_e;
    end
    if (class_near) begin
      class_base_c = late_base_c[1];
      class_base_e = late_base_e[1];
    end else if (class_far) begin
      class_base_c = class_last_c;
      class_base_e = class_last_e;
    end else begin
      class_base_c = class_operand_q_c;
      class_base_e = class_operand_q_e;
    end
  end

  assign sub_credit_c   = sub_spent_c ? late_spent[0] : sub_base_c;
  assign sub_credit_e   = sub_spent_e ? late_spent[0] : sub_base_e;
  assign class_credit_c = class_spent_c ? late_spent[1] : class_base_c;
  assign class_credit_e = class_spent_e ? late_spent[1] : class_base_e;

  // The port node's flops hold every write but the one in the decision
  // register. The taken flags are valid only beside late_port.
  assign port_credit_c = (late_port && late_taken_c[2]) ? late_spent[2] :
                         (late_port ? late_base_c[2] : credit_c[PORT_NODE]);
  assign port_credit_e = (late_port && late_taken_e[2]) ? late_spent[2] :
                         (late_port ? late_base_e[2] : credit_e[PORT_NODE]);

  // CHECKS
  // The operand against the flops at P5 and the write at P6
  logic [19:0] flop_sub_c;
  logic [19:0] flop_sub_e;
  logic [19:0] flop_class_c;
  logic [19:0] flop_class_e;

  always_comb begin
    flop_sub_c   = '0;
    flop_sub_e   = '0;
    flop_class_c = '0;
    flop_class_e = '0;
    for (int i = 0; i < SUBSCRIBERS; i++) begin
      flop_sub_c = flop_sub_c | ((credit_enable[i] ? resolved_c[0] : credit_c[i]) & {20{sub_select[i]}});
      flop_sub_e = flop_sub_e | ((credit_enable[i] ? resolved_e[0] : credit_e[i]) & {20{sub_select[i]}});
    end
    for (int k = 0; k < 4; k++) begin
      flop_class_c = flop_class_c |
                     ((credit_enable[CLASS_BASE + k] ? resolved_c[1] : credit_c[CLASS_BASE + k]) & {20{class_select[k]}});
      flop_class_e = flop_class_e |
                     ((credit_enable[CLASS_BASE + k] ? resolved_e[1] : credit_e[CLASS_BASE + k]) & {20{class_select[k]}});
    end
  end

  logic live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      live <= 1'b0;
    else
      live <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (live) begin
      assert (!write_sub || (sub_credit_c == flop_sub_c && sub_credit_e == flop_sub_e));
      assert (!write_class || (class_credit_c == flop_class_c && class_credit_e == flop_class_e));
    end
  end

endmodule
