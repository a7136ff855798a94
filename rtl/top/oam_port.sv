// Frame and byte counters of one port, read-modify-written for each eligible result.
module oam_port (
  input  logic        clk,
  input  logic [4:0]  rst_n,              // one per register group, see RESETS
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

  // RESETS
  // Each register group has a release flop of its own at the top, so that
  // every reset net stays beside its group: 0 skid, stage valids and stage
  // 1, 1 stage 2 and stage 3 control, 2 the pin registers, 3 stage 4 and 4
  // stage 5.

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
  logic        held2;                // the strip held its memories in stage 1
  logic [7:0]  leaf2;
  logic [13:0] len2;

  logic        stage3_enable;
  logic        stage3_clk;
  logic        valid3;
  logic        is_access3;
  logic        held3;
  logic        write3;               // the access's kind, held by the requester
  logic        kind3;                // until done, taken here beside the gates
  logic [7:0]  leaf3;
  logic [13:0] len3;
  logic [31:0] frames_raw;
  logic [31:0] bytes_raw;
  logic [31:0] frames_data3;         // registered at the SRAM pins
  logic [31:0] bytes_data3;
  logic [31:0] frames_base;
  logic [31:0] bytes_base;
  logic [31:0] frames_sum;
  logic [31:0] bytes_sum;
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
  logic [31:0] frames_value5;
  logic [31:0] bytes_value5;

  logic [3:0]  frames_select4;       // bypass selects, compared one stage early,
  logic [3:0]  frames_select5;       // one copy per byte lane
  logic [3:0]  bytes_select4;
  logic [3:0]  bytes_select5;
  // The carry select below is kept as written, because synthesis would
  // otherwise fold the lane selects back into one slow ripple.
  logic [2:0]  frames_ones;          // byte lanes of the frames base that are all ones
  (* keep *) logic [3:1]  frames_carry;   // carry into each byte lane of the increment
  (* keep *) logic [31:0] frames_inc;     // each byte lane plus one
  logic        bytes_ones;           // byte lane 2 of the bytes base is all ones
  logic [15:0] bytes_addend;
  (* keep *) logic [4:0]  bytes_low;      // bits 3:0 with their carry out
  (* keep *) logic [14:0] bytes_group0;   // bits 15:4 in nibbles with their carries
  (* keep *) logic [14:0] bytes_group1;   // out, for carry in 0 and 1
  (* keep *) logic [5:1]  bytes_carry;    // into bits 4, 8, 12, 16 and 24
  (* keep *) logic [31:16] bytes_inc;     // lanes 2 and 3 plus one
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

  always_ff @(posedge skid_clk or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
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

  always_ff @(posedge stage1_clk or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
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
  always_ff @(posedge clk or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      skid_valid    <= 1'b0;
      valid1        <= 1'b0;
      valid2        <= 1'b0;
      valid3        <= 1'b0;
      frames_valid4 <= 1'b0;
      bytes_valid4  <= 1'b0;
    end else begin
      skid_valid    <= skid_load;
      valid1        <= stage1_load;
      valid2        <= valid1;
      valid3        <= valid2;
      frames_valid4 <= frames_write3;
      bytes_valid4  <= bytes_write3;
    end
  end

  // STAGE 1: READ
  // A counter write needs no read. A frame counter read also reads the byte
  // counter, for the pair capture.
  assign frames_read1 = valid1 & (~is_access1 | (~access_write & ~access_kind));
  assign bytes_read1  = valid1 & (~is_access1 | ~access_write);

  // STAGE 2
  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n[1]) begin
    if (!rst_n[1]) begin
      is_access2 <= 1'b0;
      held2      <= 1'b0;
      leaf2      <= 8'd0;
      len2       <= 14'd0;
    end else begin
      is_access2 <= is_access1;
      held2      <= bist_hold;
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

  always_ff @(posedge stage3_clk or negedge rst_n[2]) begin
    if (!rst_n[2]) begin
      frames_data3 <= 32'd0;
      bytes_data3  <= 32'd0;
    end else begin
      frames_data3 <= frames_raw;
      bytes_data3  <= bytes_raw;
    end
  end

  always_ff @(posedge stage3_clk or negedge rst_n[1]) begin
    if (!rst_n[1]) begin
      is_access3     <= 1'b0;
      held3          <= 1'b0;
      write3         <= 1'b0;
      kind3          <= 1'b0;
      leaf3          <= 8'd0;
      len3           <= 14'd0;
      frames_select4 <= 4'd0;
      frames_select5 <= 4'd0;
      bytes_select4  <= 4'd0;
      bytes_select5  <= 4'd0;
    end else begin
      is_access3     <= is_access2;
      held3          <= held2;
      write3         <= access_write;
      kind3          <= access_kind;
      leaf3          <= leaf2;
      len3           <= len2;
      frames_select4 <= {4{frames_write3 & (leaf3 == leaf2)}};
      frames_select5 <= {4{frames_valid4 & (leaf4 == leaf2)}};
      bytes_select4  <= {4{bytes_write3 & (leaf3 == leaf2)}};
      bytes_select5  <= {4{bytes_valid4 & (leaf4 == leaf2)}};
    end
  end

  // Bypass. A result one cycle ahead has not been written when this read was
  // issued, and one two cycles ahead was written on the same edge as the
  // read, which the two-port macro does not protect. Both come from the
  // history, the youngest first. Each byte lane has its own select copies.
  for (genvar g = 0; g < 4; g++) begin : g_lane
    assign frames_base[8*g+:8] = frames_select4[g] ? frames_value4[8*g+:8]
                               : frames_select5[g] ? frames_value5[8*g+:8]
                               : frames_data3[8*g+:8];
    assign bytes_base[8*g+:8]  = bytes_select4[g] ? bytes_value4[8*g+:8]
                               : bytes_select5[g] ? bytes_value5[8*g+:8]
                               : bytes_data3[8*g+:8];
  end

  // All-ones flags taken from the registers, beside the bypass
  for (genvar g = 0; g < 3; g++) begin : g_frames_ones
    assign frames_ones[g] = frames_select4[g] ? &frames_value4[8*g+:8]
                          : frames_select5[g] ? &frames_value5[8*g+:8]
                          : &frames_data3[8*g+:8];
  end

  assign bytes_ones = bytes_select4[2] ? &bytes_value4[23:16]
                    : bytes_select5[2] ? &bytes_value5[23:16]
                    : &bytes_data3[23:16];

  // Frame count plus one, as a carry select over byte lanes
  assign frames_carry[1] = frames_ones[0];
  assign frames_carry[2] = &frames_ones[1:0];
  assign frames_carry[3] = &frames_ones[2:0];

  for (genvar g = 0; g < 4; g++) begin : g_frames_inc
    assign frames_inc[8*g+:8] = frames_base[8*g+:8] + 8'd1;
  end

  assign frames_sum[7:0] = frames_inc[7:0];

  for (genvar g = 1; g < 4; g++) begin : g_frames_sum
    assign frames_sum[8*g+:8] = frames_carry[g] ? frames_inc[8*g+:8] : frames_base[8*g+:8];
  end

  // Byte count plus length: nibbles up to bit 15 are added for both
  // carries in, and the two upper byte lanes only take a carry.
  assign bytes_addend = {2'd0, len3};
  assign bytes_low    = {1'b0, bytes_base[3:0]} + {1'b0, bytes_addend[3:0]};
  assign bytes_sum[3:0] = bytes_low[3:0];
  assign bytes_carry[1] = bytes_low[4];

  for (genvar n = 1; n < 4; n++) begin : g_bytes_nibble
    assign bytes_group0[5*(n-1)+:5] = {1'b0, bytes_base[4*n+:4]} + {1'b0, bytes_addend[4*n+:4]};
    assign bytes_group1[5*(n-1)+:5] = {1'b0, bytes_base[4*n+:4]} + {1'b0, bytes_addend[4*n+:4]} + 5'd1;
    assign bytes_sum[4*n+:4] = bytes_carry[n] ? bytes_group1[5*(n-1)+:4] : bytes_group0[5*(n-1)+:4];
    assign bytes_carry[n+1]  = bytes_carry[n] ? bytes_group1[5*(n-1)+4] : bytes_group0[5*(n-1)+4];
  end

  assign bytes_carry[5] = bytes_carry[4] & bytes_ones;

  assign bytes_inc[23:16] = bytes_base[23:16] + 8'd1;
  assign bytes_inc[31:24] = bytes_base[31:24] + 8'd1;
  assign bytes_sum[23:16] = bytes_carry[4] ? bytes_inc[23:16] : bytes_base[23:16];
  assign bytes_sum[31:24] = bytes_carry[5] ? bytes_inc[31:24] : bytes_base[31:24];

  assign frames_new = is_access3 ? access_write_data : frames_sum;
  assign bytes_new  = is_access3 ? access_write_data : bytes_sum;

  assign frames_write3 = valid3 & (~is_access3 | (write3 & ~kind3));
  assign bytes_write3  = valid3 & (~is_access3 | (write3 & kind3));

  // PAIR CAPTURE
  // A frame counter read takes its leaf's byte count from the same split, with
  // the bypass. Byte counter reads of that leaf return it until the next frame
  // counter read of the port, a write of either counter of the leaf, a core
  // reset or BIST, so that a read launched again after a management reset
  // returns the same sample.
  logic        capture_load;
  logic        capture_clear;
  logic        capture_enable;
  logic        capture_clk;
  logic        capture_valid;
  logic [7:0]  capture_leaf;
  logic [31:0] capture_bytes;
  logic        capture_hit;

  // A frame read whose first stage fell in the hold read no memory, so its
  // byte count is stale: it takes no capture, even once the hold has ended
  // by its third stage (held3 is the hold as stage 1 saw it).
  assign capture_load   = valid3 & is_access3 & ~write3 & ~kind3 & ~bist_hold & ~held3;
  assign capture_clear  = bist_hold | (valid3 & is_access3 & write3 & (leaf3 == capture_leaf));
  assign capture_enable = capture_load | capture_clear;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n[1]) begin
    if (!rst_n[1]) begin
      capture_valid <= 1'b0;
      capture_leaf  <= 8'd0;
      capture_bytes <= 32'd0;
    end else begin
      capture_valid <= capture_load;
      capture_leaf  <= leaf3;
      capture_bytes <= bytes_base;
    end
  end

  assign capture_hit = capture_valid & (capture_leaf == leaf3);

  // REPLY REGISTER
  // The reply crosses the die to the register block, so it leaves the strip
  // from flops, one cycle after the access. The live count is kept as a net
  // of its own, so that the captured count is selected after it.
  logic reply_enable;
  logic reply_clk;
  logic reply_captured;
  (* keep *) logic [31:0] reply_live;

  assign reply_enable = valid3 & is_access3;

  clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (reply_enable),
    .test_enable (test_enable),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge clk or negedge rst_n[1]) begin
    if (!rst_n[1]) begin
      access_done <= 1'b0;
    end else begin
      access_done <= reply_enable;
    end
  end

  assign reply_live     = access_kind ? bytes_base : frames_base;
  assign reply_captured = access_kind & capture_hit;

  always_ff @(posedge reply_clk) begin
    access_read_data <= reply_captured ? capture_bytes : reply_live;
  end

  // STAGE 4 AND 5: WRITE HISTORY
  assign stage4_enable = frames_write3 | bytes_write3;

  clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage4_enable),
    .test_enable (test_enable),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk or negedge rst_n[3]) begin
    if (!rst_n[3]) begin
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

  always_ff @(posedge stage5_clk or negedge rst_n[4]) begin
    if (!rst_n[4]) begin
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

  // The strip gate's enable comes from one register, not from the stage
  // valids: they sit deep behind the gate, late against its clock.
  // active_held takes the OR of the next values of skid_valid, the stage
  // valids and access_done, so it always equals their OR.
  logic active_held;

  always_ff @(posedge clk or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      active_held <= 1'b0;
    end else begin
      active_held <= stage1_load | valid1 | valid2 | valid3 | frames_valid4 | bytes_valid4;
    end
  end

  assign active = result_valid | access_request | active_held;

endmodule
