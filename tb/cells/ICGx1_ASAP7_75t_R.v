// Simulation model of the kit's clock gate with test enable.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latched;
  reg held_closed;

  // Transparent while the clock is low, so the enable is held through the high phase.
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  // CLOSED START (+icg_closed_start)
  // The gate starts closed and stays closed until the latch takes its first
  // known enable. An unknown enable would otherwise give an unknown gated
  // clock, whose rise counts as an edge and resets flops that a closed gate
  // keeps from the reset.
  initial held_closed = $test$plusargs("icg_closed_start");

  always @(CLK or ENA or SE) begin
    if (held_closed && !CLK && !$isunknown(ENA | SE)) begin
      held_closed = 1'b0;
    end
  end

  assign GCLK = CLK & enable_latched & !held_closed;

endmodule
