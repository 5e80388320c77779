// Register ring node: forwards frames, answers the ones addressed to it and crosses counter accesses to the core.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [31:0] ring_out_data,
  output logic        ring_count_enable,
  output logic        ring_req,
  output logic        ring_req_clear,
  output logic [2:0]  ring_req_index,
  input  logic        core_ack,
  input  logic [31:0] core_snapshot,
  input  logic        core_in_reset
);

  typedef enum logic [1:0] {
    STATE_PASS,
    STATE_CROSS,
    STATE_RESPONSE_HEADER,
    STATE_RESPONSE_PAYLOAD
  } state_t;

  state_t      state;
  logic        core_in_reset_sync;

  logic        in_take;
  logic        in_payload;       // the next word is a payload
  logic        in_consume;       // the frame in progress is addressed to this node
  logic [7:0]  header_hop;
  logic [1:0]  header_op;
  logic        header_forward;
  logic [31:0] forward_header;

  logic        request_write;
  logic [13:0] request_reserved;
  logic [7:0]  request_address;
  logic        access_valid;
  logic [31:0] local_read_data;
  logic        access_error;
  logic        access_core;
  logic        access_clear;

  logic        cross_start;
  logic        cross_cancel;
  logic        cross_done;

  logic        response_error;
  logic [31:0] response_payload;
  logic [31:0] response_header;

  logic [1:0]  out_count;
  logic [31:0] out_head;
  logic [31:0] out_next;
  logic        out_space;
  logic        out_push;
  logic [31:0] out_push_data;
  logic        out_pop;

  // CORE RESET STATUS
  sync_2ff #(.W(1)) u_core_reset_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .d(core_in_reset),
    .q(core_in_reset_sync)
  );

  // INPUT
  assign ring_in_ready = !ring_rst && state == STATE_PASS && out_space;
  assign in_take = ring_in_valid && ring_in_ready;

  assign header_hop = ring_in_data[31:24];
  assign header_op = ring_in_data[23:22];
  assign header_forward = header_op[1] || header_hop != 8'd0;
  assign forward_header = header_op[1] ? ring_in_data : {header_hop - 8'd1, ring_in_data[23:0]};

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_payload <= 1'b0;
      in_consume <= 1'b0;
    end else if (in_take) begin
      in_payload <= !in_payload;
      if (!in_payload) begin
        in_consume <= !header_forward;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request_write <= 1'b0;
      request_reserved <= 14'd0;
      request_address <= 8'd0;
    end else if (in_take && !in_payload && !header_forward) begin
      request_write <= header_op[0];
      request_reserved <= ring_in_data[21:8];
      request_address <= ring_in_data[7:0];
    end
  end

  // REGISTERS
  assign access_valid = in_take && in_payload && in_consume;

  config_regs u_config_regs (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .access_valid(access_valid),
    .access_write(request_write),
    .access_address(request_address),
    .access_data(ring_in_data),
    .core_in_reset(core_in_reset_sync),
    .read_data(local_read_data),
    .access_error(access_error),
    .access_core(access_core),
    .access_clear(access_clear),
    .count_enable(ring_count_enable)
  );

  // COUNTER CROSSING
  // A core access that finds the core in reset is cancelled before req rises and answered RESP_ERR.
  assign cross_start = state == STATE_CROSS;
  assign cross_cancel = state == STATE_CROSS && core_in_reset_sync;

  cdc_handshake_request u_handshake (
    .clk(ring_clk),
    .rst(ring_rst),
    .start(cross_start),
    .cancel(cross_cancel),
    .done(cross_done),
    .req(ring_req),
    .ack(core_ack)
  );

  // RESPONSE
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= STATE_PASS;
      response_error <= 1'b0;
      response_payload <= 32'd0;
      ring_req_clear <= 1'b0;
      ring_req_index <= 3'd0;
    end else begin
      case (state)
        STATE_PASS: begin
          if (access_valid) begin
            if (access_error) begin
              response_error <= 1'b1;
              response_payload <= 32'd0;
              state <= STATE_RESPONSE_HEADER;
            end else if (access_core) begin
              response_error <= 1'b0;
              response_payload <= ring_in_data;
              ring_req_clear <= access_clear;
              ring_req_index <= request_address[2:0];
              state <= STATE_CROSS;
            end else begin
              response_error <= 1'b0;
              response_payload <= request_write ? ring_in_data : local_read_data;
              state <= STATE_RESPONSE_HEADER;
            end
          end
        end
        STATE_CROSS: begin
          if (core_in_reset_sync) begin
            response_error <= 1'b1;
            response_payload <= 32'd0;
            state <= STATE_RESPONSE_HEADER;
          end else if (cross_done) begin
            if (!ring_req_clear) begin
              response_payload <= core_snapshot;
            end
            state <= STATE_RESPONSE_HEADER;
          end
        end
        STATE_RESPONSE_HEADER: begin
          if (out_space) begin
            state <= STATE_RESPONSE_PAYLOAD;
          end
        end
        default: begin
          if (out_space) begin
            state <= STATE_PASS;
          end
        end
      endcase
    end
  end

  assign response_header = {8'd0, 1'b1, response_error, request_reserved, request_address};

  // OUTPUT BUFFER
  assign out_space = out_count != 2'd2;
  assign ring_out_valid = !ring_rst && out_count != 2'd0;
  assign ring_out_data = out_head;
  assign out_pop = ring_out_valid && ring_out_ready;

  always_comb begin
    case (state)
      STATE_RESPONSE_HEADER: begin
        out_push = out_space;
        out_push_data = response_header;
      end
      STATE_RESPONSE_PAYLOAD: begin
        out_push = out_space;
        out_push_data = response_payload;
      end
      default: begin
        out_push = in_take && (in_payload ? !in_consume : header_forward);
        out_push_data = in_payload ? ring_in_data : forward_header;
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_count <= 2'd0;
      out_head <= 32'd0;
      out_next <= 32'd0;
    end else begin
      out_count <= out_count + {1'b0, out_push} - {1'b0, out_pop};
      if (out_push && (out_count == 2'd0 || out_pop)) begin
        out_head <= out_push_data;
      end else if (out_pop) begin
        out_head <= out_next;
      end
      if (out_push) begin
        out_next <= out_push_data;
      end
    end
  end

  // CHECKS
  assert property (@(posedge ring_clk) disable iff (ring_rst) ring_req |-> $stable(ring_req_index) && $stable(ring_req_clear));
  assert property (@(posedge ring_clk) ring_req |-> !ring_in_ready);

endmodule
