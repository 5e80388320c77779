// One translation bank with its bank-mouth register, six ways, write control and hit select.
module tlb_bank #(parameter int SLOTS = 6) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // GRANTED REQUEST
  input  logic                  req_valid,
  input  logic [2:0]            req_kind,       // kind_t
  input  logic                  req_port,
  input  logic [7:0]            req_tag,
  input  logic                  req_fault,
  input  logic [7:0]            req_set,        // TLB set (lookup, TLB fill, sweep, init)
  input  logic [7:0]            req_nwc_set,    // walk-cache set (lookup, walk-cache fill)
  input  logic [44:0]           req_vpn,
  input  logic [15:0]           req_did,
  input  logic [19:0]           req_pasid,
  input  logic [1:0]            req_target,     // fill: 0 TLB, 1 stage 1 (way 4), 2 stage 2 (way 5)
  input  logic [44:0]           req_data,       // fill: size, perm, ppn

  // SLOT STATE
  input  logic                  slot_activate,
  input  logic [2:0]            slot_activate_index,
  input  iotlb_pkg::slot_desc_t slot_activate_desc,
  input  logic [31:0]           slot_activate_epoch,
  input  logic [SLOTS-1:0]      slot_retire,

  // RESPONSE (e4)
  output logic                  rsp_valid,
  output logic                  rsp_port,
  output logic [7:0]            rsp_tag,
  output logic [2:0]            rsp_status,
  output logic [44:0]           rsp_data,
  output logic [31:0]           rsp_epoch
);

  import iotlb_pkg::*;

  // next bank-mouth values (e0)
  logic                   next_lookup;
  logic                   next_sweep;
  logic                   next_fill;
  logic                   next_init;
  logic                   next_tlb_fill;
  logic                   next_walk_set;      // walk-cache ways use the walk-cache set
  logic [WAYS-1:0]        next_fill_ways;
  logic [WAYS-1:0]        next_clear_ways;
  logic [WAYS-1:0]        next_ce;
  logic                   next_we;
  logic [7:0]             next_set;
  logic [7:0]             next_walk_addr;
  entry_t                 fill_entry;
  logic [15:0]            lfsr;
  logic [15:0]            lfsr_stepped;
  logic [1:0]             fill_way;

  // bank-mouth register (e1)
  logic                   mouth_lookup;
  logic                   mouth_sweep;
  logic                   mouth_clear;
  logic                   mouth_port;
  logic [7:0]             mouth_tag;
  logic                   mouth_fault;
  logic [7:0]             mouth_set;
  logic [7:0]             mouth_nwc_set;
  logic [44:0]            mouth_vpn;
  logic [15:0]            mouth_did;
  logic [19:0]            mouth_pasid;
  logic [WAYS-1:0]        mouth_fill_ways;
  logic                   mouth_tlb_fill;

  // SRAM inputs, registered at the bank mouth
  logic [WAYS-1:0]        way_ce;
  logic [WAYS-1:0]        way_we;
  logic [7:0]             tlb_addr;
  logic [7:0]             walk_addr;
  logic [127:0]           write_data;
  logic                   word_gate_enable;
  logic                   word_clk;

  // e2 stage
  logic                   e2_lookup;
  logic                   e2_sweep;
  logic                   e2_read;
  logic                   e2_port;
  logic [7:0]             e2_tag;
  logic                   e2_fault;
  logic [7:0]             e2_set;
  logic [44:0]            e2_vpn;
  logic [15:0]            e2_did;
  logic [19:0]            e2_pasid;

  // e3 stage
  logic                   e3_lookup;
  logic                   e3_sweep;
  logic                   e3_port;
  logic [7:0]             e3_tag;
  logic                   e3_fault;
  logic [7:0]             e3_set;
  logic [31:0]            e3_epoch;
  logic [WAYS-1:0]        e3_refilled;        // way written by a fill since this sweep read
  logic [WAYS-1:0]        refill_at_e2;
  logic [WAYS-1:0]        refill_at_e3;

  // slot copy
  logic [SLOTS-1:0]       slot_active;
  logic [SLOTS-1:0]       slot_opened;
  slot_desc_t [SLOTS-1:0] slot_desc;
  logic [31:0]            epoch_copy;
  logic                   epoch_gate_enable;
  logic                   epoch_clk;

  // ways and hit select
  logic [WAYS-1:0]        way_clear;
  logic                   tlb_chain_hit [0:3];
  logic [44:0]            tlb_chain_page [0:3];
  logic                   walk_chain_hit;
  logic [44:0]            walk_chain_page;
  logic                   walk_hit;
  logic [44:0]            walk_page;
  logic [2:0]             status_next;
  logic [44:0]            page_next;
  logic                   response_gate_enable;
  logic                   response_clk;

  // GRANT DECODE
  // The SRAM controls are decoded here, in the grant cycle, so that the
  // bank-mouth register drives the macros through buffers alone.
  assign next_lookup = req_valid & (req_kind == KIND_LOOKUP);
  assign next_sweep = req_valid & (req_kind == KIND_SWEEP);
  assign next_fill = req_valid & (req_kind == KIND_FILL);
  assign next_init = req_valid & (req_kind == KIND_INIT);
  assign next_tlb_fill = req_target == 2'd0;
  assign next_walk_set = (req_kind == KIND_LOOKUP) | (req_kind == KIND_FILL);

  // FILL WAYS
  for (genvar w = 0; w < TLB_WAYS; w++) begin : g_tlb_fill
    assign next_fill_ways[w] = next_fill & next_tlb_fill & (fill_way == 2'(w));
  end

  assign next_fill_ways[4] = next_fill & (req_target == 2'd1);
  assign next_fill_ways[5] = next_fill & (req_target == 2'd2);

  // CLEAR WAYS
  // A sweep read at e3 turns the next mouth cycle into its clear. The arbiter
  // grants nothing in that cycle, so the request terms of the enables are zero.
  assign next_clear_ways = {WAYS{e3_sweep}} & way_clear & ~e3_refilled & ~refill_at_e3;

  // ENABLES AND ADDRESSES
  // Sweeps, clears and init walk every way at the TLB set.
  assign next_ce = {WAYS{next_lookup | next_sweep | next_init}} | next_fill_ways | next_clear_ways;
  assign next_we = next_init | next_fill | e3_sweep;
  assign next_set = e3_sweep ? e3_set : req_set;
  assign next_walk_addr = e3_sweep ? e3_set : next_walk_set ? req_nwc_set : req_set;

  // FILL ENTRY
  // Walk-cache entries are stored as 2 MB pages of their region.
  assign fill_entry.spare = 1'b0;
  assign fill_entry.ppn = req_data[39:0];
  assign fill_entry.vpn = {req_vpn[44:9], req_vpn[8:0] & {9{next_tlb_fill}}};
  assign fill_entry.pasid = req_pasid;
  assign fill_entry.did = req_did;
  assign fill_entry.perm = req_data[42:40];
  assign fill_entry.size = next_tlb_fill ? req_data[44:43] : 2'd1;
  assign fill_entry.valid = 1'b1;

  // REPLACEMENT LFSR
  // The LFSR steps on a TLB fill at the mouth, one cycle after its grant. A
  // fill granted right behind it takes the way of the stepped value, so the
  // grant path never reaches the LFSR itself.
  assign mouth_tlb_fill = |mouth_fill_ways[TLB_WAYS-1:0];
  assign lfsr_stepped = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
  assign fill_way = mouth_tlb_fill ? lfsr_stepped[1:0] : lfsr[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      lfsr <= 16'hACE1;
    end else if (mouth_tlb_fill) begin
      lfsr <= lfsr_stepped;
    end
  end

  // BANK-MOUTH REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      mouth_lookup <= 1'b0;
      mouth_sweep <= 1'b0;
      mouth_clear <= 1'b0;
      mouth_port <= 1'b0;
      mouth_tag <= '0;
      mouth_fault <= 1'b0;
      mouth_set <= '0;
      mouth_nwc_set <= '0;
      mouth_vpn <= '0;
      mouth_did <= '0;
      mouth_pasid <= '0;
      mouth_fill_ways <= '0;
    end else begin
      mouth_lookup <= next_lookup;
      mouth_sweep <= next_sweep;
      mouth_clear <= e3_sweep;
      mouth_port <= req_port;
      mouth_tag <= req_tag;
      mouth_fault <= req_fault;
      mouth_set <= next_set;
      mouth_nwc_set <= req_nwc_set;
      mouth_vpn <= req_vpn;
      mouth_did <= req_did;
      mouth_pasid <= req_pasid;
      mouth_fill_ways <= next_fill_ways;
    end
  end

  // The SRAM side has registers of its own, apart from the pipeline copies
  // above, so their nets carry the macro pins and nothing else.
  always_ff @(posedge clk) begin
    if (rst) begin
      way_ce <= '0;
      way_we <= '0;
      tlb_addr <= '0;
      walk_addr <= '0;
    end else begin
      way_ce <= next_ce;
      way_we <= {WAYS{next_we}};
      tlb_addr <= next_set;
      walk_addr <= next_walk_addr;
    end
  end

  // WRITE WORD
  // The word loads only for a write and holds through reads, so the data pins
  // stay still. Init and clear select the zero word, not the fill grant, so the
  // late grant drives the gate's enable and none of the 128 data bits.
  assign word_gate_enable = next_fill | next_init | e3_sweep | rst;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_gate_enable),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (rst) begin
      write_data <= '0;
    end else if (next_init | e3_sweep) begin
      write_data <= '0;
    end else begin
      write_data <= fill_entry;
    end
  end

  // REFILLS BETWEEN A SWEEP READ AND ITS CLEAR
  // A fill granted in the two cycles after a sweep read can replace an entry
  // that the read found matching. Its way is left out of the clear, because
  // the new entry passed the fill check against the same slots.
  assign refill_at_e2 = mouth_fill_ways & {{2{mouth_nwc_set == e2_set}}, {4{mouth_set == e2_set}}};
  assign refill_at_e3 = mouth_fill_ways & {{2{mouth_nwc_set == e3_set}}, {4{mouth_set == e3_set}}};

  // E2 STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      e2_lookup <= 1'b0;
      e2_sweep <= 1'b0;
      e2_port <= 1'b0;
      e2_tag <= '0;
      e2_fault <= 1'b0;
      e2_set <= '0;
      e2_vpn <= '0;
      e2_did <= '0;
      e2_pasid <= '0;
    end else begin
      e2_lookup <= mouth_lookup;
      e2_sweep <= mouth_sweep;
      e2_port <= mouth_port;
      e2_tag <= mouth_tag;
      e2_fault <= mouth_fault;
      e2_set <= mouth_set;
      e2_vpn <= mouth_vpn;
      e2_did <= mouth_did;
      e2_pasid <= mouth_pasid;
    end
  end

  assign e2_read = e2_lookup | e2_sweep;

  // E3 STAGE
  // The epoch is taken at the same edge as the ways' slot-match flags, so a
  // miss returns the epoch of the slot state that its own check used.
  always_ff @(posedge clk) begin
    if (rst) begin
      e3_lookup <= 1'b0;
      e3_sweep <= 1'b0;
      e3_port <= 1'b0;
      e3_tag <= '0;
      e3_fault <= 1'b0;
      e3_set <= '0;
      e3_epoch <= '0;
      e3_refilled <= '0;
    end else begin
      e3_lookup <= e2_lookup;
      e3_sweep <= e2_sweep;
      e3_port <= e2_port;
      e3_tag <= e2_tag;
      e3_fault <= e2_fault;
      e3_set <= e2_set;
      e3_epoch <= epoch_copy;
      e3_refilled <= refill_at_e2;
    end
  end

  // SLOT COPY
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    slot_desc_t desc;
    logic       gate_enable;
    logic       desc_clk;

    assign slot_opened[s] = slot_activate & (slot_activate_index == 3'(s));
    assign gate_enable = slot_opened[s] | rst;

    clock_gate u_desc_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gclk        (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      if (rst) begin
        desc <= '0;
      end else begin
        desc <= slot_activate_desc;
      end
    end

    assign slot_desc[s] = desc;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_active <= '0;
    end else begin
      slot_active <= (slot_active & ~slot_retire) | slot_opened;
    end
  end

  assign epoch_gate_enable = slot_activate | rst;

  clock_gate u_epoch_gate (
    .clk         (clk),
    .enable      (epoch_gate_enable),
    .test_enable (scan_en),
    .gclk        (epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    if (rst) begin
      epoch_copy <= '0;
    end else begin
      epoch_copy <= slot_activate_epoch;
    end
  end

  // TLB WAYS
  tlb_way #(.SLOTS(SLOTS), .WALK(1'b0)) u_tlb_way0 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .ce             (way_ce[0]),
    .we             (way_we[0]),
    .addr           (tlb_addr),
    .wdata          (write_data),
    .capture        (e2_read),
    .vpn            (e2_vpn),
    .did            (e2_did),
    .pasid          (e2_pasid),
    .slot_active    (slot_active),
    .slot_desc      (slot_desc),
    .clear          (way_clear[0]),
    .chain_hit_in   (1'b0),
    .chain_page_in  ('0),
    .chain_hit_out  (tlb_chain_hit[0]),
    .chain_page_out (tlb_chain_page[0])
  );

  tlb_way #(.SLOTS(SLOTS), .WALK(1'b0)) u_tlb_way1 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .ce             (way_ce[1]),
    .we             (way_we[1]),
    .addr           (tlb_addr),
    .wdata          (write_data),
    .capture        (e2_read),
    .vpn            (e2_vpn),
    .did            (e2_did),
    .pasid          (e2_pasid),
    .slot_active    (slot_active),
    .slot_desc      (slot_desc),
    .clear          (way_clear[1]),
    .chain_hit_in   (tlb_chain_hit[0]),
    .chain_page_in  (tlb_chain_page[0]),
    .chain_hit_out  (tlb_chain_hit[1]),
    .chain_page_out (tlb_chain_page[1])
  );

  tlb_way #(.SLOTS(SLOTS), .WALK(1'b0)) u_tlb_way2 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .ce             (way_ce[2]),
    .we             (way_we[2]),
    .addr           (tlb_addr),
    .wdata          (write_data),
    .capture        (e2_read),
    .vpn            (e2_vpn),
    .did            (e2_did),
    .pasid          (e2_pasid),
    .slot_active    (slot_active),
    .slot_desc      (slot_desc),
    .clear          (way_clear[2]),
    .chain_hit_in   (tlb_chain_hit[1]),
    .chain_page_in  (tlb_chain_page[1]),
    .chain_hit_out  (tlb_chain_hit[2]),
    .chain_page_out (tlb_chain_page[2])
  );

  tlb_way #(.SLOTS(SLOTS), .WALK(1'b0)) u_tlb_way3 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .ce             (way_ce[3]),
    .we             (way_we[3]),
    .addr           (tlb_addr),
    .wdata          (write_data),
    .capture        (e2_read),
    .vpn            (e2_vpn),
    .did            (e2_did),
    .pasid          (e2_pasid),
    .slot_active    (slot_active),
    .slot_desc      (slot_desc),
    .clear          (way_clear[3]),
    .chain_hit_in   (tlb_chain_hit[2]),
    .chain_page_in  (tlb_chain_page[2]),
    .chain_hit_out  (tlb_chain_hit[3]),
    .chain_page_out (tlb_chain_page[3])
  );

  // WALK-CACHE WAYS
  // The stage-2 way heads its chain, so it wins over stage 1.
  tlb_way #(.SLOTS(SLOTS), .WALK(1'b1)) u_nwc_way1 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .ce             (way_ce[5]),
    .we             (way_we[5]),
    .addr           (walk_addr),
    .wdata          (write_data),
    .capture        (e2_read),
    .vpn            (e2_vpn),
    .did            (e2_did),
    .pasid          (e2_pasid),
    .slot_active    (slot_active),
    .slot_desc      (slot_desc),
    .clear          (way_clear[5]),
    .chain_hit_in   (1'b0),
    .chain_page_in  ('0),
    .chain_hit_out  (walk_chain_hit),
    .chain_page_out (walk_chain_page)
  );

  tlb_way #(.SLOTS(SLOTS), .WALK(1'b1)) u_nwc_way0 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .ce             (way_ce[4]),
    .we             (way_we[4]),
    .addr           (walk_addr),
    .wdata          (write_data),
    .capture        (e2_read),
    .vpn            (e2_vpn),
    .did            (e2_did),
    .pasid          (e2_pasid),
    .slot_active    (slot_active),
    .slot_desc      (slot_desc),
    .clear          (way_clear[4]),
    .chain_hit_in   (walk_chain_hit),
    .chain_page_in  (walk_chain_page),
    .chain_hit_out  (walk_hit),
    .chain_page_out (walk_page)
  );

  // HIT SELECT
  always_comb begin
    if (e3_fault) begin
      status_next = ST_FAULT;
      page_next = '0;
    end else if (tlb_chain_hit[3]) begin
      status_next = ST_HIT;
      page_next = tlb_chain_page[3];
    end else if (walk_chain_hit) begin
      status_next = ST_WALK_S2;
      page_next = walk_page;
    end else if (walk_hit) begin
      status_next = ST_WALK_S1;
      page_next = walk_page;
    end else begin
      status_next = ST_MISS;
      page_next = '0;
    end
  end

  // RESPONSE REGISTER
  assign response_gate_enable = e3_lookup | rst;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_gate_enable),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (rst) begin
      rsp_port <= 1'b0;
      rsp_tag <= '0;
      rsp_status <= ST_MISS;
      rsp_data <= '0;
      rsp_epoch <= '0;
    end else begin
      rsp_port <= e3_port;
      rsp_tag <= e3_tag;
      rsp_status <= status_next;
      rsp_data <= page_next;
      rsp_epoch <= e3_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= e3_lookup;
    end
  end

  // ASSERTIONS
  reserved_cycle_free: assert property (@(posedge clk) disable iff (rst) e3_sweep |-> !req_valid);

  clear_at_read_set: assert property (@(posedge clk) disable iff (rst)
    (mouth_clear && |way_ce) |-> ($past(mouth_sweep, 3) && tlb_addr == $past(tlb_addr, 3) && walk_addr == $past(walk_addr, 3)));

  clear_follows_read: assert property (@(posedge clk) disable iff (rst) $past(mouth_sweep, 3) |-> mouth_clear);

  fill_way_from_lfsr: assert property (@(posedge clk) disable iff (rst)
    mouth_tlb_fill |-> mouth_fill_ways[TLB_WAYS-1:0] == TLB_WAYS'(1 << lfsr[1:0]));

  write_zero_unless_fill: assert property (@(posedge clk) disable iff (rst)
    (|(way_ce & way_we) && mouth_fill_ways == '0) |-> write_data == '0);

endmodule
