module inc_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         store_ready,
  input  logic         inc_valid,
  input  logic [127:0] inc_data,
  output logic         inc_credit,
  output logic         inc_active,
  output logic [3:0]   push,
  output logic [47:0]  push_address,
  output logic [63:0]  push_hits,
  output logic [2:0]   push_slot,
  input  logic [3:0]   release_valid,
  input  logic [11:0]  release_slot
);

  localparam int SLOTS = 8;

  logic             accept;
  logic             flit_clock;
  logic             flit_valid;
  logic [3:0][28:0] flit;
  logic [3:0]       lane_valid;
  logic [3:0]       pending [SLOTS];
  logic [3:0]       remaining [SLOTS];
  logic [SLOTS-1:0] busy;
  logic [SLOTS-1:0] freed;
  logic             slot_free;
  logic [2:0]       free_slot;
  logic             take;
  logic             empty_flit;
  logic [3:0]       freed_count;
  logic [3:0]       owed;
  logic [4:0]       owed_total;

  // input register
  assign accept = inc_valid & inc_active;

  clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (flit_clock)
  );

  always_ff @(posedge flit_clock or negedge rst_n) begin
    if (!rst_n) begin
      flit <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        flit[c] <= inc_data[32*c+:29];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
      inc_active <= 1'b0;
    end else begin
      flit_valid <= accept;
      inc_active <= store_ready;
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      lane_valid[c] = flit[c][28];
      push_address[12*c+:12] = flit[c][27:16];
      push_hits[16*c+:16] = flit[c][15:0];
    end
  end

  // flit slots
  always_comb begin
    slot_free = 1'b0;
    free_slot = 3'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      busy[s] = |pending[s];
      if (!busy[s]) begin
        slot_free = 1'b1;
        free_slot = 3'(s);
      end
    end
  end

  // a flit without a free slot breaks the credit protocol and is dropped
  assign take = flit_valid & (|lane_valid) & slot_free;
  assign empty_flit = flit_valid & ~(|lane_valid);
  assign push = {4{take}} & lane_valid;
  assign push_slot = free_slot;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int c = 0; c < 4; c++) begin
        remaining[s][c] = pending[s][c] & ~(release_valid[c] & (release_slot[3*c+:3] == 3'(s)));
      end
      freed[s] = busy[s] & ~(|remaining[s]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        pending[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (take & (free_slot == 3'(s))) begin
          pending[s] <= lane_valid;
        end else begin
          pending[s] <= remaining[s];
        end
      end
    end
  end

  // credit return, one pulse a cycle
  always_comb begin
    freed_count = {3'd0, empty_flit};
    for (int s = 0; s < SLOTS; s++) begin
      freed_count = freed_count + {3'd0, freed[s]};
    end
  end

  assign owed_total = {1'b0, owed} + {1'b0, freed_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inc_credit <= 1'b0;
      owed <= '0;
    end else if (store_ready & ~inc_active) begin
      // eight initial credits
      inc_credit <= 1'b1;
      owed <= 4'd7;
    end else begin
      inc_credit <= owed_total != 5'd0;
      owed <= 4'(owed_total - {4'd0, owed_total != 5'd0});
    end
  end

endmodule
