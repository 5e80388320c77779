// Range-invalidation sweep engine with four translation banks and a register ring.
module almandine_iotlb #(
  parameter int SWEEP_SLOTS = 8
) (
  // CLOCKS, RESETS AND SCAN
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // LOOKUP PORT 0
  input  logic         lk0_req_valid,
  output logic         lk0_req_ready,
  input  logic [63:0]  lk0_req_iova,
  input  logic [19:0]  lk0_req_pasid,
  input  logic [15:0]  lk0_req_did,
  input  logic [7:0]   lk0_req_tag,
  output logic         lk0_rsp_valid,
  output logic [2:0]   lk0_rsp_status,
  output logic [7:0]   lk0_rsp_tag,
  output logic [44:0]  lk0_rsp_data,
  output logic [31:0]  lk0_rsp_epoch,

  // LOOKUP PORT 1
  input  logic         lk1_req_valid,
  output logic         lk1_req_ready,
  input  logic [63:0]  lk1_req_iova,
  input  logic [19:0]  lk1_req_pasid,
  input  logic [15:0]  lk1_req_did,
  input  logic [7:0]   lk1_req_tag,
  output logic         lk1_rsp_valid,
  output logic [2:0]   lk1_rsp_status,
  output logic [7:0]   lk1_rsp_tag,
  output logic [44:0]  lk1_rsp_data,
  output logic [31:0]  lk1_rsp_epoch,

  // WALKER FILL
  input  logic         wf_valid,
  output logic         wf_ready,
  input  logic [1:0]   wf_target,
  input  logic [63:0]  wf_iova,
  input  logic [15:0]  wf_did,
  input  logic [19:0]  wf_pasid,
  input  logic [44:0]  wf_data,
  input  logic [31:0]  wf_epoch,

  // COMMAND AND COMPLETION LINKS
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [31:0]  cpl_data,

  // REGISTER RING
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [31:0]  ring_out_data
);

  import iotlb_pkg::*;

  // RESETS
  logic core_rst;
  logic ring_rst;

  reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (core_rst)
  );

  reset_sync u_ring_reset (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  // Chains are stitched in the netlist.
  assign scan_out = '0;

  // LOOKUP PORTS
  logic [3:0]       lk0_bank_request;
  logic [7:0]       lk0_set;
  logic [7:0]       lk0_nwc_set;
  logic [44:0]      lk0_vpn;
  logic [15:0]      lk0_did;
  logic [19:0]      lk0_pasid;
  logic [7:0]       lk0_tag;
  logic             lk0_fault;
  logic [3:0]       lk0_grant;
  logic             lk0_accepted;
  logic [3:0]       lk1_bank_request;
  logic [7:0]       lk1_set;
  logic [7:0]       lk1_nwc_set;
  logic [44:0]      lk1_vpn;
  logic [15:0]      lk1_did;
  logic [19:0]      lk1_pasid;
  logic [7:0]       lk1_tag;
  logic             lk1_fault;
  logic [3:0]       lk1_grant;
  logic             lk1_accepted;
  logic             init_busy;
  logic [7:0]       init_set;

  logic [3:0]       bank_rsp_valid;
  logic [3:0]       bank_rsp_port;
  logic [3:0][7:0]  bank_rsp_tag;
  logic [3:0][2:0]  bank_rsp_status;
  logic [3:0][44:0] bank_rsp_data;
  logic [3:0][31:0] bank_rsp_epoch;

  lookup_port #(
    .PORT (1'b0)
  ) u_lk0 (
    .clk             (clk),
    .rst             (core_rst),
    .init_busy       (init_busy),
    .req_valid       (lk0_req_valid),
    .req_ready       (lk0_req_ready),
    .req_iova        (lk0_req_iova),
    .req_pasid       (lk0_req_pasid),
    .req_did         (lk0_req_did),
    .req_tag         (lk0_req_tag),
    .accepted        (lk0_accepted),
    .bank_request    (lk0_bank_request),
    .head_set        (lk0_set),
    .head_nwc_set    (lk0_nwc_set),
    .head_vpn        (lk0_vpn),
    .head_did        (lk0_did),
    .head_pasid      (lk0_pasid),
    .head_tag        (lk0_tag),
    .head_fault      (lk0_fault),
    .bank_grant      (lk0_grant),
    .bank_rsp_valid  (bank_rsp_valid),
    .bank_rsp_port   (bank_rsp_port),
    .bank_rsp_tag    (bank_rsp_tag),
    .bank_rsp_status (bank_rsp_status),
    .bank_rsp_data   (bank_rsp_data),
    .bank_rsp_epoch  (bank_rsp_epoch),
    .rsp_valid       (lk0_rsp_valid),
    .rsp_status      (lk0_rsp_status),
    .rsp_tag         (lk0_rsp_tag),
    .rsp_data        (lk0_rsp_data),
    .rsp_epoch       (lk0_rsp_epoch)
  );

  lookup_port #(
    .PORT (1'b1)
  ) u_lk1 (
    .clk             (clk),
    .rst             (core_rst),
    .init_busy       (init_busy),
    .req_valid       (lk1_req_valid),
    .req_ready       (lk1_req_ready),
    .req_iova        (lk1_req_iova),
    .req_pasid       (lk1_req_pasid),
    .req_did         (lk1_req_did),
    .req_tag         (lk1_req_tag),
    .accepted        (lk1_accepted),
    .bank_request    (lk1_bank_request),
    .head_set        (lk1_set),
    .head_nwc_set    (lk1_nwc_set),
    .head_vpn        (lk1_vpn),
    .head_did        (lk1_did),
    .head_pasid      (lk1_pasid),
    .head_tag        (lk1_tag),
    .head_fault      (lk1_fault),
    .bank_grant      (lk1_grant),
    .bank_rsp_valid  (bank_rsp_valid),
    .bank_rsp_port   (bank_rsp_port),
    .bank_rsp_tag    (bank_rsp_tag),
    .bank_rsp_status (bank_rsp_status),
    .bank_rsp_data   (bank_rsp_data),
    .bank_rsp_epoch  (bank_rsp_epoch),
    .rsp_valid       (lk1_rsp_valid),
    .rsp_status      (lk1_rsp_status),
    .rsp_tag         (lk1_rsp_tag),
    .rsp_data        (lk1_rsp_data),
    .rsp_epoch       (lk1_rsp_epoch)
  );

  // INVALIDATION QUEUE
  logic                          queue_valid;
  slot_desc_t                    queue_desc;
  logic                          queue_wait;
  logic [31:0]                   queue_token;
  logic                          queue_pop;
  logic                          cmd_accepted;

  inval_queue u_queue (
    .clk        (clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .init_busy  (init_busy),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .accepted   (cmd_accepted),
    .head_valid (queue_valid),
    .head_desc  (queue_desc),
    .head_wait  (queue_wait),
    .head_token (queue_token),
    .pop        (queue_pop)
  );

  // SWEEP CONTROL
  logic [3:0]                    sweep_request;
  logic [3:0][7:0]               sweep_set;
  logic [3:0]                    sweep_grant;
  logic                          cpl_space;
  logic                          cpl_push;
  logic [31:0]                   cpl_token;
  logic                          slot_activate;
  logic [2:0]                    slot_activate_index;
  slot_desc_t                    slot_activate_desc;
  logic [31:0]                   slot_activate_epoch;
  logic [SWEEP_SLOTS-1:0]        slot_retire;
  logic [SWEEP_SLOTS-1:0]        slot_active;
  logic [SWEEP_SLOTS-1:0]        slot_allocated;
  slot_desc_t [SWEEP_SLOTS-1:0]  slot_desc;
  logic [SWEEP_SLOTS-1:0][31:0]  slot_epoch;
  logic [31:0]                   epoch;

  localparam int LOST_ENTRIES = 4;

  logic [LOST_ENTRIES-1:0]       lost_valid;
  slot_desc_t [LOST_ENTRIES-1:0] lost_desc;
  logic [LOST_ENTRIES-1:0][31:0] lost_epoch;
  logic                          lost_pending_valid;
  slot_desc_t                    lost_pending_desc;
  logic [31:0]                   lost_pending_epoch;
  logic                          floor_valid;
  logic [31:0]                   floor_epoch;

  sweep_ctrl #(
    .SLOTS        (SWEEP_SLOTS),
    .LOST_ENTRIES (LOST_ENTRIES)
  ) u_sweep (
    .clk                 (clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .queue_valid         (queue_valid),
    .queue_desc          (queue_desc),
    .queue_wait          (queue_wait),
    .queue_token         (queue_token),
    .queue_pop           (queue_pop),
    .init_busy           (init_busy),
    .init_set            (init_set),
    .sweep_request       (sweep_request),
    .sweep_set           (sweep_set),
    .sweep_grant         (sweep_grant),
    .cpl_space           (cpl_space),
    .cpl_push            (cpl_push),
    .cpl_token           (cpl_token),
    .slot_activate       (slot_activate),
    .slot_activate_index (slot_activate_index),
    .slot_activate_desc  (slot_activate_desc),
    .slot_activate_epoch (slot_activate_epoch),
    .slot_retire         (slot_retire),
    .slot_active         (slot_active),
    .slot_allocated      (slot_allocated),
    .slot_desc           (slot_desc),
    .slot_epoch          (slot_epoch),
    .epoch               (epoch),
    .lost_valid          (lost_valid),
    .lost_desc           (lost_desc),
    .lost_epoch          (lost_epoch),
    .lost_pending_valid  (lost_pending_valid),
    .lost_pending_desc   (lost_pending_desc),
    .lost_pending_epoch  (lost_pending_epoch),
    .floor_valid         (floor_valid),
    .floor_epoch         (floor_epoch)
  );

  // COMPLETION LINK
  logic cpl_sent;

  completion_port #(
    .DEPTH (SWEEP_SLOTS)
  ) u_cpl (
    .clk        (clk),
    .rst        (core_rst),
    .push       (cpl_push),
    .push_token (cpl_token),
    .space      (cpl_space),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready),
    .cpl_data   (cpl_data),
    .sent       (cpl_sent)
  );

  // WALKER FILLS
  logic [3:0]       fill_bank_request;
  logic [7:0]       fill_set;
  logic [7:0]       fill_nwc_set;
  logic [44:0]      fill_vpn;
  logic [15:0]      fill_did;
  logic [19:0]      fill_pasid;
  logic [1:0]       fill_target;
  logic [44:0]      fill_data;
  logic [3:0]       fill_grant;
  logic             fill_written;
  logic             fill_dropped;

  fill_port #(
    .SLOTS        (SWEEP_SLOTS),
    .LOST_ENTRIES (LOST_ENTRIES)
  ) u_fill (
    .clk            (clk),
    .rst            (core_rst),
    .init_busy      (init_busy),
    .wf_valid       (wf_valid),
    .wf_ready       (wf_ready),
    .wf_target      (wf_target),
    .wf_iova        (wf_iova),
    .wf_did         (wf_did),
    .wf_pasid       (wf_pasid),
    .wf_data        (wf_data),
    .wf_epoch       (wf_epoch),
    .slot_active    (slot_active),
    .slot_allocated (slot_allocated),
    .slot_desc      (slot_desc),
    .slot_epoch     (slot_epoch),
    .epoch          (epoch),
    .lost_valid     (lost_valid),
    .lost_desc      (lost_desc),
    .lost_epoch     (lost_epoch),
    .lost_pending_valid (lost_pending_valid),
    .lost_pending_desc  (lost_pending_desc),
    .lost_pending_epoch (lost_pending_epoch),
    .floor_valid    (floor_valid),
    .floor_epoch    (floor_epoch),
    .slot_activate  (slot_activate),
    .bank_request   (fill_bank_request),
    .head_set       (fill_set),
    .head_nwc_set   (fill_nwc_set),
    .head_vpn       (fill_vpn),
    .head_did       (fill_did),
    .head_pasid     (fill_pasid),
    .head_target    (fill_target),
    .head_data      (fill_data),
    .bank_grant     (fill_grant),
    .written        (fill_written),
    .dropped        (fill_dropped)
  );

  // BANK ARBITERS
  logic [3:0]       bank_req_valid;
  logic [3:0][2:0]  bank_req_kind;
  logic [3:0]       bank_req_port;
  logic [3:0][7:0]  bank_req_tag;
  logic [3:0]       bank_req_fault;
  logic [3:0][7:0]  bank_req_set;
  logic [3:0][7:0]  bank_req_nwc_set;
  logic [3:0][44:0] bank_req_vpn;
  logic [3:0][15:0] bank_req_did;
  logic [3:0][19:0] bank_req_pasid;
  logic [3:0][1:0]  bank_req_target;
  logic [3:0][44:0] bank_req_data;

  bank_arbiter u_arb0 (
    .clk           (clk),
    .rst           (core_rst),
    .init_busy     (init_busy),
    .init_set      (init_set),
    .lk0_request   (lk0_bank_request[0]),
    .lk0_set       (lk0_set),
    .lk0_nwc_set   (lk0_nwc_set),
    .lk0_vpn       (lk0_vpn),
    .lk0_did       (lk0_did),
    .lk0_pasid     (lk0_pasid),
    .lk0_tag       (lk0_tag),
    .lk0_fault     (lk0_fault),
    .lk0_grant     (lk0_grant[0]),
    .lk1_request   (lk1_bank_request[0]),
    .lk1_set       (lk1_set),
    .lk1_nwc_set   (lk1_nwc_set),
    .lk1_vpn       (lk1_vpn),
    .lk1_did       (lk1_did),
    .lk1_pasid     (lk1_pasid),
    .lk1_tag       (lk1_tag),
    .lk1_fault     (lk1_fault),
    .lk1_grant     (lk1_grant[0]),
    .fill_request  (fill_bank_request[0]),
    .fill_set      (fill_set),
    .fill_nwc_set  (fill_nwc_set),
    .fill_vpn      (fill_vpn),
    .fill_did      (fill_did),
    .fill_pasid    (fill_pasid),
    .fill_target   (fill_target),
    .fill_data     (fill_data),
    .fill_grant    (fill_grant[0]),
    .sweep_request (sweep_request[0]),
    .sweep_set     (sweep_set[0]),
    .sweep_grant   (sweep_grant[0]),
    .req_valid     (bank_req_valid[0]),
    .req_kind      (bank_req_kind[0]),
    .req_port      (bank_req_port[0]),
    .req_tag       (bank_req_tag[0]),
    .req_fault     (bank_req_fault[0]),
    .req_set       (bank_req_set[0]),
    .req_nwc_set   (bank_req_nwc_set[0]),
    .req_vpn       (bank_req_vpn[0]),
    .req_did       (bank_req_did[0]),
    .req_pasid     (bank_req_pasid[0]),
    .req_target    (bank_req_target[0]),
    .req_data      (bank_req_data[0])
  );

  bank_arbiter u_arb1 (
    .clk           (clk),
    .rst           (core_rst),
    .init_busy     (init_busy),
    .init_set      (init_set),
    .lk0_request   (lk0_bank_request[1]),
    .lk0_set       (lk0_set),
    .lk0_nwc_set   (lk0_nwc_set),
    .lk0_vpn       (lk0_vpn),
    .lk0_did       (lk0_did),
    .lk0_pasid     (lk0_pasid),
    .lk0_tag       (lk0_tag),
    .lk0_fault     (lk0_fault),
    .lk0_grant     (lk0_grant[1]),
    .lk1_request   (lk1_bank_request[1]),
    .lk1_set       (lk1_set),
    .lk1_nwc_set   (lk1_nwc_set),
    .lk1_vpn       (lk1_vpn),
    .lk1_did       (lk1_did),
    .lk1_pasid     (lk1_pasid),
    .lk1_tag       (lk1_tag),
    .lk1_fault     (lk1_fault),
    .lk1_grant     (lk1_grant[1]),
    .fill_request  (fill_bank_request[1]),
    .fill_set      (fill_set),
    .fill_nwc_set  (fill_nwc_set),
    .fill_vpn      (fill_vpn),
    .fill_did      (fill_did),
    .fill_pasid    (fill_pasid),
    .fill_target   (fill_target),
    .fill_data     (fill_data),
    .fill_grant    (fill_grant[1]),
    .sweep_request (sweep_request[1]),
    .sweep_set     (sweep_set[1]),
    .sweep_grant   (sweep_grant[1]),
    .req_valid     (bank_req_valid[1]),
    .req_kind      (bank_req_kind[1]),
    .req_port      (bank_req_port[1]),
    .req_tag       (bank_req_tag[1]),
    .req_fault     (bank_req_fault[1]),
    .req_set       (bank_req_set[1]),
    .req_nwc_set   (bank_req_nwc_set[1]),
    .req_vpn       (bank_req_vpn[1]),
    .req_did       (bank_req_did[1]),
    .req_pasid     (bank_req_pasid[1]),
    .req_target    (bank_req_target[1]),
    .req_data      (bank_req_data[1])
  );

  bank_arbiter u_arb2 (
    .clk           (clk),
    .rst           (core_rst),
    .init_busy     (init_busy),
    .init_set      (init_set),
    .lk0_request   (lk0_bank_request[2]),
    .lk0_set       (lk0_set),
    .lk0_nwc_set   (lk0_nwc_set),
    .lk0_vpn       (lk0_vpn),
    .lk0_did       (lk0_did),
    .lk0_pasid     (lk0_pasid),
    .lk0_tag       (lk0_tag),
    .lk0_fault     (lk0_fault),
    .lk0_grant     (lk0_grant[2]),
    .lk1_request   (lk1_bank_request[2]),
    .lk1_set       (lk1_set),
    .lk1_nwc_set   (lk1_nwc_set),
    .lk1_vpn       (lk1_vpn),
    .lk1_did       (lk1_did),
    .lk1_pasid     (lk1_pasid),
    .lk1_tag       (lk1_tag),
    .lk1_fault     (lk1_fault),
    .lk1_grant     (lk1_grant[2]),
    .fill_request  (fill_bank_request[2]),
    .fill_set      (fill_set),
    .fill_nwc_set  (fill_nwc_set),
    .fill_vpn      (fill_vpn),
    .fill_did      (fill_did),
    .fill_pasid    (fill_pasid),
    .fill_target   (fill_target),
    .fill_data     (fill_data),
    .fill_grant    (fill_grant[2]),
    .sweep_request (sweep_request[2]),
    .sweep_set     (sweep_set[2]),
    .sweep_grant   (sweep_grant[2]),
    .req_valid     (bank_req_valid[2]),
    .req_kind      (bank_req_kind[2]),
    .req_port      (bank_req_port[2]),
    .req_tag       (bank_req_tag[2]),
    .req_fault     (bank_req_fault[2]),
    .req_set       (bank_req_set[2]),
    .req_nwc_set   (bank_req_nwc_set[2]),
    .req_vpn       (bank_req_vpn[2]),
    .req_did       (bank_req_did[2]),
    .req_pasid     (bank_req_pasid[2]),
    .req_target    (bank_req_target[2]),
    .req_data      (bank_req_data[2])
  );

  bank_arbiter u_arb3 (
    .clk           (clk),
    .rst           (core_rst),
    .init_busy     (init_busy),
    .init_set      (init_set),
    .lk0_request   (lk0_bank_request[3]),
    .lk0_set       (lk0_set),
    .lk0_nwc_set   (lk0_nwc_set),
    .lk0_vpn       (lk0_vpn),
    .lk0_did       (lk0_did),
    .lk0_pasid     (lk0_pasid),
    .lk0_tag       (lk0_tag),
    .lk0_fault     (lk0_fault),
    .lk0_grant     (lk0_grant[3]),
    .lk1_request   (lk1_bank_request[3]),
    .lk1_set       (lk1_set),
    .lk1_nwc_set   (lk1_nwc_set),
    .lk1_vpn       (lk1_vpn),
    .lk1_did       (lk1_did),
    .lk1_pasid     (lk1_pasid),
    .lk1_tag       (lk1_tag),
    .lk1_fault     (lk1_fault),
    .lk1_grant     (lk1_grant[3]),
    .fill_request  (fill_bank_request[3]),
    .fill_set      (fill_set),
    .fill_nwc_set  (fill_nwc_set),
    .fill_vpn      (fill_vpn),
    .fill_did      (fill_did),
    .fill_pasid    (fill_pasid),
    .fill_target   (fill_target),
    .fill_data     (fill_data),
    .fill_grant    (fill_grant[3]),
    .sweep_request (sweep_request[3]),
    .sweep_set     (sweep_set[3]),
    .sweep_grant   (sweep_grant[3]),
    .req_valid     (bank_req_valid[3]),
    .req_kind      (bank_req_kind[3]),
    .req_port      (bank_req_port[3]),
    .req_tag       (bank_req_tag[3]),
    .req_fault     (bank_req_fault[3]),
    .req_set       (bank_req_set[3]),
    .req_nwc_set   (bank_req_nwc_set[3]),
    .req_vpn       (bank_req_vpn[3]),
    .req_did       (bank_req_did[3]),
    .req_pasid     (bank_req_pasid[3]),
    .req_target    (bank_req_target[3]),
    .req_data      (bank_req_data[3])
  );

  // BANKS
  tlb_bank #(
    .SLOTS (SWEEP_SLOTS)
  ) u_bank0 (
    .clk                 (clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .req_valid           (bank_req_valid[0]),
    .req_kind            (bank_req_kind[0]),
    .req_port            (bank_req_port[0]),
    .req_tag             (bank_req_tag[0]),
    .req_fault           (bank_req_fault[0]),
    .req_set             (bank_req_set[0]),
    .req_nwc_set         (bank_req_nwc_set[0]),
    .req_vpn             (bank_req_vpn[0]),
    .req_did             (bank_req_did[0]),
    .req_pasid           (bank_req_pasid[0]),
    .req_target          (bank_req_target[0]),
    .req_data            (bank_req_data[0]),
    .slot_activate       (slot_activate),
    .slot_activate_index (slot_activate_index),
    .slot_activate_desc  (slot_activate_desc),
    .slot_activate_epoch (slot_activate_epoch),
    .slot_retire         (slot_retire),
    .rsp_valid           (bank_rsp_valid[0]),
    .rsp_port            (bank_rsp_port[0]),
    .rsp_tag             (bank_rsp_tag[0]),
    .rsp_status          (bank_rsp_status[0]),
    .rsp_data            (bank_rsp_data[0]),
    .rsp_epoch           (bank_rsp_epoch[0])
  );

  tlb_bank #(
    .SLOTS (SWEEP_SLOTS)
  ) u_bank1 (
    .clk                 (clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .req_valid           (bank_req_valid[1]),
    .req_kind            (bank_req_kind[1]),
    .req_port            (bank_req_port[1]),
    .req_tag             (bank_req_tag[1]),
    .req_fault           (bank_req_fault[1]),
    .req_set             (bank_req_set[1]),
    .req_nwc_set         (bank_req_nwc_set[1]),
    .req_vpn             (bank_req_vpn[1]),
    .req_did             (bank_req_did[1]),
    .req_pasid           (bank_req_pasid[1]),
    .req_target          (bank_req_target[1]),
    .req_data            (bank_req_data[1]),
    .slot_activate       (slot_activate),
    .slot_activate_index (slot_activate_index),
    .slot_activate_desc  (slot_activate_desc),
    .slot_activate_epoch (slot_activate_epoch),
    .slot_retire         (slot_retire),
    .rsp_valid           (bank_rsp_valid[1]),
    .rsp_port            (bank_rsp_port[1]),
    .rsp_tag             (bank_rsp_tag[1]),
    .rsp_status          (bank_rsp_status[1]),
    .rsp_data            (bank_rsp_data[1]),
    .rsp_epoch           (bank_rsp_epoch[1])
  );

  tlb_bank #(
    .SLOTS (SWEEP_SLOTS)
  ) u_bank2 (
    .clk                 (clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .req_valid           (bank_req_valid[2]),
    .req_kind            (bank_req_kind[2]),
    .req_port            (bank_req_port[2]),
    .req_tag             (bank_req_tag[2]),
    .req_fault           (bank_req_fault[2]),
    .req_set             (bank_req_set[2]),
    .req_nwc_set         (bank_req_nwc_set[2]),
    .req_vpn             (bank_req_vpn[2]),
    .req_did             (bank_req_did[2]),
    .req_pasid           (bank_req_pasid[2]),
    .req_target          (bank_req_target[2]),
    .req_data            (bank_req_data[2]),
    .slot_activate       (slot_activate),
    .slot_activate_index (slot_activate_index),
    .slot_activate_desc  (slot_activate_desc),
    .slot_activate_epoch (slot_activate_epoch),
    .slot_retire         (slot_retire),
    .rsp_valid           (bank_rsp_valid[2]),
    .rsp_port            (bank_rsp_port[2]),
    .rsp_tag             (bank_rsp_tag[2]),
    .rsp_status          (bank_rsp_status[2]),
    .rsp_data            (bank_rsp_data[2]),
    .rsp_epoch           (bank_rsp_epoch[2])
  );

  tlb_bank #(
    .SLOTS (SWEEP_SLOTS)
  ) u_bank3 (
    .clk                 (clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .req_valid           (bank_req_valid[3]),
    .req_kind            (bank_req_kind[3]),
    .req_port            (bank_req_port[3]),
    .req_tag             (bank_req_tag[3]),
    .req_fault           (bank_req_fault[3]),
    .req_set             (bank_req_set[3]),
    .req_nwc_set         (bank_req_nwc_set[3]),
    .req_vpn             (bank_req_vpn[3]),
    .req_did             (bank_req_did[3]),
    .req_pasid           (bank_req_pasid[3]),
    .req_target          (bank_req_target[3]),
    .req_data            (bank_req_data[3]),
    .slot_activate       (slot_activate),
    .slot_activate_index (slot_activate_index),
    .slot_activate_desc  (slot_activate_desc),
    .slot_activate_epoch (slot_activate_epoch),
    .slot_retire         (slot_retire),
    .rsp_valid           (bank_rsp_valid[3]),
    .rsp_port            (bank_rsp_port[3]),
    .rsp_tag             (bank_rsp_tag[3]),
    .rsp_status          (bank_rsp_status[3]),
    .rsp_data            (bank_rsp_data[3]),
    .rsp_epoch           (bank_rsp_epoch[3])
  );

  // EVENT COUNTERS
  // Events are registered here, so the late handshakes of the ports do not
  // reach the counter adders in the same cycle.
  logic        lk0_hit;
  logic        lk1_hit;
  logic        lk0_fault_rsp;
  logic        lk1_fault_rsp;
  logic        lk0_other;
  logic        lk1_other;
  logic [3:0][1:0] lookup_events;   // counters 0 to 3, two ports
  logic [3:0][1:0] lookup_events_q;
  logic [3:0]      other_events;    // counters 4 to 7, one a cycle
  logic [3:0]      other_events_q;
  logic [15:0]     event_inc;

  assign lk0_hit = lk0_rsp_valid & (lk0_rsp_status == ST_HIT);
  assign lk1_hit = lk1_rsp_valid & (lk1_rsp_status == ST_HIT);
  assign lk0_fault_rsp = lk0_rsp_valid & (lk0_rsp_status == ST_FAULT);
  assign lk1_fault_rsp = lk1_rsp_valid & (lk1_rsp_status == ST_FAULT);
  assign lk0_other = lk0_rsp_valid & ~lk0_hit & ~lk0_fault_rsp;
  assign lk1_other = lk1_rsp_valid & ~lk1_hit & ~lk1_fault_rsp;

  assign lookup_events[0] = {lk0_accepted & lk1_accepted, lk0_accepted ^ lk1_accepted};
  assign lookup_events[1] = {lk0_hit & lk1_hit, lk0_hit ^ lk1_hit};
  assign lookup_events[2] = {lk0_other & lk1_other, lk0_other ^ lk1_other};
  assign lookup_events[3] = {lk0_fault_rsp & lk1_fault_rsp, lk0_fault_rsp ^ lk1_fault_rsp};
  assign other_events = {cpl_sent, cmd_accepted, fill_dropped, fill_written};

  always_ff @(posedge clk)
    if (core_rst) begin
      lookup_events_q <= '0;
      other_events_q <= '0;
    end else begin
      lookup_events_q <= lookup_events;
      other_events_q <= other_events;
    end

  assign event_inc[7:0] = lookup_events_q;
  assign event_inc[9:8] = {1'b0, other_events_q[0]};
  assign event_inc[11:10] = {1'b0, other_events_q[1]};
  assign event_inc[13:12] = {1'b0, other_events_q[2]};
  assign event_inc[15:14] = {1'b0, other_events_q[3]};

  logic        ring_count_enable;
  logic        ring_req;
  logic        ring_req_clear;
  logic [2:0]  ring_req_index;
  logic        core_ack;
  logic [31:0] core_snapshot;

  event_counters u_counters (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .event_inc         (event_inc),
    .ring_count_enable (ring_count_enable),
    .ring_req          (ring_req),
    .ring_req_clear    (ring_req_clear),
    .ring_req_index    (ring_req_index),
    .core_ack          (core_ack),
    .core_snapshot     (core_snapshot)
  );

  // REGISTER RING
  ring_node u_ring (
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .ring_in_valid     (ring_in_valid),
    .ring_in_ready     (ring_in_ready),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_ready    (ring_out_ready),
    .ring_out_data     (ring_out_data),
    .ring_count_enable (ring_count_enable),
    .ring_req          (ring_req),
    .ring_req_clear    (ring_req_clear),
    .ring_req_index    (ring_req_index),
    .core_ack          (core_ack),
    .core_snapshot     (core_snapshot),
    .core_in_reset     (core_rst)
  );

endmodule
