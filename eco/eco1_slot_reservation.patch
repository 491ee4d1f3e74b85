diff -ruN base/rtl/bank_sched.sv eco1/rtl/bank_sched.sv
--- base/rtl/bank_sched.sv
+++ eco1/rtl/bank_sched.sv
@@ -105,6 +105,11 @@
   assign sweep_request = sweep_active & ~sweep_merge & (sweep_address[0] == slot_bank) & slot_open;
 
   slot_arbiter u_arbiter (
+    .clk               (clk),
+    .rst_n             (rst_n),
+    .slot_open         (slot_open),
+    .slot_bank         (slot_bank),
+    .epoch_pending     (epoch_pending),
     .increment_request (increment_request),
     .readout_request   (readout_request),
     .sweep_request     (sweep_request),
diff -ruN base/rtl/slot_arbiter.sv eco1/rtl/slot_arbiter.sv
--- base/rtl/slot_arbiter.sv
+++ eco1/rtl/slot_arbiter.sv
@@ -1,4 +1,9 @@
 module slot_arbiter (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic slot_open,
+  input  logic slot_bank,
+  input  logic epoch_pending,
   input  logic increment_request,
   input  logic readout_request,
   input  logic sweep_request,
@@ -7,9 +12,27 @@
   (* keep *) output logic grant_sweep
 );
 
-  // strict priority
-  assign grant_increment = increment_request;
-  assign grant_readout = readout_request & ~increment_request;
-  assign grant_sweep = sweep_request & ~increment_request & ~readout_request;
+  logic [1:0] window;
+  logic       reserved;
+  logic       sweep_first;
+
+  // one read slot in four of each bank, bank 1's right after bank 0's
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      window <= 2'd0;
+    end else if (!epoch_pending) begin
+      window <= 2'd0;
+    end else if (slot_open & slot_bank) begin
+      window <= window + 2'd1;
+    end
+  end
+
+  assign reserved = epoch_pending & slot_open & (window == 2'd1);
+  assign sweep_first = reserved & sweep_request;
+
+  // sweep first in a reserved slot, else strict priority
+  assign grant_increment = increment_request & ~sweep_first;
+  assign grant_readout = readout_request & ~increment_request & ~sweep_first;
+  assign grant_sweep = sweep_request & (sweep_first | ~increment_request & ~readout_request);
 
 endmodule
diff -ruN base/tb/pdc_slice_tb.sv eco1/tb/pdc_slice_tb.sv
--- base/tb/pdc_slice_tb.sv
+++ eco1/tb/pdc_slice_tb.sv
@@ -129,6 +129,21 @@
   longint race_accept [int];
   bit race_record = 1'b0;
 
+  // continuous increments, one flit whenever a credit is held
+  bit stream_enable = 1'b0;
+  bit [CHANNELS-1:0] stream_hits = '0;
+  longint stream_origin [CHANNELS] = '{-1, -1, -1, -1};
+  int stream_rate = 4;
+  int chase_channel = -1;
+  longint chase_word = 0;
+  longint stream_flits = 0;
+  int aim_channel = -1;
+  int aim_word = 0;
+  longint aim_from = 0;
+  longint aim_accept = -1;
+  bit credit_record = 1'b0;
+  bit credit_at [longint];
+
   function automatic bit [127:0] make_random_flit();
     bit [127:0] flit;
     for (int c = 0; c < CHANNELS; c++) begin
@@ -154,6 +169,48 @@
     return flit;
   endfunction
 
+  // Banks alternate from flit to flit. A channel's words stay 1,536 to 2,560 words ahead of where
+  // its sweep should be (two words in eight cycles from stream_origin), so that neither merges,
+  // and the chased channel's words run up from word 0 instead.
+  function automatic bit [127:0] make_stream_flit();
+    bit [127:0] flit;
+    for (int c = 0; c < CHANNELS; c++) begin
+      bit [31:0] lane;
+      longint ahead;
+      int w;
+      lane = {3'($urandom), 1'b0, 28'($urandom)};
+      if (c == chase_channel) begin
+        w = int'(chase_word % WORDS);
+      end else begin
+        ahead = (stream_origin[c] >= 0 && stream_rate > 0 && cyc > stream_origin[c]) ?
+                (cyc - stream_origin[c]) / stream_rate : 0;
+        w = int'((2 * ((ahead + 1536) / 2) + stream_flits % 1024) % WORDS);
+      end
+      // one even word in place of the stream's, accepted at the next edge
+      if (c == aim_channel && cyc >= aim_from && stream_flits % 2 == 0) begin
+        w = aim_word;
+        aim_channel = -1;
+        aim_accept = cyc + 1;
+      end
+      if (chase_channel < 0 || c == chase_channel) begin
+        lane[28] = 1'b1;
+        lane[27:16] = w[11:0];
+        lane[15:0] = '0;
+        if (stream_hits[c]) begin
+          for (int p = 0; p < WORD_PIXELS; p++) begin
+            int h;
+            if (owner(w, p) != c) continue;
+            h = $urandom_range(0, 1);
+            if (model.upper_bound(c, w, p) + h > count_cap) h = 0;
+            lane[2*p +: 2] = h[1:0];
+          end
+        end
+      end
+      flit[32*c +: 32] = lane;
+    end
+    return flit;
+  endfunction
+
   // flits that the port must ignore: words 0..15 full of hits
   function automatic bit [127:0] make_poison_flit();
     bit [127:0] flit;
@@ -175,6 +232,10 @@
           inc_valid = 1'b1;
           inc_data = flit_q[0];
           drive_source = 1;
+        end else if (stream_enable) begin
+          inc_valid = 1'b1;
+          inc_data = make_stream_flit();
+          drive_source = 4;
         end else if (random_mode && $urandom_range(0, 1023) < send_rate) begin
           inc_valid = 1'b1;
           inc_data = make_random_flit();
@@ -237,6 +298,7 @@
   longint palette_accesses = 0;
   longint frame_palette_start = 0;
   longint frame_cycles_q [$];
+  longint frame_end_q [$];
   longint frame_unchecked_q [$];
   longint frame_ready_low_q [$];
   longint frame_palette_q [$];
@@ -404,6 +466,7 @@
     check_pixel(pixel_index, i, tile_data);
     if (i == FRAME_PIXELS - 1) begin
       frame_cycles_q.push_back(cyc - frame_start + 1);
+      frame_end_q.push_back(cyc);
       frame_unchecked_q.push_back(frame_unchecked);
       frame_ready_low_q.push_back(ready_low_in_frame);
       frame_palette_q.push_back(palette_accesses - frame_palette_start);
@@ -448,6 +511,7 @@
             fail($sformatf("inc_active rose %0d cycles after reset release", cyc - release_cyc));
         end
       end
+      if (credit_record && inc_credit === 1'b1) credit_at[cyc] = 1'b1;
       if (initial_left > 0) begin
         if (inc_credit !== 1'b1)
           fail($sformatf("initial credit %0d missing (cycle %0d after inc_active rose)",
@@ -473,6 +537,10 @@
             if (inc_data[32*c + 28]) race_accept[c * WORDS + int'(inc_data[32*c + 16 +: 12])] = cyc;
         end
         if (drive_source == 1) void'(flit_q.pop_front());
+        if (drive_source == 4) begin
+          stream_flits++;
+          chase_word++;
+        end
         if (drive_source == 3) fail("bench drove a poison flit while inc_active was high");
       end
       if (credits + outstanding > FLIT_SLOTS)
@@ -1052,7 +1120,6 @@
     send_enable = 1'b1;
 
     wait_frames(1);
-    $display("FIGURE frame_cycles %0d", frame_cycles_q[0]);
     expect_no_unchecked(0, 0);
 
     for (int c = 0; c < CHANNELS; c++) reg_write(ADDR_FACTOR + 16'(c), (c == 0) ? 32'hc0 : (c == 1) ? 32'h80 : (c == 2) ? 32'hf0 : 32'hff);
@@ -1073,6 +1140,27 @@
     quiesce();
     $display("workload: %0d flits, %0d frames, frame cycles %p, zero-credit cycles %0d",
              flits_accepted, frames_done, frame_cycles_q, zero_credit_cycles);
+
+    // the longest frame, and every frame after the first overlaps epochs of the reservation
+    begin
+      longint longest;
+      longest = 0;
+      for (longint f = 0; f < frames; f++) begin
+        int pending;
+        longint first;
+        if (frame_cycles_q[f] > longest) longest = frame_cycles_q[f];
+        first = frame_end_q[f] - frame_cycles_q[f] + 1;
+        pending = 0;
+        for (int c = 0; c < CHANNELS; c++) begin
+          foreach (model.epochs[c][k]) begin
+            if (model.epochs[c][k].s_hi < frame_end_q[f] && model.epochs[c][k].e_lo > first) pending++;
+          end
+        end
+        $display("workload: frame %0d, %0d cycles, %0d epochs pending in it", f, frame_cycles_q[f], pending);
+        if (f > 0 && pending == 0) fail($sformatf("no epoch pending during frame %0d", f));
+      end
+      $display("FIGURE frame_cycles %0d", longest);
+    end
   endtask
 
   task automatic test_sweep();
@@ -1146,6 +1234,7 @@
     ready_mode = READY_HIGH;
     wait_frames(1);
     expect_no_unchecked(0, 0);
+    sweep_under_load();
   endtask
 
   // increments aimed at the next word of each channel's sweep, one epoch per channel
@@ -1294,6 +1383,287 @@
     if (near < 12) fail("too few aimed increments where the order flips");
   endtask
 
+  // first cycle from 'from' to 'to' in which no credit came back
+  function automatic longint credit_gap(longint from, longint to);
+    for (longint t = from; t <= to; t++) if (!credit_at.exists(t)) return t;
+    return -1;
+  endfunction
+
+  function automatic int credits_between(longint from, longint to);
+    int n;
+    n = 0;
+    for (longint t = from; t < to; t++) if (credit_at.exists(t)) n++;
+    return n;
+  endfunction
+
+  // every credit back, so that none is still owed when the stream starts again
+  task automatic pause_stream(input longint at, output longint resumed);
+    longint limit;
+    while (cyc < at) @(posedge clk);
+    stream_enable = 1'b0;
+    limit = cyc + 400;
+    while (outstanding > 0 && cyc < limit) @(posedge clk);
+    if (outstanding > 0) fail("credits not returned in a pause of the stream");
+    stream_enable = 1'b1;
+    resumed = cyc;
+  endtask
+
+  task automatic wait_epoch_closed(input int c, input int n, input longint timeout);
+    longint limit;
+    limit = cyc + timeout;
+    while ((model.epochs[c].size() < n || model.epoch_open(c)) && cyc < limit) @(posedge clk);
+    if (model.epochs[c].size() < n || model.epoch_open(c)) fail($sformatf("epoch %0d of channel %0d did not end", n, c));
+  endtask
+
+  // sweeps under continuous increments, every flit that the credits allow from before each
+  // epoch's start to its end; +base_sweep stops the first one at the factor change
+  task automatic sweep_under_load();
+    localparam int PERIOD = 6002;
+    localparam int RIDE_PERIOD = 10000;
+    longint limit;
+    bit base_only;
+    longint start_lo [CHANNELS];
+    longint start_hi [CHANNELS];
+    longint switch_lo;
+    longint switch_hi;
+    longint gap [2];
+    longint resumed [2];
+    int n;
+    longint bound;
+    bit [31:0] value;
+    int status;
+    bit [31:0] rdata;
+    longint t_first;
+    longint t_lo;
+    longint t_hi;
+    int swept;
+    int last_old;
+    int first_new;
+    longint frame;
+    limit = 8000;
+    void'($value$plusargs("sweep_limit=%d", limit));
+    base_only = $test$plusargs("base_sweep");
+    for (int c = 0; c < CHANNELS; c++) program_codes(c, range_set(0, 31));
+    core_reset_pulse(4, 3.4);
+    wait_active();
+    ready_mode = READY_LOW;
+
+    // six in each pixel, in its owner's channel only
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int w = 0; w < WORDS; w++) begin
+        bit [127:0] flit;
+        for (int c = 0; c < CHANNELS; c++) begin
+          bit [15:0] hits;
+          hits = '0;
+          for (int p = 0; p < WORD_PIXELS; p++) if (owner(w, p) == c) hits[2*p +: 2] = 2'd3;
+          flit[32*c +: 32] = {3'b000, 1'b1, 12'(w), hits};
+        end
+        flit_q.push_back(flit);
+      end
+    end
+    send_enable = 1'b1;
+    quiesce();
+
+    // channel 0: the factor changes 'limit' cycles into the epoch, so that the counts read back
+    // show how far the sweep had come
+    count_cap = 31;
+    reg_write(ADDR_FACTOR, 32'h40);
+    reg_write(ADDR_FACTOR + 16'd1, 32'h80);
+    reg_write(ADDR_FACTOR + 16'd2, 32'h80);
+    poll_enable = 1'b1;
+    stream_rate = base_only ? 0 : 4;
+    stream_enable = 1'b1;
+    wait_cycles(300);
+    reg_write(ADDR_PERIOD, 32'(PERIOD));
+    start_lo[0] = model.expiry_lo(0);
+    start_hi[0] = model.expiry_hi(0);
+    stream_origin[0] = start_lo[0];
+    while (cyc < (start_lo[0] + start_hi[0]) / 2 + limit) @(posedge clk);
+    ring_access(1'b1, ADDR_FACTOR, 32'hff, 400, 1'b1, status, rdata, t_first, t_lo, t_hi);
+    if (status != ST_OK) fail("factor change did not complete");
+    else write_done(ADDR_FACTOR, 32'hff, t_first, t_lo, t_hi);
+    switch_lo = t_first;
+    switch_hi = t_hi;
+
+    if (base_only) begin
+      stream_enable = 1'b0;
+      wait_period_safe(0);
+      reg_write(ADDR_PERIOD, 32'd0);
+      wait_epoch_closed(0, 1, 60000);
+      reg_read(ADDR_SWEEP, value);
+      $display("sweep: SWEEP_CYCLES_0 = %0d with increments stopped at the factor change", value);
+    end else begin
+      // channel 1's first expiry comes about 300 cycles after channel 0's last write is due
+      while (cyc < start_hi[0] + 10700) @(posedge clk);
+      credit_record = 1'b1;
+      reg_write(ADDR_PERIOD + 16'd1, 32'(PERIOD));
+      start_lo[1] = model.expiry_lo(1);
+      start_hi[1] = model.expiry_hi(1);
+      stream_origin[1] = start_lo[1];
+      while (cyc < start_hi[0] + 2 * PERIOD + 1000) @(posedge clk);
+      wait_period_safe(0);
+      reg_write(ADDR_PERIOD, 32'd0);
+      wait_epoch_closed(0, 1, 8000);
+      reg_read(ADDR_SWEEP, value);
+      // from the epoch's first pending cycle to the write issue of word 4,095. SWEEP_CYCLES_0 counts
+      // from the first read issue, here the first reserved slot, which the count puts one or two
+      // cycles after the first pending cycle
+      $display("FIGURE eco_sweep_cycles %0d", value + 2);
+      $display("sweep: SWEEP_CYCLES_0 = %0d under continuous increments, epochs %0d", value,
+               model.epochs[0].size());
+      if (value != 32'd16382)
+        fail($sformatf("SWEEP_CYCLES_0 = %0d under continuous increments, expected 16382", value));
+
+      // channel 1: two epochs of one timer, two expiries dropped between them. Each epoch's first
+      // reserved pair takes two slots from the stream, which shows as the first cycle without a
+      // credit. The stream pauses before each expiry because credits still owed from earlier
+      // stalls would fill that gap.
+      stream_hits = 4'b1110;
+      pause_stream(start_lo[1] - 400, resumed[0]);
+      while (cyc < start_hi[1] + 200) @(posedge clk);
+      gap[0] = credit_gap(resumed[0] + 32, start_hi[1] + 100);
+      wait_epoch_closed(1, 1, 20000);
+      reg_read(ADDR_SWEEP + 16'd1, value);
+      $display("sweep: SWEEP_CYCLES_1 = %0d in the first epoch", value);
+      if (value != 32'd16382) fail($sformatf("SWEEP_CYCLES_1 = %0d in the first epoch, expected 16382", value));
+      stream_origin[1] = start_lo[1] + 3 * PERIOD;
+      pause_stream(start_lo[1] + 3 * PERIOD - 400, resumed[1]);
+      while (cyc < start_hi[1] + 3 * PERIOD + 200) @(posedge clk);
+      gap[1] = credit_gap(resumed[1] + 32, start_hi[1] + 3 * PERIOD + 100);
+      $display("sweep: first cycles without a credit %0d and %0d, %0d apart, expiries %0d apart",
+               gap[0], gap[1], gap[1] - gap[0], 3 * PERIOD);
+      for (int e = 0; e < 2; e++) begin
+        if (gap[e] < start_lo[1] + 3 * PERIOD * e)
+          fail($sformatf("increments not served in every slot before epoch %0d of channel 1", e + 1));
+      end
+      if (gap[1] - gap[0] != 3 * PERIOD)
+        fail($sformatf("reserved slots of two epochs %0d cycles apart, their expiries %0d", gap[1] - gap[0], 3 * PERIOD));
+      begin
+        n = credits_between(gap[0] + 64, gap[0] + 64 + 8 * 1900);
+        $display("sweep: %0d credits in %0d cycles of the first epoch", n, 8 * 1900);
+        if (n != 6 * 1900) fail($sformatf("%0d credits in %0d cycles of an epoch, expected six in eight", n, 8 * 1900));
+        n = credits_between(resumed[0] + 32, gap[0]);
+        if (n != gap[0] - resumed[0] - 32)
+          fail($sformatf("%0d credits in the %0d cycles before the epoch", n, gap[0] - resumed[0] - 32));
+      end
+
+      // In the second epoch, single increments go to the word that the sweep takes in reserved
+      // pair j (word 2j, the j-th pair after the first gap), each earlier than the one before. One
+      // that the sweep meets in flight, or that merges into the sweep's entry and leaves a slot to
+      // the sweep, puts the sweep a word ahead. It then cannot use the next bank 0 reserved slot,
+      // which goes to the stream, and from there on every pair's missing credits come a cycle later.
+      begin
+        longint pair [14];
+        longint accepted [14];
+        longint previous;
+        int moves;
+        string text;
+        for (int m = 0; m < 14; m++) begin
+          pair[m] = 64 + 48 * m;
+          while (cyc < gap[1] + 8 * pair[m] - (2 + 2 * m) - 2) @(posedge clk);
+          aim_word = int'(2 * pair[m]);
+          aim_from = gap[1] + 8 * pair[m] - (2 + 2 * m);
+          aim_channel = 1;
+          while (aim_channel >= 0 && cyc < aim_from + 1000) @(posedge clk);
+          if (aim_channel >= 0) fail("stream stopped before an aimed increment");
+          aim_channel = -1;
+          accepted[m] = aim_accept;
+        end
+        wait_period_safe(1);
+        reg_write(ADDR_PERIOD + 16'd1, 32'd0);
+        wait_epoch_closed(1, 2, 20000);
+        reg_read(ADDR_SWEEP + 16'd1, value);
+        $display("sweep: SWEEP_CYCLES_1 = %0d in the second epoch", value);
+        if (value != 32'd16382) fail($sformatf("SWEEP_CYCLES_1 = %0d in the second epoch, expected 16382", value));
+        n = credits_between(gap[1] + 64, gap[1] + 64 + 8 * 1900);
+        if (n != 6 * 1900) fail($sformatf("%0d credits in %0d cycles of the second epoch, expected six in eight", n, 8 * 1900));
+        previous = 0;
+        moves = 0;
+        text = "";
+        for (longint k = 1; k < 2000; k++) begin
+          longint at;
+          bit aimed;
+          at = credit_gap(gap[1] + 8 * k - 2, gap[1] + 8 * k + 6) - gap[1] - 8 * k;
+          if (at == previous) continue;
+          aimed = 1'b0;
+          foreach (pair[m]) if (k >= pair[m] && k <= pair[m] + 8) aimed = 1'b1;
+          if (!aimed) fail($sformatf("credit gap of reserved pair %0d moved from %0d to %0d with no increment aimed at it", k, previous, at));
+          text = {text, $sformatf(" pair %0d: %0d to %0d;", k, previous, at)};
+          previous = at;
+          moves++;
+        end
+        text = {text, " leads"};
+        foreach (pair[m]) text = {text, $sformatf(" %0d", gap[1] + 8 * pair[m] - accepted[m])};
+        $display("sweep: second epoch, credit gaps moved at%s", text);
+        if (moves == 0) fail("no aimed increment put the sweep ahead, or its unusable reserved slot did not go to the stream");
+      end
+      credit_record = 1'b0;
+
+      // channel 2: the stream overtakes the sweep from word 0 and the sweep merges into its entries,
+      // so the reserved slots that the sweep cannot use go to increments
+      reg_write(ADDR_PERIOD + 16'd2, 32'(RIDE_PERIOD));
+      start_lo[2] = model.expiry_lo(2);
+      start_hi[2] = model.expiry_hi(2);
+      stream_origin[2] = start_lo[2];
+      while (cyc < start_hi[2] + 4) @(posedge clk);
+      chase_word = 0;
+      chase_channel = 2;
+      wait_epoch_closed(2, 1, 20000);
+      stream_enable = 1'b0;
+      chase_channel = -1;
+      wait_period_safe(2);
+      reg_write(ADDR_PERIOD + 16'd2, 32'd0);
+      reg_read(ADDR_SWEEP + 16'd2, value);
+      bound = 4100 + 3 * (start_hi[2] + 4 - start_lo[2]) + 32;
+      $display("sweep: SWEEP_CYCLES_2 = %0d with the sweep merging into the increments, bound %0d", value, bound);
+      if (value > bound) fail($sformatf("SWEEP_CYCLES_2 = %0d behind a stream of increments, expected at most %0d", value, bound));
+    end
+
+    stream_enable = 1'b0;
+    quiesce();
+    stop_polling();
+    frame = frames_done + (base_only ? 1 : 0);
+    ready_mode = READY_HIGH;
+    wait_frames(frame + 1);
+    expect_no_unchecked(int'(frame), 0);
+
+    // words of channel 0 decayed before the factor change read 1 or 2, later ones 5 or 6. The
+    // first frame takes its first words from readout's buffers, fetched before the sweep.
+    swept = 0;
+    last_old = -1;
+    first_new = WORDS;
+    for (int w = base_only ? 0 : 8; w < WORDS; w++) begin
+      for (int p = 0; p < WORD_PIXELS; p++) begin
+        int seen;
+        if (owner(w, p) != 0) continue;
+        seen = seen_count[0][w * 8 + p];
+        if (seen == 1 || seen == 2) begin
+          last_old = w;
+        end else if (seen == 5 || seen == 6) begin
+          if (first_new == WORDS) first_new = w;
+        end else begin
+          fail($sformatf("channel 0 word %0d pixel %0d reads %0d after the sweep", w, p, seen));
+        end
+      end
+    end
+    swept = first_new;
+    if (last_old >= first_new) fail($sformatf("channel 0 words %0d and %0d decayed out of order", first_new, last_old));
+    $display("sweep: channel 0 swept %0d words in the %0d cycles to the factor change (%0d..%0d after the expiry at %0d..%0d)",
+             swept, limit, switch_lo - start_hi[0], switch_hi - start_lo[0], start_lo[0], start_hi[0]);
+    if (base_only) begin
+      $display("FIGURE base_sweep_words_at_limit %0d", swept);
+      $display("FIGURE base_sweep_limit_cycles %0d", limit);
+    end else begin
+      longint fewest;
+      longint most;
+      // two words in each eight cycles from the first reserved slot
+      fewest = 2 * ((switch_lo - start_hi[0] - 3) / 8) - 2;
+      most = 2 * ((switch_hi - start_lo[0]) / 8) + 4;
+      if (swept < fewest || swept > most)
+        fail($sformatf("%0d words swept before the factor change, expected %0d to %0d", swept, fewest, most));
+    end
+  endtask
+
   task automatic test_palette_ring();
     longint stall_at;
     int writes;
diff -ruN base/tb/ref_model.sv eco1/tb/ref_model.sv
--- base/tb/ref_model.sv
+++ eco1/tb/ref_model.sv
@@ -349,9 +349,10 @@
       end else if (addr >= ADDR_FACTOR && addr < ADDR_FACTOR + 4) begin
         c = int'(addr - ADDR_FACTOR);
         v.value = {24'd0, data[7:0]};
+        // words of an epoch that the write meets may take either factor
         for (int k = 0; k < epochs[c].size(); k++) begin
           if (epochs[c][k].s_lo <= hi && epochs[c][k].e_hi >= lo)
-            fail($sformatf("bench: FACTOR_%0d written during an epoch", c));
+            epochs[c][k].factors[data[7:0]] = 1'b1;
         end
         insert_version(factor_versions[c], v);
       end else if (addr >= ADDR_PERIOD && addr < ADDR_PERIOD + 4) begin
