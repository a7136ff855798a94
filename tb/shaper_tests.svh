  // POWER RUNS
  task power_window(input int cycles);
    $display("FIGURE power_window_start_ns %0d", longint'($realtime));
    wait_cycles(cycles);
    $display("FIGURE power_window_end_ns %0d", longint'($realtime));
  endtask

  task check_some_counters(input int p);
    for (int i = 0; i < 4; i++)
      check_counters(p, random_range(0, 255));
  endtask

  task run_workload();
    start_run();
    for (int p = 0; p < 4; p++)
      configure_workload_port(p);
    register_write(2, 1800);
    for (int p = 0; p < 4; p++) begin
      for (int leaf = 0; leaf < 256; leaf++)
        traffic_leaves[p].push_back(leaf);
      traffic_mode[p] = TRAFFIC_WORKLOAD;
    end
    wait_cycles(400);
    power_window(6000);
    stop_traffic();
    for (int p = 0; p < 4; p++)
      check_some_counters(p);
  endtask

  task run_one_port();
    start_run();
    configure_workload_port(0);
    register_write(2, 1800);
    for (int leaf = 0; leaf < 256; leaf++)
      traffic_leaves[0].push_back(leaf);
    traffic_mode[0] = TRAFFIC_WORKLOAD;
    wait_cycles(400);
    power_window(6000);
    stop_traffic();
    check_some_counters(0);
  endtask

  task run_idle();
    start_run();
    for (int p = 0; p < 4; p++) begin
      configure_upper_nodes(p, 6000.0, 3000.0, 2);
      for (int leaf = 0; leaf < 4; leaf++)
        configure_leaf(p, leaf, leaf_low(rate_code(40.0), rate_code(20.0), 4), leaf_high(4, 20, leaf % 2));
    end
    register_write(2, 1800);
    wait_cycles(200);
    power_window(6000);

    // single descriptors after idle gaps
    for (int gap = 1; gap <= 40; gap++)
      send(gap % 4, gap % 4, 64, 0, gap);
    for (int p = 0; p < 4; p++)
      wait_port_idle(p);
    quiet_held_port2();
  endtask

  // A held leaf keeps port 2's clock running. With aging stopped and no sweep due for 65,535 cycles, nothing
  // may access an SRAM, because each SRAM's clock is gated by its accesses.
  task quiet_held_port2();
    int leaf = 9;
    longint accesses;
    register_write(2, 0);
    register_write(partition_address(2, 32'h0700), 32'h0000_FFFF);
    set_leaf_credit(2, leaf, -16, -16, operation_time(cycle));
    send(2, leaf, 64);
    wait_port_idle(2);
    if (model[2].hold[leaf] != HELD)
      fail($sformatf("port 2 leaf %0d with no rate and no credit not held", leaf));
    wait_cycles(40);
    accesses = sram_check_pkg::accesses;
    wait_cycles(300);
    if (sram_check_pkg::accesses != accesses)
      fail($sformatf("%0d SRAM accesses in 300 cycles with only a held leaf on port 2",
                     sram_check_pkg::accesses - accesses));
  endtask

  // SATURATION
  task run_saturate();
    longint window_start;
    longint counts[4];
    longint fewest = 1 << 30;
    start_run();
    for (int p = 0; p < 4; p++) begin
      configure_node(p, PORT_NODE, node_rates(12'hFFF, 12'hFFF), node_bursts(255, 255, 0));
      for (int k = 0; k < 4; k++)
        configure_node(p, SUBSCRIBERS + k, node_rates(12'hFFF, 12'hFFF), node_bursts(255, 255, 0));
      for (int s = 0; s < 4; s++)
        configure_node(p, s, node_rates(12'hFFF, rate_code(4000.0)), node_bursts(255, 64, s));
      traffic_leaves[p].delete();
      for (int i = 0; i < 16; i++) begin
        int leaf = (p * 37 + i * 13) % 255;
        traffic_leaves[p].push_back(leaf);
        configure_leaf(p, leaf, leaf_low(rate_code(real'(random_range(300, 700))), rate_code(real'(random_range(100, 300))),
                                         random_range(2, 6)),
                       leaf_high(random_range(1, 4), random_range(-2, 4), i % 4));
      end
      length_low[p] = 1;
      length_high[p] = 40;
    end

    foreach (traffic_mode[p])
      traffic_mode[p] = TRAFFIC_SATURATE;
    wait_cycles(60);
    window_start = cycle;
    for (int window = 0; window < 3; window++) begin
      for (int p = 0; p < 4; p++)
        counts[p] = descriptors_taken[p];
      wait_cycles(1000);
      for (int p = 0; p < 4; p++) begin
        counts[p] = descriptors_taken[p] - counts[p];
        if (counts[p] < fewest)
          fewest = counts[p];
        if (vif.desc_valid[p] !== 1'b1)
          fail($sformatf("port %0d not offering in the saturated phase", p));
      end
    end
    $display("FIGURE port_desc_per_kcycle %0d", fewest);
    stop_traffic();

    // state after the saturated phase, and the scanner's releases once slots are free
    for (int p = 0; p < 4; p++)
      wait_for_releases(p, 2000);
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 16; i += 3) begin
        check_leaf_state(p, traffic_leaves[p][i]);
        check_counters(p, traffic_leaves[p][i]);
      end
      check_node_state(p, PORT_NODE);
      check_node_state(p, p % 4);
    end

    // Counter reads of port 0 against a stream of eligible results. The first read's slot at the counters takes
    // the result of its cycle into a waiting register, and every later result of the stream passes through it, so
    // the second read waits for a gap in the results. After 32 cycles the core sends a read of its own to the
    // partition to make one, and drops its reply. The stream has one gap of its own, placed before, around and
    // after that read's slot. The second read returns the byte count captured by the first.
    traffic_leaves[0].delete();
    for (int i = 0; i < 4; i++) begin
      int leaf = 240 + i;
      traffic_leaves[0].push_back(leaf);
      configure_node(0, 4 + i, node_rates(12'hFFF, 12'hFFF), node_bursts(255, 255, i));
      configure_leaf(0, leaf, leaf_low(12'hFFF, 12'hFFF, 255), leaf_high(255, 0, 4 + i));
      register_write(counter_address(0, 0, leaf), 32'h2000_0000 + leaf);
      register_write(counter_address(0, 1, leaf), 32'h4000_0000 + leaf);
    end
    for (int gap_at = 70; gap_at <= 94; gap_at += 4) begin
      wait_port_idle(0);
      fork
        for (int i = 0; i < 180; i++)
          send(0, 240 + i % 4, 8 + i % 16, 0, i == gap_at);
        begin
          wait_cycles(20);
          register_check(counter_address(0, 0, 240 + gap_at % 4),
                         $sformatf(" (counter read against a stream with a gap at frame %0d)", gap_at));
          register_check(counter_address(0, 1, 240 + gap_at % 4),
                         $sformatf(" (second counter read against a stream with a gap at frame %0d)", gap_at));
        end
      join
    end
    wait_port_idle(0);
    for (int i = 0; i < 4; i++)
      check_counters(0, traffic_leaves[0][i]);
    pair_traffic(32);
  endtask

  // RANDOM TRAFFIC WITH REGISTER ACCESSES
  task random_access();
    int p = random_range(0, 3);
    int leaf;
    int unsigned spare = 255 - p;   // no port sends traffic to leaves 252 to 255
    case (random_range(0, 9))
      0: register_check(random_range(0, 3));
      1: begin
        leaf = traffic_leaves[p][random_range(0, traffic_leaves[p].size() - 1)];
        register_check(partition_address(p, (random_range(0, 1) << 8) + leaf));
      end
      2: register_check(partition_address(p, 32'h0700));
      3, 4: begin
        leaf = traffic_leaves[p][random_range(0, traffic_leaves[p].size() - 1)];
        register_check(counter_address(p, random_range(0, 1), leaf));
      end
      5: register_check(partition_address(p, 32'h0600 + random_range(0, 15)));
      6: begin
        register_write(partition_address(p, (random_range(0, 1) << 8) + spare), random32());
        register_check(partition_address(p, spare));
        register_check(partition_address(p, 32'h0100 + spare));
      end
      7: begin
        register_write(counter_address(p, 0, spare), random32());
        register_check(counter_address(p, 0, spare));
      end
      8: register_check(partition_address(p, node_address(random_range(0, 20), random_range(0, 1))));
      default: register_check(32'h4800 + random_range(0, 32'h37FF));
    endcase
  endtask

  task run_random();
    longint stop_cycle;
    start_run();
    for (int p = 0; p < 4; p++) begin
      configure_random_port(p, 12);
      register_write(partition_address(p, 32'h0700), random_range(16, 300));
      gap_low[p] = p == 0 ? 0 : 4 * p;
      gap_high[p] = p == 0 ? 2 : 12 * p;
      length_low[p] = 40;
      length_high[p] = p == 0 ? 1600 : 400;
      retry_percent[p] = 5;
      skip_blocked[p] = p != 2;
    end
    register_write(2, 1800);
    foreach (traffic_mode[p])
      traffic_mode[p] = TRAFFIC_RANDOM;
    stop_cycle = cycle + 6000;
    while (cycle < stop_cycle)
      random_access();
    stop_traffic();
    register_write(2, 0);
    for (int p = 0; p < 4; p++)
      wait_for_releases(p, 1500);
    for (int i = 0; i < traffic_leaves[1].size(); i++)
      check_counters(1, traffic_leaves[1][i]);
  endtask

  // CORE RESET
  task core_reset_pulse();
    #2.3;
    core_reset_assert();
    wait_cycles(12);
    #1.1;
    core_reset_release();
    foreach (traffic_mode[p]) begin
      traffic_mode[p] = TRAFFIC_OFF;
      offers[p].delete();
    end
  endtask

  task reset_traffic(input int leaves);
    for (int p = 0; p < 4; p++) begin
      configure_random_port(p, leaves);
      gap_low[p] = 0;
      gap_high[p] = 4;
      length_low[p] = 64;
      length_high[p] = 1500;
    end
    foreach (traffic_mode[p])
      traffic_mode[p] = TRAFFIC_RANDOM;
  endtask

  task run_core_reset();
    int unsigned value;
    start_run();
    reset_traffic(8);
    register_write(partition_address(1, 32'h0700), 100);
    wait_cycles(600);

    // a read that waits across the reset is carried out after initialisation
    fork
      begin
        register_read(partition_address(1, 32'h0700), value);
        if (value != 256)
          fail($sformatf("CHECK_INTERVAL read across a core reset returned 0x%08h, expected 0x00000100", value));
      end
      begin
        wait (vif.reg_req === 1'b1);
        wait_cycles(2);
        core_reset_pulse();
      end
    join
    register_write(2, 0);
    wait_init();
    calibrate(1, reset_release_cycle - 2, reset_release_cycle + 8, 0);
    reset_traffic(8);
    register_write(partition_address(1, 32'h0700), 100);
    wait_cycles(600);

    // reset alone in mid-traffic, first access in the first mclk cycle after release
    core_reset_pulse();
    register_check(3);
    register_check(2);
    register_write(2, 0);
    wait_init();
    $display("INFO core reset released in cycle %0d, desc_ready high in cycle %0d", reset_release_cycle, init_cycle);
    calibrate(1, reset_release_cycle - 2, reset_release_cycle + 8, 0);

    // reset values
    register_check(1);
    for (int p = 0; p < 4; p++) begin
      register_check(partition_address(p, 32'h0700));
      register_check(partition_address(p, 32'h0600 + p));
      register_check(partition_address(p, traffic_leaves[p][0]));
      register_check(partition_address(p, 32'h0100 + traffic_leaves[p][0]));
      check_leaf_state(p, traffic_leaves[p][1]);
      check_counters(p, traffic_leaves[p][2]);
      check_node_state(p, PORT_NODE);
      register_check(partition_address(p, node_address(p, 0)));
      register_check(partition_address(p, node_address(SUBSCRIBERS + p, 1)));
    end

    // traffic again
    reset_traffic(6);
    wait_cycles(800);
    stop_traffic();
    for (int p = 0; p < 4; p++)
      check_counters(p, traffic_leaves[p][0]);
    pair_core_reset(1, 30);
  endtask

  // MANAGEMENT RESET
  task management_reset_pulse();
    @(negedge vif.mclk);
    #3.7;
    vif.mrst_n = 0;
    management_reset_cycle = cycle;
    repeat (3) @(posedge vif.mclk);
    #6.1;
    vif.mrst_n = 1;
  endtask

  task run_mgmt_reset();
    int unsigned previous;
    int unsigned value;
    int unsigned abandoned_address;
    start_run();
    for (int p = 0; p < 4; p++) begin
      configure_random_port(p, 8);
      gap_low[p] = 0;
      gap_high[p] = 5;
      length_low[p] = 64;
      length_high[p] = 1500;
    end
    register_write(2, 1800);
    foreach (traffic_mode[p])
      traffic_mode[p] = p == 1 ? TRAFFIC_SATURATE : TRAFFIC_RANDOM;
    wait_cycles(300);

    // reset alone with the register port idle
    management_reset_pulse();
    wait_cycles(100);
    register_check(0);

    // reset while a read waits for a slot on the saturated port
    abandoned_address = partition_address(1, 32'h0100 + traffic_leaves[1][0]);
    fork
      begin
        int unsigned ignored;
        register_access(0, abandoned_address, 0, ignored);
      end
      begin
        wait (vif.reg_req === 1'b1);
        wait_cycles(22);
        register_abandon = 1;
        management_reset_pulse();
      end
    join
    register_abandon = 0;
    if (!register_abandoned)
      fail("read on the saturated port was acknowledged before the management reset");

    // write in the first mclk cycle after release, to another address, then read back
    register_write(partition_address(2, 32'h0700), 32'h0000_0ABC);
    register_check(partition_address(2, 32'h0700));
    register_check(abandoned_address);

    // an abandoned write may or may not have taken effect
    previous = model[1].check_interval;
    fork
      begin
        int unsigned ignored;
        register_access(1, partition_address(1, 32'h0700), 32'h0000_0155, ignored);
      end
      begin
        wait (vif.reg_req === 1'b1);
        wait_cycles(22);
        register_abandon = 1;
        management_reset_pulse();
      end
    join
    register_abandon = 0;
    register_read(partition_address(1, 32'h0700), value);
    if (value != previous && value != 32'h0155)
      fail($sformatf("CHECK_INTERVAL of port 1 reads 0x%08h after an abandoned write, expected 0x%08h or 0x00000155",
                     value, previous));
    model[1].check_interval = value;
    register_check(counter_address(3, 0, traffic_leaves[3][0]));
    wait_cycles(400);
    stop_traffic();
    for (int p = 0; p < 4; p++)
      check_counters(p, traffic_leaves[p][1]);
    pair_management_reset(3, 253, 3);
    pair_management_reset(2, 254, 0);
  endtask

  // REGISTERS
  task check_written(input int unsigned address, input int unsigned data, input string label = "");
    register_write(address, data);
    register_check(address, label);
  endtask

  task run_registers();
    int leaf = 7;
    int unsigned top_unmapped[6] = '{32'h0004, 32'h0100, 32'h3FFF, 32'h4800, 32'h5000, 32'h7FFF};
    int unsigned partition_unmapped[11] = '{32'h0405, 32'h0407, 32'h0480, 32'h04FF, 32'h0520, 32'h0545,
                                            32'h0548, 32'h0610, 32'h0701, 32'h0800, 32'h1FFF};
    start_run();

    // top registers
    register_check(0);
    register_check(3);
    register_check(1);
    check_written(2, 32'hFFFF_FFFF);
    check_written(2, 32'h0000_1234);
    register_write(2, 0);
    register_write(0, 32'h1111_1111);
    register_write(3, 32'h1111_1111);
    register_check(0);
    register_check(3);
    write_time(32'h1234_5678);
    register_check(1);

    // unmapped addresses
    foreach (top_unmapped[i]) begin
      register_write(top_unmapped[i], 32'hFFFF_FFFF);
      register_check(top_unmapped[i]);
    end
    for (int p = 0; p < 4; p += 3)
      foreach (partition_unmapped[i]) begin
        register_write(partition_address(p, partition_unmapped[i]), 32'hFFFF_FFFF);
        register_check(partition_address(p, partition_unmapped[i]));
      end
    register_check(counter_address(0, 0, 0));

    // partition registers on every port
    for (int p = 0; p < 4; p++) begin
      leaf = 7 + 60 * p;
      register_check(partition_address(p, 32'h0700));
      check_written(partition_address(p, 32'h0700), 32'hFFFF_FFFF);
      check_written(partition_address(p, 32'h0700), 32'h0000_0040);
      check_written(partition_address(p, leaf), 32'hA5A5_5A5A);
      check_written(partition_address(p, 32'h0100 + leaf), 32'hFFFF_FFFF);
      check_written(partition_address(p, 32'h0100 + leaf), 32'h000B_E7C3);
      check_written(partition_address(p, leaf), 32'h0102_0304);
      register_check(partition_address(p, 32'h0100 + leaf));
      check_written(partition_address(p, 32'h0200 + leaf), 32'h8001_7FFE);
      check_written(partition_address(p, 32'h0300 + leaf), 32'hFEDC_BA98);
      register_check(partition_address(p, 32'h0200 + leaf));
      for (int field = 0; field < 8; field++) begin
        check_written(partition_address(p, node_address(15 - p, field)), 32'hFFFF_FFFF);
        check_written(partition_address(p, node_address(SUBSCRIBERS + (3 - p), field)), 32'hFFFF_FFFF);
        check_written(partition_address(p, node_address(PORT_NODE, field)), 32'hFFFF_FFFF);
      end
      check_written(partition_address(p, node_address(p, 2)), 32'h0008_0000);
      check_written(partition_address(p, node_address(p, 3)), 32'h0007_FFFF);
      check_written(partition_address(p, node_address(p, 1)), 32'h0002_1234);
      check_written(partition_address(p, node_address(p, 0)), 32'h0ABC_0DEF);
      check_written(partition_address(p, node_address(p, 4)), 32'h1234_5678);
      check_written(partition_address(p, 32'h0600 + p), 32'hFFFF_FFFF);
      check_written(partition_address(p, 32'h0608 + p), 32'hFFFF_FFFF);
    end

    // hold state bits: a leaf whose whole path has no rate is held for good
    for (int p = 0; p < 4; p++)
      for (int node = 0; node < NODES; node++)
        if (model[p].node_rates[node] != 0 || model[p].node_bursts[node] != 0 ||
            model[p].node_committed[node] != 0 || model[p].node_excess[node] != 0) begin
          register_write(partition_address(p, node_address(node, 0)), 0);
          register_write(partition_address(p, node_address(node, 1)), 0);
          register_write(partition_address(p, node_address(node, 2)), 0);
          register_write(partition_address(p, node_address(node, 3)), 0);
        end
    leaf = 70;
    for (int i = 0; i < 3; i++)
      send(2, leaf, 100, 0, 2);
    wait_port_idle(2);
    register_check(partition_address(2, 32'h0600 + leaf / 32));
    register_check(partition_address(2, 32'h0608 + leaf / 32));
    register_check(partition_address(2, node_address(PORT_NODE, 2)));

    // restoring the leaf's credit lets the scanner release it
    set_leaf_credit(2, leaf, 0, 0, operation_time(cycle));
    register_write(partition_address(2, node_address(PORT_NODE, 2)), 0);
    register_write(partition_address(2, node_address(PORT_NODE, 3)), 0);
    register_write(partition_address(2, node_address(0, 2)), 0);
    register_write(partition_address(2, node_address(0, 3)), 0);
    register_write(partition_address(2, node_address(SUBSCRIBERS, 2)), 0);
    register_write(partition_address(2, node_address(SUBSCRIBERS, 3)), 0);
    wait_for_releases(2, 1000);
    register_check(partition_address(2, 32'h0600 + leaf / 32));
    register_check(partition_address(2, 32'h0608 + leaf / 32));
    send(2, leaf, 0, 1, 0);
    wait_port_idle(2);
    register_check(partition_address(2, 32'h0608 + leaf / 32));

    // counters: write, read, then a read at every cycle offset around an update
    leaf = 5;
    configure_leaf(0, leaf, leaf_low(12'hFFF, 12'hFFF, 255), leaf_high(255, 0, 0));
    configure_node(0, 0, node_rates(12'hFFF, 12'hFFF), node_bursts(255, 255, 0));
    configure_node(0, SUBSCRIBERS, node_rates(12'hFFF, 12'hFFF), node_bursts(255, 255, 0));
    configure_node(0, PORT_NODE, node_rates(12'hFFF, 12'hFFF), node_bursts(255, 255, 0));
    check_written(counter_address(0, 0, leaf), 32'hFFFF_FFFE);
    check_written(counter_address(0, 1, leaf), 32'hFFFF_FF00);
    check_written(counter_address(3, 1, 200), 32'h1234_5678);
    // A frame read of leaf 6 first moves the capture away from leaf 5, so that each byte read is live.
    for (int offset = -14; offset <= 26; offset++) begin
      if (offset & 1)
        register_check(counter_address(0, 0, 6));
      fork
        begin
          if (offset > 0)
            wait_cycles(offset);
          send(0, leaf, 100 + offset + 14, 0, 0);
          send(0, leaf, 7, 0, 0);
        end
        begin
          if (offset < 0)
            wait_cycles(-offset);
          register_check(counter_address(0, offset & 1, leaf), $sformatf(" (counter read at offset %0d)", offset));
        end
      join
      wait_port_idle(0);
    end
    check_counters(0, leaf);

    // A frame of 8,192 bytes or more behind a train of short frames that meets a byte counter read: the result
    // in the access's cycle waits beside it, and so does every result right behind it, up to the long one.
    register_check(counter_address(0, 0, 6));
    for (int offset = -20; offset <= -12; offset += 4) begin
      fork
        begin
          for (int i = 0; i < 16; i++)
            send(0, leaf, 7 + i);
          send(0, leaf, 8192 + 1000 * (offset + 20) + 3);
        end
        begin
          wait_cycles(-offset);
          register_check(counter_address(0, 1, leaf), $sformatf(" (byte counter read at offset %0d)", offset));
        end
      join
      wait_port_idle(0);
    end
    check_counters(0, leaf);

    // pair capture against results of its leaf, and the accesses between the two reads
    pair_sweep(0, leaf, 0);
    open_pair_leaf(3, 9);
    pair_sweep(3, 9, 10);
    pair_cases(0, leaf, 6, 3);
    pair_cases(3, 9, 10, 2);
    pair_neighbours(0, leaf);
    pair_neighbours(3, 9);
  endtask

  // MEMORY BIST
  // Reads back what a March test left in one leaf's three words: the profile's low half, word A and word B.
  task check_march_words(input int p, input int leaf, input bit value, input string label);
    int unsigned expected = value ? 32'hFFFF_FFFF : 32'h0000_0000;
    int unsigned local_address[3] = '{32'h0000, 32'h0200, 32'h0300};
    string word_name[3] = '{"profile", "word A", "word B"};
    int unsigned read_data;
    for (int i = 0; i < 3; i++) begin
      register_read(partition_address(p, local_address[i] + leaf), read_data);
      if (read_data != expected)
        fail($sformatf("port %0d leaf %0d %s reads 0x%08h %s, expected 0x%08h", p, leaf, word_name[i], read_data,
                       label, expected));
    end
  endtask

  task run_mbist();
    int waited = 0;
    int again;
    longint accesses;
    start_run();
    wait_cycles(300);
    stopped_tests();

    // a capture on a north and a south port, each behind the live count
    for (int p = 0; p < 2; p++)
      pair_capture(p, 20);
    words_before_bist();

    expect_bist_idle = 0;
    vif.bist_mode = 1;
    counters_bist(1);
    wait_cycles(12);
    if (vif.bist_done !== 1'b0)
      fail("bist_done high before bist_start");
    vif.bist_start = 1;
    while (vif.bist_done !== 1'b1 && waited < 40000) begin
      wait_cycles(1);
      waited++;
    end
    $display("INFO memory BIST done after %0d cycles, bist_fail %b", waited, vif.bist_fail);
    if (vif.bist_done !== 1'b1)
      fail("bist_done did not rise within 40000 cycles");
    else if (waited != BIST_CYCLES)
      fail($sformatf("bist_done rose %0d cycles after bist_start, expected %0d", waited, BIST_CYCLES));
    if (vif.bist_fail !== 1'b0)
      fail("bist_fail set by memory BIST of fault-free memories");
    foreach (model[p])
      model[p].memory_test();

    // The engines stop at their last operation, so a fault that appears after bist_done is never read.
    accesses = sram_check_pkg::accesses;
    sram_check_pkg::set_fault("", 0, 64'h1);
    wait_cycles(20);
    sram_check_pkg::clear_fault();
    if (sram_check_pkg::accesses != accesses)
      fail($sformatf("%0d SRAM accesses in the 20 cycles after bist_done", sram_check_pkg::accesses - accesses));
    if (vif.bist_fail !== 1'b0)
      fail("bist_fail rose after bist_done, when every SRAM turned faulty at address 0");
    if (vif.bist_done !== 1'b1)
      fail("bist_done fell while bist_mode is high");

    // counter accesses in mbist: a frame read takes no capture and a write is lost
    pair_bist_accesses();
    vif.bist_start = 0;
    vif.bist_mode = 0;
    wait_cycles(12);
    if (vif.bist_done !== 1'b0 || vif.bist_fail !== 1'b0)
      fail("bist_done or bist_fail still high after bist_mode fell");
    pair_after_bist();
    words_after_bist();

    // A rise of bist_start while the test runs, or after it is done, is ignored. Port 0's counter SRAMs read
    // address 5 wrong until just before the second rise, and the fail that their engine saw must still stand.
    vif.bist_mode = 1;
    wait_cycles(12);
    sram_check_pkg::set_fault("g_oam[0].", 5, 64'h1);
    vif.bist_start = 1;
    wait_cycles(waited / 3);
    sram_check_pkg::clear_fault();
    vif.bist_start = 0;
    wait_cycles(4);
    vif.bist_start = 1;
    again = waited / 3 + 4;
    while (vif.bist_done !== 1'b1 && again < 40000) begin
      wait_cycles(1);
      again++;
    end
    $display("INFO memory BIST with a second start done after %0d cycles", again);
    if (again != BIST_CYCLES)
      fail($sformatf("bist_done rose %0d cycles after bist_start, with a second rise after %0d cycles; expected %0d",
                     again, waited / 3 + 4, BIST_CYCLES));
    if (vif.bist_fail !== 1'b1)
      fail("bist_fail low at bist_done after a faulty read and a second start");
    vif.bist_start = 0;
    wait_cycles(4);
    vif.bist_start = 1;
    for (int i = 0; i < 400; i++) begin
      wait_cycles(1);
      if (vif.bist_done !== 1'b1 || vif.bist_fail !== 1'b1) begin
        fail($sformatf("bist_done %b bist_fail %b at a rise of bist_start after the test was done",
                       vif.bist_done, vif.bist_fail));
        break;
      end
    end
    vif.bist_start = 0;
    vif.bist_mode = 0;
    wait_cycles(12);
    if (vif.bist_done !== 1'b0 || vif.bist_fail !== 1'b0)
      fail("bist_done or bist_fail still high after bist_mode fell");
    expect_bist_idle = 1;
    foreach (model[p])
      model[p].memory_test();

    // An engine that took the ignored start would have written ones from its second element on, 256 cycles in.
    // Port 2's leaves 1 to 4 were the last written before this test.
    for (int p = 0; p < 4; p++)
      check_march_words(p, 0, 0, "after a whole test and an ignored start");
    for (int leaf = 1; leaf <= 4; leaf++)
      check_march_words(2, leaf, 0, "after a whole test and an ignored start");

    // Test stopped halfway through up(r1, w0): zeros below the engine's address, ones above it.
    vif.bist_mode = 1;
    wait_cycles(12);
    vif.bist_start = 1;
    wait_cycles(1024);
    vif.bist_mode = 0;
    vif.bist_start = 0;
    wait_cycles(12);
    for (int p = 0; p < 4; p++) begin
      check_march_words(p, 0, 0, "after a test stopped in its third element");
      check_march_words(p, 200, 1, "after a test stopped in its third element");
      check_march_words(p, 255, 1, "after a test stopped in its third element");
    end

    // the test overwrote the memories, so a core reset comes before traffic
    #2.3;
    core_reset_assert();
    wait_cycles(10);
    core_reset_release();
    register_check(2);
    register_write(2, 0);
    wait_init();
    calibrate(1, reset_release_cycle - 2, reset_release_cycle + 8, 0);
    for (int p = 0; p < 4; p++) begin
      configure_random_port(p, 4);
      gap_low[p] = 1;
      gap_high[p] = 6;
      length_low[p] = 64;
      length_high[p] = 1500;
      check_leaf_state(p, traffic_leaves[p][0]);
      traffic_mode[p] = TRAFFIC_RANDOM;
    end
    wait_cycles(500);
    stop_traffic();
    for (int p = 0; p < 4; p++)
      check_leaf_state(p, traffic_leaves[p][1]);

    // frame reads against the end of the strip's hold, on a north and a south port
    pair_bist_hold(0, 30, 8);
    pair_bist_hold(1, 30, 18);
  endtask

  // WORDS AFTER A WHOLE TEST
  // Port 2 sends on leaves 1 to 4, of which leaf 2 has no rate and stays HELD, and port 3 writes word A of leaf 7
  // and both counters of leaf 8. With the captures of ports 0 and 1 just before, these are the last writes of each
  // port's leaf words and counters before the test, which starts after 60 idle cycles.
  task words_before_bist();
    open_pair_leaf(2, 1);
    for (int leaf = 3; leaf <= 4; leaf++)
      configure_leaf(2, leaf, leaf_low(12'hFFF, 12'hFFF, 255), leaf_high(255, 0, 0));
    configure_leaf(2, 2, 0, 0);
    set_leaf_credit(2, 2, -500000, -16, operation_time(cycle));
    for (int leaf = 1; leaf <= 4; leaf++)
      send(2, leaf, 64 * leaf, 0, 2);
    wait_port_idle(2);
    if (model[2].hold[2] != HELD)
      fail("port 2 leaf 2 with no rate and no credit not held before memory BIST");
    register_write(partition_address(3, 32'h0200 + 7), 32'h003E_007D);
    register_write(counter_address(3, 0, 8), 32'h0000_0123);
    register_write(counter_address(3, 1, 8), 32'h0004_5678);
    wait_cycles(60);
  endtask

  // Every word reads 0 after the test, and a check and descriptors before any core reset find credit 0 there.
  task words_after_bist();
    int leaves[6] = '{20, 255, 20, 1, 7, 8};
    int ports[6]  = '{0, 0, 1, 2, 3, 3};
    for (int i = 0; i < 6; i++) begin
      check_leaf_state(ports[i], leaves[i]);
      register_check(partition_address(ports[i], leaves[i]), $sformatf(" (port %0d leaf %0d profile)", ports[i], leaves[i]));
    end
    for (int leaf = 2; leaf <= 4; leaf++)
      check_leaf_state(2, leaf);
    for (int p = 0; p < 4; p++)
      check_counters(p, p < 2 ? 20 : 8);
    wait_for_releases(2, 1000);
    if (model[2].hold[2] == HELD)
      fail("port 2 leaf 2 still HELD after memory BIST left it credit 0");
    for (int leaf = 1; leaf <= 4; leaf++)
      send(2, leaf, 100, leaf == 2, 3);
    send(3, 7, 100, 0, 3);
    wait_port_idle(2);
    wait_port_idle(3);
    for (int leaf = 1; leaf <= 4; leaf++)
      check_leaf_state(2, leaf);
    check_leaf_state(3, 7);
    check_counters(2, 3);
  endtask

  // STOPPED TESTS
  // Each test is stopped by a fall of bist_mode, at odd and even offsets from the rise of bist_start, and is
  // followed by 40 cycles of func in which ports 0 and 1 take a descriptor in every cycle, port 2 checks three
  // HELD leaves and port 3 reads OAM counters. bist_mode then stays high for 100 cycles without bist_start, in
  // which bist_fail must stay 0, and the next test starts from there. A whole test must then pass.
  task stopped_tests();
    int waited;
    configure_node(2, 9, 0, 0);
    set_node_credit(2, 9, -16, -16, operation_time(cycle));
    for (int leaf = 70; leaf < 73; leaf++) begin
      configure_leaf(2, leaf, leaf_low(12'hFFF, 12'hFFF, 255), leaf_high(255, 0, 9));
      send(2, leaf, 64);
    end
    register_write(partition_address(2, 32'h0700), 16);
    wait_port_idle(2);
    for (int p = 0; p < 2; p++) begin
      length_low[p] = 64;
      length_high[p] = 200;
    end
    expect_bist_idle = 0;
    vif.bist_mode = 1;
    counters_bist(1);
    wait_cycles(12);
    for (int stop = 0; stop < 6; stop++) begin
      int offset = 643 + 269 * stop;
      vif.bist_start = 1;
      wait_cycles(offset);
      vif.bist_mode = 0;
      vif.bist_start = 0;
      memory_unknown = 1;
      liveness_on = 0;
      wait_cycles(5);
      counters_bist(0);
      for (int p = 0; p < 2; p++)
        traffic_mode[p] = TRAFFIC_ROTATE;
      fork
        begin
          int unsigned ignored;
          register_read(counter_address(3, stop % 2, 20 + stop), ignored);
        end
        wait_cycles(35);
      join
      stop_traffic();
      if (vif.bist_done !== 1'b0 || vif.bist_fail !== 1'b0)
        fail($sformatf("bist_done %b bist_fail %b in func after a test stopped %0d cycles after bist_start",
                       vif.bist_done, vif.bist_fail, offset));
      vif.bist_mode = 1;
      counters_bist(1);
      for (int i = 0; i < 100; i++) begin
        wait_cycles(1);
        if (vif.bist_fail !== 1'b0 || vif.bist_done !== 1'b0) begin
          fail($sformatf("bist_fail %b bist_done %b %0d cycles into mbist without bist_start, after a test stopped %0d cycles after bist_start",
                         vif.bist_fail, vif.bist_done, i + 1, offset));
          break;
        end
      end
    end
    vif.bist_start = 1;
    waited = 0;
    while (vif.bist_done !== 1'b1 && waited < 4000) begin
      wait_cycles(1);
      waited++;
    end
    if (waited != BIST_CYCLES || vif.bist_fail !== 1'b0)
      fail($sformatf("whole test after six stopped ones: bist_done after %0d cycles, bist_fail %b", waited, vif.bist_fail));
    vif.bist_start = 0;
    vif.bist_mode = 0;
    wait_cycles(12);
    counters_bist(0);
    expect_bist_idle = 1;

    // hold states and counters followed the unknown words, so a core reset comes before the end
    #2.3;
    core_reset_assert();
    wait_cycles(10);
    core_reset_release();
    memory_unknown = 0;
    liveness_on = 1;
    register_write(2, 0);
    wait_init();
    calibrate(1, reset_release_cycle - 2, reset_release_cycle + 8, 0);
  endtask

  // TIMESTAMP WRAP
  task wrap_traffic(input int cycles);
    for (int p = 0; p < 2; p++)
      traffic_mode[p] = TRAFFIC_RANDOM;
    wait_cycles(cycles);
    stop_traffic();
  endtask

  task run_wrap();
    start_run();
    for (int p = 0; p < 2; p++) begin
      configure_upper_nodes(p, 3000.0, 2000.0, 4);
      traffic_leaves[p].delete();
      for (int i = 0; i < 6; i++) begin
        int leaf = 3 + 17 * i + p;
        traffic_leaves[p].push_back(leaf);
        configure_leaf(p, leaf, leaf_low(rate_code(real'(100 * (i + 1))), rate_code(real'(50 * (i + 1))), 2),
                       leaf_high(2, 8, i % 4));
      end
      gap_low[p] = 0;
      gap_high[p] = 6;
      length_low[p] = 60;
      length_high[p] = 1500;
    end
    wrap_traffic(600);
    write_time(32'h000F_FD00);
    wrap_traffic(1400);
    write_time(32'hFFFF_FA00);
    wrap_traffic(2000);
    register_check(1);
    for (int p = 0; p < 2; p++) begin
      check_leaf_state(p, traffic_leaves[p][0]);
      check_leaf_state(p, traffic_leaves[p][5]);
      check_node_state(p, PORT_NODE);
    end
  endtask

  // HOLD AND RELEASE
  task hold_levels_port0();
    configure_node(0, PORT_NODE, node_rates(rate_code(8000.0), rate_code(2000.0)), node_bursts(32, 16, 0));
    configure_node(0, SUBSCRIBERS, node_rates(rate_code(6000.0), rate_code(2000.0)), node_bursts(32, 16, 0));
    configure_node(0, SUBSCRIBERS + 1, node_rates(rate_code(20.0), rate_code(10.0)), node_bursts(1, 1, 0));
    for (int s = 0; s < 3; s++)
      configure_node(0, s, node_rates(rate_code(3000.0), rate_code(1000.0)), node_bursts(16, 16, 0));
    configure_node(0, 3, node_rates(rate_code(5.0), rate_code(2.0)), node_bursts(1, 1, 0));
    configure_node(0, 4, node_rates(rate_code(3000.0), rate_code(1000.0)), node_bursts(16, 16, 1));
    traffic_leaves[0].delete();
    for (int leaf = 0; leaf < 16; leaf++) begin
      int unsigned committed = (leaf << 8) | random_range(32, 255);
      int unsigned excess = ((leaf > 2 ? leaf - 2 : 0) << 8) | random_range(32, 255);
      int subscriber = leaf < 12 ? leaf % 3 : (leaf < 14 ? 3 : 4);
      traffic_leaves[0].push_back(leaf);
      configure_leaf(0, leaf, leaf_low(committed, excess, 1), leaf_high(1, random_range(-30, 30), subscriber));
    end
    gap_low[0] = 1;
    gap_high[0] = 4;
    length_low[0] = 64;
    length_high[0] = 1518;
    traffic_mode[0] = TRAFFIC_RANDOM;
    wait_cycles(5000);
    traffic_mode[0] = TRAFFIC_OFF;
    wait_port_idle(0);
  endtask

  // A leaf held by its port and by its subscriber waits for both; one held by the port alone goes first.
  task hold_order_port1();
    int unsigned now;
    register_write(partition_address(1, 32'h0700), 64);
    configure_node(1, PORT_NODE, node_rates(rate_code(1000.0), 0), node_bursts(0, 0, 0));
    configure_node(1, SUBSCRIBERS + 2, node_rates(12'hFFF, 12'hFFF), node_bursts(255, 255, 0));
    configure_node(1, SUBSCRIBERS + 3, node_rates(12'hFFF, 12'hFFF), node_bursts(255, 255, 0));
    configure_node(1, 5, node_rates(rate_code(300.0), 0), node_bursts(0, 0, 2));
    configure_node(1, 6, node_rates(12'hFFF, 12'hFFF), node_bursts(255, 255, 2));
    configure_node(1, 7, node_rates(12'hFFF, 12'hFFF), node_bursts(255, 255, 3));
    configure_leaf(1, 10, leaf_low(12'hFFF, 12'hFFF, 255), leaf_high(255, 0, 5));
    configure_leaf(1, 20, leaf_low(12'hFFF, 12'hFFF, 255), leaf_high(255, 0, 6));
    now = operation_time(cycle);
    set_node_credit(1, PORT_NODE, -8000, -8000, now);
    set_node_credit(1, 5, -16000, -16000, now);
    send(1, 10, 64);
    send(1, 20, 64, 0, 3);
    send(1, 10, 64, 1, 3);
    wait_port_idle(1);
    wait_for_releases(1, 6000);
    if (model[1].hold[10] == HELD || model[1].hold[20] == HELD)
      fail("port 1 leaves 10 and 20 not both released");
    else if (qm_release_cycle[1][20] >= qm_release_cycle[1][10])
      fail($sformatf("port 1 leaf 10 (port and subscriber) released in cycle %0d, before leaf 20 (port) in cycle %0d",
                     qm_release_cycle[1][10], qm_release_cycle[1][20]));
    send(1, 20, 64, 1);
    send(1, 10, 64, 1, 2);

    // release overtaken by frames already sent: they are refused until the retry frame
    configure_node(1, PORT_NODE, node_rates(12'hFFF, 12'hFFF), node_bursts(255, 255, 0));
    configure_leaf(1, 30, leaf_low(rate_code(400.0), 0, 0), leaf_high(0, 0, 7));
    set_leaf_credit(1, 30, -3000, -16, operation_time(cycle));
    send(1, 30, 64, 1);
    wait_port_idle(1);
    while (model[1].hold[30] == HELD) begin
      send(1, 30, 64, 0, 2);
      wait_cycles(3);
    end
    send(1, 30, 64, 0, 1);
    send(1, 30, 64, 1, 1);
    send(1, 30, 64, 0, 1);
    wait_port_idle(1);
  endtask

  // One low-rate leaf held on an idle port, then the most negative credit at every level.
  task hold_low_rate_port2();
    longint released;
    register_write(partition_address(2, 32'h0700), 256);
    configure_leaf(2, 40, leaf_low(12'h020, 0, 0), leaf_high(0, 0, 0));
    set_leaf_credit(2, 40, -2, -1, operation_time(cycle));
    send(2, 40, 1);
    wait_port_idle(2);
    if (model[2].hold[40] != HELD)
      fail("port 2 leaf 40 not held by its own bucket");
    wait_for_releases(2, 5000);
    released = qm_release_cycle[2][40];
    if (model[2].hold[40] == HELD)
      fail("port 2 leaf 40 at 64 kb/s never released");
    else
      $display("INFO port 2 leaf 40 at 64 kb/s released at time %0d, path out of deficit by time %0d",
               operation_time(released - 10), operation_time(recovery_seen[2][40] - 10));
    configure_leaf(2, 41, 0, leaf_high(0, 127, 9));
    send(2, 41, 16383);
    send(2, 41, 16383, 0, 3);
    send(2, 41, 16383, 0, 3);
    wait_port_idle(2);
    check_leaf_state(2, 41);
    check_node_state(2, 9);
    check_node_state(2, SUBSCRIBERS);
    check_node_state(2, PORT_NODE);
    configure_leaf(2, 41, leaf_low(rate_code(10000.0), 0, 0), leaf_high(0, 127, 9));
    configure_node(2, 9, node_rates(rate_code(10000.0), 0), 0);
    configure_node(2, SUBSCRIBERS, node_rates(rate_code(10000.0), 0), 0);
    configure_node(2, PORT_NODE, node_rates(rate_code(10000.0), 0), 0);
    wait_for_releases(2, 5000);
    if (model[2].hold[41] == HELD)
      fail("port 2 leaf 41 not released after recovering from the most negative credit");
    send(2, 41, 64, 1);
    wait_port_idle(2);
    check_leaf_state(2, 41);
  endtask

  // A 5 Mb/s committed leaf updated every 9 cycles keeps its committed share.
  task committed_share_port3();
    int leaf = 50;
    int unsigned rate = rate_code(5.0);
    int unsigned start;
    int unsigned last;
    longint share;
    configure_node(3, PORT_NODE, node_rates(12'hFFF, 12'hFFF), node_bursts(255, 255, 0));
    configure_node(3, SUBSCRIBERS + 3, node_rates(12'hFFF, 12'hFFF), node_bursts(255, 255, 0));
    configure_node(3, 10, node_rates(12'hFFF, 12'hFFF), node_bursts(255, 255, 3));
    configure_leaf(3, leaf, leaf_low(rate, rate_code(1000.0), 1), leaf_high(255, 0, 10));
    start = operation_time(cycle);
    set_leaf_credit(3, leaf, 0, 0, start);
    for (int i = 0; i < 700; i++)
      send(3, leaf, 1, 0, 8);
    wait_port_idle(3);
    last = operation_time(last_taken[3]);

    // credit starts at 0 and every green frame takes 16 units, so green frames = floor(refill / 16) + 1
    share = (cumulative(rate, last) - cumulative(rate, start)) / 16 + 1;
    $display("INFO port 3 leaf %0d at 5 Mb/s: %0d green frames of 1 byte, committed refill covers %0d",
             leaf, green_count[3][leaf], share);
    if (green_count[3][leaf] != share)
      fail($sformatf("port 3 leaf %0d sent %0d green frames, its committed rate covers %0d", leaf,
                     green_count[3][leaf], share));
  endtask

  // A subscriber's elapsed time comes from its own timestamp, whatever the other subscribers' hold: subscriber 11
  // stamped at a time with bit 9 set, then subscriber 10 refilled from a timestamp with bit 9 clear.
  task subscriber_stamps_port0();
    configure_node(0, 11, node_rates(12'hFFF, 12'hFFF), node_bursts(255, 255, 0));
    configure_node(0, 10, node_rates(rate_code(1000.0), rate_code(500.0)), node_bursts(255, 255, 0));
    configure_leaf(0, 100, leaf_low(12'hFFF, 12'hFFF, 255), leaf_high(255, 0, 11));
    configure_leaf(0, 101, leaf_low(12'hFFF, 12'hFFF, 255), leaf_high(255, 0, 10));
    do begin
      send(0, 100, 64, 0, 150);
      wait_port_idle(0);
    end while (((model[0].node_time[11] >> 9) & 1) == 0);
    check_node_state(0, 11);
    set_node_credit(0, 10, 0, 0, operation_time(cycle) & 32'h000F_FDFF);
    send(0, 101, 1000);
    wait_port_idle(0);
    check_node_state(0, 10);
    send(0, 101, 500, 0, 40);
    wait_port_idle(0);
    check_node_state(0, 10);
  endtask

  // Frames back to back on two leaves of subscriber 12: the second one refills from the first one's timestamp, which
  // is still on its way to the subscriber's flops. At 127.5 units a cycle the half unit of each refill depends on
  // the lowest bit of that timestamp, and an even gap between the pairs keeps any error of one sign.
  task subscriber_remainder_port0();
    int subscriber = 12;
    configure_node(0, subscriber, node_rates(12'hEFF, 0), node_bursts(255, 0, 0));
    configure_leaf(0, 104, leaf_low(12'hFFF, 12'hFFF, 255), leaf_high(255, 0, subscriber));
    configure_leaf(0, 105, leaf_low(12'hFFF, 12'hFFF, 255), leaf_high(255, 0, subscriber));
    set_node_credit(0, subscriber, 0, 0, operation_time(cycle));
    for (int i = 0; i < 24; i++) begin
      send(0, 104, 1, 0, 6);
      send(0, 105, 1);
    end
    wait_port_idle(0);
    check_node_state(0, subscriber);
  endtask

  // Every bit of a subscriber's timestamp is kept: subscriber 5 stamped by traffic at a time with bit 3 set.
  task subscriber_stamps_port2();
    configure_node(2, SUBSCRIBERS, node_rates(12'hFFF, 12'hFFF), node_bursts(255, 255, 0));
    configure_node(2, PORT_NODE, node_rates(12'hFFF, 12'hFFF), node_bursts(255, 255, 0));
    configure_node(2, 5, node_rates(12'hFFF, 12'hFFF), node_bursts(255, 255, 0));
    configure_leaf(2, 61, leaf_low(12'hFFF, 12'hFFF, 255), leaf_high(255, 0, 5));
    do begin
      send(2, 61, 64, 0, 5);
      wait_port_idle(2);
    end while (((model[2].node_time[5] >> 3) & 1) == 0);
    check_node_state(2, 5);
    send(2, 61, 64, 0, 9);
    wait_port_idle(2);
    check_node_state(2, 5);
  endtask

  // The scanner counts the cycles since a sweep started up to 65,535 and then holds. A sweep started from there
  // must count again, so that a held leaf is still checked at most once per CHECK_INTERVAL. Leaf 60 stays held
  // with no rate while the count runs up with CHECK_INTERVAL at 65,535; the interval is then 2,000 cycles, longer
  // than a sweep, and the leaf is released, held again and released again.
  task sweep_interval_port2();
    int leaf = 60;
    int unsigned interval = 2000;
    longint first;
    longint second;
    configure_node(2, 12, node_rates(12'hFFF, 12'hFFF), node_bursts(255, 255, 0));
    configure_leaf(2, leaf, 0, leaf_high(0, 0, 12));
    register_write(partition_address(2, 32'h0700), 32'h0000_FFFF);
    set_leaf_credit(2, leaf, -16, -16, operation_time(cycle));
    send(2, leaf, 64);
    wait_port_idle(2);
    if (model[2].hold[leaf] != HELD)
      fail($sformatf("port 2 leaf %0d with no rate and no credit not held", leaf));
    wait_cycles(65536 + 400);
    register_write(partition_address(2, 32'h0700), interval);
    set_leaf_credit(2, leaf, -3600, -16, operation_time(cycle));
    configure_leaf(2, leaf, leaf_low(rate_code(400.0), 0, 0), leaf_high(0, 0, 12));
    wait_for_releases(2, 2 * interval + 2000);
    first = qm_release_cycle[2][leaf];
    if (model[2].hold[leaf] == HELD) begin
      fail($sformatf("port 2 leaf %0d not released after its credit recovered", leaf));
      return;
    end

    // the retry frame takes the committed bucket to -3,600 units, 600 cycles of refill, and the next frame is refused
    send(2, leaf, 225, 1);
    send(2, leaf, 64);
    wait_port_idle(2);
    if (model[2].hold[leaf] != HELD)
      fail($sformatf("port 2 leaf %0d not held again after its retry frame", leaf));
    wait_for_releases(2, 2 * interval + 2000);
    second = qm_release_cycle[2][leaf];
    if (model[2].hold[leaf] == HELD)
      fail($sformatf("port 2 leaf %0d not released the second time", leaf));
    else if (second - first < interval)
      fail($sformatf("port 2 leaf %0d released in cycles %0d and %0d, checked twice within CHECK_INTERVAL %0d",
                     leaf, first, second, interval));
    send(2, leaf, 64, 1);
    wait_port_idle(2);
  endtask

  // Aging with every leaf held and the scanner checking without pause.
  task check_aged_leaf(input int p, input int leaf, input int unsigned oldest);
    int unsigned first;
    int unsigned word_a;
    int unsigned second;
    int unsigned stamp;
    int unsigned now;
    register_read(partition_address(p, 32'h0300 + leaf), first);
    now = operation_time(cycle);
    register_read(partition_address(p, 32'h0200 + leaf), word_a);
    register_read(partition_address(p, 32'h0300 + leaf), second);
    if (first != second) begin
      first = second;
      now = operation_time(cycle);
      register_read(partition_address(p, 32'h0200 + leaf), word_a);
      register_read(partition_address(p, 32'h0300 + leaf), second);
    end
    stamp = first >> 12;
    if (((now - stamp) & 32'h000F_FFFF) > oldest)
      fail($sformatf("port %0d leaf %0d timestamp %0d is %0d cycles old: aging starved", p, leaf, stamp,
                     (now - stamp) & 32'h000F_FFFF));
    model[p].age_leaf(leaf, stamp);
    if (word_a != model[p].word_a[leaf] || first != model[p].word_b[leaf])
      fail($sformatf("port %0d leaf %0d aged to time %0d: words 0x%08h 0x%08h, model 0x%08h 0x%08h", p, leaf, stamp,
                     word_a, first, model[p].word_a[leaf], model[p].word_b[leaf]));
  endtask

  task aging_under_checks_port3();
    int unsigned oldest;
    configure_node(3, PORT_NODE, 0, 0);
    set_node_credit(3, PORT_NODE, -16, -16, operation_time(cycle));
    register_write(partition_address(3, 32'h0700), 0);
    for (int leaf = 0; leaf < 256; leaf++)
      send(3, leaf, 64, 0, 0);
    wait_port_idle(3);
    for (int w = 0; w < 8; w++)
      register_check(partition_address(3, 32'h0600 + w));
    register_write(2, 4);
    wait_cycles(2 * 277 * 4 + 200);
    oldest = 277 * 4 + 400;
    check_aged_leaf(3, 0, oldest);
    check_aged_leaf(3, 50, oldest);
    check_aged_leaf(3, 255, oldest);
    register_write(2, 0);
  endtask

  // HELD LEAVES IN A FULL PORT
  // The port is offered a descriptor in every cycle from the first held frame on, with no register access. With
  // aging stopped the first low desc_ready can only be a forced check slot after 4,096 cycles of waiting. Every
  // leaf of the case must then be released and send its retry frame. Each release takes one forced slot, and so
  // may each leaf that was HELD before the case. With aging running, its ticks take forced slots of their own,
  // and a starved check shares them with aging, every other one. A case may give a bound of its own.
  task full_port_release(input int p, input int held_leaves[$], input string label, input bit aging = 0,
                                   input longint bound = 0);
    longint start;
    longint limit;
    int waiting;
    int held_before = 0;
    bit looked = 0;
    if ((model_age_interval != 0) != aging)
      fail($sformatf("%s: AGE_INTERVAL %0d", label, model_age_interval));
    wait_port_idle(p);
    for (int leaf = 0; leaf < 256; leaf++)
      if (model[p].hold[leaf] == HELD)
        held_before++;
    first_ready_low[p] = -1;
    ready_low_count[p] = 0;
    rotation[p] = 0;
    case_released[p].delete();
    foreach (held_leaves[i])
      case_released[p].push_back(-1);
    start = cycle;
    limit = bound > 0 ? bound : 1000 + full_port_bound(p);
    traffic_mode[p] = TRAFFIC_ROTATE;
    do begin
      wait_cycles(32);
      waiting = 0;
      foreach (held_leaves[i]) begin
        if (!looked && cycle - start >= 96 && model[p].hold[held_leaves[i]] != HELD)
          fail($sformatf("%s: port %0d leaf %0d not HELD after its first frame", label, p, held_leaves[i]));
        if (retry_sent[p][held_leaves[i]] < start)
          waiting++;
        else if (case_released[p][i] < 0)
          case_released[p][i] = qm_release_cycle[p][held_leaves[i]];
      end
      looked = cycle - start >= 96;
    end while (waiting > 0 && cycle - start < limit);
    if (waiting > 0)
      fail($sformatf("%s: %0d leaves of port %0d not released and sent again %0d cycles into a full port, %0d forced slots",
                     label, waiting, p, cycle - start, ready_low_count[p]));
    else if (aging && ready_low_count[p] < held_leaves.size() + (cycle - start) / (8 * model_age_interval))
      fail($sformatf("%s: %0d forced slots on port %0d in %0d cycles", label, ready_low_count[p], p, cycle - start));
    else if (!aging && first_ready_low[p] >= 0 && first_ready_low[p] - start < 4096)
      fail($sformatf("%s: port %0d desc_ready low %0d cycles into a full port, before its checks waited 4,096 cycles",
                     label, p, first_ready_low[p] - start));
    else if (!aging && (ready_low_count[p] < held_leaves.size() || ready_low_count[p] > held_leaves.size() + held_before))
      fail($sformatf("%s: %0d forced slots on port %0d for %0d released leaves and %0d HELD before",
                     label, ready_low_count[p], p, held_leaves.size(), held_before));
    else
      $display("INFO %s: port %0d leaves released and sent again within %0d cycles, first forced slot after %0d, %0d in all",
               label, p, cycle - start, first_ready_low[p] - start, ready_low_count[p]);

    // Aging still visits every node of the full port, one in each forced slot or at each tick if that is slower.
    // Ticks pending, starved checks and the read add at most 500 cycles.
    if (aging)
      check_aged_leaf(p, (held_leaves[0] + 128) % 256,
                      277 * (model_age_interval > 5 ? model_age_interval : 5) + 8 * model_age_interval + 500);

    // a register access shares the forced slots with the checks
    register_check(partition_address(p, 32'h0600 + held_leaves[0] / 32), $sformatf(" (%s, HELD bits)", label));
    register_check(partition_address(p, 32'h0608 + held_leaves[0] / 32), $sformatf(" (%s, AWAIT bits)", label));
    traffic_mode[p] = TRAFFIC_OFF;
    wait_port_idle(p);
  endtask

  // Four leaves of port 0 in deficit for about 800 cycles, every node on their path with credit 0, and a
  // descriptor of 64 bytes on each in turn in every cycle.
  task full_port_leaves_port0();
    int unsigned now;
    configure_node(0, PORT_NODE, node_rates(12'hFFF, 0), node_bursts(255, 0, 0));
    configure_node(0, SUBSCRIBERS, node_rates(12'hFFF, 0), node_bursts(255, 0, 0));
    configure_node(0, 2, node_rates(12'hFFF, 0), node_bursts(255, 0, 0));
    traffic_leaves[0].delete();
    for (int leaf = 120; leaf < 124; leaf++) begin
      traffic_leaves[0].push_back(leaf);
      configure_leaf(0, leaf, leaf_low(12'hFFF, 0, 8), leaf_high(0, 0, 2));
    end
    now = operation_time(cycle);
    set_node_credit(0, PORT_NODE, 0, 0, now);
    set_node_credit(0, SUBSCRIBERS, 0, 0, now);
    set_node_credit(0, 2, 0, 0, now);
    for (int leaf = 120; leaf < 124; leaf++)
      set_leaf_credit(0, leaf, -200000, -16, operation_time(cycle));
    length_low[0] = 64;
    length_high[0] = 64;
    full_port_release(0, traffic_leaves[0], "four held leaves");
  endtask

  // The port node of port 1 in deficit for about 800 cycles holds all eight leaves with traffic, which are
  // offered again at their next turn.
  task full_port_node_port1();
    configure_node(1, PORT_NODE, node_rates(12'hFFF, 0), node_bursts(255, 0, 0));
    traffic_leaves[1].delete();
    for (int leaf = 130; leaf < 138; leaf++) begin
      traffic_leaves[1].push_back(leaf);
      configure_leaf(1, leaf, leaf_low(12'hFFF, 12'hFFF, 255), leaf_high(255, 0, 6));
    end
    set_node_credit(1, PORT_NODE, -200000, -16, operation_time(cycle));
    length_low[1] = 40;
    length_high[1] = 100;
    full_port_release(1, traffic_leaves[1], "port node in deficit");
  endtask

  // Four leaves of port 1 held as on port 0, with an aging tick every 16 cycles.
  task full_port_aging_port1();
    int unsigned now = operation_time(cycle);
    traffic_leaves[1].delete();
    for (int leaf = 150; leaf < 154; leaf++) begin
      traffic_leaves[1].push_back(leaf);
      configure_leaf(1, leaf, leaf_low(12'hFFF, 0, 8), leaf_high(0, 0, 6));
    end
    set_node_credit(1, PORT_NODE, 0, 0, now);
    set_node_credit(1, 6, 0, 0, now);
    set_node_credit(1, SUBSCRIBERS + 2, 0, 0, now);
    for (int leaf = 150; leaf < 154; leaf++)
      set_leaf_credit(1, leaf, -200000, -16, operation_time(cycle));
    length_low[1] = 64;
    length_high[1] = 64;
    register_write(2, 16);
    full_port_release(1, traffic_leaves[1], "held leaves with aging", 1);
    register_write(2, 0);
  endtask

  // Three leaves of every port held as in port 0's case above, with an aging tick every 3, 1 and then 5 cycles.
  // Every subscriber, class and port node get the highest committed rate, so that only the three leaves are
  // ever in deficit.
  task fast_aging_prepare(input int p, input int held_leaves[$]);
    int subscriber = 6;
    int unsigned now;

    // The new rates and cleared credits release leaves that earlier cases left HELD. CHECK_INTERVAL stays at
    // 65,535 meanwhile, so that no sweep releases one before the model takes the write at its acknowledge, and
    // the liveness check, which takes the interval as constant, is off.
    liveness_on = 0;
    register_write(partition_address(p, 32'h0700), 32'h0000_FFFF);
    wait_cycles(600);
    for (int node = 0; node < NODES; node++)
      configure_node(p, node, node_rates(12'hFFF, 0), node_bursts(255, 0, node < SUBSCRIBERS ? node % 4 : 0));
    now = operation_time(cycle);
    set_node_credit(p, PORT_NODE, 0, 0, now);
    set_node_credit(p, SUBSCRIBERS + subscriber % 4, 0, 0, now);
    set_node_credit(p, subscriber, 0, 0, now);
    foreach (held_leaves[i])
      configure_leaf(p, held_leaves[i], leaf_low(12'hFFF, 0, 8), leaf_high(0, 0, subscriber));
    for (int leaf = 0; leaf < 256; leaf++) begin
      if (model[p].hold[leaf] != HELD)
        continue;
      model[p].evaluate(leaf, operation_time(cycle));
      if (model[p].path_deficit[0])
        set_leaf_credit(p, leaf, 0, 0, operation_time(cycle));
    end
    register_write(partition_address(p, 32'h0700), 256);
    liveness_on = 1;
    traffic_leaves[p] = held_leaves;
    length_low[p] = 64;
    length_high[p] = 64;
  endtask

  // The ports write their leaves in turn, each just before it fills, since the leaves stay in deficit for only
  // about 800 cycles. Aging stops while a port writes them: a visit between the two words of a leaf would refill
  // it from the old timestamp, which the model does not follow.
  task fast_aging_port(input int p, input int held_leaves[$], input int interval);
    string label = $sformatf("held leaves with an aging tick every %0d cycles", interval);
    longint interval_term = model[p].check_interval > 256 ? model[p].check_interval : 256;
    longint bound;
    wait (case_turn == p);
    register_write(2, 0);
    foreach (held_leaves[i])
      set_leaf_credit(p, held_leaves[i], -200000, -16, operation_time(cycle));
    register_write(2, interval);
    case_turn++;

    // next sweep within CHECK_INTERVAL or 256, 256 steps, 4,096 cycles of waiting, 10 a check, 100 for the frames
    bound = interval_term + 256 + 4096 + 10 * held_leaves.size() + 100;
    full_port_release(p, held_leaves, label, 1, bound);

    // At a tick every 4 cycles or less eight ticks stay pending under a full port, so the starved checks of the
    // adjacent leaves take every other forced slot and aging the slots between.
    for (int i = 1; i < held_leaves.size(); i++) begin
      longint apart = case_released[p][i] - case_released[p][i - 1];
      if (case_released[p][i - 1] < 0 || case_released[p][i] < 0)
        continue;
      $display("INFO %s: port %0d leaves %0d and %0d released %0d cycles apart", label, p, held_leaves[i - 1],
               held_leaves[i], apart);
      if (interval < 5 && apart != 10)
        fail($sformatf("%s: port %0d leaves %0d and %0d released %0d cycles apart, not every other forced slot",
                       label, p, held_leaves[i - 1], held_leaves[i], apart));
    end
  endtask

  task full_port_fast_aging();
    int held_leaves[$] = '{160, 161, 162};
    int intervals[3] = '{3, 1, 5};
    for (int p = 0; p < 4; p++)
      fast_aging_prepare(p, held_leaves);
    foreach (intervals[k]) begin

      // The bound holds only for a port whose other leaves are all released.
      for (int p = 0; p < 4; p++) begin
        wait_for_releases(p, 3000);
        for (int leaf = 0; leaf < 256; leaf++)
          if (model[p].hold[leaf] == HELD)
            fail($sformatf("port %0d leaf %0d still HELD before the case with an aging tick every %0d cycles", p,
                           leaf, intervals[k]));
      end
      case_turn = 0;
      fork
        fast_aging_port(0, held_leaves, intervals[k]);
        fast_aging_port(1, held_leaves, intervals[k]);
        fast_aging_port(2, held_leaves, intervals[k]);
        fast_aging_port(3, held_leaves, intervals[k]);
      join
      register_write(2, 0);
    end
  endtask

  // An open leaf of port 3 sends eligible frames in every other cycle, between those of three held leaves.
  task full_port_mix_port3();
    int held_leaves[$];
    int green = green_count[3][60];
    configure_leaf(3, 60, leaf_low(12'hFFF, 12'hFFF, 255), leaf_high(255, 0, 10));
    traffic_leaves[3].delete();
    for (int leaf = 61; leaf < 64; leaf++) begin
      traffic_leaves[3].push_back(60);
      traffic_leaves[3].push_back(leaf);
      held_leaves.push_back(leaf);
      configure_leaf(3, leaf, leaf_low(12'hFFF, 0, 8), leaf_high(0, 0, 10));
      set_leaf_credit(3, leaf, -200000, -16, operation_time(cycle));
    end
    length_low[3] = 8;
    length_high[3] = 24;
    full_port_release(3, held_leaves, "held leaves beside an open one");
    if (green_count[3][60] - green < 2000)
      fail($sformatf("port 3 leaf 60 sent %0d green frames beside the held leaves", green_count[3][60] - green));
  endtask

  task run_hold();
    start_run();
    fork
      begin
        hold_levels_port0();
        subscriber_stamps_port0();
        subscriber_remainder_port0();
        full_port_leaves_port0();
      end
      begin
        hold_order_port1();
        full_port_node_port1();
      end
      begin
        hold_low_rate_port2();
        subscriber_stamps_port2();
        sweep_interval_port2();
      end
      begin
        committed_share_port3();
        full_port_mix_port3();
      end
    join
    for (int p = 0; p < 3; p++)
      wait_for_releases(p, 3000);
    for (int i = 0; i < 16; i += 5)
      check_leaf_state(0, i);
    check_node_state(0, 3);
    check_node_state(0, SUBSCRIBERS + 1);
    for (int level = 0; level < 4; level++)
      if (refused_by_level[level] == 0)
        fail($sformatf("hold run refused no frame at level %0d", level));
    if (await_refused == 0 || retry_taken == 0)
      fail($sformatf("hold run saw %0d frames refused while waiting for their retry and %0d retries taken",
                     await_refused, retry_taken));
    aging_under_checks_port3();
    full_port_aging_port1();
    full_port_fast_aging();
  endtask

  // WAKE FROM IDLE
  task run_wake();
    start_run();
    for (int p = 0; p < 4; p++) begin
      configure_node(p, PORT_NODE, node_rates(12'hFFF, 12'hFFF), node_bursts(255, 255, 0));
      configure_node(p, SUBSCRIBERS, node_rates(12'hFFF, 12'hFFF), node_bursts(255, 255, 0));
      configure_node(p, 0, node_rates(12'hFFF, 12'hFFF), node_bursts(255, 255, 0));
      configure_leaf(p, p, leaf_low(12'hFFF, 12'hFFF, 255), leaf_high(255, 0, 0));
    end
    wait_cycles(200);
    for (int p = 0; p < 4; p++) begin
      send(p, p, 64, 0, 60 + 5 * p);
      for (int gap = 1; gap <= 40; gap++)
        send(p, p, 64 + gap, 0, gap);
    end
    for (int p = 0; p < 4; p++)
      wait_port_idle(p);

    // a descriptor while a register access to the same port is in flight
    wait_cycles(100);
    fork
      register_check(partition_address(1, 32'h0700));
      begin
        wait (vif.reg_req === 1'b1);
        wait_cycles(6);
        send(1, 1, 100);
      end
    join
    wait_port_idle(1);
    for (int p = 0; p < 4; p++)
      check_counters(p, p);

    // one eligible frame alone on the north strip, then its counters with nothing else running there
    wait_cycles(40);
    send(0, 0, 200);
    wait_port_idle(0);
    wait_cycles(40);
    check_counters(0, 0);
  endtask

  // COUNTER PAIRS
  // A leaf on subscriber 0 whose path never runs out of credit at the lengths used here
  task open_pair_leaf(input int p, input int leaf);
    configure_node(p, PORT_NODE, node_rates(12'hFFF, 12'hFFF), node_bursts(255, 255, 0));
    configure_node(p, SUBSCRIBERS, node_rates(12'hFFF, 12'hFFF), node_bursts(255, 255, 0));
    configure_node(p, 0, node_rates(12'hFFF, 12'hFFF), node_bursts(255, 255, 0));
    configure_leaf(p, leaf, leaf_low(12'hFFF, 12'hFFF, 255), leaf_high(255, 0, 0));
  endtask

  task pair_frames(input int p, input int leaf, input int count);
    for (int i = 0; i < count; i++)
      send(p, leaf, random_range(64, 600), 0, 2);
    wait_port_idle(p);
  endtask

  // The directed cases below only mean something while the capture and the live count differ.
  function void capture_behind(int p, int leaf);
    if (!model[p].capture_valid || model[p].capture_leaf != leaf || model[p].capture_bytes == model[p].oam_bytes[leaf])
      fail($sformatf("port %0d leaf %0d: the bench holds no capture behind the live byte count", p, leaf));
  endfunction

  task pair_capture(input int p, input int leaf);
    open_pair_leaf(p, leaf);
    pair_frames(p, leaf, 3);
    register_check(counter_address(p, 0, leaf), " (frame read of a pair)");
    pair_frames(p, leaf, 2);
    capture_behind(p, leaf);
  endtask

  // Results of the leaf at every cycle offset against a frame read's request: one result, and then a train of
  // eight back to back with lengths of 1 to 128 bytes. The offsets run from where every result is counted to
  // where none is, at least three cycles past each end, and a byte read once the port is idle must return the
  // byte count from the frame read's split. The train puts that split at every place in it, so results one,
  // two and three cycles before the split (forwarded or read from the memory) and in the three cycles from it
  // all meet one capture. The south strip's split comes later, by the link, so its offsets start later.
  task pair_sweep(input int p, input int leaf, input int first_offset);
    int counted[$];
    int seen[9];
    for (int train = 1; train <= 8; train += 7) begin
      counted.delete();
      foreach (seen[k])
        seen[k] = 0;
      for (int offset = first_offset; offset <= first_offset + 14; offset++) begin
        int unsigned frames = model[p].oam_frames[leaf];

        // Each request starts at the same phase of mclk against clk (three mclk cycles in eight of clk), so
        // that the split stays in one cycle and the results step past it one cycle at a time.
        do
          @(negedge vif.clk);
        while (cycle % 8 != 0);
        fork
          begin
            wait_cycles(offset);
            for (int i = 0; i < train; i++)
              send(p, leaf, train == 1 ? 100 + offset : 1 << i);
          end
          begin
            wait_cycles(16);
            register_check(counter_address(p, 0, leaf),
                           $sformatf(" (frame read against %0d results at offset %0d)", train, offset));
          end
        join
        counted.push_back(int'(last_read - frames));
        wait_port_idle(p);
        register_check(counter_address(p, 1, leaf),
                       $sformatf(" (byte read after %0d results at offset %0d)", train, offset));
        if (counted[$] >= 0 && counted[$] <= train)
          seen[counted[$]]++;
      end
      $display("INFO port %0d results counted by the frame read at offsets %0d to %0d, %0d a train: %p", p,
               first_offset, first_offset + 14, train, counted);
      for (int i = 0; i < 3; i++)
        if (counted[i] != train || counted[counted.size() - 1 - i] != 0)
          fail($sformatf("port %0d sweep of %0d results does not reach three cycles past the split at both ends",
                         p, train));
      for (int k = 0; k <= train; k++)
        if (seen[k] == 0)
          fail($sformatf("port %0d sweep of %0d results never had %0d of them before the split", p, train, k));
    end
  endtask

  // Accesses between the two reads of a pair. Byte reads and writes of another leaf and accesses of another
  // port leave the capture, and so does a byte read of the leaf itself. A write of either counter of the leaf
  // and a frame read of another leaf release it.
  task pair_cases(input int p, input int leaf, input int other, input int q);
    open_pair_leaf(p, other);
    open_pair_leaf(q, leaf);
    pair_frames(p, other, 2);
    pair_frames(q, leaf, 2);

    // another leaf and another port
    pair_capture(p, leaf);
    register_check(counter_address(p, 1, other), " (byte read of another leaf between the reads of a pair)");
    register_write(counter_address(p, 0, other), 32'h0000_0100);
    register_write(counter_address(p, 1, other), 32'h0001_0000);
    check_counters(q, leaf);
    register_write(counter_address(q, 0, leaf), 32'h0000_0200);
    register_write(counter_address(q, 1, leaf), 32'h0002_0000);
    register_check(counter_address(p, 1, leaf), " (byte read after accesses of another leaf and port)");
    pair_frames(p, leaf, 1);
    register_check(counter_address(p, 1, leaf), " (second byte read of a pair)");

    // frame counter write
    capture_behind(p, leaf);
    register_write(counter_address(p, 0, leaf), 32'h0000_1000);
    register_check(counter_address(p, 1, leaf), " (byte read after a frame counter write)");

    // byte counter write
    pair_capture(p, leaf);
    register_write(counter_address(p, 1, leaf), 32'h0100_0000);
    pair_frames(p, leaf, 1);
    register_check(counter_address(p, 1, leaf), " (byte read after a byte counter write)");

    // frame read of another leaf
    pair_capture(p, leaf);
    register_check(counter_address(p, 0, other));
    pair_frames(p, other, 1);
    register_check(counter_address(p, 1, leaf), " (byte read after a frame read of another leaf)");
    register_check(counter_address(p, 1, other), " (byte read of the leaf captured last)");
  endtask

  // The eight leaves one bit away from a captured leaf. None of their byte reads may return the capture, and no
  // write of their counters may release it, so each of the eight bits of both leaf compares is tried once.
  task pair_neighbours(input int p, input int leaf);
    int neighbour;
    for (int b = 0; b < 8; b++)
      register_write(counter_address(p, 1, leaf ^ (1 << b)), 32'h0B00_0000 + (b << 12));
    pair_capture(p, leaf);
    for (int b = 0; b < 8; b++)
      if (model[p].oam_bytes[leaf ^ (1 << b)] == model[p].capture_bytes)
        fail($sformatf("port %0d leaf %0d: byte count 0x%08h equals the capture of leaf %0d", p, leaf ^ (1 << b),
                       model[p].capture_bytes, leaf));

    // byte reads
    for (int b = 0; b < 8; b++) begin
      neighbour = leaf ^ (1 << b);
      register_check(counter_address(p, 1, neighbour),
                     $sformatf(" (byte read of leaf %0d, bit %0d off the captured leaf %0d)", neighbour, b, leaf));
    end
    register_check(counter_address(p, 1, leaf), " (byte read of the captured leaf after its neighbours)");

    // writes of both counters
    for (int b = 0; b < 8; b++) begin
      neighbour = leaf ^ (1 << b);
      register_write(counter_address(p, 0, neighbour), 32'h0000_0C00 + b);
      register_write(counter_address(p, 1, neighbour), 32'h0C00_0000 + b);
      register_check(counter_address(p, 1, leaf),
                     $sformatf(" (byte read of the captured leaf after writes of leaf %0d, bit %0d off)", neighbour, b));
    end
  endtask

  // Frame and byte reads of one leaf with a descriptor in every cycle on every port and every frame eligible,
  // so that each read waits for the gap that the core makes in its port's results.
  task pair_traffic(input int pairs);
    int moved = 0;
    for (int p = 0; p < 4; p++) begin
      traffic_leaves[p].delete();
      configure_node(p, 8, node_rates(12'hFFF, 12'hFFF), node_bursts(255, 255, 0));
      for (int i = 0; i < 4; i++) begin
        int leaf = 200 + 8 * i + p;
        traffic_leaves[p].push_back(leaf);
        configure_leaf(p, leaf, leaf_low(12'hFFF, 12'hFFF, 255), leaf_high(255, 0, 8));
      end
      length_low[p] = 1;
      length_high[p] = 24;
    end
    foreach (traffic_mode[p])
      traffic_mode[p] = TRAFFIC_SATURATE;
    wait_cycles(40);
    for (int i = 0; i < pairs; i++) begin
      int p = i % 4;
      int leaf = traffic_leaves[p][random_range(0, 3)];
      register_check(counter_address(p, 0, leaf), $sformatf(" (frame read of pair %0d under full traffic)", i));
      register_check(counter_address(p, 1, leaf), $sformatf(" (byte read of pair %0d under full traffic)", i));
      if (model[p].capture_bytes != model[p].oam_bytes[leaf])
        moved++;
    end
    $display("INFO %0d of %0d pairs under full traffic had results of their leaf after the frame read", moved, pairs);
    if (moved < pairs / 2)
      fail($sformatf("only %0d of %0d pairs under full traffic had results of their leaf after the frame read",
                     moved, pairs));
    stop_traffic();
  endtask

  // PAIRS AND RESETS
  task restart_after_core_reset();
    register_write(2, 0);
    wait_init();
    calibrate(1, reset_release_cycle - 2, reset_release_cycle + 8, 0);
  endtask

  task core_reset_during_read(input int unsigned address, input string label);
    fork
      register_check(address, label);
      begin
        wait (vif.reg_req === 1'b1);
        wait_cycles(2);
        core_reset_pulse();
      end
    join
  endtask

  // A core reset releases the capture. A read that it catches is answered from before it or carried out after
  // initialisation, and either way the byte read after it returns the count since initialisation.
  task pair_core_reset(input int p, input int leaf);
    pair_capture(p, leaf);
    core_reset_pulse();
    register_check(counter_address(p, 1, leaf), " (first access after a core reset, between the reads of a pair)");
    restart_after_core_reset();

    pair_capture(p, leaf);
    core_reset_during_read(counter_address(p, 0, leaf), " (frame read across a core reset)");
    restart_after_core_reset();
    register_check(counter_address(p, 1, leaf), " (byte read after a frame read across a core reset)");

    pair_capture(p, leaf);
    core_reset_during_read(counter_address(p, 1, leaf), " (byte read across a core reset)");
    restart_after_core_reset();

    // no frame read since the reset
    open_pair_leaf(p, 0);
    pair_frames(p, 0, 2);
    register_check(counter_address(p, 1, 0), " (byte read with no frame read since a core reset)");
  endtask

  task abandon_read(input int unsigned address, input int delay = 3);
    fork
      register_check(address, " (read abandoned by a management reset)");
      begin
        wait (vif.reg_req === 1'b1);
        wait_cycles(delay);
        register_abandon = 1;
        management_reset_pulse();
      end
    join
    register_abandon = 0;
    if (!register_abandoned)
      fail($sformatf("read of 0x%04h acknowledged before the management reset", address));
  endtask

  task relaunch_read(input int unsigned address, input string label);
    fork
      register_check(address, label);
      begin
        wait (vif.reg_req === 1'b1);
        wait_cycles(3);
        management_reset_pulse();
      end
    join
    if (ack_cycle < management_reset_cycle)
      fail($sformatf("read of 0x%04h acknowledged before the management reset, not launched again", address));
  endtask

  // A management reset leaves the capture. A frame read that it abandons may or may not have taken its capture,
  // and a read launched again because reg_req stayed high is carried out after the release. The delay places
  // the reset against the frame read's launch.
  task pair_management_reset(input int p, input int leaf, input int delay);
    int unsigned previous;
    int unsigned value;
    pair_capture(p, leaf);
    management_reset_pulse();
    register_check(counter_address(p, 1, leaf),
                   " (first access after a management reset, between the reads of a pair)");

    pair_frames(p, leaf, 1);
    abandon_read(counter_address(p, 1, leaf));
    register_check(counter_address(p, 1, leaf), " (byte read after one abandoned by a management reset)");
    relaunch_read(counter_address(p, 1, leaf), " (byte read launched again after a management reset)");

    relaunch_read(counter_address(p, 0, leaf), " (frame read launched again after a management reset)");
    pair_frames(p, leaf, 2);
    capture_behind(p, leaf);
    register_check(counter_address(p, 1, leaf), " (byte read after a frame read launched again)");

    previous = model[p].capture_bytes;
    abandon_read(counter_address(p, 0, leaf), delay);
    register_read(counter_address(p, 1, leaf), value);
    if (value != previous && value != model[p].oam_bytes[leaf])
      fail($sformatf("port %0d leaf %0d byte read after an abandoned frame read: got 0x%08h, expected 0x%08h or 0x%08h",
                     p, leaf, value, previous, model[p].oam_bytes[leaf]));
    model[p].take_capture(leaf, value);
    if (value == previous)
      $display("INFO port %0d frame read abandoned by a management reset took no capture", p);
    else
      $display("INFO port %0d frame read abandoned by a management reset took its capture", p);
  endtask

  // PAIRS AND MEMORY BIST
  task pair_bist_accesses();
    int unsigned ignored;
    register_read(counter_address(0, 0, 21), ignored);
    register_read(counter_address(1, 0, 21), ignored);
    register_write(counter_address(1, 1, 20), 32'h0055_0000);
    register_read(counter_address(0, 1, 20), ignored);
  endtask

  // The whole test left zeros in every counter word, and its hold released both captures.
  task pair_after_bist();
    counters_bist(0);
    for (int p = 0; p < 2; p++) begin
      register_check(counter_address(p, 1, 20), " (byte read after memory BIST)");
      register_check(counter_address(p, 1, 21), " (byte read after a frame read in mbist)");
    end
  endtask

  // Frame reads against the end of the strip's hold. bist_mode is raised and lowered without a test, so the
  // counter words stay. The hold's last cycle is the fourth after the one in which bist_mode falls: the engine's
  // synchronizer takes two cycles, BIST_EN falls two cycles later, and the hold lasts through the first cycle
  // with BIST_EN low. A read started on the aligned mclk phase reaches its first stage first_stage cycles later,
  // 8 on the north strip and 18 on the south one. The hold's last cycle is placed one cycle before that first
  // stage, in it, one cycle after it and two cycles after it (the third stage). The first read must take its
  // capture. The other three read no memory and must take none, although the third stage of the middle two
  // comes after the hold, so their byte reads return the live count. Their frame counts are not determined.
  task pair_bist_hold(input int p, input int leaf, input int first_stage);
    int unsigned value;
    int unsigned highest;
    string place[4] = '{"in the first cycle after the BIST hold", "in the hold's last cycle",
                        "in the hold's second last cycle", "in the hold's third last cycle"};
    open_pair_leaf(p, leaf);
    register_write(counter_address(p, 1, leaf), 32'h4000_0000);
    for (int shift = -1; shift <= 2; shift++) begin
      int last_hold = first_stage + shift;
      pair_frames(p, leaf, 2);
      highest = 0;
      for (int k = 0; k < LEAVES; k++)
        if (model[p].oam_bytes[k] > highest)
          highest = model[p].oam_bytes[k];

      // The hold would drop the writes of results still in the strip.
      wait_cycles(16);
      vif.bist_mode = 1;
      counters_bist(1);
      wait_cycles(12);
      do
        @(negedge vif.clk);
      while (cycle % 8 != 0);

      // The model's hold ends as the read's first stage sees it: before that stage for the first read, and only
      // after the reply for the others.
      fork
        if (shift < 0) begin
          register_check(counter_address(p, 0, leaf),
                         $sformatf(" (frame read with its first stage %s)", place[0]));
        end else begin
          register_read(counter_address(p, 0, leaf), value);
          model[p].frame_read(leaf, model[p].oam_bytes[leaf]);
        end
        begin
          wait_cycles(last_hold - 4);
          vif.bist_mode = 0;
          wait_cycles(5);
          if (shift < 0)
            counters_bist(0);
        end
      join
      if (shift >= 0)
        counters_bist(0);
      wait_cycles(12);

      // Every count that the byte memory gave out before the hold lies below this one.
      pair_frames(p, leaf, 2);
      if (shift < 0)
        capture_behind(p, leaf);
      if (model[p].oam_bytes[leaf] <= highest)
        fail($sformatf("port %0d leaf %0d: byte count 0x%08h not above the port's counts before the hold",
                       p, leaf, model[p].oam_bytes[leaf]));
      register_check(counter_address(p, 1, leaf),
                     $sformatf(" (byte read after a frame read with its first stage %s)", place[shift + 1]));
    end
  endtask
