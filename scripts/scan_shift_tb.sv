module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int RING_CHAIN = 8;
  localparam int MAX_BITS = 16384;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;
  wire inc_credit;
  wire inc_active;
  wire tile_valid;
  wire [23:0] tile_data;
  wire tile_last;
  wire tile_frame;
  wire ring_out_valid;
  wire [7:0] ring_out_data;

  pdc_slice dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .inc_valid      (1'b0),
    .inc_data       ('0),
    .inc_credit     (inc_credit),
    .inc_active     (inc_active),
    .tile_valid     (tile_valid),
    .tile_data      (tile_data),
    .tile_last      (tile_last),
    .tile_frame     (tile_frame),
    .tile_ready     (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // The ring clock runs slower than the core clock, so that a flop on the wrong clock
  // puts its chain out of step.
  always #25 clk = ~clk;
  initial begin
    #7;
    forever #30 ring_clk = ~ring_clk;
  end

  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;
  bit [CHAINS-1:0] done = '0;
  bit [CHAINS-1:0] failed = '0;
  bit lengths_read = 1'b0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic string length_arg = $sformatf("length%0d=%%d", chain);
      automatic string invert_arg = $sformatf("invert%0d=%%d", chain);
      automatic int value = 0;
      if (!$value$plusargs(length_arg, value) || value < 1) $fatal(1, "no length for chain %0d", chain);
      length[chain] = value;
      value = 0;
      void'($value$plusargs(invert_arg, value));
      invert[chain] = value != 0;
      if (length[chain] > longest) longest = length[chain];
    end
    if (3 * longest + 80 > MAX_BITS) $fatal(1, "chains of %0d flops exceed the bench's history", longest);
    lengths_read = 1'b1;
    wait (&done);
    if (|failed) $fatal(1, "SCAN SHIFT FAIL: chains %b", failed);
    $display("SCAN SHIFT PASS");
    $finish;
  end

  // Each chain shifts a walking 1, zeros past the longest chain, then a pseudo-random run longer
  // than it, and must give every bit back after exactly its length.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    bit history [MAX_BITS];
    logic [15:0] lfsr = 16'hace1 + 16'(chain * 977);
    int bits;
    int checked = 0;
    int mismatches = 0;
    int first_miss = -1;

    initial begin
      wait (lengths_read);
      bits = 2 * longest + 72;
      for (int cycle = 0; cycle < bits + length[chain]; cycle++) begin
        if (chain == RING_CHAIN) @(negedge ring_clk);
        else @(negedge clk);
        if (cycle >= length[chain]) begin
          checked++;
          if (scan_out[chain] !== (history[cycle - length[chain]] ^ invert[chain])) begin
            mismatches++;
            if (first_miss < 0) first_miss = cycle;
          end
        end
        if (cycle == 0) begin
          history[cycle] = 1'b1;
        end else if (cycle <= longest + 8 || cycle >= bits) begin
          history[cycle] = 1'b0;
        end else begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          history[cycle] = lfsr[0];
        end
        scan_in[chain] = history[cycle];
      end
      if (mismatches != 0 || checked != bits) begin
        failed[chain] = 1'b1;
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, first at cycle %0d FAIL", chain, length[chain],
          mismatches, checked, first_miss);
      end else begin
        $display("chain %0d: %0d flops, %0d bits back after exactly %0d cycles pass", chain, length[chain], checked,
          length[chain]);
      end
      done[chain] = 1'b1;
    end
  end

  // watchdog
  initial begin
    #1ms;
    $fatal(1, "SCAN SHIFT FAIL: watchdog");
  end

endmodule
