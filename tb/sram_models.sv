package sram_check_pkg;

  // FAULT
  // A read of fault_address returns fault_ones set, in every memory whose instance name holds fault_scope.
  bit          fault_on = 0;
  string       fault_scope = "";     // empty for every memory
  int          fault_address = 0;
  logic [63:0] fault_ones = '0;
  int          fault_serial = 0;

  // ACCESSES AND PIN RULES
  bit          checking = 0;         // set by the bench once reset has acted
  longint      accesses = 0;
  int          violations = 0;
  string       first_violation = "";

  function automatic void set_fault(string scope, int address, logic [63:0] ones);
    fault_scope   = scope;
    fault_address = address;
    fault_ones    = ones;
    fault_on      = 1;
    fault_serial++;
  endfunction

  function automatic void clear_fault();
    fault_on = 0;
    fault_serial++;
  endfunction

  function automatic bit in_scope(string name);
    int width = fault_scope.len();
    if (width == 0)
      return 1;
    for (int i = 0; i + width <= name.len(); i++)
      if (name.substr(i, i + width - 1) == fault_scope)
        return 1;
    return 0;
  endfunction

  function automatic void violation(string message);
    if (!checking)
      return;
    violations++;
    if (violations == 1)
      first_violation = message;
  endfunction

endpackage

module sram_model #(
  parameter int WIDTH = 32,
  parameter int PORTS = 2
) (
  input  logic [PORTS-1:0]            clk,
  input  logic [PORTS-1:0]            enable,
  input  logic [PORTS-1:0]            write,
  input  logic [PORTS-1:0]            read,
  input  logic [PORTS-1:0][7:0]       address,
  input  logic [PORTS-1:0][WIDTH-1:0] data_in,
  input  logic [PORTS-1:0][WIDTH-1:0] mask,      // 1 writes the bit
  output logic [PORTS-1:0][WIDTH-1:0] data_out,
  input  logic [PORTS-1:0]            bist_select,
  input  logic [PORTS-1:0]            bist_clk,
  input  logic [PORTS-1:0]            bist_enable,
  input  logic [PORTS-1:0]            bist_write,
  input  logic [PORTS-1:0]            bist_read,
  input  logic [PORTS-1:0][7:0]       bist_address,
  input  logic [PORTS-1:0][WIDTH-1:0] bist_data_in,
  input  logic [PORTS-1:0][WIDTH-1:0] bist_mask
);

  logic [WIDTH-1:0] memory [256];
  string            name;
  real              period_ns = 7.5;
  int               fault_serial = -1;
  bit               faulty = 0;

  initial begin
    name = $sformatf("%m");
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  function automatic logic [WIDTH-1:0] read_word(logic [7:0] at);
    logic [WIDTH-1:0] word = memory[at];
    if (fault_serial != sram_check_pkg::fault_serial) begin
      fault_serial = sram_check_pkg::fault_serial;
      faulty = sram_check_pkg::in_scope(name);
    end
    if (sram_check_pkg::fault_on && faulty && int'(at) == sram_check_pkg::fault_address)
      word = word | sram_check_pkg::fault_ones[WIDTH-1:0];
    return word;
  endfunction

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic             port_clk;
    logic             port_enable;
    logic             port_write;
    logic             port_read;
    logic [7:0]       port_address;
    logic [WIDTH-1:0] port_data;
    logic [WIDTH-1:0] port_mask;
    logic [WIDTH-1:0] written;
    logic [WIDTH-1:0] port_out;
    realtime          last_access = -1.0e9;
    realtime          last_change = -1.0e9;

    // BIST_EN selects every pin of the port, its clock included
    assign port_clk     = bist_select[p] ? bist_clk[p] : clk[p];
    assign port_enable  = bist_select[p] ? bist_enable[p] : enable[p];
    assign port_write   = bist_select[p] ? bist_write[p] : write[p];
    assign port_read    = bist_select[p] ? bist_read[p] : read[p];
    assign port_address = bist_select[p] ? bist_address[p] : address[p];
    assign port_data    = bist_select[p] ? bist_data_in[p] : data_in[p];
    assign port_mask    = bist_select[p] ? bist_mask[p] : mask[p];
    assign written      = (memory[port_address] & ~port_mask) | (port_data & port_mask);
    assign data_out[p]  = port_out;

    always @(posedge port_clk) begin
      if (port_enable) begin
        sram_check_pkg::accesses++;
        if ($realtime - last_change < 1.5 * period_ns)
          sram_check_pkg::violation($sformatf("%s port %0d accessed in the cycle after BIST_EN changed", name, p));
        last_access = $realtime;
        if (port_write) begin
          memory[port_address] <= written;
          if (port_read)
            port_out <= written;
        end else if (port_read) begin
          port_out <= read_word(port_address);
        end
      end
    end

    // The datasheet wants every enable low in the cycle before and the cycle after BIST_EN changes.
    always @(bist_select[p]) begin
      if ($realtime == last_access)
        sram_check_pkg::violation($sformatf("%s port %0d accessed in the cycle before BIST_EN changed", name, p));
      last_change = $realtime;
    end
  end

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  sram_model #(
    .WIDTH (32),
    .PORTS (2)
  ) u_model (
    .clk          ({B_CLK, A_CLK}),
    .enable       ({B_MEN, A_MEN}),
    .write        ({B_WEN, A_WEN}),
    .read         ({B_REN, A_REN}),
    .address      ({B_ADDR, A_ADDR}),
    .data_in      ({B_DIN, A_DIN}),
    .mask         ({B_BM, A_BM}),
    .data_out     ({B_DOUT, A_DOUT}),
    .bist_select  ({B_BIST_EN, A_BIST_EN}),
    .bist_clk     ({B_BIST_CLK, A_BIST_CLK}),
    .bist_enable  ({B_BIST_MEN, A_BIST_MEN}),
    .bist_write   ({B_BIST_WEN, A_BIST_WEN}),
    .bist_read    ({B_BIST_REN, A_BIST_REN}),
    .bist_address ({B_BIST_ADDR, A_BIST_ADDR}),
    .bist_data_in ({B_BIST_DIN, A_BIST_DIN}),
    .bist_mask    ({B_BIST_BM, A_BIST_BM})
  );

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  sram_model #(
    .WIDTH (64),
    .PORTS (1)
  ) u_model (
    .clk          (A_CLK),
    .enable       (A_MEN),
    .write        (A_WEN),
    .read         (A_REN),
    .address      (A_ADDR),
    .data_in      (A_DIN),
    .mask         (A_BM),
    .data_out     (A_DOUT),
    .bist_select  (A_BIST_EN),
    .bist_clk     (A_BIST_CLK),
    .bist_enable  (A_BIST_MEN),
    .bist_write   (A_BIST_WEN),
    .bist_read    (A_BIST_REN),
    .bist_address (A_BIST_ADDR),
    .bist_data_in (A_BIST_DIN),
    .bist_mask    (A_BIST_BM)
  );

endmodule
