module compositor #(
  parameter bit LOW_POWER = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sram_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   priority_order,
  input  logic         pixel_valid,
  input  logic [31:0]  pixel_counts,
  input  logic         pixel_last,
  input  logic         pixel_frame,
  output logic         pixel_take,
  input  logic         palette_req,
  input  logic [1:0]   palette_channel,
  input  logic [7:0]   palette_index,
  input  logic         palette_write,
  input  logic [31:0]  palette_wdata,
  output logic         palette_done,
  output logic [127:0] palette_rdata,
  input  logic         admit,
  output logic         reserve,
  output logic         out_push,
  output logic [23:0]  out_color,
  output logic         out_last,
  output logic         out_frame
);

  localparam int CHANNELS = 4;
  localparam int COMPONENTS = 3;

  // round to nearest for 0 <= value <= 65025
  function automatic logic [7:0] div255(input logic [15:0] value);
    logic [15:0] biased;
    logic [15:0] total;
    biased = value + 16'd128;
    total = biased + {8'd0, biased[15:8]};
    return total[15:8];
  endfunction

  function automatic logic [15:0] product(input logic [7:0] left, input logic [7:0] right);
    return {8'd0, left} * {8'd0, right};
  endfunction

  // blend pipeline advance in this cycle and in the next
  logic run_next_q;
  logic run_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_next_q <= 1'b0;
      run_q <= 1'b0;
    end else begin
      run_next_q <= admit;
      run_q <= run_next_q;
    end
  end

  assign reserve = run_next_q;

  // front end
  logic [3:0] ring_select;
  logic [3:0] pixel_select;
  logic [3:0] pixel_read;

  // a pixel issued now lands in the capture registers two cycles on, so it
  // may only issue when that cycle is known to advance
  assign pixel_take = pixel_valid & admit & ~palette_req;
  assign pixel_select = {CHANNELS{pixel_take}};

  always_comb begin
    for (int c = 0; c < CHANNELS; c++)
      ring_select[c] = palette_req & (palette_channel == c[1:0]);
  end

  // palette pin registers
  logic [3:0]  palette_enable_q;
  logic [3:0]  palette_write_q;
  logic [3:0]  palette_read_q;
  logic [7:0]  palette_address_q [CHANNELS];
  logic [31:0] palette_dout [CHANNELS];

  // enables take the reset at a clock edge, so that an access at the pins
  // completes whole and none starts half way
  always_ff @(posedge clk) begin
    if (!sram_rst_n) begin
      palette_enable_q <= '0;
      palette_write_q <= '0;
      palette_read_q <= '0;
    end else begin
      palette_enable_q <= pixel_read | ring_select;
      palette_write_q <= ring_select & {CHANNELS{palette_write}};
      palette_read_q <= pixel_read | (ring_select & {CHANNELS{~palette_write}});
    end
  end

  // In the low-power build a pixel reads no palette that already shows its word: the macro's
  // output holds the last word read until the next read, and a write or test mode ends that.
  // scan_mode also blocks the reuse in its own cycle, because it blocks the macro read that the
  // flag already counts as done.
  if (LOW_POWER) begin : g_word_reuse
    logic [3:0] word_held_q;

    always_ff @(posedge clk) begin
      if (!sram_rst_n || scan_mode) begin
        word_held_q <= '0;
      end else begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (ring_select[c])
            word_held_q[c] <= ~palette_write;
          else if (pixel_select[c])
            word_held_q[c] <= 1'b1;
        end
      end
    end

    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
      assign pixel_read[c] = pixel_select[c] & ~(word_held_q[c] & ~scan_mode & (pixel_counts[8*c +: 8] == palette_address_q[c]));
    end
  end else begin : g_every_read
    assign pixel_read = pixel_select;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (pixel_take)
        palette_address_q[c] <= pixel_counts[8*c +: 8];
      else if (ring_select[c])
        palette_address_q[c] <= palette_index;
    end
  end

  // palettes, their write data and ring read registers
  logic [3:0] ring_read_issue_q;
  logic [3:0] ring_read_land_q;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_palette
    logic        data_gclk;
    logic        ring_gclk;
    logic [31:0] data_in_q;
    logic [31:0] ring_data_q;

    clock_gate u_gate_data (
      .clk         (clk),
      .enable      (ring_select[c] & palette_write),
      .test_enable (scan_en),
      .gclk        (data_gclk)
    );

    always_ff @(posedge data_gclk) begin
      data_in_q <= palette_wdata;
    end

    palette_sram u_palette (
      .clk       (clk),
      .scan_mode (scan_mode),
      .enable    (palette_enable_q[c]),
      .write     (palette_write_q[c]),
      .read      (palette_read_q[c]),
      .address   (palette_address_q[c]),
      .data_in   (data_in_q),
      .data_out  (palette_dout[c])
    );

    clock_gate u_gate_ring (
      .clk         (clk),
      .enable      (ring_read_land_q[c] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (ring_gclk)
    );

    always_ff @(posedge ring_gclk or negedge rst_n) begin
      if (!rst_n)
        ring_data_q <= '0;
      else
        ring_data_q <= palette_dout[c];
    end

    assign palette_rdata[32*c+31:32*c] = ring_data_q;
  end

  // ring access and pixel flags through the macro
  logic ring_issue_q;
  logic ring_land_q;
  logic palette_done_q;
  logic issue_valid_q;
  logic issue_last_q;
  logic issue_frame_q;
  logic land_valid_q;
  logic land_last_q;
  logic land_frame_q;

  // ring access tracking answers the bridge, so it resets at a clock edge too
  always_ff @(posedge clk) begin
    if (!sram_rst_n) begin
      ring_issue_q <= 1'b0;
      ring_land_q <= 1'b0;
      palette_done_q <= 1'b0;
      ring_read_issue_q <= '0;
      ring_read_land_q <= '0;
    end else begin
      ring_issue_q <= palette_req;
      ring_land_q <= ring_issue_q;
      palette_done_q <= ring_land_q;
      ring_read_issue_q <= ring_select & {CHANNELS{~palette_write}};
      ring_read_land_q <= ring_read_issue_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
      issue_last_q <= 1'b0;
      issue_frame_q <= 1'b0;
      land_valid_q <= 1'b0;
      land_last_q <= 1'b0;
      land_frame_q <= 1'b0;
    end else begin
      issue_valid_q <= pixel_take;
      issue_last_q <= pixel_last;
      issue_frame_q <= pixel_frame;
      land_valid_q <= issue_valid_q;
      land_last_q <= issue_last_q;
      land_frame_q <= issue_frame_q;
    end
  end

  assign palette_done = palette_done_q;

  // stage valid flags, all held while run_q is low
  logic capture_valid_q;
  logic s3_valid_q;
  logic s4_valid_q;
  logic s5_valid_q;
  logic s6_valid_q;
  logic s7_valid_q;
  logic s8_valid_q;
  logic s9_valid_q;
  logic s10_valid_q;
  logic s11_valid_q;
  logic s12_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      s4_valid_q <= 1'b0;
      s5_valid_q <= 1'b0;
      s6_valid_q <= 1'b0;
      s7_valid_q <= 1'b0;
      s8_valid_q <= 1'b0;
      s9_valid_q <= 1'b0;
      s10_valid_q <= 1'b0;
      s11_valid_q <= 1'b0;
      s12_valid_q <= 1'b0;
    end else if (run_q) begin
      capture_valid_q <= land_valid_q;
      s3_valid_q <= capture_valid_q;
      s4_valid_q <= s3_valid_q;
      s5_valid_q <= s4_valid_q;
      s6_valid_q <= s5_valid_q;
      s7_valid_q <= s6_valid_q;
      s8_valid_q <= s7_valid_q;
      s9_valid_q <= s8_valid_q;
      s10_valid_q <= s9_valid_q;
      s11_valid_q <= s10_valid_q;
      s12_valid_q <= s11_valid_q;
    end
  end

  // stage clocks, running when the stage loads a pixel and in reset
  logic capture_gclk;
  logic s3_gclk;
  logic s4_gclk;
  logic s5_gclk;
  logic s6_gclk;
  logic s7_gclk;
  logic s8_gclk;
  logic s9_gclk;
  logic s10_gclk;
  logic s11_gclk;
  logic s12_gclk;

  clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (land_valid_q | ~rst_n),
    .test_enable (scan_en),
    .gclk        (capture_gclk)
  );

  clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      ((run_q & capture_valid_q) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (s3_gclk)
  );

  clock_gate u_gate_s4 (
    .clk         (clk),
    .enable      ((run_q & s3_valid_q) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (s4_gclk)
  );

  clock_gate u_gate_s5 (
    .clk         (clk),
    .enable      ((run_q & s4_valid_q) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (s5_gclk)
  );

  clock_gate u_gate_s6 (
    .clk         (clk),
    .enable      ((run_q & s5_valid_q) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (s6_gclk)
  );

  clock_gate u_gate_s7 (
    .clk         (clk),
    .enable      ((run_q & s6_valid_q) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (s7_gclk)
  );

  clock_gate u_gate_s8 (
    .clk         (clk),
    .enable      ((run_q & s7_valid_q) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (s8_gclk)
  );

  clock_gate u_gate_s9 (
    .clk         (clk),
    .enable      ((run_q & s8_valid_q) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (s9_gclk)
  );

  clock_gate u_gate_s10 (
    .clk         (clk),
    .enable      ((run_q & s9_valid_q) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (s10_gclk)
  );

  clock_gate u_gate_s11 (
    .clk         (clk),
    .enable      ((run_q & s10_valid_q) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (s11_gclk)
  );

  clock_gate u_gate_s12 (
    .clk         (clk),
    .enable      ((run_q & s11_valid_q) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (s12_gclk)
  );

  // palette capture, straight from the macros
  logic [31:0] capture_q [CHANNELS];
  logic        capture_last_q;
  logic        capture_frame_q;

  always_ff @(posedge capture_gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++)
        capture_q[c] <= '0;
      capture_last_q <= 1'b0;
      capture_frame_q <= 1'b0;
    end else begin
      for (int c = 0; c < CHANNELS; c++)
        capture_q[c] <= palette_dout[c];
      capture_last_q <= land_last_q;
      capture_frame_q <= land_frame_q;
    end
  end

  // priority order, highest first
  logic [7:0]  s3_opacity_q [CHANNELS];
  logic [23:0] s3_color_q [CHANNELS];
  logic        s3_last_q;
  logic        s3_frame_q;

  always_ff @(posedge s3_gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < CHANNELS; k++) begin
        s3_opacity_q[k] <= '0;
        s3_color_q[k] <= '0;
      end
      s3_last_q <= 1'b0;
      s3_frame_q <= 1'b0;
    end else begin
      for (int k = 0; k < CHANNELS; k++) begin
        s3_opacity_q[k] <= capture_q[priority_order[2*k +: 2]][31:24];
        s3_color_q[k] <= capture_q[priority_order[2*k +: 2]][23:0];
      end
      s3_last_q <= capture_last_q;
      s3_frame_q <= capture_frame_q;
    end
  end

  // first layer: t0 is 255, so its weight is the opacity itself and t1 its complement
  logic [7:0]  s4_transmit_q;
  logic [15:0] s4_weight_product_q;
  logic [15:0] s4_color_product_q [COMPONENTS];
  logic [7:0]  s4_opacity2_q;
  logic [7:0]  s4_opacity3_q;
  logic [23:0] s4_color1_q;
  logic [23:0] s4_color2_q;
  logic [23:0] s4_color3_q;
  logic        s4_last_q;
  logic        s4_frame_q;

  always_ff @(posedge s4_gclk or negedge rst_n) begin
    if (!rst_n) begin
      s4_transmit_q <= '0;
      s4_weight_product_q <= '0;
      for (int i = 0; i < COMPONENTS; i++)
        s4_color_product_q[i] <= '0;
      s4_opacity2_q <= '0;
      s4_opacity3_q <= '0;
      s4_color1_q <= '0;
      s4_color2_q <= '0;
      s4_color3_q <= '0;
      s4_last_q <= 1'b0;
      s4_frame_q <= 1'b0;
    end else begin
      s4_transmit_q <= ~s3_opacity_q[0];
      s4_weight_product_q <= product(s3_opacity_q[1], ~s3_opacity_q[0]);
      for (int i = 0; i < COMPONENTS; i++)
        s4_color_product_q[i] <= product(s3_color_q[0][8*i +: 8], s3_opacity_q[0]);
      s4_opacity2_q <= s3_opacity_q[2];
      s4_opacity3_q <= s3_opacity_q[3];
      s4_color1_q <= s3_color_q[1];
      s4_color2_q <= s3_color_q[2];
      s4_color3_q <= s3_color_q[3];
      s4_last_q <= s3_last_q;
      s4_frame_q <= s3_frame_q;
    end
  end

  // second layer weight
  logic [7:0]  s4_weight;
  logic [7:0]  s5_weight_q;
  logic [7:0]  s5_transmit_q;
  logic [7:0]  s5_term_q [COMPONENTS];
  logic [7:0]  s5_opacity2_q;
  logic [7:0]  s5_opacity3_q;
  logic [23:0] s5_color1_q;
  logic [23:0] s5_color2_q;
  logic [23:0] s5_color3_q;
  logic        s5_last_q;
  logic        s5_frame_q;

  assign s4_weight = div255(s4_weight_product_q);

  always_ff @(posedge s5_gclk or negedge rst_n) begin
    if (!rst_n) begin
      s5_weight_q <= '0;
      s5_transmit_q <= '0;
      for (int i = 0; i < COMPONENTS; i++)
        s5_term_q[i] <= '0;
      s5_opacity2_q <= '0;
      s5_opacity3_q <= '0;
      s5_color1_q <= '0;
      s5_color2_q <= '0;
      s5_color3_q <= '0;
      s5_last_q <= 1'b0;
      s5_frame_q <= 1'b0;
    end else begin
      s5_weight_q <= s4_weight;
      s5_transmit_q <= s4_transmit_q - s4_weight;
      for (int i = 0; i < COMPONENTS; i++)
        s5_term_q[i] <= div255(s4_color_product_q[i]);
      s5_opacity2_q <= s4_opacity2_q;
      s5_opacity3_q <= s4_opacity3_q;
      s5_color1_q <= s4_color1_q;
      s5_color2_q <= s4_color2_q;
      s5_color3_q <= s4_color3_q;
      s5_last_q <= s4_last_q;
      s5_frame_q <= s4_frame_q;
    end
  end

  logic [15:0] s6_weight_product_q;
  logic [15:0] s6_color_product_q [COMPONENTS];
  logic [7:0]  s6_sum_q [COMPONENTS];
  logic [7:0]  s6_transmit_q;
  logic [7:0]  s6_opacity3_q;
  logic [23:0] s6_color2_q;
  logic [23:0] s6_color3_q;
  logic        s6_last_q;
  logic        s6_frame_q;

  always_ff @(posedge s6_gclk or negedge rst_n) begin
    if (!rst_n) begin
      s6_weight_product_q <= '0;
      for (int i = 0; i < COMPONENTS; i++) begin
        s6_color_product_q[i] <= '0;
        s6_sum_q[i] <= '0;
      end
      s6_transmit_q <= '0;
      s6_opacity3_q <= '0;
      s6_color2_q <= '0;
      s6_color3_q <= '0;
      s6_last_q <= 1'b0;
      s6_frame_q <= 1'b0;
    end else begin
      s6_weight_product_q <= product(s5_opacity2_q, s5_transmit_q);
      for (int i = 0; i < COMPONENTS; i++) begin
        s6_color_product_q[i] <= product(s5_color1_q[8*i +: 8], s5_weight_q);
        s6_sum_q[i] <= s5_term_q[i];
      end
      s6_transmit_q <= s5_transmit_q;
      s6_opacity3_q <= s5_opacity3_q;
      s6_color2_q <= s5_color2_q;
      s6_color3_q <= s5_color3_q;
      s6_last_q <= s5_last_q;
      s6_frame_q <= s5_frame_q;
    end
  end

  // third layer weight
  logic [7:0]  s6_weight;
  logic [7:0]  s7_weight_q;
  logic [7:0]  s7_transmit_q;
  logic [7:0]  s7_term_q [COMPONENTS];
  logic [7:0]  s7_sum_q [COMPONENTS];
  logic [7:0]  s7_opacity3_q;
  logic [23:0] s7_color2_q;
  logic [23:0] s7_color3_q;
  logic        s7_last_q;
  logic        s7_frame_q;

  assign s6_weight = div255(s6_weight_product_q);

  always_ff @(posedge s7_gclk or negedge rst_n) begin
    if (!rst_n) begin
      s7_weight_q <= '0;
      s7_transmit_q <= '0;
      for (int i = 0; i < COMPONENTS; i++) begin
        s7_term_q[i] <= '0;
        s7_sum_q[i] <= '0;
      end
      s7_opacity3_q <= '0;
      s7_color2_q <= '0;
      s7_color3_q <= '0;
      s7_last_q <= 1'b0;
      s7_frame_q <= 1'b0;
    end else begin
      s7_weight_q <= s6_weight;
      s7_transmit_q <= s6_transmit_q - s6_weight;
      for (int i = 0; i < COMPONENTS; i++) begin
        s7_term_q[i] <= div255(s6_color_product_q[i]);
        s7_sum_q[i] <= s6_sum_q[i];
      end
      s7_opacity3_q <= s6_opacity3_q;
      s7_color2_q <= s6_color2_q;
      s7_color3_q <= s6_color3_q;
      s7_last_q <= s6_last_q;
      s7_frame_q <= s6_frame_q;
    end
  end

  logic [15:0] s8_weight_product_q;
  logic [15:0] s8_color_product_q [COMPONENTS];
  logic [8:0]  s8_sum_q [COMPONENTS];
  logic [23:0] s8_color3_q;
  logic        s8_last_q;
  logic        s8_frame_q;

  always_ff @(posedge s8_gclk or negedge rst_n) begin
    if (!rst_n) begin
      s8_weight_product_q <= '0;
      for (int i = 0; i < COMPONENTS; i++) begin
        s8_color_product_q[i] <= '0;
        s8_sum_q[i] <= '0;
      end
      s8_color3_q <= '0;
      s8_last_q <= 1'b0;
      s8_frame_q <= 1'b0;
    end else begin
      s8_weight_product_q <= product(s7_opacity3_q, s7_transmit_q);
      for (int i = 0; i < COMPONENTS; i++) begin
        s8_color_product_q[i] <= product(s7_color2_q[8*i +: 8], s7_weight_q);
        s8_sum_q[i] <= {1'b0, s7_sum_q[i]} + {1'b0, s7_term_q[i]};
      end
      s8_color3_q <= s7_color3_q;
      s8_last_q <= s7_last_q;
      s8_frame_q <= s7_frame_q;
    end
  end

  // fourth layer weight
  logic [7:0]  s9_weight_q;
  logic [7:0]  s9_term_q [COMPONENTS];
  logic [8:0]  s9_sum_q [COMPONENTS];
  logic [23:0] s9_color3_q;
  logic        s9_last_q;
  logic        s9_frame_q;

  always_ff @(posedge s9_gclk or negedge rst_n) begin
    if (!rst_n) begin
      s9_weight_q <= '0;
      for (int i = 0; i < COMPONENTS; i++) begin
        s9_term_q[i] <= '0;
        s9_sum_q[i] <= '0;
      end
      s9_color3_q <= '0;
      s9_last_q <= 1'b0;
      s9_frame_q <= 1'b0;
    end else begin
      s9_weight_q <= div255(s8_weight_product_q);
      for (int i = 0; i < COMPONENTS; i++) begin
        s9_term_q[i] <= div255(s8_color_product_q[i]);
        s9_sum_q[i] <= s8_sum_q[i];
      end
      s9_color3_q <= s8_color3_q;
      s9_last_q <= s8_last_q;
      s9_frame_q <= s8_frame_q;
    end
  end

  logic [15:0] s10_color_product_q [COMPONENTS];
  logic [9:0]  s10_sum_q [COMPONENTS];
  logic        s10_last_q;
  logic        s10_frame_q;

  always_ff @(posedge s10_gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COMPONENTS; i++) begin
        s10_color_product_q[i] <= '0;
        s10_sum_q[i] <= '0;
      end
      s10_last_q <= 1'b0;
      s10_frame_q <= 1'b0;
    end else begin
      for (int i = 0; i < COMPONENTS; i++) begin
        s10_color_product_q[i] <= product(s9_color3_q[8*i +: 8], s9_weight_q);
        s10_sum_q[i] <= {1'b0, s9_sum_q[i]} + {2'b0, s9_term_q[i]};
      end
      s10_last_q <= s9_last_q;
      s10_frame_q <= s9_frame_q;
    end
  end

  logic [7:0] s11_term_q [COMPONENTS];
  logic [9:0] s11_sum_q [COMPONENTS];
  logic       s11_last_q;
  logic       s11_frame_q;

  always_ff @(posedge s11_gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COMPONENTS; i++) begin
        s11_term_q[i] <= '0;
        s11_sum_q[i] <= '0;
      end
      s11_last_q <= 1'b0;
      s11_frame_q <= 1'b0;
    end else begin
      for (int i = 0; i < COMPONENTS; i++) begin
        s11_term_q[i] <= div255(s10_color_product_q[i]);
        s11_sum_q[i] <= s10_sum_q[i];
      end
      s11_last_q <= s10_last_q;
      s11_frame_q <= s10_frame_q;
    end
  end

  // saturating sum
  logic [10:0] total [COMPONENTS];
  logic [23:0] s12_color_q;
  logic        s12_last_q;
  logic        s12_frame_q;

  always_comb begin
    for (int i = 0; i < COMPONENTS; i++)
      total[i] = {1'b0, s11_sum_q[i]} + {3'b0, s11_term_q[i]};
  end

  always_ff @(posedge s12_gclk or negedge rst_n) begin
    if (!rst_n) begin
      s12_color_q <= '0;
      s12_last_q <= 1'b0;
      s12_frame_q <= 1'b0;
    end else begin
      for (int i = 0; i < COMPONENTS; i++)
        s12_color_q[8*i +: 8] <= (total[i] > 11'd255) ? 8'd255 : total[i][7:0];
      s12_last_q <= s11_last_q;
      s12_frame_q <= s11_frame_q;
    end
  end

  assign out_push = run_q & s12_valid_q;
  assign out_color = s12_color_q;
  assign out_last = s12_last_q;
  assign out_frame = s12_frame_q;

endmodule
