// Frame and byte counters of one port, read-modify-written for each eligible result.
module oam_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // RESULT TAP
  input  logic        result_valid,
  input  logic [7:0]  result_leaf,
  input  logic [13:0] result_len,

  // REGISTER ACCESS
  input  logic        access_request,
  input  logic        access_write,
  input  logic        access_kind,        // 0 frames, 1 bytes
  input  logic [7:0]  access_leaf,
  input  logic [31:0] access_write_data,
  output logic        access_taken,
  output logic        access_done,
  output logic [31:0] access_read_data,

  // INITIALISATION
  input  logic        init_active,
  input  logic [7:0]  init_address,

  // MEMORY BIST
  input  logic        bist_hold,          // functional enables off
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        expect_data,
  output logic [1:0]  read_mismatch,      // bit 0 frames, bit 1 bytes

  output logic        active
);

  // Ordering rule for register accesses. An access enters stage 1 only when
  // the skid register is empty, and a result that arrives in the same cycle
  // goes to the skid register behind it. A counter read therefore sees every
  // result that reached the tap before the access was taken, and a counter
  // write replaces those results while the one in the same cycle, and every
  // later one, is added on top of the written value.

  logic        skid_valid;
  logic [7:0]  skid_leaf;
  logic [13:0] skid_len;
  logic        skid_load;
  logic        skid_clk;

  logic        stage1_load;
  logic        stage1_clk;
  logic        valid1;
  logic        is_access1;
  logic [7:0]  leaf1;
  logic [13:0] len1;
  logic        frames_read1;
  logic        bytes_read1;

  logic        stage2_clk;
  logic        valid2;
  logic        is_access2;
  logic [7:0]  leaf2;
  logic [13:0] len2;

  logic        stage3_enable;
  logic        stage3_clk;
  logic        valid3;
  logic        is_access3;
  logic [7:0]  leaf3;
  logic [13:0] len3;
  logic [31:0] frames_raw;
  logic [31:0] bytes_raw;
  logic [31:0] frames_data3;         // registered at the SRAM pins
  logic [31:0] bytes_data3;
  logic [31:0] frames_base;
  logic [31:0] bytes_base;
  logic [31:0] frames_new;
  logic [31:0] bytes_new;
  logic        frames_write3;
  logic        bytes_write3;

  logic        stage4_enable;
  logic        stage4_clk;
  logic        frames_valid4;
  logic        bytes_valid4;
  logic [7:0]  leaf4;
  logic [31:0] frames_value4;
  logic [31:0] bytes_value4;

  logic        stage5_enable;
  logic        stage5_clk;
  logic        frames_valid5;
  logic        bytes_valid5;
  logic [31:0] frames_value5;
  logic [31:0] bytes_value5;

  logic        frames_select4;       // bypass selects, compared one stage early
  logic        frames_select5;
  logic        bytes_select4;
  logic        bytes_select5;
  logic        frames_write_enable;
  logic        bytes_write_enable;
  logic [7:0]  write_address;
  logic [31:0] frames_write_data;
  logic [31:0] bytes_write_data;

  // SLOT CHOICE
  assign access_taken = access_request & ~skid_valid;
  assign stage1_load  = skid_valid | access_request | result_valid;
  assign skid_load    = result_valid & (skid_valid | access_request);

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_leaf <= 8'd0;
      skid_len  <= 14'd0;
    end else begin
      skid_leaf <= result_leaf;
      skid_len  <= result_len;
    end
  end

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage1_load),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      is_access1 <= 1'b0;
      leaf1      <= 8'd0;
      len1       <= 14'd0;
    end else if (skid_valid) begin
      is_access1 <= 1'b0;
      leaf1      <= skid_leaf;
      len1       <= skid_len;
    end else if (access_request) begin
      is_access1 <= 1'b1;
      leaf1      <= access_leaf;
      len1       <= 14'd0;
    end else begin
      is_access1 <= 1'b0;
      leaf1      <= result_leaf;
      len1       <= result_len;
    end
  end

  // STAGE VALIDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid    <= 1'b0;
      valid1        <= 1'b0;
      valid2        <= 1'b0;
      valid3        <= 1'b0;
      frames_valid4 <= 1'b0;
      bytes_valid4  <= 1'b0;
      frames_valid5 <= 1'b0;
      bytes_valid5  <= 1'b0;
    end else begin
      skid_valid    <= skid_load;
      valid1        <= stage1_load;
      valid2        <= valid1;
      valid3        <= valid2;
      frames_valid4 <= frames_write3;
      bytes_valid4  <= bytes_write3;
      frames_valid5 <= frames_valid4;
      bytes_valid5  <= bytes_valid4;
    end
  end

  // STAGE 1: READ
  // A counter write needs no read, and a counter read only its own memory.
  assign frames_read1 = valid1 & (~is_access1 | (~access_write & ~access_kind));
  assign bytes_read1  = valid1 & (~is_access1 | (~access_write & access_kind));

  // STAGE 2
  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      is_access2 <= 1'b0;
      leaf2      <= 8'd0;
      len2       <= 14'd0;
    end else begin
      is_access2 <= is_access1;
      leaf2      <= leaf1;
      len2       <= len1;
    end
  end

  // STAGE 3: ADD AND WRITE
  // In BIST the pin registers load every cycle, so they hold each read for
  // the engine's compare two cycles after it was issued.
  assign stage3_enable = valid2 | bist_enable;

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage3_enable),
    .test_enable (test_enable),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      is_access3     <= 1'b0;
      leaf3          <= 8'd0;
      len3           <= 14'd0;
      frames_data3   <= 32'd0;
      bytes_data3    <= 32'd0;
      frames_select4 <= 1'b0;
      frames_select5 <= 1'b0;
      bytes_select4  <= 1'b0;
      bytes_select5  <= 1'b0;
    end else begin
      is_access3     <= is_access2;
      leaf3          <= leaf2;
      len3           <= len2;
      frames_data3   <= frames_raw;
      bytes_data3    <= bytes_raw;
      frames_select4 <= frames_write3 & (leaf3 == leaf2);
      frames_select5 <= frames_valid4 & (leaf4 == leaf2);
      bytes_select4  <= bytes_write3 & (leaf3 == leaf2);
      bytes_select5  <= bytes_valid4 & (leaf4 == leaf2);
    end
  end

  // Bypass. A result one cycle ahead has not been written when this read was
  // issued, and one two cycles ahead was written on the same edge as the
  // read, which the two-port macro does not protect. Both come from the
  // history, the youngest first.
  always_comb begin
    if (frames_select4) begin
      frames_base = frames_value4;
    end else if (frames_select5) begin
      frames_base = frames_value5;
    end else begin
      frames_base = frames_data3;
    end
  end

  always_comb begin
    if (bytes_select4) begin
      bytes_base = bytes_value4;
    end else if (bytes_select5) begin
      bytes_base = bytes_value5;
    end else begin
      bytes_base = bytes_data3;
    end
  end

  assign frames_new = is_access3 ? access_write_data : frames_base + 32'd1;
  assign bytes_new  = is_access3 ? access_write_data : bytes_base + {18'd0, len3};

  assign frames_write3 = valid3 & (~is_access3 | (access_write & ~access_kind));
  assign bytes_write3  = valid3 & (~is_access3 | (access_write & access_kind));

  assign access_done      = valid3 & is_access3;
  assign access_read_data = access_kind ? bytes_base : frames_base;

  // STAGE 4 AND 5: WRITE HISTORY
  assign stage4_enable = frames_write3 | bytes_write3;

  clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage4_enable),
    .test_enable (test_enable),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk or negedge rst_n) begin
    if (!rst_n) begin
      leaf4         <= 8'd0;
      frames_value4 <= 32'd0;
      bytes_value4  <= 32'd0;
    end else begin
      leaf4         <= leaf3;
      frames_value4 <= frames_new;
      bytes_value4  <= bytes_new;
    end
  end

  assign stage5_enable = frames_valid4 | bytes_valid4;

  clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (stage5_enable),
    .test_enable (test_enable),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_value5 <= 32'd0;
      bytes_value5  <= 32'd0;
    end else begin
      frames_value5 <= frames_value4;
      bytes_value5  <= bytes_value4;
    end
  end

  // MEMORIES
  assign frames_write_enable = (frames_write3 | init_active) & ~bist_hold;
  assign bytes_write_enable  = (bytes_write3 | init_active) & ~bist_hold;
  assign write_address       = init_active ? init_address : leaf3;
  assign frames_write_data   = init_active ? 32'd0 : frames_new;
  assign bytes_write_data    = init_active ? 32'd0 : bytes_new;

  sram_2p_256x32 u_frames (
    .clk               (clk),
    .test_enable       (test_enable),
    .write_enable      (frames_write_enable),
    .write_address     (write_address),
    .write_data        (frames_write_data),
    .read_enable       (frames_read1 & ~bist_hold),
    .read_address      (leaf1),
    .read_data         (frames_raw),
    .bist_enable       (bist_enable),
    .bist_write_enable (bist_write),
    .bist_read_enable  (bist_read),
    .bist_address      (bist_address),
    .bist_write_data   ({32{bist_data}})
  );

  sram_2p_256x32 u_bytes (
    .clk               (clk),
    .test_enable       (test_enable),
    .write_enable      (bytes_write_enable),
    .write_address     (write_address),
    .write_data        (bytes_write_data),
    .read_enable       (bytes_read1 & ~bist_hold),
    .read_address      (leaf1),
    .read_data         (bytes_raw),
    .bist_enable       (bist_enable),
    .bist_write_enable (bist_write),
    .bist_read_enable  (bist_read),
    .bist_address      (bist_address),
    .bist_write_data   ({32{bist_data}})
  );

  assign read_mismatch[0] = frames_data3 != {32{expect_data}};
  assign read_mismatch[1] = bytes_data3 != {32{expect_data}};

  assign active = result_valid | skid_valid | access_request | valid1 | valid2 | valid3
                | frames_valid4 | bytes_valid4 | frames_valid5 | bytes_valid5;

endmodule
