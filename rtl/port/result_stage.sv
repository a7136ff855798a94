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

  assign held_now = state_latest ? hold_held : state_held;
  assign await_now = state_latest ? hold_await : state_await;
  assign may_send = ~held_now & (~await_now | stage5_retry);
  assign eligible = stage5_descriptor & may_send & ~|deficit;

  // P6 REGISTER
  // The deficits are registered as they are, and the record and the next
  // hold state are formed after the register, off the P5 update loop.
  logic        record_slot;      // a descriptor or a check, which may leave a record
  logic        decided_descriptor;
  logic        decided_check;
  logic        decided_retry;
  logic        decided_held;
  logic        decided_await;
  logic [3:0]  decided_deficit;
  logic        decided_green;
  logic [13:0] record_len;
  logic        record_clk;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (stage5_valid | hold_write | record_slot),
    .test_enable (test_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_write  <= 1'b0;
      record_slot <= 1'b0;
    end else begin
      hold_write  <= stage5_writes;
      record_slot <= stage5_descriptor | stage5_check;
    end
  end

  always_ff @(posedge record_clk) begin
    hold_leaf          <= stage5_leaf;
    decided_descriptor <= stage5_descriptor;
    decided_check      <= stage5_check;
    decided_retry      <= stage5_retry;
    decided_held       <= held_now;
    decided_await      <= await_now;
    decided_deficit    <= deficit;
    decided_green      <= &committed;
    record_len         <= stage5_length;
  end

  // DECISION AT P6
  logic       clear;
  logic       record_eligible;
  logic       refused;
  logic       release_leaf;
  logic       record_valid;
  logic [1:0] level;

  assign clear           = ~|decided_deficit;
  assign record_eligible = decided_descriptor & ~decided_held & (~decided_await | decided_retry) & clear;
  assign refused         = decided_descriptor & ~record_eligible;
  assign release_leaf    = decided_check & decided_held & clear;
  assign record_valid    = record_slot & (decided_descriptor | release_leaf);

  always_comb begin
    if (decided_deficit[3])
      level = 2'd3;
    else if (decided_deficit[2])
      level = 2'd2;
    else if (decided_deficit[1])
      level = 2'd1;
    else
      level = 2'd0;
  end

  always_comb begin
    if (decided_descriptor) begin
      hold_held  = ~record_eligible & ~(decided_await & ~decided_retry);
      hold_await = ~record_eligible & decided_await & ~decided_retry;
    end else if (release_leaf) begin
      hold_held  = 1'b0;
      hold_await = 1'b1;
    end else begin
      hold_held  = decided_held;
      hold_await = decided_await;
    end
  end

  // P7 RESULT REGISTER
  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (record_slot | res_valid),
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
      res_kind  <= release_leaf;
      res_index <= hold_leaf;
      res_level <= refused ? level : 2'd0;
      res_color <= record_eligible & ~decided_green;
      res_held  <= refused;
      res_len   <= record_eligible ? record_len : 14'd0;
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
