package iotlb_model_pkg;

  // SIZES AND CODES
  localparam int BANKS = 4;
  localparam int SETS = 256;
  localparam int WAYS = 6;
  localparam int TLB_WAYS = 4;
`ifdef BENCH_SLOTS
  localparam int SLOTS = `BENCH_SLOTS;      // SWEEP_SLOTS of the design
`else
  localparam int SLOTS = 8;
`endif
  localparam int LOST_ENTRIES = 4;
  localparam int QUEUE_DEPTH = 12;
  localparam int INIT_CYCLES = 256;

  localparam logic [2:0] ST_MISS = 3'd0;
  localparam logic [2:0] ST_HIT = 3'd1;
  localparam logic [2:0] ST_FAULT = 3'd2;
  localparam logic [2:0] ST_WALK_S1 = 3'd3;
  localparam logic [2:0] ST_WALK_S2 = 3'd4;

  localparam logic [1:0] TARGET_TLB = 2'd0;
  localparam logic [1:0] TARGET_S1 = 2'd1;
  localparam logic [1:0] TARGET_S2 = 2'd2;
  localparam logic [1:0] TARGET_RESERVED = 2'd3;

  // Edges from a fill handshake to its bank grant. The arbiter grants a requesting fill within
  // four grantable cycles and at most half the cycles are reserved, so 24 leaves a wide margin.
  localparam longint FILL_WINDOW = 24;
  localparam longint FILL_SETTLE = FILL_WINDOW + 4;
  localparam longint CHECK_DELAY = FILL_SETTLE + 6;
  localparam longint PASS_MIN = 256;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  localparam int FATE_WRITTEN = 0;
  localparam int FATE_DROPPED = 1;
  localparam int FATE_EITHER = 2;

  localparam int COUNTERS = 8;
  localparam int CNT_LOOKUPS = 0;
  localparam int CNT_HITS = 1;
  localparam int CNT_MISSES = 2;
  localparam int CNT_FAULTS = 3;
  localparam int CNT_FILLS_WRITTEN = 4;
  localparam int CNT_FILLS_DROPPED = 5;
  localparam int CNT_DESCRIPTORS = 6;
  localparam int CNT_COMPLETIONS = 7;

  // INDEXING
  function automatic logic [9:0] fold10(logic [44:0] vpn);
    return vpn[9:0] ^ vpn[19:10] ^ vpn[29:20] ^ vpn[39:30] ^ {5'b0, vpn[44:40]};
  endfunction

  function automatic int bank_of(logic [44:0] vpn);
    logic [9:0] fold;
    fold = fold10(vpn);
    return int'(fold[1:0]);
  endfunction

  function automatic int set_of(logic [44:0] vpn);
    logic [9:0] fold;
    fold = fold10(vpn);
    return int'(fold[9:2]);
  endfunction

  function automatic int wc_set_of(logic [44:0] vpn);
    logic [35:0] region;
    logic [7:0] set;
    region = vpn[44:9];
    set = region[7:0] ^ region[15:8] ^ region[23:16] ^ region[31:24] ^ {4'b0, region[35:32]};
    return int'(set);
  endfunction

  function automatic bit canonical(logic [63:0] iova);
    return iova[63:57] == {7{iova[56]}};
  endfunction

  function automatic int size_pages_log2(logic [1:0] size);
    return (size == 2'd0) ? 0 : (size == 2'd1) ? 9 : 18;
  endfunction

  // "x after y" on the 32-bit epoch
  function automatic bit epoch_after(logic [31:0] x, logic [31:0] y);
    logic [31:0] difference;
    difference = x - y;
    return difference != 0 && !difference[31];
  endfunction

  // Fibonacci, taps 16 14 13 11, shifting right
  function automatic logic [15:0] lfsr_next(logic [15:0] state);
    logic feedback;
    feedback = state[0] ^ state[2] ^ state[3] ^ state[5];
    return {feedback, state[15:1]};
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9e37_79b9_7f4a_7c15;
    x = (x ^ (x >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    x = (x ^ (x >> 27)) * 64'h94d0_49bb_1331_11eb;
    return x ^ (x >> 31);
  endfunction

  function automatic string status_name(logic [2:0] status);
    case (status)
      ST_MISS: return "MISS";
      ST_HIT: return "HIT";
      ST_FAULT: return "FAULT";
      ST_WALK_S1: return "WALK_S1";
      ST_WALK_S2: return "WALK_S2";
      default: return $sformatf("status%0d", status);
    endcase
  endfunction

  // INVALIDATION DESCRIPTOR
  class inval_desc;
    logic [44:0] base;
    logic [5:0] size_log2;
    logic [15:0] did;
    logic [19:0] pasid;
    bit global_match;
    bit wait_flag;
    logic [31:0] token;
    int index;                 // position since the last core reset
    logic [31:0] epoch;        // activation epoch, index + 1
    longint accepted;
    longint act_lo, act_hi;    // edge of activation
    longint ret_lo, ret_hi;    // edge of retirement
    bit completed;

    function void decode(logic [127:0] bits);
      base = bits[44:0];
      size_log2 = bits[50:45];
      did = bits[66:51];
      pasid = bits[86:67];
      global_match = bits[87];
      wait_flag = bits[88];
      token = bits[120:89];
    endfunction

    function logic [127:0] encode();
      logic [127:0] bits;
      bits = '0;
      bits[44:0] = base;
      bits[50:45] = size_log2;
      bits[66:51] = did;
      bits[86:67] = pasid;
      bits[87] = global_match;
      bits[88] = wait_flag;
      bits[120:89] = token;
      return bits;
    endfunction

    function bit covers(logic [44:0] vpn, logic [1:0] size, logic [15:0] entry_did, logic [19:0] entry_pasid);
      int entry_log2;
      int m;
      logic [44:0] mask;
      if (entry_did != did) return 0;
      if (!global_match && entry_pasid != pasid) return 0;
      entry_log2 = size_pages_log2(size);
      m = (int'(size_log2) > entry_log2) ? int'(size_log2) : entry_log2;
      if (m >= 45) return 1;
      mask = {45{1'b1}} << m;
      return ((vpn ^ base) & mask) == '0;
    endfunction

    function string describe();
      return $sformatf("desc#%0d base=%h log2=%0d did=%h pasid=%h%s%s token=%h", index, base, size_log2, did, pasid,
                       global_match ? " global" : "", wait_flag ? " wait" : "", token);
    endfunction
  endclass

  // CACHE ENTRY
  class cache_entry;
    logic [44:0] vpn;
    logic [15:0] did;
    logic [19:0] pasid;
    logic [1:0] size;
    logic [2:0] perm;
    logic [39:0] ppn;
    logic [31:0] epoch;        // wf_epoch of its fill
    longint snapshot;          // edge at which the walker read the page table
    int fill_id;
    int way_group;             // 0 TLB, 1 stage 1, 2 stage 2

    function logic [44:0] data();
      return {size, perm, ppn};
    endfunction

    function string describe();
      return $sformatf("fill#%0d vpn=%h did=%h pasid=%h size=%0d data=%h epoch=%0d", fill_id, vpn, did, pasid, size, data(), epoch);
    endfunction
  endclass

  // LOST RECORD
  // One state of the record. A step writes new entry objects and never changes old ones, so a copy
  // can share its entries with the state it was taken from.
  class lost_record;
    inval_desc entries[LOST_ENTRIES];     // null when free
    int written[LOST_ENTRIES];            // number of the loss that last wrote the entry
    bit floor_valid;
    logic [31:0] floor_epoch;

    function new();
      foreach (entries[i]) begin
        entries[i] = null;
        written[i] = 0;
      end
      floor_valid = 0;
      floor_epoch = '0;
    endfunction

    function lost_record copy();
      lost_record next;
      next = new();
      foreach (entries[i]) begin
        next.entries[i] = entries[i];
        next.written[i] = written[i];
      end
      next.floor_valid = floor_valid;
      next.floor_epoch = floor_epoch;
      return next;
    endfunction

    // EP after the step of an activation
    function void expire(logic [31:0] epoch);
      logic [31:0] oldest;
      oldest = epoch ^ 32'h8000_0000;
      foreach (entries[i]) if (entries[i] != null && entries[i].epoch == oldest) entries[i] = null;
      if (floor_valid && floor_epoch == oldest) floor_valid = 0;
    endfunction

    function void lose(inval_desc desc, int order);
      inval_desc entry;
      int target;
      entry = new();
      entry.base = desc.base;
      entry.size_log2 = desc.size_log2;
      entry.did = desc.did;
      entry.pasid = desc.pasid;
      entry.global_match = desc.global_match;
      entry.index = desc.index;
      entry.epoch = desc.epoch;
      target = -1;
      foreach (entries[i]) if (target < 0 && entries[i] != null && entries[i].did == desc.did) target = i;

      // MERGE
      if (target >= 0) begin
        logic [44:0] differ;
        int span;
        differ = entries[target].base ^ desc.base;
        span = 0;
        for (int b = 0; b < 45; b++) if (differ[b]) span = b + 1;
        if (entries[target].size_log2 > entry.size_log2) entry.size_log2 = entries[target].size_log2;
        if (span > int'(entry.size_log2)) entry.size_log2 = 6'(span);
        entry.global_match = entries[target].global_match || desc.global_match || entries[target].pasid != desc.pasid;
      end

      // FREE ENTRY
      if (target < 0) foreach (entries[i]) if (target < 0 && entries[i] == null) target = i;

      // REPLACEMENT
      if (target < 0) begin
        target = 0;
        foreach (entries[i]) if (written[i] < written[target]) target = i;
        floor_valid = 1;
        floor_epoch = entries[target].epoch;
      end

      entries[target] = entry;
      written[target] = order;
    endfunction

    // clauses 4 and 5 of the drop rule
    function bit drops(cache_entry fill, logic [31:0] e);
      if (floor_valid && epoch_after(floor_epoch, e)) return 1;
      foreach (entries[i])
        if (entries[i] != null && epoch_after(entries[i].epoch, e) && entries[i].covers(fill.vpn, fill.size, fill.did, fill.pasid))
          return 1;
      return 0;
    endfunction

    function string describe();
      string text;
      text = floor_valid ? $sformatf("floor %0d", floor_epoch) : "no floor";
      foreach (entries[i])
        if (entries[i] != null)
          text = {text, $sformatf("; entry %0d did=%h pasid=%h base=%h log2=%0d%s epoch %0d", i, entries[i].did, entries[i].pasid,
                                  entries[i].base, entries[i].size_log2, entries[i].global_match ? " global" : "", entries[i].epoch)};
      return text;
    endfunction
  endclass

  class way_write;
    cache_entry entry;         // null: the way was written invalid
    longint t_lo, t_hi;        // edge of the SRAM write
    bit certain;
  endclass

  class fill_record;
    int id;
    longint accepted;
    logic [1:0] target;
    logic [63:0] iova;
    logic [15:0] did;
    logic [19:0] pasid;
    logic [44:0] data;
    logic [31:0] epoch;
    longint snapshot;
    cache_entry entry;
    int bank;
    int set;
    int fate;
    bit no_write;              // taken while scan_en was high: the logic may step, the SRAM keeps its content
  endclass

  class lookup_record;
    int port;
    logic [7:0] tag;
    logic [63:0] iova;
    logic [15:0] did;
    logic [19:0] pasid;
    logic [44:0] vpn;
    int bank;
    int set;
    int wc_set;
    bit fault;
    longint accepted;
    longint responded;
    logic [2:0] status;
    logic [44:0] data;
    logic [31:0] epoch;
    bit conflict_free;
    bit classified;

    function string describe();
      return $sformatf("lk%0d tag=%h iova=%h did=%h pasid=%h (bank %0d set %0d wcset %0d) accepted at edge %0d", port, tag, iova,
                       did, pasid, bank, set, wc_set, accepted);
    endfunction
  endclass

  class counter_event;
    int delta;
    longint t_lo, t_hi;
    bit certain;
  endclass

  class counter_clear;
    longint c0, c1;
    bit is_reset;
    bit certain;
  endclass

  class enable_change;
    bit value;
    longint t_lo, t_hi;
  endclass

  // PAGE TABLE
  // The walker's view: each accepted descriptor remaps its range at the edge that accepted it, so
  // a translation read before that edge is one generation older than one read after it.
  class page_table;
    inval_desc history[$];
    logic [1:0] forced[logic [73:0]];   // page sizes set by a test, by 1 GB or 2 MB region

    function void remap(inval_desc desc);
      history.push_back(desc);
    endfunction

    function int generation(logic [44:0] vpn, logic [1:0] size, logic [15:0] did, logic [19:0] pasid, longint snapshot);
      int count;
      count = 0;
      foreach (history[i])
        if (history[i].accepted <= snapshot && history[i].covers(vpn, size, did, pasid)) count++;
      return count;
    endfunction

    function void force_size(logic [15:0] did, logic [19:0] pasid, logic [44:0] vpn, logic [1:0] size);
      if (size >= 2'd2) forced[{2'd2, did, pasid, vpn[44:9] & ~36'h1ff}] = size;
      else forced[{2'd1, did, pasid, vpn[44:9]}] = size;
    endfunction

    function logic [1:0] page_size(logic [15:0] did, logic [19:0] pasid, logic [44:0] vpn);
      logic [63:0] coarse, fine;
      if (forced.exists({2'd2, did, pasid, vpn[44:9] & ~36'h1ff})) return forced[{2'd2, did, pasid, vpn[44:9] & ~36'h1ff}];
      if (forced.exists({2'd1, did, pasid, vpn[44:9]})) return forced[{2'd1, did, pasid, vpn[44:9]}];
      coarse = mix64({8'h61, did, pasid, 20'(vpn[44:18])});
      if (coarse[7:0] < 8'd6) return 2'd3;
      if (coarse[7:0] < 8'd22) return 2'd2;
      fine = mix64({8'h62, did, pasid, 20'(vpn[44:9])});
      if (fine[7:0] < 8'd56) return 2'd1;
      return 2'd0;
    endfunction

    function logic [44:0] leaf_data(logic [15:0] did, logic [19:0] pasid, logic [44:0] vpn, longint snapshot);
      logic [1:0] size;
      logic [44:0] page;
      logic [63:0] h;
      logic [39:0] ppn;
      int gen;
      int low;
      size = page_size(did, pasid, vpn);
      low = size_pages_log2(size);
      page = vpn & ({45{1'b1}} << low);
      gen = generation(vpn, size, did, pasid, snapshot);
      h = mix64({did, pasid, 28'(page)} ^ (64'(gen) << 50) ^ 64'h5a5a_0000_0000_0000);
      ppn = h[39:0];
      if (low > 0) ppn = (ppn & ({40{1'b1}} << low)) | (40'(vpn) & ~({40{1'b1}} << low));
      return {size, h[42:40], ppn};
    endfunction

    function logic [44:0] walk_data(int stage, logic [15:0] did, logic [19:0] pasid, logic [44:0] vpn, longint snapshot);
      logic [44:0] region;
      logic [63:0] h;
      int gen;
      region = {vpn[44:9], 9'b0};
      gen = generation(region, 2'd1, did, pasid, snapshot);
      h = mix64({did, pasid, 28'(region >> 9)} ^ (64'(gen) << 48) ^ (64'(stage) << 60));
      return {2'd1, h[42:40], h[39:0]};
    endfunction
  endclass

  // CORE MODEL
  class iotlb_model;
    int errors;
    longint now;
    bit trust_epoch;                    // cleared after a scan shift without reset, whose gated copies hold no epoch
    longint reset_edge;
    page_table table_view;

    // descriptors since the last core reset, in acceptance order
    inval_desc descs[$];
    lost_record lost_states[$];         // the lost record after each number of losses, built when asked
    int next_wait;                      // index into descs from which the next completion is looked for
    longint completion_k[$];            // acceptance edge of each completed wait, by completion
    longint completion_c[$];            // edge of that completion

    // cache contents, as a history of writes per way
    // Indexed by (bank * SETS + set) * WAYS + way. Associative because Verilator 5.046 loses pushes
    // on a fixed array of more than 4096 queues.
    way_write history[int][$];
    int lfsr_lo[BANKS];
    int lfsr_hi[BANKS];
    logic [15:0] lfsr_states[$];

    // fills and lookups
    fill_record fills_open[$];
    fill_record fill_log[$];            // recent resolved fills, for failure reports
    int fill_count;
    int fills_written, fills_dropped, fills_either;
    lookup_record outstanding[2][$];
    lookup_record to_check[$];
    lookup_record to_classify[$];
    int lookups_checked;
    int hits_seen, misses_seen, walks_seen, faults_seen;

    // bank activity for the conflict-free classification
    longint lookup_stamp[2][128];
    int lookup_bank[2][128];
    longint fill_stamp[BANKS][128];
    int backlog[2];
    longint last_accept[2];
    int hit_latency_max;
    int conflict_free_hits;
    longint latency_limit;

    // counters
    counter_event events[COUNTERS][$];
    counter_clear clears[$];
    enable_change enables[$];

    function new();
      errors = 0;
      now = 0;
      table_view = new();
      lfsr_states.push_back(16'hACE1);
      hit_latency_max = 0;
      conflict_free_hits = 0;
      latency_limit = 400;
      trust_epoch = 1;
      fill_count = 0;
      begin
        enable_change start;
        start = new();
        start.value = 1;
        start.t_lo = 0;
        start.t_hi = 0;
        enables.push_back(start);
      end
      clear_state(0);
    endfunction

    function void error(string message);
      errors++;
      $display("BENCH FAIL edge %0d: %s", now, message);
      $error("edge %0d: %s", now, message);
    endfunction

    // RESET
    function void clear_state(longint at);
      descs.delete();
      lost_states.delete();
      begin
        lost_record empty;
        empty = new();
        lost_states.push_back(empty);
      end
      next_wait = 0;
      history.delete();
      for (int b = 0; b < BANKS; b++) begin
        lfsr_lo[b] = 0;
        lfsr_hi[b] = 0;
      end
      fills_open.delete();
      outstanding[0].delete();
      outstanding[1].delete();
      to_classify.delete();
      for (int p = 0; p < 2; p++) begin
        backlog[p] = 0;
        last_accept[p] = -100;
        for (int i = 0; i < 128; i++) begin
          lookup_stamp[p][i] = -1;
          lookup_bank[p][i] = -1;
        end
      end
      for (int b = 0; b < BANKS; b++)
        for (int i = 0; i < 128; i++) fill_stamp[b][i] = -1;
    endfunction

    function void reset_begin(longint at);
      counter_clear clear;
      now = at;
      // settle what the reset leaves behind before the state goes
      foreach (fills_open[i]) resolve_fill(fills_open[i]);
      fills_open.delete();
      while (to_check.size() > 0) check_lookup(to_check.pop_front());
      clear_state(at);
      trust_epoch = 1;
      reset_edge = at;
      clear = new();
      clear.c0 = at - 1;
      clear.c1 = NEVER;
      clear.is_reset = 1;
      clear.certain = 1;
      clears.push_back(clear);
    endfunction

    function void reset_end(longint at);
      clears[clears.size() - 1].c1 = at + 4;
    endfunction

    // DESCRIPTOR WINDOWS
    function int accepted_count();
      return descs.size();
    endfunction

    function int epoch_certain(longint t);
      int count;
      count = 0;
      foreach (descs[i]) if (descs[i].act_hi <= t) count = i + 1;
      return count;
    endfunction

    function int epoch_possible(longint t);
      int count;
      count = 0;
      foreach (descs[i]) if (descs[i].act_lo <= t) count = i + 1;
      return count;
    endfunction

    function bit possibly_active(longint t0, longint t1);
      foreach (descs[i])
        if (descs[i].act_lo <= t1 && descs[i].ret_hi >= t0) return 1;
      return 0;
    endfunction

    function bit all_retired();
      foreach (descs[i]) if (descs[i].ret_hi == NEVER) return 0;
      return 1;
    endfunction

    function int waits_pending();
      int count;
      count = 0;
      for (int i = next_wait; i < descs.size(); i++) if (descs[i].wait_flag && !descs[i].completed) count++;
      return count;
    endfunction

    function void propagate();
      int n;
      n = descs.size();
      for (int i = 0; i < n; i++) begin
        if (i > 0 && descs[i].act_lo < descs[i-1].act_lo + 1) descs[i].act_lo = descs[i-1].act_lo + 1;
        if (i >= SLOTS && descs[i].act_lo < descs[i-SLOTS].ret_lo + 1) descs[i].act_lo = descs[i-SLOTS].ret_lo + 1;
        if (descs[i].ret_lo < descs[i].act_lo + PASS_MIN) descs[i].ret_lo = descs[i].act_lo + PASS_MIN;
        if (i > 0 && descs[i].ret_lo < descs[i-1].ret_lo + 1) descs[i].ret_lo = descs[i-1].ret_lo + 1;
      end
      for (int i = n - 1; i >= 0; i--) begin
        if (i + 1 < n && descs[i].act_hi > descs[i+1].act_hi - 1 && descs[i+1].act_hi != NEVER) descs[i].act_hi = descs[i+1].act_hi - 1;
        if (i + 1 < n && descs[i].ret_hi > descs[i+1].ret_hi - 1 && descs[i+1].ret_hi != NEVER) descs[i].ret_hi = descs[i+1].ret_hi - 1;
        if (i + SLOTS < n && descs[i+SLOTS].act_hi != NEVER && descs[i].ret_hi > descs[i+SLOTS].act_hi - 1)
          descs[i].ret_hi = descs[i+SLOTS].act_hi - 1;
        if (descs[i].ret_hi != NEVER && descs[i].act_hi > descs[i].ret_hi - 1) descs[i].act_hi = descs[i].ret_hi - 1;
      end
      foreach (descs[i]) begin
        if (descs[i].act_lo > descs[i].act_hi)
          error($sformatf("%s: activation window is empty (%0d..%0d); the epochs reported contradict the order of events",
                          descs[i].describe(), descs[i].act_lo, descs[i].act_hi));
        if (descs[i].ret_lo > descs[i].ret_hi)
          error($sformatf("%s: retired by edge %0d, before a full pass could end (edge %0d)", descs[i].describe(),
                          descs[i].ret_hi, descs[i].ret_lo));
        if (descs[i].act_lo > descs[i].act_hi || descs[i].ret_lo > descs[i].ret_hi) begin
          descs[i].act_lo = descs[i].act_hi;
          descs[i].ret_lo = descs[i].ret_hi;
        end
      end
    endfunction

    function void observe_epoch(lookup_record lookup);
      int c;
      int low, high;
      longint t0, t1;
      c = int'(lookup.epoch);
      t0 = lookup.accepted;
      t1 = lookup.responded - 1;
      low = epoch_certain(t0);
      high = 0;
      foreach (descs[i]) if (descs[i].accepted <= t1 - 1) high = i + 1;
      if (lookup.epoch > 32'(high) || c < low) begin
        error($sformatf("%s: rsp_epoch %0d outside %0d..%0d (activations certain by acceptance, descriptors accepted by the response)",
                        lookup.describe(), lookup.epoch, low, high));
        return;
      end
      if (c > SLOTS && descs[c - 1 - SLOTS].ret_lo > t1)
        error($sformatf("%s: rsp_epoch %0d means %s was active by edge %0d, while %s cannot have finished its pass before edge %0d: more than %0d slots active",
                        lookup.describe(), lookup.epoch, descs[c - 1].describe(), t1, descs[c - 1 - SLOTS].describe(),
                        descs[c - 1 - SLOTS].ret_lo, SLOTS));
      for (int i = 0; i < c; i++) if (descs[i].act_hi > t1) descs[i].act_hi = t1;
      for (int i = c; i < descs.size(); i++) if (descs[i].act_lo < t0 + 1) descs[i].act_lo = t0 + 1;
      propagate();
    endfunction

    function void cmd_accept(longint at, logic [127:0] bits);
      inval_desc desc;
      desc = new();
      desc.decode(bits);
      desc.index = descs.size();
      desc.epoch = 32'(desc.index + 1);
      desc.accepted = at;
      desc.act_lo = at + 1;
      desc.act_hi = NEVER;
      desc.ret_lo = at + 1 + PASS_MIN;
      desc.ret_hi = NEVER;
      desc.completed = 0;
      descs.push_back(desc);
      table_view.remap(desc);
      add_event(CNT_DESCRIPTORS, 1, at, at + 1, 1);
      propagate();
    endfunction

    function void completion(longint at, logic [31:0] token);
      int found;
      found = -1;
      for (int i = next_wait; i < descs.size(); i++)
        if (descs[i].wait_flag && !descs[i].completed) begin
          found = i;
          break;
        end
      add_event(CNT_COMPLETIONS, 1, at, at + 1, 1);
      if (found < 0) begin
        error($sformatf("completion token %h with no wait descriptor outstanding", token));
        return;
      end
      if (descs[found].token != token) begin
        error($sformatf("completion token %h, expected %h of %s (completions out of order or corrupted)", token,
                        descs[found].token, descs[found].describe()));
      end
      descs[found].completed = 1;
      next_wait = found + 1;
      for (int i = 0; i <= found; i++) begin
        if (descs[i].ret_hi > at - 1) descs[i].ret_hi = at - 1;
        if (descs[i].act_hi > at - 2) descs[i].act_hi = at - 2;
      end
      completion_k.push_back(descs[found].accepted);
      completion_c.push_back(at);
      propagate();
    endfunction

    // edge up to which every remap is known to be swept, for a lookup accepted at edge a
    function longint swept_through(longint a);
      longint k;
      k = -1;
      for (int i = completion_c.size() - 1; i >= 0; i--)
        if (completion_c[i] < a) begin
          k = completion_k[i];
          break;
        end
      if (reset_edge < a && reset_edge > k) k = reset_edge;
      return k;
    endfunction

    // FILLS
    function fill_record fill_accept(longint at, logic [1:0] target, logic [63:0] iova, logic [15:0] did,
                                     logic [19:0] pasid, logic [44:0] data, logic [31:0] epoch, longint snapshot);
      fill_record fill;
      cache_entry entry;
      logic [44:0] vpn;
      fill = new();
      fill.id = fill_count++;
      fill.accepted = at;
      fill.target = target;
      fill.iova = iova;
      fill.did = did;
      fill.pasid = pasid;
      fill.data = data;
      fill.epoch = epoch;
      fill.snapshot = snapshot;
      vpn = iova[56:12];
      entry = new();
      entry.did = did;
      entry.pasid = pasid;
      entry.perm = data[42:40];
      entry.ppn = data[39:0];
      entry.epoch = epoch;
      entry.snapshot = snapshot;
      entry.fill_id = fill.id;
      entry.way_group = int'(target);
      if (target == TARGET_TLB) begin
        entry.vpn = vpn;
        entry.size = data[44:43];
        fill.set = set_of(vpn);
      end else begin
        entry.vpn = {vpn[44:9], 9'b0};
        entry.size = 2'd1;
        fill.set = wc_set_of(vpn);
      end
      fill.bank = bank_of(vpn);
      fill.entry = entry;
      fill.no_write = 0;
      fill_stamp[fill.bank][at % 128] = at;
      fills_open.push_back(fill);
      return fill;
    endfunction

    // Every activation after the first SLOTS reuses the slot of the descriptor SLOTS before it, so
    // the record after k losses follows from the first k descriptors alone.
    function lost_record lost_after(int k);
      while (lost_states.size() <= k) begin
        lost_record next;
        int count;
        count = lost_states.size();
        next = lost_states[count - 1].copy();
        next.expire(32'(count + SLOTS));
        next.lose(descs[count - 1], count);
        lost_states.push_back(next);
      end
      return lost_states[k];
    endfunction

    // Rule of the fill check at the state after edge t, as (possible, certain).
    function void fill_rule(fill_record fill, bit match[], int first, int last, longint t, output bit possible, output bit certain);
      logic [31:0] e;
      int n;
      int low, high;
      bit record_all;
      e = fill.epoch;
      n = descs.size();
      possible = 0;
      certain = 0;
      low = 0;
      high = 0;
      for (int i = 0; i < n; i++) begin
        if (descs[i].act_hi <= t) low = i + 1;
        if (descs[i].act_lo <= t) high = i + 1;
      end
      if (epoch_after(e, 32'(low))) possible = 1;
      if (epoch_after(e, 32'(high))) certain = 1;
      for (int i = first; i <= last; i++) begin
        bit act_p, act_c, ret_p, ret_c;
        act_p = descs[i].act_lo <= t;
        act_c = descs[i].act_hi <= t;
        ret_p = descs[i].ret_lo <= t;
        ret_c = descs[i].ret_hi <= t;
        if (!match[i - first]) continue;
        if (epoch_after(descs[i].epoch, e)) begin
          possible |= act_p;
          certain |= act_c;
        end else begin
          possible |= act_p && !ret_c;
          certain |= act_c && !ret_p;
        end
      end

      // LOST RECORD
      // The k-th loss waits a cycle in the input register before its merge, so for a count of k
      // the weaker state is the record of k - 1 losses with that descriptor as it is.
      record_all = 1;
      for (int k = (low > SLOTS ? low - SLOTS : 0); k <= (high > SLOTS ? high - SLOTS : 0); k++) begin
        bit merged, held;
        merged = lost_after(k).drops(fill.entry, e);
        held = 0;
        if (k > 0)
          held = lost_after(k - 1).drops(fill.entry, e)
                 || (epoch_after(descs[k-1].epoch, e)
                     && descs[k-1].covers(fill.entry.vpn, fill.entry.size, fill.entry.did, fill.entry.pasid));
        possible |= merged;
        record_all &= held;
      end
      certain |= record_all;
    endfunction

    // Written only if the drop rule cannot hold in any cycle up to the latest grant, dropped only if
    // it holds in every one; the rest is left open, and the LFSR count of the bank widens by one.
    function int fill_fate(fill_record fill);
      int first, last;
      bit match[];
      bit any_possible, all_certain;
      longint h;
      h = fill.accepted;
      if (fill.target == TARGET_RESERVED) return FATE_DROPPED;
      first = descs.size();
      for (int i = 0; i < descs.size(); i++)
        if (descs[i].ret_hi > h || epoch_after(descs[i].epoch, fill.epoch)) begin
          first = i;
          break;
        end
      last = -1;
      for (int i = 0; i < descs.size(); i++) if (descs[i].accepted <= h + FILL_WINDOW) last = i;
      if (last >= first) begin
        match = new[last - first + 1];
        for (int i = first; i <= last; i++)
          match[i - first] = descs[i].covers(fill.entry.vpn, fill.entry.size, fill.entry.did, fill.entry.pasid);
      end else begin
        match = new[1];
      end
      any_possible = 0;
      all_certain = 1;
      for (longint t = h; t <= h + FILL_WINDOW; t++) begin
        bit possible, certain;
        fill_rule(fill, match, first, last, t, possible, certain);
        any_possible |= possible;
        all_certain &= certain;
      end
      if (!any_possible) return FATE_WRITTEN;
      if (all_certain) return FATE_DROPPED;
      return FATE_EITHER;
    endfunction

    function logic [15:0] lfsr_at(int count);
      while (lfsr_states.size() <= count) lfsr_states.push_back(lfsr_next(lfsr_states[lfsr_states.size() - 1]));
      return lfsr_states[count];
    endfunction

    function void record_write(int bank, int set, int way, cache_entry entry, longint t_lo, longint t_hi, bit certain);
      way_write write;
      int index;
      index = (bank * SETS + set) * WAYS + way;
      write = new();
      write.entry = entry;
      write.t_lo = t_lo;
      write.t_hi = t_hi;
      write.certain = certain;
      history[index].push_back(write);
      // drop writes that no lookup still in flight can see
      while (history[index].size() > 1 && history[index][1].certain && history[index][1].t_hi < now - 2000)
        void'(history[index].pop_front());
    endfunction

    function void resolve_fill(fill_record fill);
      int fate;
      longint t_lo, t_hi;
      if (fill.no_write) begin
        fill.fate = FATE_EITHER;
        fills_either++;
        add_event(CNT_FILLS_WRITTEN, 1, fill.accepted, fill.accepted + FILL_WINDOW + 2, 0);
        add_event(CNT_FILLS_DROPPED, 1, fill.accepted, fill.accepted + FILL_WINDOW + 2, 0);
        if (fill.target == TARGET_TLB) lfsr_hi[fill.bank]++;
        return;
      end
      fate = fill_fate(fill);
      fill.fate = fate;
      fill_log.push_back(fill);
      if (fill_log.size() > 4096) void'(fill_log.pop_front());
      t_lo = fill.accepted + 2;
      t_hi = fill.accepted + FILL_WINDOW + 1;
      case (fate)
        FATE_WRITTEN: begin
          fills_written++;
          add_event(CNT_FILLS_WRITTEN, 1, fill.accepted, t_hi + 1, 1);
        end
        FATE_DROPPED: begin
          fills_dropped++;
          add_event(CNT_FILLS_DROPPED, 1, fill.accepted, t_hi + 1, 1);
        end
        default: begin
          fills_either++;
          add_event(CNT_FILLS_WRITTEN, 1, fill.accepted, t_hi + 1, 0);
          add_event(CNT_FILLS_DROPPED, 1, fill.accepted, t_hi + 1, 0);
        end
      endcase
      if (fate == FATE_DROPPED) return;
      if (fill.target == TARGET_TLB) begin
        bit ways[TLB_WAYS];
        int way_count;
        int lo, hi;
        lo = lfsr_lo[fill.bank];
        hi = lfsr_hi[fill.bank];
        foreach (ways[w]) ways[w] = 0;
        if (hi - lo >= 32) begin
          foreach (ways[w]) ways[w] = 1;
        end else begin
          for (int n = lo; n <= hi; n++) begin
            logic [15:0] state;
            state = lfsr_at(n);
            ways[state[1:0]] = 1;
          end
        end
        way_count = 0;
        foreach (ways[w]) if (ways[w]) way_count++;
        foreach (ways[w])
          if (ways[w]) record_write(fill.bank, fill.set, w, fill.entry, t_lo, t_hi, fate == FATE_WRITTEN && way_count == 1);
        if (fate == FATE_WRITTEN) lfsr_lo[fill.bank]++;
        lfsr_hi[fill.bank]++;
      end else begin
        record_write(fill.bank, fill.set, fill.target == TARGET_S1 ? 4 : 5, fill.entry, t_lo, t_hi, fate == FATE_WRITTEN);
      end
    endfunction

    // exact way of the next TLB fill in a bank, or -1 when earlier fates leave it open
    function int next_tlb_way(int bank, int ahead);
      logic [15:0] state;
      if (lfsr_lo[bank] != lfsr_hi[bank]) return -1;
      state = lfsr_at(lfsr_lo[bank] + ahead);
      return int'(state[1:0]);
    endfunction

    function bit fills_settled();
      return fills_open.size() == 0;
    endfunction

    // LOOKUPS
    function lookup_record lookup_accept(longint at, int port, logic [7:0] tag, logic [63:0] iova, logic [15:0] did,
                                         logic [19:0] pasid);
      lookup_record lookup;
      lookup = new();
      lookup.port = port;
      lookup.tag = tag;
      lookup.iova = iova;
      lookup.did = did;
      lookup.pasid = pasid;
      lookup.vpn = iova[56:12];
      lookup.bank = bank_of(lookup.vpn);
      lookup.set = set_of(lookup.vpn);
      lookup.wc_set = wc_set_of(lookup.vpn);
      lookup.fault = !canonical(iova);
      lookup.accepted = at;
      lookup.classified = 0;
      outstanding[port].push_back(lookup);
      to_classify.push_back(lookup);
      lookup_stamp[port][at % 128] = at;
      lookup_bank[port][at % 128] = lookup.bank;
      return lookup;
    endfunction

    function bit bank_requested(int port, int bank, longint t);
      return lookup_stamp[port][t % 128] == t && lookup_bank[port][t % 128] == bank;
    endfunction

    // A request held back by its own port can meet requests accepted after it, so the window
    // reaches two edges past its acceptance.
    function bit contended(int port, int bank, longint a);
      bit twice;
      bit filling;
      if (possibly_active(a - 8, a + 2)) return 1;
      for (longint t = a - 8; t <= a + 2; t++) if (bank_requested(1 - port, bank, t)) return 1;
      filling = 0;
      for (longint t = a - FILL_WINDOW - 4; t <= a + 2; t++) if (fill_stamp[bank][t % 128] == t) filling = 1;
      twice = 0;
      for (longint t = a - 7; t <= a + 2; t++)
        if ((bank_requested(0, bank, t) || bank_requested(1, bank, t)) &&
            (bank_requested(0, bank, t - 1) || bank_requested(1, bank, t - 1))) twice = 1;
      return filling && twice;
    endfunction

    // Each port's lookups in acceptance order: one contended lookup can hold every later one back
    // until the port's stream has a gap, so the backlog count is kept per port.
    function void classify(lookup_record lookup);
      int p;
      p = lookup.port;
      for (longint t = last_accept[p] + 1; t < lookup.accepted; t++) if (backlog[p] > 0) backlog[p]--;
      last_accept[p] = lookup.accepted;
      if (contended(p, lookup.bank, lookup.accepted)) begin
        lookup.conflict_free = 0;
        backlog[p]++;
      end else begin
        lookup.conflict_free = backlog[p] == 0;
      end
      lookup.classified = 1;
    endfunction

    function lookup_record lookup_response(longint at, int port, logic [2:0] status, logic [7:0] tag, logic [44:0] data,
                                           logic [31:0] epoch);
      lookup_record lookup;
      int latency;
      if (outstanding[port].size() == 0) begin
        error($sformatf("lk%0d response (status %s tag %h) with no request outstanding", port, status_name(status), tag));
        return null;
      end
      lookup = outstanding[port].pop_front();
      lookup.responded = at;
      lookup.status = status;
      lookup.data = data;
      lookup.epoch = epoch;
      if (tag != lookup.tag) error($sformatf("%s: response tag %h, expected %h (order or tag lost)", lookup.describe(), tag, lookup.tag));
      latency = int'(at - lookup.accepted);
      if (latency < 6) error($sformatf("%s: response after %0d cycles, fewer than the pipeline's 6", lookup.describe(), latency));
      if (!lookup.classified) classify_due(at);
      if (lookup.conflict_free) begin
        if (latency > 7) begin
          describe_activity(lookup.bank, lookup.accepted);
          error($sformatf("%s: conflict-free lookup answered after %0d cycles, more than 7", lookup.describe(), latency));
        end
        if (status == ST_HIT) begin
          conflict_free_hits++;
          if (latency > hit_latency_max) hit_latency_max = latency;
        end
      end
      case (status)
        ST_HIT: begin hits_seen++; add_event(CNT_HITS, 1, at - 3, at, 1); end
        ST_FAULT: begin faults_seen++; add_event(CNT_FAULTS, 1, at - 3, at, 1); end
        ST_MISS: begin misses_seen++; add_event(CNT_MISSES, 1, at - 3, at, 1); end
        default: begin walks_seen++; add_event(CNT_MISSES, 1, at - 3, at, 1); end
      endcase
      if (trust_epoch) observe_epoch(lookup);
      to_check.push_back(lookup);
      return lookup;
    endfunction

    function void classify_due(longint at);
      while (to_classify.size() > 0 && to_classify[0].accepted <= at - 3) classify(to_classify.pop_front());
    endfunction

    function void check_timeouts(longint at);
      for (int p = 0; p < 2; p++)
        if (outstanding[p].size() > 0 && at - outstanding[p][0].accepted > latency_limit) begin
          error($sformatf("%s: no response after %0d cycles (lost or starved)", outstanding[p][0].describe(), at - outstanding[p][0].accepted));
          void'(outstanding[p].pop_front());
        end
    endfunction

    // The first descriptor activated by the check (epoch up to c) and after the entry's fill epoch
    // that covers it. Such an entry is slot-matched while the descriptor is active, cleared by its
    // pass, or dropped at its fill, so whatever the timing it must not answer this lookup.
    function int swept_by(cache_entry entry, int c);
      int first;
      first = int'(entry.epoch);
      if (first < 0) first = 0;
      for (int i = first; i < c && i < descs.size(); i++)
        if (descs[i].covers(entry.vpn, entry.size, entry.did, entry.pasid)) return i;
      return -1;
    endfunction

    function bit swept_out(cache_entry entry, int c);
      return swept_by(entry, c) >= 0;
    endfunction

    function bit tag_hit(cache_entry entry, lookup_record lookup, int way);
      if (entry == null) return 0;
      if (entry.did != lookup.did || entry.pasid != lookup.pasid) return 0;
      if (way < TLB_WAYS) return entry.vpn == lookup.vpn;
      return entry.vpn[44:9] == lookup.vpn[44:9];
    endfunction

    // a remap that was swept before the lookup, newer than the page table the entry was read from
    function bit stale(cache_entry entry, longint accepted);
      longint k;
      k = swept_through(accepted);
      foreach (table_view.history[i])
        if (table_view.history[i].accepted > entry.snapshot && table_view.history[i].accepted <= k &&
            table_view.history[i].covers(entry.vpn, entry.size, entry.did, entry.pasid)) return 1;
      return 0;
    endfunction

    // The possible contents of each way while the lookup read its set are the last write known to
    // be done by then plus every later write that may have been. The answer must be one that some
    // choice of contents gives, with the lowest usable TLB way winning.
    function void check_lookup(lookup_record lookup);
      cache_entry usable[WAYS][$];
      bit unusable[WAYS];
      string seen;
      string ruled_out;
      longint r_lo, r_hi;
      int c;
      bit ok;
      cache_entry chosen[$];
      lookups_checked++;
      if (lookup.fault) begin
        if (lookup.status != ST_FAULT || lookup.data != '0)
          error($sformatf("%s: non-canonical IOVA answered %s data %h, expected FAULT with data 0", lookup.describe(),
                          status_name(lookup.status), lookup.data));
        return;
      end
      r_lo = lookup.accepted + 1;
      r_hi = lookup.responded - 2;
      c = trust_epoch ? int'(lookup.epoch) : epoch_certain(lookup.accepted);
      seen = "";
      ruled_out = "";
      for (int w = 0; w < WAYS; w++) begin
        int index;
        int base;
        way_write writes[$];
        index = (lookup.bank * SETS + (w < TLB_WAYS ? lookup.set : lookup.wc_set)) * WAYS + w;
        if (history.exists(index)) writes = history[index];
        base = -1;
        foreach (writes[j]) if (writes[j].certain && writes[j].t_hi < r_lo) base = j;
        unusable[w] = 0;
        for (int j = (base < 0 ? -1 : base); j < writes.size(); j++) begin
          cache_entry entry;
          if (j >= 0 && j != base && writes[j].t_lo >= r_hi) continue;
          entry = (j < 0) ? null : writes[j].entry;
          if (tag_hit(entry, lookup, w) && !swept_out(entry, c)) begin
            usable[w].push_back(entry);
            seen = {seen, $sformatf(" way%0d:%s", w, entry.describe())};
          end else begin
            unusable[w] = 1;
            if (entry != null && entry.data() == lookup.data)
              ruled_out = {ruled_out, $sformatf(" way%0d:%s %s", w, entry.describe(),
                           tag_hit(entry, lookup, w) ? $sformatf("covered by %s", descs[swept_by(entry, c)].describe()) : "tag differs")};
          end
        end
      end
      ok = 0;
      case (lookup.status)
        ST_HIT: begin
          bit lower_can_miss;
          lower_can_miss = 1;
          for (int w = 0; w < TLB_WAYS; w++) begin
            if (lower_can_miss)
              for (int j = 0; j < usable[w].size(); j++) if (usable[w][j].data() == lookup.data) begin
                ok = 1;
                chosen.push_back(usable[w][j]);
              end
            lower_can_miss &= unusable[w];
          end
        end
        ST_WALK_S2, ST_WALK_S1: begin
          bit tlb_can_miss;
          int way;
          tlb_can_miss = 1;
          for (int w = 0; w < TLB_WAYS; w++) tlb_can_miss &= unusable[w];
          way = (lookup.status == ST_WALK_S2) ? 5 : 4;
          if (tlb_can_miss && (lookup.status == ST_WALK_S2 || unusable[5]))
            for (int j = 0; j < usable[way].size(); j++) if (usable[way][j].data() == lookup.data) begin
              ok = 1;
              chosen.push_back(usable[way][j]);
            end
        end
        ST_MISS: begin
          ok = lookup.data == '0;
          for (int w = 0; w < WAYS; w++) ok &= unusable[w];
        end
        default: ok = 0;
      endcase
      if (!ok) begin
        if (ruled_out == "") describe_data(lookup.data);
        describe_set(lookup);
        error($sformatf("%s: got %s data %h epoch %0d at edge %0d; usable entries:%s%s%s", lookup.describe(),
                        status_name(lookup.status), lookup.data, lookup.epoch, lookup.responded,
                        seen == "" ? " none (a MISS was due)" : seen, lookup.status == ST_FAULT ? " (FAULT for a canonical IOVA)" : "",
                        ruled_out == "" ? "" : {"; ruled out with that data:", ruled_out}));
        return;
      end
      if (chosen.size() > 0) begin
        bit fresh;
        fresh = 0;
        foreach (chosen[i]) if (!stale(chosen[i], lookup.accepted)) fresh = 1;
        if (!fresh)
          error($sformatf("%s: %s returned %s, a translation older than a completed invalidation (stale after its wait)",
                          lookup.describe(), status_name(lookup.status), chosen[0].describe()));
      end
    endfunction

    // requests seen at one bank before a slow lookup, for the failure report
    function void describe_activity(int bank, longint a);
      string line;
      for (longint t = a - 40; t <= a + 1; t++) begin
        line = "";
        if (bank_requested(0, bank, t)) line = {line, " lk0"};
        if (bank_requested(1, bank, t)) line = {line, " lk1"};
        if (fill_stamp[bank][t % 128] == t) line = {line, " fill"};
        if (lookup_stamp[0][t % 128] == t && !bank_requested(0, bank, t)) line = {line, $sformatf(" (lk0 to bank %0d)", lookup_bank[0][t % 128])};
        if (lookup_stamp[1][t % 128] == t && !bank_requested(1, bank, t)) line = {line, $sformatf(" (lk1 to bank %0d)", lookup_bank[1][t % 128])};
        if (line != "") $display("  edge %0d bank %0d:%s", t, bank, line);
      end
      $display("  last reset at edge %0d, descriptors since %0d", reset_edge, descs.size());
    endfunction

    // where data seen in a response came from, for the failure report
    function void describe_data(logic [44:0] data);
      foreach (fill_log[i])
        if (fill_log[i].entry.data() == data)
          $display("  data %h came with %s target %0d accepted at edge %0d, judged %s", data, fill_log[i].entry.describe(),
                   fill_log[i].target, fill_log[i].accepted,
                   fill_log[i].fate == FATE_WRITTEN ? "written" : fill_log[i].fate == FATE_DROPPED ? "dropped" : "either way");
      foreach (descs[i])
        $display("  %s accepted %0d activated %0d..%0d retired %0d..%0d", descs[i].describe(), descs[i].accepted, descs[i].act_lo,
                 descs[i].act_hi, descs[i].ret_lo, descs[i].ret_hi);
      foreach (history[i])
        for (int j = 0; j < history[i].size(); j++)
          if (history[i][j].entry != null && history[i][j].entry.data() == data)
            $display("  data %h was written to bank %0d set %0d way %0d by %s in edges %0d..%0d%s", data, i / (SETS * WAYS),
                     (i / WAYS) % SETS, i % WAYS, history[i][j].entry.describe(), history[i][j].t_lo, history[i][j].t_hi,
                     history[i][j].certain ? "" : " (maybe)");
    endfunction

    function void describe_set(lookup_record lookup);
      for (int w = 0; w < WAYS; w++) begin
        int index;
        index = (lookup.bank * SETS + (w < TLB_WAYS ? lookup.set : lookup.wc_set)) * WAYS + w;
        if (history.exists(index))
          for (int j = 0; j < history[index].size(); j++)
            $display("  way %0d write %0d..%0d%s: %s", w, history[index][j].t_lo, history[index][j].t_hi,
                     history[index][j].certain ? "" : " (maybe)",
                     history[index][j].entry == null ? "invalid" : history[index][j].entry.describe());
      end
    endfunction

    // STEP, once per edge after that edge's transfers
    function void step(longint at);
      now = at;
      classify_due(at);
      while (fills_open.size() > 0 && fills_open[0].accepted + FILL_SETTLE <= at) resolve_fill(fills_open.pop_front());
      while (to_check.size() > 0 && to_check[0].responded + CHECK_DELAY <= at) check_lookup(to_check.pop_front());
    endfunction

    function void flush_checks();
      foreach (fills_open[i]) resolve_fill(fills_open[i]);
      fills_open.delete();
      while (to_check.size() > 0) check_lookup(to_check.pop_front());
    endfunction

    function int lookups_outstanding();
      return outstanding[0].size() + outstanding[1].size();
    endfunction

    // COUNTERS
    function void add_event(int counter, int delta, longint t_lo, longint t_hi, bit certain);
      counter_event item;
      item = new();
      item.delta = delta;
      item.t_lo = t_lo;
      item.t_hi = t_hi;
      item.certain = certain;
      events[counter].push_back(item);
    endfunction

    function void enable_changed(bit value, longint t_lo, longint t_hi);
      enable_change item;
      item = new();
      item.value = value;
      item.t_lo = t_lo;
      item.t_hi = t_hi;
      enables.push_back(item);
    endfunction

    function void enable_settled(longint t_hi);
      enables[enables.size() - 1].t_hi = t_hi;
    endfunction

    function void enable_settle_open(longint t_hi);
      foreach (enables[i]) if (enables[i].t_hi == NEVER) enables[i].t_hi = t_hi;
    endfunction

    function void enable_at(longint t, output bit possible, output bit certain);
      int last_sure;
      last_sure = 0;
      foreach (enables[i]) if (enables[i].t_hi <= t) last_sure = i;
      possible = enables[last_sure].value;
      certain = enables[last_sure].value;
      for (int i = last_sure + 1; i < enables.size(); i++)
        if (enables[i].t_lo <= t) begin
          possible |= enables[i].value;
          certain &= enables[i].value;
        end
    endfunction

    function counter_clear counter_clear_begin(longint c0);
      counter_clear clear;
      clear = new();
      clear.c0 = c0;
      clear.c1 = NEVER;
      clear.is_reset = 0;
      clear.certain = 0;
      clears.push_back(clear);
      return clear;
    endfunction

    // A later crossing ends the open clear windows of clears sent before it, because the ring
    // side starts a crossing only after the previous one has been acknowledged.
    function void crossing_done(longint started, longint s1);
      foreach (clears[i]) if (!clears[i].is_reset && clears[i].c1 == NEVER && clears[i].c0 < started) clears[i].c1 = s1;
    endfunction

    function void counter_bounds(int counter, longint s0, longint s1, output longint low, output longint high);
      longint from_lo, from_hi;
      // low counts events after every clear that may have acted, high those after the last sure one
      from_lo = -1;
      from_hi = -1;
      foreach (clears[i]) begin
        if (clears[i].c0 > s1) continue;
        from_lo = (clears[i].c1 == NEVER) ? s1 : clears[i].c1;
        if (clears[i].certain && (!clears[i].is_reset || clears[i].c1 < s0)) from_hi = clears[i].c0;
      end
      low = 0;
      high = 0;
      for (int i = 0; i < events[counter].size(); i++) begin
        counter_event item;
        bit any_possible, all_certain;
        item = events[counter][i];
        if (item.t_hi < from_hi || item.t_lo > s1) continue;
        any_possible = 0;
        all_certain = 1;
        for (longint t = item.t_lo; t <= item.t_hi; t++) begin
          bit possible, certain;
          enable_at(t, possible, certain);
          any_possible |= possible;
          all_certain &= certain;
        end
        if (any_possible) high += item.delta;
        if (item.certain && all_certain && item.t_lo > from_lo && item.t_hi <= s0) low += item.delta;
      end
    endfunction
  endclass

  // REGISTER RING
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_RESP_OK = 2'd2;
  localparam logic [1:0] OP_RESP_ERR = 2'd3;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h01;
  localparam logic [7:0] REG_CONTROL = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_COUNTER_CLEAR = 8'h04;
  localparam logic [7:0] REG_COUNTER0 = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h494F_0001;

  function automatic logic [31:0] ring_header(logic [7:0] hop, logic [1:0] op, logic [13:0] reserved, logic [7:0] address);
    return {hop, op, reserved, address};
  endfunction

  class ring_frame;
    logic [31:0] header;
    logic [31:0] payload;
    bit payload_in;
    longint header_cycle;       // core edges counted when the header was taken
    longint payload_cycle;
    realtime header_time;
    realtime payload_time;
    longint payload_ring_edge;
    // expectation, fixed when the frame is complete
    bit consumed;
    bit ok_allowed;
    bit err_allowed;
    bit err_certain;
    bit payload_exact;
    logic [31:0] ok_payload;
    bit is_counter;
    bit is_status;
    bit is_clear;
    bit is_control_write;
    counter_clear clear;
    int counter;
    string name;

    function logic [7:0] hop(); return header[31:24]; endfunction
    function logic [1:0] op(); return header[23:22]; endfunction
    function logic [7:0] address(); return header[7:0]; endfunction
  endclass

  class ring_model;
    iotlb_model core;
    int errors;
    logic [31:0] scratch;
    bit count_enable;
    ring_frame sent[$];         // frames whose answer or forward copy is still due, in order
    ring_frame building;
    int frames_sent, frames_checked;
    realtime core_low_from[$];  // core reset intervals, in time
    realtime core_low_to[$];
    real core_period_ns, ring_period_ns;
    realtime err_latency_max;
    longint last_counter_low;   // lower bound of the last counter read answered

    function new(iotlb_model core_model);
      core = core_model;
      errors = 0;
      frames_sent = 0;
      frames_checked = 0;
      err_latency_max = 0;
      last_counter_low = 0;
      reset();
    endfunction

    function void error(string message);
      errors++;
      $display("BENCH FAIL ring at %0t: %s", $realtime, message);
      $error("ring: %s", message);
    endfunction

    function void reset();
      scratch = 0;
      count_enable = 1;
      sent.delete();
      building = null;
    endfunction

    function void core_reset_edge(bit low, realtime t);
      if (low && core_low_to.size() > 0 && core_low_to[core_low_to.size() - 1] > t) return;
      if (low) begin
        core_low_from.push_back(t);
        core_low_to.push_back(1.0e18);
      end else if (core_low_to.size() > 0) begin
        core_low_to[core_low_to.size() - 1] = t;
      end
    endfunction

    // whether core_in_reset, as the ring side sees it, may be 1 and may be 0 within [t0, t1]
    function void core_in_reset_at(realtime t0, realtime t1, output bit may_be_high, output bit may_be_low);
      realtime rise_delay, fall_delay;
      bit certain_high;
      rise_delay = 3 * ring_period_ns + core_period_ns;
      fall_delay = 3 * core_period_ns + 3 * ring_period_ns;
      may_be_high = 0;
      certain_high = 0;
      foreach (core_low_from[i]) begin
        if (core_low_from[i] <= t1 && core_low_to[i] + fall_delay >= t0) may_be_high = 1;
        if (core_low_from[i] + rise_delay <= t0 && core_low_to[i] >= t1) certain_high = 1;
      end
      may_be_low = !certain_high;
    endfunction

    function bit core_low_throughout(realtime t0, realtime t1);
      foreach (core_low_from[i]) if (core_low_from[i] <= t0 && core_low_to[i] >= t1) return 1;
      return 0;
    endfunction

    function void header_taken(logic [31:0] word, longint cycle, realtime t);
      building = new();
      building.header = word;
      building.header_cycle = cycle;
      building.header_time = t;
      building.payload_in = 0;
      sent.push_back(building);
    endfunction

    // The frame is complete: fix its expected outcome and apply its register effects in order.
    function void payload_taken(logic [31:0] word, longint cycle, realtime t);
      ring_frame frame;
      logic [7:0] address;
      frame = building;
      building = null;
      if (frame == null) return;
      frame.payload = word;
      frame.payload_in = 1;
      frame.payload_cycle = cycle;
      frame.payload_time = t;
      frames_sent++;
      frame.consumed = (frame.op() == OP_READ || frame.op() == OP_WRITE) && frame.hop() == 8'd0;
      if (!frame.consumed) return;
      address = frame.address();
      frame.ok_allowed = 1;
      frame.err_allowed = 0;
      frame.err_certain = 0;
      frame.payload_exact = 1;
      frame.is_counter = 0;
      frame.is_status = 0;
      frame.is_clear = 0;
      frame.is_control_write = 0;
      if (frame.op() == OP_READ) begin
        if (address == REG_ID) frame.ok_payload = ID_VALUE;
        else if (address == REG_SCRATCH) frame.ok_payload = scratch;
        else if (address == REG_CONTROL) frame.ok_payload = {31'b0, count_enable};
        else if (address == REG_STATUS) begin
          frame.is_status = 1;
          frame.payload_exact = 0;
        end else if (address >= REG_COUNTER0 && address <= REG_COUNTER0 + 7) begin
          frame.is_counter = 1;
          frame.counter = int'(address - REG_COUNTER0);
          frame.payload_exact = 0;
        end else begin
          frame.ok_allowed = 0;
          frame.err_allowed = 1;
          frame.err_certain = 1;
        end
      end else begin
        frame.ok_payload = word;
        if (address == REG_SCRATCH) scratch = word;
        else if (address == REG_CONTROL) begin
          if (count_enable != word[0]) begin
            frame.is_control_write = 1;
            core.enable_changed(word[0], cycle, NEVER);
          end
          count_enable = word[0];
        end else if (address == REG_COUNTER_CLEAR) begin
          frame.is_clear = 1;
          frame.clear = core.counter_clear_begin(frame.header_cycle);
        end else begin
          frame.ok_allowed = 0;
          frame.err_allowed = 1;
          frame.err_certain = 1;
        end
      end
    endfunction

    function void ring_reset(longint cycle, realtime t);
      longint settle;
      // CONTROL returns to 1 at the first ring edge of the reset, and reaches the core two edges later
      settle = cycle + 4 + longint'(2.0 * ring_period_ns / core_period_ns);
      core.enable_settle_open(settle);
      if (!count_enable) core.enable_changed(1, cycle, settle);
      reset();
    endfunction

    // an output frame is complete; first_seen is when its header was first offered
    function void frame_out(logic [31:0] header, logic [31:0] payload, longint first_cycle, realtime first_time, longint cycle,
                            bit ready_held);
      ring_frame frame;
      logic [31:0] expect_header;
      if (sent.size() == 0 || !sent[0].payload_in) begin
        error($sformatf("frame %h %h on ring_out with no frame due", header, payload));
        return;
      end
      frame = sent.pop_front();
      frames_checked++;
      if (!frame.consumed) begin
        expect_header = frame.header;
        if (frame.op() == OP_READ || frame.op() == OP_WRITE) expect_header[31:24] = frame.hop() - 8'd1;
        if (header != expect_header || payload != frame.payload)
          error($sformatf("forwarded frame %h %h, expected %h %h", header, payload, expect_header, frame.payload));
        return;
      end
      if (frame.is_counter || frame.is_clear) begin
        bit may_high, may_low;
        core.crossing_done(frame.header_cycle, first_cycle);
        core_in_reset_at(frame.header_time - 3 * ring_period_ns, first_time, may_high, may_low);
        if (may_high) frame.err_allowed = 1;
        // core_in_reset seen high from the frame's arrival until the node can have looked: an error, at once
        core_in_reset_at(frame.header_time, frame.payload_time + 4 * ring_period_ns, may_high, may_low);
        if (!may_low || core_low_throughout(frame.header_time, first_time)) begin
          frame.err_certain = 1;
          frame.ok_allowed = 0;
        end
      end
      if (frame.is_status) begin
        bit may_high, may_low;
        core_in_reset_at(frame.header_time, first_time, may_high, may_low);
        if (payload == 32'd1 && !may_high) error($sformatf("STATUS read %h while the core was out of reset", payload));
        if (payload == 32'd0 && !may_low) error($sformatf("STATUS read %h while the core was in reset", payload));
        if (payload != 32'd0 && payload != 32'd1) error($sformatf("STATUS read %h, only bit 0 may be set", payload));
      end
      if (frame.is_control_write) core.enable_settled(first_cycle + 4);
      if (frame.err_certain && ready_held) begin
        realtime latency;
        latency = first_time - frame.payload_time;
        if (latency > err_latency_max) err_latency_max = latency;
        if (latency > 12 * ring_period_ns)
          error($sformatf("error answer to %h took %0.1f ns, not at once", frame.header, latency));
      end
      expect_header = {8'd0, OP_RESP_OK, frame.header[21:0]};
      if (header == {8'd0, OP_RESP_ERR, frame.header[21:0]}) begin
        if (!frame.err_allowed) error($sformatf("RESP_ERR %h %h to %h %h, an OK answer was due", header, payload, frame.header, frame.payload));
        else if (payload != 32'd0) error($sformatf("RESP_ERR payload %h, expected 0", payload));
        return;
      end
      if (header != expect_header) begin
        error($sformatf("answer header %h to %h %h, expected %h%s", header, frame.header, frame.payload, expect_header,
                        frame.err_allowed ? " or RESP_ERR" : ""));
        return;
      end
      if (!frame.ok_allowed) begin
        error($sformatf("RESP_OK %h %h to %h %h, RESP_ERR was due", header, payload, frame.header, frame.payload));
        return;
      end
      if (frame.is_clear) begin
        longint latest;
        // The core clears before it raises ack, and the ring side answers only once its two-flop synchronizer
        // has taken ack, so the clear lies two ring periods or more before the answer was offered.
        latest = first_cycle - longint'($ceil(2.0 * ring_period_ns / core_period_ns));
        if (latest < frame.clear.c0) latest = frame.clear.c0;
        if (latest < frame.clear.c1) frame.clear.c1 = latest;
        frame.clear.certain = 1;
      end
      if (frame.payload_exact && payload != frame.ok_payload)
        error($sformatf("answer payload %h to %h %h, expected %h", payload, frame.header, frame.payload, frame.ok_payload));
      if (frame.is_counter) begin
        longint low, high;
        core.counter_bounds(frame.counter, frame.header_cycle, first_cycle, low, high);
        last_counter_low = low;
        if (longint'(payload) < low || longint'(payload) > high)
          error($sformatf("COUNTER%0d read %0d, expected %0d..%0d (edges %0d..%0d)", frame.counter, payload, low, high,
                          frame.header_cycle, first_cycle));
      end
    endfunction
  endclass

endpackage
