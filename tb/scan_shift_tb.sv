// Shifts a stream through every scan chain of the block's netlist and records scan_out.
`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = 4;
  localparam int MAX_CYCLES = 1 << 16;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // The functional inputs are left open, since shift does not depend on them.
  almandine_iotlb dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  // The periods differ so that a chain on the wrong clock loses its alignment.
  always #5 clk = ~clk;
  always #7 ring_clk = ~ring_clk;

  // SHIFT
  task automatic shift(input int chain);
    int cycles;
    int clock;
    string stimulus_file;
    string observed_file;
    int observed;
    logic stimulus [MAX_CYCLES];

    if (!$value$plusargs($sformatf("cycles_%0d=%%d", chain), cycles) ||
        !$value$plusargs($sformatf("clock_%0d=%%d", chain), clock) ||
        !$value$plusargs($sformatf("stimulus_%0d=%%s", chain), stimulus_file) ||
        !$value$plusargs($sformatf("observed_%0d=%%s", chain), observed_file)) begin
      $fatal(1, "chain %0d: plusargs cycles, clock, stimulus and observed are required", chain);
    end
    if (cycles < 1 || cycles > MAX_CYCLES) $fatal(1, "chain %0d: %0d cycles out of range", chain, cycles);
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    observed = $fopen(observed_file, "w");
    if (observed == 0) $fatal(1, "chain %0d: cannot write %s", chain, observed_file);

    // Each bit is applied after the falling edge and taken at the next rising edge.
    // scan_out is sampled at the falling edge, before the next bit is applied.
    scan_in[chain] = stimulus[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (clock == 0) begin
        @(posedge clk);
        @(negedge clk);
      end else begin
        @(posedge ring_clk);
        @(negedge ring_clk);
      end
      $fwrite(observed, "%b\n", scan_out[chain]);
      if (cycle + 1 < cycles) scan_in[chain] = stimulus[cycle + 1];
    end
    $fclose(observed);
  endtask

  initial begin
    fork
      shift(0);
      shift(1);
      shift(2);
      shift(3);
    join
    $display("scan shift bench done at %0t", $time);
    $finish;
  end
endmodule
