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
  input  logic [19:0] sub_new_c,
  input  logic [19:0] sub_new_e,
  input  logic [19:0] class_new_c,
  input  logic [19:0] class_new_e,
  input  logic [19:0] port_new_c,
  input  logic [19:0] port_new_e,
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

  // NODE REGISTERS
  for (genvar n = 0; n < NODES; n++) begin : g_node
    logic        rate_clk;
    logic        burst_clk;
    logic        state_clk;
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
      assign next_c      = sub_new_c;
      assign next_e = sub_new_e;
    end else if (n < PORT_NODE) begin : g_class
      assign next_c = class_new_c;
      assign next_e = class_new_e;
    end else begin : g_port
      assign next_c = port_new_c;
      assign next_e = port_new_e;
    end

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        node_credit_c <= '0;
        node_credit_e <= '0;
        node_time     <= '0;
      end else begin
        node_credit_c <= next_c;
        node_credit_e <= next_e;
        node_time     <= stamp;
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
  logic [19:0] sub_stored;
  logic [19:0] class_stored;

  always_comb begin
    sub_stored = '0;
    for (int i = 0; i < SUBSCRIBERS; i++)
      if (sub_index == 5'(i))
        sub_stored = node_stamp[i];
  end

  assign class_stored = node_stamp[CLASS_BASE + int'(class_index)];

  always_comb begin
    sub_start   = sub_stored;
    class_start = class_stored;
    port_start  = node_stamp[PORT_NODE];
    for (int s = 2; s >= 0; s--) begin
      if (ahead_write_sub[s] && ahead_sub[s] == sub_index)
        sub_start = ahead_stamp[s];
      if (ahead_write_class[s] && ahead_class[s] == class_index)
        class_start = ahead_stamp[s];
      if (ahead_write_port[s])
        port_start = ahead_stamp[s];
    end
  end

  // P5 OPERANDS
  always_comb begin
    sub_credit_c = '0;
    sub_credit_e = '0;
    for (int i = 0; i < SUBSCRIBERS; i++) begin
      sub_credit_c = sub_credit_c | (credit_c[i] & {20{sub_select[i]}});
      sub_credit_e = sub_credit_e | (credit_e[i] & {20{sub_select[i]}});
    end
    class_credit_c = '0;
    class_credit_e = '0;
    for (int k = 0; k < 4; k++) begin
      class_credit_c = class_credit_c | (credit_c[CLASS_BASE + k] & {20{class_select[k]}});
      class_credit_e = class_credit_e | (credit_e[CLASS_BASE + k] & {20{class_select[k]}});
    end
  end

  assign port_credit_c = credit_c[PORT_NODE];
  assign port_credit_e = credit_e[PORT_NODE];

endmodule
