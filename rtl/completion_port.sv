// Wait tokens in retire order on the completion link.
module completion_port #(
  parameter int DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst,

  // FROM THE SWEEP CONTROLLER
  input  logic        push,
  input  logic [31:0] push_token,
  output logic        space,

  // COMPLETION LINK
  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [31:0] cpl_data,
  output logic        sent
);

  localparam int STORE = DEPTH - 1;   // tokens behind the head register
  localparam logic [3:0] STORE_FULL = 4'(STORE);

  logic [31:0]            head;
  logic                   head_valid;
  logic                   taken;            // head sent at the last edge, not yet replaced
  logic [STORE-1:0][31:0] store;
  logic [STORE-1:0]       write_select;     // one-hot
  logic [STORE-1:0]       read_select;      // one-hot
  logic [3:0]             stored;
  logic                   store_valid;
  logic [31:0]            store_head;
  logic                   pop;
  logic                   head_load;
  logic                   to_head;
  logic                   to_store;
  logic                   from_store;

  // HANDSHAKE
  // cpl_ready arrives late in the cycle, so a transfer only sets the taken
  // flag, and the queue moves on at the next edge. The link is idle for
  // that cycle, which a wait completion can afford.
  assign cpl_valid = head_valid & ~taken & ~rst;
  assign pop = cpl_valid & cpl_ready;
  assign sent = pop;
  assign cpl_data = head;
  assign space = (stored != STORE_FULL);

  always_ff @(posedge clk)
    if (rst)
      taken <= 1'b0;
    else
      taken <= pop;

  // ROUTING
  // A token pushed while the head is valid goes to the store, even when the
  // head leaves in the same cycle.
  assign store_valid = (stored != 4'd0);
  assign head_load = ~head_valid | taken;
  assign to_head = push & ~head_valid & ~store_valid;
  assign to_store = push & ~to_head;
  assign from_store = head_load & store_valid;

  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE; i++)
      store_head = store_head | ({32{read_select[i]}} & store[i]);
  end

  // HEAD
  always_ff @(posedge clk)
    if (rst)
      head_valid <= 1'b0;
    else if (head_load)
      head_valid <= store_valid | to_head;

  always_ff @(posedge clk)
    if (head_load)
      head <= store_valid ? store_head : push_token;

  // STORE
  always_ff @(posedge clk)
    if (rst)
      stored <= '0;
    else if (to_store & ~from_store)
      stored <= stored + 4'd1;
    else if (from_store & ~to_store)
      stored <= stored - 4'd1;

  always_ff @(posedge clk)
    if (rst) begin
      write_select <= STORE'(1);
      read_select <= STORE'(1);
    end else begin
      if (to_store)
        write_select <= (write_select << 1) | (write_select >> (STORE - 1));
      if (from_store)
        read_select <= (read_select << 1) | (read_select >> (STORE - 1));
    end

  always_ff @(posedge clk)
    for (int i = 0; i < STORE; i++)
      if (to_store & write_select[i])
        store[i] <= push_token;

  // ASSERTIONS
  no_send_in_reset: assert property (@(posedge clk) rst |-> !pop);
  no_overflow: assert property (@(posedge clk) disable iff (rst) push |-> space);

endmodule
