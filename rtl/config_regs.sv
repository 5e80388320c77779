// Configuration and status registers behind the ring node.
module config_regs (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        access_valid,   // payload of a frame for this node
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_data,
  input  logic        core_in_reset,  // synchronized to ring_clk
  output logic [31:0] read_data,
  output logic        access_error,
  output logic        access_core,    // served through the counter crossing
  output logic        access_clear,
  output logic        count_enable
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h01;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_COUNTER_CLEAR = 8'h04;
  localparam logic [31:0] ID_VALUE = 32'h494F_0001;

  logic [31:0] scratch;

  // DECODE
  always_comb begin
    read_data = 32'd0;
    access_error = 1'b0;
    access_core = 1'b0;
    access_clear = 1'b0;
    case (access_address)
      ADDRESS_ID: begin
        read_data = ID_VALUE;
        access_error = access_write;
      end
      ADDRESS_SCRATCH: begin
        read_data = scratch;
      end
      ADDRESS_CONTROL: begin
        read_data = {31'd0, count_enable};
      end
      ADDRESS_STATUS: begin
        read_data = {31'd0, core_in_reset};
        access_error = access_write;
      end
      ADDRESS_COUNTER_CLEAR: begin
        access_error = !access_write;
        access_core = access_write;
        access_clear = 1'b1;
      end
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17: begin
        access_error = access_write;
        access_core = !access_write;
      end
      default: begin
        access_error = 1'b1;
      end
    endcase
  end

  // REGISTERS
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      scratch <= 32'd0;
      count_enable <= 1'b1;
    end else if (access_valid && access_write) begin
      if (access_address == ADDRESS_SCRATCH) begin
        scratch <= access_data;
      end
      if (access_address == ADDRESS_CONTROL) begin
        count_enable <= access_data[0];
      end
    end
  end

endmodule
