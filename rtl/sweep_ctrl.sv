// Sweep slots, activation epoch, bank cursors and the post-reset init.
module sweep_ctrl #(
  parameter int SLOTS = 6,
  parameter int LOST_ENTRIES = 4
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // QUEUE HEAD
  input  logic                              queue_valid,
  input  iotlb_pkg::slot_desc_t             queue_desc,
  input  logic                              queue_wait,
  input  logic [31:0]                       queue_token,
  output logic                              queue_pop,

  // INIT
  output logic                              init_busy,
  output logic [7:0]                        init_set,

  // SWEEP READS
  output logic [3:0]                        sweep_request,
  output logic [3:0][7:0]                   sweep_set,
  input  logic [3:0]                        sweep_grant,

  // COMPLETION
  input  logic                              cpl_space,
  output logic                              cpl_push,
  output logic [31:0]                       cpl_token,

  // BANK SLOT COPIES
  output logic                              slot_activate,
  output logic [2:0]                        slot_activate_index,
  output iotlb_pkg::slot_desc_t             slot_activate_desc,
  output logic [31:0]                       slot_activate_epoch,
  output logic [SLOTS-1:0]                  slot_retire,

  // CENTRAL SLOT TABLE
  output logic [SLOTS-1:0]                  slot_active,
  output logic [SLOTS-1:0]                  slot_allocated,
  output iotlb_pkg::slot_desc_t [SLOTS-1:0] slot_desc,
  output logic [SLOTS-1:0][31:0]            slot_epoch,
  output logic [31:0]                       epoch,

  // LOST RECORD
  output logic [LOST_ENTRIES-1:0]           lost_valid,
  output iotlb_pkg::slot_desc_t [LOST_ENTRIES-1:0] lost_desc,
  output logic [LOST_ENTRIES-1:0][31:0]     lost_epoch,
  output logic                              lost_pending_valid,
  output iotlb_pkg::slot_desc_t             lost_pending_desc,
  output logic [31:0]                       lost_pending_epoch,
  output logic                              floor_valid,
  output logic [31:0]                       floor_epoch
);

  localparam int DONE_DELAY = 6;    // sweep read grant to done: clear at 3, lookups drained at 6

  logic [2:0]                        head;
  logic [2:0]                        tail;
  logic [SLOTS-1:0]                  head_select;
  logic [SLOTS-1:0]                  tail_select;
  logic [SLOTS-1:0]                  active;
  logic [SLOTS-1:0]                  active_next;
  logic                              all_active;
  logic [SLOTS-1:0]                  allocated;
  logic [SLOTS-1:0]                  wait_flag;
  logic [SLOTS-1:0][31:0]            token;
  logic [SLOTS-1:0][3:0][7:0]        last_set;      // set read last in each bank's pass
  logic [SLOTS-1:0][3:0]             reads_done;
  logic [SLOTS-1:0][3:0]             done;
  logic [SLOTS-1:0]                  all_done;
  logic [3:0][7:0]                   cursor;
  logic [3:0][7:0]                   new_last_set;
  logic [3:0][SLOTS-1:0]             last_read;
  logic [3:0][DONE_DELAY-1:0][SLOTS-1:0] done_pipe;
  logic [31:0]                       epoch_q;         // EP
  logic [31:0]                       epoch_next;      // EP + 1, kept in a register for the broadcast
  logic [31:0]                       tail_epoch;
  iotlb_pkg::slot_desc_t             tail_desc;
  logic [31:0]                       head_epoch;
  logic                              tail_busy;
  logic                              tail_retained;
  logic                              activate;
  logic                              head_active;
  logic                              head_done;
  logic                              head_wait;
  logic                              retire;

  // POINTER DECODE
  for (genvar s = 0; s < SLOTS; s++) begin : gen_select
    assign head_select[s] = (head == 3'(s));
    assign tail_select[s] = (tail == 3'(s));
  end

  always_comb begin
    tail_epoch = '0;
    tail_desc = '0;
    head_epoch = '0;
    cpl_token = '0;
    for (int s = 0; s < SLOTS; s++) begin
      tail_epoch = tail_epoch | ({32{tail_select[s]}} & slot_epoch[s]);
      tail_desc = tail_desc | ({$bits(iotlb_pkg::slot_desc_t){tail_select[s]}} & slot_desc[s]);
      head_epoch = head_epoch | ({32{head_select[s]}} & slot_epoch[s]);
      cpl_token = cpl_token | ({32{head_select[s]}} & token[s]);
    end
  end

  // ACTIVATION
  // Active slots run from head to tail, so the tail slot is busy only when
  // every slot is active. That flag is kept in a register to keep the
  // activation, which fans out to every slot copy, short.
  assign tail_busy = all_active;
  assign tail_retained = |(allocated & tail_select);
  assign activate = queue_valid & ~tail_busy;
  assign queue_pop = activate;

  always_ff @(posedge clk)
    if (rst)
      tail <= '0;
    else if (activate)
      tail <= (tail == 3'(SLOTS - 1)) ? 3'd0 : tail + 3'd1;

  always_ff @(posedge clk)
    if (rst) begin
      epoch_q <= '0;
      epoch_next <= 32'd1;
    end else if (activate) begin
      epoch_q <= epoch_next;
      epoch_next <= epoch_next + 32'd1;
    end

  // LOST RECORD
  // A retained descriptor overwritten by an activation is held as it is for a
  // cycle and then merged into the entry of its domain, as the smallest
  // aligned range that covers both. With every entry taken by another domain,
  // the entry written least recently is given up and its epoch becomes the
  // floor, which drops every older fill. The merge is a cycle late to keep it
  // off the activation path, and the fill port does not ask in the cycle
  // after it, as after an activation.
  // An entry or floor 2^31 activations old is cleared, because every walk ends
  // within that many activations and the modular order would then read the
  // old epoch as a recent one.
  logic                                lose;
  logic [31:0]                         expire_epoch;
  logic [LOST_ENTRIES-1:0]             live;
  logic [LOST_ENTRIES-1:0]             same;
  logic [LOST_ENTRIES-1:0]             free_entry;
  logic [LOST_ENTRIES-1:0]             oldest;
  logic [LOST_ENTRIES-1:0]             replace;
  logic [LOST_ENTRIES-1:0]             write;
  logic [LOST_ENTRIES-1:0][LOST_ENTRIES-1:0] written_before;   // row entry written before column entry
  iotlb_pkg::slot_desc_t [LOST_ENTRIES-1:0] merged_desc;
  iotlb_pkg::slot_desc_t               new_desc;
  logic                                evict;
  logic [31:0]                         oldest_epoch;

  assign lose = activate & tail_retained;
  assign expire_epoch = {~epoch_next[31], epoch_next[30:0]};

  // PENDING DESCRIPTOR
  always_ff @(posedge clk)
    if (rst)
      lost_pending_valid <= 1'b0;
    else
      lost_pending_valid <= lose;

  always_ff @(posedge clk)
    if (rst) begin
      lost_pending_desc <= '0;
      lost_pending_epoch <= '0;
    end else if (lose) begin
      lost_pending_desc <= tail_desc;
      lost_pending_epoch <= tail_epoch;
    end

  // ENTRY CHOICE
  always_comb begin
    oldest_epoch = '0;
    for (int i = 0; i < LOST_ENTRIES; i++) begin
      live[i] = lost_valid[i] & ~(activate & (lost_epoch[i] == expire_epoch));
      same[i] = live[i] & (lost_desc[i].did == lost_pending_desc.did);
      oldest[i] = 1'b1;
      for (int j = 0; j < LOST_ENTRIES; j++)
        if (j != i) oldest[i] = oldest[i] & written_before[i][j];
      oldest_epoch = oldest_epoch | ({32{oldest[i]}} & lost_epoch[i]);
    end
  end

  always_comb begin
    free_entry = '0;
    for (int i = LOST_ENTRIES - 1; i >= 0; i--)
      if (!live[i]) free_entry = LOST_ENTRIES'(1) << i;
  end

  assign replace = (|same) ? same : (|free_entry) ? free_entry : oldest;
  assign write = {LOST_ENTRIES{lost_pending_valid}} & replace;
  assign evict = lost_pending_valid & ~(|same) & ~(|free_entry);

  // MERGE
  // Each entry's merge is formed beside the domain compare, and the compare
  // then selects one.
  for (genvar i = 0; i < LOST_ENTRIES; i++) begin : gen_merge
    logic [44:0] base_differ;
    logic [5:0]  span;
    logic [5:0]  size;

    assign base_differ = lost_desc[i].base ^ lost_pending_desc.base;

    always_comb begin
      span = '0;
      for (int b = 0; b < 45; b++)
        if (base_differ[b]) span = 6'(b + 1);
    end

    always_comb begin
      size = lost_pending_desc.size_log2;
      if (lost_desc[i].size_log2 > size) size = lost_desc[i].size_log2;
      if (span > size) size = span;
    end

    always_comb begin
      merged_desc[i] = lost_pending_desc;
      merged_desc[i].size_log2 = size;
      merged_desc[i].global_match = lost_desc[i].global_match | lost_pending_desc.global_match
                                    | (lost_desc[i].pasid != lost_pending_desc.pasid);
    end
  end

  always_comb begin
    new_desc = (|same) ? '0 : lost_pending_desc;
    for (int i = 0; i < LOST_ENTRIES; i++)
      new_desc = new_desc | ({$bits(iotlb_pkg::slot_desc_t){same[i]}} & merged_desc[i]);
  end

  // RECORD STATE
  always_ff @(posedge clk)
    if (rst) begin
      lost_valid <= '0;
      lost_desc <= '0;
      lost_epoch <= '0;
      written_before <= '0;
    end else
      for (int i = 0; i < LOST_ENTRIES; i++) begin
        lost_valid[i] <= live[i] | write[i];
        if (write[i]) begin
          lost_desc[i] <= new_desc;
          lost_epoch[i] <= lost_pending_epoch;
        end
        for (int j = 0; j < LOST_ENTRIES; j++)
          if (write[i] & (j != i)) begin
            written_before[i][j] <= 1'b0;
            written_before[j][i] <= 1'b1;
          end
      end

  always_ff @(posedge clk)
    if (rst) begin
      floor_valid <= 1'b0;
      floor_epoch <= '0;
    end else if (evict) begin
      floor_valid <= 1'b1;
      floor_epoch <= oldest_epoch;
    end else if (activate & (floor_epoch == expire_epoch))
      floor_valid <= 1'b0;

  // SLOT STATE
  assign active_next = (active & ~slot_retire) | ({SLOTS{activate}} & tail_select);

  always_ff @(posedge clk)
    if (rst) begin
      active <= '0;
      allocated <= '0;
      all_active <= 1'b0;
    end else begin
      active <= active_next;
      allocated <= allocated | ({SLOTS{activate}} & tail_select);
      all_active <= &active_next;
    end

  // SLOT ENTRIES
  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    logic                  slot_clk;
    logic                  load;
    iotlb_pkg::slot_desc_t desc_q;
    logic [31:0]           epoch_s;
    logic                  wait_s;
    logic [31:0]           token_s;
    logic [3:0][7:0]       last_set_s;

    assign load = activate & tail_select[s];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load | rst),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk)
      if (rst) begin
        desc_q <= '0;
        epoch_s <= '0;
        wait_s <= 1'b0;
        token_s <= '0;
        last_set_s <= '0;
      end else begin
        desc_q <= queue_desc;
        epoch_s <= epoch_next;
        wait_s <= queue_wait;
        token_s <= queue_token;
        last_set_s <= new_last_set;
      end

    assign slot_desc[s] = desc_q;
    assign slot_epoch[s] = epoch_s;
    assign wait_flag[s] = wait_s;
    assign token[s] = token_s;
    assign last_set[s] = last_set_s;
  end

  // CURSORS
  // A slot activated in this cycle starts at the cursor after this cycle's
  // read, so its last set is the one read now, or the one before the cursor.
  for (genvar b = 0; b < 4; b++) begin : gen_cursor
    assign new_last_set[b] = sweep_grant[b] ? cursor[b] : cursor[b] - 8'd1;
    assign sweep_set[b] = cursor[b];

    always_ff @(posedge clk)
      if (rst)
        cursor[b] <= '0;
      else if (sweep_grant[b])
        cursor[b] <= cursor[b] + 8'd1;
  end

  // PASS TRACKING
  // A read counts as the last of a slot's pass only while that slot's
  // reads_done is clear, so no second event for an old pass can reach the
  // done bit of a reused slot.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      sweep_request[b] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        last_read[b][s] = active[s] & ~reads_done[s][b] & (cursor[b] == last_set[s][b]);
        sweep_request[b] = sweep_request[b] | (active[s] & ~reads_done[s][b]);
      end
    end
  end

  always_ff @(posedge clk)
    if (rst)
      done_pipe <= '0;
    else
      for (int b = 0; b < 4; b++) begin
        done_pipe[b][0] <= {SLOTS{sweep_grant[b]}} & last_read[b];
        for (int k = 1; k < DONE_DELAY; k++)
          done_pipe[b][k] <= done_pipe[b][k-1];
      end

  always_ff @(posedge clk)
    if (rst) begin
      reads_done <= '0;
      done <= '0;
    end else
      for (int s = 0; s < SLOTS; s++)
        for (int b = 0; b < 4; b++)
          if (activate & tail_select[s]) begin
            reads_done[s][b] <= 1'b0;
            done[s][b] <= 1'b0;
          end else begin
            reads_done[s][b] <= reads_done[s][b] | (sweep_grant[b] & last_read[b][s]);
            done[s][b] <= done[s][b] | done_pipe[b][DONE_DELAY-1][s];
          end

  // RETIRE
  for (genvar s = 0; s < SLOTS; s++) begin : gen_done
    assign all_done[s] = &done[s];
  end

  assign head_active = |(active & head_select);
  assign head_done = |(all_done & head_select);
  assign head_wait = |(wait_flag & head_select);
  assign retire = head_active & head_done & (~head_wait | cpl_space);
  assign slot_retire = {SLOTS{retire}} & head_select;
  assign cpl_push = retire & head_wait;

  always_ff @(posedge clk)
    if (rst)
      head <= '0;
    else if (retire)
      head <= (head == 3'(SLOTS - 1)) ? 3'd0 : head + 3'd1;

  // INIT
  always_ff @(posedge clk)
    if (rst) begin
      init_busy <= 1'b1;
      init_set <= '0;
    end else if (init_busy) begin
      init_busy <= (init_set != 8'hFF);
      init_set <= init_set + 8'd1;
    end

  // OUTPUTS
  assign slot_activate = activate;
  assign slot_activate_index = tail;
  assign slot_activate_desc = queue_desc;
  assign slot_activate_epoch = epoch_next;
  assign slot_active = active;
  assign slot_allocated = allocated;
  assign epoch = epoch_q;

  // ASSERTIONS
  function automatic logic after(input logic [31:0] later, input logic [31:0] earlier);
    logic [31:0] difference;
    difference = later - earlier;
    return ~difference[31] & (difference != 32'd0);
  endfunction

  for (genvar s = 0; s < SLOTS; s++) begin : gen_order
    retire_in_order: assert property (@(posedge clk) disable iff (rst) (retire & active[s] & ~head_select[s]) |-> after(slot_epoch[s], head_epoch));
  end

  no_activate_during_init: assert property (@(posedge clk) disable iff (rst) init_busy |-> !activate);
  tail_busy_matches: assert property (@(posedge clk) disable iff (rst) all_active == |(active & tail_select));
  retire_only_done: assert property (@(posedge clk) disable iff (rst) retire |-> (head_active & head_done));

endmodule
