module decay_lane #(
  parameter int LANES = 8
) (
  input  logic                 stage2_clock,
  input  logic                 stage3_clock,
  input  logic                 rst_n,
  input  logic [7:0]           factor,
  input  logic [7:0]           count,
  input  logic [64/LANES-1:0]  held_count,
  input  logic [7:0]           dither_state,
  input  logic                 hit_valid,
  input  logic                 hit_decay,
  input  logic [32/LANES-1:0]  hit_pending,
  input  logic [16/LANES-1:0]  hit_merged,
  output logic [64/LANES-1:0]  result
);

  localparam int PIXELS = 8 / LANES;

  logic [7:0] decayed [PIXELS];
  logic [7:0] plain [PIXELS];
  logic [PIXELS-1:0] saturated;
  // verilator lint_off UNUSEDSIGNAL
  (* keep *) logic sat_any;
  // verilator lint_on UNUSEDSIGNAL

  if (LANES == 8) begin : g_two_stage
    logic [15:0] product;
    logic [7:0] dithered;
    logic [7:0] rounded;
    logic [7:0] rounded_count;

    // multiply
    always_ff @(posedge stage2_clock or negedge rst_n) begin
      if (!rst_n) begin
        product <= '0;
      end else begin
        product <= {8'd0, count} * {8'd0, factor};
      end
    end

    // dither and round
    assign dithered = 8'((product + {8'd0, dither_state} - 16'd1) >> 8);

    always_ff @(posedge stage3_clock or negedge rst_n) begin
      if (!rst_n) begin
        rounded <= '0;
        rounded_count <= '0;
      end else begin
        rounded <= dithered;
        rounded_count <= held_count;
      end
    end

    assign decayed[0] = rounded;
    assign plain[0] = rounded_count;
  end else begin : g_one_stage
    logic [7:0] dithered;
    logic [7:0] half_a_rounded;
    logic [7:0] half_b_rounded;

    // multiply and round in one stage, half A then half B
    assign dithered = 8'(({8'd0, count} * {8'd0, factor} + {8'd0, dither_state} - 16'd1) >> 8);

    always_ff @(posedge stage2_clock or negedge rst_n) begin
      if (!rst_n) begin
        half_a_rounded <= '0;
      end else begin
        half_a_rounded <= dithered;
      end
    end

    always_ff @(posedge stage3_clock or negedge rst_n) begin
      if (!rst_n) begin
        half_b_rounded <= '0;
      end else begin
        half_b_rounded <= dithered;
      end
    end

    // the capture register still holds the word at t+4
    assign decayed[0] = half_a_rounded;
    assign plain[0] = held_count[7:0];
    assign decayed[1] = half_b_rounded;
    assign plain[1] = held_count[15:8];
  end

  // select, add hits, saturate
  for (genvar i = 0; i < PIXELS; i++) begin : g_pixel
    logic [7:0] selected;
    logic [8:0] total;

    assign selected = hit_decay ? decayed[i] : plain[i];
    assign total = {1'b0, selected} + {5'd0, hit_pending[4*i+3:4*i]} + {7'd0, hit_merged[2*i+1:2*i]};
    assign result[8*i+7:8*i] = total[8] ? 8'hff : total[7:0];
    assign saturated[i] = hit_valid & total[8];
  end

  assign sat_any = |saturated;

endmodule
