package shaper_model_pkg;

  localparam int SUBSCRIBERS = 16;
  localparam int LEAVES      = 256;
  localparam int NODES       = SUBSCRIBERS + 5;  // subscribers, 4 classes, port node
  localparam int PORT_NODE   = SUBSCRIBERS + 4;

  localparam int OPEN  = 0;
  localparam int HELD  = 1;
  localparam int AWAIT = 2;

  localparam int unsigned BLOCK_ID = 32'h5348_5001;

  typedef struct {
    bit held;
    bit color;
    int level;
    int hold_before;
    int hold_after;
  } result_t;

  // BUCKET ARITHMETIC
  function automatic longint cumulative(int unsigned rate, int unsigned t);
    longint mantissa = longint'(rate & 255);
    int exponent = (rate >> 8) & 15;
    return ((mantissa * longint'(t)) << exponent) >> 15;
  endfunction

  function automatic int refill(int unsigned rate, int unsigned burst, int credit,
                                int unsigned t0, int unsigned t);
    longint mantissa = longint'(rate & 255);
    int exponent = (rate >> 8) & 15;
    longint amount = cumulative(rate, t) - cumulative(rate, t0);
    longint sum;
    longint bound = longint'(burst & 255) * 2048;
    if (t < t0)
      amount += mantissa << (exponent + 5);
    sum = longint'(credit) + amount;
    return int'(sum < bound ? sum : bound);
  endfunction

  function automatic int sign20(int unsigned value);
    return int'(value << 12) >>> 12;
  endfunction

  class port_model;

    int unsigned profile_low[LEAVES];
    int unsigned profile_high[LEAVES];
    int unsigned word_a[LEAVES];
    int unsigned word_b[LEAVES];
    int          hold[LEAVES];

    int unsigned node_rates[NODES];      // field 0
    int unsigned node_bursts[NODES];     // field 1
    int          node_committed[NODES];
    int          node_excess[NODES];
    int unsigned node_time[NODES];

    int unsigned check_interval;
    int unsigned oam_frames[LEAVES];
    int unsigned oam_bytes[LEAVES];

    // pair capture: a frame counter read's leaf and its byte count
    bit          capture_valid;
    int          capture_leaf;
    int unsigned capture_bytes;
    bit          counters_held;      // the strip's BIST hold, as a read's first stage sees it

    // path of the last evaluation, level 0 leaf to 3 port
    int path_node[4];
    int path_committed[4];
    int path_excess[4];
    bit path_deficit[4];
    int path_level;
    bit path_any_deficit;

    function new();
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < LEAVES; i++) begin
        profile_low[i]  = 0;
        profile_high[i] = 0;
        word_a[i]       = 0;
        word_b[i]       = 0;
        hold[i]         = OPEN;
        oam_frames[i]   = 0;
        oam_bytes[i]    = 0;
      end
      for (int n = 0; n < NODES; n++) begin
        node_rates[n]     = 0;
        node_bursts[n]    = 0;
        node_committed[n] = 0;
        node_excess[n]    = 0;
        node_time[n]      = 0;
      end
      check_interval = 256;
      release_capture();
    endfunction

    // LEAF FIELDS
    function int leaf_subscriber(int leaf);
      return int'((profile_high[leaf] >> 16) & 31) % SUBSCRIBERS;
    endfunction

    function int leaf_adjust(int leaf);
      return int'(profile_high[leaf] << 16) >>> 24;
    endfunction

    function int leaf_committed(int leaf);
      return sign20({word_a[leaf][31:16], word_b[leaf][11:8]});
    endfunction

    function int leaf_excess(int leaf);
      return sign20({word_a[leaf][15:0], word_b[leaf][7:4]});
    endfunction

    function int node_class(int subscriber);
      return int'((node_bursts[subscriber] >> 16) & 3);
    endfunction

    // PATH REFILL
    function void evaluate(int leaf, int unsigned t);
      int unsigned leaf_time = word_b[leaf] >> 12;
      int subscriber = leaf_subscriber(leaf);
      path_node[0] = leaf;
      path_node[1] = subscriber;
      path_node[2] = SUBSCRIBERS + node_class(subscriber);
      path_node[3] = PORT_NODE;
      path_committed[0] = refill(profile_low[leaf] & 12'hFFF, profile_low[leaf] >> 24,
                                 leaf_committed(leaf), leaf_time, t);
      path_excess[0] = refill((profile_low[leaf] >> 12) & 12'hFFF, profile_high[leaf] & 255,
                              leaf_excess(leaf), leaf_time, t);
      for (int level = 1; level < 4; level++) begin
        int n = path_node[level];
        path_committed[level] = refill(node_rates[n] & 12'hFFF, node_bursts[n] & 255,
                                       node_committed[n], node_time[n], t);
        path_excess[level] = refill((node_rates[n] >> 16) & 12'hFFF, (node_bursts[n] >> 8) & 255,
                                    node_excess[n], node_time[n], t);
      end
      path_level = 0;
      path_any_deficit = 0;
      for (int level = 0; level < 4; level++) begin
        path_deficit[level] = path_committed[level] < 0 && path_excess[level] < 0;
        if (path_deficit[level]) begin
          path_level = level;
          path_any_deficit = 1;
        end
      end
    endfunction

    function void write_back(int unsigned t);
      int leaf = path_node[0];
      int unsigned committed = path_committed[0];
      int unsigned excess = path_excess[0];
      word_a[leaf] = {committed[19:4], excess[19:4]};
      word_b[leaf] = {t[19:0], committed[3:0], excess[3:0], 4'h0};
      for (int level = 1; level < 4; level++) begin
        int n = path_node[level];
        node_committed[n] = path_committed[level];
        node_excess[n]    = path_excess[level];
        node_time[n]      = t & 20'hFFFFF;
      end
    endfunction

    function void age_leaf(int leaf, int unsigned t);
      int unsigned leaf_time = word_b[leaf] >> 12;
      int unsigned committed = refill(profile_low[leaf] & 12'hFFF, profile_low[leaf] >> 24,
                                      leaf_committed(leaf), leaf_time, t);
      int unsigned excess = refill((profile_low[leaf] >> 12) & 12'hFFF, profile_high[leaf] & 255,
                                   leaf_excess(leaf), leaf_time, t);
      word_a[leaf] = {committed[19:4], excess[19:4]};
      word_b[leaf] = {t[19:0], committed[3:0], excess[3:0], 4'h0};
    endfunction

    // DESCRIPTOR
    function result_t descriptor(int leaf, int length, bit retry, int unsigned t);
      result_t result;
      int adjusted = length + leaf_adjust(leaf);
      int debit;
      bit may_send;
      if (adjusted < 0)
        adjusted = 0;
      debit = 16 * adjusted;
      evaluate(leaf, t);
      result.hold_before = hold[leaf];
      may_send = hold[leaf] == OPEN || (hold[leaf] == AWAIT && retry);
      result.held  = !(may_send && !path_any_deficit);
      result.color = 0;
      result.level = 0;
      if (!result.held) begin
        for (int level = 0; level < 4; level++) begin
          if (path_committed[level] >= 0) begin
            path_committed[level] -= debit;
          end else begin
            path_excess[level] -= debit;
            result.color = 1;
          end
        end
        hold[leaf] = OPEN;
        oam_frames[leaf] += 1;
        oam_bytes[leaf]  += length;
      end else begin
        result.level = path_level;
        if (hold[leaf] == OPEN || retry)
          hold[leaf] = HELD;
      end
      write_back(t);
      result.hold_after = hold[leaf];
      return result;
    endfunction

    // CHECKS
    function bit releasable(int leaf, int unsigned t);
      if (hold[leaf] != HELD)
        return 0;
      evaluate(leaf, t);
      return !path_any_deficit;
    endfunction

    function bit recovered(int leaf, int unsigned t);
      evaluate(leaf, t);
      return !path_any_deficit;
    endfunction

    // OAM COUNTERS
    // A frame counter read takes the byte count of its leaf from the same split, and byte counter reads of
    // that leaf return it until a write of the leaf's counters, a core reset or memory BIST releases it.
    function int unsigned counter_read(bit kind, int leaf);
      if (!kind)
        return oam_frames[leaf];
      if (capture_valid && capture_leaf == leaf)
        return capture_bytes;
      return oam_bytes[leaf];
    endfunction

    function void take_capture(int leaf, int unsigned bytes);
      capture_valid = 1;
      capture_leaf  = leaf;
      capture_bytes = bytes;
    endfunction

    function void release_capture();
      capture_valid = 0;
      capture_leaf  = 0;
      capture_bytes = 0;
    endfunction

    // A frame read whose first stage falls in the hold reads no memory and takes no capture, also where its
    // third stage and its reply come after the hold.
    function void frame_read(int leaf, int unsigned bytes);
      if (!counters_held)
        take_capture(leaf, bytes);
    endfunction

    function void set_hold(bit active);
      counters_held = active;
      release_capture();
    endfunction

    function void counter_write(bit kind, int leaf, int unsigned data);
      if (kind)
        oam_bytes[leaf] = data;
      else
        oam_frames[leaf] = data;
      if (capture_valid && capture_leaf == leaf)
        release_capture();
    endfunction

    // MEMORY BIST
    // A whole test leaves 0 in every word of the profile, leaf state and counter SRAMs. Hold states, upper
    // nodes and CHECK_INTERVAL are flops and keep their values.
    function void memory_test();
      for (int i = 0; i < LEAVES; i++) begin
        profile_low[i]  = 0;
        profile_high[i] = 0;
        word_a[i]       = 0;
        word_b[i]       = 0;
        oam_frames[i]   = 0;
        oam_bytes[i]    = 0;
      end
      release_capture();
    endfunction

    // REGISTERS
    function int unsigned node_field(int n, int field, bit subscriber);
      case (field)
        0: return node_rates[n] & 32'h0FFF_0FFF;
        1: return node_bursts[n] & (subscriber ? 32'h0003_FFFF : 32'h0000_FFFF);
        2: return node_committed[n];
        3: return node_excess[n];
        4: return node_time[n] & 32'h000F_FFFF;
        default: return 0;
      endcase
    endfunction

    function void set_node_field(int n, int field, int unsigned data, bit subscriber);
      case (field)
        0: node_rates[n] = data & 32'h0FFF_0FFF;
        1: node_bursts[n] = data & (subscriber ? 32'h0003_FFFF : 32'h0000_FFFF);
        2: node_committed[n] = sign20(data & 32'h000F_FFFF);
        3: node_excess[n] = sign20(data & 32'h000F_FFFF);
        4: node_time[n] = data & 32'h000F_FFFF;
        default: ;
      endcase
    endfunction

    function int unsigned read(int unsigned local_address);
      int unsigned index = local_address & 255;
      int unsigned field = local_address & 7;
      int unsigned value = 0;
      case (local_address >> 8)
        0: return profile_low[index];
        1: return profile_high[index];
        2: return word_a[index];
        3: return word_b[index];
        4: if (index / 8 < SUBSCRIBERS) return node_field(index / 8, field, 1);
        5: begin
          if (index < 32)
            return node_field(SUBSCRIBERS + index / 8, field, 0);
          if (index >= 8'h40 && index < 8'h48)
            return node_field(PORT_NODE, field, 0);
        end
        6: begin
          if (index < 16) begin
            for (int j = 0; j < 32; j++)
              value[j] = hold[32 * (index % 8) + j] == (index < 8 ? HELD : AWAIT);
            return value;
          end
        end
        7: if (index == 0) return check_interval;
        default: ;
      endcase
      return 0;
    endfunction

    function void write(int unsigned local_address, int unsigned data);
      int unsigned index = local_address & 255;
      int unsigned field = local_address & 7;
      case (local_address >> 8)
        0: profile_low[index] = data;
        1: profile_high[index] = data & 32'h001F_FFFF;
        2: word_a[index] = data;
        3: word_b[index] = data;
        4: if (index / 8 < SUBSCRIBERS) set_node_field(index / 8, field, data, 1);
        5: begin
          if (index < 32)
            set_node_field(SUBSCRIBERS + index / 8, field, data, 0);
          if (index >= 8'h40 && index < 8'h48)
            set_node_field(PORT_NODE, field, data, 0);
        end
        7: if (index == 0) check_interval = data & 32'hFFFF;
        default: ;
      endcase
    endfunction

  endclass

endpackage
