// One grant a cycle for a bank among init, lookups, fills and sweep reads.
module bank_arbiter (
  input  logic        clk,
  input  logic        rst,

  // INIT
  input  logic        init_busy,
  input  logic [7:0]  init_set,

  // LOOKUP PORT 0
  input  logic        lk0_request,
  input  logic [7:0]  lk0_set,
  input  logic [7:0]  lk0_nwc_set,
  input  logic [44:0] lk0_vpn,
  input  logic [15:0] lk0_did,
  input  logic [19:0] lk0_pasid,
  input  logic [7:0]  lk0_tag,
  input  logic        lk0_fault,
  output logic        lk0_grant,

  // LOOKUP PORT 1
  input  logic        lk1_request,
  input  logic [7:0]  lk1_set,
  input  logic [7:0]  lk1_nwc_set,
  input  logic [44:0] lk1_vpn,
  input  logic [15:0] lk1_did,
  input  logic [19:0] lk1_pasid,
  input  logic [7:0]  lk1_tag,
  input  logic        lk1_fault,
  output logic        lk1_grant,

  // FILL
  input  logic        fill_request,
  input  logic [7:0]  fill_set,
  input  logic [7:0]  fill_nwc_set,
  input  logic [44:0] fill_vpn,
  input  logic [15:0] fill_did,
  input  logic [19:0] fill_pasid,
  input  logic [1:0]  fill_target,
  input  logic [44:0] fill_data,
  output logic        fill_grant,

  // SWEEP READ
  input  logic        sweep_request,
  input  logic [7:0]  sweep_set,
  output logic        sweep_grant,

  // BANK REQUEST
  output logic        req_valid,
  output logic [2:0]  req_kind,
  output logic        req_port,
  output logic [7:0]  req_tag,
  output logic        req_fault,
  output logic [7:0]  req_set,
  output logic [7:0]  req_nwc_set,
  output logic [44:0] req_vpn,
  output logic [15:0] req_did,
  output logic [19:0] req_pasid,
  output logic [1:0]  req_target,
  output logic [44:0] req_data
);

  logic [2:0] reserve_pipe;       // sweep grants of the last three cycles
  logic       reserved;
  logic       grantable;
  logic [1:0] fill_losses;        // saturates at 2
  logic [1:0] sweep_losses;
  logic       favour_lk1;
  logic       urgent_fill;
  logic       urgent_sweep;
  logic       lookup_request;
  logic       lookup_grant;
  logic       lk0_first;
  logic       init_grant;

  // GRANT
  // The cycle three after a sweep read belongs to that read's clear, which
  // the bank issues itself, so nothing is granted in it.
  assign reserved = reserve_pipe[2];
  assign grantable = ~init_busy & ~reserved;
  assign init_grant = init_busy;

  assign urgent_fill = fill_request & fill_losses[1];
  assign urgent_sweep = sweep_request & sweep_losses[1];
  assign lookup_request = lk0_request | lk1_request;

  assign fill_grant = grantable & fill_request & (fill_losses[1] | (~urgent_sweep & ~lookup_request));
  assign sweep_grant = grantable & sweep_request & ~urgent_fill & (sweep_losses[1] | (~lookup_request & ~fill_request));
  assign lookup_grant = grantable & lookup_request & ~urgent_fill & ~urgent_sweep;

  assign lk0_first = lk0_request & (~lk1_request | ~favour_lk1);
  assign lk0_grant = lookup_grant & lk0_first;
  assign lk1_grant = lookup_grant & ~lk0_first;

  // RESERVED CYCLES
  always_ff @(posedge clk)
    if (rst)
      reserve_pipe <= '0;
    else
      reserve_pipe <= {reserve_pipe[1:0], sweep_grant};

  // STARVATION COUNTERS
  always_ff @(posedge clk)
    if (rst)
      fill_losses <= '0;
    else if (fill_grant)
      fill_losses <= '0;
    else if (grantable & fill_request & ~fill_losses[1])
      fill_losses <= fill_losses + 2'd1;

  always_ff @(posedge clk)
    if (rst)
      sweep_losses <= '0;
    else if (sweep_grant)
      sweep_losses <= '0;
    else if (grantable & sweep_request & ~sweep_losses[1])
      sweep_losses <= sweep_losses + 2'd1;

  // PORT FAIRNESS
  // Only a cycle in which both ports ask and a lookup is granted counts as a
  // conflict between them.
  always_ff @(posedge clk)
    if (rst)
      favour_lk1 <= 1'b0;
    else if (lookup_grant & lk0_request & lk1_request)
      favour_lk1 <= lk0_first;

  // REQUEST BUS
  assign req_valid = init_grant | lookup_grant | fill_grant | sweep_grant;
  assign req_kind[0] = init_grant | fill_grant;
  assign req_kind[1] = lookup_grant | fill_grant;
  assign req_kind[2] = sweep_grant;
  assign req_port = lk1_grant;
  assign req_tag = ({8{lk0_grant}} & lk0_tag) | ({8{lk1_grant}} & lk1_tag);
  assign req_fault = (lk0_grant & lk0_fault) | (lk1_grant & lk1_fault);
  assign req_set = ({8{init_grant}} & init_set) | ({8{lk0_grant}} & lk0_set) | ({8{lk1_grant}} & lk1_set) | ({8{fill_grant}} & fill_set) | ({8{sweep_grant}} & sweep_set);
  assign req_nwc_set = ({8{lk0_grant}} & lk0_nwc_set) | ({8{lk1_grant}} & lk1_nwc_set) | ({8{fill_grant}} & fill_nwc_set);
  assign req_vpn = ({45{lk0_grant}} & lk0_vpn) | ({45{lk1_grant}} & lk1_vpn) | ({45{fill_grant}} & fill_vpn);
  assign req_did = ({16{lk0_grant}} & lk0_did) | ({16{lk1_grant}} & lk1_did) | ({16{fill_grant}} & fill_did);
  assign req_pasid = ({20{lk0_grant}} & lk0_pasid) | ({20{lk1_grant}} & lk1_pasid) | ({20{fill_grant}} & fill_pasid);
  assign req_target = {2{fill_grant}} & fill_target;
  assign req_data = {45{fill_grant}} & fill_data;

  // ASSERTIONS
  one_grant: assert property (@(posedge clk) disable iff (rst) $onehot0({init_grant, lk0_grant, lk1_grant, fill_grant, sweep_grant}));
  reserved_idle: assert property (@(posedge clk) disable iff (rst) reserved |-> !req_valid);
  init_alone: assert property (@(posedge clk) disable iff (rst) init_busy |-> !(lk0_grant | lk1_grant | fill_grant | sweep_grant));

endmodule
