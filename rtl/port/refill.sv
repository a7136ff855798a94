// Refill of one token bucket between two timestamps, spread over P3 and P4.
module refill (
  input  logic        clk,
  input  logic        test_enable,

  // P3
  input  logic        stage3_valid,
  input  logic [11:0] rate,        // exponent 11:8, mantissa 7:0
  input  logic [19:0] elapsed,     // t - t0 modulo 2^20
  input  logic [14:0] start_low,   // t0 bits 14:0
  input  logic [7:0]  burst,

  // P4
  input  logic        stage4_valid,
  input  logic [18:0] debit,

  // P5, the refill being refill_amount + refill_carry
  output logic [19:0] refill_amount,
  output logic        refill_carry,
  output logic [19:0] limit,         // bound - refill, clamped at -2^19
  output logic [19:0] refill_debit,  // refill_amount - debit, modulo 2^20
  output logic [7:0]  burst_out
);

  // P(t) - P(t0) is taken as floor((m * (t - t0) + (m * t0 mod 2^k)) / 2^k)
  // with k = 15 - e. This equals the difference of the two cumulative
  // products, including the wrap of t, with one full product and one
  // 15-bit product instead of two full ones.

  // PRODUCTS
  logic [27:0] product;
  logic [14:0] remainder;

  assign product   = {20'd0, rate[7:0]} * {8'd0, elapsed};
  assign remainder = {7'd0, rate[7:0]} * start_low;

  logic        stage4_clk;
  logic [27:0] product_q;
  logic [14:0] remainder_q;
  logic [3:0]  exponent_q;
  logic [7:0]  burst_q;

  clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (test_enable),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    product_q   <= product;
    remainder_q <= remainder;
    exponent_q  <= rate[11:8];
    burst_q     <= burst;
  end

  // SHIFT
  // The refill is the shifted product plus one when the bits shifted out
  // and the remainder carry into bit k. The carry is found beside the shift
  // and picks between two precomputed differences.
  logic [14:0] low_mask;
  logic [15:0] low_sum;
  logic        carry;
  logic [3:0]  shift;
  logic [27:0] shifted;
  logic        saturated;

  assign low_mask  = 15'h7fff >> exponent_q;
  assign low_sum   = {1'b0, product_q[14:0] & low_mask} + {1'b0, remainder_q & low_mask};
  assign carry     = |(low_sum & ~{1'b0, low_mask});
  assign shift     = 4'd15 - exponent_q;
  assign shifted   = product_q >> shift;
  // A refill of 2^20 or more reaches the bound from the lowest credit.
  assign saturated = |shifted[27:20];

  // PRECOMPUTED OPERANDS
  logic [20:0] bound;
  logic [20:0] headroom_plain;
  logic [20:0] headroom_carry;
  logic [20:0] headroom;
  logic        headroom_low;

  assign bound          = {2'b00, burst_q, 11'd0};
  assign headroom_plain = bound - {1'b0, shifted[19:0]};
  assign headroom_carry = bound + {1'b1, ~shifted[19:0]};
  assign headroom       = carry ? headroom_carry : headroom_plain;
  assign headroom_low   = saturated | (headroom[20] & ~headroom[19]);

  logic        stage5_clk;

  clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (stage4_valid),
    .test_enable (test_enable),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    refill_amount <= shifted[19:0];
    refill_carry  <= carry;
    limit         <= headroom_low ? 20'h80000 : headroom[19:0];
    refill_debit  <= shifted[19:0] - {1'b0, debit};
    burst_out     <= burst_q;
  end

endmodule
