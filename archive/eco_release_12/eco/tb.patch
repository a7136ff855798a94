--- a/tb/shaper_bench.sv
+++ b/tb/shaper_bench.sv
@@ -33,6 +33,8 @@
   bit        init_seen = 1;
   longint    init_cycle = 0;
   bit        expect_bist_idle = 1;
+  int        core_resets = 0;
+  bit        counters_in_bist = 0;        // counter accesses have no determined outcome
 
   // time base: base(c) = c + offset for c >= start of the latest segment
   longint    segment_start[$];
@@ -132,15 +134,21 @@
   endfunction
 
   // MODEL REGISTER VIEW
+  function bit counter_space(int unsigned address);
+    return address >= 32'h4000 && address < 32'h4800;
+  endfunction
+
+  function bit frame_counter(int unsigned address);
+    return counter_space(address) && ((address >> 8) & 1) == 0;
+  endfunction
+
   function int unsigned model_value(int unsigned address);
-    int port;
     if (address >= 32'h8000)
       return model[(address >> 13) & 3].read(address & 32'h1FFF);
     if (address >= 32'h4000) begin
-      port = (address >> 9) & 3;
       if (address >= 32'h4800)
         return 0;
-      return ((address >> 8) & 1) ? model[port].oam_bytes[address & 255] : model[port].oam_frames[address & 255];
+      return model[(address >> 9) & 3].counter_read((address >> 8) & 1, address & 255);
     end
     case (address)
       0: return BLOCK_ID;
@@ -166,27 +174,61 @@
     int port;
     if (address >= 32'h8000) begin
       model[(address >> 13) & 3].write(address & 32'h1FFF, data);
-    end else if (address >= 32'h4000) begin
-      if (address < 32'h4800) begin
-        port = (address >> 9) & 3;
-        if ((address >> 8) & 1)
-          model[port].oam_bytes[address & 255] = data;
-        else
-          model[port].oam_frames[address & 255] = data;
-      end
+    end else if (counter_space(address)) begin
+      port = (address >> 9) & 3;
+      model[port].counter_write((address >> 8) & 1, address & 255, data);
     end else if (address == 2) begin
       model_age_interval = data & 32'hFFFF;
     end
   endfunction
 
+  // Byte count of the leaf beside a frame counter's value, from which a frame counter read takes its capture
+  function int unsigned pair_bytes(int unsigned address);
+    if (!frame_counter(address))
+      return 0;
+    return model[(address >> 9) & 3].oam_bytes[address & 255];
+  endfunction
+
+  function void add_watch_value(read_watch watch);
+    watch.values.push_back(model_value(watch.address));
+    watch.pair.push_back(pair_bytes(watch.address));
+    watch.resets.push_back(core_resets);
+  endfunction
+
   function void update_watches();
     foreach (watches[i]) begin
-      int unsigned value = model_value(watches[i].address);
-      if (value != watches[i].values[$])
-        watches[i].values.push_back(value);
+      if (watches[i].closed)
+        continue;
+      if (model_value(watches[i].address) != watches[i].values[$] ||
+          pair_bytes(watches[i].address) != watches[i].pair[$] || core_resets != watches[i].resets[$])
+        add_watch_value(watches[i]);
+    end
+  endfunction
+
+  // The frame count that a read returned places its split among the model's values, and the byte count
+  // beside it becomes the port's capture. A read answered from before a core reset lost its capture to it.
+  function void take_capture(read_watch watch);
+    int p = (watch.address >> 9) & 3;
+    if (counters_in_bist)
+      return;
+    for (int i = watch.values.size() - 1; i >= 0; i--) begin
+      if (watch.values[i] == watch.read_data) begin
+        if (watch.resets[i] == core_resets)
+          model[p].take_capture(watch.address & 255, watch.pair[i]);
+        return;
+      end
     end
   endfunction
 
+  // MEMORY BIST
+  // The strip's hold releases every capture, from the cycle before BIST_EN rises to the cycle after it falls.
+  function void counters_bist(bit active);
+    counters_in_bist = active;
+    foreach (model[p])
+      model[p].release_capture();
+    update_watches();
+  endfunction
+
   // RECORD PROCESSING
   function string path_text(int port);
     string text = " model after the operation:";
@@ -531,6 +573,8 @@
   bit     register_abandoned = 0;
   longint request_cycle = 0;
   longint ack_cycle = 0;
+  longint management_reset_cycle = 0;
+  int unsigned last_read = 0;
 
   task register_access(input bit write, input int unsigned address, input int unsigned data,
                                  output int unsigned read_data);
@@ -564,6 +608,9 @@
       register_busy = 0;
       return;
     end
+    foreach (watches[i])
+      if (!watches[i].answered && counter_space(watches[i].address))
+        watches[i].closed = 1;
     vif.reg_req <= 0;
     guard = 0;
     do begin
@@ -581,6 +628,8 @@
       return;
     if (read_data != 0)
       fail($sformatf("write of 0x%04h returned read data 0x%08h", address, read_data));
+    if (counters_in_bist && counter_space(address))
+      return;
     model_write(address, data);
     update_watches();
     if (address >= 32'h4000 && address < 32'h4800)
@@ -604,14 +653,17 @@
     watch.address  = address;
     watch.label    = label;
     watch.answered = 0;
-    watch.values.push_back(model_value(address));
+    add_watch_value(watch);
     watches.push_back(watch);
     register_access(0, address, 0, read_data);
+    last_read       = read_data;
     watch.read_data = read_data;
     watch.deadline  = ack_cycle + (address >= 32'h8000 ? 10 : 0);
     watch.answered  = 1;
     if (register_abandoned)
       watches.delete(watches.size() - 1);
+    else if (frame_counter(address))
+      take_capture(watch);
   endtask
 
   task register_read(input int unsigned address, output int unsigned read_data);
@@ -717,6 +769,7 @@
   // RESETS
   function void core_reset_state();
     process_records();
+    core_resets++;
     for (int p = 0; p < 4; p++) begin
       expected[p].delete();
       model[p].reset();
--- a/tb/shaper_bench_pkg.sv
+++ b/tb/shaper_bench_pkg.sv
@@ -33,9 +33,12 @@
   class read_watch;
     int unsigned address;
     int unsigned values[$];
+    int unsigned pair[$];     // byte count of the leaf beside each frame count
+    int resets[$];            // core resets before each value
     int unsigned read_data;
     longint deadline;
     bit answered;
+    bit closed;               // a counter read takes no value after its acknowledge
     string label;
   endclass
 
--- a/tb/shaper_model_pkg.sv
+++ b/tb/shaper_model_pkg.sv
@@ -61,6 +61,11 @@
     int unsigned oam_frames[LEAVES];
     int unsigned oam_bytes[LEAVES];
 
+    // pair capture: a frame counter read's leaf and its byte count
+    bit          capture_valid;
+    int          capture_leaf;
+    int unsigned capture_bytes;
+
     // path of the last evaluation, level 0 leaf to 3 port
     int path_node[4];
     int path_committed[4];
@@ -91,6 +96,7 @@
         node_time[n]      = 0;
       end
       check_interval = 256;
+      release_capture();
     endfunction
 
     // LEAF FIELDS
@@ -218,6 +224,38 @@
       return !path_any_deficit;
     endfunction
 
+    // OAM COUNTERS
+    // A frame counter read takes the byte count of its leaf from the same split, and byte counter reads of
+    // that leaf return it until a write of the leaf's counters, a core reset or memory BIST releases it.
+    function int unsigned counter_read(bit kind, int leaf);
+      if (!kind)
+        return oam_frames[leaf];
+      if (capture_valid && capture_leaf == leaf)
+        return capture_bytes;
+      return oam_bytes[leaf];
+    endfunction
+
+    function void take_capture(int leaf, int unsigned bytes);
+      capture_valid = 1;
+      capture_leaf  = leaf;
+      capture_bytes = bytes;
+    endfunction
+
+    function void release_capture();
+      capture_valid = 0;
+      capture_leaf  = 0;
+      capture_bytes = 0;
+    endfunction
+
+    function void counter_write(bit kind, int leaf, int unsigned data);
+      if (kind)
+        oam_bytes[leaf] = data;
+      else
+        oam_frames[leaf] = data;
+      if (capture_valid && capture_leaf == leaf)
+        release_capture();
+    endfunction
+
     // REGISTERS
     function int unsigned node_field(int n, int field, bit subscriber);
       case (field)
--- a/tb/shaper_tests.svh
+++ b/tb/shaper_tests.svh
@@ -138,7 +138,7 @@
     // the result of its cycle into a waiting register, and every later result of the stream passes through it, so
     // the second read waits for a gap in the results. After 32 cycles the core sends a read of its own to the
     // partition to make one, and drops its reply. The stream has one gap of its own, placed before, around and
-    // after that read's slot.
+    // after that read's slot. The second read returns the byte count captured by the first.
     traffic_leaves[0].delete();
     for (int i = 0; i < 4; i++) begin
       int leaf = 240 + i;
@@ -165,6 +165,7 @@
     wait_port_idle(0);
     for (int i = 0; i < 4; i++)
       check_counters(0, traffic_leaves[0][i]);
+    pair_traffic(32);
   endtask
 
   // RANDOM TRAFFIC WITH REGISTER ACCESSES
@@ -306,6 +307,7 @@
     stop_traffic();
     for (int p = 0; p < 4; p++)
       check_counters(p, traffic_leaves[p][0]);
+    pair_core_reset(1, 30);
   endtask
 
   // MANAGEMENT RESET
@@ -313,6 +315,7 @@
     @(negedge vif.mclk);
     #3.7;
     vif.mrst_n = 0;
+    management_reset_cycle = cycle;
     repeat (3) @(posedge vif.mclk);
     #6.1;
     vif.mrst_n = 1;
@@ -388,6 +391,8 @@
     stop_traffic();
     for (int p = 0; p < 4; p++)
       check_counters(p, traffic_leaves[p][1]);
+    pair_management_reset(3, 253, 3);
+    pair_management_reset(2, 254, 0);
   endtask
 
   // REGISTERS
@@ -499,7 +504,10 @@
     check_written(counter_address(0, 0, leaf), 32'hFFFF_FFFE);
     check_written(counter_address(0, 1, leaf), 32'hFFFF_FF00);
     check_written(counter_address(3, 1, 200), 32'h1234_5678);
+    // A frame read of leaf 6 first moves the capture away from leaf 5, so that each byte read is live.
     for (int offset = -14; offset <= 26; offset++) begin
+      if (offset & 1)
+        register_check(counter_address(0, 0, 6));
       fork
         begin
           if (offset > 0)
@@ -519,6 +527,7 @@
 
     // A frame of 8,192 bytes or more behind a train of short frames that meets a byte counter read: the result
     // in the access's cycle waits beside it, and so does every result right behind it, up to the long one.
+    register_check(counter_address(0, 0, 6));
     for (int offset = -20; offset <= -12; offset += 4) begin
       fork
         begin
@@ -534,6 +543,15 @@
       wait_port_idle(0);
     end
     check_counters(0, leaf);
+
+    // pair capture against results of its leaf, and the accesses between the two reads
+    pair_sweep(0, leaf, 0);
+    open_pair_leaf(3, 9);
+    pair_sweep(3, 9, 10);
+    pair_cases(0, leaf, 6, 3);
+    pair_cases(3, 9, 10, 2);
+    pair_neighbours(0, leaf);
+    pair_neighbours(3, 9);
   endtask
 
   // MEMORY BIST
@@ -557,8 +575,14 @@
     longint accesses;
     start_run();
     wait_cycles(300);
+
+    // a capture on a north and a south port, each behind the live count
+    for (int p = 0; p < 2; p++)
+      pair_capture(p, 20);
+
     expect_bist_idle = 0;
     vif.bist_mode = 1;
+    counters_bist(1);
     wait_cycles(12);
     if (vif.bist_done !== 1'b0)
       fail("bist_done high before bist_start");
@@ -586,11 +610,15 @@
       fail("bist_fail rose after bist_done, when every SRAM turned faulty at address 0");
     if (vif.bist_done !== 1'b1)
       fail("bist_done fell while bist_mode is high");
+
+    // counter accesses in mbist: a frame read takes no capture and a write is lost
+    pair_bist_accesses();
     vif.bist_start = 0;
     vif.bist_mode = 0;
     wait_cycles(12);
     if (vif.bist_done !== 1'b0 || vif.bist_fail !== 1'b0)
       fail("bist_done or bist_fail still high after bist_mode fell");
+    pair_after_bist();
 
     // A rise of bist_start while the test runs, or after it is done, is ignored. Port 0's counter SRAMs read
     // address 5 wrong until just before the second rise, and the fail that their engine saw must still stand.
@@ -672,6 +700,10 @@
     stop_traffic();
     for (int p = 0; p < 4; p++)
       check_leaf_state(p, traffic_leaves[p][1]);
+
+    // frame reads against the end of the strip's hold, on a north and a south port
+    pair_bist_hold(0, 30, 10);
+    pair_bist_hold(1, 30, 20);
   endtask
 
   // TIMESTAMP WRAP
@@ -1061,3 +1093,368 @@
     wait_cycles(40);
     check_counters(0, 0);
   endtask
+
+  // COUNTER PAIRS
+  // A leaf on subscriber 0 whose path never runs out of credit at the lengths used here
+  task open_pair_leaf(input int p, input int leaf);
+    configure_node(p, PORT_NODE, node_rates(12'hFFF, 12'hFFF), node_bursts(255, 255, 0));
+    configure_node(p, SUBSCRIBERS, node_rates(12'hFFF, 12'hFFF), node_bursts(255, 255, 0));
+    configure_node(p, 0, node_rates(12'hFFF, 12'hFFF), node_bursts(255, 255, 0));
+    configure_leaf(p, leaf, leaf_low(12'hFFF, 12'hFFF, 255), leaf_high(255, 0, 0));
+  endtask
+
+  task pair_frames(input int p, input int leaf, input int count);
+    for (int i = 0; i < count; i++)
+      send(p, leaf, random_range(64, 600), 0, 2);
+    wait_port_idle(p);
+  endtask
+
+  // The directed cases below only mean something while the capture and the live count differ.
+  function void capture_behind(int p, int leaf);
+    if (!model[p].capture_valid || model[p].capture_leaf != leaf || model[p].capture_bytes == model[p].oam_bytes[leaf])
+      fail($sformatf("port %0d leaf %0d: the bench holds no capture behind the live byte count", p, leaf));
+  endfunction
+
+  task pair_capture(input int p, input int leaf);
+    open_pair_leaf(p, leaf);
+    pair_frames(p, leaf, 3);
+    register_check(counter_address(p, 0, leaf), " (frame read of a pair)");
+    pair_frames(p, leaf, 2);
+    capture_behind(p, leaf);
+  endtask
+
+  // Results of the leaf at every cycle offset against a frame read's request: one result, and then a train of
+  // eight back to back with lengths of 1 to 128 bytes. The offsets run from where every result is counted to
+  // where none is, at least three cycles past each end, and a byte read once the port is idle must return the
+  // byte count from the frame read's split. The train puts that split at every place in it, so results one,
+  // two and three cycles before the split (forwarded or read from the memory) and in the three cycles from it
+  // all meet one capture. The south strip's split comes later, by the link, so its offsets start later.
+  task pair_sweep(input int p, input int leaf, input int first_offset);
+    int counted[$];
+    int seen[9];
+    for (int train = 1; train <= 8; train += 7) begin
+      counted.delete();
+      foreach (seen[k])
+        seen[k] = 0;
+      for (int offset = first_offset; offset <= first_offset + 14; offset++) begin
+        int unsigned frames = model[p].oam_frames[leaf];
+
+        // Each request starts at the same phase of mclk against clk (three mclk cycles in eight of clk), so
+        // that the split stays in one cycle and the results step past it one cycle at a time.
+        do
+          @(negedge vif.clk);
+        while (cycle % 8 != 0);
+        fork
+          begin
+            wait_cycles(offset);
+            for (int i = 0; i < train; i++)
+              send(p, leaf, train == 1 ? 100 + offset : 1 << i);
+          end
+          begin
+            wait_cycles(16);
+            register_check(counter_address(p, 0, leaf),
+                           $sformatf(" (frame read against %0d results at offset %0d)", train, offset));
+          end
+        join
+        counted.push_back(int'(last_read - frames));
+        wait_port_idle(p);
+        register_check(counter_address(p, 1, leaf),
+                       $sformatf(" (byte read after %0d results at offset %0d)", train, offset));
+        if (counted[$] >= 0 && counted[$] <= train)
+          seen[counted[$]]++;
+      end
+      $display("INFO port %0d results counted by the frame read at offsets %0d to %0d, %0d a train: %p", p,
+               first_offset, first_offset + 14, train, counted);
+      for (int i = 0; i < 3; i++)
+        if (counted[i] != train || counted[counted.size() - 1 - i] != 0)
+          fail($sformatf("port %0d sweep of %0d results does not reach three cycles past the split at both ends",
+                         p, train));
+      for (int k = 0; k <= train; k++)
+        if (seen[k] == 0)
+          fail($sformatf("port %0d sweep of %0d results never had %0d of them before the split", p, train, k));
+    end
+  endtask
+
+  // Accesses between the two reads of a pair. Byte reads and writes of another leaf and accesses of another
+  // port leave the capture, and so does a byte read of the leaf itself. A write of either counter of the leaf
+  // and a frame read of another leaf release it.
+  task pair_cases(input int p, input int leaf, input int other, input int q);
+    open_pair_leaf(p, other);
+    open_pair_leaf(q, leaf);
+    pair_frames(p, other, 2);
+    pair_frames(q, leaf, 2);
+
+    // another leaf and another port
+    pair_capture(p, leaf);
+    register_check(counter_address(p, 1, other), " (byte read of another leaf between the reads of a pair)");
+    register_write(counter_address(p, 0, other), 32'h0000_0100);
+    register_write(counter_address(p, 1, other), 32'h0001_0000);
+    check_counters(q, leaf);
+    register_write(counter_address(q, 0, leaf), 32'h0000_0200);
+    register_write(counter_address(q, 1, leaf), 32'h0002_0000);
+    register_check(counter_address(p, 1, leaf), " (byte read after accesses of another leaf and port)");
+    pair_frames(p, leaf, 1);
+    register_check(counter_address(p, 1, leaf), " (second byte read of a pair)");
+
+    // frame counter write
+    capture_behind(p, leaf);
+    register_write(counter_address(p, 0, leaf), 32'h0000_1000);
+    register_check(counter_address(p, 1, leaf), " (byte read after a frame counter write)");
+
+    // byte counter write
+    pair_capture(p, leaf);
+    register_write(counter_address(p, 1, leaf), 32'h0100_0000);
+    pair_frames(p, leaf, 1);
+    register_check(counter_address(p, 1, leaf), " (byte read after a byte counter write)");
+
+    // frame read of another leaf
+    pair_capture(p, leaf);
+    register_check(counter_address(p, 0, other));
+    pair_frames(p, other, 1);
+    register_check(counter_address(p, 1, leaf), " (byte read after a frame read of another leaf)");
+    register_check(counter_address(p, 1, other), " (byte read of the leaf captured last)");
+  endtask
+
+  // The eight leaves one bit away from a captured leaf. None of their byte reads may return the capture, and no
+  // write of their counters may release it, so each of the eight bits of both leaf compares is tried once.
+  task pair_neighbours(input int p, input int leaf);
+    int neighbour;
+    for (int b = 0; b < 8; b++)
+      register_write(counter_address(p, 1, leaf ^ (1 << b)), 32'h0B00_0000 + (b << 12));
+    pair_capture(p, leaf);
+    for (int b = 0; b < 8; b++)
+      if (model[p].oam_bytes[leaf ^ (1 << b)] == model[p].capture_bytes)
+        fail($sformatf("port %0d leaf %0d: byte count 0x%08h equals the capture of leaf %0d", p, leaf ^ (1 << b),
+                       model[p].capture_bytes, leaf));
+
+    // byte reads
+    for (int b = 0; b < 8; b++) begin
+      neighbour = leaf ^ (1 << b);
+      register_check(counter_address(p, 1, neighbour),
+                     $sformatf(" (byte read of leaf %0d, bit %0d off the captured leaf %0d)", neighbour, b, leaf));
+    end
+    register_check(counter_address(p, 1, leaf), " (byte read of the captured leaf after its neighbours)");
+
+    // writes of both counters
+    for (int b = 0; b < 8; b++) begin
+      neighbour = leaf ^ (1 << b);
+      register_write(counter_address(p, 0, neighbour), 32'h0000_0C00 + b);
+      register_write(counter_address(p, 1, neighbour), 32'h0C00_0000 + b);
+      register_check(counter_address(p, 1, leaf),
+                     $sformatf(" (byte read of the captured leaf after writes of leaf %0d, bit %0d off)", neighbour, b));
+    end
+  endtask
+
+  // Frame and byte reads of one leaf with a descriptor in every cycle on every port and every frame eligible,
+  // so that each read waits for the gap that the core makes in its port's results.
+  task pair_traffic(input int pairs);
+    int moved = 0;
+    for (int p = 0; p < 4; p++) begin
+      traffic_leaves[p].delete();
+      configure_node(p, 8, node_rates(12'hFFF, 12'hFFF), node_bursts(255, 255, 0));
+      for (int i = 0; i < 4; i++) begin
+        int leaf = 200 + 8 * i + p;
+        traffic_leaves[p].push_back(leaf);
+        configure_leaf(p, leaf, leaf_low(12'hFFF, 12'hFFF, 255), leaf_high(255, 0, 8));
+      end
+      length_low[p] = 1;
+      length_high[p] = 24;
+    end
+    foreach (traffic_mode[p])
+      traffic_mode[p] = TRAFFIC_SATURATE;
+    wait_cycles(40);
+    for (int i = 0; i < pairs; i++) begin
+      int p = i % 4;
+      int leaf = traffic_leaves[p][random_range(0, 3)];
+      register_check(counter_address(p, 0, leaf), $sformatf(" (frame read of pair %0d under full traffic)", i));
+      register_check(counter_address(p, 1, leaf), $sformatf(" (byte read of pair %0d under full traffic)", i));
+      if (model[p].capture_bytes != model[p].oam_bytes[leaf])
+        moved++;
+    end
+    $display("INFO %0d of %0d pairs under full traffic had results of their leaf after the frame read", moved, pairs);
+    if (moved < pairs / 2)
+      fail($sformatf("only %0d of %0d pairs under full traffic had results of their leaf after the frame read",
+                     moved, pairs));
+    stop_traffic();
+  endtask
+
+  // PAIRS AND RESETS
+  task restart_after_core_reset();
+    register_write(2, 0);
+    wait_init();
+    calibrate(1, reset_release_cycle - 2, reset_release_cycle + 8, 0);
+  endtask
+
+  task core_reset_during_read(input int unsigned address, input string label);
+    fork
+      register_check(address, label);
+      begin
+        wait (vif.reg_req === 1'b1);
+        wait_cycles(2);
+        core_reset_pulse();
+      end
+    join
+  endtask
+
+  // A core reset releases the capture. A read that it catches is answered from before it or carried out after
+  // initialisation, and either way the byte read after it returns the count since initialisation.
+  task pair_core_reset(input int p, input int leaf);
+    pair_capture(p, leaf);
+    core_reset_pulse();
+    register_check(counter_address(p, 1, leaf), " (first access after a core reset, between the reads of a pair)");
+    restart_after_core_reset();
+
+    pair_capture(p, leaf);
+    core_reset_during_read(counter_address(p, 0, leaf), " (frame read across a core reset)");
+    restart_after_core_reset();
+    register_check(counter_address(p, 1, leaf), " (byte read after a frame read across a core reset)");
+
+    pair_capture(p, leaf);
+    core_reset_during_read(counter_address(p, 1, leaf), " (byte read across a core reset)");
+    restart_after_core_reset();
+
+    // no frame read since the reset
+    open_pair_leaf(p, 0);
+    pair_frames(p, 0, 2);
+    register_check(counter_address(p, 1, 0), " (byte read with no frame read since a core reset)");
+  endtask
+
+  task abandon_read(input int unsigned address, input int delay = 3);
+    fork
+      register_check(address, " (read abandoned by a management reset)");
+      begin
+        wait (vif.reg_req === 1'b1);
+        wait_cycles(delay);
+        register_abandon = 1;
+        management_reset_pulse();
+      end
+    join
+    register_abandon = 0;
+    if (!register_abandoned)
+      fail($sformatf("read of 0x%04h acknowledged before the management reset", address));
+  endtask
+
+  task relaunch_read(input int unsigned address, input string label);
+    fork
+      register_check(address, label);
+      begin
+        wait (vif.reg_req === 1'b1);
+        wait_cycles(3);
+        management_reset_pulse();
+      end
+    join
+    if (ack_cycle < management_reset_cycle)
+      fail($sformatf("read of 0x%04h acknowledged before the management reset, not launched again", address));
+  endtask
+
+  // A management reset leaves the capture. A frame read that it abandons may or may not have taken its capture,
+  // and a read launched again because reg_req stayed high is carried out after the release. The delay places
+  // the reset against the frame read's launch.
+  task pair_management_reset(input int p, input int leaf, input int delay);
+    int unsigned previous;
+    int unsigned value;
+    pair_capture(p, leaf);
+    management_reset_pulse();
+    register_check(counter_address(p, 1, leaf),
+                   " (first access after a management reset, between the reads of a pair)");
+
+    pair_frames(p, leaf, 1);
+    abandon_read(counter_address(p, 1, leaf));
+    register_check(counter_address(p, 1, leaf), " (byte read after one abandoned by a management reset)");
+    relaunch_read(counter_address(p, 1, leaf), " (byte read launched again after a management reset)");
+
+    relaunch_read(counter_address(p, 0, leaf), " (frame read launched again after a management reset)");
+    pair_frames(p, leaf, 2);
+    capture_behind(p, leaf);
+    register_check(counter_address(p, 1, leaf), " (byte read after a frame read launched again)");
+
+    previous = model[p].capture_bytes;
+    abandon_read(counter_address(p, 0, leaf), delay);
+    register_read(counter_address(p, 1, leaf), value);
+    if (value != previous && value != model[p].oam_bytes[leaf])
+      fail($sformatf("port %0d leaf %0d byte read after an abandoned frame read: got 0x%08h, expected 0x%08h or 0x%08h",
+                     p, leaf, value, previous, model[p].oam_bytes[leaf]));
+    model[p].take_capture(leaf, value);
+    if (value == previous)
+      $display("INFO port %0d frame read abandoned by a management reset took no capture", p);
+    else
+      $display("INFO port %0d frame read abandoned by a management reset took its capture", p);
+  endtask
+
+  // PAIRS AND MEMORY BIST
+  task pair_bist_accesses();
+    int unsigned ignored;
+    register_read(counter_address(0, 0, 21), ignored);
+    register_read(counter_address(1, 0, 21), ignored);
+    register_write(counter_address(1, 1, 20), 32'h0055_0000);
+    register_read(counter_address(0, 1, 20), ignored);
+  endtask
+
+  // The whole test left zeros in every counter word, and its hold released both captures.
+  task pair_after_bist();
+    counters_bist(0);
+    foreach (model[p])
+      for (int leaf = 0; leaf < 256; leaf++) begin
+        model[p].oam_frames[leaf] = 0;
+        model[p].oam_bytes[leaf]  = 0;
+      end
+    for (int p = 0; p < 2; p++) begin
+      register_check(counter_address(p, 1, 20), " (byte read after memory BIST)");
+      register_check(counter_address(p, 1, 21), " (byte read after a frame read in mbist)");
+    end
+  endtask
+
+  // Frame reads against the end of the strip's hold. bist_mode is raised and lowered without a test, so the
+  // counter words stay. The hold's last cycle is the fourth after the one in which bist_mode falls: the engine's
+  // synchronizer takes two cycles, BIST_EN falls two cycles later, and the hold lasts through the first cycle
+  // with BIST_EN low. A read started on the aligned mclk phase reaches its third stage third_stage cycles later,
+  // 10 on the north strip and 20 on the south one. The first read has its first stage in the cycle after the
+  // hold and must take its capture. The second has its third stage in the hold's last cycle, where a capture
+  // would be kept because no hold cycle follows to clear it, and must take none. The two cycles between are
+  // left out: a read there has its memory read held at the first stage but not its load at the third, and
+  // captures the memory's held output.
+  task pair_bist_hold(input int p, input int leaf, input int third_stage);
+    int unsigned value;
+    int unsigned highest;
+    open_pair_leaf(p, leaf);
+    register_write(counter_address(p, 1, leaf), 32'h4000_0000);
+    for (int in_hold = 0; in_hold < 2; in_hold++) begin
+      int last_hold = in_hold ? third_stage : third_stage - 3;
+      pair_frames(p, leaf, 2);
+      highest = 0;
+      for (int k = 0; k < LEAVES; k++)
+        if (model[p].oam_bytes[k] > highest)
+          highest = model[p].oam_bytes[k];
+
+      // The hold would drop the writes of results still in the strip.
+      wait_cycles(16);
+      vif.bist_mode = 1;
+      counters_bist(1);
+      wait_cycles(12);
+      do
+        @(negedge vif.clk);
+      while (cycle % 8 != 0);
+      fork
+        if (in_hold)
+          register_read(counter_address(p, 0, leaf), value);
+        else
+          register_check(counter_address(p, 0, leaf), " (frame read one cycle after the BIST hold)");
+        begin
+          wait_cycles(last_hold - 4);
+          vif.bist_mode = 0;
+          wait_cycles(5);
+          counters_bist(0);
+        end
+      join
+      wait_cycles(12);
+
+      // Every count that the byte memory gave out before the hold lies below this one.
+      pair_frames(p, leaf, 2);
+      if (model[p].oam_bytes[leaf] <= highest)
+        fail($sformatf("port %0d leaf %0d: byte count 0x%08h not above the port's counts before the hold",
+                       p, leaf, model[p].oam_bytes[leaf]));
+      register_check(counter_address(p, 1, leaf),
+                     in_hold ? " (byte read after a frame read in the hold's last cycle)"
+                             : " (byte read after a frame read one cycle after the BIST hold)");
+    end
+  endtask
