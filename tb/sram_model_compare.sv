// The bench's SRAM models (tb/sram_models.sv) against the kit's, side by side on the same pin traffic.
//
// Each of the two macros that the design uses, RM_IHPSG13_2P_256x32_c2_bm_bist and
// RM_IHPSG13_1P_256x64_c2_bm_bist, is instantiated twice: once as the kit's model, compiled under the
// name kit_<macro> (scripts/sram_model_compare.py writes that copy, with only the module's name
// changed), and once as the bench's model under its own name. Both get the same pins in every cycle,
// with A_DLY and B_DLY tied to 1, and every data output is compared at every falling clock edge, so
// that both the read data and the data held between reads are compared, cycle by cycle.
//
// X RULE
// A bit that the kit's model gives as 0 or 1 must be the same in the bench's model; an X or Z there is
// a mismatch. A bit that the kit's model gives as X or Z must be X or Z in the bench's model too; a
// known value there is counted as a hidden X and fails the run as a mismatch does, since the bench
// would then make a read look good that the kit's model leaves unknown. A read whose output is known
// in every bit of the kit's model counts as a read compared; a read with X bits from the kit's model
// (words never written, or written only under part of a mask) is counted apart, with its known bits
// still compared. The run fails on any mismatch or hidden X, and when no read was compared.
//
// TRAFFIC
// Pins change only at the falling edge of the clock, so setup and hold are never in question, and the
// kit's specify blocks (off in the project's simulations) play no part. Each port has its functional
// and its BIST pins, each with its own clock, which is the common clock gated at the falling edge: the
// port's selected clock runs in about 7 of 8 cycles and the other one in half of them, and the pins that
// BIST_EN does not select are random, their memory enable included, so that the selection of every pin
// by BIST_EN is seen. The traffic takes in both ports of the 2P at once (port A write and port B read of
// the same address and of others, with some writes on port B and reads on port A too), random bit
// masks (all ones, none, random, byte lanes, one bit, all but one), write-through (write and read
// enable together), reads of the word written in the cycle before and of words written earlier, enable
// without read or write, and enables high with the clock stopped. Two ports never write one address at
// the same edge: the kit's model settles that collision only by the order in which the simulator runs
// its two port processes. The first 256 cycles fill words 0 to 239 through port A of each memory with the
// whole mask, while port B of the 2P already reads; words 240 to 255 stay unknown until written.
//
// BIST_EN RULE
// The datasheet wants every memory enable low in the cycle before and in the cycle after BIST_EN
// changes (the comment of tb/sram_models.sv, "Memory BIST" in the Skikda-SHP specification); the
// kit's model itself checks nothing. BIST_EN is changed here only at a falling edge with every memory
// enable of the macro (functional and BIST, of both ports of the 2P) low at the two rising edges before
// and the two after, so the memory is idle however "cycle" is read. Either port of the 2P switches
// alone, or both together as in the design. The bench counts every access of a macro within two edges
// of a change of its BIST_EN as a rule break, which fails the run, so that the traffic is seen to keep
// the rule. The bench model's own rule check (sram_check_pkg::checking) is left off, as are its faults.
//
// PLUSARGS
// +seed=N (default 1) seeds the bench's own random generator, +cycles=N (default 4000) sets the
// cycles of each memory (both memories run in the same cycles).
`timescale 1ns/1ps
module sram_model_compare;

  localparam int  PORTS  = 3;        // 0: port A of the 2P, 1: port B of the 2P, 2: port A of the 1P
  localparam real PERIOD = 7.5;
  localparam int  QUIET  = 2;        // idle edges on each side of a change of BIST_EN
  localparam int  REPORT = 10;       // mismatches reported one by one

  typedef struct packed {
    logic        men;
    logic        wen;
    logic        ren;
    logic [7:0]  addr;
    logic [63:0] din;
    logic [63:0] bm;
  } pins_t;

  // PINS
  logic             clk = 0;
  pins_t            func [PORTS];
  pins_t            bist [PORTS];
  logic [PORTS-1:0] bist_en  = '0;
  logic [PORTS-1:0] func_run = '0;
  logic [PORTS-1:0] bist_run = '0;
  logic [PORTS-1:0] func_clk;
  logic [PORTS-1:0] bist_clk;

  always #(PERIOD / 2) clk = ~clk;

  assign func_clk = {PORTS{clk}} & func_run;
  assign bist_clk = {PORTS{clk}} & bist_run;

  initial
    for (int p = 0; p < PORTS; p++) begin
      func[p] = '0;
      bist[p] = '0;
    end

  // MODELS
  logic [31:0] kit_2p_a, kit_2p_b, bench_2p_a, bench_2p_b;
  logic [63:0] kit_1p, bench_1p;

`define SRAM_COMPARE_2P_PINS(A_OUT, B_OUT) \
    .A_CLK (func_clk[0]), .A_MEN (func[0].men), .A_WEN (func[0].wen), .A_REN (func[0].ren), \
    .A_ADDR (func[0].addr), .A_DIN (func[0].din[31:0]), .A_DLY (1'b1), .A_DOUT (A_OUT), \
    .A_BM (func[0].bm[31:0]), .A_BIST_CLK (bist_clk[0]), .A_BIST_EN (bist_en[0]), \
    .A_BIST_MEN (bist[0].men), .A_BIST_WEN (bist[0].wen), .A_BIST_REN (bist[0].ren), \
    .A_BIST_ADDR (bist[0].addr), .A_BIST_DIN (bist[0].din[31:0]), .A_BIST_BM (bist[0].bm[31:0]), \
    .B_CLK (func_clk[1]), .B_MEN (func[1].men), .B_WEN (func[1].wen), .B_REN (func[1].ren), \
    .B_ADDR (func[1].addr), .B_DIN (func[1].din[31:0]), .B_DLY (1'b1), .B_DOUT (B_OUT), \
    .B_BM (func[1].bm[31:0]), .B_BIST_CLK (bist_clk[1]), .B_BIST_EN (bist_en[1]), \
    .B_BIST_MEN (bist[1].men), .B_BIST_WEN (bist[1].wen), .B_BIST_REN (bist[1].ren), \
    .B_BIST_ADDR (bist[1].addr), .B_BIST_DIN (bist[1].din[31:0]), .B_BIST_BM (bist[1].bm[31:0])

