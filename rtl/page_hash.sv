// Bank, TLB set and walk-cache set of a 4 KB page number.
module page_hash (
  input  logic [44:0] vpn,
  output logic [1:0]  bank,
  output logic [7:0]  set,
  output logic [7:0]  nwc_set
);

  logic [9:0]  fold;
  logic [35:0] region;

  // TLB FOLD
  assign fold = vpn[9:0] ^ vpn[19:10] ^ vpn[29:20] ^ vpn[39:30] ^ {5'b0, vpn[44:40]};
  assign bank = fold[1:0];
  assign set = fold[9:2];

  // WALK-CACHE FOLD
  assign region = vpn[44:9];
  assign nwc_set = region[7:0] ^ region[15:8] ^ region[23:16] ^ region[31:24] ^ {4'b0, region[35:32]};

endmodule
