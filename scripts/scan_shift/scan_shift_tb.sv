// Shifts a pseudo-random stream through every chain and compares each scan output with its input.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = @CHAINS@;
  localparam int LENGTH [CHAINS] = '{@LENGTHS@};   // 0 for an unused bit
  localparam int CYCLES = @CYCLES@;
  localparam realtime PERIOD = 50ns;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  bit                pattern [CHAINS][CYCLES];

  @DUT@ dut (
    @CONNECTIONS@
  );

  always #(PERIOD / 2) clock = ~clock;

  // SHIFT AND COMPARE
  initial begin
    int unsigned state [CHAINS];
    int          compared [CHAINS];
    int          wrong [CHAINS];
    int          unknown [CHAINS];
    int          first_bad [CHAINS];
    bit          failed;

    // Each chain gets its own seed, so that crossed chains show.
    foreach (state[k]) begin
      state[k] = 32'h2545_f491 + k * 32'h9e37_79b9;
      first_bad[k] = -1;
    end

    for (int n = 0; n < CYCLES; n++) begin
      foreach (state[k]) begin
        state[k] ^= state[k] << 13;
        state[k] ^= state[k] >> 17;
        state[k] ^= state[k] << 5;
        pattern[k][n] = state[k][0];
        scan_in[k] = state[k][0];
      end
      @(posedge clock);
      @(negedge clock);
      for (int k = 0; k < CHAINS; k++) begin
        if (LENGTH[k] == 0 || n < LENGTH[k] - 1)
          continue;
        compared[k]++;
        if ($isunknown(scan_out[k]))
          unknown[k]++;
        else if (scan_out[k] != pattern[k][n - LENGTH[k] + 1])
          wrong[k]++;
        else
          continue;
        if (first_bad[k] < 0)
          first_bad[k] = n;
      end
    end

    // REPORT
    for (int k = 0; k < CHAINS; k++) begin
      if (LENGTH[k] == 0)
        continue;
      $display("chain %0d length %0d compared %0d wrong %0d unknown %0d first_bad %0d",
               k, LENGTH[k], compared[k], wrong[k], unknown[k], first_bad[k]);
      failed |= wrong[k] != 0 || unknown[k] != 0;
    end
    if (failed)
      $error("scan shift failed");
    $finish;
  end

endmodule
