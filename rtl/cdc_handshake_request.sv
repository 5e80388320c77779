// Requesting side of the four-phase level handshake between clock domains.
module cdc_handshake_request (
  input  logic clk,
  input  logic rst,
  input  logic start,   // raise req as soon as the previous handshake has ended
  input  logic cancel,  // drop req without an acknowledge
  output logic done,    // ack seen while req is high
  output logic req,
  input  logic ack      // from the other domain
);

  logic ack_sync;
  logic idle;

  sync_2ff #(.W(1)) u_ack_sync (
    .clk(clk),
    .rst(rst),
    .d(ack),
    .q(ack_sync)
  );

  assign idle = !req && !ack_sync;
  assign done = req && ack_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      req <= 1'b0;
    end else if (cancel || done) begin
      req <= 1'b0;
    end else if (start && idle) begin
      req <= 1'b1;
    end
  end

endmodule
