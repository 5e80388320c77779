// Lookup request port: skid buffer, bank hash and response register.
module lookup_port #(
  parameter logic PORT = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             init_busy,

  // REQUEST PINS
  input  logic             req_valid,
  output logic             req_ready,
  input  logic [63:0]      req_iova,
  input  logic [19:0]      req_pasid,
  input  logic [15:0]      req_did,
  input  logic [7:0]       req_tag,
  output logic             accepted,

  // BANK ARBITERS
  output logic [3:0]       bank_request,
  output logic [7:0]       head_set,
  output logic [7:0]       head_nwc_set,
  output logic [44:0]      head_vpn,
  output logic [15:0]      head_did,
  output logic [19:0]      head_pasid,
  output logic [7:0]       head_tag,
  output logic             head_fault,
  input  logic [3:0]       bank_grant,

  // BANK RESPONSES
  input  logic [3:0]       bank_rsp_valid,
  input  logic [3:0]       bank_rsp_port,
  input  logic [3:0][7:0]  bank_rsp_tag,
  input  logic [3:0][2:0]  bank_rsp_status,
  input  logic [3:0][44:0] bank_rsp_data,
  input  logic [3:0][31:0] bank_rsp_epoch,

  // RESPONSE PINS
  output logic             rsp_valid,
  output logic [2:0]       rsp_status,
  output logic [7:0]       rsp_tag,
  output logic [44:0]      rsp_data,
  output logic [31:0]      rsp_epoch
);

  typedef struct packed {
    logic [7:0]  set;
    logic [7:0]  nwc_set;
    logic [44:0] vpn;
    logic [15:0] did;
    logic [19:0] pasid;
    logic [7:0]  tag;
    logic        fault;
  } request_t;

  request_t    incoming;
  request_t    head;
  request_t    skid;
  logic [1:0]  incoming_bank;
  logic [1:0]  head_bank;
  logic [1:0]  skid_bank;
  logic        head_valid;
  logic        skid_valid;
  logic        skid_valid_next;
  logic        ready_q;
  logic        push;
  logic        pop;
  logic        head_free;
  logic        head_load;
  logic        skid_load;

  // HASH AND CANONICAL CHECK
  assign incoming.vpn = req_iova[56:12];
  assign incoming.did = req_did;
  assign incoming.pasid = req_pasid;
  assign incoming.tag = req_tag;
  assign incoming.fault = (req_iova[63:57] != {7{req_iova[56]}});

  page_hash u_hash (
    .vpn         (incoming.vpn),
    .bank        (incoming_bank),
    .set         (incoming.set),
    .nwc_set     (incoming.nwc_set)
  );

  // HANDSHAKE
  assign req_ready = ready_q & ~rst;
  assign push = req_valid & req_ready;
  assign pop = |bank_grant;
  assign accepted = push;

  // SKID BUFFER
  // The buffer is never full when ready is high, so a push always finds the
  // head or the skid entry free. The bank is kept as an index and decoded
  // behind the register, to keep the hash path from the pins short.
  assign head_free = ~head_valid | pop;
  assign head_load = head_free & (skid_valid | push);
  assign skid_load = push & head_valid & ~pop;
  assign skid_valid_next = ~pop & (skid_valid | skid_load);

  always_ff @(posedge clk)
    if (rst)
      head_valid <= 1'b0;
    else if (head_free)
      head_valid <= skid_valid | push;

  always_ff @(posedge clk)
    if (head_load) begin
      head <= skid_valid ? skid : incoming;
      head_bank <= skid_valid ? skid_bank : incoming_bank;
    end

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

  // ARBITER REQUEST
  assign bank_request = {4{head_valid}} & (4'b0001 << head_bank);
  assign head_set = head.set;
  assign head_nwc_set = head.nwc_set;
  assign head_vpn = head.vpn;
  assign head_did = head.did;
  assign head_pasid = head.pasid;
  assign head_tag = head.tag;
  assign head_fault = head.fault;

  // RESPONSE SELECT
  // A port has at most one grant a cycle and every lookup takes the same
  // latency, so at most one bank answers this port in a cycle.
  logic [3:0]  rsp_select;
  logic        rsp_valid_q;
  logic [2:0]  status_any;
  logic [7:0]  tag_any;
  logic [44:0] data_any;
  logic [31:0] epoch_any;

  always_comb begin
    status_any = '0;
    tag_any = '0;
    data_any = '0;
    epoch_any = '0;
    for (int b = 0; b < 4; b++) begin
      rsp_select[b] = bank_rsp_valid[b] & (bank_rsp_port[b] == PORT);
      status_any = status_any | ({3{rsp_select[b]}} & bank_rsp_status[b]);
      tag_any = tag_any | ({8{rsp_select[b]}} & bank_rsp_tag[b]);
      data_any = data_any | ({45{rsp_select[b]}} & bank_rsp_data[b]);
      epoch_any = epoch_any | ({32{rsp_select[b]}} & bank_rsp_epoch[b]);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk)
    if (rst)
      rsp_valid_q <= 1'b0;
    else
      rsp_valid_q <= |rsp_select;

  always_ff @(posedge clk) begin
    rsp_status <= status_any;
    rsp_tag <= tag_any;
    rsp_data <= data_any;
    rsp_epoch <= epoch_any;
  end

  assign rsp_valid = rsp_valid_q & ~rst;

  // ASSERTIONS
  one_response: assert property (@(posedge clk) disable iff (rst) $onehot0(rsp_select));
  one_grant: assert property (@(posedge clk) disable iff (rst) $onehot0(bank_grant));
  grant_requested: assert property (@(posedge clk) disable iff (rst) (bank_grant & ~bank_request) == 4'b0);
  no_push_when_full: assert property (@(posedge clk) disable iff (rst) push |-> !skid_valid);
  no_accept_in_reset: assert property (@(posedge clk) rst |-> !push);
  no_response_in_reset: assert property (@(posedge clk) rst |-> !rsp_valid);

endmodule
