`timescale 1ns/1ps

module pdc_slice_tb;
  import pdc_ref_pkg::*;

  localparam real RING_PERIOD = 50.0;
  localparam int REPLY_TIMEOUT = 200;
  localparam int READ_WINDOW_PIXELS = 128;
  localparam int ST_OK = 0;
  localparam int ST_REFUSED = 1;
  localparam int ST_TIMEOUT = 2;

  // run options
  real period_ns = 11.428;
  real ring_phase_ns = 7.31;
  string test_name = "workload";
  int seed = 1;
  longint max_cycles = 2_000_000;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic inc_valid = 1'b0;
  logic [127:0] inc_data = '0;
  logic inc_credit;
  logic inc_active;
  logic tile_valid;
  logic [23:0] tile_data;
  logic tile_last;
  logic tile_frame;
  logic tile_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  pdc_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .inc_valid(inc_valid),
    .inc_data(inc_data),
    .inc_credit(inc_credit),
    .inc_active(inc_active),
    .tile_valid(tile_valid),
    .tile_data(tile_data),
    .tile_last(tile_last),
    .tile_frame(tile_frame),
    .tile_ready(tile_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  pdc_ref_model model;

  // bench state
  longint cyc = 0;
  longint rcyc = 0;
  int errors = 0;
  bit finished = 1'b0;
  bit trace_ring = 1'b0;
  bit rdata_unknown = 1'b0;
  bit passed = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cyc, text);
    if (errors == 41) $display("ERROR further errors not shown");
  endfunction

  function automatic int owner(int w, int p);
    return (w + p) % CHANNELS;
  endfunction

  // clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    ring_phase_ns = 3.137 + real'(seed % 29) * 1.291;
    #(ring_phase_ns);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // increment link: sender

  bit send_enable = 1'b0;
  bit random_mode = 1'b0;
  bit poison_enable = 1'b0;
  int send_rate = 1024;
  int lane_pct = 75;
  int hit_max = 3;
  int word_lo = 0;
  int word_hi = WORDS - 1;
  int count_cap = 40;
  bit owner_split = 1'b1;
  bit [127:0] flit_q [$];
  int drive_source = 0;

  int credits = 0;
  int outstanding = 0;
  bit link_live = 1'b0;
  int initial_left = 0;
  longint active_rise = -1;
  longint release_cyc = -1;
  longint readout_start = 0;
  bit in_core_reset = 1'b1;
  int core_resets = 0;
  longint zero_credit_cycles = 0;
  longint flits_accepted = 0;
  longint first_flit_cycle = -1;
  longint race_accept [int];
  bit race_record = 1'b0;

  function automatic bit [127:0] make_random_flit();
    bit [127:0] flit;
    for (int c = 0; c < CHANNELS; c++) begin
      bit [31:0] lane;
      lane = $urandom;
      lane[28] = 1'b0;
      if ($urandom_range(0, 99) < lane_pct) begin
        int w;
        w = $urandom_range(word_lo, word_hi);
        lane[28] = 1'b1;
        lane[27:16] = w[11:0];
        lane[15:0] = '0;
        for (int p = 0; p < WORD_PIXELS; p++) begin
          int h;
          if (owner_split && owner(w, p) != c) continue;
          h = $urandom_range(0, hit_max);
          if (model.upper_bound(c, w, p) + h > count_cap) h = 0;
          lane[2*p +: 2] = h[1:0];
        end
      end
      flit[32*c +: 32] = lane;
    end
    return flit;
  endfunction

  // flits that the port must ignore: words 0..15 full of hits
  function automatic bit [127:0] make_poison_flit();
    bit [127:0] flit;
    for (int c = 0; c < CHANNELS; c++) begin
      flit[32*c +: 32] = {3'b000, 1'b1, 8'd0, 4'($urandom_range(0, 15)), 16'hffff};
    end
    return flit;
  endfunction

  always @(negedge clk) begin
    int avail;
    inc_valid = 1'b0;
    inc_data = {$urandom, $urandom, $urandom, $urandom};
    drive_source = 0;
    if (rst_n === 1'b1 && inc_active === 1'b1) begin
      avail = credits + ((inc_credit === 1'b1) ? 1 : 0);
      if (send_enable && avail > 0) begin
        if (flit_q.size() > 0) begin
          inc_valid = 1'b1;
          inc_data = flit_q[0];
          drive_source = 1;
        end else if (random_mode && $urandom_range(0, 1023) < send_rate) begin
          inc_valid = 1'b1;
          inc_data = make_random_flit();
          drive_source = 2;
        end
      end
    end else if (poison_enable) begin
      inc_valid = 1'b1;
      inc_data = make_poison_flit();
      drive_source = 3;
    end
  end

  // tile sink

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;

  int ready_mode = READY_LOW;
  int ready_pct = 70;
  int burst_left = 0;
  bit burst_state = 1'b0;

  always @(negedge clk) begin
    case (ready_mode)
      READY_HIGH: tile_ready = 1'b1;
      READY_RANDOM: tile_ready = ($urandom_range(0, 99) < ready_pct);
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_state = ~burst_state;
          burst_left = burst_state ? $urandom_range(1, 300) : $urandom_range(1, 40);
        end
        burst_left--;
        tile_ready = burst_state;
      end
      default: tile_ready = 1'b0;
    endcase
  end

  // pixel checking

  longint pixel_index = 0;
  longint out_cycle [READ_WINDOW_PIXELS * 2];
  value_set_t word_set [CHANNELS][WORD_PIXELS];
  bit word_exact [CHANNELS];
  bit word_valid = 1'b0;
  bit stalled_prev = 1'b0;
  logic [23:0] prev_data;
  logic prev_last;
  logic prev_frame;
  bit frame_open = 1'b0;
  longint frame_start = 0;
  longint ready_low_in_frame = 0;
  longint frames_done = 0;
  longint pixels_checked = 0;
  longint pixels_unchecked = 0;
  longint frame_unchecked = 0;
  longint palette_accesses = 0;
  longint frame_palette_start = 0;
  longint frame_cycles_q [$];
  longint frame_unchecked_q [$];
  longint frame_ready_low_q [$];
  longint frame_palette_q [$];
  int seen_count [CHANNELS][FRAME_PIXELS];
  bit [23:0] literal_expect [int];
  bit literal_active = 1'b0;
  int literal_hits = 0;
  int combo_overflows = 0;

  typedef struct {
    int count;
    bit [32:0] entry;
  } option_t;

  function automatic string pixel_context(int c, int p);
    return set_text(word_set[c][p]);
  endfunction

  function automatic void check_pixel(longint g, int i, logic [23:0] data);
    int w;
    int p;
    longint lo;
    bit [32:0] prio [$];
    option_t opts [CHANNELS][$];
    longint combos;
    bit matched;
    bit multiple;
    bit unknown;
    int tuple [CHANNELS];
    bit [23:0] first_expect;
    bit have_expect;
    int values [$];
    w = i / WORD_PIXELS;
    p = i % WORD_PIXELS;
    lo = (g >= READ_WINDOW_PIXELS) ? out_cycle[(g - READ_WINDOW_PIXELS) % (READ_WINDOW_PIXELS * 2)] : readout_start;
    if (p == 0 || !word_valid) begin
      for (int c = 0; c < CHANNELS; c++) model.word_sets(c, w, lo, cyc, word_set[c], word_exact[c]);
      word_valid = 1'b1;
    end

    model.priority_candidates(lo, cyc, prio);
    combos = prio.size();
    for (int c = 0; c < CHANNELS; c++) begin
      opts[c].delete();
      set_values(word_set[c][p], values);
      foreach (values[n]) begin
        bit [32:0] pal [$];
        model.palette_candidates(c, values[n], lo, cyc, pal);
        foreach (pal[k]) begin
          option_t o;
          o.count = values[n];
          o.entry = pal[k];
          opts[c].push_back(o);
        end
      end
      combos *= opts[c].size();
    end
    for (int c = 0; c < CHANNELS; c++) seen_count[c][i] = -1;
    if (combos == 0) begin
      fail($sformatf("model: pixel %0d has no candidate values", i));
      return;
    end
    if (combos > 40000) begin
      combo_overflows++;
      pixels_unchecked++;
      frame_unchecked++;
      return;
    end

    matched = 1'b0;
    multiple = 1'b0;
    unknown = 1'b0;
    have_expect = 1'b0;
    foreach (prio[a]) begin
      for (int k0 = 0; k0 < opts[0].size(); k0++) begin
        for (int k1 = 0; k1 < opts[1].size(); k1++) begin
          for (int k2 = 0; k2 < opts[2].size(); k2++) begin
            for (int k3 = 0; k3 < opts[3].size(); k3++) begin
              bit [23:0] color;
              if (prio[a][32] || opts[0][k0].entry[32] || opts[1][k1].entry[32] ||
                  opts[2][k2].entry[32] || opts[3][k3].entry[32]) begin
                unknown = 1'b1;
                continue;
              end
              color = blend(prio[a][7:0], opts[0][k0].entry[31:0], opts[1][k1].entry[31:0],
                            opts[2][k2].entry[31:0], opts[3][k3].entry[31:0]);
              if (!have_expect) begin
                first_expect = color;
                have_expect = 1'b1;
              end
              if (color !== data) continue;
              if (!matched) begin
                matched = 1'b1;
                tuple[0] = opts[0][k0].count;
                tuple[1] = opts[1][k1].count;
                tuple[2] = opts[2][k2].count;
                tuple[3] = opts[3][k3].count;
              end else if (tuple[0] != opts[0][k0].count || tuple[1] != opts[1][k1].count ||
                           tuple[2] != opts[2][k2].count || tuple[3] != opts[3][k3].count) begin
                multiple = 1'b1;
              end
            end
          end
        end
      end
    end

    // an unknown pixel is expected only from palette entries never written
    if (!matched) begin
      if (unknown) begin
        pixels_unchecked++;
        frame_unchecked++;
      end else begin
        string prio_text;
        prio_text = "";
        foreach (prio[a]) prio_text = {prio_text, $sformatf(" %02h", prio[a][7:0])};
        for (int c = 0; c < CHANNELS; c++) begin
          prio_text = {prio_text, $sformatf("; palette %0d:", c)};
          foreach (opts[c][k]) prio_text = {prio_text, $sformatf(" [%0d]=%09h", opts[c][k].count, opts[c][k].entry)};
        end
        fail($sformatf("tile_data %06h at frame pixel %0d (word %0d, pixel %0d, frame %0d), expected %06h; counts ch0 %s ch1 %s ch2 %s ch3 %s; priority%s; read window cycles %0d..%0d",
                       data, i, w, p, frames_done, first_expect, pixel_context(0, p), pixel_context(1, p),
                       pixel_context(2, p), pixel_context(3, p), prio_text, lo, cyc));
      end
    end else begin
      pixels_checked++;
      if (!multiple) begin
        for (int c = 0; c < CHANNELS; c++) begin
          seen_count[c][i] = tuple[c];
          if (word_exact[c]) model.resync(c, w, p, tuple[c]);
        end
      end
    end

    if (literal_active && literal_expect.exists(i)) begin
      literal_hits++;
      if (data != literal_expect[i])
        fail($sformatf("exact color at frame pixel %0d: seen %06h, expected %06h", i, data, literal_expect[i]));
    end
  endfunction

  function automatic void sink_reset();
    pixel_index = 0;
    word_valid = 1'b0;
    stalled_prev = 1'b0;
    frame_open = 1'b0;
  endfunction

  function automatic void take_pixel();
    int i;
    i = int'(pixel_index % FRAME_PIXELS);
    if ($isunknown({tile_last, tile_frame})) fail("tile_last or tile_frame unknown while tile_valid is high");
    if (tile_frame !== (i == 0))
      fail($sformatf("tile_frame %b at frame pixel %0d", tile_frame, i));
    if (tile_last !== (i % TILE_PIXELS == TILE_PIXELS - 1))
      fail($sformatf("tile_last %b at frame pixel %0d", tile_last, i));
    out_cycle[pixel_index % (READ_WINDOW_PIXELS * 2)] = cyc;
    if (i == 0) begin
      frame_start = cyc;
      frame_open = 1'b1;
      ready_low_in_frame = 0;
      frame_unchecked = 0;
      frame_palette_start = palette_accesses;
    end
    check_pixel(pixel_index, i, tile_data);
    if (i == FRAME_PIXELS - 1) begin
      frame_cycles_q.push_back(cyc - frame_start + 1);
      frame_unchecked_q.push_back(frame_unchecked);
      frame_ready_low_q.push_back(ready_low_in_frame);
      frame_palette_q.push_back(palette_accesses - frame_palette_start);
      frames_done++;
      frame_open = 1'b0;
    end
    pixel_index++;
  endfunction

  function automatic void sink_monitor();
    if ($isunknown(tile_valid)) fail("tile_valid unknown");
    if (tile_valid === 1'b1 && !link_live) fail("tile_valid before inc_active rose after reset");
    if (stalled_prev) begin
      if (tile_valid !== 1'b1 || tile_data !== prev_data || tile_last !== prev_last || tile_frame !== prev_frame)
        fail("tile output changed while tile_ready was low");
    end
    stalled_prev = (tile_valid === 1'b1 && tile_ready !== 1'b1);
    prev_data = tile_data;
    prev_last = tile_last;
    prev_frame = tile_frame;
    if (frame_open && tile_ready !== 1'b1) ready_low_in_frame++;
    if (tile_valid === 1'b1 && tile_ready === 1'b1) take_pixel();
  endfunction

  // increment link monitor

  function automatic void link_monitor();
    if ($isunknown(inc_active) || $isunknown(inc_credit)) fail("inc_active or inc_credit unknown");
    if (inc_active === 1'b1) begin
      if (!link_live) begin
        link_live = 1'b1;
        active_rise = cyc;
        readout_start = cyc;
        initial_left = FLIT_SLOTS;
        credits = 0;
        outstanding = 0;
        if (release_cyc >= 0) begin
          if (cyc - release_cyc < CLEAR_CYCLES)
            fail($sformatf("inc_active rose %0d cycles after reset release, before the %0d-cycle clear",
                           cyc - release_cyc, CLEAR_CYCLES));
          if (cyc - release_cyc > CLEAR_CYCLES + 16)
            fail($sformatf("inc_active rose %0d cycles after reset release", cyc - release_cyc));
        end
      end
      if (initial_left > 0) begin
        if (inc_credit !== 1'b1)
          fail($sformatf("initial credit %0d missing (cycle %0d after inc_active rose)",
                         FLIT_SLOTS - initial_left, cyc - active_rise));
        else
          credits++;
        initial_left--;
      end else if (inc_credit === 1'b1) begin
        if (outstanding == 0) fail("inc_credit with no flit outstanding");
        else outstanding--;
        credits++;
      end
      if (inc_valid === 1'b1) begin
        if (credits <= 0) fail("bench sent a flit without a credit");
        credits--;
        outstanding++;
        flits_accepted++;
        if (first_flit_cycle < 0) first_flit_cycle = cyc;
        // with the SRAM enables off in scan mode a flit changes no count
        if (scan_mode !== 1'b1) model.add_flit(inc_data, cyc);
        if (race_record) begin
          for (int c = 0; c < CHANNELS; c++)
            if (inc_data[32*c + 28]) race_accept[c * WORDS + int'(inc_data[32*c + 16 +: 12])] = cyc;
        end
        if (drive_source == 1) void'(flit_q.pop_front());
        if (drive_source == 3) fail("bench drove a poison flit while inc_active was high");
      end
      if (credits + outstanding > FLIT_SLOTS)
        fail($sformatf("credits held %0d plus flits outstanding %0d exceed %0d", credits, outstanding, FLIT_SLOTS));
      if (credits == 0) zero_credit_cycles++;
    end else begin
      if (inc_credit === 1'b1) fail("inc_credit while inc_active is low");
      if (link_live && rst_n === 1'b1 && !in_core_reset) fail("inc_active fell outside core reset");
      link_live = 1'b0;
      credits = 0;
      outstanding = 0;
      initial_left = 0;
    end
  endfunction

  always @(posedge clk) begin
    cyc++;
    if (rst_n !== 1'b1) begin
      if (!in_core_reset) begin
        in_core_reset = 1'b1;
        core_resets++;
        if (trace_ring) $display("core reset at cycle %0d", cyc);
        model.core_reset(cyc);
        sink_reset();
      end
      // from a random start the simulator applies the power-up reset at the first edge, which
      // the outputs show only after it
      if (cyc > 1) begin
        if (inc_active !== 1'b0) fail("inc_active not low in core reset");
        if (tile_valid !== 1'b0) fail("tile_valid not low in core reset");
        if (inc_credit !== 1'b0) fail("inc_credit not low in core reset");
      end
      link_live = 1'b0;
      credits = 0;
      outstanding = 0;
      initial_left = 0;
    end else begin
      if (in_core_reset) begin
        in_core_reset = 1'b0;
        release_cyc = cyc;
      end
      sink_monitor();
      link_monitor();
    end
    model.advance(cyc);
  end

  // ring: driver and monitor

  typedef struct {
    bit valid;
    bit [7:0] data;
    bit last;
  } ring_byte_t;

  typedef struct {
    logic [6:0][7:0] b;
    longint cyc;
  } ring_frame_t;

  localparam int MODE_CONSUME = 0;
  localparam int MODE_SAME = 1;
  localparam int MODE_DECREMENT = 2;
  localparam int MODE_UNSURE = 3;

  ring_byte_t ring_tx_q [$];
  ring_byte_t ring_driving;
  ring_frame_t rx_frames [$];
  bit req_sampled = 1'b0;
  longint req_sample_cyc = 0;
  bit ring_access_active = 1'b0;
  int ring_reset_count = 0;
  int ring_retry_count = 0;
  bit in_ring_reset = 1'b1;
  longint ring_release_rcyc = -1;
  int in_index = 0;
  int in_mode = MODE_UNSURE;
  bit fwd_expect = 1'b0;
  bit [7:0] fwd_byte;
  int out_run = 0;
  bit out_run_forwarded = 1'b0;
  bit out_run_reply = 1'b0;
  logic [6:0][7:0] reply_buffer;
  longint reply_cyc = 0;
  int frames_forwarded = 0;
  int refusals = 0;
  int ring_interrupts = 0;
  int first_cycle_replies = 0;
  int first_cycle_ignored = 0;

  always @(negedge ring_clk) begin
    if (ring_tx_q.size() > 0) begin
      ring_driving = ring_tx_q.pop_front();
    end else begin
      ring_driving.valid = 1'b0;
      ring_driving.data = 8'($urandom);
      ring_driving.last = 1'b0;
    end
    ring_in_valid = ring_driving.valid;
    ring_in_data = ring_driving.data;
  end

  function automatic void ring_monitor_clear();
    in_index = 0;
    in_mode = MODE_UNSURE;
    fwd_expect = 1'b0;
    out_run = 0;
    out_run_forwarded = 1'b0;
    out_run_reply = 1'b0;
  endfunction

  always @(posedge ring_clk) begin
    bit out_v;
    bit [7:0] out_d;
    bit in_v;
    bit [7:0] in_d;
    rcyc++;
    out_v = (ring_out_valid === 1'b1);
    out_d = ring_out_data;
    in_v = (ring_in_valid === 1'b1);
    in_d = ring_in_data;
    if (in_v && ring_driving.last) begin
      req_sampled = 1'b1;
      req_sample_cyc = cyc;
    end
    if (ring_rst_n !== 1'b1) begin
      if (rcyc > 1 && ring_out_valid !== 1'b0) fail("ring_out_valid not low in ring reset");
      in_ring_reset = 1'b1;
      ring_monitor_clear();
    end else begin
      if (in_ring_reset) begin
        in_ring_reset = 1'b0;
        ring_release_rcyc = rcyc;
      end
      if ($isunknown(ring_out_valid)) fail("ring_out_valid unknown");

      // output side
      if (fwd_expect) begin
        if (!out_v || out_d !== fwd_byte)
          fail($sformatf("ring_out %b/%02h, expected forwarded byte %02h", out_v, out_d, fwd_byte));
        out_run_forwarded = 1'b1;
      end else if (out_v) begin
        if (out_run < 7) reply_buffer[out_run] = out_d;
        if (out_run == 0) reply_cyc = cyc;
        out_run_reply = 1'b1;
      end
      if (out_v) begin
        out_run++;
      end else if (out_run > 0) begin
        if (out_run != 7) begin
          fail($sformatf("ring_out frame of %0d bytes (%0s%014h), %0d ring cycles after ring reset release",
                         out_run, out_run_forwarded ? "forwarded " : "", reply_buffer, rcyc - ring_release_rcyc));
        end else if (out_run_forwarded && out_run_reply) begin
          fail("ring_out frame mixes forwarded and own bytes");
        end else if (out_run_reply) begin
          ring_frame_t f;
          f.b = reply_buffer;
          f.cyc = reply_cyc;
          if (!ring_access_active) fail($sformatf("unexpected ring frame %014h", reply_buffer));
          else rx_frames.push_back(f);
        end else begin
          frames_forwarded++;
        end
        out_run = 0;
        out_run_forwarded = 1'b0;
        out_run_reply = 1'b0;
      end

      // input side, forwarded one cycle later
      fwd_expect = 1'b0;
      if (in_v) begin
        if (in_index == 0) begin
          if (in_d[7]) in_mode = MODE_SAME;
          else if (in_d[3:0] != 0) in_mode = MODE_DECREMENT;
          else in_mode = MODE_CONSUME;
          if (rcyc - ring_release_rcyc < 4) in_mode = MODE_UNSURE;
        end
        if (in_mode == MODE_SAME || in_mode == MODE_DECREMENT) begin
          fwd_expect = 1'b1;
          fwd_byte = (in_index == 0 && in_mode == MODE_DECREMENT) ? {in_d[7:4], in_d[3:0] - 4'd1} : in_d;
        end
        in_index++;
      end else begin
        in_index = 0;
      end
    end
  end

  // ring controller

  // tickets keep the poller from starving the test sequence
  int ring_ticket_next = 0;
  int ring_ticket_served = 0;

  task automatic ring_acquire();
    int ticket;
    ticket = ring_ticket_next;
    ring_ticket_next++;
    while (ring_ticket_served != ticket) @(negedge ring_clk);
  endtask

  task automatic ring_release();
    ring_ticket_served++;
  endtask

  function automatic void push_frame(bit [6:0][7:0] f, bit tag_last);
    ring_byte_t rb;
    for (int k = 0; k < 7; k++) begin
      rb.valid = 1'b1;
      rb.data = f[k];
      rb.last = tag_last && (k == 6);
      ring_tx_q.push_back(rb);
    end
    rb.valid = 1'b0;
    rb.data = 8'($urandom);
    rb.last = 1'b0;
    ring_tx_q.push_back(rb);
  endfunction

  task automatic ring_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                             input int max_tries, input bit retry_refused,
                             output int status, output bit [31:0] rdata,
                             output longint t_first, output longint t_lo, output longint t_hi);
    ring_acquire();
    rdata_unknown = 1'b0;
    status = ST_TIMEOUT;
    rdata = 0;
    t_first = -1;
    t_lo = -1;
    t_hi = -1;
    for (int attempt = 0; attempt < max_tries; attempt++) begin
      bit [6:0][7:0] f;
      ring_frame_t reply;
      bit got;
      bit after_reset;
      int waited;
      int resets_seen;
      f[0] = {1'b0, write, 1'b0, 1'b0, 4'd0};
      f[1] = addr[15:8];
      f[2] = addr[7:0];
      {f[3], f[4], f[5], f[6]} = write ? wdata : $urandom;
      rx_frames.delete();
      req_sampled = 1'b0;
      resets_seen = ring_reset_count;
      after_reset = (ring_rst_n !== 1'b1);
      if (write) model.write_started(addr, wdata, cyc);
      push_frame(f, 1'b1);
      ring_access_active = 1'b1;
      wait (req_sampled == 1'b1);
      t_lo = req_sample_cyc;
      if (t_first < 0) t_first = t_lo;
      got = 1'b0;
      waited = 0;
      while (!got && waited < REPLY_TIMEOUT && ring_reset_count == resets_seen) begin
        @(posedge ring_clk);
        #1;
        waited++;
        if (rx_frames.size() > 0) begin
          reply = rx_frames.pop_front();
          got = 1'b1;
        end
      end
      if (after_reset) begin
        if (got) first_cycle_replies++;
        else first_cycle_ignored++;
      end
      if (!got) begin
        ring_access_active = (ring_reset_count == resets_seen);
        status = ST_TIMEOUT;
        if (ring_reset_count != resets_seen) begin
          ring_interrupts++;
          ring_access_active = 1'b0;
          wait (ring_retry_count == ring_reset_count);
          ring_tx_q.delete();
        end else begin
          repeat (20) @(posedge ring_clk);
          ring_access_active = 1'b0;
        end
        continue;
      end
      ring_access_active = 1'b0;
      t_hi = reply.cyc;
      if ($isunknown({reply.b[0], reply.b[1], reply.b[2]})) fail($sformatf("ring reply header unknown: %014h", reply.b));
      if (reply.b[0][7] !== 1'b1 || reply.b[0][6] !== write || reply.b[0][4] !== 1'b0 ||
          reply.b[0][3:0] !== 4'd0 || {reply.b[1], reply.b[2]} !== addr) begin
        fail($sformatf("ring reply %014h to %s of %04h", reply.b, write ? "write" : "read", addr));
        status = ST_TIMEOUT;
        continue;
      end
      if (reply.b[0][5]) begin
        refusals++;
        status = ST_REFUSED;
        if ({reply.b[3], reply.b[4], reply.b[5], reply.b[6]} != 0)
          fail($sformatf("refused reply carries data %014h", reply.b));
        if (!retry_refused) break;
        repeat (8) @(posedge ring_clk);
        continue;
      end
      status = ST_OK;
      rdata = {reply.b[3], reply.b[4], reply.b[5], reply.b[6]};
      rdata_unknown = $isunknown({reply.b[3], reply.b[4], reply.b[5], reply.b[6]});
      if (write && rdata != wdata)
        fail($sformatf("write reply to %04h carries %08h, written %08h", addr, rdata, wdata));
      if (addr >= ADDR_PALETTE && addr < ADDR_PALETTE + 16'h0400) palette_accesses++;
      break;
    end
    if (write) model.write_finished(addr);
    if (trace_ring)
      $display("ring %s %04h data %08h status %0d cycles %0d..%0d..%0d", write ? "write" : "read", addr,
               write ? wdata : rdata, status, t_first, t_lo, t_hi);
    ring_release();
  endtask

  task automatic reg_write(input bit [15:0] addr, input bit [31:0] data);
    int status;
    bit [31:0] rdata;
    longint t_first;
    longint t_lo;
    longint t_hi;
    ring_access(1'b1, addr, data, 400, 1'b1, status, rdata, t_first, t_lo, t_hi);
    if (status != ST_OK) begin
      fail($sformatf("write %08h to %04h did not complete", data, addr));
      return;
    end
    write_done(addr, data, t_first, t_lo, t_hi);
  endtask

  // a core reset between attempts wiped what an earlier attempt wrote to a register
  function automatic void write_done(bit [15:0] addr, bit [31:0] data, longint t_first, longint t_lo, longint t_hi);
    if (t_first <= model.last_core_reset && t_lo > model.last_core_reset &&
        !(addr >= ADDR_PALETTE && addr < ADDR_PALETTE + 16'h0400))
      t_first = model.last_core_reset + 1;
    model.register_write(addr, data, t_first, t_hi, 1'b0);
  endfunction

  task automatic reg_read(input bit [15:0] addr, output bit [31:0] data);
    int status;
    longint t_first;
    longint t_lo;
    longint t_hi;
    ring_access(1'b0, addr, 0, 400, 1'b1, status, data, t_first, t_lo, t_hi);
    if (status != ST_OK) begin
      fail($sformatf("read of %04h did not complete", addr));
      return;
    end
    if (rdata_unknown) begin
      if (!(addr >= ADDR_PALETTE && addr < ADDR_PALETTE + 16'h0400) ||
          !model.palette_unknown(int'((addr - ADDR_PALETTE) >> 8), int'(addr[7:0]), t_lo, t_hi))
        fail($sformatf("read of %04h returned unknown data", addr));
      return;
    end
    model.check_read(addr, data, t_lo, t_hi);
  endtask

  // STATUS poller: bounds the end of every epoch
  bit poll_enable = 1'b0;
  bit poll_busy = 1'b0;
  int polls = 0;

  initial begin
    bit [31:0] value;
    forever begin
      wait (poll_enable == 1'b1);
      poll_busy = 1'b1;
      reg_read(ADDR_STATUS, value);
      poll_busy = 1'b0;
      polls++;
    end
  end

  task automatic stop_polling();
    poll_enable = 1'b0;
    wait (poll_busy == 1'b0);
  endtask

  // resets

  task automatic core_reset_pulse(input int cycles, input real before_edge_ns);
    @(posedge clk);
    #(period_ns - before_edge_ns);
    rst_n = 1'b0;
    #(real'(cycles) * period_ns + 0.05);
    rst_n = 1'b1;
  endtask

  // asserted before_edge_ns before a ring_clk edge; released just before the edge that
  // ends the minimum length, so a frame can start in the first cycle after release
  task automatic ring_reset_pulse(input int cycles, input real before_edge_ns);
    @(posedge ring_clk);
    #(RING_PERIOD - before_edge_ns);
    ring_rst_n = 1'b0;
    ring_reset_count++;
    #(real'(cycles) * RING_PERIOD + before_edge_ns - 26.0);
    ring_retry_count = ring_reset_count;
    #(26.05 - before_edge_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse(input int core_cycles, input int ring_cycles, input real before_edge_ns);
    @(posedge ring_clk);
    #(RING_PERIOD - before_edge_ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_reset_count++;
    fork
      begin
        #(real'(core_cycles) * period_ns + 0.05);
        rst_n = 1'b1;
      end
      begin
        #(real'(ring_cycles) * RING_PERIOD + before_edge_ns - 26.0);
        ring_retry_count = ring_reset_count;
        #(26.05 - before_edge_ns);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  task automatic power_up(input int core_cycles, input int ring_cycles);
    // the resets fall after time zero, so that a random start state sees their edge
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        #(period_ns - 0.05);
        rst_n = 1'b1;
      end
      begin
        repeat (ring_cycles) @(posedge ring_clk);
        #(RING_PERIOD - 0.05);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  task automatic wait_active();
    longint limit;
    limit = cyc + CLEAR_CYCLES + 400;
    while (!link_live && cyc < limit) @(posedge clk);
    if (!link_live) fail("inc_active did not rise after reset");
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_frames(input longint n);
    longint limit;
    limit = cyc + (n - frames_done + 1) * (FRAME_PIXELS * 4);
    while (frames_done < n && cyc < limit) @(posedge clk);
    if (frames_done < n) fail($sformatf("only %0d of %0d frames completed", frames_done, n));
  endtask

  task automatic wait_pixel(input longint g);
    longint limit;
    limit = cyc + FRAME_PIXELS * 4;
    while (pixel_index < g && cyc < limit) @(posedge clk);
    if (pixel_index < g) fail($sformatf("pixel %0d not reached", g));
  endtask

  // every flit back: all credits returned and the model's windows passed
  task automatic quiesce();
    longint limit;
    limit = cyc + 20000;
    while ((flit_q.size() > 0 || outstanding > 0) && cyc < limit) @(posedge clk);
    if (outstanding > 0) fail($sformatf("%0d credits not returned", outstanding));
    wait_cycles(INC_LATENCY + 8);
  endtask

  // palettes

  function automatic bit [31:0] code_entry(int c, int v);
    if (v == 0) return 32'h0;
    case (c)
      0: return {8'hff, 8'(v), 8'h00, 8'h11};
      1: return {8'hff, 8'h22, 8'(v), 8'h00};
      2: return {8'hff, 8'h00, 8'h33, 8'(v)};
      default: return {8'hff, 8'(v), 8'h44, 8'(v)};
    endcase
  endfunction

  task automatic program_codes(input int c, input value_set_t entries);
    for (int v = 0; v < 256; v++) begin
      if (entries[v]) reg_write(ADDR_PALETTE + 16'(256 * c + v), code_entry(c, v));
    end
  endtask

  function automatic value_set_t range_set(int lo, int hi);
    value_set_t s;
    s = '0;
    for (int v = lo; v <= hi; v++) s[v] = 1'b1;
    return s;
  endfunction

  // directed counts: flits that add target[c][w*8+p] to each pixel
  task automatic queue_counts(ref int target [CHANNELS][FRAME_PIXELS], input int word_list [$]);
    bit more;
    int left [CHANNELS][$];
    do begin
      bit [127:0] flit;
      more = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        bit [31:0] lane;
        lane = {3'($urandom), 1'b0, 28'($urandom)};
        foreach (word_list[k]) begin
          int w;
          bit any;
          w = word_list[k];
          any = 1'b0;
          for (int p = 0; p < WORD_PIXELS; p++) if (target[c][w * 8 + p] > 0) any = 1'b1;
          if (!any) continue;
          lane = {3'($urandom), 1'b1, 12'(w), 16'd0};
          for (int p = 0; p < WORD_PIXELS; p++) begin
            int h;
            h = (target[c][w * 8 + p] > 3) ? 3 : target[c][w * 8 + p];
            target[c][w * 8 + p] -= h;
            lane[2*p +: 2] = h[1:0];
          end
          more = 1'b1;
          break;
        end
        flit[32*c +: 32] = lane;
      end
      if (more) flit_q.push_back(flit);
    end while (more);
  endtask

  function automatic void expect_no_unchecked(int frame, longint allowed);
    if (frame >= frame_unchecked_q.size()) begin
      fail($sformatf("frame %0d did not complete", frame));
    end else if (frame_unchecked_q[frame] > allowed) begin
      fail($sformatf("frame %0d: %0d pixels could not be checked", frame, frame_unchecked_q[frame]));
    end
  endfunction

  // wait until a PERIOD write cannot meet an expiry of the old schedule
  task automatic wait_period_safe(input int c);
    longint limit;
    limit = cyc + 200000;
    while (model.timer_on[c] && model.expiry_lo(c) - cyc < 400 && cyc < limit) @(posedge clk);
  endtask

  task automatic wait_epochs_closed(input longint timeout);
    longint limit;
    limit = cyc + timeout;
    while (cyc < limit) begin
      bit open;
      open = model.any_epoch_open();
      for (int c = 0; c < CHANNELS; c++) begin
        if (model.timer_on[c] && model.epochs[c].size() == 0) open = 1'b1;
      end
      if (!open) break;
      @(posedge clk);
    end
    if (model.any_epoch_open()) fail("decay epoch did not end");
  endtask

  // tests

  task automatic test_workload();
    bit [31:0] value;
    longint frames;
    frames = 3;
    void'($value$plusargs("frames=%d", frames));
    power_up(16, 6);
    wait_active();
    for (int c = 0; c < CHANNELS; c++) program_codes(c, range_set(0, 47));
    core_reset_pulse(8, 0.3 * period_ns);
    wait_active();
    ready_mode = READY_HIGH;
    count_cap = 40;
    lane_pct = 60;
    send_rate = 410;
    random_mode = 1'b1;
    send_enable = 1'b1;

    wait_frames(1);
    $display("FIGURE frame_cycles %0d", frame_cycles_q[0]);
    expect_no_unchecked(0, 0);

    for (int c = 0; c < CHANNELS; c++) reg_write(ADDR_FACTOR + 16'(c), (c == 0) ? 32'hc0 : (c == 1) ? 32'h80 : (c == 2) ? 32'hf0 : 32'hff);
    poll_enable = 1'b1;
    for (int c = 0; c < CHANNELS; c++) reg_write(ADDR_PERIOD + 16'(c), 32'(16000 + 1500 * c));

    wait_frames(2);
    reg_write(ADDR_PRIORITY, 32'h39);
    wait_frames(frames);
    random_mode = 1'b0;
    poll_enable = 1'b0;
    for (longint f = 1; f < frames; f++) expect_no_unchecked(int'(f), 0);
    for (int c = 0; c < CHANNELS; c++) begin
      $display("workload: channel %0d epochs %0d", c, model.epochs[c].size());
      if (model.epochs[c].size() < 2) fail($sformatf("channel %0d ran %0d epochs", c, model.epochs[c].size()));
    end
    reg_read(ADDR_STATUS, value);
    quiesce();
    $display("workload: %0d flits, %0d frames, frame cycles %p, zero-credit cycles %0d",
             flits_accepted, frames_done, frame_cycles_q, zero_credit_cycles);
  endtask

  task automatic test_sweep();
    int target [CHANNELS][FRAME_PIXELS];
    int words [$];
    int values [$];
    bit [31:0] value;
    int factor [CHANNELS];
    value_set_t used;
    power_up(16, 6);
    wait_active();
    ready_mode = READY_LOW;
    values = '{1, 2, 3, 4, 7, 8, 15, 16, 31, 63, 64, 100, 127, 128, 129, 200, 253, 254, 255};
    factor = '{8'hf0, 8'h80, 8'hff, 8'h01};
    for (int c = 0; c < CHANNELS; c++) begin
      used = range_set(0, 7);
      foreach (values[k]) used[values[k]] = 1'b1;
      used |= set_decay(used, set_of(factor[c]));
      program_codes(c, used);
    end
    core_reset_pulse(4, 5.0);
    wait_active();

    // small counts everywhere, then chosen values in the first, middle and last words
    count_cap = 7;
    lane_pct = 80;
    send_rate = 1024;
    random_mode = 1'b1;
    send_enable = 1'b1;
    wait_cycles(2500);
    random_mode = 1'b0;
    quiesce();
    for (int w = 16; w < 32; w++) words.push_back(w);
    for (int w = 2040; w < 2056; w++) words.push_back(w);
    for (int w = 4080; w < 4096; w++) words.push_back(w);
    foreach (target[c, i]) target[c][i] = 0;
    foreach (words[k]) begin
      for (int p = 0; p < WORD_PIXELS; p++) begin
        int w;
        int c;
        int goal;
        w = words[k];
        c = owner(w, p);
        goal = values[(k * 8 + p) % values.size()];
        target[c][w * 8 + p] = goal - model.upper_bound(c, w, p);
        if (target[c][w * 8 + p] < 0) target[c][w * 8 + p] = 0;
      end
    end
    queue_counts(target, words);
    quiesce();

    for (int c = 0; c < CHANNELS; c++) reg_write(ADDR_FACTOR + 16'(c), 32'(factor[c]));

    poll_enable = 1'b1;
    for (int c = 0; c < CHANNELS; c++) reg_write(ADDR_PERIOD + 16'(c), 32'd6000);
    wait_epochs_closed(30000);
    for (int c = 0; c < CHANNELS; c++) begin
      wait_period_safe(c);
      reg_write(ADDR_PERIOD + 16'(c), 32'd0);
    end
    poll_enable = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      reg_read(ADDR_SWEEP + 16'(c), value);
      if (c == 0) $display("FIGURE sweep_cycles %0d", value);
      $display("sweep: SWEEP_CYCLES_%0d = %0d", c, value);
      // banks otherwise idle: first read to last write issue is 4,095 read cycles plus five
      if (value != 32'd4100) fail($sformatf("SWEEP_CYCLES_%0d = %0d with banks idle, expected 4100", c, value));
      if (model.epochs[c].size() != 1) fail($sformatf("channel %0d ran %0d epochs, expected 1", c, model.epochs[c].size()));
    end

    ready_mode = READY_HIGH;
    wait_frames(1);
    expect_no_unchecked(0, 0);
  endtask

  // increments aimed at the next word of each channel's sweep, one epoch per channel
  task automatic test_sweep_race();
    localparam int AIMS = 37;
    bit [31:0] value;
    int offsets [$];
    int aim_word [CHANNELS][AIMS];
    int aim_offset [CHANNELS][AIMS];
    longint start_mid [CHANNELS];
    longint send_at [$];
    bit [127:0] send_flit [$];
    int order [$];
    int outcome_before [int];
    int outcome_after [int];
    int served;
    int first_after;
    int last_before;
    int near;
    power_up(16, 6);
    wait_active();
    ready_mode = READY_LOW;
    for (int c = 0; c < CHANNELS; c++) program_codes(c, range_set(0, 12));
    core_reset_pulse(4, 2.9);
    wait_active();

    // aimed words at 6 in every pixel; the rest stay 0
    for (int k = -24; k < AIMS - 24; k++) offsets.push_back(k);
    for (int c = 0; c < CHANNELS; c++) begin
      int shuffled [$];
      shuffled = offsets;
      shuffled.shuffle();
      for (int j = 0; j < AIMS; j++) begin
        aim_word[c][j] = 120 + 105 * j + 23 * c;
        aim_offset[c][j] = shuffled[j];
      end
    end
    for (int j = 0; j < AIMS; j++) begin
      bit [127:0] flit;
      for (int c = 0; c < CHANNELS; c++) flit[32*c +: 32] = {3'b000, 1'b1, 12'(aim_word[c][j]), 16'hffff};
      flit_q.push_back(flit);
      flit_q.push_back(flit);
    end
    send_enable = 1'b1;
    quiesce();
    for (int c = 0; c < CHANNELS; c++) reg_write(ADDR_FACTOR + 16'(c), 32'd128);

    // the sweep reads word w about w cycles after expiry, two cycles later for each increment served
    // ahead of it; the offsets span the crossing and timer uncertainty
    poll_enable = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      reg_write(ADDR_PERIOD + 16'(c), 32'd3000);
      start_mid[c] = (model.expiry_lo(c) + model.expiry_hi(c)) / 2;
      served = 0;
      for (int j = 0; j < AIMS; j++) begin
        bit [127:0] flit;
        flit = '0;
        flit[32*c +: 32] = {3'b000, 1'b1, 12'(aim_word[c][j]), 16'hffff};
        send_at.push_back(start_mid[c] + aim_word[c][j] + 2 * served + aim_offset[c][j]);
        send_flit.push_back(flit);
        if (aim_offset[c][j] < 0) served++;
      end
    end
    foreach (send_at[k]) order.push_back(k);
    order.sort() with (send_at[item]);
    race_record = 1'b1;
    foreach (order[k]) begin
      while (cyc < send_at[order[k]] - 1) @(posedge clk);
      flit_q.push_back(send_flit[order[k]]);
    end
    quiesce();
    race_record = 1'b0;
    wait_epochs_closed(20000);
    for (int c = 0; c < CHANNELS; c++) begin
      wait_period_safe(c);
      reg_write(ADDR_PERIOD + 16'(c), 32'd0);
    end
    stop_polling();
    for (int c = 0; c < CHANNELS; c++) begin
      reg_read(ADDR_SWEEP + 16'(c), value);
      $display("sweep_race: SWEEP_CYCLES_%0d = %0d", c, value);
      // each aimed increment that reads takes one sweep slot and costs the sweep at most two cycles
      if (value < 32'd4100 || value > 32'(4100 + 2 * AIMS))
        fail($sformatf("SWEEP_CYCLES_%0d = %0d, expected 4100 to %0d", c, value, 4100 + 2 * AIMS));
    end
    ready_mode = READY_HIGH;
    wait_frames(1);
    expect_no_unchecked(0, 0);

    // order of each aimed increment against the sweep, from the counts read back
    for (int c = 0; c < CHANNELS; c++) begin
      int before_n;
      int after_n;
      before_n = 0;
      after_n = 0;
      served = 0;
      for (int j = 0; j < AIMS; j++) begin
        int w;
        int seen;
        int offset;
        w = aim_word[c][j];
        seen = seen_count[c][w * 8];
        offset = race_accept.exists(c * WORDS + w) ? int'(race_accept[c * WORDS + w] - (start_mid[c] + w + 2 * served)) : 999;
        for (int p = 1; p < WORD_PIXELS; p++) begin
          if ((seen_count[c][w * 8 + p] == 6) != (seen == 6))
            fail($sformatf("channel %0d word %0d: pixels disagree on the order of decay and increment", c, w));
        end
        if (seen == 6) begin
          after_n++;
          if (!outcome_after.exists(offset)) outcome_after[offset] = 0;
          outcome_after[offset]++;
        end else if (seen == 4 || seen == 5) begin
          before_n++;
          served++;
          if (!outcome_before.exists(offset)) outcome_before[offset] = 0;
          outcome_before[offset]++;
        end else begin
          fail($sformatf("channel %0d word %0d read %0d after an aimed increment", c, w, seen));
        end
      end
      $display("sweep_race: channel %0d, %0d increments served before the sweep, %0d after it or merged",
               c, before_n, after_n);
      if (before_n == 0 || after_n == 0) fail($sformatf("channel %0d: aimed increments did not straddle the sweep", c));
    end
    // accept cycle minus the nominal sweep read of the word
    first_after = 1000;
    for (int offset = -40; offset <= 40; offset++) begin
      int b;
      int a;
      b = outcome_before.exists(offset) ? outcome_before[offset] : 0;
      a = outcome_after.exists(offset) ? outcome_after[offset] : 0;
      if (a > 0 && first_after == 1000 && offset > -20) first_after = offset;
      if (a + b > 0) $display("sweep_race: offset %0d, served first %0d, decay first %0d", offset, b, a);
    end
    // offsets are estimates, so coverage is judged over the span where the order flips
    last_before = -1000;
    foreach (outcome_before[offset]) if (offset > last_before && offset < 20) last_before = offset;
    near = 0;
    for (int offset = first_after; offset <= last_before; offset++) begin
      int n;
      n = (outcome_before.exists(offset) ? outcome_before[offset] : 0) +
          (outcome_after.exists(offset) ? outcome_after[offset] : 0);
      near += n;
    end
    $display("sweep_race: %0d aimed increments at offsets %0d..%0d, where the order flips", near, first_after, last_before);
    if (near < 12) fail("too few aimed increments where the order flips");
  endtask

  task automatic test_palette_ring();
    longint stall_at;
    int writes;
    int reads;
    longint bubbles;
    power_up(16, 6);
    wait_active();
    for (int c = 0; c < CHANNELS; c++) program_codes(c, range_set(0, 15));
    core_reset_pulse(6, 1.7);
    wait_active();
    count_cap = 15;
    lane_pct = 80;
    send_rate = 1024;
    random_mode = 1'b1;
    send_enable = 1'b1;
    wait_cycles(2000);
    random_mode = 1'b0;
    quiesce();

    // palette traffic through a whole frame and a long stall
    ready_mode = READY_HIGH;
    writes = 0;
    reads = 0;
    stall_at = FRAME_PIXELS / 2;
    while (frames_done < 1) begin
      int c;
      int v;
      bit [31:0] value;
      if (pixel_index >= stall_at && ready_mode == READY_HIGH && frames_done == 0) begin
        ready_mode = READY_LOW;
        fork
          begin
            wait_cycles(4000);
            ready_mode = READY_HIGH;
          end
        join_none
        stall_at = FRAME_PIXELS * 2;
      end
      c = $urandom_range(0, CHANNELS - 1);
      if ($urandom_range(0, 1) == 0) begin
        v = $urandom_range(0, 15);
        case ($urandom_range(0, 3))
          0: value = code_entry(c, v);
          1: value = code_entry(c, v) ^ 32'h000f_0f0f;
          2: value = {8'($urandom_range(0, 255)), 24'($urandom)};
          default: value = {8'hff, 24'($urandom)};
        endcase
        if (v == 0 && $urandom_range(0, 3) != 0) value = 0;
        reg_write(ADDR_PALETTE + 16'(256 * c + v), value);
        writes++;
      end else begin
        v = $urandom_range(0, 255);
        reg_read(ADDR_PALETTE + 16'(256 * c + v), value);
        reads++;
      end
    end
    expect_no_unchecked(0, 0);
    bubbles = frame_cycles_q[0] - FRAME_PIXELS - frame_ready_low_q[0];
    $display("palette_ring: %0d writes, %0d reads, frame cycles %0d, tile_ready low %0d, palette accesses in frame %0d, bubbles %0d",
             writes, reads, frame_cycles_q[0], frame_ready_low_q[0], frame_palette_q[0], bubbles);
    if (bubbles > frame_palette_q[0] + 1)
      fail($sformatf("%0d bubbles for %0d ring palette accesses", bubbles, frame_palette_q[0]));
    if (writes < 100 || reads < 100) fail("too little palette traffic");
  endtask

  task automatic test_compose();
    int target [CHANNELS][FRAME_PIXELS];
    int words [$];
    int regions [4];
    bit [7:0] orders [4];
    regions = '{64, 1088, 2112, 3136};
    orders = '{8'he4, 8'he1, 8'h1b, 8'h00};
    power_up(16, 6);
    wait_active();
    for (int c = 0; c < CHANNELS; c++) begin
      reg_write(ADDR_PALETTE + 16'(256 * c), 32'h0);
      reg_write(ADDR_PALETTE + 16'(256 * c + 1), {8'hff, 8'd100, 8'(10 * c), 8'd0});
      reg_write(ADDR_PALETTE + 16'(256 * c + 2), (c == 0) ? 32'h80c8_0000 : (c == 1) ? 32'h8000_c800 :
                                                  (c == 2) ? 32'h8000_00c8 : 32'h80c8_c8c8);
      reg_write(ADDR_PALETTE + 16'(256 * c + 3), {8'hff, 8'(60 * c + 10), 8'd20, 8'd30});
      for (int v = 4; v < 16; v++) begin
        bit [31:0] value;
        value = $urandom;
        if (v == 4) value[31:24] = 8'h00;
        if (v == 5) value[31:24] = 8'hff;
        reg_write(ADDR_PALETTE + 16'(256 * c + v), value);
      end
    end
    core_reset_pulse(5, 4.0);
    wait_active();

    // the same layout in four regions, one priority order each
    foreach (target[c, i]) target[c][i] = 0;
    foreach (regions[r]) begin
      int base;
      base = regions[r] * 8;
      for (int c = 0; c < CHANNELS; c++) target[c][base + c] = 1;
      target[0][base + 8] = 2;
      target[1][base + 8] = 2;
      target[2][base + 9] = 2;
      target[3][base + 9] = 2;
      target[0][base + 10] = 2;
      target[3][base + 10] = 2;
      for (int c = 0; c < CHANNELS; c++) target[c][base + 11] = 2;
      for (int c = 0; c < CHANNELS; c++) target[c][base + 16] = 3;
      for (int p = 1; p < WORD_PIXELS; p++) begin
        for (int c = 0; c < CHANNELS; c++) target[c][base + 16 + p] = $urandom_range(0, 1) ? 3 : 0;
      end
      for (int w = 3; w < 64; w++) begin
        for (int p = 0; p < WORD_PIXELS; p++) begin
          for (int c = 0; c < CHANNELS; c++) target[c][base + w * 8 + p] = $urandom_range(0, 15);
        end
      end
      for (int w = 0; w < 64; w++) words.push_back(regions[r] + w);
    end
    queue_counts(target, words);
    send_enable = 1'b1;
    quiesce();

    // colors worked by hand from the blend rule
    literal_expect[512] = 24'h640000;
    literal_expect[513] = {8'd100, 8'd10, 8'd0};
    literal_expect[514] = {8'd100, 8'd20, 8'd0};
    literal_expect[515] = {8'd100, 8'd30, 8'd0};
    literal_expect[520] = {8'd100, 8'd50, 8'd0};
    literal_expect[521] = {8'd50, 8'd50, 8'd150};
    literal_expect[522] = {8'd150, 8'd50, 8'd50};
    literal_expect[523] = {8'd113, 8'd63, 8'd38};
    literal_expect[528] = {8'd10, 8'd20, 8'd30};
    literal_expect[1088 * 8 + 8] = {8'd50, 8'd100, 8'd0};
    literal_expect[1088 * 8 + 11] = {8'd63, 8'd113, 8'd38};
    literal_expect[1088 * 8 + 16] = {8'd70, 8'd20, 8'd30};
    literal_expect[2112 * 8 + 9] = {8'd100, 8'd100, 8'd150};
    literal_expect[2112 * 8 + 11] = {8'd113, 8'd125, 8'd150};
    literal_expect[2112 * 8 + 16] = {8'd190, 8'd20, 8'd30};
    literal_expect[3136 * 8] = {8'd100, 8'd0, 8'd0};
    literal_expect[3136 * 8 + 1] = {8'd0, 8'd0, 8'd0};
    literal_expect[3136 * 8 + 8] = {8'd188, 8'd0, 8'd0};
    literal_expect[3136 * 8 + 16] = {8'd10, 8'd20, 8'd30};
    literal_active = 1'b1;

    ready_mode = READY_HIGH;
    for (int r = 1; r < 4; r++) begin
      wait_pixel(longint'(regions[r] - 512) * 8);
      reg_write(ADDR_PRIORITY, 32'(orders[r]));
    end
    wait_frames(1);
    literal_active = 1'b0;
    expect_no_unchecked(0, 0);
    if (literal_hits != literal_expect.size())
      fail($sformatf("%0d of %0d exact-color pixels seen", literal_hits, literal_expect.size()));
  endtask

  task automatic test_dither();
    int zeros [CHANNELS][WORD_PIXELS];
    int mismatches;
    power_up(16, 6);
    wait_active();
    for (int c = 0; c < CHANNELS; c++) begin
      reg_write(ADDR_PALETTE + 16'(256 * c), 32'h0);
      reg_write(ADDR_PALETTE + 16'(256 * c + 1), (c == 0) ? 32'h80ff_0000 : (c == 1) ? 32'h8000_ff00 :
                                                  (c == 2) ? 32'h8000_00ff : 32'h80ff_ffff);
    end
    core_reset_pulse(4, 1.1);
    wait_active();
    for (int c = 0; c < CHANNELS; c++) reg_write(ADDR_FACTOR + 16'(c), 32'd255);
    ready_mode = READY_LOW;
    for (int w = 0; w < WORDS; w++) begin
      bit [31:0] lane;
      lane = {3'b000, 1'b1, 12'(w), 16'h5555};
      flit_q.push_back({lane, lane, lane, lane});
    end
    send_enable = 1'b1;
    quiesce();
    poll_enable = 1'b1;
    for (int c = 0; c < CHANNELS; c++) reg_write(ADDR_PERIOD + 16'(c), 32'd4700);
    while (!(model.epochs[0].size() >= 2 && model.epochs[3].size() >= 2) && cyc < 100000) @(posedge clk);
    for (int c = 0; c < CHANNELS; c++) begin
      wait_period_safe(c);
      reg_write(ADDR_PERIOD + 16'(c), 32'd0);
    end
    wait_epochs_closed(20000);
    poll_enable = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (model.epochs[c].size() != 2) fail($sformatf("channel %0d ran %0d epochs, expected 2", c, model.epochs[c].size()));
    end
    ready_mode = READY_HIGH;
    wait_frames(1);
    expect_no_unchecked(0, 0);

    // words from 64 on were read after both epochs; the first ones may sit in the readout buffers
    foreach (zeros[c, p]) zeros[c][p] = 0;
    mismatches = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int p = 0; p < WORD_PIXELS; p++) begin
        bit [7:0] state;
        bit [7:0] states [8192];
        state = 8'(1 + 8 * c + p);
        for (int n = 0; n < 8192; n++) begin
          states[n] = state;
          state = {state[0] ^ state[2] ^ state[3] ^ state[4], state[7:1]};
        end
        for (int w = 64; w < WORDS; w++) begin
          bit zero;
          int seen;
          zero = (states[w - 1] == 8'd1) || (states[WORDS + w - 1] == 8'd1);
          seen = seen_count[c][w * 8 + p];
          if (seen != 0 && seen != 1) fail($sformatf("channel %0d word %0d pixel %0d read %0d", c, w, p, seen));
          if (seen == 0) zeros[c][p]++;
          if ((seen == 0) != zero) begin
            mismatches++;
            if (mismatches <= 5)
              fail($sformatf("channel %0d word %0d pixel %0d reads %0d, dither sequence gives %0d",
                             c, w, p, seen, zero ? 0 : 1));
          end
        end
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      $display("dither: channel %0d, counts of 1 at 0 after two epochs per lane %p", c, zeros[c]);
      for (int p = 0; p < WORD_PIXELS; p++) begin
        if (zeros[c][p] < 26) fail($sformatf("channel %0d lane %0d: only %0d counts of 1 reached 0", c, p, zeros[c][p]));
      end
    end
    if (mismatches > 0) fail($sformatf("%0d pixels differ from the specified dither sequence", mismatches));
  endtask

  task automatic read_all_palettes();
    bit [31:0] value;
    for (int e = 0; e < 4 * PALETTE_ENTRIES; e++) reg_read(ADDR_PALETTE + 16'(e), value);
  endtask

  // core reset in each cycle of a ring palette write
  task automatic test_reset_palette();
    int offsets;
    offsets = 40;
    void'($value$plusargs("offsets=%d", offsets));
    power_up(4, 4);
    wait_active();
    ready_mode = READY_RANDOM;
    ready_pct = 60;
    for (int e = 0; e < 4 * PALETTE_ENTRIES; e++) reg_write(ADDR_PALETTE + 16'(e), $urandom);
    for (int k = 0; k < offsets; k++) begin
      int e;
      bit [31:0] value;
      int status;
      bit [31:0] rdata;
      longint t_first;
      longint t_lo;
      longint t_hi;
      longint t_reset;
      e = (k * 97 + 13) % (4 * PALETTE_ENTRIES);
      value = $urandom;
      t_reset = -1;
      fork
        begin
          ring_access(1'b1, ADDR_PALETTE + 16'(e), value, 1, 1'b0, status, rdata, t_first, t_lo, t_hi);
          wait (t_reset >= 0);
          if (status == ST_TIMEOUT) begin
            fail($sformatf("no reply to a palette write cut by a core reset %0d cycles in", k));
          end else begin
            longint hi;
            hi = (t_hi < t_reset) ? t_hi : t_reset;
            model.register_write(ADDR_PALETTE + 16'(e), value, t_lo, hi, status != ST_OK);
          end
        end
        begin
          wait (ring_access_active && req_sampled);
          repeat (k) @(posedge clk);
          t_reset = cyc + 1;
          core_reset_pulse(4, 0.1);
        end
      join
      wait_active();
      reg_read(ADDR_PALETTE + 16'(e), rdata);
      $display("reset_palette: offset %0d entry %0d %s, read back %s", k, e,
               (status == ST_OK) ? "acknowledged" : "refused", (rdata == value) ? "new" : "old");
    end

    // core reset in each cycle of a ring read of a palette entry or a register: refused, or answered
    // with what the entry or register held before the reset
    for (int k = 0; k < 60; k++) begin
      bit [15:0] addr;
      bit [31:0] held;
      int status;
      bit [31:0] rdata;
      longint t_first;
      longint t_lo;
      longint t_hi;
      if (k % 2 == 0) begin
        addr = ADDR_PALETTE + 16'((k * 53 + 7) % (4 * PALETTE_ENTRIES));
        held = $urandom | 32'h0100_0000;
      end else begin
        addr = ADDR_FACTOR + 16'((k / 2) % CHANNELS);
        held = 32'($urandom_range(1, 239));
      end
      reg_write(addr, held);
      fork
        ring_access(1'b0, addr, 0, 1, 1'b0, status, rdata, t_first, t_lo, t_hi);
        begin
          wait (ring_access_active && req_sampled);
          repeat (6 + (k / 2) % 14) @(posedge clk);
          core_reset_pulse(4, 0.1 + real'($urandom_range(0, 1000)) / 1000.0 * (period_ns - 0.2));
        end
      join
      if (status == ST_TIMEOUT)
        fail($sformatf("no reply to a read of %04h met by a core reset", addr));
      else if (status == ST_OK && rdata != held)
        fail($sformatf("read of %04h met by a core reset %0d cycles after its last byte answered %08h, not refused, holding %08h",
                       addr, 7 + (k / 2) % 14, rdata, held));
      wait_active();
    end
    read_all_palettes();
  endtask

  task automatic test_reset_core();
    int cases;
    int refuse_delay;
    bit [31:0] value;
    power_up(4, 4);
    wait_active();
    if (first_flit_cycle >= 0) fail("flit accepted before traffic started");
    for (int c = 0; c < CHANNELS; c++) program_codes(c, range_set(0, 15));
    cases = 4;
    for (int k = 0; k < cases; k++) begin
      int status;
      bit [31:0] rdata;
      longint t_first;
      longint t_lo;
      longint t_hi;
      bit [127:0] first;
      int e;

      // random traffic from an arbitrary state
      count_cap = 15;
      lane_pct = $urandom_range(30, 100);
      send_rate = $urandom_range(200, 1024);
      random_mode = 1'b1;
      send_enable = 1'b1;
      ready_mode = READY_RANDOM;
      ready_pct = $urandom_range(40, 100);
      poll_enable = 1'b1;
      reg_write(ADDR_FACTOR + 16'(k % 4), 32'($urandom_range(1, 255)));
      reg_write(ADDR_PERIOD + 16'(k % 4), 32'd6000);
      reg_write(ADDR_PRIORITY, 32'($urandom_range(0, 255)));
      wait_cycles($urandom_range(3000, 9000));
      stop_polling();

      // minimum-length core reset at a random phase
      poison_enable = 1'b1;
      first = 0;
      for (int c = 0; c < CHANNELS; c++) first[32*c +: 32] = {3'b000, 1'b1, 12'd12, 16'h9c63};
      core_reset_pulse(4, 0.1 + real'($urandom_range(0, 1000)) / 1000.0 * (period_ns - 0.2));
      random_mode = 1'b0;
      flit_q.delete();
      flit_q.push_back(first);
      first_flit_cycle = -1;

      // a request while the core clears is refused and not performed
      refuse_delay = 6;
      void'($value$plusargs("refuse_delay=%d", refuse_delay));
      repeat (refuse_delay) @(posedge ring_clk);
      e = 256 * (k % 4) + 200 + k;
      ring_access(1'b1, ADDR_PALETTE + 16'(e), 32'hdead_0000 + k, 1, 1'b0, status, rdata, t_first, t_lo, t_hi);
      if (status != ST_REFUSED) fail($sformatf("palette write during the bank clear not refused (status %0d)", status));
      wait_active();
      poison_enable = 1'b0;
      wait_cycles(2);
      if (first_flit_cycle != active_rise)
        fail($sformatf("first flit accepted at cycle %0d, inc_active rose at %0d", first_flit_cycle, active_rise));
      reg_read(ADDR_PALETTE + 16'(e), value);
      if (value == 32'hdead_0000 + k) fail("refused palette write was performed");
      reg_read(ADDR_PRIORITY, value);
      reg_read(ADDR_FACTOR + 16'(k % 4), value);
      reg_read(ADDR_PERIOD + 16'(k % 4), value);
      reg_read(ADDR_STATUS, value);

      // words 0..15 hold only the first flit's hits; its word lies past the six words that readout
      // may fetch before the flit's write lands, which the specification leaves order free
      ready_mode = READY_HIGH;
      wait_pixel(pixel_index + 16 * 8 + 64);
      for (int i = 0; i < 128; i++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          int want;
          want = (i / 8 == 12) ? int'(first[32*c + 2*(i % 8) +: 2]) : 0;
          if (seen_count[c][i] != want && seen_count[c][i] != -1)
            fail($sformatf("after reset, channel %0d pixel %0d reads %0d, expected %0d", c, i, seen_count[c][i], want));
        end
      end
    end
    quiesce();
    $display("reset_core: %0d core resets, %0d refusals", core_resets, refusals);
  endtask

  task automatic test_reset_ring();
    bit [31:0] value;
    int offsets;
    int resets_before;
    bit access_done;
    offsets = 28;
    void'($value$plusargs("offsets=%d", offsets));
    power_up(16, 4);
    wait_active();
    for (int c = 0; c < CHANNELS; c++) program_codes(c, range_set(0, 15));
    core_reset_pulse(4, 2.0);
    wait_active();
    ready_mode = READY_HIGH;
    count_cap = 15;
    lane_pct = 50;
    send_rate = 300;
    random_mode = 1'b1;
    send_enable = 1'b1;

    // ring reset at each ring cycle of an access, then the retry starts in the first cycle
    for (int k = 0; k < offsets; k++) begin
      int status;
      bit [31:0] rdata;
      longint t_first;
      longint t_lo;
      longint t_hi;
      bit [15:0] addr;
      bit [31:0] data;
      bit write;
      write = (k % 3 != 2);
      case (k % 3)
        0: addr = ADDR_PRIORITY;
        1: addr = ADDR_PALETTE + 16'(256 * (k % 4) + 100 + k);
        default: addr = ADDR_STATUS;
      endcase
      data = (addr == ADDR_PRIORITY) ? 32'($urandom_range(0, 255)) : $urandom;
      resets_before = ring_reset_count;
      access_done = 1'b0;
      fork
        begin
          ring_access(write, addr, data, 20, 1'b1, status, rdata, t_first, t_lo, t_hi);
          if (status != ST_OK) fail($sformatf("access to %04h not completed after a ring reset %0d cycles in", addr, k));
          else if (write) write_done(addr, data, t_first, t_lo, t_hi);
          else model.check_read(addr, rdata, t_lo, t_hi);
          access_done = 1'b1;
        end
        begin
          @(posedge ring_clk);
          repeat (k) @(posedge ring_clk);
          if (k % 7 == 6) both_reset_pulse(4, 4, 0.1 + real'(k % 5) * 3.0);
          else ring_reset_pulse(4, 0.1 + real'(k % 5) * 3.0);
        end
        begin
          // a request in the first cycle after release when the access was already done
          wait (ring_reset_count == resets_before + 1 && ring_retry_count == ring_reset_count);
          if (access_done) begin
            int first_status;
            bit [31:0] first_data;
            longint f_first;
            longint f_lo;
            longint f_hi;
            ring_access(1'b0, ADDR_FACTOR, 0, 20, 1'b1, first_status, first_data, f_first, f_lo, f_hi);
            if (first_status != ST_OK) fail("read after a ring reset not completed");
            else model.check_read(ADDR_FACTOR, first_data, f_lo, f_hi);
          end
        end
      join
      if (rst_n !== 1'b1 || !link_live) wait_active();
      if (write) reg_read(addr, value);
    end

    // a header in the first cycle after the node leaves reset, two edges after ring_rst_n rises
    begin
      int status;
      bit [31:0] rdata;
      longint t_first;
      longint t_lo;
      longint t_hi;
      ring_reset_pulse(4, 2.0);
      repeat (2) @(posedge ring_clk);
      ring_access(1'b0, ADDR_PRIORITY, 0, 1, 1'b0, status, rdata, t_first, t_lo, t_hi);
      if (status != ST_OK) fail("request in the first cycle after the ring reset ended not answered");
      else model.check_read(ADDR_PRIORITY, rdata, t_lo, t_hi);
    end

    for (int c = 0; c < CHANNELS; c++) begin
      reg_read(ADDR_FACTOR + 16'(c), value);
      reg_read(ADDR_PERIOD + 16'(c), value);
    end
    reg_read(ADDR_PRIORITY, value);
    random_mode = 1'b0;
    quiesce();
    wait_frames(frames_done + 1);
    $display("reset_ring: %0d interrupted accesses, first-cycle requests answered %0d, ignored %0d",
             ring_interrupts, first_cycle_replies, first_cycle_ignored);
    if (ring_interrupts == 0) fail("no access was interrupted by a ring reset");
  endtask

  task automatic test_limits();
    int target [CHANNELS][FRAME_PIXELS];
    int words [$];
    bit [31:0] value;
    longint stall_cycles;
    power_up(16, 6);
    wait_active();
    program_codes(0, range_set(0, 0) | range_set(250, 255));
    for (int c = 1; c < CHANNELS; c++) program_codes(c, range_set(0, 0));
    core_reset_pulse(4, 0.7);
    wait_active();

    // register map from reset
    reg_read(ADDR_PRIORITY, value);
    reg_read(ADDR_STATUS, value);
    for (int c = 0; c < CHANNELS; c++) begin
      reg_read(ADDR_FACTOR + 16'(c), value);
      reg_read(ADDR_PERIOD + 16'(c), value);
      reg_read(ADDR_SWEEP + 16'(c), value);
    end
    words = '{16'h0002, 16'h000f, 16'h001c, 16'h00ff, 16'h0500, 16'h8000, 16'hffff};
    foreach (words[k]) begin
      reg_write(16'(words[k]), 32'hffff_ffff);
      reg_read(16'(words[k]), value);
    end
    words.delete();
    reg_write(ADDR_SWEEP + 16'd1, 32'hffff_ffff);
    reg_read(ADDR_SWEEP + 16'd1, value);
    reg_write(ADDR_FACTOR + 16'd2, 32'hffff_ffff);
    reg_read(ADDR_FACTOR + 16'd2, value);
    reg_write(ADDR_FACTOR + 16'd2, 32'h0000_00f0);
    reg_write(ADDR_PRIORITY, 32'hffff_ff1b);
    reg_read(ADDR_PRIORITY, value);
    reg_write(ADDR_PRIORITY, 32'h0000_00e4);
    reg_write(ADDR_PERIOD + 16'd3, 32'hffff_ffff);
    reg_read(ADDR_PERIOD + 16'd3, value);
    reg_write(ADDR_PERIOD + 16'd3, 32'h0);
    reg_write(ADDR_STATUS, 32'hffff_ffff);
    reg_read(ADDR_STATUS, value);

    // saturation: words 40..43 of channel 0 pushed far past 255
    foreach (target[c, i]) target[c][i] = 0;
    for (int w = 40; w < 44; w++) begin
      for (int p = 0; p < WORD_PIXELS; p++) target[0][w * 8 + p] = 300 + 7 * p;
      words.push_back(w);
    end
    queue_counts(target, words);

    // credit exhaustion: every lane on bank 0 of its channel
    for (int k = 0; k < 400; k++) begin
      bit [127:0] flit;
      for (int c = 0; c < CHANNELS; c++) flit[32*c +: 32] = {3'b000, 1'b1, 12'(100 + 2 * (k % 2)), 16'h0000};
      flit_q.push_back(flit);
    end
    send_enable = 1'b1;
    quiesce();
    $display("limits: %0d cycles with no credit held", zero_credit_cycles);
    if (zero_credit_cycles < 100) fail("credits were never exhausted");

    // one channel's lane alone: its queue fills on one bank while every flit slot waits on it
    for (int c = 0; c < CHANNELS; c++) begin
      program_codes(c, range_set(0, 255));
      // sixteen different words, so that no increment merges into one in flight and frees its slot early
      for (int k = 0; k < 160; k++) begin
        bit [127:0] flit;
        flit = '0;
        flit[32*c +: 32] = {3'b000, 1'b1, 12'(200 + 2 * (k % 16)), 16'hffff};
        flit_q.push_back(flit);
      end
      send_enable = 1'b1;
      quiesce();
    end

    // dropped expiries: four per epoch on channel 1, saturating at 15
    poll_enable = 1'b1;
    reg_write(ADDR_PERIOD + 16'd1, 32'd1000);
    while (model.epochs[1].size() < 5 && cyc < 200000) @(posedge clk);
    reg_read(ADDR_STATUS, value);
    if (value[7:4] != 4'd15) fail($sformatf("dropped-expiry count %0d after four epochs, expected 15", value[7:4]));
    wait_period_safe(1);
    reg_write(ADDR_PERIOD + 16'd1, 32'd0);
    wait_epochs_closed(20000);
    poll_enable = 1'b0;
    reg_write(ADDR_STATUS, 32'h0000_0010);
    reg_read(ADDR_STATUS, value);
    if (value[7:4] != 4'd0) fail("dropped-expiry count not cleared by a write of 1");
    reg_read(ADDR_SWEEP + 16'd1, value);

    // long tile_ready stalls through a frame
    ready_mode = READY_HIGH;
    wait_pixel(3000);
    ready_mode = READY_LOW;
    wait_cycles(6000);
    ready_mode = READY_BURSTS;
    wait_pixel(20000);
    ready_mode = READY_LOW;
    wait_cycles(3000);
    ready_mode = READY_HIGH;
    wait_frames(1);
    expect_no_unchecked(0, 0);
    stall_cycles = frame_ready_low_q[0];
    $display("limits: frame cycles %0d with %0d stalled", frame_cycles_q[0], stall_cycles);
    for (int w = 40; w < 44; w++) begin
      for (int p = 0; p < WORD_PIXELS; p++) begin
        if (seen_count[0][w * 8 + p] != 255)
          fail($sformatf("word %0d pixel %0d reads %0d, expected saturation at 255", w, p, seen_count[0][w * 8 + p]));
      end
    end
  endtask

  // the slice as one hop of a longer ring; the bench plays the other slices
  task automatic test_ring();
    bit [31:0] value;
    int status;
    bit [31:0] rdata;
    longint t_first;
    longint t_lo;
    longint t_hi;
    int forwarded;
    power_up(16, 4);
    wait_active();
    reg_read(ADDR_PRIORITY, value);

    ring_acquire();
    forwarded = 0;
    for (int k = 0; k < 60; k++) begin
      bit [6:0][7:0] f;
      for (int b = 0; b < 7; b++) f[b] = 8'($urandom);
      if (k % 2 == 0) begin
        f[0] = {1'b0, 1'($urandom), 1'b0, 1'b0, 4'(1 + k % 15)};
        if (k % 6 == 0) {f[1], f[2]} = ADDR_PRIORITY;
      end else begin
        f[0] = {1'b1, 1'($urandom), 1'($urandom), 1'($urandom), 4'($urandom)};
      end
      while (ring_tx_q.size() > 0) @(posedge ring_clk);
      push_frame(f, 1'b0);
      forwarded++;
      if (k == 40) begin
        fork
          core_reset_pulse(40, 3.3);
        join_none
      end
    end
    while (ring_tx_q.size() > 0) @(posedge ring_clk);
    repeat (4) @(posedge ring_clk);
    ring_release();
    if (frames_forwarded != forwarded)
      fail($sformatf("%0d of %0d frames forwarded", frames_forwarded, forwarded));

    // refused while the core clears, then retried
    ring_access(1'b1, ADDR_PRIORITY, 32'h4e, 1, 1'b0, status, rdata, t_first, t_lo, t_hi);
    if (status != ST_REFUSED) fail($sformatf("write during the bank clear not refused (status %0d)", status));
    reg_write(ADDR_PRIORITY, 32'h4e);
    reg_read(ADDR_PRIORITY, value);
    wait_active();
    reg_read(ADDR_PRIORITY, value);
    if (value != 32'h4e) fail($sformatf("PRIORITY %08h after the retried write", value));
    if (refusals < 2) fail("no refusal seen while the core was in reset");

    // a forwarded write does not touch this slice
    ring_acquire();
    begin
      bit [6:0][7:0] f;
      f[0] = 8'h01;
      {f[1], f[2]} = ADDR_PRIORITY;
      {f[3], f[4], f[5], f[6]} = 32'h0000_0099;
      push_frame(f, 1'b0);
    end
    while (ring_tx_q.size() > 0) @(posedge ring_clk);
    repeat (4) @(posedge ring_clk);
    ring_release();
    reg_read(ADDR_PRIORITY, value);
    $display("ring: %0d frames forwarded, %0d refusals", frames_forwarded, refusals);
  endtask

  task automatic test_scan_mode();
    bit [31:0] value;
    int status;
    bit [31:0] rdata;
    longint t_first;
    longint t_lo;
    longint t_hi;
    int acknowledged;
    longint flits_before;
    longint frame;
    power_up(16, 6);
    wait_active();
    for (int c = 0; c < CHANNELS; c++) program_codes(c, range_set(0, 15));
    count_cap = 12;
    lane_pct = 80;
    send_rate = 600;
    ready_mode = READY_HIGH;
    random_mode = 1'b1;
    send_enable = 1'b1;
    wait_cycles(3000);
    random_mode = 1'b0;
    quiesce();

    // stream stalled and link idle before the mode changes
    ready_mode = READY_LOW;
    wait_cycles(200);
    @(negedge clk);
    scan_mode = 1'b1;

    // palette writes and increments in scan mode
    acknowledged = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int v = 0; v < 16; v++) begin
        ring_access(1'b1, ADDR_PALETTE + 16'(256 * c + v), {8'hff, 24'($urandom)}, 1, 1'b0,
                    status, rdata, t_first, t_lo, t_hi);
        if (status == ST_OK) acknowledged++;
      end
    end
    flits_before = flits_accepted;
    random_mode = 1'b1;
    wait_cycles(2000);
    random_mode = 1'b0;
    quiesce();
    @(negedge clk);
    scan_mode = 1'b0;
    $display("scan_mode: %0d palette writes acknowledged, %0d flits accepted in scan mode",
             acknowledged, flits_accepted - flits_before);
    if (acknowledged < 4 * 16) fail("palette writes in scan mode not acknowledged");
    if (flits_accepted - flits_before < 100) fail("too few flits in scan mode");

    // the palettes and counts from before scan mode
    for (int c = 0; c < CHANNELS; c++) begin
      for (int v = 0; v < 16; v++) reg_read(ADDR_PALETTE + 16'(256 * c + v), value);
    end
    frame = frames_done + 1;
    ready_mode = READY_HIGH;
    wait_frames(frame + 1);
    expect_no_unchecked(int'(frame), 0);
  endtask

  // run control

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    errors += model.errors;
    $display("run %s seed %0d: %0d cycles, %0d pixels checked, %0d not checkable, %0d frames, %0d flits, %0d polls, %0d errors",
             test_name, seed, cyc, pixels_checked, pixels_unchecked, frames_done, flits_accepted, polls, errors);
    if (combo_overflows > 0) $display("note: %0d pixels had too many candidate values to check", combo_overflows);
    foreach (frame_cycles_q[f])
      $display("frame %0d: %0d cycles, tile_ready low %0d, ring palette accesses %0d, unchecked pixels %0d",
               f, frame_cycles_q[f], frame_ready_low_q[f], frame_palette_q[f], frame_unchecked_q[f]);
    if (errors == 0) begin
      passed = 1'b1;
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish(0);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    trace_ring = $test$plusargs("trace_ring");
    void'($urandom(seed));
    model = new();
    if (self_test() != 0) fail("reference model self test");
    $display("run %s seed %0d clk %0.3f ns ring phase %0.3f ns", test_name, seed, period_ns, ring_phase_ns);
    case (test_name)
      "workload": test_workload();
      "sweep": test_sweep();
      "sweep_race": test_sweep_race();
      "palette_ring": test_palette_ring();
      "compose": test_compose();
      "dither": test_dither();
      "reset_palette": test_reset_palette();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "limits": test_limits();
      "ring": test_ring();
      "scan_mode": test_scan_mode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // printed after the simulator's own end-of-run lines
  final begin
    if (passed) $display("BENCH PASS");
  end

  initial begin
    wait (cyc >= max_cycles);
    fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
    finish_run();
  end

endmodule
