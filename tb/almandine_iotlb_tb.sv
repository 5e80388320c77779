module almandine_iotlb_tb;
  import iotlb_model_pkg::*;

  // CLOCKS, RESETS AND SCAN
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // LOOKUP PORTS
  logic lk_req_valid [2];
  logic lk_req_ready [2];
  logic [63:0] lk_req_iova [2];
  logic [19:0] lk_req_pasid [2];
  logic [15:0] lk_req_did [2];
  logic [7:0] lk_req_tag [2];
  logic lk_rsp_valid [2];
  logic [2:0] lk_rsp_status [2];
  logic [7:0] lk_rsp_tag [2];
  logic [44:0] lk_rsp_data [2];
  logic [31:0] lk_rsp_epoch [2];

  // FILL, COMMAND AND COMPLETION PORTS
  logic wf_valid;
  logic wf_ready;
  logic [1:0] wf_target;
  logic [63:0] wf_iova;
  logic [15:0] wf_did;
  logic [19:0] wf_pasid;
  logic [44:0] wf_data;
  logic [31:0] wf_epoch;
  logic cmd_valid;
  logic cmd_ready;
  logic [127:0] cmd_data;
  logic cpl_valid;
  logic cpl_ready;
  logic [31:0] cpl_data;

  // REGISTER RING
  logic ring_in_valid;
  logic ring_in_ready;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_ready;
  logic [31:0] ring_out_data;

