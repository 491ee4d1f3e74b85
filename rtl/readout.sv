module readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         store_ready,
  output logic [47:0]  fetch_addr,
  output logic [3:0]   fetch_req,
  input  logic [3:0]   fetch_grant,
  input  logic [3:0]   fetch_valid,
  input  logic [255:0] fetch_data,
  output logic         pixel_valid,
  output logic [31:0]  pixel_counts,
  output logic         pixel_last,
  output logic         pixel_frame,
  input  logic         pixel_take
);

  localparam int CHANNELS = 4;
  localparam int SLOT_BITS = 3;

  // two full increment queues on one bank hold a channel's reads off for 32
  // cycles, which the five words behind the head cover together with the
  // four cycles from grant to data
  localparam int DEPTH = 6;

  logic [11:0]          fetch_addr_q [CHANNELS];
  logic [11:0]          next_addr_q [CHANNELS];
  logic [3:0]           fetch_req_q;
  logic [3:0]           ahead_req_q;
  logic [3:0]           grant_q;
  logic [SLOT_BITS:0]   reserved_q [CHANNELS];
  logic [SLOT_BITS:0]   filled_q [CHANNELS];
  logic [SLOT_BITS-1:0] write_slot_q [CHANNELS];
  logic [SLOT_BITS-1:0] read_slot_q;
  logic                 primed_q;
  logic [2:0]           pixel_index_q;
  logic [11:0]          emit_word_q;
  logic                 pixel_valid_q;
  logic [31:0]          pixel_counts_q;
  logic                 pixel_last_q;
  logic                 pixel_frame_q;

  logic [63:0]          head_word [CHANNELS];
  logic [3:0]           head_filled;
  logic [3:0]           buffer_full;
  logic                 head_ready;
  logic                 load_pixel;
  logic                 pop;
  logic [SLOT_BITS:0]   reserved_next [CHANNELS];
  logic [31:0]          counts_next;

  // word buffer per channel; the slot clocks also run in reset because
  // simulation applies an asynchronous reset only at a clock or reset edge
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [63:0] slot_q [DEPTH];

    for (genvar i = 0; i < DEPTH; i++) begin : g_slot
      logic slot_gclk;

      clock_gate u_gate_slot (
        .clk         (clk),
        .enable      ((fetch_valid[c] & (write_slot_q[c] == SLOT_BITS'(i))) | ~rst_n),
        .test_enable (scan_en),
        .gclk        (slot_gclk)
      );

      always_ff @(posedge slot_gclk or negedge rst_n) begin
        if (!rst_n)
          slot_q[i] <= '0;
        else
          slot_q[i] <= fetch_data[64*c+63:64*c];
      end
    end

    assign head_word[c] = slot_q[read_slot_q];
    assign head_filled[c] = filled_q[c] != '0;
    assign buffer_full[c] = filled_q[c] == (SLOT_BITS+1)'(DEPTH);
    assign counts_next[8*c+7:8*c] = head_word[c][8*pixel_index_q +: 8];
  end

  // serializer, started once all buffers are full so that the first frame
  // has the same margin against increment bursts as the ones after it
  assign head_ready = primed_q & (&head_filled);
  assign load_pixel = head_ready & (~pixel_valid_q | pixel_take);
  assign pop = load_pixel & (pixel_index_q == 3'd7);

  // channels run ahead on their own addresses, and a grant is registered
  // before it moves the address, so the request names the next word already
  // in the cycle after a grant and every read slot can be granted
  always_comb begin
    for (int c = 0; c < CHANNELS; c++)
      reserved_next[c] = reserved_q[c] + (SLOT_BITS+1)'(grant_q[c]) - (SLOT_BITS+1)'(pop);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_req_q <= '0;
      ahead_req_q <= '0;
      grant_q <= '0;
      primed_q <= 1'b0;
      read_slot_q <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        fetch_addr_q[c] <= '0;
        next_addr_q[c] <= 12'd1;
        reserved_q[c] <= '0;
        filled_q[c] <= '0;
        write_slot_q[c] <= '0;
      end
    end else begin
      grant_q <= fetch_grant;
      if (&buffer_full)
        primed_q <= 1'b1;
      if (pop)
        read_slot_q <= (read_slot_q == SLOT_BITS'(DEPTH - 1)) ? '0 : read_slot_q + 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        fetch_req_q[c] <= store_ready & (reserved_next[c] < (SLOT_BITS+1)'(DEPTH));
        ahead_req_q[c] <= store_ready & (reserved_next[c] < (SLOT_BITS+1)'(DEPTH - 1));
        reserved_q[c] <= reserved_next[c];
        filled_q[c] <= filled_q[c] + (SLOT_BITS+1)'(fetch_valid[c]) - (SLOT_BITS+1)'(pop);
        if (grant_q[c]) begin
          fetch_addr_q[c] <= next_addr_q[c];
          next_addr_q[c] <= next_addr_q[c] + 12'd1;
        end
        if (fetch_valid[c])
          write_slot_q[c] <= (write_slot_q[c] == SLOT_BITS'(DEPTH - 1)) ? '0 : write_slot_q[c] + 1'b1;
      end
    end
  end

  // pixel order and tile framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_index_q <= '0;
      emit_word_q <= '0;
      pixel_valid_q <= 1'b0;
      pixel_counts_q <= '0;
      pixel_last_q <= 1'b0;
      pixel_frame_q <= 1'b0;
    end else begin
      if (~pixel_valid_q | pixel_take)
        pixel_valid_q <= head_ready;
      if (load_pixel) begin
        pixel_counts_q <= counts_next;
        pixel_last_q <= (pixel_index_q == 3'd7) & (emit_word_q[2:0] == 3'd7);
        pixel_frame_q <= (pixel_index_q == 3'd0) & (emit_word_q == 12'd0);
        pixel_index_q <= pixel_index_q + 3'd1;
      end
      if (pop)
        emit_word_q <= emit_word_q + 12'd1;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_request
    assign fetch_addr[12*c+11:12*c] = grant_q[c] ? next_addr_q[c] : fetch_addr_q[c];
    assign fetch_req[c] = grant_q[c] ? ahead_req_q[c] : fetch_req_q[c];
  end

  assign pixel_valid = pixel_valid_q;
  assign pixel_counts = pixel_counts_q;
  assign pixel_last = pixel_last_q;
  assign pixel_frame = pixel_frame_q;

endmodule
