// P5 update of one node: refill against the bound, deficit and debit.
module bucket_update (
  input  logic [19:0] credit_c,
  input  logic [19:0] refill_c,
  input  logic        carry_c,
  input  logic [19:0] limit_c,
  input  logic [19:0] refill_debit_c,
  input  logic [7:0]  burst_c,

  input  logic [19:0] credit_e,
  input  logic [19:0] refill_e,
  input  logic        carry_e,
  input  logic [19:0] limit_e,
  input  logic [19:0] refill_debit_e,
  input  logic [7:0]  burst_e,

  input  logic [18:0] debit,

  output logic [19:0] fill_c,
  output logic [19:0] fill_e,
  output logic [19:0] spent_c,
  output logic [19:0] spent_e,
  output logic        committed,  // committed bucket not negative after refill
  output logic        deficit
);

  // The sums are taken modulo 2^20. Whenever the refilled credit is below
  // the bound it fits in 20 bits, so the wrapped sum is exact. The refill
  // carry enters below bit 0 so that each sum is a plain two-row adder.

  // COMMITTED BUCKET
  logic        full_c;
  logic [19:0] bound_c;
  logic [19:0] filled_c;
  logic [19:0] debited_c;
  logic        unused_filled_c;
  logic        unused_debited_c;

  assign full_c    = (credit_c[19] == limit_c[19]) ? (credit_c[18:0] >= limit_c[18:0]) : limit_c[19];
  assign bound_c   = {1'b0, burst_c, 11'd0};
  assign {filled_c, unused_filled_c}   = {credit_c, 1'b1} + {refill_c, carry_c};
  assign {debited_c, unused_debited_c} = {credit_c, 1'b1} + {refill_debit_c, carry_c};
  assign fill_c    = full_c ? bound_c : filled_c;
  assign spent_c   = full_c ? bound_c - {1'b0, debit} : debited_c;

  // EXCESS BUCKET
  logic        full_e;
  logic [19:0] bound_e;
  logic [19:0] filled_e;
  logic [19:0] debited_e;
  logic        unused_filled_e;
  logic        unused_debited_e;

  assign full_e    = (credit_e[19] == limit_e[19]) ? (credit_e[18:0] >= limit_e[18:0]) : limit_e[19];
  assign bound_e   = {1'b0, burst_e, 11'd0};
  assign {filled_e, unused_filled_e}   = {credit_e, 1'b1} + {refill_e, carry_e};
  assign {debited_e, unused_debited_e} = {credit_e, 1'b1} + {refill_debit_e, carry_e};
  assign fill_e    = full_e ? bound_e : filled_e;
  assign spent_e   = full_e ? bound_e - {1'b0, debit} : debited_e;

  // SIGN TESTS
  assign committed = ~fill_c[19];
  assign deficit   = fill_c[19] & fill_e[19];

endmodule
