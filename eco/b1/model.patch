--- a/model/iotlb_model.sv
+++ b/model/iotlb_model.sv
@@ -33,6 +33,11 @@
   localparam longint PASS_MIN = 256;
   localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
 
+  // A lookup waits this many edges at most for the slot windows to settle whether a sweep miss applied.
+  localparam longint MISS_WAIT = 3000;
+  localparam int EDGE_HISTORY = 1024;
+  localparam realtime TIME_TIE = 0.0005;     // a ring edge this close to a core edge may be taken at either
+
   localparam int FATE_WRITTEN = 0;
   localparam int FATE_DROPPED = 1;
   localparam int FATE_EITHER = 2;
@@ -333,6 +338,17 @@
     logic [31:0] epoch;
     bit conflict_free;
     bit classified;
+    // sweep miss
+    longint e3;                // edge that ends the cycle of its slot check
+    bit sync_possible;         // CONTROL.sweep_miss as the core saw it in that cycle
+    bit sync_certain;
+    bit fits_natural;          // the answer fits the cache contents
+    bit fits_forced;           // the answer is the MISS that replaces one that fits
+    string mismatch;
+    int sync_seen;             // 0, 1, or 2 for either
+    int active_seen;           // some slot active in that cycle: 0, 1, or 2 for either
+    int forced;                // the answer was due as MISS: 0, 1, or 2 for either
+    bit miss_judged;
 
     function string describe();
       return $sformatf("lk%0d tag=%h iova=%h did=%h pasid=%h (bank %0d set %0d wcset %0d) accepted at edge %0d", port, tag, iova,
@@ -357,6 +373,11 @@
     longint t_lo, t_hi;
   endclass
 
+  class sweep_miss_change;
+    bit value;
+    realtime at;               // ring edge that wrote CONTROL
+  endclass
+
   // PAGE TABLE
   // The walker's view: each accepted descriptor remaps its range at the edge that accepted it, so
   // a translation read before that edge is one generation older than one read after it.
@@ -470,6 +491,21 @@
     counter_clear clears[$];
     enable_change enables[$];
 
+    // sweep miss
+    sweep_miss_change miss_changes[$];
+    realtime edge_time[EDGE_HISTORY];
+    longint edge_number[EDGE_HISTORY];
+    lookup_record miss_pending[$];
+    lookup_record miss_log[$];         // judged lookups, while miss_logging is set
+    bit miss_logging;
+    int forced_misses;
+    int forced_open;
+
+    // the way contents of the lookup being checked
+    cache_entry check_usable[WAYS][$];
+    bit check_unusable[WAYS];
+    cache_entry check_chosen[$];
+
     function new();
       errors = 0;
       now = 0;
@@ -480,6 +516,10 @@
       latency_limit = 400;
       trust_epoch = 1;
       fill_count = 0;
+      miss_logging = 0;
+      forced_misses = 0;
+      forced_open = 0;
+      foreach (edge_number[i]) edge_number[i] = -1;
       begin
         enable_change start;
         start = new();
@@ -535,6 +575,7 @@
       foreach (fills_open[i]) resolve_fill(fills_open[i]);
       fills_open.delete();
       while (to_check.size() > 0) check_lookup(to_check.pop_front());
+      settle_sweep_misses(1);
       clear_state(at);
       trust_epoch = 1;
       reset_edge = at;
@@ -636,8 +677,9 @@
         error($sformatf("%s: rsp_epoch %0d means %s was active by edge %0d, while %s cannot have finished its pass before edge %0d: more than %0d slots active",
                         lookup.describe(), lookup.epoch, descs[c - 1].describe(), t1, descs[c - 1 - SLOTS].describe(),
                         descs[c - 1 - SLOTS].ret_lo, SLOTS));
-      for (int i = 0; i < c; i++) if (descs[i].act_hi > t1) descs[i].act_hi = t1;
-      for (int i = c; i < descs.size(); i++) if (descs[i].act_lo < t0 + 1) descs[i].act_lo = t0 + 1;
+      // The epoch was taken at e3 from the bank copy, which holds the activations up to edge e3 - 1.
+      for (int i = 0; i < c; i++) if (descs[i].act_hi > lookup.e3 - 1) descs[i].act_hi = lookup.e3 - 1;
+      for (int i = c; i < descs.size(); i++) if (descs[i].act_lo < lookup.e3) descs[i].act_lo = lookup.e3;
       propagate();
     endfunction
 
@@ -687,6 +729,18 @@
       propagate();
     endfunction
 
+    // cpl_valid rose at edge at from an empty completion port, so the next wait's token was pushed, and its
+    // slot retired, at edge at - 1.
+    function void completion_offered(longint at);
+      for (int i = next_wait; i < descs.size(); i++)
+        if (descs[i].wait_flag && !descs[i].completed) begin
+          if (descs[i].ret_lo < at - 1) descs[i].ret_lo = at - 1;
+          if (descs[i].ret_hi > at - 1) descs[i].ret_hi = at - 1;
+          propagate();
+          return;
+        end
+    endfunction
+
     // edge up to which every remap is known to be swept, for a lookup accepted at edge a
     function longint swept_through(longint a);
       longint k;
@@ -1002,6 +1056,8 @@
       end
       lookup = outstanding[port].pop_front();
       lookup.responded = at;
+      lookup.e3 = at - 3;
+      sweep_miss_seen(lookup.e3, lookup.sync_possible, lookup.sync_certain);
       lookup.status = status;
       lookup.data = data;
       lookup.epoch = epoch;
@@ -1079,19 +1135,18 @@
     // be done by then plus every later write that may have been. The answer must be one that some
     // choice of contents gives, with the lowest usable TLB way winning.
     function void check_lookup(lookup_record lookup);
-      cache_entry usable[WAYS][$];
-      bit unusable[WAYS];
       string seen;
       string ruled_out;
       longint r_lo, r_hi;
       int c;
       bit ok;
-      cache_entry chosen[$];
       lookups_checked++;
       if (lookup.fault) begin
-        if (lookup.status != ST_FAULT || lookup.data != '0)
-          error($sformatf("%s: non-canonical IOVA answered %s data %h, expected FAULT with data 0", lookup.describe(),
-                          status_name(lookup.status), lookup.data));
+        lookup.fits_natural = lookup.status == ST_FAULT && lookup.data == '0;
+        lookup.fits_forced = lookup.fits_natural;
+        lookup.mismatch = $sformatf("%s: non-canonical IOVA answered %s data %h, expected FAULT with data 0", lookup.describe(),
+                                    status_name(lookup.status), lookup.data);
+        judge_or_wait(lookup);
         return;
       end
       r_lo = lookup.accepted + 1;
@@ -1107,73 +1162,197 @@
         if (history.exists(index)) writes = history[index];
         base = -1;
         foreach (writes[j]) if (writes[j].certain && writes[j].t_hi < r_lo) base = j;
-        unusable[w] = 0;
+        check_usable[w].delete();
+        check_unusable[w] = 0;
         for (int j = (base < 0 ? -1 : base); j < writes.size(); j++) begin
           cache_entry entry;
           if (j >= 0 && j != base && writes[j].t_lo >= r_hi) continue;
           entry = (j < 0) ? null : writes[j].entry;
           if (tag_hit(entry, lookup, w) && !swept_out(entry, c)) begin
-            usable[w].push_back(entry);
+            check_usable[w].push_back(entry);
             seen = {seen, $sformatf(" way%0d:%s", w, entry.describe())};
           end else begin
-            unusable[w] = 1;
+            check_unusable[w] = 1;
             if (entry != null && entry.data() == lookup.data)
               ruled_out = {ruled_out, $sformatf(" way%0d:%s %s", w, entry.describe(),
                            tag_hit(entry, lookup, w) ? $sformatf("covered by %s", descs[swept_by(entry, c)].describe()) : "tag differs")};
           end
         end
       end
+
+      // the answer as checked
+      ok = answer_fits(lookup.status, lookup.data);
+      lookup.fits_natural = ok;
+      if (!ok) begin
+        lookup.mismatch = $sformatf("%s: got %s data %h epoch %0d at edge %0d; usable entries:%s%s%s", lookup.describe(),
+                                    status_name(lookup.status), lookup.data, lookup.epoch, lookup.responded,
+                                    seen == "" ? " none (a MISS was due)" : seen, lookup.status == ST_FAULT ? " (FAULT for a canonical IOVA)" : "",
+                                    ruled_out == "" ? "" : {"; ruled out with that data:", ruled_out});
+        if (!lookup.sync_possible) begin
+          if (ruled_out == "") describe_data(lookup.data);
+          describe_set(lookup);
+        end
+      end else if (check_chosen.size() > 0) begin
+        bit fresh;
+        fresh = 0;
+        foreach (check_chosen[i]) if (!stale(check_chosen[i], lookup.accepted)) fresh = 1;
+        if (!fresh) begin
+          lookup.fits_natural = 0;
+          lookup.mismatch = $sformatf("%s: %s returned %s, a translation older than a completed invalidation (stale after its wait)",
+                                      lookup.describe(), status_name(lookup.status), check_chosen[0].describe());
+        end
+      end
+
+      // the MISS that replaces an answer of any status with this data, whose data is not used
+      lookup.fits_forced = 0;
+      if (lookup.sync_possible && lookup.status == ST_MISS)
+        lookup.fits_forced = answer_fits(ST_HIT, lookup.data) || answer_fits(ST_WALK_S2, lookup.data) ||
+                             answer_fits(ST_WALK_S1, lookup.data) || answer_fits(ST_MISS, lookup.data);
+      judge_or_wait(lookup);
+    endfunction
+
+    // whether contents that the way histories allow give this answer; check_chosen holds the entries that do
+    function bit answer_fits(logic [2:0] status, logic [44:0] data);
+      bit ok;
       ok = 0;
-      case (lookup.status)
+      check_chosen.delete();
+      case (status)
         ST_HIT: begin
           bit lower_can_miss;
           lower_can_miss = 1;
           for (int w = 0; w < TLB_WAYS; w++) begin
             if (lower_can_miss)
-              for (int j = 0; j < usable[w].size(); j++) if (usable[w][j].data() == lookup.data) begin
+              for (int j = 0; j < check_usable[w].size(); j++) if (check_usable[w][j].data() == data) begin
                 ok = 1;
-                chosen.push_back(usable[w][j]);
+                check_chosen.push_back(check_usable[w][j]);
               end
-            lower_can_miss &= unusable[w];
+            lower_can_miss &= check_unusable[w];
           end
         end
         ST_WALK_S2, ST_WALK_S1: begin
           bit tlb_can_miss;
           int way;
           tlb_can_miss = 1;
-          for (int w = 0; w < TLB_WAYS; w++) tlb_can_miss &= unusable[w];
-          way = (lookup.status == ST_WALK_S2) ? 5 : 4;
-          if (tlb_can_miss && (lookup.status == ST_WALK_S2 || unusable[5]))
-            for (int j = 0; j < usable[way].size(); j++) if (usable[way][j].data() == lookup.data) begin
+          for (int w = 0; w < TLB_WAYS; w++) tlb_can_miss &= check_unusable[w];
+          way = (status == ST_WALK_S2) ? 5 : 4;
+          if (tlb_can_miss && (status == ST_WALK_S2 || check_unusable[5]))
+            for (int j = 0; j < check_usable[way].size(); j++) if (check_usable[way][j].data() == data) begin
               ok = 1;
-              chosen.push_back(usable[way][j]);
+              check_chosen.push_back(check_usable[way][j]);
             end
         end
         ST_MISS: begin
-          ok = lookup.data == '0;
-          for (int w = 0; w < WAYS; w++) ok &= unusable[w];
+          ok = data == '0;
+          for (int w = 0; w < WAYS; w++) ok &= check_unusable[w];
         end
         default: ok = 0;
       endcase
-      if (!ok) begin
-        if (ruled_out == "") describe_data(lookup.data);
-        describe_set(lookup);
-        error($sformatf("%s: got %s data %h epoch %0d at edge %0d; usable entries:%s%s%s", lookup.describe(),
-                        status_name(lookup.status), lookup.data, lookup.epoch, lookup.responded,
-                        seen == "" ? " none (a MISS was due)" : seen, lookup.status == ST_FAULT ? " (FAULT for a canonical IOVA)" : "",
-                        ruled_out == "" ? "" : {"; ruled out with that data:", ruled_out}));
+      return ok;
+    endfunction
+
+    // SWEEP MISS
+    function void core_edge(longint at, realtime t);
+      edge_number[at % EDGE_HISTORY] = at;
+      edge_time[at % EDGE_HISTORY] = t;
+    endfunction
+
+    function void sweep_miss_written(bit value, realtime at);
+      sweep_miss_change change;
+      change = new();
+      change.value = value;
+      change.at = at;
+      miss_changes.push_back(change);
+    endfunction
+
+    // CONTROL.sweep_miss as the core's synchronizer gives it in the cycle that ends at edge e. Its first
+    // flop takes the register at the first core edge after the ring edge that wrote it, and the second
+    // passes it on at the next, so the value is the one written before edge e - 2.
+    function void sweep_miss_seen(longint e, output bit possible, output bit certain);
+      realtime t;
+      bit value;
+      if (e < 2 || edge_number[(e - 2) % EDGE_HISTORY] != e - 2) begin
+        possible = 1;
+        certain = 0;
         return;
       end
-      if (chosen.size() > 0) begin
-        bit fresh;
-        fresh = 0;
-        foreach (chosen[i]) if (!stale(chosen[i], lookup.accepted)) fresh = 1;
-        if (!fresh)
-          error($sformatf("%s: %s returned %s, a translation older than a completed invalidation (stale after its wait)",
-                          lookup.describe(), status_name(lookup.status), chosen[0].describe()));
+      t = edge_time[(e - 2) % EDGE_HISTORY];
+      value = 0;
+      foreach (miss_changes[i]) if (miss_changes[i].at < t - TIME_TIE) value = miss_changes[i].value;
+      possible = value;
+      certain = value;
+      foreach (miss_changes[i])
+        if (miss_changes[i].at >= t - TIME_TIE && miss_changes[i].at <= t + TIME_TIE) begin
+          possible |= miss_changes[i].value;
+          certain &= miss_changes[i].value;
+        end
+    endfunction
+
+    // some slot active in the cycle that ends at edge e: activated at e - 1 or before, retired at e or after
+    function void slot_active_at(longint e, output bit possible, output bit certain);
+      possible = 0;
+      certain = 0;
+      foreach (descs[i]) begin
+        if (descs[i].act_lo <= e - 1 && descs[i].ret_hi >= e) possible = 1;
+        if (descs[i].act_hi <= e - 1 && descs[i].ret_lo >= e) certain = 1;
       end
     endfunction
 
+    // While the log is kept, every lookup waits, so that the log also tells the slot activity of its check.
+    function void judge_or_wait(lookup_record lookup);
+      if (lookup.sync_possible || miss_logging) begin
+        miss_pending.push_back(lookup);
+        void'(judge_sweep_miss(lookup, 0));
+        return;
+      end
+      lookup.sync_seen = 0;
+      lookup.active_seen = 0;
+      lookup.forced = 0;
+      lookup.miss_judged = 1;
+      if (!lookup.fits_natural) error(lookup.mismatch);
+      if (miss_logging) miss_log.push_back(lookup);
+    endfunction
+
+    // A lookup checked while the core saw CONTROL.sweep_miss set and some slot active is answered MISS, unless it
+    // is FAULT. Judged once the slot windows settle it, or on the last call as either.
+    function bit judge_sweep_miss(lookup_record lookup, bit last);
+      bit active_possible, active_certain;
+      if (lookup.miss_judged) return 1;
+      slot_active_at(lookup.e3, active_possible, active_certain);
+      if (!last && miss_logging && active_possible && !active_certain) return 0;
+      if (lookup.sync_certain && active_certain) lookup.forced = 1;
+      else if (!(lookup.sync_possible && active_possible)) lookup.forced = 0;
+      else if (last) lookup.forced = 2;
+      else return 0;
+      lookup.sync_seen = lookup.sync_certain ? 1 : lookup.sync_possible ? 2 : 0;
+      lookup.active_seen = active_certain ? 1 : active_possible ? 2 : 0;
+      case (lookup.forced)
+        0: if (!lookup.fits_natural) error(lookup.mismatch);
+        1: begin
+          forced_misses++;
+          if (!lookup.fits_forced)
+            error($sformatf("%s: got %s data %h at edge %0d, expected %s of a check at edge %0d with CONTROL.sweep_miss set and a slot active",
+                            lookup.describe(), status_name(lookup.status), lookup.data, lookup.responded,
+                            lookup.fault ? "the FAULT with data 0, which the sweep miss keeps," : "the MISS", lookup.e3));
+        end
+        default: begin
+          forced_open++;
+          if (!lookup.fits_natural && !lookup.fits_forced)
+            error($sformatf("%s: got %s data %h at edge %0d, neither the answer nor its sweep miss; %s", lookup.describe(),
+                            status_name(lookup.status), lookup.data, lookup.responded, lookup.mismatch));
+        end
+      endcase
+      lookup.miss_judged = 1;
+      if (miss_logging) miss_log.push_back(lookup);
+      return 1;
+    endfunction
+
+    function void settle_sweep_misses(bit last);
+      lookup_record waiting[$];
+      foreach (miss_pending[i])
+        if (!judge_sweep_miss(miss_pending[i], last || miss_pending[i].responded + MISS_WAIT <= now)) waiting.push_back(miss_pending[i]);
+      miss_pending = waiting;
+    endfunction
+
     // requests seen at one bank before a slow lookup, for the failure report
     function void describe_activity(int bank, longint a);
       string line;
@@ -1225,12 +1404,14 @@
       classify_due(at);
       while (fills_open.size() > 0 && fills_open[0].accepted + FILL_SETTLE <= at) resolve_fill(fills_open.pop_front());
       while (to_check.size() > 0 && to_check[0].responded + CHECK_DELAY <= at) check_lookup(to_check.pop_front());
+      if (miss_pending.size() > 0 && at % 8 == 0) settle_sweep_misses(0);
     endfunction
 
     function void flush_checks();
       foreach (fills_open[i]) resolve_fill(fills_open[i]);
       fills_open.delete();
       while (to_check.size() > 0) check_lookup(to_check.pop_front());
+      settle_sweep_misses(1);
     endfunction
 
     function int lookups_outstanding();
@@ -1378,6 +1559,7 @@
     int errors;
     logic [31:0] scratch;
     bit count_enable;
+    bit sweep_miss;
     ring_frame sent[$];         // frames whose answer or forward copy is still due, in order
     ring_frame building;
     int frames_sent, frames_checked;
@@ -1386,6 +1568,8 @@
     real core_period_ns, ring_period_ns;
     realtime err_latency_max;
     longint last_counter_low;   // lower bound of the last counter read answered
+    logic [31:0] counter_answer [COUNTERS];   // payload of the last counter read answered RESP_OK
+    real guard_ns;              // the samplers run this long before the clock edges
 
     function new(iotlb_model core_model);
       core = core_model;
@@ -1394,6 +1578,8 @@
       frames_checked = 0;
       err_latency_max = 0;
       last_counter_low = 0;
+      guard_ns = 0.0;
+      foreach (counter_answer[i]) counter_answer[i] = '0;
       reset();
     endfunction
 
@@ -1406,6 +1592,7 @@
     function void reset();
       scratch = 0;
       count_enable = 1;
+      sweep_miss = 0;
       sent.delete();
       building = null;
     endfunction
@@ -1475,7 +1662,7 @@
       if (frame.op() == OP_READ) begin
         if (address == REG_ID) frame.ok_payload = ID_VALUE;
         else if (address == REG_SCRATCH) frame.ok_payload = scratch;
-        else if (address == REG_CONTROL) frame.ok_payload = {31'b0, count_enable};
+        else if (address == REG_CONTROL) frame.ok_payload = {30'b0, sweep_miss, count_enable};
         else if (address == REG_STATUS) begin
           frame.is_status = 1;
           frame.payload_exact = 0;
@@ -1497,6 +1684,8 @@
             core.enable_changed(word[0], cycle, NEVER);
           end
           count_enable = word[0];
+          if (sweep_miss != word[1]) core.sweep_miss_written(word[1], t + guard_ns);
+          sweep_miss = word[1];
         end else if (address == REG_COUNTER_CLEAR) begin
           frame.is_clear = 1;
           frame.clear = core.counter_clear_begin(frame.header_cycle);
@@ -1514,6 +1703,8 @@
       settle = cycle + 4 + longint'(2.0 * ring_period_ns / core_period_ns);
       core.enable_settle_open(settle);
       if (!count_enable) core.enable_changed(1, cycle, settle);
+      // sweep_miss returns to 0 at the ring edge after this sample
+      if (sweep_miss) core.sweep_miss_written(0, t + guard_ns);
       reset();
     endfunction
 
@@ -1595,6 +1786,7 @@
         if (longint'(payload) < low || longint'(payload) > high)
           error($sformatf("COUNTER%0d read %0d, expected %0d..%0d (edges %0d..%0d)", frame.counter, payload, low, high,
                           frame.header_cycle, first_cycle));
+        counter_answer[frame.counter] = payload;
       end
     endfunction
   endclass
