// Frame decision, hold state transition and the result register.
module result_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // P4
  input  logic        stage4_valid,
  input  logic [7:0]  stage4_leaf,
  input  logic        stored_held,   // hold state flops at the P4 leaf
  input  logic        stored_await,

  // P5
  input  logic        stage5_valid,
  input  logic        stage5_descriptor,
  input  logic        stage5_check,
  input  logic        stage5_retry,
  input  logic [7:0]  stage5_leaf,
  input  logic [13:0] stage5_length,
  input  logic [3:0]  deficit,       // port, class, subscriber, leaf
  input  logic [3:0]  committed,
  output logic        eligible,

  // P6
  output logic        hold_write,
  output logic [7:0]  hold_leaf,
  output logic        hold_held,
  output logic        hold_await,

  // P7
  output logic        res_valid,
  output logic        res_kind,
  output logic [7:0]  res_index,
  output logic [1:0]  res_level,
  output logic        res_color,
  output logic        res_held,
  output logic [13:0] res_len
);

  // HOLD STATE AT P4
  // The flops hold every write up to two slots ahead. The write of the slot
  // two ahead sits in the P6 register now, and the one of the slot ahead
  // arrives there in the next cycle.
  logic stage5_writes;
  logic state_clk;
  logic state_held;
  logic state_await;
  logic state_latest;

  assign stage5_writes = stage5_valid & (stage5_descriptor | stage5_check);

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (stage4_valid),
    .test_enable (test_enable),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (hold_write && hold_leaf == stage4_leaf) begin
      state_held  <= hold_held;
      state_await <= hold_await;
    end else begin
      state_held  <= stored_held;
      state_await <= stored_await;
    end
    state_latest <= stage5_writes && stage5_leaf == stage4_leaf;
  end

  // DECISION AT P5
  logic held_now;
  logic await_now;
  logic may_send;
  logic clear;
  logic release_leaf;
  logic refused;
  logic [1:0] level;
  logic next_held;
  logic next_await;

  assign held_now     = state_latest ? hold_held : state_held;
  assign await_now    = state_latest ? hold_await : state_await;
  assign may_send     = ~held_now & (~await_now | stage5_retry);
  assign clear        = ~|deficit;
  assign eligible     = stage5_descriptor & may_send & clear;
  assign refused      = stage5_descriptor & ~eligible;
  assign release_leaf = stage5_check & held_now & clear;

  always_comb begin
    if (deficit[3])
      level = 2'd3;
    else if (deficit[2])
      level = 2'd2;
    else if (deficit[1])
      level = 2'd1;
    else
      level = 2'd0;
  end

  always_comb begin
    if (stage5_descriptor) begin
      next_held  = ~eligible & ~(await_now & ~stage5_retry);
      next_await = ~eligible & await_now & ~stage5_retry;
    end else if (release_leaf) begin
      next_held  = 1'b0;
      next_await = 1'b1;
    end else begin
      next_held  = held_now;
      next_await = await_now;
    end
  end

  // P6 REGISTER
  logic        record_valid;
  logic        record_kind;
  logic [1:0]  record_level;
  logic        record_color;
  logic        record_held;
  logic [13:0] record_len;
  logic        record_clk;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (stage5_valid | hold_write | record_valid),
    .test_enable (test_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_write   <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      hold_write   <= stage5_writes;
      record_valid <= stage5_descriptor | release_leaf;
    end
  end

  always_ff @(posedge record_clk) begin
    hold_leaf    <= stage5_leaf;
    hold_held    <= next_held;
    hold_await   <= next_await;
    record_kind  <= release_leaf;
    record_level <= refused ? level : 2'd0;
    record_color <= eligible & ~&committed;
    record_held  <= refused;
    record_len   <= eligible ? stage5_length : 14'd0;
  end

  // P7 RESULT REGISTER
  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (record_valid | res_valid),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_kind  <= 1'b0;
      res_index <= '0;
      res_level <= '0;
      res_color <= 1'b0;
      res_held  <= 1'b0;
      res_len   <= '0;
    end else if (record_valid) begin
      res_valid <= 1'b1;
      res_kind  <= record_kind;
      res_index <= hold_leaf;
      res_level <= record_level;
      res_color <= record_color;
      res_held  <= record_held;
      res_len   <= record_len;
    end else begin
      res_valid <= 1'b0;
      res_kind  <= 1'b0;
      res_index <= '0;
      res_level <= '0;
      res_color <= 1'b0;
      res_held  <= 1'b0;
      res_len   <= '0;
    end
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
      assert (!(stage5_valid && held_now && await_now));
      assert (!(hold_write && hold_held && hold_await));
    end
  end

endmodule
