--- a/tb/almandine_iotlb_tb.sv
+++ b/tb/almandine_iotlb_tb.sv
@@ -183,7 +183,7 @@
   bit lk_busy [2];
   bit lk_fire [2];
   logic [7:0] lk_tag_next [2];
-  int lk_mode;                 // 0 queue only, 1 random traffic, 2 bank stripes, 3 one bank
+  int lk_mode;                 // 0 queue only, 1 random traffic, 2 bank stripes, 3 one bank, 4 address streams
   logic [1:0] lk_ports;        // ports that take part in the random traffic
   int lk_valid_percent;
   int lk_hot_bank;
@@ -212,6 +212,9 @@
   int cpl_ready_percent;
   bit cpl_seen_valid;
   logic [31:0] cpl_last_data;
+  bit cpl_valid_last;          // cpl_valid at the previous judged edge
+  longint cpl_last_edge;
+  longint cpl_sent_edge;
 
   address_t working [$];
   address_t stripe_set [BANKS][$];
@@ -255,6 +258,12 @@
   bit outputs_unjudged;
   int run_errors;
 
+  // sweep miss phases
+  logic [2:0] b1_kind [longint];    // answer due without the sweep miss, by VPN
+  address_t b1_stream [2][$];
+  int b1_stream_next [2];
+  int b1_log_from;
+
   // matcher test plan, one descriptor at a time
   bit used_sets [int];         // TLB sets by bank * SETS + set
   bit used_vpns [longint];     // VPNs of the lookups
@@ -583,6 +592,7 @@
     bit low;
     bit ready_any;
     cycle++;
+    model.core_edge(cycle, $realtime + guard_ns);
     low = !rst_n;
     if (low && !seen_core_reset) begin
       seen_core_reset = 1;
@@ -714,11 +724,18 @@
       fail($sformatf("cpl_valid dropped or cpl_data changed (%h to %h) before cpl_ready took it", cpl_last_data, cpl_data));
     if (cpl_valid && model.waits_pending() == 0)
       fail($sformatf("cpl_valid with token %h while no wait descriptor is outstanding (ghost completion)", cpl_data));