`ifdef BENCH_SLOTS
  almandine_iotlb #(.SWEEP_SLOTS(`BENCH_SLOTS)) dut (
`else
  almandine_iotlb dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lk0_req_valid(lk_req_valid[0]),
    .lk0_req_ready(lk_req_ready[0]),
    .lk0_req_iova(lk_req_iova[0]),
    .lk0_req_pasid(lk_req_pasid[0]),
    .lk0_req_did(lk_req_did[0]),
    .lk0_req_tag(lk_req_tag[0]),
    .lk0_rsp_valid(lk_rsp_valid[0]),
    .lk0_rsp_status(lk_rsp_status[0]),
    .lk0_rsp_tag(lk_rsp_tag[0]),
    .lk0_rsp_data(lk_rsp_data[0]),
    .lk0_rsp_epoch(lk_rsp_epoch[0]),
    .lk1_req_valid(lk_req_valid[1]),
    .lk1_req_ready(lk_req_ready[1]),
    .lk1_req_iova(lk_req_iova[1]),
    .lk1_req_pasid(lk_req_pasid[1]),
    .lk1_req_did(lk_req_did[1]),
    .lk1_req_tag(lk_req_tag[1]),
    .lk1_rsp_valid(lk_rsp_valid[1]),
    .lk1_rsp_status(lk_rsp_status[1]),
    .lk1_rsp_tag(lk_rsp_tag[1]),
    .lk1_rsp_data(lk_rsp_data[1]),
    .lk1_rsp_epoch(lk_rsp_epoch[1]),
    .wf_valid(wf_valid),
    .wf_ready(wf_ready),
    .wf_target(wf_target),
    .wf_iova(wf_iova),
    .wf_did(wf_did),
    .wf_pasid(wf_pasid),
    .wf_data(wf_data),
    .wf_epoch(wf_epoch),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data)
  );

  // STIMULUS ITEMS
  typedef struct {
    logic [63:0] iova;
    logic [15:0] did;
    logic [19:0] pasid;
    longint not_before;
    bit check_status;          // the response must carry status and data below
    logic [2:0] status;
    logic [44:0] data;
    bit check_epoch;
    logic [31:0] epoch;
    int latency;               // exact latency in cycles, 0 for any
  } lookup_item_t;

  typedef struct {
    logic [1:0] target;
    logic [63:0] iova;
    logic [15:0] did;
    logic [19:0] pasid;
    logic [44:0] data;
    logic [31:0] epoch;
    longint snapshot;
    longint not_before;
    bit keep;                  // survives a core reset (the walker would discard it)
  } fill_item_t;

  typedef struct {
    logic [127:0] data;
    longint not_before;
  } cmd_item_t;

  typedef struct {
    logic [63:0] iova;
    logic [15:0] did;
    logic [19:0] pasid;
  } address_t;

  // one entry of the matcher test and its expected answer
  typedef struct {
    address_t address;
    logic [1:0] target;
    logic [44:0] data;
    bit in_range;
    int flip;                  // VPN bit flipped against the base, -1 for none
    int bank;
    int set;                   // TLB set, or walk-cache set for the walk-cache targets
    int way;
  } probe_t;

  // SETTINGS
  string test_name;
  int unsigned seed;
  real period_ns;
  real ring_period_ns;
  real ring_phase_ns;
  real skew_ns;                // inputs change this long after the rising edge
  real guard_ns;               // outputs are sampled this long before it
  real reset_min_ns;

  // MODEL AND STATE
  iotlb_model model;
  ring_model ring;
  longint cycle;
  longint ring_cycle;
  event core_sample;
  event ring_sample;
  bit started = 0;             // holds the clocks until the models exist, whatever the start state
  bit seen_core_reset;
  bit seen_ring_reset;
  bit core_low_last;
  longint release_edge;
  longint ready_edge;
  logic [3:0] ready_seen;

  lookup_item_t lk_queue [2][$];
  lookup_item_t lk_current [2];
  lookup_item_t lk_expected [2][int];   // by tag, from acceptance to response
  bit lk_busy [2];
  bit lk_fire [2];
  logic [7:0] lk_tag_next [2];
  int lk_mode;                 // 0 queue only, 1 random traffic, 2 bank stripes, 3 one bank
  logic [1:0] lk_ports;        // ports that take part in the random traffic
  int lk_valid_percent;
  int lk_hot_bank;
  longint lk_accepts [2];
  longint lk_accepts_window;
  longint wf_accepts_window;
  longint window_start, window_end;

  fill_item_t wf_queue [$];
  bit wf_busy;
  bit wf_fire;
  fill_item_t wf_current;
  bit walker_on;
  int walker_min, walker_max;
  int walker_hold;             // fills wait for this many completed waits beyond the count at the miss
  int walk_cache_percent;
  fill_item_t walker_parked [$];
  int parked_waits [$];
  int completions_seen;

  cmd_item_t cmd_queue [$];
  bit cmd_busy;
  bit cmd_fire;
  longint cmd_accepts;
  logic [15:0] feed_did;       // keeps the queue busy with this domain's ranges, 0 for none
  int cpl_ready_percent;
  bit cpl_seen_valid;
  logic [31:0] cpl_last_data;

  address_t working [$];
  address_t stripe_set [BANKS][$];
  int fresh_percent;
  logic [15:0] traffic_dids [$];
  logic [19:0] traffic_pasids [$];

  // ring stimulus
  logic [31:0] ring_words [$];
  bit ring_busy;
  bit ring_fire;
  int ring_word_index;
  int ring_in_count;
  int ring_gap_percent;
  int ring_ready_percent;
  bit ring_hold_payload;
  int ring_out_index;
  logic [31:0] ring_out_header;
  longint ring_out_first_cycle;
  realtime ring_out_first_time;
  bit ring_out_pending;
  bit ring_out_seen_valid;
  logic [31:0] ring_out_last_data;
  bit ring_ready_always;
  logic [31:0] ring_in_header;
  logic [31:0] ring_answer_header;   // last frame out, for reads that take its value
  logic [31:0] ring_answer_payload;

  // counter reads judged to the core cycle
  int exact_phase;             // 0 off, 1 base read in a quiet core, 2 reads under traffic
  longint exact_payload_edge [$];
  longint exact_payload_cycle [$];
  logic [31:0] exact_base_value;
  longint exact_base_total;
  int exact_judged;
  realtime core_edge_time [longint];
  realtime ring_edge_time [longint];
  longint lookups_through [longint];

  bit chains_present;
  bit outputs_unjudged;
  int run_errors;

  // matcher test plan, one descriptor at a time
  bit used_sets [int];         // TLB sets by bank * SETS + set
  bit used_vpns [longint];     // VPNs of the lookups
  bit walk_tags [longint];     // bank and region of the walk-cache entries

  // REPORTING
  function automatic void fail(string message);
    run_errors++;
    $display("BENCH FAIL edge %0d: %s", cycle, message);
    $error("%s", message);
  endfunction

  // CLOCKS
  initial begin
    clk = 0;
    wait (started);
    forever begin
      #(period_ns - period_ns / 2.0 - guard_ns);
      ->core_sample;
      #(guard_ns);
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  initial begin
    ring_clk = 0;
    wait (started);
    #(ring_phase_ns);
    forever begin
      #(ring_period_ns / 2.0 - guard_ns);
      ->ring_sample;
      #(guard_ns);
      ring_clk = 1;
      #(ring_period_ns / 2.0);
      ring_clk = 0;
    end
  end

  always @(posedge clk) if (exact_phase != 0) core_edge_time[cycle] = $realtime;
  always @(posedge ring_clk) if (exact_phase != 0) ring_edge_time[ring_cycle] = $realtime;

  always @(negedge rst_n) if (started && ring != null) ring.core_reset_edge(1, $realtime);
  always @(posedge rst_n) if (started && ring != null) ring.core_reset_edge(0, $realtime);

  // ADDRESS HELPERS
  function automatic logic [63:0] iova_of(logic [44:0] vpn, logic [11:0] offset);
    return {{7{vpn[44]}}, vpn, offset};
  endfunction

  function automatic logic [44:0] vpn_for(int bank, int set, logic [63:0] random);
    logic [44:0] vpn;
    logic [9:0] want;
    vpn = random[44:0];
    want = {8'(set), 2'(bank)};
    vpn[9:0] = want ^ vpn[19:10] ^ vpn[29:20] ^ vpn[39:30] ^ {5'b0, vpn[44:40]};
    return vpn;
  endfunction

  function automatic logic [44:0] vpn_for_region(int bank, int wc_set, logic [63:0] random);
    logic [44:0] vpn;
    logic [35:0] region;
    region = random[35:0];
    region[7:0] = 8'(wc_set) ^ region[15:8] ^ region[23:16] ^ region[31:24] ^ {4'b0, region[35:32]};
    vpn = {region, random[44:36]};
    vpn[1:0] = 2'(bank) ^ vpn[11:10] ^ vpn[21:20] ^ vpn[31:30] ^ vpn[41:40];
    return vpn;
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  function automatic address_t fresh_address();
    address_t address;
    logic [44:0] vpn;
    vpn = random64();
    address.iova = iova_of(vpn, 12'($urandom()));
    address.did = traffic_dids[$urandom_range(traffic_dids.size() - 1)];
    address.pasid = traffic_pasids[$urandom_range(traffic_pasids.size() - 1)];
    return address;
  endfunction

  function automatic address_t address_in_bank(int bank);
    address_t address;
    address = fresh_address();
    address.iova = iova_of(vpn_for(bank, $urandom_range(SETS - 1), random64()), 12'($urandom()));
    return address;
  endfunction

  function automatic logic [127:0] descriptor(logic [44:0] base, int size_log2, logic [15:0] did, logic [19:0] pasid,
                                              bit global_match, bit wait_flag);
    inval_desc desc;
    desc = new();
    desc.base = base;
    desc.size_log2 = 6'(size_log2);
    desc.did = did;
    desc.pasid = pasid;
    desc.global_match = global_match;
    desc.wait_flag = wait_flag;
    desc.token = $urandom();
    return desc.encode() | {7'($urandom()), 121'b0};
  endfunction

  // MATCHER TEST HELPERS
  function automatic longint walk_tag(int bank, logic [44:0] vpn);
    return longint'({2'(bank), vpn[44:9]});
  endfunction

  // A VPN with the bits of template outside free, in a TLB set not used yet, in the wanted bank when it can be had
  function automatic bit place_tlb(logic [44:0] template, logic [44:0] free, int bank, bit avoid_walk, output logic [44:0] vpn);
    for (int attempt = 0; attempt < 600; attempt++) begin
      logic [44:0] trial;
      int key;
      trial = (template & ~free) | (45'(random64()) & free);
      if (attempt < 400 && bank_of(trial) != bank) continue;
      key = bank_of(trial) * SETS + set_of(trial);
      if (used_sets.exists(key) || used_vpns.exists(longint'(trial))) continue;
      if (avoid_walk && walk_tags.exists(walk_tag(bank_of(trial), trial))) continue;
      vpn = trial;
      used_sets[key] = 1;
      used_vpns[longint'(trial)] = 1;
      return 1;
    end
    return 0;
  endfunction

  // Walk-cache entries keep VPN bits 44:9, so the low bits of the fill pick the bank alone.
  function automatic bit place_walk(logic [44:0] template, int bank, output logic [44:0] vpn);
    for (int attempt = 0; attempt < 100; attempt++) begin
      logic [44:0] trial;
      logic [9:0] fold;
      trial = {template[44:9], 9'($urandom())};
      fold = fold10({template[44:9], 9'b0});
      trial[1:0] = 2'(bank) ^ fold[1:0];
      if (used_vpns.exists(longint'(trial))) continue;
      vpn = trial;
      used_vpns[longint'(trial)] = 1;
      walk_tags[walk_tag(bank, trial)] = 1;
      return 1;
    end
    return 0;
  endfunction

  function automatic probe_t make_probe(logic [1:0] target, logic [44:0] vpn, logic [15:0] did, logic [19:0] pasid,
                                        logic [1:0] size, int flip, bit in_range);
    probe_t probe;
    probe.address.iova = iova_of(vpn, 12'($urandom()));
    probe.address.did = did;
    probe.address.pasid = pasid;
    probe.target = target;
    probe.data = {size, 3'($urandom()), 40'(random64())};
    probe.in_range = in_range;
    probe.flip = flip;
    probe.bank = bank_of(vpn);
    probe.set = (target == TARGET_TLB) ? set_of(vpn) : wc_set_of(vpn);
    probe.way = (target == TARGET_S1) ? 4 : (target == TARGET_S2) ? 5 : -1;
    return probe;
  endfunction

  function automatic void fill_probe(probe_t probe);
    fill_item_t item;
    item.target = probe.target;
    item.iova = probe.address.iova;
    item.did = probe.address.did;
    item.pasid = probe.address.pasid;
    item.data = probe.data;
    item.epoch = 32'(model.epoch_certain(cycle));
    item.snapshot = cycle;
    item.not_before = 0;
    item.keep = 0;
    push_fill(item);
  endfunction

  function automatic void lookup_probe(int port, probe_t probe, logic [31:0] epoch, longint not_before = 0);
    logic [2:0] status;
    logic [44:0] data;
    status = probe.in_range ? ST_MISS : probe.target == TARGET_S1 ? ST_WALK_S1 : probe.target == TARGET_S2 ? ST_WALK_S2 : ST_HIT;
    data = (probe.target == TARGET_TLB) ? probe.data : {2'd1, probe.data[42:0]};
    lookup_expect(port, probe.address, status, data, epoch, not_before);
  endfunction

  // STIMULUS QUEUES
  function automatic void lookup(int port, logic [63:0] iova, logic [15:0] did, logic [19:0] pasid, longint not_before = 0);
    lookup_item_t item;
    item.iova = iova;
    item.did = did;
    item.pasid = pasid;
    item.not_before = not_before;
    item.check_status = 0;
    item.check_epoch = 0;
    item.latency = 0;
    lk_queue[port].push_back(item);
  endfunction

  function automatic void lookup_expect(int port, address_t address, logic [2:0] status, logic [44:0] data, logic [31:0] epoch,
                                        longint not_before = 0);
    lookup_address(port, address, not_before);
    lk_queue[port][lk_queue[port].size() - 1].check_status = 1;
    lk_queue[port][lk_queue[port].size() - 1].status = status;
    lk_queue[port][lk_queue[port].size() - 1].data = (status == ST_MISS) ? '0 : data;
    lk_queue[port][lk_queue[port].size() - 1].check_epoch = 1;
    lk_queue[port][lk_queue[port].size() - 1].epoch = epoch;
  endfunction

  function automatic void lookup_status(int port, address_t address, logic [2:0] status, logic [44:0] data,
                                        longint not_before = 0);
    lookup_address(port, address, not_before);
    lk_queue[port][lk_queue[port].size() - 1].check_status = 1;
    lk_queue[port][lk_queue[port].size() - 1].status = status;
    lk_queue[port][lk_queue[port].size() - 1].data = (status == ST_MISS) ? '0 : data;
  endfunction

  function automatic void lookup_timed(int port, address_t address, int latency, longint not_before = 0);
    lookup_address(port, address, not_before);
    lk_queue[port][lk_queue[port].size() - 1].latency = latency;
  endfunction

  function automatic void lookup_address(int port, address_t address, longint not_before = 0);
    lookup(port, address.iova, address.did, address.pasid, not_before);
  endfunction

  function automatic void push_fill(fill_item_t item);
    int at;
    at = wf_queue.size();
    while (at > 0 && wf_queue[at-1].not_before > item.not_before) at--;
    wf_queue.insert(at, item);
  endfunction

  // A fill as a walk started now would return it: data read from the page table at this edge,
  // epoch the newest activation known to have happened.
  function automatic void fill_now(logic [1:0] target, address_t address, longint not_before = 0);
    fill_item_t item;
    item.target = target;
    item.iova = address.iova;
    item.did = address.did;
    item.pasid = address.pasid;
    item.snapshot = cycle;
    item.epoch = 32'(model.epoch_certain(cycle));
    if (target == TARGET_TLB || target == TARGET_RESERVED)
      item.data = model.table_view.leaf_data(address.did, address.pasid, address.iova[56:12], cycle);
    else
      item.data = model.table_view.walk_data(int'(target), address.did, address.pasid, address.iova[56:12], cycle);
    item.not_before = not_before;
    item.keep = 0;
    push_fill(item);
  endfunction

  function automatic void command(logic [127:0] data, longint not_before = 0);
    cmd_item_t item;
    item.data = data;
    item.not_before = not_before;
    cmd_queue.push_back(item);
  endfunction

  function automatic void ring_frame_send(logic [31:0] header, logic [31:0] payload);
    ring_words.push_back(header);
    ring_words.push_back(payload);
  endfunction

  function automatic void ring_read(logic [7:0] address, logic [7:0] hop = 0);
    ring_frame_send(ring_header(hop, OP_READ, 14'($urandom()), address), $urandom());
  endfunction

  function automatic void ring_write(logic [7:0] address, logic [31:0] value, logic [7:0] hop = 0);
    ring_frame_send(ring_header(hop, OP_WRITE, 14'($urandom()), address), value);
  endfunction

  // WALKER
  function automatic void walker_response(lookup_record lookup);
    fill_item_t item;
    longint due;
    bit s1, s2;
    if (!walker_on || lookup == null) return;
    if (lookup.status != ST_MISS && lookup.status != ST_WALK_S1 && lookup.status != ST_WALK_S2) return;
    due = lookup.responded + $urandom_range(walker_max, walker_min);
    item.iova = lookup.iova;
    item.did = lookup.did;
    item.pasid = lookup.pasid;
    item.epoch = lookup.epoch;
    // the walk reads the page table as the lookup's own check saw it
    item.snapshot = lookup.responded - 5;
    item.not_before = due;
    item.keep = 0;
    s1 = lookup.status == ST_MISS && $urandom_range(99) < walk_cache_percent;
    s2 = lookup.status != ST_WALK_S2 && $urandom_range(99) < walk_cache_percent;
    if (s1) begin
      item.target = TARGET_S1;
      item.data = model.table_view.walk_data(1, item.did, item.pasid, item.iova[56:12], item.snapshot);
      walker_emit(item);
    end
    if (s2) begin
      item.target = TARGET_S2;
      item.data = model.table_view.walk_data(2, item.did, item.pasid, item.iova[56:12], item.snapshot);
      walker_emit(item);
    end
    item.target = TARGET_TLB;
    item.data = model.table_view.leaf_data(item.did, item.pasid, item.iova[56:12], item.snapshot);
    walker_emit(item);
  endfunction

  function automatic void walker_emit(fill_item_t item);
    if (walker_hold > 0) begin
      walker_parked.push_back(item);
      parked_waits.push_back(completions_seen + walker_hold);
    end else begin
      push_fill(item);
    end
  endfunction

  function automatic void walker_release();
    while (walker_parked.size() > 0 && parked_waits[0] <= completions_seen) begin
      fill_item_t item;
      item = walker_parked.pop_front();
      void'(parked_waits.pop_front());
      item.not_before = cycle + 2;
      push_fill(item);
    end
  endfunction

  // CORE SAMPLER
  // Every port is sampled just before the rising edge, so a transfer is seen exactly as the design
  // takes it, including readys that fall between edges with rst_n.
  always @(core_sample) begin
    bit low;
    bit ready_any;
    cycle++;
    low = !rst_n;
    if (low && !seen_core_reset) begin
      seen_core_reset = 1;
      model.reset_begin(cycle);
      walker_drop();
      lk_expected[0].delete();
      lk_expected[1].delete();
    end
    if (!low && seen_core_reset) begin
      seen_core_reset = 0;
      release_edge = cycle;
      ready_edge = cycle + INIT_CYCLES;
      model.reset_end(cycle);
    end

    ready_any = lk_req_ready[0] || lk_req_ready[1] || wf_ready || cmd_ready;
    if ($isunknown({lk_req_ready[0], lk_req_ready[1], wf_ready, cmd_ready}) && cycle > 2)
      fail($sformatf("a ready output is unknown: lk0 %b lk1 %b wf %b cmd %b", lk_req_ready[0], lk_req_ready[1], wf_ready, cmd_ready));
    if (low && ready_any === 1'b1)
      fail($sformatf("ready high while rst_n is low: lk0 %b lk1 %b wf %b cmd %b", lk_req_ready[0], lk_req_ready[1], wf_ready, cmd_ready));
    if (!low && cycle < ready_edge && ready_any === 1'b1 && judged())
      fail($sformatf("ready high %0d edges after rst_n rose, before the %0d-cycle init ended", cycle - release_edge, INIT_CYCLES));
    if (low) ready_seen = 4'b0;
    else ready_seen |= {cmd_ready === 1'b1, wf_ready === 1'b1, lk_req_ready[1] === 1'b1, lk_req_ready[0] === 1'b1};
    if (!low && cycle == ready_edge + 40 && judged() && ready_seen != 4'b1111)
      fail($sformatf("ports never ready within 40 cycles of the end of init (cmd wf lk1 lk0 seen %b)", ready_seen));

    if (low && core_low_last) begin
      if (lk_rsp_valid[0] !== 1'b0 || lk_rsp_valid[1] !== 1'b0 || cpl_valid !== 1'b0)
        fail($sformatf("rsp_valid %b %b or cpl_valid %b not low a cycle into reset", lk_rsp_valid[0], lk_rsp_valid[1], cpl_valid));
    end
    core_low_last = low;

    if (!low) begin
      if ($isunknown({lk_rsp_valid[0], lk_rsp_valid[1], cpl_valid}) && judged())
        fail($sformatf("a valid output is unknown: rsp %b %b cpl %b", lk_rsp_valid[0], lk_rsp_valid[1], cpl_valid));
      sample_ports();
    end else begin
      lk_fire[0] = 0;
      lk_fire[1] = 0;
      wf_fire = 0;
      cmd_fire = 0;
      cpl_seen_valid = 0;
    end
    if (exact_phase != 0) lookups_through[cycle] = lk_accepts[0] + lk_accepts[1];
    model.step(cycle);
    model.check_timeouts(cycle);
    if (scan_en && scan_out !== 4'b0) chains_present = 1;
  end

  function automatic void judge_lookup(lookup_record response, lookup_item_t want);
    int latency;
    latency = int'(response.responded - response.accepted);
    if (want.check_status && (response.status !== want.status || response.data !== want.data))
      fail($sformatf("%s: answered %s data %h, expected %s data %h", response.describe(), status_name(response.status),
                     response.data, status_name(want.status), want.data));
    if (want.check_epoch && response.epoch !== want.epoch)
      fail($sformatf("%s: rsp_epoch %0d, expected %0d", response.describe(), response.epoch, want.epoch));
    if (want.latency > 0 && latency != want.latency)
      fail($sformatf("%s: answered after %0d cycles, expected exactly %0d", response.describe(), latency, want.latency));
  endfunction

  function automatic void walker_drop();
    fill_item_t kept [$];
    foreach (wf_queue[i]) if (wf_queue[i].keep) kept.push_back(wf_queue[i]);
    wf_queue = kept;
    walker_parked.delete();
    parked_waits.delete();
  endfunction

  // Outputs are not judged while scan_en shifts the chains, nor after a shift until a core reset.
  function automatic bit judged();
    return !scan_en && !outputs_unjudged;
  endfunction

  function automatic void sample_ports();
    int accepted;
    accepted = 0;
    if (!judged()) begin
      lk_fire[0] = lk_req_valid[0] && lk_req_ready[0];
      lk_fire[1] = lk_req_valid[1] && lk_req_ready[1];
      wf_fire = wf_valid && wf_ready;
      cmd_fire = cmd_valid && cmd_ready;
      if (wf_fire && scan_en && !chains_present) begin
        fill_record fill;
        fill = model.fill_accept(cycle, wf_target, wf_iova, wf_did, wf_pasid, wf_data, wf_epoch, wf_current.snapshot);
        fill.no_write = 1;
      end
      cpl_seen_valid = 0;
      return;
    end
    for (int p = 0; p < 2; p++) begin
      lk_fire[p] = lk_req_valid[p] && lk_req_ready[p];
      if (lk_rsp_valid[p]) begin
        lookup_record response;
        if ($isunknown({lk_rsp_status[p], lk_rsp_tag[p], lk_rsp_data[p], lk_rsp_epoch[p]}))
          fail($sformatf("lk%0d response fields unknown while rsp_valid", p));
        response = model.lookup_response(cycle, p, lk_rsp_status[p], lk_rsp_tag[p], lk_rsp_data[p], lk_rsp_epoch[p]);
        if (response != null && lk_expected[p].exists(int'(response.tag))) begin
          judge_lookup(response, lk_expected[p][int'(response.tag)]);
          lk_expected[p].delete(int'(response.tag));
        end
        walker_response(response);
      end
      if (lk_fire[p]) begin
        if (lk_current[p].check_status || lk_current[p].check_epoch || lk_current[p].latency > 0)
          lk_expected[p][int'(lk_req_tag[p])] = lk_current[p];
        void'(model.lookup_accept(cycle, p, lk_req_tag[p], lk_req_iova[p], lk_req_did[p], lk_req_pasid[p]));
        accepted++;
        lk_accepts[p]++;
        if (cycle >= window_start && cycle < window_end) lk_accepts_window++;
      end
    end
    if (accepted > 0) model.add_event(CNT_LOOKUPS, accepted, cycle, cycle + 1, 1);

    wf_fire = wf_valid && wf_ready;
    if (wf_fire) begin
      void'(model.fill_accept(cycle, wf_target, wf_iova, wf_did, wf_pasid, wf_data, wf_epoch, wf_current.snapshot));
      if (cycle >= window_start && cycle < window_end) wf_accepts_window++;
    end

    cmd_fire = cmd_valid && cmd_ready;
    if (cmd_fire) begin
      model.cmd_accept(cycle, cmd_data);
      cmd_accepts++;
    end

    if (cpl_seen_valid && (cpl_valid !== 1'b1 || cpl_data !== cpl_last_data))
      fail($sformatf("cpl_valid dropped or cpl_data changed (%h to %h) before cpl_ready took it", cpl_last_data, cpl_data));
    if (cpl_valid && model.waits_pending() == 0)
      fail($sformatf("cpl_valid with token %h while no wait descriptor is outstanding (ghost completion)", cpl_data));
    if (cpl_valid && cpl_ready) begin
      model.completion(cycle, cpl_data);
      completions_seen++;
      walker_release();
    end
    cpl_seen_valid = cpl_valid && !cpl_ready;
    cpl_last_data = cpl_data;
  endfunction

  // CORE DRIVER
  always @(posedge clk) begin
    #(skew_ns);
    drive_core();
  end

  function automatic bit next_lookup(int port, output lookup_item_t item);
    address_t address;
    if (lk_queue[port].size() > 0) begin
      if (lk_queue[port][0].not_before > cycle) return 0;
      item = lk_queue[port].pop_front();
      return 1;
    end
    if (lk_mode == 0 || !lk_ports[port] || $urandom_range(99) >= lk_valid_percent) return 0;
    case (lk_mode)
      1: begin
        if (working.size() > 0 && $urandom_range(99) >= fresh_percent) address = working[$urandom_range(working.size() - 1)];
        else begin
          address = fresh_address();
          if (working.size() < 400) working.push_back(address);
        end
        if ($urandom_range(99) < 2) address.iova[63 - $urandom_range(6)] ^= 1'b1;
      end
      2: begin
        int bank;
        bank = port + 2 * int'((cycle + 1) % 2);
        if (stripe_set[bank].size() > 0 && $urandom_range(99) >= fresh_percent)
          address = stripe_set[bank][$urandom_range(stripe_set[bank].size() - 1)];
        else address = address_in_bank(bank);
      end
      default: begin
        if ($urandom_range(99) < 70 && working.size() > 0) address = working[$urandom_range(working.size() - 1)];
        else address = address_in_bank(lk_hot_bank);
        if (bank_of(address.iova[56:12]) != lk_hot_bank) address = address_in_bank(lk_hot_bank);
      end
    endcase
    item.iova = address.iova;
    item.did = address.did;
    item.pasid = address.pasid;
    item.not_before = 0;
    item.check_status = 0;
    item.check_epoch = 0;
    item.latency = 0;
    return 1;
  endfunction

  function automatic void drive_core();
    for (int p = 0; p < 2; p++) begin
      lookup_item_t item;
      if (lk_fire[p]) begin
        lk_busy[p] = 0;
        lk_fire[p] = 0;
      end
      if (!lk_busy[p] && next_lookup(p, item)) begin
        lk_busy[p] = 1;
        lk_current[p] = item;
        lk_req_iova[p] = item.iova;
        lk_req_did[p] = item.did;
        lk_req_pasid[p] = item.pasid;
        lk_req_tag[p] = lk_tag_next[p];
        lk_tag_next[p] = lk_tag_next[p] + 8'd1;
      end
      lk_req_valid[p] = lk_busy[p];
    end

    if (wf_fire) begin
      wf_busy = 0;
      wf_fire = 0;
    end
    if (!wf_busy && wf_queue.size() > 0 && wf_queue[0].not_before <= cycle) begin
      wf_current = wf_queue.pop_front();
      wf_busy = 1;
      wf_target = wf_current.target;
      wf_iova = wf_current.iova;
      wf_did = wf_current.did;
      wf_pasid = wf_current.pasid;
      wf_data = wf_current.data;
      wf_epoch = wf_current.epoch;
    end
    wf_valid = wf_busy;

    if (cmd_fire) begin
      cmd_busy = 0;
      cmd_fire = 0;
    end
    if (!cmd_busy && cmd_queue.size() > 0 && cmd_queue[0].not_before <= cycle) begin
      cmd_item_t item;
      item = cmd_queue.pop_front();
      cmd_busy = 1;
      cmd_data = item.data;
    end
    cmd_valid = cmd_busy;

    cpl_ready = $urandom_range(99) < cpl_ready_percent;
  endfunction

  // QUEUE FEEDER
  // The queue is refilled as soon as the design takes a descriptor, so it stays full and every activation
  // after the first few reuses a retained slot.
  always @(posedge clk)
    if (feed_did != 16'h0 && cmd_queue.size() == 0)
      command(descriptor({1'b1, 44'(random64())}, $urandom_range(11), feed_did, 20'h5, 0, $urandom_range(2) == 0));

  // RING SAMPLER AND DRIVER
  always @(ring_sample) begin
    bit low;
    ring_cycle++;
    low = !ring_rst_n;
    if (low && !seen_ring_reset) begin
      seen_ring_reset = 1;
      ring.ring_reset(cycle, $realtime);
      ring_words.delete();
      ring_busy = 0;
      ring_word_index = 0;
      ring_out_index = 0;
      ring_out_pending = 0;
      ring_out_seen_valid = 0;
    end
    if (!low) seen_ring_reset = 0;
    if (ring_cycle > 2 && judged() && $isunknown({ring_in_ready, ring_out_valid}))
      fail($sformatf("ring_in_ready %b or ring_out_valid %b unknown", ring_in_ready, ring_out_valid));
    if (low && (ring_in_ready === 1'b1 || ring_out_valid === 1'b1))
      fail($sformatf("ring_in_ready %b or ring_out_valid %b high while ring_rst_n is low", ring_in_ready, ring_out_valid));
    ring_fire = 0;
    if (!low && !judged()) begin
      ring_fire = ring_in_valid && ring_in_ready;
      if (ring_fire) ring_word_index = 1 - ring_word_index;
    end else if (!low) begin
      if (ring_in_valid && ring_in_ready) begin
        ring_fire = 1;
        if (ring_word_index == 0) begin
          ring.header_taken(ring_in_data, cycle, $realtime);
          ring_in_header = ring_in_data;
        end else begin
          ring.payload_taken(ring_in_data, cycle, $realtime);
          if (exact_phase != 0 && ring_in_header[31:22] == {8'd0, OP_READ} && ring_in_header[7:0] == REG_COUNTER0) begin
            exact_payload_edge.push_back(ring_cycle);
            exact_payload_cycle.push_back(cycle);
          end
        end
        ring_word_index = 1 - ring_word_index;
        ring_in_count++;
      end
      if (ring_out_seen_valid && (ring_out_valid !== 1'b1 || ring_out_data !== ring_out_last_data))
        fail($sformatf("ring_out_valid dropped or ring_out_data changed (%h to %h) before ring_out_ready took it",
                       ring_out_last_data, ring_out_data));
      if (ring_out_valid && ring_out_index == 0 && !ring_out_pending) begin
        ring_out_pending = 1;
        ring_out_first_cycle = cycle;
        ring_out_first_time = $realtime;
      end
      if (ring_out_valid && ring_out_ready) begin
        if ($isunknown(ring_out_data)) fail("ring_out_data unknown while ring_out_valid");
        if (ring_out_index == 0) begin
          ring_out_header = ring_out_data;
          ring_out_index = 1;
        end else begin
          ring.frame_out(ring_out_header, ring_out_data, ring_out_first_cycle, ring_out_first_time, cycle, ring_ready_always);
          ring_answer_header = ring_out_header;
          ring_answer_payload = ring_out_data;
          if (exact_phase != 0 && ring_out_header[31:23] == {8'd0, 1'b1} && ring_out_header[7:0] == REG_COUNTER0)
            exact_read_answer(ring_out_header, ring_out_data);
          ring_out_index = 0;
          ring_out_pending = 0;
        end
      end
      ring_out_seen_valid = ring_out_valid && !ring_out_ready;
      ring_out_last_data = ring_out_data;
    end
  end

  always @(posedge ring_clk) begin
    #(skew_ns);
    if (ring_fire) begin
      ring_busy = 0;
      ring_fire = 0;
    end
    if (!ring_busy && ring_words.size() > 0 && ring_rst_n) begin
      bit gap;
      gap = $urandom_range(99) < ring_gap_percent;
      if (ring_word_index == 1 && ring_hold_payload) gap = 1;
      if (!gap) begin
        ring_in_data = ring_words.pop_front();
        ring_busy = 1;
      end
    end
    ring_in_valid = ring_busy;
    ring_out_ready = ring_ready_always || $urandom_range(99) < ring_ready_percent;
  end

  // EXACT COUNTER READS
  // These reads are judged to the core cycle, which the interface leaves open. The node raises req at the ring
  // edge after the payload, the core takes it through two flops and snapshots two cycles later, and a lookup
  // reaches counter 0 one edge after its transfer. So a read holds the lookups taken up to one edge after the
  // first core edge that sees req. Where a core edge falls on the req edge itself, either count is accepted.
  function automatic void exact_read_answer(logic [31:0] header, logic [31:0] payload);
    longint payload_edge, from;
    longint first_seen [2];
    realtime req_time;
    bit matched;
    if (exact_payload_edge.size() == 0) begin
      fail($sformatf("answer %h %h to a counter read that was never sent", header, payload));
      return;
    end
    payload_edge = exact_payload_edge.pop_front();
    from = exact_payload_cycle.pop_front();
    if (header[22]) begin
      fail("counter read answered RESP_ERR with the core out of reset");
      return;
    end
    if (exact_phase == 1) begin
      exact_base_value = payload;
      exact_base_total = lk_accepts[0] + lk_accepts[1];
      exact_phase = 2;
      return;
    end
    if (!ring_edge_time.exists(payload_edge + 1)) begin
      fail("no time recorded for the ring edge that raised req");
      return;
    end
    req_time = ring_edge_time[payload_edge + 1];
    for (int side = 0; side < 2; side++) begin
      longint c;
      c = from;
      while (core_edge_time.exists(c) && core_edge_time[c] <= req_time + (side == 0 ? -0.0005 : 0.0005)) c++;
      first_seen[side] = c;
    end
    if (!lookups_through.exists(first_seen[1] + 1)) begin
      fail("no lookup count recorded at the edge of the snapshot");
      return;
    end
    matched = 0;
    for (longint k = first_seen[0]; k <= first_seen[1]; k++)
      if (payload == exact_base_value + 32'(lookups_through[k + 1] - exact_base_total)) matched = 1;
    if (!matched)
      fail($sformatf("COUNTER0 read %0d, expected %0d: req rose at %0.3f ns, first seen at edge %0d, lookups counted up to edge %0d",
                     payload, exact_base_value + 32'(lookups_through[first_seen[0] + 1] - exact_base_total), req_time,
                     first_seen[0], first_seen[0] + 1));
    exact_judged++;
  endfunction

  // WAITING
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit core_ports_ready();
    return lk_req_ready[0] === 1'b1 && lk_req_ready[1] === 1'b1 && wf_ready === 1'b1 && cmd_ready === 1'b1;
  endfunction

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!(rst_n && core_ports_ready())) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail("ports never became ready after reset");
        return;
      end
    end
  endtask

  task automatic wait_lookups_done(int limit = 20000);
    int waited;
    waited = 0;
    while (lk_queue[0].size() > 0 || lk_queue[1].size() > 0 || lk_busy[0] || lk_busy[1] || model.lookups_outstanding() > 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("lookups not done after %0d cycles (%0d outstanding)", limit, model.lookups_outstanding()));
        return;
      end
    end
  endtask

  task automatic wait_fills_done(int limit = 20000);
    int waited;
    waited = 0;
    while (wf_queue.size() > 0 || wf_busy || walker_parked.size() > 0 || !model.fills_settled()) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("fills not done after %0d cycles (%0d queued)", limit, wf_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_commands_done(int limit = 20000);
    int waited;
    waited = 0;
    while (cmd_queue.size() > 0 || cmd_busy) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("descriptors not accepted after %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_completions(int limit = 20000);
    int waited;
    wait_commands_done(limit);
    waited = 0;
    while (model.waits_pending() > 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("%0d wait completions missing after %0d cycles (lost completion)", model.waits_pending(), limit));
        return;
      end
    end
  endtask

  task automatic wait_checked();
    cycles(int'(CHECK_DELAY) + 4);
  endtask

  task automatic wait_quiet(int limit = 20000);
    wait_commands_done(limit);
    wait_lookups_done(limit);
    wait_fills_done(limit);
    wait_completions(limit);
    wait_checked();
  endtask

  task automatic wait_ring_idle(int limit = 20000);
    int waited;
    waited = 0;
    while (ring_words.size() > 0 || ring_busy || ring.sent.size() > 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("ring frames not answered after %0d cycles (%0d due)", limit, ring.sent.size()));
        return;
      end
    end
  endtask

  task automatic read_counter(int counter, output logic [31:0] value);
    ring_read(REG_COUNTER0 + 8'(counter));
    wait_ring_idle();
    value = ring_answer_payload;
    if (ring_answer_header != {8'd0, OP_RESP_OK, ring_answer_header[21:8], REG_COUNTER0 + 8'(counter)})
      fail($sformatf("COUNTER%0d read answered %h %h, not RESP_OK", counter, ring_answer_header, ring_answer_payload));
  endtask

  // lookups that observe the epoch, so that activation times are known to the model
  task automatic probe(int count = 2);
    for (int i = 0; i < count; i++) lookup_address(i % 2, fresh_address());
    wait_lookups_done();
  endtask

  // RESETS
  task automatic core_reset(real length_ns, real phase = 0.5);
    @(posedge clk);
    #(phase * period_ns);
    rst_n = 0;
    #(length_ns);
    rst_n = 1;
  endtask

  task automatic ring_reset(real length_ns, real phase = 0.5);
    @(posedge ring_clk);
    #(phase * ring_period_ns);
    ring_rst_n = 0;
    #(length_ns);
    ring_rst_n = 1;
  endtask

  task automatic reset_both();
    fork
      core_reset(reset_min_ns);
      ring_reset(reset_min_ns);
    join
    wait_ready();
  endtask

  function automatic void traffic_off();
    lk_mode = 0;
    walker_on = 0;
  endfunction

  // TEST: WORKLOAD
  task automatic test_workload();
    realtime window_start_time, window_end_time;
    walker_on = 1;
    walker_min = 6;
    walker_max = 40;
    walk_cache_percent = 30;
    lk_mode = 1;
    lk_valid_percent = 90;
    fresh_percent = 25;
    cpl_ready_percent = 80;

    // mixed traffic with invalidations
    for (int round = 0; round < 8; round++) begin
      address_t target;
      int sizes [6] = '{0, 3, 9, 12, 18, 24};
      cycles(150);
      target = working[$urandom_range(working.size() - 1)];
      command(descriptor(target.iova[56:12], sizes[$urandom_range(5)], target.did, target.pasid, $urandom_range(3) == 0,
                         round == 7 || $urandom_range(99) < 70));
    end
    wait_completions();

    // measured window: both ports every cycle, banks alternating so that fills find free cycles
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 40; i++) begin
        address_t address;
        address = address_in_bank(b);
        stripe_set[b].push_back(address);
        fill_now(TARGET_TLB, address);
      end
    end
    lk_mode = 0;
    wait_quiet();
    fresh_percent = 6;
    lk_valid_percent = 100;
    lk_mode = 2;
    cpl_ready_percent = 100;
    cycles(20);
    window_start = cycle + 1;
    window_end = window_start + 1200;
    window_start_time = $realtime;
    cycles(1200);
    window_end_time = $realtime;
    $display("workload: window of %0d cycles took %0d lookups and %0d fills, with no sweep running",
             window_end - window_start, lk_accepts_window, wf_accepts_window);

    // invalidations again under random traffic
    lk_mode = 1;
    lk_valid_percent = 90;
    fresh_percent = 25;
    cpl_ready_percent = 70;
    for (int round = 0; round < 3; round++) begin
      address_t target;
      cycles(120);
      target = working[$urandom_range(working.size() - 1)];
      command(descriptor(target.iova[56:12], 9 * $urandom_range(2), target.did, target.pasid, 0, 1));
    end
    cycles(200);
    traffic_off();
    wait_quiet();

    $display("FIGURE lookup_rate %0.3f", real'(lk_accepts_window) / real'(window_end - window_start));
    $display("FIGURE window_start_ns %0.3f", window_start_time);
    $display("FIGURE window_end_ns %0.3f", window_end_time);
    if (model.conflict_free_hits == 0) fail("no conflict-free hit was measured");
    $display("FIGURE hit_latency_max %0d", model.hit_latency_max);
    $display("FIGURE cycles %0d", cycle);
    if (lk_accepts_window < 2 * (window_end - window_start))
      fail($sformatf("%0d lookups accepted in a %0d-cycle window, fewer than two per cycle", lk_accepts_window, window_end - window_start));
  endtask

  // TEST: SWEEP
  task automatic test_sweep();
    logic [15:0] did;
    int empty_sets [BANKS][TLB_WAYS][$];
    int predicted [BANKS];
    address_t filled [$];
    longint took;
    int resident;
    did = 16'h0042;
    traffic_dids.delete();
    traffic_dids.push_back(did);
    for (int b = 0; b < BANKS; b++) begin
      predicted[b] = 0;
      for (int w = 0; w < TLB_WAYS; w++) for (int s = 0; s < SETS; s++) empty_sets[b][w].push_back(s);
    end

    // every TLB way of every set, steered by the model's copy of each bank's LFSR
    for (int round = 0; round < 1400; round++) begin
      for (int b = 0; b < BANKS; b++) begin
        int way;
        int set;
        logic [15:0] state;
        address_t address;
        bit need;
        need = 0;
        for (int w = 0; w < TLB_WAYS; w++) if (empty_sets[b][w].size() > 0) need = 1;
        if (!need) continue;
        state = model.lfsr_at(predicted[b]);
        way = int'(state[1:0]);
        predicted[b]++;
        if (empty_sets[b][way].size() > 0) begin
          int pick;
          pick = $urandom_range(empty_sets[b][way].size() - 1);
          set = empty_sets[b][way][pick];
          empty_sets[b][way].delete(pick);
        end else begin
          set = $urandom_range(SETS - 1);
        end
        address = fresh_address();
        address.iova = iova_of(vpn_for(b, set, random64()), 12'($urandom()));
        fill_now(TARGET_TLB, address);
        filled.push_back(address);
      end
      while (wf_queue.size() > 64) @(posedge clk);
    end
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < TLB_WAYS; w++)
        if (empty_sets[b][w].size() > 0) fail($sformatf("bank %0d way %0d left %0d sets empty", b, w, empty_sets[b][w].size()));

    // both walk-cache ways of every walk-cache set
    for (int b = 0; b < BANKS; b++)
      for (int s = 0; s < SETS; s++) begin
        address_t address;
        address = fresh_address();
        address.iova = iova_of(vpn_for_region(b, s, random64()), 12'($urandom()));
        fill_now(TARGET_S1, address);
        fill_now(TARGET_S2, address);
        filled.push_back(address);
        while (wf_queue.size() > 64) @(posedge clk);
      end
    wait_fills_done();
    for (int b = 0; b < BANKS; b++)
      if (model.next_tlb_way(b, 0) < 0) fail($sformatf("bank %0d fill outcomes not exact; the sweep check is weakened", b));

    // every entry before the sweep: the model knows each way, so each resident one must hit
    foreach (filled[i]) lookup_address(i % 2, filled[i]);
    wait_lookups_done();
    wait_checked();
    resident = model.hits_seen + model.walks_seen;

    command(descriptor(45'($urandom()), 63, did, 20'($urandom()), 1, 1));
    wait_completions(5000);
    took = model.completion_c[model.completion_c.size() - 1] - model.descs[0].accepted;
    $display("FIGURE sweep_cycles %0d", took);
    if (took > 600) fail($sformatf("full sweep took %0d cycles, more than 600", took));

    // every entry is gone
    foreach (filled[i]) lookup_address(i % 2, filled[i]);
    wait_lookups_done();
    wait_checked();
    if (resident < SETS * BANKS * TLB_WAYS) fail($sformatf("only %0d hits before the sweep", resident));
    if (model.hits_seen + model.walks_seen != resident)
      fail($sformatf("%0d hits after the full invalidation completed", model.hits_seen + model.walks_seen - resident));
    $display("sweep: %0d hits and walk-cache hits before the sweep, none of %0d after", resident, filled.size());
  endtask

  // TEST: RANGES
  task automatic test_ranges();
    int sizes [$] = '{0, 1, 2, 8, 9, 10, 17, 18, 19, 20, 27, 30, 35, 44, 45, 63, 5, 13};
    int next_size;
    int sizes_seen [4];
    next_size = 0;
    foreach (sizes_seen[i]) sizes_seen[i] = 0;
    for (int round = 0; round < 12; round++) begin
      address_t population [$];
      logic [15:0] did [2];
      logic [19:0] pasid [2];
      logic [44:0] centre;
      logic [44:0] bases [3];
      int log2s [3];
      did[0] = 16'($urandom());
      did[1] = did[0] ^ 16'h0001;
      pasid[0] = 20'($urandom());
      pasid[1] = pasid[0] ^ 20'h00010;
      centre = random64();
      // each base's own region gets a page size in turn, so that every size meets every range
      for (int d = 0; d < 3; d++) begin
        log2s[d] = sizes[next_size % sizes.size()];
        next_size++;
        bases[d] = centre ^ (45'($urandom()) & 45'hff_ffff);
        model.table_view.force_size(did[0], pasid[0], bases[d], 2'((round * 3 + d) % 4));
      end

      // entries around each range: edges, inside, outside, other domain and PASID
      for (int d = 0; d < 3; d++) begin
        logic [44:0] low, span, wide;
        span = (log2s[d] >= 45) ? 45'h1000 : (45'd1 << log2s[d]);
        wide = (log2s[d] >= 40) ? {45{1'b1}} : (span << 4);
        low = (log2s[d] >= 45) ? bases[d] : bases[d] & ~(span - 45'd1);
        for (int k = 0; k < 12; k++) begin
          address_t address;
          logic [44:0] vpn;
          case (k % 6)
            0: vpn = low;
            1: vpn = low + span - 45'd1;
            2: vpn = low + span;
            3: vpn = low - 45'd1;
            4: vpn = low + (45'(random64()) % span);
            default: vpn = low + (45'(random64()) % wide) - (wide >> 1);
          endcase
          address.iova = iova_of(vpn, 12'($urandom()));
          address.did = did[$urandom_range(1)];
          address.pasid = pasid[$urandom_range(1)];
          if (k < 6) begin
            address.did = did[0];
            address.pasid = pasid[0];
          end
          population.push_back(address);
        end
      end

      foreach (population[i]) sizes_seen[model.table_view.page_size(population[i].did, population[i].pasid, population[i].iova[56:12])]++;

      foreach (population[i]) begin
        fill_now(TARGET_TLB, population[i]);
        if (i % 3 == 0) fill_now(TARGET_S1, population[i]);
        if (i % 3 == 1) fill_now(TARGET_S2, population[i]);
      end
      wait_fills_done();
      foreach (population[i]) lookup_address(i % 2, population[i]);
      wait_lookups_done();

      // three descriptors in flight, waits checked in order, lookups racing the sweep
      for (int d = 0; d < 3; d++)
        command(descriptor(bases[d], log2s[d], did[0], pasid[0], (round + d) % 2 == 1, d != 1));
      for (int i = 0; i < 4; i++) foreach (population[j]) if ($urandom_range(3) == 0) lookup_address(j % 2, population[j], cycle + 20 + 30 * i);
      wait_completions(8000);
      foreach (population[i]) lookup_address(i % 2, population[i]);
      wait_lookups_done();
      wait_checked();
    end
    $display("ranges: %0d ranges, entries of 4 KB %0d, 2 MB %0d, 1 GB %0d, reserved size %0d", next_size, sizes_seen[0],
             sizes_seen[1], sizes_seen[2], sizes_seen[3]);
    foreach (sizes_seen[i]) if (sizes_seen[i] == 0) fail($sformatf("no entry of page size code %0d was tested", i));
  endtask

  // TEST: MATCHERS
  task automatic test_matchers();
    int small_sizes [$];
    int large_sizes [$];
    int whole_sizes [8] = '{45, 46, 47, 49, 53, 57, 61, 63};
    int schedule [SLOTS][8];
    int seen [SLOTS][BANKS][WAYS];
    int inside_total, outside_total, during_total, fillers;
    int dropped_before;
    longint started;
    walker_on = 0;
    traffic_off();
    cpl_ready_percent = 100;
    started = cycle;

    // SIZE SCHEDULE
    // Banks rotate with the pass, so passes p and p + 4 of a slot put each bit in the same banks, once under a
    // small range and once under a large one. One such pair of every slot is size 0 with a whole-space size.
    for (int v = 1; v <= 22; v++) small_sizes.push_back(v);
    small_sizes.push_back(11);
    small_sizes.push_back(19);
    for (int v = 23; v <= 44; v++) large_sizes.push_back(v);
    large_sizes.push_back(27);
    large_sizes.push_back(35);
    for (int s = 0; s < SLOTS; s++) begin
      int extreme;
      int next;
      extreme = (s + s / 4) % 4;
      next = 0;
      for (int p = 0; p < 4; p++)
        if (p == extreme) begin
          schedule[s][p] = 0;
          schedule[s][p + 4] = whole_sizes[s];
        end else begin
          schedule[s][p] = small_sizes[s + 8 * next];
          schedule[s][p + 4] = large_sizes[s + 8 * next];
          next++;
        end
    end
    foreach (seen[s, b, w]) seen[s][b][w] = 0;
    inside_total = 0;
    outside_total = 0;
    during_total = 0;
    fillers = 0;

    for (int round = 0; round < 8 * SLOTS; round++) begin
      int slot, pass, size_log2, base_bank;
      logic [44:0] base;
      logic [15:0] did;
      logic [19:0] pasid;
      bit global_match;
      inval_desc range;
      probe_t probes [$];
      int fixed [BANKS][$];
      int flexible [BANKS][$];
      int order [BANKS][$];
      int walk_order [$];
      logic [3:0] ways_taken [int];
      logic [31:0] epoch;
      int during_sweep;

      slot = round % SLOTS;
      pass = round / SLOTS;
      size_log2 = schedule[slot][pass];
      base_bank = (pass + slot) % BANKS;
      did = 16'h1000 + 16'(round);
      pasid = 20'($urandom());
      global_match = round % 3 == 1;
      base = vpn_for(base_bank, $urandom_range(SETS - 1), random64());
      range = new();
      range.base = base;
      range.size_log2 = 6'(size_log2);
      range.did = did;
      range.pasid = pasid;
      range.global_match = global_match;
      used_sets.delete();
      used_vpns.delete();
      walk_tags.delete();
      probes.delete();
      walk_order.delete();
      ways_taken.delete();
      for (int b = 0; b < BANKS; b++) begin
        fixed[b].delete();
        flexible[b].delete();
        order[b].delete();
      end
      if (model.descs.size() != round) fail($sformatf("%0d descriptors before round %0d, so slots leave the ring order", model.descs.size(), round));

      // 4 KB PAGES
      // The five pages of one fold position share a set of four TLB ways, so one of them waits for a later turn.
      for (int j = 0; j < 45; j++) begin
        logic [44:0] vpn;
        int fold_bit;
        fold_bit = j % 10;
        if (fold_bit < 5 && j / 10 == (pass + fold_bit) % 5) continue;
        vpn = base ^ (45'd1 << j);
        probes.push_back(make_probe(TARGET_TLB, vpn, did, pasid, 2'd0, j, j < size_log2));
        fixed[bank_of(vpn)].push_back(probes.size() - 1);
        used_sets[bank_of(vpn) * SETS + set_of(vpn)] = 1;
        used_vpns[longint'(vpn)] = 1;
      end

      // DOMAIN AND PASID
      probes.push_back(make_probe(TARGET_TLB, base, did, pasid, 2'd0, -1, 1));
      probes.push_back(make_probe(TARGET_TLB, base, did ^ (16'd1 << (round % 16)), pasid, 2'd0, -1, 0));
      probes.push_back(make_probe(TARGET_TLB, base, did, pasid ^ (20'd1 << (round % 20)), 2'd0, -1, global_match));
      for (int i = 0; i < 3; i++) fixed[base_bank].push_back(probes.size() - 1 - i);
      used_sets[base_bank * SETS + set_of(base)] = 1;
      used_vpns[longint'(base)] = 1;

      // WALK-CACHE ENTRIES
      // Flips from bit 9 up fold onto eight walk-cache sets, four or five to a set. The members of a set go to
      // different banks, and the fifth one, the first or the last by turn, is left out.
      for (int kind = 0; kind < 2; kind++) begin
        logic [1:0] target;
        target = kind == 0 ? TARGET_S1 : TARGET_S2;
        for (int j = 9; j < 45; j++) begin
          logic [44:0] vpn;
          int group, member;
          group = (j - 9) % 8;
          member = (j - 9) / 8;
          if (group < 4 && member == (pass % 2 == 0 ? 0 : 4)) continue;
          if (!place_walk(base ^ (45'd1 << j), (member + group + pass + 2 * kind + 1) % BANKS, vpn))
            fail($sformatf("no lookup address left for a walk-cache entry of bit %0d", j));
          probes.push_back(make_probe(target, vpn, did, pasid, 2'($urandom()), j, j < size_log2));
          walk_order.push_back(probes.size() - 1);
        end
        // the base's own region, once per bank
        for (int b = 0; b < BANKS; b++) begin
          logic [44:0] vpn;
          int j;
          j = (b + 4 * kind + pass) % 9;
          if (!place_walk(base ^ (45'd1 << j), b, vpn)) fail("no lookup address left for a walk-cache entry of the base region");
          probes.push_back(make_probe(target, vpn, did, pasid, 2'($urandom()), j, 1));
          walk_order.push_back(probes.size() - 1);
        end
      end

      // 2 MB AND 1 GB PAGES
      // Bits below the page size take part in no range check, so they place the entry in a set of its own.
      for (int kind = 0; kind < 2; kind++) begin
        int page_log2;
        logic [44:0] free;
        page_log2 = kind == 0 ? 9 : 18;
        free = (45'd1 << page_log2) - 45'd1;
        for (int j = 0; j < 45; j++) begin
          logic [44:0] vpn;
          logic [1:0] size;
          size = kind == 0 ? 2'd1 : (j + round) % 2 == 0 ? 2'd2 : 2'd3;
          if (!place_tlb(base ^ (45'd1 << j), free & ~(45'd1 << j), (j + pass + 2 * kind) % BANKS, kind == 1, vpn))
            fail($sformatf("no free TLB set for a %0s entry of bit %0d", kind == 0 ? "2 MB" : "1 GB", j));
          probes.push_back(make_probe(TARGET_TLB, vpn, did, pasid, size, j, j < size_log2 || j < page_log2));
          flexible[bank_of(vpn)].push_back(probes.size() - 1);
        end
      end

      // the probes' own rule against the model's
      foreach (probes[i]) begin
        logic [44:0] vpn;
        logic [1:0] size;
        vpn = probes[i].address.iova[56:12];
        size = probes[i].data[44:43];
        if (probes[i].target != TARGET_TLB) begin
          vpn[8:0] = 9'b0;
          size = 2'd1;
        end
        if (range.covers(vpn, size, probes[i].address.did, probes[i].address.pasid) != probes[i].in_range)
          fail($sformatf("round %0d: probe of bit %0d target %0d is %0s by its flip but not by the range rule", round,
                         probes[i].flip, probes[i].target, probes[i].in_range ? "inside" : "outside"));
      end

      // TLB FILL ORDER
      // The model's copy of each bank's LFSR gives the way of every coming fill. A 4 KB page goes where its set
      // still has that way free, and a 2 MB or 1 GB page takes the turns that none of them can use.
      for (int b = 0; b < BANKS; b++) begin
        int ahead;
        if (model.next_tlb_way(b, 0) < 0) fail($sformatf("bank %0d LFSR not known exactly; the fill plan would be a guess", b));
        ahead = 0;
        while (fixed[b].size() > 0) begin
          int way, pick;
          way = model.next_tlb_way(b, ahead);
          pick = -1;
          foreach (fixed[b][i]) begin
            int key;
            key = b * SETS + probes[fixed[b][i]].set;
            if (!ways_taken.exists(key)) ways_taken[key] = 4'b0;
            if (!ways_taken[key][way]) begin
              pick = i;
              break;
            end
          end
          if (pick >= 0) begin
            int index;
            index = fixed[b][pick];
            fixed[b].delete(pick);
            ways_taken[b * SETS + probes[index].set][way] = 1'b1;
            probes[index].way = way;
            order[b].push_back(index);
          end else if (flexible[b].size() > 0) begin
            probes[flexible[b][0]].way = way;
            order[b].push_back(flexible[b].pop_front());
          end else begin
            order[b].push_back(-1);
          end
          ahead++;
        end
        while (flexible[b].size() > 0) begin
          probes[flexible[b][0]].way = model.next_tlb_way(b, ahead);
          order[b].push_back(flexible[b].pop_front());
          ahead++;
        end
      end

      // FILLS
      dropped_before = model.fills_dropped;
      begin
        int next [BANKS];
        int walk_next;
        bit more;
        foreach (next[b]) next[b] = 0;
        walk_next = 0;
        more = 1;
        while (more) begin
          more = 0;
          for (int b = 0; b < BANKS; b++)
            if (next[b] < order[b].size()) begin
              int index;
              index = order[b][next[b]];
              next[b]++;
              more = 1;
              if (index >= 0) fill_probe(probes[index]);
              else begin
                probe_t filler;
                logic [44:0] vpn;
                if (!place_tlb(random64(), {45{1'b1}}, b, 0, vpn)) fail("no free TLB set for a filler");
                filler = make_probe(TARGET_TLB, vpn, 16'h0F0F, 20'h0, 2'd0, -1, 0);
                fill_probe(filler);
                fillers++;
              end
            end
          if (walk_next < walk_order.size()) begin
            fill_probe(probes[walk_order[walk_next]]);
            walk_next++;
            more = 1;
          end
        end
      end
      wait_fills_done();
      if (model.fills_dropped != dropped_before) fail($sformatf("round %0d: %0d fills dropped with no slot active", round, model.fills_dropped - dropped_before));

      // ACTIVATION AND LOOKUPS AHEAD OF THE CURSOR
      // Every pass ends at the set where it began, so each bank's cursor stands at set 0 when the descriptor
      // activates and reads about one set in two cycles. Sets from 160 up are still ahead of it here.
      command(descriptor(base, size_log2, did, pasid, global_match, 1));
      wait_commands_done();
      epoch = 32'(model.descs.size());
      during_sweep = 0;
      foreach (probes[i])
        if (probes[i].set >= 160 && during_sweep < 24 && i % 3 == round % 3) begin
          lookup_probe(during_sweep % 2, probes[i], epoch, cycle + 2);
          during_sweep++;
        end
      during_total += during_sweep;

      // LOOKUPS AFTER THE WAIT
      wait_completions(4000);
      foreach (probes[i]) begin
        lookup_probe(i % 2, probes[i], epoch);
        seen[slot][probes[i].bank][probes[i].way]++;
        if (probes[i].in_range) inside_total++;
        else outside_total++;
      end
      wait_lookups_done();
      wait_checked();
    end

    foreach (seen[s, b, w])
      if (seen[s][b][w] == 0) fail($sformatf("slot %0d never had an entry in bank %0d way %0d", s, b, w));
    $display("matchers: %0d descriptors on %0d slots, %0d entries inside and %0d outside, %0d looked up during the sweep, %0d filler fills, %0d cycles",
             8 * SLOTS, SLOTS, inside_total, outside_total, during_total, fillers, cycle - started);
  endtask

  // TEST: CONFLICTS
  task automatic test_conflicts();
    address_t a_entry, b_entry;
    longint start, last_accept [2];
    longint counted [2];
    walker_on = 1;
    walker_min = 4;
    walker_max = 20;
    walk_cache_percent = 20;

    // one port, one bank, back to back: each response must carry its own page
    a_entry = address_in_bank(2);
    b_entry = address_in_bank(2);
    fill_now(TARGET_TLB, a_entry);
    fill_now(TARGET_TLB, b_entry);
    wait_fills_done();
    for (int i = 0; i < 64; i++) lookup_address(0, (i % 2) ? b_entry : a_entry);
    wait_lookups_done();
    for (int i = 0; i < 64; i++) lookup_address(1, (i % 2) ? a_entry : b_entry);
    wait_lookups_done();

    // both ports back to back, different banks, then the same bank
    for (int i = 0; i < 64; i++) begin
      address_t x, y;
      x = address_in_bank(1);
      y = address_in_bank(3);
      fill_now(TARGET_TLB, x);
      fill_now(TARGET_TLB, y);
      working.push_back(x);
      working.push_back(y);
    end
    wait_fills_done();
    for (int i = 0; i < 128; i++) begin
      lookup_address(0, working[i]);
      lookup_address(1, working[127 - i]);
    end
    wait_lookups_done();

    // both ports streaming to one bank: they must alternate
    working.delete();
    for (int i = 0; i < 32; i++) begin
      address_t x;
      x = address_in_bank(0);
      fill_now(TARGET_TLB, x);
      working.push_back(x);
    end
    wait_fills_done();
    walker_on = 0;
    lk_hot_bank = 0;
    lk_mode = 3;
    lk_valid_percent = 100;
    fresh_percent = 0;
    cycles(20);
    counted[0] = lk_accepts[0];
    counted[1] = lk_accepts[1];
    start = cycle;
    cycles(400);
    counted[0] = lk_accepts[0] - counted[0];
    counted[1] = lk_accepts[1] - counted[1];
    $display("conflicts: one bank, no other requester: lk0 %0d lk1 %0d in %0d cycles", counted[0], counted[1], cycle - start);
    if (counted[0] < 160 || counted[1] < 160 || counted[0] + counted[1] < 380)
      fail($sformatf("one bank alternation: lk0 %0d lk1 %0d accepted in 400 cycles, expected about 200 each", counted[0], counted[1]));

    // the same with fills and a sweep running in that bank: everybody progresses
    walker_on = 1;
    model.latency_limit = 200;
    command(descriptor(45'($urandom()), 20, 16'hBEEF, 20'h0, 1, 1));
    command(descriptor(working[0].iova[56:12], 0, working[0].did, working[0].pasid, 0, 1));
    for (int i = 0; i < 200; i++) begin
      address_t x;
      x = address_in_bank(0);
      fill_now(TARGET_TLB, x, cycle + 4 * i);
      if (i % 4 == 0) working.push_back(x);
    end
    last_accept[0] = cycle;
    last_accept[1] = cycle;
    counted[0] = lk_accepts[0];
    counted[1] = lk_accepts[1];
    start = cycle;
    while (model.waits_pending() > 0 || cmd_queue.size() > 0 || cmd_busy) begin
      @(posedge clk);
      for (int p = 0; p < 2; p++) begin
        if (lk_accepts[p] != counted[p]) begin
          counted[p] = lk_accepts[p];
          last_accept[p] = cycle;
        end
        if (cycle - last_accept[p] > 40) begin
          fail($sformatf("lk%0d accepted nothing for 40 cycles while streaming to one bank", p));
          last_accept[p] = cycle;
        end
      end
      if (cycle - start > 6000) begin
        fail("sweep did not finish within 6000 cycles under two lookup streams to one bank");
        break;
      end
    end
    $display("conflicts: sweep under two streams to bank 0 took %0d cycles", cycle - start);
    traffic_off();
    wait_quiet();
    model.latency_limit = 400;

    // banks done with every active slot grant at once while a stream holds another bank's sweep back
    walker_on = 0;
    begin
      address_t resident [$];
      for (int i = 0; i < 4 * BANKS; i++) begin
        address_t x;
        x = address_in_bank(i % BANKS);
        fill_now(TARGET_TLB, x);
        resident.push_back(x);
      end
      wait_fills_done();
      foreach (resident[i]) lookup_address(i % 2, resident[i]);
      wait_lookups_done();
      for (int turn = 0; turn < 2; turn++) begin
        int completions_before;
        int measured;
        longint activated;
        lk_hot_bank = turn == 0 ? 0 : 3;
        lk_ports = 2'b01;
        lk_mode = 3;
        lk_valid_percent = 100;
        cycles(20);
        completions_before = completions_seen;
        for (int i = 0; i < SLOTS; i++) command(descriptor(45'($urandom()), 0, 16'hD00D, 20'h0, 0, i == SLOTS - 1));
        wait_commands_done();
        activated = model.descs[model.descs.size() - 1].accepted + 1;
        // An idle bank reads a set every two cycles, so its passes end 512 cycles after the last activation.
        // The streamed bank reads only every fourth cycle and keeps its slots active past 1000 cycles.
        while (cycle < activated + 600) @(posedge clk);
        measured = 0;
        for (int i = 0; measured < 30; i++)
          if (bank_of(resident[i % resident.size()].iova[56:12]) != lk_hot_bank) begin
            lookup_timed(1, resident[i % resident.size()], 6, cycle + 7 * measured);
            measured++;
          end
        while (lk_queue[1].size() > 0 || lk_busy[1] || model.outstanding[1].size() > 0) @(posedge clk);
        if (completions_seen != completions_before)
          fail($sformatf("bank %0d finished its sweep before the other banks were measured; the case is not covered", lk_hot_bank));
        $display("conflicts: 30 lookups timed while bank %0d swept under a stream, %0d cycles after the last activation",
                 lk_hot_bank, cycle - activated);
        traffic_off();
        lk_ports = 2'b11;
        wait_quiet();
      end
    end
  endtask

  // TEST: FILLS
  task automatic test_fills();
    int dropped_cases, written_cases;
    walker_on = 0;

    // eviction by the LFSR, and the lowest way on a duplicate
    for (int b = 0; b < BANKS; b++) begin
      address_t group [$];
      int set;
      set = $urandom_range(SETS - 1);
      for (int i = 0; i < 6; i++) begin
        address_t address;
        address = fresh_address();
        address.iova = iova_of(vpn_for(b, set, random64()), 12'($urandom()));
        group.push_back(address);
        fill_now(TARGET_TLB, address);
      end
      begin
        fill_item_t twin;
        twin.target = TARGET_TLB;
        twin.iova = group[5].iova;
        twin.did = group[5].did;
        twin.pasid = group[5].pasid;
        twin.data = {2'd0, 3'd5, 40'($urandom()) ^ 40'h1};
        twin.epoch = 32'(model.epoch_certain(cycle));
        twin.snapshot = cycle;
        twin.not_before = 0;
        twin.keep = 0;
        push_fill(twin);
      end
      wait_fills_done();
      foreach (group[i]) lookup_address(i % 2, group[i]);
      wait_lookups_done();
    end
    for (int b = 0; b < BANKS; b++)
      if (model.next_tlb_way(b, 0) < 0) fail($sformatf("bank %0d LFSR not predicted exactly in a quiet case", b));

    // reserved target: dropped, and the LFSR does not step
    begin
      address_t address;
      address = fresh_address();
      fill_now(TARGET_RESERVED, address);
      wait_fills_done();
      lookup_address(0, address);
      fill_now(TARGET_TLB, address);
      wait_fills_done();
      lookup_address(1, address);
      wait_lookups_done();
    end

    // epoch from the future
    begin
      address_t near, far;
      fill_item_t item;
      near = fresh_address();
      fill_now(TARGET_TLB, near);
      item = wf_queue.pop_back();
      item.epoch = item.epoch + 32'd3;
      push_fill(item);
      far = fresh_address();
      fill_now(TARGET_S2, far);
      item = wf_queue.pop_back();
      item.epoch = item.epoch + 32'h7fff_fff0;
      push_fill(item);
      wait_fills_done();
      lookup_address(0, near);
      lookup_address(1, far);
      wait_lookups_done();
    end

    // miss, activation next to the check, fill after the wait: the fill must not bring the old page back
    dropped_cases = 0;
    written_cases = 0;
    walker_on = 1;
    walker_min = 2;
    walker_max = 2;
    walk_cache_percent = 0;
    for (int offset = -4; offset <= 8; offset++) begin
      address_t address;
      int prior;
      address = fresh_address();
      walker_hold = 1;
      wait_quiet();
      prior = model.fills_dropped;
      lookup_address(0, address, cycle + 4);
      command(descriptor(address.iova[56:12], 0, address.did, address.pasid, 0, 1), cycle + 4 + offset);
      wait_lookups_done();
      wait_completions();
      walker_hold = 0;
      wait_fills_done();
      lookup_address(1, address);
      lookup_address(0, address, cycle + 30);
      wait_lookups_done();
      wait_checked();
      if (model.fills_dropped > prior) dropped_cases++;
      else written_cases++;
    end
    $display("fills: activation race, %0d fills dropped, %0d written with the new page", dropped_cases, written_cases);
    if (dropped_cases == 0) fail("the activation race never put the check ahead of the activation; the case is not covered");

    // invalidation stream on one domain, walks of another domain finish between activations
    walker_min = 240;
    walker_max = 260;
    walk_cache_percent = 30;
    begin
      address_t others [$];
      address_t victims [$];
      int used [int];
      int hits_before, dropped_before;
      while (others.size() < 16 || victims.size() < 16) begin
        address_t address;
        int key;
        address = fresh_address();
        key = bank_of(address.iova[56:12]) * SETS + set_of(address.iova[56:12]);
        if (used.exists(key)) continue;
        used[key] = 1;
        if (others.size() < 16) begin
          address.did = 16'h0007;
          others.push_back(address);
        end else begin
          address.did = 16'h0003;
          victims.push_back(address);
        end
      end
      for (int i = 0; i < 8; i++) fill_now(TARGET_TLB, victims[i]);
      wait_fills_done();
      dropped_before = model.fills_dropped;
      // one descriptor every 200 cycles for the filled victims, and between them one for each walked victim
      for (int i = 0; i < 10; i++) begin
        command(descriptor(victims[i % 8].iova[56:12], 0, 16'h0003, victims[i % 8].pasid, 0, i == 9), cycle + 20 + 200 * i);
        if (i < 8) command(descriptor(victims[8 + i].iova[56:12], 0, 16'h0003, victims[8 + i].pasid, 0, 0), cycle + 150 + 200 * i);
      end
      foreach (others[i]) lookup_address(0, others[i], cycle + 40 + 100 * i);
      for (int i = 8; i < 16; i++) lookup_address(1, victims[i], cycle + 10 + 200 * (i - 8));
      wait_lookups_done();
      wait_fills_done();
      wait_completions();
      walker_on = 0;
      wait_quiet();
      hits_before = model.hits_seen;
      foreach (others[i]) lookup_address(i % 2, others[i]);
      wait_lookups_done();
      if (model.hits_seen - hits_before != others.size())
        fail($sformatf("%0d of %0d non-matching fills taken during the invalidation stream hit afterwards",
                       model.hits_seen - hits_before, others.size()));
      if (model.fills_dropped == dropped_before) fail("no matching fill was dropped during the invalidation stream");
      foreach (victims[i]) lookup_address(i % 2, victims[i]);
      wait_lookups_done();
      wait_checked();
      walker_on = 1;
    end

    // walk older than lost descriptors: dropped where a lost one matches it, written for another domain
    walker_on = 0;
    begin
      address_t matching, other;
      fill_item_t late [2];
      int dropped_prior, written_prior;
      wait_quiet();
      probe();
      matching = fresh_address();
      matching.did = 16'hDEAD;
      matching.pasid = 20'h1;
      other = matching;
      other.did = 16'hBEEF;
      model.table_view.force_size(matching.did, matching.pasid, matching.iova[56:12], 2'd0);
      model.table_view.force_size(other.did, other.pasid, other.iova[56:12], 2'd0);
      fill_now(TARGET_TLB, matching);
      fill_now(TARGET_TLB, other);
      late[1] = wf_queue.pop_back();
      late[0] = wf_queue.pop_back();
      // the first descriptor covers the matching page, and it and the next are lost to later activations
      command(descriptor(matching.iova[56:12], 0, 16'hDEAD, 20'h1, 0, 0));
      for (int i = 1; i < SLOTS + 2; i++) command(descriptor(45'($urandom()), 0, 16'hDEAD, 20'h1, 0, i == SLOTS + 1));
      wait_completions();
      probe();
      foreach (late[i]) begin
        late[i].not_before = 0;
        push_fill(late[i]);
      end
      dropped_prior = model.fills_dropped;
      written_prior = model.fills_written;
      wait_fills_done();
      if (model.fills_dropped != dropped_prior + 1 || model.fills_written != written_prior + 1)
        fail($sformatf("the model predicted %0d of the two old-epoch fills dropped and %0d written, expected one of each",
                       model.fills_dropped - dropped_prior, model.fills_written - written_prior));
      lookup_status(0, matching, ST_MISS, '0);
      lookup_status(1, other, ST_HIT, late[1].data);
      wait_lookups_done();
    end

    // lost record full of four domains, then a second loss of each: every loss merges into its own domain's
    // entry, so the floor stays where the old losses left it and each entry still covers its first page
    begin
      logic [15:0] domains [4] = '{16'h1c10, 16'h1c20, 16'h1c40, 16'h1c80};
      address_t first_pages [4];
      address_t outside_pages [4];
      address_t bystander;
      fill_item_t old_fill;
      fill_item_t first_fills [4];
      fill_item_t outside_fills [4];
      bit used_keys [int];
      int dropped_prior, written_prior;
      wait_quiet();
      probe();

      // pages of the written fills in sets of their own, so that no fill evicts another
      for (int i = 0; i < 5; i++) begin
        address_t page;
        int key;
        do begin
          page.iova = iova_of(45'(random64()), 12'($urandom()));
          key = bank_of(page.iova[56:12]) * SETS + set_of(page.iova[56:12]);
        end while (used_keys.exists(key));
        used_keys[key] = 1;
        page.did = (i < 4) ? domains[i] : 16'h1d00;
        page.pasid = 20'h1;
        model.table_view.force_size(page.did, page.pasid, page.iova[56:12], 2'd0);
        if (i == 4) begin
          bystander = page;
          continue;
        end
        outside_pages[i] = page;
        first_pages[i] = page;
        first_pages[i].iova = iova_of(page.iova[56:12] ^ 45'h100, page.iova[11:0]);
        model.table_view.force_size(page.did, page.pasid, first_pages[i].iova[56:12], 2'd0);
      end

      // a walk of a domain that never invalidates, older than every descriptor below
      fill_now(TARGET_TLB, bystander);
      old_fill = wf_queue.pop_back();

      // one descriptor of each domain on its first page
      foreach (domains[i]) command(descriptor(first_pages[i].iova[56:12], 0, domains[i], 20'h1, 0, i == 3));
      wait_completions();
      probe();
      foreach (domains[i]) begin
        fill_now(TARGET_TLB, first_pages[i]);
        first_fills[i] = wf_queue.pop_back();
        fill_now(TARGET_TLB, outside_pages[i]);
        outside_fills[i] = wf_queue.pop_back();
      end
      if (first_fills[0].epoch != old_fill.epoch + 32'd4)
        fail($sformatf("walk epochs %0d and %0d do not straddle the four first descriptors", old_fill.epoch,
                       first_fills[0].epoch));

      // a second descriptor of each domain, 8 pages away, so that each merged entry spans 16 pages; then
      // SLOTS descriptors of another domain, whose activations lose all those before them
      foreach (domains[i]) command(descriptor(first_pages[i].iova[56:12] ^ 45'h8, 0, domains[i], 20'h1, 0, 0));

      // The model takes the last loss as possibly still in the input register, so the last lost descriptor
      // is a third one of the first domain, which changes no outcome.
      command(descriptor(first_pages[0].iova[56:12], 0, domains[0], 20'h1, 0, 0));
      for (int i = 0; i < SLOTS; i++) command(descriptor({1'b1, 44'(random64())}, 0, 16'h1e00, 20'h1, 0, i == SLOTS - 1));
      wait_completions();
      probe();

      dropped_prior = model.fills_dropped;
      written_prior = model.fills_written;
      old_fill.not_before = 0;
      push_fill(old_fill);
      foreach (domains[i]) begin
        first_fills[i].not_before = 0;
        outside_fills[i].not_before = 0;
        push_fill(first_fills[i]);
        push_fill(outside_fills[i]);
      end
      wait_fills_done();
      if (model.fills_dropped != dropped_prior + 4 || model.fills_written != written_prior + 5)
        fail($sformatf("the model predicted %0d of the nine fills after the merges dropped and %0d written, expected 4 and 5",
                       model.fills_dropped - dropped_prior, model.fills_written - written_prior));
      lookup_status(0, bystander, ST_HIT, old_fill.data);
      foreach (domains[i]) begin
        lookup_status(i % 2, first_pages[i], ST_MISS, '0);
        lookup_status(1 - i % 2, outside_pages[i], ST_HIT, outside_fills[i].data);
      end
      wait_lookups_done();
    end

    // fills racing activations and retirements
    walker_on = 1;
    walker_min = 2;
    walker_max = 30;
    lk_mode = 1;
    lk_valid_percent = 60;
    fresh_percent = 30;
    for (int i = 0; i < 12; i++) begin
      address_t target;
      cycles(60);
      if (working.size() == 0) continue;
      target = working[$urandom_range(working.size() - 1)];
      command(descriptor(target.iova[56:12], $urandom_range(12), target.did, target.pasid, $urandom_range(1), i % 3 == 2));
    end
    cycles(300);
    traffic_off();
    wait_quiet();
    $display("fills: %0d written, %0d dropped, %0d left open by timing", model.fills_written, model.fills_dropped, model.fills_either);
  endtask

  // TEST: FILL DOMAINS
  // Domain B keeps the queue full with ranges of its own pages while domain A misses on pages that no
  // descriptor matches. A's fills return up to 1,200 cycles after the miss, when descriptors of B activated
  // since the miss have already been lost, and every one must be written.
  task automatic test_fill_domains();
    int walk_times [$] = '{50, 400, 1200, 1200, 1200, 1200, 1200, 1200};
    int missed [int];
    logic [31:0] written_before, dropped_before, written_after, dropped_after;
    walker_on = 0;
    walk_cache_percent = 0;
    cpl_ready_percent = 100;
    read_counter(CNT_FILLS_WRITTEN, written_before);
    read_counter(CNT_FILLS_DROPPED, dropped_before);
    feed_did = 16'h0b0b;
    cycles(2000);

    foreach (walk_times[i]) begin
      address_t page;
      logic [44:0] vpn;
      fill_item_t fill;
      int hits_before;
      vpn = 45'(random64());
      vpn[44] = 1'b0;
      page.iova = iova_of(vpn, 12'($urandom()));
      page.did = 16'h0a0a;
      page.pasid = 20'h5;
      model.table_view.force_size(page.did, page.pasid, vpn, 2'd0);

      // miss, and the walk answers after its set time
      walker_min = walk_times[i];
      walker_max = walk_times[i];
      walker_on = 1;
      lookup_status(0, page, ST_MISS, '0);
      wait_lookups_done();
      walker_on = 0;
      if (wf_queue.size() != 1 || wf_queue[0].iova !== page.iova) begin
        fail($sformatf("no walk of %h followed its lookup", page.iova));
        continue;
      end
      fill = wf_queue[0];
      wait_fills_done();

      // the page again, from the written fill
      hits_before = model.hits_seen;
      lookup_status(0, page, ST_HIT, fill.data);
      wait_lookups_done();
      if (!missed.exists(walk_times[i])) missed[walk_times[i]] = 0;
      if (model.hits_seen == hits_before) missed[walk_times[i]]++;
    end

    feed_did = 16'h0;
    read_counter(CNT_FILLS_WRITTEN, written_after);
    read_counter(CNT_FILLS_DROPPED, dropped_after);
    foreach (missed[w]) $display("fill_domains: walk of %0d cycles, %0d second lookups missed", w, missed[w]);
    $display("fill_domains: counters show %0d fills written, %0d dropped", written_after - written_before,
             dropped_after - dropped_before);
    if (written_after - written_before != 32'(walk_times.size()) || dropped_after != dropped_before)
      fail($sformatf("%0d of %0d fills of domain 0a0a written and %0d dropped while only domain 0b0b invalidated",
                     written_after - written_before, walk_times.size(), dropped_after - dropped_before));
    wait_completions();
  endtask

  // TEST: QUEUE
  task automatic test_queue();
    longint first;
    longint accepted;
    cpl_ready_percent = 100;
    for (int i = 0; i < SLOTS + QUEUE_DEPTH + 4; i++) command(descriptor(45'($urandom()), 0, 16'h0101, 20'($urandom()), 0, 1));
    while (cmd_accepts == 0) @(posedge clk);
    first = cycle;
    cycles(120);
    probe();
    accepted = cmd_accepts;
    $display("queue: %0d descriptors accepted before back-pressure", accepted);
    if (accepted != SLOTS + QUEUE_DEPTH)
      fail($sformatf("%0d descriptors accepted with every slot busy, expected %0d slots plus %0d queued", accepted, SLOTS, QUEUE_DEPTH));
    if (cmd_ready === 1'b1) fail("cmd_ready high with the queue full");
    wait_completions();

    // completion back-pressure: tokens pile up, retire stops, then the queue fills
    accepted = cmd_accepts;
    cpl_ready_percent = 0;
    for (int i = 0; i < 2 * SLOTS + QUEUE_DEPTH + 6; i++) command(descriptor(45'($urandom()), 0, 16'h0202, 20'($urandom()), 0, 1));
    cycles(2400);
    probe();
    accepted = cmd_accepts - accepted;
    $display("queue: %0d descriptors accepted while cpl_ready was low", accepted);
    if (accepted != 2 * SLOTS + QUEUE_DEPTH)
      fail($sformatf("%0d descriptors accepted while completions were held, expected %0d", accepted, 2 * SLOTS + QUEUE_DEPTH));
    cpl_ready_percent = 30;
    wait_completions(30000);

    // waits and plain descriptors mixed, completions in order
    cpl_ready_percent = 60;
    for (int i = 0; i < 24; i++) command(descriptor(45'($urandom()), $urandom_range(20), 16'h0303, 20'($urandom()), $urandom_range(1), $urandom_range(2) != 0));
    command(descriptor(45'($urandom()), 0, 16'h0303, 20'h0, 0, 1));
    wait_completions(30000);
    cpl_ready_percent = 100;
  endtask

  // TEST: CORE RESET
  task automatic test_core_reset();
    walker_on = 1;
    walker_min = 4;
    walker_max = 30;
    walk_cache_percent = 30;

    // rst_n alone in mid-traffic, with the ring busy too
    for (int round = 0; round < 3; round++) begin
      lk_mode = 1;
      lk_valid_percent = 80;
      fresh_percent = 30;
      cpl_ready_percent = 50;
      for (int i = 0; i < 6; i++) begin
        address_t target;
        if (working.size() > 0) target = working[$urandom_range(working.size() - 1)];
        else target = fresh_address();
        command(descriptor(target.iova[56:12], $urandom_range(9), target.did, target.pasid, 0, 1), cycle + 40 * i);
      end
      ring_read(REG_COUNTER0);
      ring_read(REG_ID);
      ring_write(REG_SCRATCH, $urandom());
      cycles(150 + $urandom_range(150));
      core_reset(reset_min_ns, 0.05 + 0.3 * round);
      cycles(5);
      ring_read(REG_COUNTER0 + 1);
      ring_read(REG_STATUS);
      wait_ready();
      cycles(100);
      traffic_off();
      wait_quiet();
      wait_ring_idle();
      walker_on = 1;
    end

    // reset in each cycle of a handshake, at three phases: transfers offered on every port
    traffic_off();
    wait_quiet();
    for (int offset = 0; offset < 3; offset++) begin
      for (int phase = 0; phase < 3; phase++) begin
        real phases [3] = '{0.25, 0.6, 0.95};
        @(posedge clk);
        for (int i = 0; i < 4; i++) begin
          address_t address;
          address = fresh_address();
          lookup_address(0, address);
          lookup_address(1, fresh_address());
          fill_now(TARGET_TLB, fresh_address());
          wf_queue[wf_queue.size() - 1].keep = 1;
          command(descriptor(address.iova[56:12], 0, address.did, address.pasid, 0, 1));
        end
        #((real'(offset) + phases[phase]) * period_ns);
        rst_n = 0;
        #(reset_min_ns);
        rst_n = 1;
        // the offered transfers stay up, so the first edge with ready takes each of them
        wait_ready();
        cycles(2);
        wait_quiet();
      end
    end

    // every slot active: no ghost completion after the reset
    begin
      cpl_ready_percent = 100;
      for (int i = 0; i < SLOTS + 2; i++) command(descriptor(45'($urandom()), 0, 16'h0606, 20'($urandom()), 0, 1));
      wait_commands_done();
      for (int tries = 0; tries < 20; tries++) begin
        probe();
        if (model.epoch_certain(cycle) >= SLOTS) break;
      end
      if (model.epoch_certain(cycle) < SLOTS) fail("the slots were never seen all active before the reset");
      core_reset(reset_min_ns, 0.3);
      wait_ready();
      cycles(1500);
      if (completions_seen > 0 && model.completion_c[model.completion_c.size() - 1] > release_edge)
        fail("a completion after the reset for a descriptor that the reset discarded");
    end

    // a counter read during a long core reset is answered with an error at once
    begin
      fork
        core_reset(200.0, 0.5);
        begin
          #(40.0);
          ring_read(REG_COUNTER0 + 2);
          ring_read(REG_COUNTER0 + 7);
          ring_write(REG_COUNTER_CLEAR, 32'h1);
          ring_read(REG_ID);
        end
      join
      wait_ready();
      wait_ring_idle();
      $display("core_reset: error answer during reset after %0.1f ns at most", ring.err_latency_max);

      // a cancelled crossing must leave nothing behind for the next one
      lk_mode = 1;
      lk_valid_percent = 60;
      cycles(150);
      for (int k = 7; k >= 0; k--) ring_read(REG_COUNTER0 + 8'(k));
      wait_ring_idle();
      traffic_off();
      wait_quiet();
    end

    // traffic after the last reset, from the first cycle
    lk_mode = 1;
    lk_valid_percent = 90;
    cycles(300);
    traffic_off();
    wait_quiet();
  endtask

  // TEST: RING RESET AND BOTH RESETS
  task automatic test_ring_reset();
    walker_on = 1;
    walker_min = 4;
    walker_max = 30;
    walk_cache_percent = 30;
    lk_mode = 1;
    lk_valid_percent = 50;
    fresh_percent = 30;
    cpl_ready_percent = 80;

    // ring reset alone, between a frame's header and its payload, with the core busy
    ring_hold_payload = 1;
    ring_read(REG_SCRATCH);
    command(descriptor(45'($urandom()), 9, 16'h0707, 20'h0, 1, 1));
    cycles(40);
    ring_reset(reset_min_ns);
    ring_hold_payload = 0;
    cycles(20);
    ring_write(REG_SCRATCH, 32'h1234_5678);
    ring_read(REG_SCRATCH);
    ring_read(REG_CONTROL);
    ring_read(REG_COUNTER0);
    wait_ring_idle();

    // ring reset in each cycle of a counter crossing
    for (int offset = 0; offset < 26; offset++) begin
      int prior;
      prior = ring_in_count;
      ring_read(REG_COUNTER0 + 3);
      while (ring_in_count < prior + 1) @(posedge clk);
      cycles(offset);
      ring_reset(reset_min_ns, 0.1 + 0.03 * offset);
      cycles(6);
      ring_read(REG_COUNTER0);
      ring_read(REG_ID);
      wait_ring_idle();
    end

    // core reset in each cycle of a counter crossing
    for (int offset = 0; offset < 26; offset += 2) begin
      int prior;
      prior = ring_in_count;
      ring_read(REG_COUNTER0 + 1);
      while (ring_in_count < prior + 1) @(posedge clk);
      cycles(offset);
      core_reset(reset_min_ns, 0.2 + 0.05 * (offset % 10));
      ring_read(REG_COUNTER0 + 6);
      wait_ready();
      cycles(60);
      ring_read(REG_COUNTER0);
      ring_read(REG_COUNTER0 + 6);
      wait_ring_idle();
    end

    // both resets: together, overlapping either way, each at its minimum
    for (int order = 0; order < 3; order++) begin
      cycles(100);
      ring_read(REG_COUNTER0);
      ring_write(REG_SCRATCH, $urandom());
      fork
        begin
          if (order == 1) #(reset_min_ns / 2.0);
          core_reset(reset_min_ns, 0.5);
        end
        begin
          if (order == 2) #(reset_min_ns / 2.0);
          ring_reset(reset_min_ns, 0.5);
        end
      join
      cycles(3);
      ring_read(REG_STATUS);
      ring_read(REG_SCRATCH);
      wait_ready();
      ring_read(REG_STATUS);
      ring_read(REG_COUNTER0);
      cycles(200);
      wait_ring_idle();
    end
    traffic_off();
    wait_quiet();
  endtask

  // TEST: RING
  task automatic test_ring();
    logic [31:0] value;
    walker_on = 1;
    walker_min = 4;
    walker_max = 30;
    walk_cache_percent = 30;
    cpl_ready_percent = 70;

    // registers
    ring_read(REG_ID);
    ring_read(REG_SCRATCH);
    ring_read(REG_CONTROL);
    ring_read(REG_STATUS);
    value = $urandom();
    ring_write(REG_SCRATCH, value);
    ring_read(REG_SCRATCH);
    ring_write(REG_SCRATCH, ~value);
    ring_read(REG_SCRATCH);
    ring_write(REG_CONTROL, 32'hFFFF_FFFE);
    ring_read(REG_CONTROL);
    ring_write(REG_CONTROL, 32'h0000_0001);
    ring_read(REG_CONTROL);
    ring_write(REG_COUNTER_CLEAR, $urandom());
    for (int k = 0; k < 8; k++) ring_read(REG_COUNTER0 + 8'(k));

    // errors
    ring_read(REG_COUNTER_CLEAR);
    ring_write(REG_ID, $urandom());
    ring_write(REG_STATUS, $urandom());
    ring_write(REG_COUNTER0 + 3, $urandom());
    ring_read(8'h05);
    ring_read(8'h0F);
    ring_read(8'h18);
    ring_write(8'h80, $urandom());
    ring_read(8'hFF);
    for (int i = 0; i < 6; i++) begin
      logic [7:0] address;
      address = 8'($urandom_range(8'h20, 8'hFE));
      if ($urandom_range(1)) ring_read(address);
      else ring_write(address, $urandom());
    end
    wait_ring_idle();

    // hop forwarding and responses passed through
    for (int i = 0; i < 24; i++) begin
      logic [7:0] hop;
      hop = 8'($urandom_range(255, 1));
      ring_frame_send(ring_header(hop, 2'($urandom_range(1)), 14'($urandom()), 8'($urandom())), $urandom());
      ring_frame_send(ring_header(8'($urandom()), 2'($urandom_range(3, 2)), 14'($urandom()), 8'($urandom())), $urandom());
    end
    wait_ring_idle();

    // counters while the core counts
    lk_mode = 1;
    lk_valid_percent = 70;
    fresh_percent = 30;
    for (int round = 0; round < 4; round++) begin
      address_t target;
      cycles(100);
      if (working.size() > 0) begin
        target = working[$urandom_range(working.size() - 1)];
        command(descriptor(target.iova[56:12], 3, target.did, target.pasid, 0, 1));
      end
      fill_now(TARGET_RESERVED, fresh_address());
      for (int k = 0; k < 8; k++) ring_read(REG_COUNTER0 + 8'(k));
      wait_ring_idle();
    end
    ring_write(REG_COUNTER_CLEAR, 32'h0);
    ring_read(REG_COUNTER0);
    cycles(200);
    for (int k = 0; k < 8; k++) ring_read(REG_COUNTER0 + 8'(k));
    wait_ring_idle();

    // clear at two lookups a cycle, read at once: the read holds every lookup after the clear's latest edge
    traffic_off();
    wait_quiet();
    lk_mode = 2;
    lk_valid_percent = 100;
    fresh_percent = 100;
    cycles(20);
    begin
      longint smallest;
      smallest = NEVER;
      for (int i = 0; i < 16; i++) begin
        ring_write(REG_COUNTER_CLEAR, $urandom());
        ring_read(REG_COUNTER0);
        wait_ring_idle();
        if (ring.last_counter_low < smallest) smallest = ring.last_counter_low;
        cycles($urandom_range(5));
      end
      $display("ring: a read right after a clear held at least %0d lookups counted after the clear", smallest);
      if (smallest < 20) fail($sformatf("a read after a clear was bounded below by only %0d lookups; the clear's answer did not bound it", smallest));
    end
    traffic_off();
    wait_quiet();

    // counter 0 read to the core cycle under two lookups a cycle, from a base read in a quiet core
    exact_judged = 0;
    exact_phase = 1;
    ring_read(REG_COUNTER0);
    wait_ring_idle();
    lk_mode = 2;
    lk_valid_percent = 100;
    fresh_percent = 100;
    cycles(20);
    for (int i = 0; i < 12; i++) begin
      ring_read(REG_COUNTER0);
      wait_ring_idle();
      cycles($urandom_range(7));
    end
    traffic_off();
    wait_quiet();
    exact_phase = 0;
    core_edge_time.delete();
    ring_edge_time.delete();
    lookups_through.delete();
    $display("ring: %0d counter reads under traffic matched the count of their snapshot cycle", exact_judged);
    if (exact_judged != 12) fail($sformatf("only %0d of 12 counter reads were judged to the core cycle", exact_judged));
    walker_on = 1;
    lk_mode = 1;
    lk_valid_percent = 70;
    fresh_percent = 30;

    // counting stopped: clear gives zero, and nothing is counted until CONTROL is set again
    ring_write(REG_CONTROL, 32'h0);
    cycles(60);
    ring_write(REG_COUNTER_CLEAR, 32'h0);
    ring_read(REG_COUNTER0);
    cycles(200);
    ring_read(REG_COUNTER0);
    ring_read(REG_COUNTER0 + 1);
    ring_write(REG_CONTROL, 32'h1);
    cycles(200);
    ring_read(REG_COUNTER0);
    wait_ring_idle();

    // back-pressure on ring_out
    ring_ready_always = 0;
    ring_ready_percent = 40;
    ring_gap_percent = 20;
    for (int i = 0; i < 30; i++) begin
      case ($urandom_range(3))
        0: ring_read(REG_COUNTER0 + 8'($urandom_range(7)));
        1: ring_write(REG_SCRATCH, $urandom());
        2: ring_read(REG_SCRATCH);
        default: ring_frame_send(ring_header(8'($urandom_range(9, 1)), OP_READ, 14'($urandom()), 8'($urandom())), $urandom());
      endcase
    end
    cycles(200);
    ring_ready_percent = 0;
    cycles(300);
    ring_ready_percent = 60;
    wait_ring_idle();
    ring_ready_always = 1;
    ring_gap_percent = 0;
    traffic_off();
    wait_quiet();
    ring_read(REG_COUNTER0 + 7);
    wait_ring_idle();
  endtask

  // TEST: SCAN
  task automatic test_scan();
    address_t entries [$];
    address_t during [$];
    walker_on = 0;
    for (int i = 0; i < 96; i++) begin
      address_t address;
      address = fresh_address();
      entries.push_back(address);
      fill_now(i % 5 == 0 ? TARGET_S2 : TARGET_TLB, address);
    end
    wait_fills_done();
    foreach (entries[i]) lookup_address(i % 2, entries[i]);
    wait_lookups_done();
    wait_checked();

    // shift with random data, both clocks running; fills offered meanwhile must not reach the SRAMs
    for (int i = 0; i < 8; i++) begin
      address_t address;
      address = fresh_address();
      during.push_back(address);
    end
    @(posedge clk);
    #(skew_ns);
    scan_en = 1;
    chains_present = 0;
    for (int i = 0; i < 300; i++) begin
      @(posedge clk);
      #(skew_ns);
      scan_in = 4'($urandom());
      if (i == 20) foreach (during[j]) fill_now(TARGET_TLB, during[j]);
    end
    while (wf_queue.size() > 0 || wf_busy) @(posedge clk);
    cycles(40);
    @(posedge clk);
    #(skew_ns);
    outputs_unjudged = chains_present;
    scan_en = 0;
    scan_in = 4'b0;
    cycles(4);

    if (!chains_present) begin
      // Fills taken while scan_en was high may step an LFSR but write nothing. The gated groups
      // loaded every cycle meanwhile, so the banks' epoch copies are not judged until the reset.
      model.trust_epoch = 0;
      foreach (entries[i]) lookup_address(i % 2, entries[i]);
      foreach (during[i]) lookup_address(i % 2, during[i]);
      wait_lookups_done();
      wait_checked();
    end else begin
      $display("scan: chains shifted the flops, so the content is not checked before the reset");
    end

    // normal operation after both resets
    reset_both();
    outputs_unjudged = 0;
    walker_on = 1;
    walker_min = 4;
    walker_max = 30;
    lk_mode = 1;
    lk_valid_percent = 80;
    fresh_percent = 30;
    command(descriptor(45'($urandom()), 9, 16'h0909, 20'h0, 1, 1));
    ring_read(REG_ID);
    ring_read(REG_COUNTER0);
    cycles(600);
    traffic_off();
    wait_quiet();
    wait_ring_idle();
  endtask

  // RUN
  initial begin
    longint watchdog_cycles;
    run_errors = 0;
    cycle = 0;
    ring_cycle = 0;
    rst_n = 1;
    ring_rst_n = 1;
    scan_en = 0;
    scan_in = 0;
    lk_req_valid[0] = 0;
    lk_req_valid[1] = 0;
    lk_req_iova[0] = 0;
    lk_req_iova[1] = 0;
    lk_req_did[0] = 0;
    lk_req_did[1] = 0;
    lk_req_pasid[0] = 0;
    lk_req_pasid[1] = 0;
    lk_req_tag[0] = 0;
    lk_req_tag[1] = 0;
    lk_busy[0] = 0;
    lk_busy[1] = 0;
    lk_fire[0] = 0;
    lk_fire[1] = 0;
    lk_tag_next[0] = 0;
    lk_tag_next[1] = 8'h80;
    lk_accepts[0] = 0;
    lk_accepts[1] = 0;
    lk_accepts_window = 0;
    wf_accepts_window = 0;
    window_start = -1;
    window_end = -1;
    lk_mode = 0;
    lk_ports = 2'b11;
    lk_valid_percent = 0;
    lk_hot_bank = 0;
    wf_valid = 0;
    wf_target = 0;
    wf_iova = 0;
    wf_did = 0;
    wf_pasid = 0;
    wf_data = 0;
    wf_epoch = 0;
    wf_busy = 0;
    wf_fire = 0;
    walker_on = 0;
    walker_min = 4;
    walker_max = 20;
    walker_hold = 0;
    walk_cache_percent = 0;
    completions_seen = 0;
    cmd_valid = 0;
    cmd_data = 0;
    cmd_busy = 0;
    cmd_fire = 0;
    cmd_accepts = 0;
    feed_did = 0;
    cpl_ready = 0;
    cpl_ready_percent = 100;
    cpl_seen_valid = 0;
    cpl_last_data = 0;
    fresh_percent = 30;
    ring_in_valid = 0;
    ring_in_data = 0;
    ring_out_ready = 0;
    ring_busy = 0;
    ring_fire = 0;
    ring_word_index = 0;
    ring_in_count = 0;
    ring_gap_percent = 0;
    ring_ready_percent = 100;
    ring_ready_always = 1;
    ring_hold_payload = 0;
    ring_in_header = 0;
    ring_answer_header = 0;
    ring_answer_payload = 0;
    exact_phase = 0;
    exact_judged = 0;
    ring_out_index = 0;
    ring_out_header = 0;
    ring_out_first_cycle = 0;
    ring_out_first_time = 0;
    ring_out_pending = 0;
    ring_out_seen_valid = 0;
    ring_out_last_data = 0;
    chains_present = 0;
    outputs_unjudged = 0;
    seen_core_reset = 0;
    seen_ring_reset = 0;
    core_low_last = 0;
    release_edge = 0;
    ready_edge = NEVER;
    ready_seen = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    void'($urandom(seed));
    ring_period_ns = 4.0;
    ring_phase_ns = 0.37 + 0.001 * real'($urandom_range(2000));
    skew_ns = 0.2 * period_ns;
    guard_ns = 0.01;
    reset_min_ns = 16.0;

    model = new();
    ring = new(model);
    ring.core_period_ns = period_ns;
    ring.ring_period_ns = ring_period_ns;
    for (int i = 0; i < 4; i++) traffic_dids.push_back(16'($urandom()));
    for (int i = 0; i < 4; i++) traffic_pasids.push_back(20'($urandom()));
    $display("test %s seed %0d clk %0.3f ns ring_clk %0.3f ns", test_name, seed, period_ns, ring_period_ns);

    // both resets from power-up, clocks running; they fall after time 0 so that the synchronizers see an edge
    started = 1;
    #(0.1);
    rst_n = 0;
    ring_rst_n = 0;
    #(reset_min_ns + 2.0 * ring_period_ns);
    fork
      begin
        @(posedge clk);
        #(0.3 * period_ns);
        rst_n = 1;
      end
      begin
        @(posedge ring_clk);
        #(0.3 * ring_period_ns);
        ring_rst_n = 1;
      end
    join
    wait_ready();

    case (test_name)
      "workload": test_workload();
      "sweep": test_sweep();
      "ranges": test_ranges();
      "matchers": test_matchers();
      "conflicts": test_conflicts();
      "fills": begin
        test_fills();
        test_fill_domains();
      end
      "fill_domains": test_fill_domains();
      "queue": test_queue();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring": test_ring();
      "scan": test_scan();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    traffic_off();
    wait_quiet();
    wait_ring_idle();
    model.flush_checks();
    if (model.lookups_outstanding() != 0) fail($sformatf("%0d lookups never answered", model.lookups_outstanding()));
    $display("%s: %0d cycles, %0d lookups checked (%0d hit, %0d miss, %0d walk, %0d fault), fills %0d written %0d dropped %0d open,",
             test_name, cycle, model.lookups_checked, model.hits_seen, model.misses_seen, model.walks_seen, model.faults_seen,
             model.fills_written, model.fills_dropped, model.fills_either);
    $display("%s: %0d descriptors, %0d completions, %0d ring frames checked", test_name, cmd_accepts, completions_seen, ring.frames_checked);
    if (run_errors + model.errors + ring.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", run_errors + model.errors + ring.errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    real limit_ns;
    if (!$value$plusargs("watchdog_ns=%f", limit_ns)) limit_ns = 200000.0;
    #(limit_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, limit_ns));
    $finish;
  end

endmodule
