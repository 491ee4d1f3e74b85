module inc_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [11:0] push_address,
  input  logic [15:0] push_hits,
  input  logic [2:0]  push_slot,
  input  logic        pop,
  output logic        head_valid,
  output logic [11:0] head_address,
  output logic [15:0] head_hits,
  output logic        release_valid,
  output logic [2:0]  release_slot
);

  localparam int DEPTH = 8;

  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  next_read_pointer;
  logic [3:0]  write_pointer_after;
  logic        empty;
  logic        full;
  logic        write_enable;
  logic        read_enable;
  logic [30:0] incoming;
  logic [30:0] stored [DEPTH];
  logic [30:0] following;
  logic [30:0] head;

  assign empty = write_pointer == read_pointer;
  assign full = (write_pointer[2:0] == read_pointer[2:0]) & (write_pointer[3] != read_pointer[3]);
  assign incoming = {push_slot, push_address, push_hits};

  // a push beyond eight entries breaks the credit protocol and is dropped
  assign write_enable = push & ~full;
  assign read_enable = pop & head_valid;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;
    logic [30:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable & (write_pointer[2:0] == i)),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= incoming;
      end
    end

    assign stored[i] = entry;
  end

  // head register, a copy of the oldest entry, so that pop only selects the next one
  assign next_read_pointer = read_pointer + 4'd1;
  assign write_pointer_after = write_pointer + {3'd0, write_enable};
  assign following = (next_read_pointer == write_pointer) ? incoming : stored[next_read_pointer[2:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      head_valid <= 1'b0;
    end else begin
      if (read_enable) begin
        head <= following;
        head_valid <= write_pointer_after != next_read_pointer;
      end else begin
        if (empty) begin
          head <= incoming;
        end
        head_valid <= write_pointer_after != read_pointer;
      end
    end
  end

  assign head_address = head[27:16];
  assign head_hits = head[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      release_valid <= 1'b0;
      release_slot <= '0;
    end else begin
      write_pointer <= write_pointer_after;
      if (read_enable) begin
        read_pointer <= next_read_pointer;
      end
      release_valid <= read_enable;
      release_slot <= head[30:28];
    end
  end

endmodule
