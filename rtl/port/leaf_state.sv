// Leaf profiles and state words in SRAM, with the write history and bypass.
module leaf_state (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        memory_hold,      // functional SRAM enables off around BIST

  // INITIALISATION
  input  logic        init_active,
  input  logic [7:0]  init_address,

  // P0
  input  logic        stage0_profile_read,
  input  logic        stage0_state_read,
  input  logic [7:0]  stage0_leaf,
  input  logic        profile_write,
  input  logic [63:0] profile_write_data,
  input  logic [63:0] profile_write_mask,

  // P1
  input  logic        stage1_profile_read,
  input  logic        stage1_state_read,
  input  logic [7:0]  stage1_leaf,
  input  logic        stage2_write,

  // P2
  input  logic        stage2_state_read,
  input  logic [7:0]  stage2_leaf,
  output logic [63:0] profile,
  output logic [1:0][4:0] profile_sub_copy,  // profile bits 52:48 again, for the timestamp and class lookups
  output logic [19:0] leaf_start,
  input  logic [2:0]       ahead_write,   // P3, P4, P5
  input  logic [2:0][7:0]  ahead_leaf,
  input  logic [2:0][19:0] ahead_stamp,

  // P3
  input  logic        stage3_state_read,

  // P4
  input  logic        stage4_state_read,
  input  logic [7:0]  stage4_leaf,

  // P5
  output logic [31:0] word_a,
  output logic [11:0] word_b_low,
  input  logic        stage5_write,
  input  logic [7:0]  stage5_leaf,
  input  logic [31:0] stage5_word_a,    // credits if not debited
  input  logic [31:0] stage5_word_b,
  input  logic [19:0] stage5_spent,     // the debited bucket if debited
  input  logic        stage5_committed, // the debit goes to the committed bucket
  input  logic        stage5_taken,

  // BIST
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_expect,
  output logic [2:0]  bist_mismatch
);

  // P6 WRITE REGISTER
  // The debit decision is registered beside the words and applied here.
  logic        write_clk;
  logic        write_valid;
  logic [7:0]  write_leaf;
  logic [31:0] write_base_a;
  logic [31:0] write_base_b;
  logic [19:0] write_spent;
  logic [1:0]  taken_c;           // copies for word A and word B
  logic [1:0]  taken_e;
  logic [31:0] write_word_a;
  logic [31:0] write_word_b;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (stage5_write | write_valid),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= stage5_write;
  end

  always_ff @(posedge write_clk) begin
    write_leaf      <= stage5_leaf;
    write_base_a    <= stage5_word_a;
    write_base_b    <= stage5_word_b;
    write_spent     <= stage5_spent;
    taken_c         <= {2{stage5_taken & stage5_committed}};
    taken_e         <= {2{stage5_taken & ~stage5_committed}};
  end

  assign write_word_a = {taken_c[0] ? write_spent[19:4] : write_base_a[31:16],
                         taken_e[0] ? write_spent[19:4] : write_base_a[15:0]};
  assign write_word_b = {write_base_b[31:12],
                         taken_c[1] ? write_spent[3:0] : write_base_b[11:8],
                         taken_e[1] ? write_spent[3:0] : write_base_b[7:4],
                         write_base_b[3:0]};

  // HISTORY OF WRITTEN WORDS
  // Four entries shifted on every write cover the writes of the last four
  // cycles, which is the window in which an SRAM read can be stale. While
  // the memories are held for BIST the history is emptied: the engines
  // rewrite the words behind it, and the hold drops functional writes.
  logic              history_clk;
  logic [3:0]        history_valid;
  logic [3:0][7:0]   history_leaf;
  logic [3:0][31:0]  history_word_a;
  logic [3:0][31:0]  history_word_b;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (write_valid | (memory_hold & (|history_valid))),
    .test_enable (test_enable),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n)
      history_valid <= '0;
    else if (memory_hold)
      history_valid <= '0;
    else
      history_valid <= {history_valid[2:0], 1'b1};
  end

  always_ff @(posedge history_clk) begin
    history_leaf   <= {history_leaf[2:0], write_leaf};
    history_word_a <= {history_word_a[2:0], write_word_a};
    history_word_b <= {history_word_b[2:0], write_word_b};
  end

  // MEMORIES
  logic        functional;
  logic        profile_enable;
  logic [63:0] profile_raw;
  logic [31:0] word_a_raw;
  logic [31:0] word_b_raw;

  assign functional     = ~memory_hold;
  assign profile_enable = functional & (init_active | stage0_profile_read | profile_write);

  sram_1p_256x64 u_profile (
    .clk             (clk),
    .test_enable     (test_enable),
    .enable          (profile_enable),
    .write           (init_active | profile_write),
    .address         (init_active ? init_address : stage0_leaf),
    .write_data      (init_active ? 64'd0 : profile_write_data),
    .write_mask      (init_active ? {64{1'b1}} : profile_write_mask),
    .read_data       (profile_raw),
    .bist_enable     (bist_enable),
    .bist_access     (bist_write | bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data ({64{bist_data}})
  );

  sram_2p_256x32 u_word_a (
    .clk               (clk),
    .test_enable       (test_enable),
    .write_enable      (functional & (init_active | write_valid)),
    .write_address     (init_active ? init_address : write_leaf),
    .write_data        (init_active ? 32'd0 : write_word_a),
    .read_enable       (functional & stage2_state_read),
    .read_address      (stage2_leaf),
    .read_data         (word_a_raw),
    .bist_enable       (bist_enable),
    .bist_write_enable (bist_write),
    .bist_read_enable  (bist_read),
    .bist_address      (bist_address),
    .bist_write_data   ({32{bist_data}})
  );

  sram_2p_256x32 u_word_b (
    .clk               (clk),
    .test_enable       (test_enable),
    .write_enable      (functional & (init_active | write_valid)),
    .write_address     (init_active ? init_address : write_leaf),
    .write_data        (init_active ? 32'd0 : write_word_b),
    .read_enable       (functional & stage0_state_read),
    .read_address      (stage0_leaf),
    .read_data         (word_b_raw),
    .bist_enable       (bist_enable),
    .bist_write_enable (bist_write),
    .bist_read_enable  (bist_read),
    .bist_address      (bist_address),
    .bist_write_data   ({32{bist_data}})
  );

  // READ DATA REGISTERS
  // These also serve as the BIST's read register, so they load in every
  // cycle while the BIST owns the memories.
  logic        profile_clk;
  logic        word_b_clk;
  logic        word_a_clk;
  logic [31:0] word_a_sram;
  logic [31:0] word_b_sram;

  clock_gate u_profile_data_gate (
    .clk         (clk),
    .enable      (stage1_profile_read | bist_enable),
    .test_enable (test_enable),
    .gated_clk   (profile_clk)
  );

  clock_gate u_word_b_data_gate (
    .clk         (clk),
    .enable      (stage1_state_read | bist_enable),
    .test_enable (test_enable),
    .gated_clk   (word_b_clk)
  );

  clock_gate u_word_a_data_gate (
    .clk         (clk),
    .enable      (stage3_state_read | bist_enable),
    .test_enable (test_enable),
    .gated_clk   (word_a_clk)
  );

  // The subscriber index fans out to every subscriber mux, so the two
  // lookups on the longest P2 paths get registers of their own.
  always_ff @(posedge profile_clk) begin
    profile          <= profile_raw;
    profile_sub_copy <= {2{profile_raw[52:48]}};
  end

  always_ff @(posedge word_b_clk)
    word_b_sram <= word_b_raw;

  always_ff @(posedge word_a_clk)
    word_a_sram <= word_a_raw;

  assign bist_mismatch[0] = profile != {64{bist_expect}};
  assign bist_mismatch[1] = word_a_sram != {32{bist_expect}};
  assign bist_mismatch[2] = word_b_sram != {32{bist_expect}};

  // LEAF TIMESTAMP SELECT AT P1
  // The forwarding compares are made one cycle early against what P3 to P5,
  // the P6 register and the history will hold when this leaf is at P2. The
  // history only shifts on a write, and is empty after a cycle of the hold.
  logic [2:0]  next_ahead_hit;    // P3, P4, P5 in the next cycle
  logic        next_write_hit;
  logic [3:0]  history_hit;
  logic        write_hit;
  logic [3:0]  next_history_hit;
  logic [8:0]  start_select;      // P3, P4, P5, P6, history 0 to 3, word B
  logic [8:0]  start_select_q;
  logic        select_clk;

  always_comb begin
    next_ahead_hit[0] = stage2_write && stage2_leaf == stage1_leaf;
    next_ahead_hit[1] = ahead_write[0] && ahead_leaf[0] == stage1_leaf;
    next_ahead_hit[2] = ahead_write[1] && ahead_leaf[1] == stage1_leaf;
    next_write_hit    = ahead_write[2] && ahead_leaf[2] == stage1_leaf;
    for (int h = 0; h < 4; h++)
      history_hit[h] = history_valid[h] && history_leaf[h] == stage1_leaf;
    write_hit        = write_valid && write_leaf == stage1_leaf;
    next_history_hit = memory_hold ? 4'd0 : write_valid ? {history_hit[2:0], write_hit} : history_hit;
  end

  always_comb begin
    start_select = 9'd0;
    if (next_ahead_hit[0])
      start_select[0] = 1'b1;
    else if (next_ahead_hit[1])
      start_select[1] = 1'b1;
    else if (next_ahead_hit[2])
      start_select[2] = 1'b1;
    else if (next_write_hit)
      start_select[3] = 1'b1;
    else if (next_history_hit[0])
      start_select[4] = 1'b1;
    else if (next_history_hit[1])
      start_select[5] = 1'b1;
    else if (next_history_hit[2])
      start_select[6] = 1'b1;
    else if (next_history_hit[3])
      start_select[7] = 1'b1;
    else
      start_select[8] = 1'b1;
  end

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (stage1_state_read),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk)
    start_select_q <= start_select;

  // LEAF TIMESTAMP AT P2
  always_comb begin
    leaf_start = word_b_sram[31:12] & {20{start_select_q[8]}};
    for (int s = 0; s < 3; s++)
      leaf_start = leaf_start | (ahead_stamp[s] & {20{start_select_q[s]}});
    leaf_start = leaf_start | (write_word_b[31:12] & {20{start_select_q[3]}});
    for (int h = 0; h < 4; h++)
      leaf_start = leaf_start | (history_word_b[h][31:12] & {20{start_select_q[h + 4]}});
  end

  // WORD B LOW BITS CARRIED TO P4
  logic        carry3_clk;
  logic        carry4_clk;
  logic [11:0] word_b_low3;
  logic [11:0] word_b_low4;

  clock_gate u_carry3_gate (
    .clk         (clk),
    .enable      (stage2_state_read),
    .test_enable (test_enable),
    .gated_clk   (carry3_clk)
  );

  clock_gate u_carry4_gate (
    .clk         (clk),
    .enable      (stage3_state_read),
    .test_enable (test_enable),
    .gated_clk   (carry4_clk)
  );

  always_ff @(posedge carry3_clk)
    word_b_low3 <= word_b_sram[11:0];

  always_ff @(posedge carry4_clk)
    word_b_low4 <= word_b_low3;

  // LEAF WORDS AT P4
  // The operation one slot ahead is still at P5, so its result is taken
  // from the P6 register in the next cycle under a registered select.
  logic [43:0] stage4_words;
  logic        operand_clk;
  logic [43:0] operand;
  logic        operand_latest;

  always_comb begin
    stage4_words = {word_a_sram, word_b_low4};
    for (int h = 3; h >= 0; h--)
      if (history_valid[h] && history_leaf[h] == stage4_leaf)
        stage4_words = {history_word_a[h], history_word_b[h][11:0]};
    if (write_valid && write_leaf == stage4_leaf)
      stage4_words = {write_word_a, write_word_b[11:0]};
  end

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (stage4_state_read),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  // The debit choice of the slot ahead is folded into the select, so the
  // loop through P5 passes one mux.
  logic operand_spent_c;
  logic operand_spent_e;
  logic stage4_same;

  assign stage4_same = stage5_write && stage5_leaf == stage4_leaf;

  always_ff @(posedge operand_clk) begin
    operand         <= stage4_words;
    operand_latest  <= stage4_same;
    operand_spent_c <= stage4_same && stage5_taken && stage5_committed;
    operand_spent_e <= stage4_same && stage5_taken && !stage5_committed;
  end

  // P5 OPERAND
  logic [43:0] operand_base;

  assign operand_base = operand_latest ? {write_base_a, write_base_b[11:0]} : operand;
  assign word_a       = {operand_spent_c ? write_spent[19:4] : operand_base[43:28],
                         operand_spent_e ? write_spent[19:4] : operand_base[27:12]};
  assign word_b_low   = {operand_spent_c ? write_spent[3:0] : operand_base[11:8],
                         operand_spent_e ? write_spent[3:0] : operand_base[7:4],
                         operand_base[3:0]};

  // CHECKS
  // The bypass as compared at P2, against which the early select is checked
  logic [19:0] forwarded_start;

  always_comb begin
    forwarded_start = word_b_sram[31:12];
    for (int h = 3; h >= 0; h--)
      if (history_valid[h] && history_leaf[h] == stage2_leaf)
        forwarded_start = history_word_b[h][31:12];
    if (write_valid && write_leaf == stage2_leaf)
      forwarded_start = write_word_b[31:12];
    for (int s = 2; s >= 0; s--)
      if (ahead_write[s] && ahead_leaf[s] == stage2_leaf)
        forwarded_start = ahead_stamp[s];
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
      assert (!(init_active && (write_valid || stage0_state_read || stage2_state_read)));
      assert (!(stage0_profile_read && profile_write));
      for (int h = 1; h < 4; h++)
        assert (!history_valid[h] || history_valid[h - 1]);
      assert (!stage2_state_read || leaf_start == forwarded_start);
    end
  end

endmodule
