// Invalidation descriptor queue behind the command link.
module inval_queue (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  init_busy,

  // COMMAND LINK
  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic [127:0]          cmd_data,
  output logic                  accepted,

  // HEAD
  output logic                  head_valid,
  output iotlb_pkg::slot_desc_t head_desc,
  output logic                  head_wait,
  output logic [31:0]           head_token,
  input  logic                  pop
);

  localparam int DEPTH = 12;
  localparam int WIDTH = 121;       // descriptor bits 127:121 are reserved and not kept
  localparam logic [3:0] FULL = 4'(DEPTH);

  logic [DEPTH-1:0]            write_select;     // one-hot
  logic [DEPTH-1:0]            read_select;      // one-hot
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [WIDTH-1:0]            head_word;
  logic [3:0]                  count;
  logic [3:0]                  count_next;
  logic [3:0]                  count_if_push;
  logic [3:0]                  count_if_idle;
  logic                        ready_q;
  logic                        push;
  logic                        head_valid_next;
  logic                        full_next;

  // HANDSHAKE
  assign cmd_ready = ready_q & ~rst;
  assign push = cmd_valid & cmd_ready;
  assign accepted = push;

  // OCCUPANCY
  // The flags and the count are written with push as the last term because
  // cmd_valid arrives late in the cycle.
  assign count_if_push = pop ? count : count + 4'd1;
  assign count_if_idle = pop ? count - 4'd1 : count;
  assign count_next = push ? count_if_push : count_if_idle;
  assign head_valid_next = push | (|count[3:1]) | (count[0] & ~pop);
  assign full_next = ~pop & ((count == FULL) | (push & (count == FULL - 4'd1)));

  always_ff @(posedge clk)
    if (rst) begin
      count <= '0;
      head_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      count <= count_next;
      head_valid <= head_valid_next;
      ready_q <= ~init_busy & ~full_next;
    end

  // POINTERS
  always_ff @(posedge clk)
    if (rst) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
    end else begin
      if (push)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (pop)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic entry_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & write_select[i]) | rst),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk)
      if (rst)
        word <= '0;
      else
        word <= cmd_data[WIDTH-1:0];

    assign entry[i] = word;
  end

  // HEAD SELECT
  always_comb begin
    head_word = '0;
    for (int i = 0; i < DEPTH; i++)
      head_word = head_word | ({WIDTH{read_select[i]}} & entry[i]);
  end

  assign head_desc.base = head_word[44:0];
  assign head_desc.size_log2 = head_word[50:45];
  assign head_desc.did = head_word[66:51];
  assign head_desc.pasid = head_word[86:67];
  assign head_desc.global_match = head_word[87];
  assign head_wait = head_word[88];
  assign head_token = head_word[120:89];

  // ASSERTIONS
  no_accept_in_reset: assert property (@(posedge clk) rst |-> !push);
  no_overflow: assert property (@(posedge clk) disable iff (rst) push |-> (count != FULL));
  no_underflow: assert property (@(posedge clk) disable iff (rst) pop |-> head_valid);

endmodule
