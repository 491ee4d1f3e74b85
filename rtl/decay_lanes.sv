module decay_lanes #(
  parameter int LANES = 8,
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  factor,
  input  logic [63:0] bank0_data,
  input  logic [63:0] bank1_data,
  input  logic        capture0,
  input  logic        capture1,
  input  logic        word_bank,
  input  logic        held_bank,
  input  logic        stage2_valid,
  input  logic        stage3_valid,
  input  logic        hit_valid,
  input  logic        hit_decay,
  input  logic [31:0] hit_pending,
  input  logic [15:0] hit_merged,
  output logic [63:0] write_data,
  output logic [63:0] fetch_data
);

  localparam int PIXELS = 8 / LANES;

  logic capture0_clock;
  logic capture1_clock;
  logic stage2_clock;
  logic stage3_clock;
  logic [63:0] captured0;
  logic [63:0] captured1;
  logic [63:0] word;
  logic [63:0] held_word;
  logic dither_step;

  // capture registers, straight from the macro outputs
  clock_gate u_capture0_gate (
    .clk         (clk),
    .enable      (capture0),
    .test_enable (scan_en),
    .gclk        (capture0_clock)
  );

  clock_gate u_capture1_gate (
    .clk         (clk),
    .enable      (capture1),
    .test_enable (scan_en),
    .gclk        (capture1_clock)
  );

  always_ff @(posedge capture0_clock or negedge rst_n) begin
    if (!rst_n) begin
      captured0 <= '0;
    end else begin
      captured0 <= bank0_data;
    end
  end

  always_ff @(posedge capture1_clock or negedge rst_n) begin
    if (!rst_n) begin
      captured1 <= '0;
    end else begin
      captured1 <= bank1_data;
    end
  end

  assign word = word_bank ? captured1 : captured0;
  assign held_word = held_bank ? captured1 : captured0;
  assign fetch_data = word;

  // stage register clocks
  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gclk        (stage2_clock)
  );

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gclk        (stage3_clock)
  );

  assign dither_step = hit_valid & hit_decay;

  for (genvar p = 0; p < LANES; p++) begin : g_lane
    logic [7:0] count;
    logic [64/LANES-1:0] held_count;
    logic [7:0] dither_state;
    logic [32/LANES-1:0] pending;
    logic [16/LANES-1:0] merged;
    logic [64/LANES-1:0] result;

    // half B of the word follows half A by one cycle
    if (LANES == 8) begin : g_full
      assign count = word[8*p+7:8*p];
    end else begin : g_half
      assign count = stage3_valid ? word[8*(p+LANES)+7:8*(p+LANES)] : word[8*p+7:8*p];
    end

    for (genvar i = 0; i < PIXELS; i++) begin : g_pixel_map
      assign held_count[8*i+7:8*i] = held_word[8*(p+LANES*i)+7:8*(p+LANES*i)];
      assign pending[4*i+3:4*i] = hit_pending[4*(p+LANES*i)+3:4*(p+LANES*i)];
      assign merged[2*i+1:2*i] = hit_merged[2*(p+LANES*i)+1:2*(p+LANES*i)];
      assign write_data[8*(p+LANES*i)+7:8*(p+LANES*i)] = result[8*i+7:8*i];
    end

    dither_lfsr #(
      .SEED (8'(1 + 8 * CHANNEL + p))
    ) u_lfsr (
      .clk   (clk),
      .rst_n (rst_n),
      .step  (dither_step),
      .state (dither_state)
    );

    decay_lane #(
      .LANES (LANES)
    ) u_lane (
      .stage2_clock (stage2_clock),
      .stage3_clock (stage3_clock),
      .rst_n        (rst_n),
      .factor       (factor),
      .count        (count),
      .held_count   (held_count),
      .dither_state (dither_state),
      .hit_valid    (hit_valid),
      .hit_decay    (hit_decay),
      .hit_pending  (pending),
      .hit_merged   (merged),
      .result       (result)
    );
  end

endmodule