+    // A token offered from an empty completion port was pushed, and its slot retired, one edge earlier. After a
+    // transfer the port idles for a cycle, and the next token may have waited behind it.
+    if (cpl_valid === 1'b1 && !cpl_valid_last && cpl_last_edge == cycle - 1 && cpl_sent_edge != cycle - 2)
+      model.completion_offered(cycle);
     if (cpl_valid && cpl_ready) begin
       model.completion(cycle, cpl_data);
       completions_seen++;
       walker_release();
+      cpl_sent_edge = cycle;
     end
+    cpl_valid_last = cpl_valid === 1'b1;
+    cpl_last_edge = cycle;
     cpl_seen_valid = cpl_valid && !cpl_ready;
     cpl_last_data = cpl_data;
   endfunction
@@ -753,6 +770,10 @@
           address = stripe_set[bank][$urandom_range(stripe_set[bank].size() - 1)];
         else address = address_in_bank(bank);
       end
+      4: begin
+        address = b1_stream[port][b1_stream_next[port] % b1_stream[port].size()];
+        b1_stream_next[port]++;
+      end
       default: begin
         if ($urandom_range(99) < 70 && working.size() > 0) address = working[$urandom_range(working.size() - 1)];
         else address = address_in_bank(lk_hot_bank);
@@ -2599,6 +2620,300 @@
     wait_ring_idle();
   endtask
 
+  // SWEEP MISS
+  // These phases follow a run's own test, which keeps CONTROL.sweep_miss at 0. The model judges every answer
+  // against the cycle of its slot check, and the phases see that each change was met from both sides.
+  function automatic address_t b1_entry(logic [1:0] target, int bank, int set);
+    address_t address;
+    address = fresh_address();
+    if (target == TARGET_TLB) address.iova = iova_of(vpn_for(bank, set, random64()), 12'($urandom()));
+    else address.iova = iova_of(vpn_for_region(bank, set, random64()), 12'($urandom()));
+    fill_now(target, address);
+    b1_kind[longint'(address.iova[56:12])] = target == TARGET_TLB ? ST_HIT : target == TARGET_S1 ? ST_WALK_S1 : ST_WALK_S2;
+    return address;
+  endfunction
+
+  function automatic address_t b1_plain(bit fault);
+    address_t address;
+    address = fresh_address();
+    if (fault) address.iova[63] = ~address.iova[56];
+    b1_kind[longint'(address.iova[56:12])] = fault ? ST_FAULT : ST_MISS;
+    return address;
+  endfunction
+
+  // a descriptor of a domain that no lookup uses, so the entries stay usable through its sweep
+  function automatic logic [127:0] b1_descriptor();
+    logic [15:0] did;
+    bit taken;
+    did = 16'hB1B1;
+    do begin
+      taken = 0;
+      foreach (traffic_dids[i]) if (traffic_dids[i] == did) taken = 1;
+      if (taken) did++;
+    end while (taken);
+    return descriptor(45'($urandom()), 63, did, 20'h0, 1, 1);
+  endfunction
+
+  // each port looks up its list in turn, one lookup per cycle
+  function automatic void b1_streams(address_t lk0_list [$], address_t lk1_list [$]);
+    b1_stream[0] = lk0_list;
+    b1_stream[1] = lk1_list;
+    lk_ports = {lk1_list.size() > 0, lk0_list.size() > 0};
+    lk_valid_percent = 100;
+    lk_mode = 4;
+  endfunction
+
+  task automatic b1_streams_stop();
+    lk_mode = 0;
+    lk_ports = 2'b11;
+    wait_lookups_done();
+  endtask
+
+  task automatic b1_control(logic [1:0] value);
+    ring_write(REG_CONTROL, {30'($urandom()), value});
+    wait_ring_idle();
+  endtask
+
+  task automatic b1_read_counter(int k, output logic [31:0] value);
+    ring_read(REG_COUNTER0 + 8'(k));
+    wait_ring_idle();
+    value = ring.counter_answer[k];
+  endtask
+
+  function automatic void b1_begin();
+    if (model.forced_misses + model.forced_open != 0)
+      fail($sformatf("%0d answers were due as sweep misses before CONTROL.sweep_miss was set", model.forced_misses + model.forced_open));
+    model.miss_logging = 1;
+    b1_log_from = model.miss_log.size();
+  endfunction
+
+  function automatic void b1_end(string phase);
+    model.settle_sweep_misses(0);
+    if (model.miss_pending.size() > 0 || model.forced_open > 0)
+      fail($sformatf("%s: %0d answers not settled as sweep miss or not", phase, model.miss_pending.size() + model.forced_open));
+    $display("%s: %0d answers due as sweep misses, %0d lookups judged", phase, model.forced_misses, model.miss_log.size() - b1_log_from);
+  endfunction
+
+  function automatic int b1_count(int port, logic [2:0] kind, int forced, longint after = 0);
+    int count;
+    count = 0;
+    for (int i = b1_log_from; i < model.miss_log.size(); i++)
+      if ((port < 0 || model.miss_log[i].port == port) && b1_kind.exists(longint'(model.miss_log[i].vpn)) &&
+          b1_kind[longint'(model.miss_log[i].vpn)] == kind && model.miss_log[i].forced == forced && model.miss_log[i].e3 > after)
+        count++;
+    return count;
+  endfunction
+
+  // Two lookups of one port and answer whose checks were in adjacent cycles, judged exactly on either side of a
+  // change of the synchronized bit (by_sync) or of slot activity.
+  function automatic bit b1_flip(int port, logic [2:0] kind, bit by_sync, bit rising);
+    int at [longint];
+    for (int i = b1_log_from; i < model.miss_log.size(); i++)
+      if (model.miss_log[i].port == port && b1_kind.exists(longint'(model.miss_log[i].vpn)) &&
+          b1_kind[longint'(model.miss_log[i].vpn)] == kind)
+        at[model.miss_log[i].e3] = i;
+    foreach (at[e])
+      if (at.exists(e + 1)) begin
+        lookup_record earlier, later;
+        earlier = model.miss_log[at[e]];
+        later = model.miss_log[at[e + 1]];
+        if (earlier.forced != int'(!rising) || later.forced != int'(rising)) continue;
+        if (by_sync && earlier.active_seen == 1 && later.active_seen == 1 && earlier.sync_seen == int'(!rising) &&
+            later.sync_seen == int'(rising)) return 1;
+        if (!by_sync && earlier.sync_seen == 1 && later.sync_seen == 1 && earlier.active_seen == int'(!rising) &&
+            later.active_seen == int'(rising)) return 1;
+      end
+    return 0;
+  endfunction
+
+  function automatic void b1_expect_flip(string what, int port, logic [2:0] kind, bit by_sync, bit rising);
+    if (!b1_flip(port, kind, by_sync, rising))
+      fail($sformatf("no %s lookups on lk%0d checked in the cycles just before and after %s", status_name(kind), port, what));
+  endfunction
+
+  // A descriptor whose pass lk0 holds back in bank 3, returning once the other banks' passes are over and lk1
+  // streams to its own bank
+  task automatic b1_held_sweep(address_t held [$], address_t stream [$], output longint activated);
+    address_t none [$];
+    b1_streams(held, none);
+    command(b1_descriptor());
+    wait_commands_done();
+    activated = model.descs[model.descs.size() - 1].accepted + 1;
+    while (cycle < activated + 560) @(posedge clk);
+    b1_streams(held, stream);
+  endtask
+
+  task automatic b1_held_sweep_end(longint activated);
+    address_t none [$];
+    while (cycle < activated + 700) @(posedge clk);
+    b1_streams(none, b1_stream[1]);
+    wait_completions(3000);
+    cycles(8);
+    b1_streams_stop();
+    wait_quiet();
+  endtask
+
+  // TEST: SWEEP MISS, AFTER THE SWEEP TEST
+  task automatic test_sweep_miss();
+    address_t hits [$], walks [$], firsts [$], misses [$], faults [$], near [$], held [$], none [$];
+    logic [31:0] faults_before, faults_after;
+    longint activated;
+    walker_on = 0;
+    traffic_off();
+    cpl_ready_percent = 100;
+    wait_quiet();
+    b1_begin();
+    for (int i = 0; i < 12; i++) begin
+      hits.push_back(b1_entry(TARGET_TLB, 1, 16 * i + 3));
+      walks.push_back(b1_entry(TARGET_S2, 2, 16 * i + 5));
+      firsts.push_back(b1_entry(TARGET_S1, 0, 16 * i + 7));
+      near.push_back(b1_entry(TARGET_TLB, 0, 16 * i + 9));
+      held.push_back(b1_entry(TARGET_TLB, 3, 16 * i + 11));
+      misses.push_back(b1_plain(0));
+      faults.push_back(b1_plain(1));
+    end
+    wait_fills_done();
+    b1_read_counter(3, faults_before);
+
+    // both edges of a sweep under a HIT stream in bank 1 and a WALK_S2 stream in bank 2
+    b1_control(2'b11);
+    b1_streams(hits, walks);
+    cycles(12);
+    command(b1_descriptor());
+    wait_commands_done();
+    activated = model.descs[model.descs.size() - 1].accepted + 1;
+    cycles(20);
+    b1_streams_stop();
+
+    // the other answers within the sweep: WALK_S1 and MISS as MISS, FAULT as FAULT
+    foreach (firsts[i]) lookup_address(i % 2, firsts[i]);
+    foreach (misses[i]) lookup_address(i % 2, misses[i]);
+    foreach (faults[i]) lookup_address(i % 2, faults[i]);
+    wait_lookups_done();
+
+    // An idle pass takes 512 cycles, so the streams start before the earliest retirement and run to the completion.
+    while (cycle < activated + 460) @(posedge clk);
+    b1_streams(hits, walks);
+    wait_completions(3000);
+    cycles(8);
+    b1_streams_stop();
+    wait_quiet();
+    b1_read_counter(3, faults_after);
+
+    b1_expect_flip("the first cycle with the slot active", 0, ST_HIT, 0, 1);
+    b1_expect_flip("the first cycle with the slot active", 1, ST_WALK_S2, 0, 1);
+    b1_expect_flip("the last cycle with the slot active", 0, ST_HIT, 0, 0);
+    b1_expect_flip("the last cycle with the slot active", 1, ST_WALK_S2, 0, 0);
+    if (b1_count(-1, ST_WALK_S1, 1) == 0 || b1_count(-1, ST_MISS, 1) == 0)
+      fail("no WALK_S1 or MISS answer was checked with CONTROL.sweep_miss set and the slot active");
+    if (b1_count(-1, ST_FAULT, 1) != faults.size())
+      fail($sformatf("%0d of %0d non-canonical lookups were checked with the bit set and the slot active", b1_count(-1, ST_FAULT, 1), faults.size()));
+    if (faults_after - faults_before != 32'(faults.size()))
+      fail($sformatf("COUNTER3 rose by %0d over %0d FAULT answers", faults_after - faults_before, faults.size()));
+
+    // A stream to bank 3 holds its pass back, so the slot stays active after bank 0's own pass. Lookups to bank
+    // 0 then meet no sweep read, so they are checked in every cycle while the bit is cleared and set again, and
+    // they alone meet the end of the sweep.
+    b1_held_sweep(held, near, activated);
+    b1_control(2'b01);
+    cycles(8);
+    b1_control(2'b11);
+    cycles(8);
+    b1_held_sweep_end(activated);
+    if (b1_count(1, ST_HIT, 1, activated + 530) == 0) fail("no lookup to bank 0 was a sweep miss after that bank's own pass");
+    b1_expect_flip("the bit's clearing", 1, ST_HIT, 1, 0);
+    b1_expect_flip("the bit's setting", 1, ST_HIT, 1, 1);
+    b1_expect_flip("the end of the held sweep", 1, ST_HIT, 0, 0);
+    b1_control(2'b01);
+    b1_end("sweep_miss");
+  endtask
+
+  // TEST: SWEEP MISS, RING RESET ALONE
+  task automatic test_ring_reset_sweep_miss();
+    address_t hits [$], held [$];
+    longint activated;
+    walker_on = 0;
+    traffic_off();
+    cpl_ready_percent = 100;
+    wait_quiet();
+    wait_ring_idle();
+    b1_begin();
+    for (int i = 0; i < 8; i++) begin
+      hits.push_back(b1_entry(TARGET_TLB, 2, 32 * i + 1));
+      held.push_back(b1_entry(TARGET_TLB, 3, 32 * i + 5));
+    end
+    wait_fills_done();
+    b1_control(2'b11);
+    b1_held_sweep(held, hits, activated);
+    cycles(20);
+    ring_reset(reset_min_ns);
+    cycles(20);
+    ring_read(REG_CONTROL);
+    b1_held_sweep_end(activated);
+    wait_ring_idle();
+    if (b1_count(1, ST_HIT, 1) == 0) fail("no sweep miss before the ring reset");
+    b1_expect_flip("the ring reset", 1, ST_HIT, 1, 0);
+    b1_end("ring_reset_sweep_miss");
+  endtask
+
+  // TEST: SWEEP MISS, CORE RESET ALONE
+  task automatic test_core_reset_sweep_miss();
+    address_t hits [$], again [$], none [$];
+    int before_reset;
+    walker_on = 0;
+    traffic_off();
+    cpl_ready_percent = 100;
+    wait_quiet();
+    wait_ring_idle();
+    b1_begin();
+    for (int i = 0; i < 8; i++) hits.push_back(b1_entry(TARGET_TLB, 1, 32 * i + 2));
+    wait_fills_done();
+    b1_control(2'b11);
+    command(b1_descriptor());
+    wait_commands_done();
+    cycles(30);
+    b1_streams(hits, none);
+    cycles(30);
+    core_reset(reset_min_ns);
+    traffic_off();
+    lk_ports = 2'b11;
+    wait_ready();
+    wait_quiet();
+    before_reset = b1_count(0, ST_HIT, 1);
+    if (before_reset == 0) fail("no sweep miss before the core reset");
+
+    // The ring keeps the bit. Init wrote every entry invalid, and no slot is active until the next descriptor.
+    ring_read(REG_CONTROL);
+    wait_ring_idle();
+    for (int i = 0; i < 8; i++) again.push_back(b1_entry(TARGET_TLB, 1, 32 * i + 4));
+    wait_fills_done();
+    b1_streams(again, none);
+    cycles(20);
+    command(b1_descriptor());
+    wait_commands_done();
+    cycles(20);
+    b1_streams_stop();
+    wait_completions(3000);
+    wait_quiet();
+    if (b1_count(0, ST_HIT, 1) == before_reset) fail("no sweep miss after the core reset");
+    b1_expect_flip("the first active cycle after the core reset", 0, ST_HIT, 0, 1);
+    b1_control(2'b01);
+    b1_end("core_reset_sweep_miss");
+  endtask
+
+  // TEST: CONTROL READ-BACK
+  task automatic test_ring_control();
+    b1_begin();
+    for (int value = 0; value < 4; value++) begin
+      ring_write(REG_CONTROL, {30'($urandom()), 2'(value)});
+      ring_read(REG_CONTROL);
+    end
+    ring_write(REG_CONTROL, 32'h1);
+    ring_read(REG_CONTROL);
+    wait_ring_idle();
+    b1_end("ring_control");
+  endtask
+
   // RUN
   initial begin
     longint watchdog_cycles;
@@ -2660,6 +2975,11 @@
     cpl_ready_percent = 100;
     cpl_seen_valid = 0;
     cpl_last_data = 0;
+    cpl_valid_last = 0;
+    cpl_last_edge = -10;
+    cpl_sent_edge = -10;
+    b1_stream_next[0] = 0;
+    b1_stream_next[1] = 0;
     fresh_percent = 30;
     ring_in_valid = 0;
     ring_in_data = 0;
@@ -2705,6 +3025,7 @@
 
     model = new();
     ring = new(model);
+    ring.guard_ns = guard_ns;
     ring.core_period_ns = period_ns;
     ring.ring_period_ns = ring_period_ns;
     for (int i = 0; i < 4; i++) traffic_dids.push_back(16'($urandom()));
@@ -2733,7 +3054,10 @@
 
     case (test_name)
       "workload": test_workload();
-      "sweep": test_sweep();
+      "sweep": begin
+        test_sweep();
+        test_sweep_miss();
+      end
       "ranges": test_ranges();
       "matchers": test_matchers();
       "conflicts": test_conflicts();
@@ -2743,9 +3067,18 @@
       end
       "fill_domains": test_fill_domains();
       "queue": test_queue();
-      "core_reset": test_core_reset();
-      "ring_reset": test_ring_reset();
-      "ring": test_ring();
+      "core_reset": begin
+        test_core_reset();
+        test_core_reset_sweep_miss();
+      end
+      "ring_reset": begin
+        test_ring_reset();
+        test_ring_reset_sweep_miss();
+      end
+      "ring": begin
+        test_ring();
+        test_ring_control();
+      end
       "scan": test_scan();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
