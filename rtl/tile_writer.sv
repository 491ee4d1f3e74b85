module tile_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [23:0] push_color,
  input  logic        push_last,
  input  logic        push_frame,
  input  logic        reserve,
  output logic        admit,
  output logic        tile_valid,
  output logic [23:0] tile_data,
  output logic        tile_last,
  output logic        tile_frame,
  input  logic        tile_ready
);

  localparam int SPARE = 3;

  logic        tile_valid_q;
  logic [25:0] tile_word_q;
  logic [25:0] spare_q [SPARE];
  logic [1:0]  head_q;
  logic [1:0]  tail_q;
  logic [1:0]  count_q;

  logic [25:0] push_word;
  logic        output_free;
  logic        from_spare;
  logic        bypass;
  logic        store;
  logic [2:0]  held;

  assign push_word = {push_frame, push_last, push_color};
  assign output_free = ~tile_valid_q | tile_ready;
  assign from_spare = output_free & (count_q != 2'd0);
  assign bypass = output_free & (count_q == 2'd0) & push;
  assign store = push & ~bypass;

  // the blend pipeline stalls two cycles after admit falls, so the spare
  // entries cover the cycle in flight and the reserved one
  assign held = {2'b0, tile_valid_q} + {1'b0, count_q} + {2'b0, push} + {2'b0, reserve};
  assign admit = held <= 3'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_valid_q <= 1'b0;
      tile_word_q <= '0;
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      for (int i = 0; i < SPARE; i++)
        spare_q[i] <= '0;
    end else begin
      if (output_free)
        tile_valid_q <= from_spare | bypass;
      if (from_spare)
        tile_word_q <= spare_q[head_q];
      else if (bypass)
        tile_word_q <= push_word;
      if (from_spare)
        head_q <= (head_q == 2'd2) ? 2'd0 : head_q + 2'd1;
      if (store) begin
        spare_q[tail_q] <= push_word;
        tail_q <= (tail_q == 2'd2) ? 2'd0 : tail_q + 2'd1;
      end
      count_q <= count_q + {1'b0, store} - {1'b0, from_spare};
    end
  end

  assign tile_valid = tile_valid_q;
  assign tile_data = tile_word_q[23:0];
  assign tile_last = tile_word_q[24];
  assign tile_frame = tile_word_q[25];

endmodule
