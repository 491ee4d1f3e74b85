module readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         store_ready,
  output logic [11:0]  fetch_addr,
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

  logic [11:0] fetch_addr_q;
  logic [3:0]  fetch_req_q;
  logic [3:0]  granted_q;
  logic [1:0]  reserved_q [CHANNELS];
  logic [1:0]  filled_q [CHANNELS];
  logic [3:0]  write_slot_q;
  logic        read_slot_q;
  logic [2:0]  pixel_index_q;
  logic [11:0] emit_word_q;
  logic        pixel_valid_q;
  logic [31:0] pixel_counts_q;
  logic        pixel_last_q;
  logic        pixel_frame_q;

  logic [63:0] head_word [CHANNELS];
  logic [3:0]  head_filled;
  logic        head_ready;
  logic        load_pixel;
  logic        pop;
  logic [3:0]  granted_now;
  logic        word_done;
  logic [3:0]  granted_next;
  logic [1:0]  reserved_next [CHANNELS];
  logic [3:0]  fetch_req_next;
  logic [31:0] counts_next;

  // double buffer per channel; the slot clocks also run in reset because
  // simulation applies an asynchronous reset only at a clock or reset edge
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic        slot0_gclk;
    logic        slot1_gclk;
    logic [63:0] slot0_q;
    logic [63:0] slot1_q;

    clock_gate u_gate_slot0 (
      .clk         (clk),
      .enable      ((fetch_valid[c] & ~write_slot_q[c]) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (slot0_gclk)
    );

    clock_gate u_gate_slot1 (
      .clk         (clk),
      .enable      ((fetch_valid[c] & write_slot_q[c]) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (slot1_gclk)
    );

    always_ff @(posedge slot0_gclk or negedge rst_n) begin
      if (!rst_n)
        slot0_q <= '0;
      else
        slot0_q <= fetch_data[64*c+63:64*c];
    end

    always_ff @(posedge slot1_gclk or negedge rst_n) begin
      if (!rst_n)
        slot1_q <= '0;
      else
        slot1_q <= fetch_data[64*c+63:64*c];
    end

    assign head_word[c] = read_slot_q ? slot1_q : slot0_q;
    assign head_filled[c] = filled_q[c] != 2'd0;
    assign counts_next[8*c+7:8*c] = head_word[c][8*pixel_index_q +: 8];
  end

  // serializer
  assign head_ready = &head_filled;
  assign load_pixel = head_ready & (~pixel_valid_q | pixel_take);
  assign pop = load_pixel & (pixel_index_q == 3'd7);

  // common fetch address, channels granted independently
  assign granted_now = granted_q | fetch_grant;
  assign word_done = &granted_now;
  assign granted_next = word_done ? 4'd0 : granted_now;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      reserved_next[c] = reserved_q[c] + {1'b0, fetch_grant[c]} - {1'b0, pop};
      fetch_req_next[c] = store_ready & ~granted_next[c] & (reserved_next[c] != 2'd2);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_addr_q <= '0;
      fetch_req_q <= '0;
      granted_q <= '0;
      write_slot_q <= '0;
      read_slot_q <= 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        reserved_q[c] <= '0;
        filled_q[c] <= '0;
      end
    end else begin
      fetch_req_q <= fetch_req_next;
      granted_q <= granted_next;
      if (word_done)
        fetch_addr_q <= fetch_addr_q + 12'd1;
      write_slot_q <= write_slot_q ^ fetch_valid;
      if (pop)
        read_slot_q <= ~read_slot_q;
      for (int c = 0; c < CHANNELS; c++) begin
        reserved_q[c] <= reserved_next[c];
        filled_q[c] <= filled_q[c] + {1'b0, fetch_valid[c]} - {1'b0, pop};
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

  assign fetch_addr = fetch_addr_q;
  assign fetch_req = fetch_req_q;
  assign pixel_valid = pixel_valid_q;
  assign pixel_counts = pixel_counts_q;
  assign pixel_last = pixel_last_q;
  assign pixel_frame = pixel_frame_q;

endmodule
