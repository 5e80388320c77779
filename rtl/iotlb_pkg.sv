// Constants and types shared by the IOTLB units.
package iotlb_pkg;

  localparam int VPN_W = 45, DID_W = 16, PASID_W = 20, PPN_W = 40, EPOCH_W = 32;

  typedef enum logic [2:0] {KIND_NONE=0, KIND_INIT=1, KIND_LOOKUP=2, KIND_FILL=3, KIND_SWEEP=4} kind_t;

  localparam logic [2:0] ST_MISS=0, ST_HIT=1, ST_FAULT=2, ST_WALK_S1=3, ST_WALK_S2=4;

  typedef struct packed { logic [44:0] base; logic [5:0] size_log2; logic [15:0] did; logic [19:0] pasid; logic global_match; } slot_desc_t;

  // CACHE ORGANIZATION
  localparam int TLB_WAYS = 4;
  localparam int WALK_WAYS = 2;
  localparam int WAYS = TLB_WAYS + WALK_WAYS;
  localparam int ENTRY_W = 128;
  localparam int WALK_TAG_LOW = 9;            // walk-cache tags start at VPN[9]

  // ENTRY LAYOUT
  typedef struct packed {
    logic        spare;
    logic [39:0] ppn;
    logic [44:0] vpn;
    logic [19:0] pasid;
    logic [15:0] did;
    logic [2:0]  perm;
    logic [1:0]  size;
    logic        valid;
  } entry_t;

endpackage
