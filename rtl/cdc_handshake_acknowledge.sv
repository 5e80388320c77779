// Acknowledging side of the four-phase level handshake between clock domains.
module cdc_handshake_acknowledge (
  input  logic clk,
  input  logic rst,
  input  logic req,    // from the other domain
  output logic start,  // one cycle for each new request
  input  logic done,   // the request has been served
  output logic ack
);

  logic req_sync;
  logic busy;

  sync_2ff #(.W(1)) u_req_sync (
    .clk(clk),
    .rst(rst),
    .d(req),
    .q(req_sync)
  );

  assign start = req_sync && !busy && !ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end

      if (busy && done) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

endmodule