`define SRAM_COMPARE_1P_PINS(A_OUT) \
    .A_CLK (func_clk[2]), .A_MEN (func[2].men), .A_WEN (func[2].wen), .A_REN (func[2].ren), \
    .A_ADDR (func[2].addr), .A_DIN (func[2].din), .A_DLY (1'b1), .A_DOUT (A_OUT), .A_BM (func[2].bm), \
    .A_BIST_CLK (bist_clk[2]), .A_BIST_EN (bist_en[2]), .A_BIST_MEN (bist[2].men), \
    .A_BIST_WEN (bist[2].wen), .A_BIST_REN (bist[2].ren), .A_BIST_ADDR (bist[2].addr), \
    .A_BIST_DIN (bist[2].din), .A_BIST_BM (bist[2].bm)

  kit_RM_IHPSG13_2P_256x32_c2_bm_bist u_kit_2p (`SRAM_COMPARE_2P_PINS(kit_2p_a, kit_2p_b));
  RM_IHPSG13_2P_256x32_c2_bm_bist     u_bench_2p (`SRAM_COMPARE_2P_PINS(bench_2p_a, bench_2p_b));
  kit_RM_IHPSG13_1P_256x64_c2_bm_bist u_kit_1p (`SRAM_COMPARE_1P_PINS(kit_1p));
  RM_IHPSG13_1P_256x64_c2_bm_bist     u_bench_1p (`SRAM_COMPARE_1P_PINS(bench_1p));

`undef SRAM_COMPARE_2P_PINS
`undef SRAM_COMPARE_1P_PINS

  // RANDOM NUMBERS
  // The bench's own generator (xorshift64*), so that a seed gives the same traffic in any simulator.
  longint unsigned state;

  function automatic longint unsigned draw();
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int unsigned below(int unsigned n);
    return int'((draw() >> 32) % n);
  endfunction

  function automatic bit chance(int unsigned percent);
    return below(100) < percent;
  endfunction

  function automatic logic [63:0] random_mask();
    int unsigned kind = below(100);
    logic [63:0] lanes = draw();
    if (kind < 25)
      return '1;
    if (kind < 35)
      return '0;
    if (kind < 60)
      return draw();
    if (kind < 80) begin
      logic [63:0] mask;
      for (int b = 0; b < 8; b++)
        mask[8*b +: 8] = {8{lanes[b]}};
      return mask;
    end
    if (kind < 90)
      return 64'd1 << below(64);
    return ~(64'd1 << below(64));
  endfunction

  // COUNTS
  localparam string PORT_NAME [PORTS] = '{"2P port A", "2P port B", "1P port A"};
  localparam int    WIDTH     [PORTS] = '{32, 32, 64};

  int     cycles;
  int     cycle_limit = 4000;
  int     seed = 1;
  int     compared     [PORTS];     // cycles in which the output was compared
  int     reads        [PORTS];     // reads, by the selected pins with the selected clock running
  int     reads_known  [PORTS];     // reads with every bit known in the kit's model: the reads compared
  int     reads_x      [PORTS];     // reads with X bits from the kit's model
  int     writes       [PORTS];
  int     masked       [PORTS];     // writes under a mask that is neither all ones nor all zeros
  int     bist_reads   [PORTS];     // reads through the BIST pins
  int     same_address;             // 2P: port B reads the address that port A writes at the same edge
  int     other_address;            // 2P: port B reads another address than the one port A writes
  int     after_write;              // reads of the word written at the edge before, by either port
  int     switches     [PORTS];     // changes of BIST_EN
  int     mismatches   [PORTS];     // cycles with a known bit of the kit's model that differs
  int     hidden_x     [PORTS];     // cycles with an X bit of the kit's model that the bench's model knows
  int     rule_breaks  [PORTS];     // accesses within QUIET edges of a change of BIST_EN
  int     reported;
  logic [7:0] read_address [PORTS]; // the last read of each port, for the reports of held data
  int         read_cycle   [PORTS];

  // TRAFFIC STATE
  int          quiet      [PORTS];  // edges left with every enable of the port low; BIST_EN changes at QUIET
  bit          flip       [PORTS];  // whether BIST_EN of the port changes in its quiet edges
  int          last_switch[2];      // cycle of the last change of a BIST_EN, by memory
  logic [QUIET-1:0] accessed [2];   // accesses at the last QUIET edges, by memory
  logic [7:0]  history_2p [8];      // addresses written lately
  logic [7:0]  history_1p [8];
  logic [7:0]  last_write_2p = 0;   // address written at the edge before, by either port of the 2P
  bit          wrote_2p = 0;
  logic [7:0]  last_write_1p = 0;
  bit          wrote_1p = 0;

  function automatic int memory_of(int p);
    return p < 2 ? 0 : 1;
  endfunction

  function automatic pins_t selected(int p);
    return bist_en[p] ? bist[p] : func[p];
  endfunction

  function automatic bit clocked(int p);
    return bist_en[p] ? bist_run[p] : func_run[p];
  endfunction

  function automatic bit is_masked(logic [63:0] bm, int width);
    logic [63:0] ones = width == 64 ? '1 : (64'd1 << width) - 1;
    return (bm & ones) != ones && (bm & ones) != 0;
  endfunction

  // COMPARISON
  function automatic void compare(int p, logic [63:0] kit, logic [63:0] bench, bit read);
    int differ = 0;
    int hidden = 0;
    int unknown = 0;
    for (int i = 0; i < WIDTH[p]; i++) begin
      if ($isunknown(kit[i])) begin
        unknown++;
        if (!$isunknown(bench[i]))
          hidden++;
      end else if (bench[i] !== kit[i]) begin
        differ++;
      end
    end
    compared[p]++;
    if (read) begin
      if (unknown == 0)
        reads_known[p]++;
      else
        reads_x[p]++;
    end
    if (differ != 0)
      mismatches[p]++;
    if (hidden != 0)
      hidden_x[p]++;
    if ((differ != 0 || hidden != 0) && reported < REPORT) begin
      reported++;
      $display("MISMATCH cycle %0d %s %s of address %0d at cycle %0d: kit %h bench %h (%0d bits differ, %0d X of the kit known)",
               cycles, PORT_NAME[p], read ? "read" : "data held from the read", read_address[p], read_cycle[p],
               WIDTH[p] == 64 ? kit : {32'd0, kit[31:0]}, WIDTH[p] == 64 ? bench : {32'd0, bench[31:0]},
               differ, hidden);
    end
  endfunction

  // What the last rising edge did, by port, and the comparison of its outputs
  task automatic observe();
    bit       wrote_now_2p = 0;
    bit       wrote_now_1p = 0;
    logic [7:0] written_now_2p = 0;
    logic [7:0] written_now_1p = 0;
    logic [7:0] write_a = 0;
    bit       write_a_on = 0;
    bit       access_now [2] = '{0, 0};
    for (int p = 0; p < PORTS; p++) begin
      pins_t pins = selected(p);
      bit    access = clocked(p) && pins.men === 1'b1;
      bit    read   = access && pins.ren === 1'b1;
      bit    write  = access && pins.wen === 1'b1;
      logic [63:0] kit   = p == 0 ? kit_2p_a : p == 1 ? kit_2p_b : kit_1p;
      logic [63:0] bench = p == 0 ? bench_2p_a : p == 1 ? bench_2p_b : bench_1p;
      if (access && cycles - last_switch[memory_of(p)] <= QUIET)
        rule_breaks[p]++;
      if (access)
        access_now[memory_of(p)] = 1;
      if (read) begin
        reads[p]++;
        read_address[p] = pins.addr;
        read_cycle[p] = cycles;
        if (bist_en[p])
          bist_reads[p]++;
        if (p < 2 ? wrote_2p && pins.addr == last_write_2p : wrote_1p && pins.addr == last_write_1p)
          after_write++;
        if (p == 1 && write_a_on && pins.addr == write_a)
          same_address++;
        if (p == 1 && write_a_on && pins.addr != write_a)
          other_address++;
      end
      if (write) begin
        writes[p]++;
        if (is_masked(pins.bm, WIDTH[p]))
          masked[p]++;
        if (p == 0) begin
          write_a = pins.addr;
          write_a_on = 1;
        end
        if (p < 2) begin
          wrote_now_2p = 1;
          written_now_2p = pins.addr;
        end else begin
          wrote_now_1p = 1;
          written_now_1p = pins.addr;
        end
      end
      compare(p, kit, bench, read);
    end
    for (int m = 0; m < 2; m++)
      accessed[m] = (accessed[m] << 1) | access_now[m];
    wrote_2p = wrote_now_2p;
    last_write_2p = written_now_2p;
    wrote_1p = wrote_now_1p;
    last_write_1p = written_now_1p;
  endtask

  // NEXT PINS
  function automatic pins_t random_pins();
    pins_t pins;
    pins.men  = draw() & 1;
    pins.wen  = draw() & 1;
    pins.ren  = draw() & 1;
    pins.addr = draw();
    pins.din  = draw();
    pins.bm   = draw();
    return pins;
  endfunction

  function automatic logic [7:0] remembered(bit two_port);
    return two_port ? history_2p[below(8)] : history_1p[below(8)];
  endfunction

  function automatic void remember(bit two_port, logic [7:0] address);
    if (two_port)
      history_2p[below(8)] = address;
    else
      history_1p[below(8)] = address;
  endfunction

  // One port's operation: weights of idle, read, write, write-through and enable alone, in percent
  function automatic pins_t operation(int p, int unsigned w_idle, int unsigned w_read, int unsigned w_write,
                                      int unsigned w_through);
    pins_t       pins = random_pins();
    int unsigned kind = below(100);
    bit          two_port = p < 2;
    bit          wrote = two_port ? wrote_2p : wrote_1p;
    logic [7:0]  last = two_port ? last_write_2p : last_write_1p;
    int unsigned where = below(100);
    pins.bm = random_mask();
    if (kind < w_idle) begin
      pins.men = 0;
      return pins;
    end
    pins.men = 1;
    kind -= w_idle;
    if (kind < w_read) begin
      pins.wen = 0;
      pins.ren = 1;
      // back to back after a write, a word written earlier, or any word
      if (where < 30 && wrote)
        pins.addr = last;
      else if (where < 65)
        pins.addr = remembered(two_port);
    end else if (kind < w_read + w_write + w_through) begin
      pins.wen = 1;
      pins.ren = kind >= w_read + w_write;
      if (where < 40)
        pins.addr = remembered(two_port);
      else
        remember(two_port, pins.addr);
    end else begin
      pins.wen = 0;
      pins.ren = 0;
    end
    return pins;
  endfunction

  task automatic drive();
    bit    start_2p = cycles >= 256 && !quiet[0] && chance(2);
    bit    start_1p = cycles >= 256 && !quiet[2] && chance(2);
    int    which = below(3);
    pins_t next [PORTS];
    // a change of BIST_EN: every enable of the macro low for QUIET edges on each side
    for (int p = 0; p < PORTS; p++)
      if (p < 2 ? start_2p : start_1p) begin
        quiet[p] = 2 * QUIET;
        flip[p] = p < 2 ? which == 2 || which == p : 1;
      end
    for (int p = 0; p < PORTS; p++) begin
      if (cycles < 256 && p != 1) begin
        // fill: port A of each memory writes every word but the top 16, with its whole mask
        next[p] = random_pins();
        next[p].men = cycles < 240;
        next[p].wen = 1;
        next[p].ren = chance(20);
        next[p].addr = cycles;
        next[p].bm = '1;
      end else if (p == 0) begin
        next[p] = operation(p, 15, 20, 45, 10);
      end else if (p == 1) begin
        next[p] = operation(p, 20, 55, 10, 5);
        // port B reads the word that port A writes at the same edge
        if (next[p].ren && !next[p].wen && next[0].men && next[0].wen && chance(30))
          next[p].addr = next[0].addr;
      end else begin
        next[p] = operation(p, 10, 40, 30, 10);
      end
    end
    // two writes of one address at one edge are left undefined by the datasheet
    if (next[0].men && next[0].wen && next[1].men && next[1].wen && next[0].addr == next[1].addr)
      next[1].addr = next[0].addr ^ 8'd1;
    for (int p = 0; p < PORTS; p++) begin
      bit    run = cycles < 256 || chance(88);
      pins_t other = random_pins();
      if (quiet[p] != 0) begin
        next[p].men = 0;
        other.men = 0;
        if (quiet[p] == QUIET && flip[p]) begin
          bist_en[p] = ~bist_en[p];
          switches[p]++;
          if (accessed[memory_of(p)] != 0)
            rule_breaks[p]++;
          last_switch[memory_of(p)] = cycles;
        end
        quiet[p]--;
      end
      if (bist_en[p]) begin
        bist[p] = next[p];
        func[p] = other;
        bist_run[p] = run;
        func_run[p] = chance(50);
      end else begin
        func[p] = next[p];
        bist[p] = other;
        func_run[p] = run;
        bist_run[p] = chance(50);
      end
    end
  endtask

  // RUN
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycle_limit));
    state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    if (state == 0)
      state = 1;
    repeat (8) void'(draw());
    for (int i = 0; i < 8; i++) begin
      history_2p[i] = 8'd240 + i;
      history_1p[i] = 8'd248 + i;
    end
    for (int p = 0; p < PORTS; p++) begin
      quiet[p] = 0;
      flip[p] = 0;
      read_address[p] = 0;
      read_cycle[p] = -1;
    end
    for (int m = 0; m < 2; m++) begin
      last_switch[m] = -1000;
      accessed[m] = '0;
    end
    @(negedge clk);
    drive();
    for (cycles = 1; cycles <= cycle_limit; cycles++) begin
      @(negedge clk);
      observe();
      drive();
    end
    summary();
    $finish;
  end

  task automatic summary();
    int  total_known = 0;
    int  total_bad = 0;
    bit  failed;
    for (int p = 0; p < PORTS; p++) begin
      $display("PORT %s: %0d cycles compared, %0d reads (%0d through BIST pins), %0d compared, %0d with X from the kit, %0d writes (%0d masked), %0d BIST_EN changes, %0d mismatches, %0d hidden X, %0d rule breaks",
               PORT_NAME[p], compared[p], reads[p], bist_reads[p], reads_known[p], reads_x[p], writes[p],
               masked[p], switches[p], mismatches[p], hidden_x[p], rule_breaks[p]);
      total_known += reads_known[p];
      total_bad += mismatches[p] + hidden_x[p] + rule_breaks[p];
    end
    $display("TRAFFIC 2P port B read the word port A wrote at the same edge %0d times and another word %0d times; %0d reads of the word written at the edge before",
             same_address, other_address, after_write);
    for (int m = 0; m < 2; m++) begin
      int first = m == 0 ? 0 : 2;
      int last = m == 0 ? 1 : 2;
      int known = 0, x = 0, bad = 0, hidden = 0, breaks = 0;
      for (int p = first; p <= last; p++) begin
        known += reads_known[p];
        x += reads_x[p];
        bad += mismatches[p];
        hidden += hidden_x[p];
        breaks += rule_breaks[p];
      end
      $display("MEMORY %s: %0d cycles, %0d reads compared, %0d reads with X from the kit, %0d mismatches, %0d hidden X, %0d rule breaks",
               m == 0 ? "2P 256x32" : "1P 256x64", cycle_limit, known, x, bad, hidden, breaks);
      if (known == 0)
        total_bad++;
    end
    failed = total_bad != 0 || total_known == 0;
    if (failed)
      $error("SRAM MODEL COMPARE FAIL seed %0d: %0d cycles a memory, %0d reads compared, %0d mismatches, %0d hidden X, %0d rule breaks",
             seed, cycle_limit, total_known, mismatches[0] + mismatches[1] + mismatches[2],
             hidden_x[0] + hidden_x[1] + hidden_x[2], rule_breaks[0] + rule_breaks[1] + rule_breaks[2]);
    else
      $display("SRAM MODEL COMPARE PASS seed %0d: %0d cycles a memory, %0d reads compared, 0 mismatches, 0 hidden X, 0 rule breaks",
               seed, cycle_limit, total_known);
  endtask

endmodule
