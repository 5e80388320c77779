// Core-domain event counters, read and cleared from the register ring through a handshake.
module event_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [15:0] event_inc,
  input  logic        ring_count_enable,
  input  logic        ring_req,
  input  logic        ring_req_clear,
  input  logic [2:0]  ring_req_index,
  output logic        core_ack,
  output logic [31:0] core_snapshot
);

  logic        count_enable;
  logic        request_start;
  logic        request_serve;  // the cycle after the start
  logic        request_clear;
  logic [2:0]  request_index;
  logic        clear_all;
  logic [31:0] counter_value [8];

  // CROSSING
  sync_2ff #(.W(1)) u_count_enable_sync (
    .clk(clk),
    .rst(rst),
    .d(ring_count_enable),
    .q(count_enable)
  );

  cdc_handshake_acknowledge u_handshake (
    .clk(clk),
    .rst(rst),
    .req(ring_req),
    .start(request_start),
    .done(request_serve),
    .ack(core_ack)
  );

  // The ring holds clear and index stable while ring_req is high, so they are taken on the start.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_serve <= 1'b0;
      request_clear <= 1'b0;
      request_index <= 3'd0;
    end else begin
      request_serve <= request_start;
      if (request_start) begin
        request_clear <= ring_req_clear;
        request_index <= ring_req_index;
      end
    end
  end

  assign clear_all = request_serve && request_clear;

  // COUNTERS
  for (genvar k = 0; k < 8; k++) begin : gen_counter
    logic [1:0]  increment;
    logic        enable;
    logic        gclk;
    logic [31:0] value;

    assign increment = count_enable ? event_inc[2*k +: 2] : 2'd0;
    assign enable = increment != 2'd0 || clear_all || rst;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      if (rst || clear_all) begin
        value <= 32'd0;
      end else begin
        value <= value + {30'd0, increment};
      end
    end

    assign counter_value[k] = value;
  end

  // SNAPSHOT
  // The snapshot has no reset. A ring read that has already seen core_ack when a core reset
  // drops it still samples the snapshot two ring cycles later, so the word must not move.
  always_ff @(posedge clk) begin
    if (request_serve && !request_clear) begin
      core_snapshot <= counter_value[request_index];
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) core_ack && $past(core_ack) |-> $stable(core_snapshot));

endmodule
