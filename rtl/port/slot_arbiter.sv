// P0 slot choice, desc_ready, aging ticks and memory initialisation.
module slot_arbiter #(
  parameter int SUBSCRIBERS = 16
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       memory_hold,

  // REQUESTS
  input  logic       descriptor,      // P0 input register holds a descriptor
  input  logic       access_waiting,
  input  logic       age_tick,
  input  logic       check_waiting,
  input  logic       sweep_active,

  // SLOT
  output logic       take_descriptor,
  output logic       take_access,
  output logic       take_aging,
  output logic       take_check,
  output logic [1:0] age_level,       // 0 leaf, 1 subscriber, 2 class, 3 port
  output logic [7:0] age_index,

  // STATUS
  output logic       desc_ready,
  output logic       init_active,
  output logic [7:0] init_address,
  output logic       work_pending
);

  // INITIALISATION
  logic init_clk;

  clock_gate u_init_gate (
    .clk         (clk),
    .enable      (init_active),
    .test_enable (test_enable),
    .gated_clk   (init_clk)
  );

  always_ff @(posedge init_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active  <= 1'b1;
      init_address <= '0;
    end else begin
      init_address <= init_address + 8'd1;
      if (init_address == 8'd255)
        init_active <= 1'b0;
    end
  end

  // AGING TICKS
  logic [3:0] pending;
  logic       pending_clk;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (age_tick | take_aging),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n)
      pending <= '0;
    else if (age_tick && !take_aging && pending != 4'd15)
      pending <= pending + 4'd1;
    else if (take_aging && !age_tick)
      pending <= pending - 4'd1;
  end

  // SLOT CHOICE
  // A free slot goes to a register access, then to aging, then to a check.
  // A slot forced for a starved check goes to the check, unless a register
  // access has waited 32 cycles.
  logic       open_slot;
  logic       check_slot;
  logic       access_due;
  logic [3:0] forced;
  logic       check_reserved;

  assign open_slot       = ~descriptor & ~init_active & ~memory_hold;
  assign check_slot      = forced[3] & check_reserved & check_waiting & ~access_due;
  assign take_descriptor = descriptor;
  assign take_access     = open_slot & access_waiting & ~check_slot;
  assign take_aging      = open_slot & ~access_waiting & (pending != 4'd0) & ~check_slot;
  assign take_check      = open_slot & check_waiting & (check_slot | (~access_waiting & (pending == 4'd0)));

  // AGING WALK
  logic walk_clk;

  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (take_aging),
    .test_enable (test_enable),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      age_level <= 2'd0;
      age_index <= '0;
    end else begin
      age_index <= age_index + 8'd1;
      case (age_level)
        2'd0: if (age_index == 8'd255) begin
          age_level <= 2'd1;
          age_index <= '0;
        end
        2'd1: if (age_index == 8'(SUBSCRIBERS - 1)) begin
          age_level <= 2'd2;
          age_index <= '0;
        end
        2'd2: if (age_index == 8'd3) begin
          age_level <= 2'd3;
          age_index <= '0;
        end
        default: begin
          age_level <= 2'd0;
          age_index <= '0;
        end
      endcase
    end
  end

  // CHECKS THAT WAIT
  // The checks of a sweep take free slots. Once they have waited 4,095
  // cycles in all without one, every later check of the same sweep asks
  // for a forced slot, so that a port kept full still releases its leaves.
  // The count starts again with each sweep.
  logic [11:0] check_wait;
  logic        check_clk;
  logic        check_starved;

  assign check_starved = &check_wait;

  clock_gate u_check_gate (
    .clk         (clk),
    .enable      ((check_waiting & ~take_check & ~check_starved) | (~sweep_active & (check_wait != 12'd0))),
    .test_enable (test_enable),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n)
      check_wait <= '0;
    else if (!sweep_active)
      check_wait <= '0;
    else
      check_wait <= check_wait + 12'd1;
  end

  // FORCED SLOTS
  // A low desc_ready in cycle c leaves P0 free in cycle c + 3. No new
  // request is made until that slot has been used, so one low cycle is
  // given per need. A request is made for a register access that has
  // waited 32 cycles first. When eight aging ticks are pending and a
  // starved check waits as well, the requests alternate between them, so
  // that neither can take every forced slot.
  logic [5:0] access_wait;
  logic       wait_clk;
  logic       force_slot;
  logic       aging_due;
  logic       check_due;
  logic       for_check;
  logic       check_turn;

  clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (access_waiting | (access_wait != 6'd0)),
    .test_enable (test_enable),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge wait_clk or negedge rst_n) begin
    if (!rst_n)
      access_wait <= '0;
    else if (!access_waiting || take_access)
      access_wait <= '0;
    else if (!init_active && access_wait != 6'd32)
      access_wait <= access_wait + 6'd1;
  end

  assign access_due = access_waiting & (access_wait == 6'd32);
  assign aging_due  = pending >= 4'd8;
  assign check_due  = check_waiting & check_starved;
  assign force_slot = (forced == 4'd0) & ~init_active & (access_due | aging_due | check_due);
  assign for_check  = check_due & ~access_due & (~aging_due | check_turn);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forced         <= '0;
      desc_ready     <= 1'b0;
      check_turn     <= 1'b0;
      check_reserved <= 1'b0;
    end else begin
      forced     <= {forced[2:0], force_slot};
      desc_ready <= ~force_slot & ~(init_active & init_address != 8'd255);
      if (force_slot) begin
        check_reserved <= for_check;
        if (for_check)
          check_turn <= 1'b0;
        else if (aging_due & ~access_due)
          check_turn <= 1'b1;
      end else if (forced[3]) begin
        check_reserved <= 1'b0;
      end
    end
  end

  assign work_pending = init_active | (pending != 4'd0) | (forced != 4'd0);

  // CHECKS
  logic live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      live <= 1'b0;
    else
      live <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (live) begin
      assert (!(forced[3] && descriptor));
      assert (!(init_active && descriptor));
      assert (!(take_descriptor && (take_access || take_aging || take_check)));
      assert (!(take_access && (take_aging || take_check)) && !(take_aging && take_check));
      assert (!(check_slot && open_slot && !take_check));
    end
  end

endmodule
