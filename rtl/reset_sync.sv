// Reset synchronizer that asserts asynchronously and releases on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic release_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage <= 1'b1;
      rst <= 1'b1;
    end else begin
      release_stage <= 1'b0;
      rst <= release_stage;
    end
  end

endmodule
