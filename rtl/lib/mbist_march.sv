// March C- engine driving the BIST ports of a group of SRAMs in parallel.
module mbist_march #(
  parameter int MEMORIES = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                bist_mode,
  input  logic                bist_start,
  input  logic                test_enable,
  output logic                bist_enable,
  output logic                mem_write,
  output logic                mem_read,
  output logic [7:0]          mem_address,
  output logic                mem_data,       // pattern bit, expected value on a read
  input  logic [MEMORIES-1:0] read_mismatch,  // for the read issued two cycles earlier
  output logic                expect_valid,
  output logic                expect_data,
  output logic                done,
  output logic                fail
);

  logic       mode_seen;
  logic       mode_delayed;
  logic       engine_active;
  logic       engine_clk;
  logic       start_sample;
  logic       start_previous;
  logic       start_rise;
  logic       idle;
  logic       running;
  logic [2:0] element;          // 0 to 5, in March C- order
  logic       second_op;
  logic [7:0] address;
  logic       read_stage;
  logic       expect_stage;
  logic       finish_stage1;
  logic       finish_stage2;
  logic       two_ops;
  logic       descending;
  logic       op_read;
  logic       op_data;
  logic       address_done;
  logic       element_end;
  logic       last_op;

  // MODE SYNCHRONIZER
  sync_2ff u_mode_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (bist_mode),
    .data_out (mode_seen)
  );

  assign engine_active = mode_seen | mode_delayed | bist_enable;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (engine_active),
    .test_enable (test_enable),
    .gated_clk   (engine_clk)
  );

  // BIST_EN lags the synchronized mode by two cycles. A caller that runs its
  // own synchronizer of bist_mode therefore sees the mode at least one cycle
  // before BIST_EN rises and can hold its functional enables low in time.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_delayed <= 1'b0;
      bist_enable  <= 1'b0;
    end else begin
      mode_delayed <= mode_seen;
      bist_enable  <= mode_delayed;
    end
  end

  // START DETECTION
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_sample   <= 1'b0;
      start_previous <= 1'b0;
    end else begin
      start_sample   <= bist_start;
      start_previous <= start_sample;
    end
  end

  assign start_rise = start_sample & ~start_previous;
  assign idle       = ~running & ~finish_stage1 & ~finish_stage2 & ~done;

  // OPERATION DECODE
  assign two_ops      = (element != 3'd0) & (element != 3'd5);
  assign descending   = element >= 3'd3;
  assign op_read      = (element == 3'd5) | (two_ops & ~second_op);
  assign op_data      = two_ops & (second_op ^ ~element[0]);
  assign address_done = ~two_ops | second_op;
  assign element_end  = descending ? (address == 8'd0) : (address == 8'd255);
  assign last_op      = (element == 3'd5) & (address == 8'd0);

  assign mem_write   = running & ~op_read;
  assign mem_read    = running & op_read;
  assign mem_address = address;
  assign mem_data    = op_data;

  // SEQUENCER
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      element   <= 3'd0;
      second_op <= 1'b0;
      address   <= 8'd0;
    end else if (!mode_seen) begin
      running   <= 1'b0;
    end else if (!running) begin
      if (bist_enable && start_rise && idle) begin
        running   <= 1'b1;
        element   <= 3'd0;
        second_op <= 1'b0;
        address   <= 8'd0;
      end
    end else begin
      second_op <= two_ops & ~second_op;
      if (address_done) begin
        if (last_op) begin
          running <= 1'b0;
        end else if (element_end) begin
          element <= element + 3'd1;
          // The ascending and descending halves meet at address 255.
          if (element != 3'd2) begin
            address <= descending ? address - 8'd1 : address + 8'd1;
          end
        end else begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end
      end
    end
  end

  // READ CHECK PIPELINE
  // Cleared while the synchronized mode is low: a test stopped after a read
  // would otherwise leave that read's compare pending, and functional reads
  // reload the compared registers before the next entry to mbist.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage    <= 1'b0;
      expect_stage  <= 1'b0;
      expect_valid  <= 1'b0;
      expect_data   <= 1'b0;
      finish_stage1 <= 1'b0;
      finish_stage2 <= 1'b0;
    end else if (!mode_seen) begin
      read_stage    <= 1'b0;
      expect_stage  <= 1'b0;
      expect_valid  <= 1'b0;
      expect_data   <= 1'b0;
      finish_stage1 <= 1'b0;
      finish_stage2 <= finish_stage1;
    end else begin
      read_stage    <= mem_read;
      expect_stage  <= op_data;
      expect_valid  <= read_stage;
      expect_data   <= expect_stage;
      finish_stage1 <= running & last_op;
      finish_stage2 <= finish_stage1;
    end
  end

  // RESULT
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (!mode_seen) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (bist_enable && start_rise && idle) begin
      fail <= 1'b0;
    end else begin
      if (finish_stage2) begin
        done <= 1'b1;
      end
      if (expect_valid && (|read_mismatch)) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
