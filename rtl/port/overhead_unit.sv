// Adjusted frame length and debit of a descriptor.
module overhead_unit (
  input  logic [13:0] length,
  input  logic [7:0]  adjustment,  // signed bytes
  output logic [18:0] debit        // 1/16 byte units
);

  logic [15:0] sum;
  logic [14:0] adjusted;

  assign sum      = {2'b00, length} + {{8{adjustment[7]}}, adjustment};
  assign adjusted = sum[15] ? 15'd0 : sum[14:0];
  assign debit    = {adjusted, 4'b0000};

endmodule
