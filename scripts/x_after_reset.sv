`timescale 1ns / 1ps

module x_after_reset;

  localparam real CORE_PERIOD = 11.428;
  localparam real RING_PERIOD = 50.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic inc_valid = 1'b0;
  logic [127:0] inc_data = '0;
  logic tile_ready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire inc_credit;
  wire inc_active;
  wire tile_valid;
  wire [23:0] tile_data;
  wire tile_last;
  wire tile_frame;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [8:0] scan_out;

  pdc_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .inc_valid      (inc_valid),
    .inc_data       (inc_data),
    .inc_credit     (inc_credit),
    .inc_active     (inc_active),
    .tile_valid     (tile_valid),
    .tile_data      (tile_data),
    .tile_last      (tile_last),
    .tile_frame     (tile_frame),
    .tile_ready     (tile_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  int core_cycles = 2600;
  int ring_cycles = 300;
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;
  int core_edges = 0;
  int ring_edges = 0;
  int unknown = 0;
  int credit_pulses = 0;
  int pixels = 0;
  int ring_bytes = 0;

  // control outputs at both edges of their clock, once that domain's reset has been released
  always @(clk) begin
    if (core_checked) begin
      core_edges++;
      if ($isunknown({inc_credit, inc_active, tile_valid, tile_last, tile_frame})) begin
        unknown++;
        if (unknown <= 10) begin
          $error("X at %.3f ns: inc_credit %b inc_active %b tile_valid %b tile_last %b tile_frame %b", $realtime,
            inc_credit, inc_active, tile_valid, tile_last, tile_frame);
        end
      end
    end
  end

  always @(ring_clk) begin
    if (ring_checked) begin
      ring_edges++;
      if ($isunknown(ring_out_valid)) begin
        unknown++;
        if (unknown <= 10) $error("X at %.3f ns: ring_out_valid %b", $realtime, ring_out_valid);
      end
    end
  end

  // sender: holds no credit while inc_active is low, sends a random flit for each credit
  int credits = 0;
  always @(posedge clk) begin
    if (inc_active !== 1'b1) begin
      credits = 0;
      inc_valid <= 1'b0;
    end else begin
      credits += (inc_credit === 1'b1) - (inc_valid ? 1 : 0);
      inc_valid <= credits > 0 && $urandom_range(1) == 1;
      for (int lane = 0; lane < 4; lane++) inc_data[32*lane +: 32] <= $urandom & 32'h1fff_ffff;
    end
    tile_ready <= $urandom_range(3) != 0;
    credit_pulses += inc_credit === 1'b1;
    pixels += tile_valid === 1'b1 && tile_ready;
  end

  always @(posedge ring_clk) ring_bytes += ring_out_valid === 1'b1;

  // seven zero bytes: a read of PRIORITY that this slice consumes and answers
  task automatic ring_read();
    repeat (7) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = 8'h00;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("core_cycles=%d", core_cycles));
    void'($value$plusargs("ring_cycles=%d", ring_cycles));

    // both resets together, then a ring access and the bank clear
    repeat (8) @(negedge ring_clk);
    rst_n = 1'b1;
    core_checked = 1'b1;
    ring_rst_n = 1'b1;
    ring_checked = 1'b1;
    repeat (20) @(negedge ring_clk);
    ring_read();
    repeat (core_cycles) @(negedge clk);
    ring_read();
    repeat (ring_cycles) @(negedge ring_clk);

    // each reset alone, with a ring access after it
    core_reset();
    ring_read();
    repeat (core_cycles) @(negedge clk);
    ring_reset();
    ring_read();
    repeat (ring_cycles) @(negedge ring_clk);

    $display("control outputs checked at %0d core and %0d ring clock edges, %0d unknown", core_edges, ring_edges,
      unknown);
    $display("activity: %0d credits, %0d pixels, %0d ring bytes out", credit_pulses, pixels, ring_bytes);
    if (unknown != 0 || core_edges < 4 * core_cycles || ring_edges < 4 * ring_cycles) $fatal(1, "X CHECK FAIL");
    // a design that never leaves reset would pass vacuously
    if (credit_pulses == 0 || pixels == 0 || ring_bytes == 0) $fatal(1, "X CHECK FAIL: outputs never active");
    $display("X CHECK PASS");
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $fatal(1, "X CHECK FAIL: watchdog");
  end

endmodule
