// Walker fill port: buffer, drop check against the slot table, bank request.
module fill_port #(
  parameter int SLOTS = 6,
  parameter int LOST_ENTRIES = 4
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              init_busy,

  // WALKER FILL PINS
  input  logic                              wf_valid,
  output logic                              wf_ready,
  input  logic [1:0]                        wf_target,
  input  logic [63:0]                       wf_iova,
  input  logic [15:0]                       wf_did,
  input  logic [19:0]                       wf_pasid,
  input  logic [44:0]                       wf_data,
  input  logic [31:0]                       wf_epoch,

  // CENTRAL SLOT TABLE
  input  logic [SLOTS-1:0]                  slot_active,
  input  logic [SLOTS-1:0]                  slot_allocated,
  input  iotlb_pkg::slot_desc_t [SLOTS-1:0] slot_desc,
  input  logic [SLOTS-1:0][31:0]            slot_epoch,
  input  logic [31:0]                       epoch,
  input  logic [LOST_ENTRIES-1:0]           lost_valid,
  input  iotlb_pkg::slot_desc_t [LOST_ENTRIES-1:0] lost_desc,
  input  logic [LOST_ENTRIES-1:0][31:0]     lost_epoch,
  input  logic                              lost_pending_valid,
  input  iotlb_pkg::slot_desc_t             lost_pending_desc,
  input  logic [31:0]                       lost_pending_epoch,
  input  logic                              floor_valid,
  input  logic [31:0]                       floor_epoch,
  input  logic                              slot_activate,

  // BANK ARBITERS
  output logic [3:0]                        bank_request,
  output logic [7:0]                        head_set,
  output logic [7:0]                        head_nwc_set,
  output logic [44:0]                       head_vpn,
  output logic [15:0]                       head_did,
  output logic [19:0]                       head_pasid,
  output logic [1:0]                        head_target,
  output logic [44:0]                       head_data,
  input  logic [3:0]                        bank_grant,

  // EVENTS
  output logic                              written,
  output logic                              dropped
);

  typedef struct packed {
    logic [7:0]  set;
    logic [7:0]  nwc_set;
    logic [44:0] vpn;
    logic [15:0] did;
    logic [19:0] pasid;
    logic [1:0]  target;
    logic [44:0] data;
    logic [31:0] epoch;
  } fill_t;

  fill_t            incoming;
  logic [1:0]       incoming_index;
  logic [3:0]       incoming_bank;
  logic [3:0]       skid_bank;
  fill_t            head;
  fill_t            skid;
  logic [44:0]      page;
  logic             walk_cache;
  logic [1:0]       check_size;
  logic [3:0]       head_select;      // head bank, zero when empty
  logic             head_valid;
  logic             skid_valid;
  logic             skid_valid_next;
  logic             ready_q;
  logic             push;
  logic             pop;
  logic             head_free;
  logic             head_load;
  logic             skid_load;
  logic [SLOTS-1:0] match;
  logic [SLOTS-1:0] newer;
  logic [LOST_ENTRIES-1:0] lost_match;
  logic [LOST_ENTRIES-1:0] lost_newer;
  logic             pending_match;
  logic             drop_now;
  logic             drop_q;
  logic             checked_q;
  logic             granted;
  logic             granted_q;
  logic             request;
  logic             drop;

  // INCOMING ENTRY
  assign page = wf_iova[56:12];
  assign incoming.vpn = page;
  assign incoming.data = wf_data;
  assign incoming.did = wf_did;
  assign incoming.pasid = wf_pasid;
  assign incoming.target = wf_target;
  assign incoming.epoch = wf_epoch;

  page_hash u_hash (
    .vpn         (page),
    .bank        (incoming_index),
    .set         (incoming.set),
    .nwc_set     (incoming.nwc_set)
  );

  assign incoming_bank = 4'b0001 << incoming_index;

  // HANDSHAKE
  assign wf_ready = ready_q & ~rst;
  assign push = wf_valid & wf_ready;

  // BUFFER
  assign head_valid = |head_select;
  assign head_free = ~head_valid | pop;
  assign head_load = head_free & (skid_valid | push);
  assign skid_load = push & head_valid & ~pop;
  assign skid_valid_next = ~pop & (skid_valid | skid_load);

  always_ff @(posedge clk)
    if (rst)
      head_select <= '0;
    else if (head_free)
      head_select <= skid_valid ? skid_bank : (push ? incoming_bank : 4'b0);

  always_ff @(posedge clk)
    if (head_load)
      head <= skid_valid ? skid : incoming;

  always_ff @(posedge clk)
    if (skid_load) begin
      skid <= incoming;
      skid_bank <= incoming_bank;
    end

  always_ff @(posedge clk)
    if (rst)
      skid_valid <= 1'b0;
    else
      skid_valid <= skid_valid_next;

  always_ff @(posedge clk)
    if (rst)
      ready_q <= 1'b0;
    else
      ready_q <= ~init_busy & ~skid_valid_next;

  // EPOCH ORDER
  // X is after Y when X - Y is positive as a 32-bit signed number.
  function automatic logic after(input logic [31:0] later, input logic [31:0] earlier);
    logic [31:0] difference;
    difference = later - earlier;
    return ~difference[31] & (difference != 32'd0);
  endfunction

  // DROP RULE
  // Walk-cache entries are stored as 2 MB pages, so they are checked as such.
  assign walk_cache = (head.target != 2'd0);
  assign check_size = walk_cache ? 2'd1 : head.data[44:43];

  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    slot_matcher u_match (
      .slot_active (slot_allocated[s]),
      .slot        (slot_desc[s]),
      .valid       (1'b1),
      .size        (check_size),
      .did         (head.did),
      .pasid       (head.pasid),
      .vpn         (head.vpn),
      .match       (match[s])
    );

    assign newer[s] = after(slot_epoch[s], head.epoch);
  end

  for (genvar l = 0; l < LOST_ENTRIES; l++) begin : gen_lost
    slot_matcher u_match (
      .slot_active (lost_valid[l]),
      .slot        (lost_desc[l]),
      .valid       (1'b1),
      .size        (check_size),
      .did         (head.did),
      .pasid       (head.pasid),
      .vpn         (head.vpn),
      .match       (lost_match[l])
    );

    assign lost_newer[l] = after(lost_epoch[l], head.epoch);
  end

  slot_matcher u_pending_match (
    .slot_active (lost_pending_valid),
    .slot        (lost_pending_desc),
    .valid       (1'b1),
    .size        (check_size),
    .did         (head.did),
    .pasid       (head.pasid),
    .vpn         (head.vpn),
    .match       (pending_match)
  );

  assign drop_now = (|(match & slot_active)) | (|(match & ~slot_active & newer)) | (|(lost_match & lost_newer))
                    | (pending_match & after(lost_pending_epoch, head.epoch)) | (floor_valid & after(floor_epoch, head.epoch)) | after(head.epoch, epoch) | (head.target == 2'd3);

  // CHECK REGISTER
  // The rule is evaluated a cycle ahead and registered. Only an activation or
  // the merge of a lost descriptor a cycle later can make it start to hold, so
  // the registered result is not used in the cycle after either, nor for a
  // head that has just been loaded.
  always_ff @(posedge clk)
    drop_q <= drop_now;

  always_ff @(posedge clk)
    if (rst)
      checked_q <= 1'b0;
    else
      checked_q <= head_valid & ~pop & ~granted & ~slot_activate & ~lost_pending_valid;

  // A granted fill leaves the buffer one cycle after its grant, so the grant
  // does not reach the enables of the buffer registers. The check flag keeps
  // it from asking again in that cycle.
  assign granted = |bank_grant;

  always_ff @(posedge clk)
    if (rst)
      granted_q <= 1'b0;
    else
      granted_q <= granted;

  assign request = checked_q & ~drop_q;
  assign drop = head_valid & checked_q & drop_q;
  assign pop = drop | granted_q;

  // ARBITER REQUEST
  assign bank_request = {4{request}} & head_select;
  assign head_set = head.set;
  assign head_nwc_set = head.nwc_set;
  assign head_vpn = head.vpn;
  assign head_did = head.did;
  assign head_pasid = head.pasid;
  assign head_target = head.target;
  assign head_data = head.data;

  // EVENTS
  assign written = granted;
  assign dropped = drop;

  // ASSERTIONS
  never_write_dropped: assert property (@(posedge clk) disable iff (rst) granted |-> !drop_now);
  grant_requested: assert property (@(posedge clk) disable iff (rst) (bank_grant & ~bank_request) == 4'b0);
  one_grant: assert property (@(posedge clk) disable iff (rst) $onehot0(bank_grant));
  no_accept_in_reset: assert property (@(posedge clk) rst |-> !push);

endmodule
