import shaper_model_pkg::*;
import shaper_bench_pkg::*;

class shaper_bench;

  localparam int CAL_LEAF = 255;      // port 0 leaf used to read back the time base
  localparam int MAX_ERRORS = 20;
  localparam int BIST_CYCLES = 2568;  // from the rise of bist_start to that of bist_done

  virtual shaper_if vif;

  // BENCH STATE
  string     test_name = "workload";
  longint    cycle = 0;
  int        errors = 0;
  string     first_error = "";
  bit        finished = 0;
  int unsigned random_state = 32'h1234_5678;

  port_model model[4];
  int unsigned model_age_interval = 1800;

  offer_t    offers[4][$];
  expect_t   expected[4][$];
  record_t   records[$];
  read_watch watches[$];
  trace_write_t trace_writes[$];

  bit        trace_on = 1;
  bit        checks_on = 0;           // output checks start once reset has acted
  bit        in_reset = 0;
  longint    reset_release_cycle = 0;
  bit        init_seen = 1;
  longint    init_cycle = 0;
  bit        expect_bist_idle = 1;
  int        core_resets = 0;
  bit        counters_in_bist = 0;        // counter accesses have no determined outcome
  bit        memory_unknown = 0;          // a stopped memory BIST left words that the model does not follow

  // time base: base(c) = c + offset for c >= start of the latest segment
  longint    segment_start[$];
  longint    segment_offset[$];
  bit        time_known = 0;

  // latency and throughput
  longint    latency_min = 1 << 30;
  longint    latency_max = 0;
  longint    descriptors_taken[4] = '{0, 0, 0, 0};
  longint    last_taken[4] = '{-1000, -1000, -1000, -1000};
  longint    free_slots[4] = '{0, 0, 0, 0};
  longint    aging_ticks = 0;         // at the model's AGE_INTERVAL
  int        tick_phase = 0;
  longint    calibration_taken = -1;
  int        refused_by_level[4] = '{0, 0, 0, 0};
  int        releases_seen = 0;
  int        yellow_seen = 0;
  int        green_seen = 0;
  int        await_refused = 0;
  int        retry_taken = 0;
  int        green_count[4][256];
  longint    retry_sent[4][256];      // last eligible retry frame
  longint    recovery_seen[4][256];   // last liveness sample with the path out of deficit

  // release liveness: first sample at which a HELD leaf's path had no deficit
  bit        liveness_on = 1;
  longint    recovered_cycle[4][256];
  longint    recovered_free[4][256];
  bit        liveness_reported[4][256];

  // forced slots: cycles with desc_ready low after initialisation
  longint    ready_low_count[4] = '{0, 0, 0, 0};
  longint    first_ready_low[4] = '{-1, -1, -1, -1};
  longint    case_released[4][$];     // release records of a full-port case's leaves, in the case's order
  int        case_turn = 0;           // port whose case writes its leaves next

  // queue manager view per leaf
  bit        qm_blocked[4][256];
  bit        qm_retry[4][256];
  longint    qm_release_cycle[4][256];

  // TRAFFIC SETTINGS
  localparam int TRAFFIC_OFF       = 0;
  localparam int TRAFFIC_RANDOM    = 1;
  localparam int TRAFFIC_WORKLOAD  = 2;
  localparam int TRAFFIC_SATURATE  = 3;
  localparam int TRAFFIC_ROTATE    = 4;

  int        traffic_mode[4] = '{0, 0, 0, 0};
  int        traffic_leaves[4][$];
  int        gap_low[4] = '{0, 0, 0, 0};
  int        gap_high[4] = '{0, 0, 0, 0};
  int        length_low[4] = '{64, 64, 64, 64};
  int        length_high[4] = '{64, 64, 64, 64};
  int        retry_percent[4] = '{0, 0, 0, 0};
  bit        skip_blocked[4] = '{1, 1, 1, 1};
  int        pattern_distance[4] = '{1, 1, 1, 1};
  int        rotation[4] = '{0, 0, 0, 0};

  // REPORTING
  function void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS && !finished) begin
      finished = 1;
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
      $finish;
    end
  endfunction

  // Ends the run at once, for a fault after which the test can't go on.
  function void abort(string message);
    fail(message);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
      $finish;
    end
  endfunction

  function int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  // TIME BASE
  function int unsigned time_base(longint at_cycle);
    for (int i = segment_start.size() - 1; i >= 0; i--)
      if (at_cycle >= segment_start[i])
        return int'(at_cycle + segment_offset[i]);
    return 0;
  endfunction

  function int unsigned operation_time(longint at_cycle);
    return time_base(at_cycle) & 32'h000F_FFFF;
  endfunction

  // MODEL REGISTER VIEW
  function bit counter_space(int unsigned address);
    return address >= 32'h4000 && address < 32'h4800;
  endfunction

  function bit frame_counter(int unsigned address);
    return counter_space(address) && ((address >> 8) & 1) == 0;
  endfunction

  function int unsigned model_value(int unsigned address);
    if (address >= 32'h8000)
      return model[(address >> 13) & 3].read(address & 32'h1FFF);
    if (address >= 32'h4000) begin
      if (address >= 32'h4800)
        return 0;
      return model[(address >> 9) & 3].counter_read((address >> 8) & 1, address & 255);
    end
    case (address)
      0: return BLOCK_ID;
      2: return model_age_interval;
      3: return 1;
      default: return 0;
    endcase
  endfunction

  // Partition state that aging rewrites can't be predicted while aging runs.
  function bit aged_state(int unsigned address);
    int unsigned local_address = address & 32'h1FFF;
    if (address < 32'h8000)
      return 0;
    if (local_address >= 32'h0200 && local_address < 32'h0400)
      return 1;
    if (local_address >= 32'h0400 && local_address < 32'h0548 && (local_address & 7) >= 2 && (local_address & 7) <= 4)
      return 1;
    return 0;
  endfunction

  function void model_write(int unsigned address, int unsigned data);
    int port;
    if (address >= 32'h8000) begin
      model[(address >> 13) & 3].write(address & 32'h1FFF, data);
    end else if (counter_space(address)) begin
      port = (address >> 9) & 3;
      model[port].counter_write((address >> 8) & 1, address & 255, data);
    end else if (address == 2) begin
      model_age_interval = data & 32'hFFFF;
    end
  endfunction

  // Byte count of the leaf beside a frame counter's value, from which a frame counter read takes its capture
  function int unsigned pair_bytes(int unsigned address);
    if (!frame_counter(address))
      return 0;
    return model[(address >> 9) & 3].oam_bytes[address & 255];
  endfunction

  function void add_watch_value(read_watch watch);
    watch.values.push_back(model_value(watch.address));
    watch.pair.push_back(pair_bytes(watch.address));
    watch.resets.push_back(core_resets);
  endfunction

  function void update_watches();
    foreach (watches[i]) begin
      if (watches[i].closed)
        continue;
      if (model_value(watches[i].address) != watches[i].values[$] ||
          pair_bytes(watches[i].address) != watches[i].pair[$] || core_resets != watches[i].resets[$])
        add_watch_value(watches[i]);
    end
  endfunction

  // The frame count that a read returned places its split among the model's values, and the byte count
  // beside it becomes the port's capture. A read answered from before a core reset lost its capture to it.
  function void take_capture(read_watch watch);
    int p = (watch.address >> 9) & 3;
    for (int i = watch.values.size() - 1; i >= 0; i--) begin
      if (watch.values[i] == watch.read_data) begin
        if (watch.resets[i] == core_resets)
          model[p].frame_read(watch.address & 255, watch.pair[i]);
        return;
      end
    end
  endfunction

  // MEMORY BIST
  // The strip's hold releases every capture, from the cycle before BIST_EN rises to the cycle after it falls.
  function void counters_bist(bit active);
    counters_in_bist = active;
    foreach (model[p])
      model[p].set_hold(active);
    update_watches();
  endfunction

  // RECORD PROCESSING
  function string path_text(int port);
    string text = " model after the operation:";
    for (int level = 0; level < 4; level++)
      text = {text, $sformatf(" L%0d(node %0d C %0d E %0d)", level, model[port].path_node[level],
                               model[port].path_committed[level], model[port].path_excess[level])};
    return text;
  endfunction

  function void process_record(record_t record);
    result_t expected_result;
    int unsigned t;
    int p = record.port;
    if (memory_unknown) begin
      recovered_cycle[p][record.index] = -1;
      return;
    end
    if (record.kind == 0) begin
      t = operation_time(record.taken);
      expected_result = model[p].descriptor(record.index, record.length, record.retry, t);
      if (trace_on)
        $display("TRACE OP port=%0d time=%0d kind=desc leaf=%0d len=%0d retry=%0d held=%0d color=%0d level=%0d",
                 p, t, record.index, record.length, record.retry, record.held, record.color, record.level);
      if (record.held != expected_result.held || record.color != expected_result.color ||
          record.level != expected_result.level)
        fail($sformatf("%s port %0d leaf %0d taken %0d time %0d len %0d retry %0d hold state %0d: expected held %0d color %0d level %0d, got held %0d color %0d level %0d;%s",
                       test_name, p, record.index, record.taken, t, record.length, record.retry,
                       expected_result.hold_before, expected_result.held, expected_result.color,
                       expected_result.level, record.held, record.color, record.level, path_text(p)));
      if (record.held)
        refused_by_level[record.level & 3]++;
      else if (record.color)
        yellow_seen++;
      else
        green_seen++;
      if (!record.held && !record.color)
        green_count[p][record.index]++;
      if (expected_result.hold_before == AWAIT && !record.retry && record.held)
        await_refused++;
      if (expected_result.hold_before == AWAIT && record.retry && !record.held) begin
        retry_taken++;
        retry_sent[p][record.index] = record.taken;
      end
    end else begin
      t = operation_time(record.cycle - 10);
      if (trace_on)
        $display("TRACE OP port=%0d time=%0d kind=release leaf=%0d", p, t, record.index);
      if (model[p].hold[record.index] != HELD)
        fail($sformatf("%s port %0d leaf %0d release at cycle %0d time %0d: leaf is in hold state %0d, not HELD",
                       test_name, p, record.index, record.cycle, t, model[p].hold[record.index]));
      else if (!model[p].releasable(record.index, t))
        fail($sformatf("%s port %0d leaf %0d release at cycle %0d time %0d while level %0d is in deficit;%s",
                       test_name, p, record.index, record.cycle, t, model[p].path_level, path_text(p)));
      model[p].hold[record.index] = AWAIT;
      releases_seen++;
    end

    // A frame refused to a leaf that stays HELD leaves its wait running: a port kept full of such frames must
    // still release it.
    if (record.kind != 0 || expected_result.hold_before != HELD || expected_result.hold_after != HELD)
      recovered_cycle[p][record.index] = -1;
    update_watches();
  endfunction

  function void process_records();
    while (time_known && records.size() > 0)
      process_record(records.pop_front());
  endfunction

  // DESCRIPTOR DRIVERS
  function void generate_offer(int p);
    offer_t offer;
    int leaf;
    offer.calibration = 0;
    offer.retry = 0;
    case (traffic_mode[p])
      TRAFFIC_RANDOM, TRAFFIC_WORKLOAD: begin
        leaf = traffic_leaves[p][random_range(0, traffic_leaves[p].size() - 1)];
        for (int attempt = 0; attempt < 4 && skip_blocked[p] && qm_blocked[p][leaf]; attempt++)
          leaf = traffic_leaves[p][random_range(0, traffic_leaves[p].size() - 1)];
        offer.leaf = leaf;
        if (traffic_mode[p] == TRAFFIC_WORKLOAD)
          offer.gap = random_range(0, 9) == 0 ? 7 : 8;
        else
          offer.gap = random_range(gap_low[p], gap_high[p]);
        offer.length = random_range(length_low[p], length_high[p]);
        if (traffic_mode[p] == TRAFFIC_RANDOM && random_range(0, 19) == 0)
          offer.length = random_range(length_low[p], 16383);
        offer.retry = qm_retry[p][leaf] || random_range(0, 99) < retry_percent[p];
        qm_retry[p][leaf] = 0;
        offers[p].push_back(offer);
      end
      TRAFFIC_SATURATE: begin
        // same-leaf pair at the next distance, other leaves between
        int first = random_range(0, traffic_leaves[p].size() - 1);
        int distance = pattern_distance[p];
        offer.gap = 0;
        for (int i = 0; i <= distance; i++) begin
          int index = (i == 0 || i == distance) ? first : (first + i) % traffic_leaves[p].size();
          offer.leaf = traffic_leaves[p][index];
          offer.length = random_range(length_low[p], length_high[p]);
          offer.retry = qm_retry[p][offer.leaf];
          qm_retry[p][offer.leaf] = 0;
          offers[p].push_back(offer);
        end
        pattern_distance[p] = distance == 8 ? 1 : distance + 1;
        if (distance == 8) begin
          // three back to back
          offers[p].push_back(offer);
          offers[p].push_back(offer);
        end
      end
      TRAFFIC_ROTATE: begin
        // every leaf in turn in every cycle, refused frames included
        offer.leaf = traffic_leaves[p][rotation[p] % traffic_leaves[p].size()];
        rotation[p]++;
        offer.gap = 0;
        offer.length = random_range(length_low[p], length_high[p]);
        offer.retry = qm_retry[p][offer.leaf];
        qm_retry[p][offer.leaf] = 0;
        offers[p].push_back(offer);
      end
      default: ;
    endcase
  endfunction

  function void drive_step();
    logic [3:0]  valid_next;
    logic [31:0] leaf_next;
    logic [55:0] length_next;
    logic [3:0]  retry_next;
    valid_next  = 0;
    leaf_next   = 0;
    length_next = 0;
    retry_next  = 0;
    for (int p = 0; p < 4; p++) begin
      if (vif.desc_valid[p] && vif.desc_ready[p]) begin
        expect_t entry;
        entry.taken       = cycle;
        entry.leaf        = vif.desc_leaf[8*p +: 8];
        entry.length      = vif.desc_len[14*p +: 14];
        entry.retry       = vif.desc_retry[p];
        entry.calibration = offers[p].size() > 0 && offers[p][0].calibration;
        if (entry.calibration)
          calibration_taken = cycle;
        expected[p].push_back(entry);
        descriptors_taken[p]++;
        last_taken[p] = cycle;
        if (offers[p].size() > 0)
          void'(offers[p].pop_front());
      end else begin
        free_slots[p]++;
      end
      if (init_seen && !in_reset && vif.desc_ready[p] === 1'b0) begin
        ready_low_count[p]++;
        if (first_ready_low[p] < 0)
          first_ready_low[p] = cycle;
      end
      if (offers[p].size() == 0 && !in_reset)
        generate_offer(p);
      if (offers[p].size() > 0 && !write_pending(p)) begin
        if (offers[p][0].gap > 0) begin
          offers[p][0].gap--;
        end else begin
          valid_next[p] = 1;
          leaf_next[8*p +: 8] = offers[p][0].leaf;
          length_next[14*p +: 14] = offers[p][0].length;
          retry_next[p] = offers[p][0].retry;
        end
      end
    end
    vif.desc_valid <= valid_next;
    vif.desc_leaf  <= leaf_next;
    vif.desc_len   <= length_next;
    vif.desc_retry <= retry_next;
  endfunction

  // RESULT MONITOR
  function void monitor_step();
    for (int p = 0; p < 4; p++) begin
      record_t record;
      if (!checks_on)
        continue;
      if (!vif.res_valid[p]) begin
        if (vif.res_kind[p] || vif.res_index[8*p +: 8] != 0 || vif.res_level[2*p +: 2] != 0 || vif.res_color[p] || vif.res_held[p])
          fail($sformatf("port %0d result fields not 0 while res_valid is low", p));
      end else begin
        record.cycle = cycle;
        record.port  = p;
        record.kind  = vif.res_kind[p];
        record.index = vif.res_index[8*p +: 8];
        record.level = vif.res_level[2*p +: 2];
        record.color = vif.res_color[p];
        record.held  = vif.res_held[p];
        if (in_reset)
          fail($sformatf("port %0d record during core reset", p));
        if (record.kind == 0) begin
          if (expected[p].size() == 0) begin
            fail($sformatf("port %0d result for leaf %0d with no descriptor taken", p, record.index));
            continue;
          end
          record.taken  = expected[p][0].taken;
          record.length = expected[p][0].length;
          record.retry  = expected[p][0].retry;
          if (record.index != expected[p][0].leaf)
            fail($sformatf("port %0d result index %0d, expected leaf %0d taken in cycle %0d",
                           p, record.index, expected[p][0].leaf, record.taken));
          record.index = expected[p][0].leaf;
          if (cycle - record.taken < latency_min)
            latency_min = cycle - record.taken;
          if (cycle - record.taken > latency_max)
            latency_max = cycle - record.taken;
          if (cycle - record.taken != 10)
            fail($sformatf("port %0d leaf %0d latency %0d cycles", p, record.index, cycle - record.taken));
          void'(expected[p].pop_front());
          if (record.held)
            qm_blocked[p][record.index] = 1;
          if (record.color > 0 && record.held)
            fail($sformatf("port %0d leaf %0d refused with color 1", p, record.index));
          if (record.level != 0 && !record.held)
            fail($sformatf("port %0d leaf %0d eligible with level %0d", p, record.index, record.level));
        end else begin
          if (record.held || record.color || record.level != 0)
            fail($sformatf("port %0d release record of leaf %0d with nonzero fields", p, record.index));
          if (expected[p].size() > 0 && cycle - expected[p][0].taken >= 10)
            fail($sformatf("port %0d release record in the slot of leaf %0d taken in cycle %0d",
                           p, expected[p][0].leaf, expected[p][0].taken));
          qm_blocked[p][record.index] = 0;
          qm_retry[p][record.index] = 1;
          qm_release_cycle[p][record.index] = cycle;
        end
        records.push_back(record);
      end
      while (expected[p].size() > 0 && cycle - expected[p][0].taken > 12) begin
        fail($sformatf("port %0d leaf %0d taken in cycle %0d has no result", p,
                       expected[p][0].leaf, expected[p][0].taken));
        void'(expected[p].pop_front());
      end
    end
    process_records();
    check_watches();
    print_trace_writes();
    if (model_age_interval != 0) begin
      tick_phase++;
      if (tick_phase >= model_age_interval) begin
        tick_phase = 0;
        aging_ticks++;
      end
    end
    if (cycle % 32 == 0)
      sample_liveness();
    check_reset_outputs();
    check_memory_pins();
  endfunction

  // RELEASE LIVENESS
  // A sweep may have just passed the leaf when its path recovers. The release then waits for the rest of that
  // sweep, the next start (CHECK_INTERVAL after the last one, or that sweep's end if later), the next sweep up to
  // the leaf and the 32-cycle sampling step. A sweep steps over one leaf per cycle. A check that finds a free
  // slot takes it at once, so an idle port releases within CHECK_INTERVAL + 2 x 256 + 96 free slots. Aging goes
  // before a check in a free slot, so the count leaves out one slot for each aging tick since the path recovered
  // and 15 more for the ticks that may be pending then. In a full port the checks of a sweep wait 4,096 cycles in
  // all before each asks for a forced slot. These come 5 cycles apart. A slot forced for a starved check is kept
  // for it, but while eight aging ticks are pending the requests alternate between aging and the check, and a
  // register access that has waited 32 cycles goes before both. The next access waits 32 cycles again, so a check
  // waits for at most one aging and one access slot, 15 cycles. A full sweep therefore lasts at most
  // 256 + 4,096 + 15 x 256 cycles.
  localparam int FULL_SWEEP = 256 + 4096 + 15 * 256;

  function longint free_bound(int p);
    return model[p].check_interval + 2 * 256 + 96;
  endfunction

  function longint full_port_bound(int p);
    longint interval = model[p].check_interval;
    return (interval > FULL_SWEEP ? interval : FULL_SWEEP) + FULL_SWEEP + 96;
  endfunction

  function void sample_liveness();
    int unsigned t;
    if (!time_known || !liveness_on || in_reset || !checks_on || memory_unknown)
      return;
    t = operation_time(cycle - 10);
    for (int p = 0; p < 4; p++) begin
      for (int leaf = 0; leaf < 256; leaf++) begin
        if (model[p].hold[leaf] != HELD) begin
          recovered_cycle[p][leaf] = -1;
          continue;
        end
        if (!model[p].recovered(leaf, t)) begin
          recovered_cycle[p][leaf] = -1;
        end else if (recovered_cycle[p][leaf] < 0) begin
          recovered_cycle[p][leaf] = cycle;
          recovery_seen[p][leaf] = cycle;
          recovered_free[p][leaf] = free_slots[p] - aging_ticks;
        end else if ((free_slots[p] - aging_ticks - recovered_free[p][leaf] > free_bound(p) + 15 ||
                      cycle - recovered_cycle[p][leaf] > full_port_bound(p)) && !liveness_reported[p][leaf]) begin
          liveness_reported[p][leaf] = 1;
          fail($sformatf("%s port %0d leaf %0d still HELD %0d cycles (%0d free slots besides aging's) after its path recovered (time %0d)",
                         test_name, p, leaf, cycle - recovered_cycle[p][leaf],
                         free_slots[p] - aging_ticks - recovered_free[p][leaf],
                         operation_time(recovered_cycle[p][leaf] - 10)));
        end
      end
    end
  endfunction

  // RESET AND STATIC OUTPUTS
  function void check_reset_outputs();
    if (!checks_on)
      return;
    if ((in_reset || cycle <= reset_release_cycle + 256) && vif.desc_ready != 0)
      fail($sformatf("desc_ready %b during core reset or initialisation", vif.desc_ready));
    if (!in_reset && !init_seen) begin
      if (vif.desc_ready == 4'hF) begin
        init_seen = 1;
        init_cycle = cycle;
      end else if (cycle > reset_release_cycle + 256 + 24) begin
        init_seen = 1;
        fail($sformatf("desc_ready %b still low %0d cycles after core reset release", vif.desc_ready,
                       cycle - reset_release_cycle));
      end
    end
    if (expect_bist_idle && (vif.bist_done !== 1'b0 || vif.bist_fail !== 1'b0))
      fail($sformatf("bist_done %b bist_fail %b outside memory BIST", vif.bist_done, vif.bist_fail));
  endfunction

  // SRAM PIN RULES
  // The bench's SRAM models check the enables around each change of BIST_EN and count every access.
  int memory_violations = 0;

  function void check_memory_pins();
    if (sram_check_pkg::violations > memory_violations) begin
      fail($sformatf("%0d SRAM pin rule violations so far, first: %s", sram_check_pkg::violations,
                     sram_check_pkg::first_violation));
      memory_violations = sram_check_pkg::violations;
    end
  endfunction

  task clock_loop();
    forever begin
      @(posedge vif.clk);
      drive_step();
      monitor_step();
      cycle++;
    end
  endtask

  task management_loop();
    forever begin
      @(posedge vif.mclk);
      if (checks_on && !vif.mrst_n && vif.reg_ack !== 1'b0)
        fail("reg_ack high during management reset");
    end
  endtask

  // TRACE OF REGISTER WRITES
  // A write to a quiet port keeps it quiet until its trace line is out, so that the line's place among the
  // port's results is exact.
  function bit write_pending(int p);
    foreach (trace_writes[i])
      if (trace_writes[i].port == p && last_taken[p] < trace_writes[i].request)
        return 1;
    return 0;
  endfunction

  function void print_trace_writes();
    while (trace_writes.size() > 0 && cycle >= trace_writes[0].ack + 20) begin
      trace_write_t entry = trace_writes.pop_front();
      if (trace_on && last_taken[entry.port] < entry.request)
        $display("TRACE WRITE addr=0x%04h data=0x%08h", entry.address, entry.data);
    end
  endfunction

  // READ CHECKS
  function void check_watches();
    while (watches.size() > 0 && watches[0].answered && cycle >= watches[0].deadline) begin
      read_watch watch = watches.pop_front();
      bit found = 0;
      foreach (watch.values[i])
        if (watch.values[i] == watch.read_data)
          found = 1;
      if (!found)
        fail($sformatf("%s read 0x%04h%s: got 0x%08h, expected 0x%08h%s", test_name, watch.address, watch.label,
                       watch.read_data, watch.values[0],
                       watch.values.size() > 1 ? $sformatf(" (or any of %0d later values up to 0x%08h)",
                                                            watch.values.size() - 1, watch.values[$]) : ""));
    end
  endfunction

  // REGISTER PORT MASTER
  bit     register_busy = 0;
  bit     register_abandon = 0;
  bit     register_abandoned = 0;
  longint request_cycle = 0;
  longint ack_cycle = 0;
  longint management_reset_cycle = 0;
  int unsigned last_read = 0;

  task register_access(input bit write, input int unsigned address, input int unsigned data,
                                 output int unsigned read_data);
    int guard = 0;
    while (register_busy)
      @(posedge vif.mclk);
    register_busy = 1;
    register_abandoned = 0;
    @(posedge vif.mclk);
    while (vif.reg_ack !== 1'b0) begin
      @(posedge vif.mclk);
      if (++guard > 2000)
        abort("reg_ack stays high before a new request");
    end
    vif.reg_write <= write;
    vif.reg_addr  <= address[15:0];
    vif.reg_wdata <= data;
    vif.reg_req   <= 1;
    request_cycle = cycle;
    guard = 0;
    do begin
      @(posedge vif.mclk);
      if (++guard > 2000)
        abort($sformatf("register access 0x%04h has no acknowledge after 2000 mclk cycles", address));
    end while (vif.reg_ack !== 1'b1 && !(register_abandon && !vif.mrst_n));
    read_data = vif.reg_rdata;
    ack_cycle = cycle;
    if (register_abandon && vif.reg_ack !== 1'b1) begin
      register_abandoned = 1;
      vif.reg_req <= 0;
      register_busy = 0;
      return;
    end
    foreach (watches[i])
      if (!watches[i].answered && counter_space(watches[i].address))
        watches[i].closed = 1;
    vif.reg_req <= 0;
    guard = 0;
    do begin
      @(posedge vif.mclk);
      if (++guard > 2000)
        abort($sformatf("reg_ack of access 0x%04h does not fall", address));
    end while (vif.reg_ack !== 1'b0);
    register_busy = 0;
  endtask

  task register_write(input int unsigned address, input int unsigned data);
    int unsigned read_data;
    register_access(1, address, data, read_data);
    if (register_abandoned)
      return;
    if (read_data != 0)
      fail($sformatf("write of 0x%04h returned read data 0x%08h", address, read_data));
    if (counters_in_bist && counter_space(address))
      return;
    model_write(address, data);
    update_watches();
    if (address >= 32'h4000 && address < 32'h4800)
      trace_writes.push_back('{address, data, (address >> 9) & 3, request_cycle, ack_cycle});
    else if (address >= 32'h8000)
      trace_writes.push_back('{address, data, (address >> 13) & 3, request_cycle, ack_cycle});
  endtask

  // Reads a register and checks it against every value that the model held while the access was in progress.
  // The order of an access against traffic on the same state is free, so counters and hold bits under
  // traffic are accepted anywhere in that window. State that aging rewrites is read only with aging stopped.
  task register_check(input int unsigned address, input string label = "");
    read_watch watch = new();
    int unsigned read_data;
    if (address == 1) begin
      register_check_time();
      return;
    end
    if (aged_state(address) && model_age_interval != 0)
      fail($sformatf("bench reads aged state 0x%04h while aging runs", address));
    watch.address  = address;
    watch.label    = label;
    watch.answered = 0;
    add_watch_value(watch);
    watches.push_back(watch);
    register_access(0, address, 0, read_data);
    last_read       = read_data;
    watch.read_data = read_data;
    watch.deadline  = ack_cycle + (address >= 32'h8000 ? 10 : 0);
    watch.answered  = 1;
    if (register_abandoned)
      watches.delete(watches.size() - 1);
    else if (frame_counter(address))
      take_capture(watch);
  endtask

  task register_read(input int unsigned address, output int unsigned read_data);
    register_access(0, address, 0, read_data);
  endtask

  // The time base advances during the access, so any value between request and acknowledge is right.
  task register_check_time();
    int unsigned read_data;
    int unsigned earliest;
    int unsigned elapsed;
    if (!time_known)
      fail("bench reads TIME while the time base is being calibrated");
    register_access(0, 1, 0, read_data);
    earliest = time_base(request_cycle);
    elapsed = read_data - earliest;
    if (elapsed > ack_cycle - request_cycle)
      fail($sformatf("%s TIME read 0x%08h, expected 0x%08h to 0x%08h", test_name, read_data, earliest,
                     time_base(ack_cycle)));
  endtask

  // CALIBRATION OF THE TIME BASE
  // The cycle in which a reset release or a TIME write reaches the time base is not visible at the pins,
  // so one descriptor's timestamp is read back and the offset checked against the allowed window.
  task calibrate(input bit after_reset, input longint window_low, input longint window_high,
                           input int unsigned preset);
    int unsigned word;
    int unsigned stamp;
    longint start;
    if (model_age_interval != 0)
      fail("bench calibrates the time base while aging runs");
    wait_port_idle(0);
    calibration_taken = -1;
    offers[0].push_back('{CAL_LEAF, 0, 0, 0, 1});
    while (calibration_taken < 0)
      @(negedge vif.clk);
    wait_port_idle(0);
    register_read(partition_address(0, 32'h0300 + CAL_LEAF), word);
    stamp = word >> 12;
    if (after_reset)
      start = calibration_taken - stamp;
    else
      start = calibration_taken - ((stamp - preset) & 32'h000F_FFFF);
    if (start < window_low || start > window_high)
      fail($sformatf("%s time base starts in cycle %0d, expected %0d to %0d", test_name, start,
                     window_low, window_high));
    segment_start.push_back(start);
    segment_offset.push_back(after_reset ? -start : longint'(preset) - start);
    time_known = 1;
    process_records();
    if (word != model[0].word_b[CAL_LEAF])
      fail($sformatf("%s calibration word B 0x%08h, model 0x%08h", test_name, word, model[0].word_b[CAL_LEAF]));
  endtask

  task write_time(input int unsigned value);
    longint low;
    foreach (offers[p])
      if (traffic_mode[p] != TRAFFIC_OFF)
        fail("bench presets TIME with traffic running");
    process_records();
    time_known = 0;
    low = cycle;
    register_write(1, value);
    calibrate(0, low - 2, ack_cycle + 2, value);
  endtask

  // WAITS
  task wait_cycles(input int count);
    repeat (count) @(negedge vif.clk);
  endtask

  task wait_port_idle(input int p);
    while (offers[p].size() > 0 || vif.desc_valid[p] || expected[p].size() > 0)
      @(negedge vif.clk);
    @(negedge vif.clk);
  endtask

  task stop_traffic();
    foreach (traffic_mode[p])
      traffic_mode[p] = TRAFFIC_OFF;
    for (int p = 0; p < 4; p++)
      wait_port_idle(p);
  endtask

  task wait_for_releases(input int p, input int limit);
    int waited = 0;
    bit held;
    do begin
      held = 0;
      for (int leaf = 0; leaf < 256; leaf++)
        if (model[p].hold[leaf] == HELD)
          held = 1;
      if (held)
        wait_cycles(32);
      waited += 32;
    end while (held && waited < limit);
  endtask

  task send(input int p, input int leaf, input int length, input bit retry = 0, input int gap = 0);
    offers[p].push_back('{leaf, length, retry, gap, 0});
  endtask

  // RESETS
  function void core_reset_state();
    process_records();
    core_resets++;
    for (int p = 0; p < 4; p++) begin
      expected[p].delete();
      model[p].reset();
      for (int leaf = 0; leaf < 256; leaf++) begin
        qm_blocked[p][leaf] = 0;
        qm_retry[p][leaf] = 0;
        recovered_cycle[p][leaf] = -1;
        liveness_reported[p][leaf] = 0;
      end
    end
    records.delete();
    segment_start.delete();
    segment_offset.delete();
    time_known = 0;
    model_age_interval = 1800;
    update_watches();
    if (trace_on)
      $display("TRACE RESET");
  endfunction

  task core_reset_assert();
    vif.rst_n = 0;
    in_reset = 1;
    init_seen = 0;
    core_reset_state();
  endtask

  task core_reset_release();
    vif.rst_n = 1;
    in_reset = 0;
    reset_release_cycle = cycle;
  endtask

  task wait_init();
    while (!init_seen)
      @(negedge vif.clk);
  endtask

  // Reset, the reset values of ID and AGE_INTERVAL, aging stopped, time base calibrated.
  task start_run();
    // Both resets are released for a few edges first, so that the synchronizers' outputs rise and the
    // assertion below reaches every asynchronous reset as an edge.
    repeat (4) @(posedge vif.mclk);
    #1.0;
    vif.rst_n  = 0;
    vif.mrst_n = 0;
    core_reset_assert();
    wait_cycles(4);
    checks_on = 1;
    sram_check_pkg::checking = 1;
    wait_cycles(4);
    #1.7;
    core_reset_release();
    @(negedge vif.mclk);
    #4.1;
    vif.mrst_n = 1;
    register_check(0);
    register_check(2);
    register_write(2, 0);
    wait_init();
    calibrate(1, reset_release_cycle - 2, reset_release_cycle + 8, 0);
  endtask

  // CONFIGURATION
  task configure_leaf(input int p, input int leaf, input int unsigned low, input int unsigned high);
    if (low != model[p].profile_low[leaf])
      register_write(partition_address(p, leaf), low);
    if (high != model[p].profile_high[leaf])
      register_write(partition_address(p, 32'h0100 + leaf), high);
  endtask

  task configure_node(input int p, input int node, input int unsigned rates, input int unsigned bursts);
    if (rates != model[p].node_rates[node])
      register_write(partition_address(p, node_address(node, 0)), rates);
    if (bursts != model[p].node_bursts[node])
      register_write(partition_address(p, node_address(node, 1)), bursts);
  endtask

  task set_node_credit(input int p, input int node, input int committed, input int excess,
                                 input int unsigned stamp);
    register_write(partition_address(p, node_address(node, 2)), committed);
    register_write(partition_address(p, node_address(node, 3)), excess);
    register_write(partition_address(p, node_address(node, 4)), stamp);
  endtask

  task set_leaf_credit(input int p, input int leaf, input int committed, input int excess,
                                 input int unsigned stamp);
    int unsigned c = committed;
    int unsigned e = excess;
    register_write(partition_address(p, 32'h0200 + leaf), {c[19:4], e[19:4]});
    register_write(partition_address(p, 32'h0300 + leaf), {stamp[19:0], c[3:0], e[3:0], 4'h0});
  endtask

  task check_leaf_state(input int p, input int leaf);
    register_check(partition_address(p, 32'h0200 + leaf), $sformatf(" (port %0d leaf %0d word A)", p, leaf));
    register_check(partition_address(p, 32'h0300 + leaf), $sformatf(" (port %0d leaf %0d word B)", p, leaf));
  endtask

  task check_node_state(input int p, input int node);
    for (int field = 2; field <= 4; field++)
      register_check(partition_address(p, node_address(node, field)),
                     $sformatf(" (port %0d node %0d field %0d)", p, node, field));
  endtask

  task check_counters(input int p, input int leaf);
    register_check(counter_address(p, 0, leaf), $sformatf(" (port %0d leaf %0d frames)", p, leaf));
    register_check(counter_address(p, 1, leaf), $sformatf(" (port %0d leaf %0d bytes)", p, leaf));
  endtask

  // Upper nodes of a port with room for all but the heaviest load.
  task configure_upper_nodes(input int p, input real port_committed, input real port_excess,
                                       input int subscribers);
    configure_node(p, PORT_NODE, node_rates(rate_code(port_committed), rate_code(port_excess)),
                   node_bursts(64, 64, 0));
    for (int k = 0; k < 4; k++)
      configure_node(p, SUBSCRIBERS + k, node_rates(rate_code(port_committed / 3), rate_code(port_excess / 3)),
                     node_bursts(32, 32, 0));
    for (int s = 0; s < subscribers; s++)
      configure_node(p, s, node_rates(rate_code(port_committed / subscribers * 1.5),
                                      rate_code(port_excess / subscribers * 1.5)),
                     node_bursts(16, 16, s % 4));
  endtask

  // Every leaf of a port at minimum-size frames with preamble and gap as framing adjustment.
  // Each access takes about 47 cycles, so only every fourth leaf gets the upper half of its profile (excess
  // burst, framing adjustment and subscriber) to keep the run short. The others stay on subscriber 0.
  task configure_workload_port(input int p);
    configure_upper_nodes(p, 6000.0, 3000.0, SUBSCRIBERS);
    configure_node(p, 0, node_rates(rate_code(6000.0), rate_code(3000.0)), node_bursts(64, 64, 0));
    for (int leaf = 0; leaf < 256; leaf++) begin
      int unsigned committed = rate_code(real'(random_range(10, 40)));
      int unsigned excess = rate_code(real'(random_range(5, 30)));
      configure_leaf(p, leaf, leaf_low(committed, excess, random_range(1, 4)),
                     leaf % 4 == 1 ? leaf_high(random_range(1, 4), 20, leaf / 4) : 0);
    end
  endtask

  task configure_random_port(input int p, input int leaves);
    traffic_leaves[p].delete();
    configure_upper_nodes(p, real'(random_range(2000, 9000)), real'(random_range(500, 3000)), 8);
    for (int i = 0; i < leaves; i++) begin
      int leaf = random_range(0, 251);
      int unsigned committed = (random_range(8, 15) << 8) | random_range(0, 255);
      int unsigned excess = (random_range(6, 15) << 8) | random_range(0, 255);
      if (random_range(0, 9) == 0)
        committed = random_range(0, 4095);
      traffic_leaves[p].push_back(leaf);
      configure_leaf(p, leaf, leaf_low(committed, excess, random_range(0, 40)),
                     leaf_high(random_range(0, 40), random_range(-40, 40), random_range(0, 31)));
    end
  endtask

  // FIGURES
  task finish_run();
    stop_traffic();
    wait_cycles(16);
    process_records();
    while (watches.size() > 0)
      @(negedge vif.clk);
    if (records.size() > 0)
      fail($sformatf("%0d records left unchecked", records.size()));
    $display("INFO %s: %0d descriptors (%0d green, %0d yellow, refused by level %0d/%0d/%0d/%0d), %0d releases, %0d cycles",
             test_name, descriptors_taken[0] + descriptors_taken[1] + descriptors_taken[2] + descriptors_taken[3],
             green_seen, yellow_seen, refused_by_level[0], refused_by_level[1], refused_by_level[2],
             refused_by_level[3], releases_seen, cycle);
    if (latency_max == 0)
      fail("no descriptor result in this run");
    $display("FIGURE latency_min_cycles %0d", latency_min);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
    $finish;
  endtask

  `include "shaper_tests.svh"

  function new(virtual shaper_if bench_if);
    vif = bench_if;
    for (int p = 0; p < 4; p++) begin
      model[p] = new();
      for (int leaf = 0; leaf < 256; leaf++) begin
        recovered_cycle[p][leaf] = -1;
        recovered_free[p][leaf] = 0;
        liveness_reported[p][leaf] = 0;
        qm_blocked[p][leaf] = 0;
        qm_retry[p][leaf] = 0;
        qm_release_cycle[p][leaf] = 0;
        green_count[p][leaf] = 0;
        retry_sent[p][leaf] = -1;
        recovery_seen[p][leaf] = -1;
      end
    end
  endfunction

  task watchdog(input real limit_us);
    #(limit_us * 1000.0);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s: watchdog after %0.0f us (cycle %0d)", test_name, limit_us, cycle);
      $finish;
    end
  endtask

  task main();
    int seed = 1;
    real limit_us = 4000.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog_us=%f", limit_us));
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h9E37_79B9 * (seed + 1);
    vif.rst_n      = 1;
    vif.mrst_n     = 1;
    vif.desc_valid = 0;
    vif.desc_leaf  = 0;
    vif.desc_len   = 0;
    vif.desc_retry = 0;
    vif.reg_req    = 0;
    vif.reg_write  = 0;
    vif.reg_addr   = 0;
    vif.reg_wdata  = 0;
    vif.test_mode  = 0;
    vif.scan_en    = 0;
    vif.scan_in    = 0;
    vif.bist_mode  = 0;
    vif.bist_start = 0;
    fork
      clock_loop();
      management_loop();
      watchdog(limit_us);
    join_none
    case (test_name)
      "workload":   run_workload();
      "idle":       run_idle();
      "one_port":   run_one_port();
      "saturate":   run_saturate();
      "random":     run_random();
      "core_reset": run_core_reset();
      "mgmt_reset": run_mgmt_reset();
      "registers":  run_registers();
      "mbist":      run_mbist();
      "wrap":       run_wrap();
      "hold":       run_hold();
      "wake":       run_wake();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    finish_run();
  endtask

endclass
