// Wraps the testbench and dumps the design's activity over one time window.
`timescale 1ns/1ps
module power_trace;

  shaper_tb tb ();

  longint start_ns;
  longint end_ns;
  string  dump_path;

  // Nothing is dumped unless a first run of the same test has given the window.
  initial begin
    if ($value$plusargs("power_start_ns=%d", start_ns)
        && $value$plusargs("power_end_ns=%d", end_ns)
        && $value$plusargs("power_vcd=%s", dump_path)) begin
      #(start_ns * 1ns);
      $dumpfile(dump_path);
      $dumpvars(0, tb.dut);
      #((end_ns - start_ns) * 1ns);
      $dumpflush;
      $finish;
    end
  end

endmodule
