module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        cross_req,
  output logic [15:0] cross_addr,
  output logic        cross_write,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata,
  input  logic        core_ready
);

  logic ack_sync;
  logic ready_sync;

  sync_2ff u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (cross_ack),
    .q     (ack_sync)
  );

  sync_2ff u_ready_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  // input is ignored after a reset until an idle cycle, so that no frame is
  // entered half way, and the idle flag has no reset so that an idle last
  // cycle of the reset counts and a header right after it is taken
  logic idle_q;
  logic aligned_q;
  logic in_valid;

  always_ff @(posedge ring_clk) begin
    idle_q <= ~ring_in_valid;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      aligned_q <= 1'b0;
    else if (idle_q)
      aligned_q <= 1'b1;
  end

  assign in_valid = ring_in_valid & (aligned_q | idle_q);

  // frame position, realigned on every idle cycle
  logic [2:0] position_q;
  logic       forward_q;
  logic       consume_q;

  logic       header;
  logic       header_forward;
  logic [3:0] header_hop;
  logic       forward_byte;
  logic [7:0] forward_data;
  logic       busy;

  assign header = in_valid & (position_q == 3'd0);
  assign header_hop = ring_in_data[3:0];
  assign header_forward = ring_in_data[7] | (header_hop != 4'd0);
  assign forward_byte = in_valid & ((position_q == 3'd0) ? header_forward : forward_q);

  // requests lose one hop, replies pass unchanged
  always_comb begin
    forward_data = ring_in_data;
    if ((position_q == 3'd0) & ~ring_in_data[7])
      forward_data[3:0] = header_hop - 4'd1;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      position_q <= '0;
      forward_q <= 1'b0;
      consume_q <= 1'b0;
    end else if (!in_valid) begin
      position_q <= '0;
    end else begin
      if (position_q != 3'd7)
        position_q <= position_q + 3'd1;
      if (header) begin
        forward_q <= header_forward;
        consume_q <= ~header_forward & ~busy;
      end
    end
  end

  // consumed request bytes
  logic        frame_write_q;
  logic [47:0] frame_bytes_q;
  logic        frame_done_q;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_write_q <= 1'b0;
      frame_bytes_q <= '0;
      frame_done_q <= 1'b0;
    end else begin
      frame_done_q <= in_valid & consume_q & (position_q == 3'd6);
      if (header & ~header_forward & ~busy)
        frame_write_q <= ring_in_data[6];
      if (in_valid & consume_q & (position_q != 3'd0) & (position_q != 3'd7))
        frame_bytes_q <= {frame_bytes_q[39:0], ring_in_data};
    end
  end

  // crossing, ring side
  logic        load_q;
  logic        req_q;
  logic        accept;
  logic        refuse;
  logic        reply_pending_q;
  logic        reply_refused_q;
  logic [31:0] reply_data_q;
  logic        reply_active_q;
  logic [2:0]  reply_count_q;
  logic        reply_last;
  logic [15:0] held_addr_q;
  logic        held_write_q;
  logic [31:0] held_data_q;

  assign busy = load_q | req_q | reply_pending_q;
  assign refuse = frame_done_q & (~ready_sync | ack_sync);
  assign accept = frame_done_q & ready_sync & ~ack_sync;

  // payload has no reset, so a ring reset leaves an access in the core intact
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      held_addr_q <= frame_bytes_q[47:32];
      held_write_q <= frame_write_q;
      held_data_q <= frame_bytes_q[31:0];
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      load_q <= 1'b0;
      req_q <= 1'b0;
      reply_pending_q <= 1'b0;
      reply_refused_q <= 1'b0;
      reply_data_q <= '0;
    end else begin
      load_q <= accept;
      if (load_q)
        req_q <= 1'b1;
      if (refuse) begin
        reply_pending_q <= 1'b1;
        reply_refused_q <= 1'b1;
        reply_data_q <= '0;
      end
      if (req_q & ack_sync) begin
        req_q <= 1'b0;
        reply_pending_q <= 1'b1;
        reply_refused_q <= 1'b0;
        reply_data_q <= held_write_q ? held_data_q : cross_rdata;
      end else if (req_q & ~ready_sync) begin
        req_q <= 1'b0;
        reply_pending_q <= 1'b1;
        reply_refused_q <= 1'b1;
        reply_data_q <= '0;
      end
      if (reply_active_q & reply_last & ~forward_byte)
        reply_pending_q <= 1'b0;
    end
  end

  // output stage, forwarding before the reply
  logic       start_reply;
  logic [7:0] reply_byte;
  logic [2:0] reply_index;
  logic       ring_out_valid_q;
  logic [7:0] ring_out_data_q;

  assign start_reply = reply_pending_q & ~reply_active_q & ~in_valid & ~ring_out_valid_q;
  assign reply_index = reply_active_q ? reply_count_q : 3'd0;
  assign reply_last = reply_count_q == 3'd6;

  always_comb begin
    case (reply_index)
      3'd0: reply_byte = {1'b1, frame_write_q, reply_refused_q, 5'd0};
      3'd1: reply_byte = frame_bytes_q[47:40];
      3'd2: reply_byte = frame_bytes_q[39:32];
      3'd3: reply_byte = reply_data_q[31:24];
      3'd4: reply_byte = reply_data_q[23:16];
      3'd5: reply_byte = reply_data_q[15:8];
      default: reply_byte = reply_data_q[7:0];
    endcase
  end

  // a frame that arrives during a reply is forwarded and the reply starts over
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid_q <= 1'b0;
      ring_out_data_q <= '0;
      reply_active_q <= 1'b0;
      reply_count_q <= '0;
    end else if (forward_byte) begin
      ring_out_valid_q <= 1'b1;
      ring_out_data_q <= forward_data;
      reply_active_q <= 1'b0;
      reply_count_q <= '0;
    end else if (reply_active_q) begin
      ring_out_valid_q <= 1'b1;
      ring_out_data_q <= reply_byte;
      reply_count_q <= reply_count_q + 3'd1;
      if (reply_last)
        reply_active_q <= 1'b0;
    end else if (start_reply) begin
      ring_out_valid_q <= 1'b1;
      ring_out_data_q <= reply_byte;
      reply_active_q <= 1'b1;
      reply_count_q <= 3'd1;
    end else begin
      ring_out_valid_q <= 1'b0;
    end
  end

  assign ring_out_valid = ring_out_valid_q;
  assign ring_out_data = ring_out_data_q;
  assign cross_req = req_q;
  assign cross_addr = held_addr_q;
  assign cross_write = held_write_q;
  assign cross_wdata = held_data_q;

endmodule
