// Range match of one cache entry against one invalidation slot.
module slot_matcher (
  input  logic                  slot_active,
  input  iotlb_pkg::slot_desc_t slot,
  input  logic                  valid,
  input  logic [1:0]            size,
  input  logic [15:0]           did,
  input  logic [19:0]           pasid,
  input  logic [44:0]           vpn,
  output logic                  match
);

  logic [44:0] range_keep;        // page-number bits at or above the range size
  logic [44:0] page_differ;
  logic        upper_differ;
  logic        middle_differ;
  logic        lower_differ;
  logic        page_overlap;
  logic        did_equal;
  logic        pasid_equal;

  // RANGE MASK
  // The mask comes from the slot register alone, so it is settled long
  // before the macro's read data arrives.
  for (genvar i = 0; i < 45; i++) begin : g_range_keep
    assign range_keep[i] = slot.size_log2 <= 6'(i);
  end

  // PAGE OVERLAP
  // The entry's own size drops the bits below 2 MB or 1 GB late, after the
  // three partial reductions, to keep the read data's path short.
  assign page_differ = (vpn ^ slot.base) & range_keep;
  assign upper_differ = |page_differ[44:18];
  assign middle_differ = |page_differ[17:9];
  assign lower_differ = |page_differ[8:0];
  assign page_overlap = ~upper_differ & (~middle_differ | size[1]) & (~lower_differ | size[1] | size[0]);

  // DOMAIN AND PASID
  assign did_equal = did == slot.did;
  assign pasid_equal = pasid == slot.pasid;

  assign match = slot_active & valid & did_equal & (slot.global_match | pasid_equal) & page_overlap;

endmodule
