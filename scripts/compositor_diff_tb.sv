module compositor_diff_tb;

  localparam int CHANNELS = 4;
  localparam realtime PERIOD = 11.428;
  localparam int HISTORY = 16;
  localparam int SHOWN = 12;
  localparam int REACH = 4;
  localparam int OFFSETS = 2 * REACH + 1;
  localparam int KINDS = 3;
  localparam int WRITE_SAME = 0;
  localparam int WRITE_OTHER = 1;
  localparam int READ = 2;

  // shared inputs
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sram_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  priority_order = 8'hE4;
  logic        pixel_valid = 1'b0;
  logic [31:0] pixel_counts = '0;
  logic        pixel_last = 1'b0;
  logic        pixel_frame = 1'b0;
  logic        palette_req = 1'b0;
  logic [1:0]  palette_channel = '0;
  logic [7:0]  palette_index = '0;
  logic        palette_write = 1'b0;
  logic [31:0] palette_wdata = '0;
  logic        admit = 1'b0;

  // outputs of each build
  logic         base_pixel_take, low_pixel_take;
  logic         base_palette_done, low_palette_done;
  logic [127:0] base_palette_rdata, low_palette_rdata;
  logic         base_reserve, low_reserve;
  logic         base_out_push, low_out_push;
  logic [23:0]  base_out_color, low_out_color;
  logic         base_out_last, low_out_last;
  logic         base_out_frame, low_out_frame;

  always #(PERIOD / 2) clk = ~clk;

  compositor #(.LOW_POWER(1'b0)) dut_base (
    .clk             (clk),
    .rst_n           (rst_n),
    .sram_rst_n      (sram_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .priority_order  (priority_order),
    .pixel_valid     (pixel_valid),
    .pixel_counts    (pixel_counts),
    .pixel_last      (pixel_last),
    .pixel_frame     (pixel_frame),
    .pixel_take      (base_pixel_take),
    .palette_req     (palette_req),
    .palette_channel (palette_channel),
    .palette_index   (palette_index),
    .palette_write   (palette_write),
    .palette_wdata   (palette_wdata),
    .palette_done    (base_palette_done),
    .palette_rdata   (base_palette_rdata),
    .admit           (admit),
    .reserve         (base_reserve),
    .out_push        (base_out_push),
    .out_color       (base_out_color),
    .out_last        (base_out_last),
    .out_frame       (base_out_frame)
  );

  compositor #(.LOW_POWER(1'b1)) dut_low (
    .clk             (clk),
    .rst_n           (rst_n),
    .sram_rst_n      (sram_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .priority_order  (priority_order),
    .pixel_valid     (pixel_valid),
    .pixel_counts    (pixel_counts),
    .pixel_last      (pixel_last),
    .pixel_frame     (pixel_frame),
    .pixel_take      (low_pixel_take),
    .palette_req     (palette_req),
    .palette_channel (palette_channel),
    .palette_index   (palette_index),
    .palette_write   (palette_write),
    .palette_wdata   (palette_wdata),
    .palette_done    (low_palette_done),
    .palette_rdata   (low_palette_rdata),
    .admit           (admit),
    .reserve         (low_reserve),
    .out_push        (low_out_push),
    .out_color       (low_out_color),
    .out_last        (low_out_last),
    .out_frame       (low_out_frame)
  );

  // stimulus random numbers, the same in every simulator
  logic [63:0] rng_state;

  function automatic logic [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32] ^ rng_state[31:0];
  endfunction

  function automatic int below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(input int per_mille);
    return below(1000) < per_mille;
  endfunction

  // comparison
  longint cycle;
  longint compared;
  longint mismatches;

  task automatic differ(input string name, input logic [127:0] base, input logic [127:0] low);
    mismatches++;
    if (mismatches <= 10)
      $error("cycle %0d: %s is %h at LOW_POWER 0 and %h at LOW_POWER 1", cycle, name, base, low);
  endtask

  task automatic compare_outputs();
    longint earlier;
    earlier = mismatches;
    compared++;
    if (base_pixel_take !== low_pixel_take) differ("pixel_take", 128'(base_pixel_take), 128'(low_pixel_take));
    if (base_palette_done !== low_palette_done) differ("palette_done", 128'(base_palette_done), 128'(low_palette_done));
    if (base_palette_rdata !== low_palette_rdata) differ("palette_rdata", base_palette_rdata, low_palette_rdata);
    if (base_reserve !== low_reserve) differ("reserve", 128'(base_reserve), 128'(low_reserve));
    if (base_out_push !== low_out_push) differ("out_push", 128'(base_out_push), 128'(low_out_push));
    if (base_out_color !== low_out_color) differ("out_color", 128'(base_out_color), 128'(low_out_color));
    if (base_out_last !== low_out_last) differ("out_last", 128'(base_out_last), 128'(low_out_last));
    if (base_out_frame !== low_out_frame) differ("out_frame", 128'(base_out_frame), 128'(low_out_frame));
    if (earlier == 0 && mismatches > 0)
      show_history();
  endtask

  // The macro outputs are no ports, but they lead every difference at the ports by ten or more
  // cycles, so the first one is shown with the cycles before it.
  longint word_differences;

  task automatic compare_words();
    for (int c = 0; c < CHANNELS; c++) begin
      if (dut_base.palette_dout[c] !== dut_low.palette_dout[c]) begin
        word_differences++;
        if (word_differences == 1) begin
          $display("cycle %0d: palette %0d shows %h at LOW_POWER 0 and %h at LOW_POWER 1", cycle, c,
                   dut_base.palette_dout[c], dut_low.palette_dout[c]);
          show_history();
        end
      end
    end
  endtask

  // the last cycles, as sampled just before each rising edge
  longint     history_cycle [HISTORY];
  logic [3:0] history_resets [HISTORY];
  logic       history_admit [HISTORY];
  logic       history_valid [HISTORY];
  logic       history_take [HISTORY];
  logic [31:0] history_counts [HISTORY];
  logic       history_req [HISTORY];
  logic       history_write [HISTORY];
  logic [1:0] history_channel [HISTORY];
  logic [7:0] history_index [HISTORY];
  logic [3:0] history_held [HISTORY];
  logic [3:0] history_read [HISTORY];
  logic [31:0] history_address [HISTORY];
  logic [3:0] history_macro_base [HISTORY];
  logic [3:0] history_macro_low [HISTORY];

  function automatic int slot(input longint at);
    return int'(at % HISTORY);
  endfunction

  task automatic record();
    int s;
    s = slot(cycle);
    history_cycle[s] = cycle;
    history_resets[s] = {rst_n, sram_rst_n, scan_mode, scan_en};
    history_admit[s] = admit;
    history_valid[s] = pixel_valid;
    history_take[s] = low_pixel_take;
    history_counts[s] = pixel_counts;
    history_req[s] = palette_req;
    history_write[s] = palette_write;
    history_channel[s] = palette_channel;
    history_index[s] = palette_index;
    history_held[s] = dut_low.g_word_reuse.word_held_q;
    history_read[s] = dut_low.pixel_read;
    for (int c = 0; c < CHANNELS; c++) begin
      history_address[s][8*c +: 8] = dut_low.palette_address_q[c];
      history_macro_base[s][c] = dut_base.palette_enable_q[c] & dut_base.palette_read_q[c] & ~scan_mode;
      history_macro_low[s][c] = dut_low.palette_enable_q[c] & dut_low.palette_read_q[c] & ~scan_mode;
    end
  endtask

  task automatic show_history();
    int s;
    $display("cycles before the first difference, inputs and the LOW_POWER 1 word flags before each edge:");
    $display("   cycle rst sram scan_mode scan_en admit valid take counts   req wr ch index held read address  macro reads 0/1");
    for (longint at = cycle - SHOWN + 1; at <= cycle; at++) begin
      if (at < 0)
        continue;
      s = slot(at);
      $display("%8d  %b   %b      %b         %b      %b     %b     %b   %h %b   %b  %0d  %h    %b %b %h %b/%b",
               history_cycle[s], history_resets[s][3], history_resets[s][2], history_resets[s][1],
               history_resets[s][0], history_admit[s], history_valid[s], history_take[s], history_counts[s],
               history_req[s], history_write[s], history_channel[s], history_index[s], history_held[s],
               history_read[s], history_address[s], history_macro_base[s], history_macro_low[s]);
    end
  endtask

  // coverage
  longint issued;
  longint repeated [CHANNELS];
  longint changed [CHANNELS];
  longint skipped [CHANNELS];
  longint near [KINDS][OFFSETS];
  longint between [KINDS];
  longint held_writes;
  longint palette_resets;
  longint core_resets;
  longint short_scan_pulses;
  longint long_scan_pulses;
  longint shift_phases;
  longint stalls;
  string  kind_name [KINDS] = '{"write same address", "write other address", "read"};
  longint ring_writes;
  longint ring_reads;
  logic [7:0] previous_counts [CHANNELS];
  logic       previous_known;

  function automatic int ring_kind(input int s, input logic [31:0] counts);
    if (!history_write[s])
      return READ;
    return (counts[8*history_channel[s] +: 8] == history_index[s]) ? WRITE_SAME : WRITE_OTHER;
  endfunction

  task automatic cover_cycle();
    int s;
    int r;
    int p;
    s = slot(cycle);
    if (history_take[s]) begin
      issued++;
      for (int c = 0; c < CHANNELS; c++) begin
        if (previous_known && history_counts[s][8*c +: 8] == previous_counts[c])
          repeated[c]++;
        else if (previous_known)
          changed[c]++;
        if (!history_read[s][c])
          skipped[c]++;
        previous_counts[c] = history_counts[s][8*c +: 8];
      end
      previous_known = 1'b1;
    end
    if (history_req[s] && history_write[s] && history_held[s][history_channel[s]]
        && history_address[s][8*history_channel[s] +: 8] == history_index[s])
      held_writes++;

    // a ring access against the pixels issued up to four cycles either side, and a
    // pixel that waits in the cycle of the access
    if (cycle < 2 * REACH)
      return;
    r = slot(cycle - REACH);
    if (!history_req[r])
      return;
    for (int offset = -REACH; offset <= REACH; offset++) begin
      p = slot(cycle - REACH - offset);
      if (offset == 0 && history_valid[p] && history_admit[p])
        near[ring_kind(r, history_counts[p])][REACH]++;
      else if (offset != 0 && history_take[p])
        near[ring_kind(r, history_counts[p])][offset + REACH]++;
    end
    if (history_take[slot(cycle - REACH - 1)] && history_take[slot(cycle - REACH + 1)])
      between[ring_kind(r, history_counts[slot(cycle - REACH + 1)])]++;
  endtask

  // stimulus state
  logic [7:0] hot [CHANNELS][4];
  logic [7:0] next_counts [CHANNELS];
  logic       ring_busy;
  int         ring_gap;
  int         pixel_gap;
  int         stall_left;
  int         scan_left;
  int         palette_reset_left;
  int         core_reset_left;
  int         core_length;
  int         shortest_scan_pulse;

  function automatic logic [7:0] pick_count(input int c);
    int choice;
    choice = below(100);
    if (choice < 55)
      return next_counts[c];
    if (choice < 85)
      return hot[c][below(4)];
    return 8'(random32());
  endfunction

  task automatic new_pixel();
    for (int c = 0; c < CHANNELS; c++) begin
      next_counts[c] = pick_count(c);
      pixel_counts[8*c +: 8] = next_counts[c];
    end
    pixel_last = chance(120);
    pixel_frame = chance(20);
  endtask

  // one access a cycle long, as the bridge starts it, then its command held
  task automatic ring_access(input logic [1:0] channel, input logic [7:0] index, input logic write);
    palette_req = 1'b1;
    palette_channel = channel;
    palette_index = index;
    palette_write = write;
    palette_wdata = random32();
    ring_busy = 1'b1;
    if (write)
      ring_writes++;
    else
      ring_reads++;
  endtask

  task automatic random_ring_access();
    logic [1:0] channel;
    logic [7:0] index;
    int choice;
    channel = 2'(below(CHANNELS));
    choice = below(100);
    if (choice < 45)
      index = next_counts[channel];
    else if (choice < 70)
      index = hot[channel][below(4)];
    else
      index = 8'(random32());
    ring_access(channel, index, chance(600));
  endtask

  // one clock cycle: inputs after the falling edge, a sample before the rising
  // edge, and a comparison after it
  task automatic finish_cycle();
    #(PERIOD / 4);
    record();
    cover_cycle();
    @(negedge clk);
    compare_outputs();
    compare_words();
    cycle++;
    if (palette_req)
      palette_req = 1'b0;
    else if (ring_busy && low_palette_done && base_palette_done)
      ring_busy = 1'b0;
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) begin
      pixel_valid = 1'b0;
      finish_cycle();
    end
  endtask

  // every palette word written once, so that each address holds its own word
  task automatic fill_palettes();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < 256; i++) begin
        ring_access(2'(c), 8'(i), 1'b1);
        finish_cycle();
        while (ring_busy)
          finish_cycle();
        idle_cycles(1);
      end
    end
    ring_writes = ring_writes - CHANNELS * 256;
  endtask

  task automatic start_seed(input int seed);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    repeat (4) void'(random32());
    for (int c = 0; c < CHANNELS; c++) begin
      for (int h = 0; h < 4; h++)
        hot[c][h] = 8'(random32());
      next_counts[c] = hot[c][0];
    end
    @(negedge clk);
    rst_n = 1'b0;
    sram_rst_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    admit = 1'b1;
    palette_req = 1'b0;
    ring_busy = 1'b0;
    idle_cycles(4);
    rst_n = 1'b1;
    idle_cycles(2);
    sram_rst_n = 1'b1;
    idle_cycles(2);
    fill_palettes();
    ring_gap = 0;
    pixel_gap = 0;
    stall_left = 0;
    scan_left = 0;
    palette_reset_left = 0;
    core_reset_left = 0;
    core_length = 0;
    previous_known = 1'b0;
  endtask

  // a test phase: scan mode, shift with every gated clock running, then a core reset
  task automatic shift_phase();
    logic [1:0] channel;
    logic [7:0] index;
    shift_phases++;
    scan_mode = 1'b1;
    palette_req = 1'b0;
    repeat (2 + below(4)) finish_cycle();
    scan_en = 1'b1;
    repeat (20 + below(60)) begin
      pixel_valid = chance(500);
      admit = chance(700);
      new_pixel();
      if (chance(100)) begin
        channel = 2'(below(CHANNELS));
        index = 8'(random32());
        ring_access(channel, index, chance(500));
        ring_busy = 1'b0;
      end
      finish_cycle();
    end
    scan_en = 1'b0;
    pixel_valid = 1'b0;
    repeat (2 + below(4)) finish_cycle();
    rst_n = 1'b0;
    idle_cycles(2);
    sram_rst_n = 1'b0;
    scan_mode = 1'b0;
    idle_cycles(3);
    rst_n = 1'b1;
    idle_cycles(2);
    sram_rst_n = 1'b1;
    ring_busy = 1'b0;
    ring_gap = 4;
  endtask

  task automatic stimulus_cycle();
    logic taken;
    taken = pixel_valid & admit & ~palette_req;

    // resets: a core reset runs as the slice's synchronizer drives both, the palette reset alone
    // leaves the core running
    if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == core_length - 2)
        sram_rst_n = 1'b0;
      if (core_reset_left == 2)
        rst_n = 1'b1;
      if (core_reset_left == 0)
        sram_rst_n = 1'b1;
    end else if (palette_reset_left > 0) begin
      palette_reset_left--;
      if (palette_reset_left == 0)
        sram_rst_n = 1'b1;
    end else if (scan_left == 0 && chance(1)) begin
      palette_resets++;
      palette_reset_left = 1 + below(6);
      sram_rst_n = 1'b0;
    end else if (scan_left == 0 && chance(1)) begin
      core_resets++;
      core_length = 5 + below(10);
      core_reset_left = core_length;
      rst_n = 1'b0;
    end
    if (!sram_rst_n)
      ring_busy = 1'b0;

    // scan mode raised and lowered in the stream
    if (scan_left > 0) begin
      scan_left--;
      if (scan_left == 0)
        scan_mode = 1'b0;
    end else if (rst_n && sram_rst_n && chance(2)) begin
      if (chance(500)) begin
        short_scan_pulses++;
        scan_left = shortest_scan_pulse + below(4 - shortest_scan_pulse);
      end else begin
        long_scan_pulses++;
        scan_left = 4 + below(40);
      end
      scan_mode = 1'b1;
    end

    // admit stalls
    if (stall_left > 0) begin
      stall_left--;
      admit = stall_left == 0;
    end else if (chance(25)) begin
      stalls++;
      stall_left = 1 + below(10);
      admit = 1'b0;
    end

    // pixels, held until taken, none while the readout is in reset
    if (!rst_n) begin
      pixel_valid = 1'b0;
    end else if (!pixel_valid || taken) begin
      if (pixel_gap > 0) begin
        pixel_gap--;
        pixel_valid = 1'b0;
      end else if (chance(80)) begin
        pixel_gap = below(4);
        pixel_valid = 1'b0;
      end else begin
        pixel_valid = 1'b1;
        new_pixel();
      end
    end

    // ring accesses one at a time, a few cycles apart as the bridge answers
    if (ring_gap > 0)
      ring_gap--;
    if (ring_busy || !rst_n || !sram_rst_n) begin
      ring_gap = ring_busy ? 6 + below(12) : ring_gap;
    end else if (ring_gap == 0 && chance(300)) begin
      random_ring_access();
    end

    if (chance(1))
      priority_order = 8'(random32());
  endtask

  task automatic run_seed(input int seed, input int cycles);
    longint start;
    start_seed(seed);
    start = cycle;
    while (cycle - start < longint'(cycles)) begin
      if (cycle - start == longint'(cycles / 2) && scan_left == 0 && core_reset_left == 0
          && palette_reset_left == 0)
        shift_phase();
      stimulus_cycle();
      finish_cycle();
    end
  endtask

  initial begin
    int first_seed;
    int seeds;
    int cycles;
    int shown;
    if (!$value$plusargs("seed=%d", first_seed))
      first_seed = 1;
    if (!$value$plusargs("seeds=%d", seeds))
      seeds = 4;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 50000;
    if (!$value$plusargs("shortest_scan_pulse=%d", shortest_scan_pulse))
      shortest_scan_pulse = 1;
    cycle = 0;
    compared = 0;
    mismatches = 0;
    word_differences = 0;
    for (int seed = first_seed; seed < first_seed + seeds; seed++) begin
      run_seed(seed, cycles);
      $display("seed %0d: %0d cycles, %0d differences so far", seed, cycle, mismatches);
    end

    $display("pixels: %0d issued", issued);
    for (int c = 0; c < CHANNELS; c++) begin
      $display("cover channel %0d repeated count %0d", c, repeated[c]);
      $display("cover channel %0d changed count %0d", c, changed[c]);
      $display("cover channel %0d palette read skipped %0d", c, skipped[c]);
    end
    for (int k = 0; k < KINDS; k++) begin
      for (int offset = -REACH; offset <= REACH; offset++) begin
        string place;
        if (offset < 0)
          place = $sformatf("%0d cycles before a pixel", -offset);
        else if (offset > 0)
          place = $sformatf("%0d cycles after a pixel", offset);
        else
          place = "beside a waiting pixel";
        $display("cover ring %s %s %0d", kind_name[k], place, near[k][offset + REACH]);
      end
      $display("cover ring %s between two pixels %0d", kind_name[k], between[k]);
    end
    $display("cover write to the held word %0d", held_writes);
    $display("cover palette reset alone %0d", palette_resets);
    $display("cover core reset %0d", core_resets);
    $display("cover scan_mode pulse of 1 to 3 cycles %0d", short_scan_pulses);
    $display("cover scan_mode pulse of 4 to 43 cycles %0d", long_scan_pulses);
    $display("cover shift phase %0d", shift_phases);
    $display("cover admit stall %0d", stalls);
    $display("palette words: %0d cycles that differ between the builds", word_differences);
    $display("ring: %0d writes, %0d reads after the palette fill", ring_writes, ring_reads);
    if (mismatches == 0)
      $display("DIFF PASS: %0d cycles compared over %0d seeds, %0d pixels", compared, seeds, issued);
    else
      $display("DIFF FAIL: %0d differences in %0d cycles compared over %0d seeds", mismatches, compared, seeds);
    $finish;
  end

endmodule
