// Hold state of every leaf and the sweep that sends checks to held leaves.
module scanner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // SWEEP
  input  logic        check_taken,
  output logic        check_waiting,
  output logic [7:0]  check_leaf,
  output logic        sweep_active,
  output logic        any_held,

  // READ AT P4
  input  logic [7:0]  read_leaf,
  output logic        read_held,
  output logic        read_await,

  // WRITE AT P6
  input  logic        hold_write,
  input  logic [7:0]  hold_leaf,
  input  logic        hold_held,
  input  logic        hold_await,

  // REGISTERS
  input  logic [2:0]  word_index,
  output logic [31:0] held_word,
  output logic [31:0] await_word,
  input  logic        interval_write,
  input  logic [15:0] interval_data,
  output logic [15:0] check_interval
);

  // HOLD STATE
  logic [7:0][31:0] held;
  logic [7:0][31:0] await_bits;

  for (genvar w = 0; w < 8; w++) begin : g_word
    logic        word_clk;
    logic [31:0] word_held;
    logic [31:0] word_await;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (hold_write && hold_leaf[7:5] == 3'(w)),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_held  <= '0;
        word_await <= '0;
      end else begin
        word_held[hold_leaf[4:0]]  <= hold_held;
        word_await[hold_leaf[4:0]] <= hold_await;
      end
    end

    assign held[w]       = word_held;
    assign await_bits[w] = word_await;
  end

  assign read_held  = held[read_leaf[7:5]][read_leaf[4:0]];
  assign read_await = await_bits[read_leaf[7:5]][read_leaf[4:0]];
  assign held_word  = held[word_index];
  assign await_word = await_bits[word_index];
  assign any_held   = |held;

  // CHECK_INTERVAL
  logic interval_clk;

  clock_gate u_interval_gate (
    .clk         (clk),
    .enable      (interval_write),
    .test_enable (test_enable),
    .gated_clk   (interval_clk)
  );

  always_ff @(posedge interval_clk or negedge rst_n) begin
    if (!rst_n)
      check_interval <= 16'd256;
    else
      check_interval <= interval_data;
  end

  // SWEEP
  logic [15:0] since_start;
  logic        start;
  logic        advance;
  logic        pointer_held;
  logic        counter_clk;
  logic        sweep_clk;

  assign pointer_held  = held[check_leaf[7:5]][check_leaf[4:0]];
  assign start         = ~sweep_active & any_held & (since_start >= check_interval);
  assign check_waiting = sweep_active & pointer_held;
  assign advance       = sweep_active & (~pointer_held | check_taken);

  clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (start | (since_start != 16'hffff)),
    .test_enable (test_enable),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n)
      since_start <= '0;
    else if (start)
      since_start <= 16'd1;
    else
      since_start <= since_start + 16'd1;
  end

  clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (start | sweep_active),
    .test_enable (test_enable),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      check_leaf   <= '0;
    end else if (start) begin
      sweep_active <= 1'b1;
    end else if (advance) begin
      check_leaf <= check_leaf + 8'd1;
      if (check_leaf == 8'd255)
        sweep_active <= 1'b0;
    end
  end

endmodule
