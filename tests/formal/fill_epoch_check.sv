// Fill-drop rule of the fill port against the modular epoch order.
module fill_epoch_check (
  input logic        clk,
  input logic        wf_valid,
  input logic [1:0]  wf_target,
  input logic [63:0] wf_iova,
  input logic [15:0] wf_did,
  input logic [19:0] wf_pasid,
  input logic [44:0] wf_data,
  input logic [31:0] wf_epoch,
  input logic [1:0]  slot_active,
  input logic [1:0]  slot_allocated,
  input logic [175:0] slot_desc,
  input logic [63:0] slot_epoch,
  input logic [31:0] epoch,
  input logic        lost_valid,
  input logic [87:0] lost_desc,
  input logic [31:0] lost_epoch,
  input logic        lost_pending_valid,
  input logic [87:0] lost_pending_desc,
  input logic [31:0] lost_pending_epoch,
  input logic        floor_valid,
  input logic [31:0] floor_epoch,
  input logic        slot_activate,
  input logic [3:0]  bank_grant
);

  // The proof script builds the fill port with one record entry. Every entry
  // has the same matcher and order, so one entry beside the input register
  // and the floor takes each term of clauses 4 and 5, at a fraction of the
  // proof time of the full record.
  localparam int SLOTS = 2;
  localparam int DESC_W = 88;

  logic         rst;
  logic         wf_ready;
  logic [3:0]   bank_request;
  logic         written;
  logic         dropped;
  logic         drop_now;
  logic [175:0] head;
  logic [3:0]   head_select;

  // The drop decision and the buffered fill are brought out as ports by the
  // proof script, so the rule is checked on the fill port's own logic.
  fill_port u_fill (
    .clk                (clk),
    .rst                (rst),
    .init_busy          (1'b0),
    .wf_valid           (wf_valid),
    .wf_ready           (wf_ready),
    .wf_target          (wf_target),
    .wf_iova            (wf_iova),
    .wf_did             (wf_did),
    .wf_pasid           (wf_pasid),
    .wf_data            (wf_data),
    .wf_epoch           (wf_epoch),
    .slot_active        (slot_active),
    .slot_allocated     (slot_allocated),
    .slot_desc          (slot_desc),
    .slot_epoch         (slot_epoch),
    .epoch              (epoch),
    .lost_valid         (lost_valid),
    .lost_desc          (lost_desc),
    .lost_epoch         (lost_epoch),
    .lost_pending_valid (lost_pending_valid),
    .lost_pending_desc  (lost_pending_desc),
    .lost_pending_epoch (lost_pending_epoch),
    .floor_valid        (floor_valid),
    .floor_epoch        (floor_epoch),
    .slot_activate      (slot_activate),
    .bank_request       (bank_request),
    .head_set           (),
    .head_nwc_set       (),
    .head_vpn           (),
    .head_did           (),
    .head_pasid         (),
    .head_target        (),
    .head_data          (),
    .bank_grant         (bank_grant),
    .written            (written),
    .dropped            (dropped),
    .drop_now           (drop_now),
    .head               (head),
    .head_select        (head_select)
  );

  // BUFFERED FILL
  logic [44:0] fill_vpn;
  logic [15:0] fill_did;
  logic [19:0] fill_pasid;
  logic [1:0]  fill_target;
  logic [44:0] fill_data;
  logic [31:0] fill_epoch;

  assign fill_vpn = head[159:115];
  assign fill_did = head[114:99];
  assign fill_pasid = head[98:79];
  assign fill_target = head[78:77];
  assign fill_data = head[76:32];
  assign fill_epoch = head[31:0];

  // REFERENCE RULE
  function automatic logic after(input logic [31:0] later, input logic [31:0] earlier);
    logic signed [31:0] difference;
    difference = later - earlier;
    after = difference > 0;
  endfunction

  function automatic logic [5:0] entry_log2(input logic [1:0] target, input logic [1:0] size);
    if (target != 2'd0)
      entry_log2 = 6'd9;
    else
      case (size)
        2'd0:    entry_log2 = 6'd0;
        2'd1:    entry_log2 = 6'd9;
        default: entry_log2 = 6'd18;
      endcase
  endfunction

  logic [5:0] fill_log2;

  assign fill_log2 = entry_log2(fill_target, fill_data[44:43]);

  function automatic logic covers(input logic [DESC_W-1:0] desc, input logic [5:0] fill_log2,
                                  input logic [15:0] did, input logic [19:0] pasid, input logic [44:0] vpn);
    logic [5:0]  low;
    logic [44:0] keep;
    low = (desc[42:37] > fill_log2) ? desc[42:37] : fill_log2;
    keep = (low >= 6'd45) ? 45'd0 : ~((45'd1 << low) - 45'd1);
    covers = (desc[36:21] == did) & (desc[0] | desc[20:1] == pasid) & (((vpn ^ desc[87:43]) & keep) == 45'd0);
  endfunction

  logic [SLOTS-1:0] match;
  logic [SLOTS-1:0] newer;
  logic             entry_match;
  logic             pending_match;
  logic             rule;

  for (genvar s = 0; s < SLOTS; s++) begin : gen_reference
    assign match[s] = slot_allocated[s] & covers(slot_desc[s*DESC_W +: DESC_W], fill_log2, fill_did, fill_pasid, fill_vpn);
    assign newer[s] = after(slot_epoch[s*32 +: 32], fill_epoch);
  end

  assign entry_match = lost_valid & covers(lost_desc, fill_log2, fill_did, fill_pasid, fill_vpn);
  assign pending_match = lost_pending_valid & covers(lost_pending_desc, fill_log2, fill_did, fill_pasid, fill_vpn);

  assign rule = (fill_target == 2'd3)
                | after(fill_epoch, epoch)
                | (|(match & slot_active))
                | (|(match & ~slot_active & newer))
                | (entry_match & after(lost_epoch, fill_epoch))
                | (pending_match & after(lost_pending_epoch, fill_epoch))
                | (floor_valid & after(floor_epoch, fill_epoch));

  // RESET
  logic started = 1'b0;

  assign rst = ~started;

  always_ff @(posedge clk)
    started <= 1'b1;

  // ARBITER
  always_comb begin
    assume (started || bank_grant == 4'd0);
    assume ((bank_grant & ~bank_request) == 4'd0);
    assume ((bank_grant & (bank_grant - 4'd1)) == 4'd0);
    assume (!(slot_active & ~slot_allocated));
  end

  // RULE
  always_comb
    if (started && head_select != 4'd0)
      assert (drop_now == rule);

  // CYCLE AFTER A LOSS
  // The merge at the end of a cycle with a lost descriptor waiting can make
  // the rule start to hold, so that cycle's rule is never used.
  logic pending_q = 1'b0;

  always_ff @(posedge clk)
    pending_q <= lost_pending_valid;

  always_comb
    if (started && pending_q)
      assert (bank_request == 4'd0 && !dropped);

  // WRAP CASES
  // A fill from just below the wrap against a matching retained slot or
  // record entry of epoch 0 is dropped, and a fill from 0 against a matching
  // retained slot, or a matching entry and a floor, of epoch 0xFFFF_FFFF is
  // written.
  logic wrap_stale;
  logic wrap_fresh;
  logic wrap_entry_stale;
  logic wrap_entry_fresh;

  assign wrap_stale = fill_epoch == 32'hFFFF_FFFF && epoch == 32'd0 && fill_target == 2'd0
                      && slot_allocated[0] && !slot_active[0] && match[0] && slot_epoch[31:0] == 32'd0;
  assign wrap_fresh = fill_epoch == 32'd0 && epoch == 32'd0 && fill_target == 2'd0
                      && !lost_valid && !lost_pending_valid && !floor_valid
                      && slot_allocated == 2'b01 && match[0] && slot_epoch[31:0] == 32'hFFFF_FFFF;
  assign wrap_entry_stale = fill_epoch == 32'hFFFF_FFFF && epoch == 32'd0 && fill_target == 2'd0
                            && entry_match && lost_epoch == 32'd0;
  assign wrap_entry_fresh = fill_epoch == 32'd0 && epoch == 32'd0 && fill_target == 2'd0
                            && slot_allocated == 2'b00 && !lost_pending_valid
                            && entry_match && lost_epoch == 32'hFFFF_FFFF
                            && floor_valid && floor_epoch == 32'hFFFF_FFFF;

  always_comb
    if (started && head_select != 4'd0) begin
      if (wrap_stale || wrap_entry_stale)
        assert (drop_now);
      if ((wrap_fresh && !slot_active[0]) || wrap_entry_fresh)
        assert (!drop_now);
      cover (wrap_stale && dropped);
      cover (wrap_fresh && !slot_active[0] && written);
      cover (wrap_entry_stale && dropped);
      cover (wrap_entry_fresh && written);
    end

endmodule
