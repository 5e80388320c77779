// One cache way with its SRAM, tag compare, slot matchers and e3 registers.
module tlb_way #(
  parameter int SLOTS = 6,
  parameter bit WALK  = 1'b0            // walk-cache way: the tag leaves out VPN[8:0]
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // SRAM ACCESS (e2)
  input  logic                              ce,
  input  logic                              we,
  input  logic [7:0]                        addr,
  input  logic [127:0]                      wdata,

  // LOOKUP AND SLOT COPY (e2 TO e3)
  input  logic                              capture,    // a read is in flight
  input  logic [44:0]                       vpn,
  input  logic [15:0]                       did,
  input  logic [19:0]                       pasid,
  input  logic [SLOTS-1:0]                  slot_active,
  input  iotlb_pkg::slot_desc_t [SLOTS-1:0] slot_desc,

  // CLEAR FLAG (e3)
  output logic                              clear,      // valid entry that some slot matches

  // HIT SELECT CHAIN (e3 TO e4)
  input  logic                              chain_hit_in,
  input  logic [44:0]                       chain_page_in,
  output logic                              chain_hit_out,
  output logic [44:0]                       chain_page_out
);

  localparam int TAG_LOW = WALK ? iotlb_pkg::WALK_TAG_LOW : 0;

  iotlb_pkg::entry_t entry;
  logic              vpn_equal;
  logic              tag_hit;
  logic [SLOTS-1:0]  slot_hits;
  logic              slot_match;
  logic              gate_enable;
  logic              gated_clk;
  logic              usable;            // tag hit and no slot match
  logic [44:0]       page;              // size, perm, ppn
  logic              selected;

  // MACRO
  sram_256x128 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata),
    .rdata   (entry)
  );

  // TAG COMPARE
  assign vpn_equal = entry.vpn[44:TAG_LOW] == vpn[44:TAG_LOW];
  assign tag_hit = entry.valid & (entry.did == did) & (entry.pasid == pasid) & vpn_equal;

  // SLOT MATCH
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    slot_matcher u_slot_matcher (
      .slot_active (slot_active[s]),
      .slot        (slot_desc[s]),
      .valid       (entry.valid),
      .size        (entry.size),
      .did         (entry.did),
      .pasid       (entry.pasid),
      .vpn         (entry.vpn),
      .match       (slot_hits[s])
    );
  end

  assign slot_match = |slot_hits;

  // FLAG AND FIELD REGISTERS
  // The gate opens for reset as well, so the synchronous reset reaches them.
  assign gate_enable = capture | rst;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      usable <= 1'b0;
      clear <= 1'b0;
      page <= '0;
    end else begin
      usable <= tag_hit & ~slot_match;
      clear <= slot_match;
      page <= {entry.size, entry.perm, entry.ppn};
    end
  end

  // HIT SELECT CHAIN
  assign selected = usable & ~chain_hit_in;
  assign chain_hit_out = chain_hit_in | usable;
  assign chain_page_out = chain_page_in | (page & {45{selected}});

endmodule
