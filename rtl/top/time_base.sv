// Core cycle counter, its Gray-coded copy for the partitions and the aging tick.
module time_base (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        time_write,
  input  logic        interval_write,
  input  logic [31:0] write_data,
  output logic [31:0] time_value,
  output logic [15:0] age_interval,
  output logic [19:0] time_now,
  output logic        time_age
);

  localparam logic [15:0] DEFAULT_INTERVAL = 16'd1800;

  logic [19:0] time_low;
  logic [11:0] time_high;
  logic        high_enable;
  logic        high_clk;
  logic        interval_clk;
  logic [15:0] age_remaining;

  // COUNTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_low <= 20'd0;
    end else if (time_write) begin
      time_low <= write_data[19:0];
    end else begin
      time_low <= time_low + 20'd1;
    end
  end

  // The upper bits only move on a carry out of the low 20, so they get their
  // own gate and stay out of the always-on group.
  assign high_enable = time_write | (&time_low);

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_enable),
    .test_enable (test_enable),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_high <= 12'd0;
    end else if (time_write) begin
      time_high <= write_data[31:20];
    end else begin
      time_high <= time_high + 12'd1;
    end
  end

  assign time_value = {time_high, time_low};

  // GRAY BUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_now <= 20'd0;
    end else begin
      time_now <= time_low ^ (time_low >> 1);
    end
  end

  // AGING INTERVAL
  clock_gate u_interval_gate (
    .clk         (clk),
    .enable      (interval_write),
    .test_enable (test_enable),
    .gated_clk   (interval_clk)
  );

  always_ff @(posedge interval_clk or negedge rst_n) begin
    if (!rst_n) begin
      age_interval <= DEFAULT_INTERVAL;
    end else begin
      age_interval <= write_data[15:0];
    end
  end

  // AGING TICK
  // A write restarts the count from the new interval, and 0 parks it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_remaining <= DEFAULT_INTERVAL;
      time_age      <= 1'b0;
    end else begin
      if (interval_write) begin
        age_remaining <= write_data[15:0];
      end else if (age_remaining == 16'd1) begin
        age_remaining <= age_interval;
      end else if (age_remaining != 16'd0) begin
        age_remaining <= age_remaining - 16'd1;
      end
      time_age <= ~interval_write & (age_remaining == 16'd1);
    end
  end

endmodule
