diff -ruN eco2/rtl/bank_sched.sv eco3/rtl/bank_sched.sv
--- eco2/rtl/bank_sched.sv
+++ eco3/rtl/bank_sched.sv
@@ -8,6 +8,7 @@
   input  logic             sram_rst_n,
   input  logic             slot_open,
   input  logic             slot_bank,
+  input  logic [1:0]       reserve_period,
   input  logic             store_ready,
   input  logic [10:0]      clear_row,
   input  logic [27:0]      period,
@@ -110,6 +111,7 @@
     .slot_open         (slot_open),
     .slot_bank         (slot_bank),
     .epoch_pending     (epoch_pending),
+    .reserve_period    (reserve_period),
     .increment_request (increment_request),
     .readout_request   (readout_request),
     .sweep_request     (sweep_request),
diff -ruN eco2/rtl/config_regs.sv eco3/rtl/config_regs.sv
--- eco2/rtl/config_regs.sv
+++ eco3/rtl/config_regs.sv
@@ -19,6 +19,7 @@
   output logic [31:0]  factor,
   output logic [111:0] period,
   output logic [3:0]   period_write,
+  output logic [1:0]   reserve_period,
   input  logic [3:0]   expiry_drop,
   input  logic [3:0]   epoch_pending,
   input  logic [63:0]  sweep_cycles,
@@ -140,6 +141,17 @@
     end
   end
 
+  // Reservation period, on the free-running clock with a load enable rather than behind the
+  // settings' gate, so that spare flops on the core clock's leaves can hold it.
+  logic [1:0] reserve_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      reserve_q <= 2'd0;
+    else if (access_start & access_write & hit_priority)
+      reserve_q <= access_wdata[9:8];
+  end
+
   // read data
   logic [31:0] status;
   logic [31:0] register_rdata;
@@ -164,9 +176,10 @@
 
   // registers answer at once, palettes when the compositor returns
   assign access_done = (access_start & ~hit_palette) | palette_done;
-  assign access_rdata = register_rdata;
+  assign access_rdata = register_rdata | {22'd0, hit_priority ? reserve_q : 2'd0, 8'd0};
 
   assign priority_order = priority_q;
+  assign reserve_period = reserve_q;
   assign factor = {factor_q[3], factor_q[2], factor_q[1], factor_q[0]};
   assign period = {period_q[3], period_q[2], period_q[1], period_q[0]};
   assign period_write = period_write_q;
diff -ruN eco2/rtl/count_store.sv eco3/rtl/count_store.sv
--- eco2/rtl/count_store.sv
+++ eco3/rtl/count_store.sv
@@ -15,6 +15,7 @@
   input  logic [31:0]  factor,
   input  logic [111:0] period,
   input  logic [3:0]   period_write,
+  input  logic [1:0]   reserve_period,
   input  logic [47:0]  fetch_addr,      // channel c at [12c+11:12c]
   input  logic [3:0]   fetch_req,
   output logic [3:0]   fetch_grant,
@@ -137,6 +138,7 @@
       .sram_rst_n    (sram_rst_n),
       .slot_open     (slot_open),
       .slot_bank     (slot_bank),
+      .reserve_period (reserve_period),
       .store_ready   (store_ready),
       .clear_row     (clear_row),
       .period        (period[28*c+27:28*c]),
diff -ruN eco2/rtl/pdc_slice.sv eco3/rtl/pdc_slice.sv
--- eco2/rtl/pdc_slice.sv
+++ eco3/rtl/pdc_slice.sv
@@ -65,6 +65,7 @@
   logic [3:0]   epoch_pending;
   logic [63:0]  sweep_cycles;
   logic [3:0]   saturation;
+  logic [1:0]   reserve_period;
 
   count_store #(
     .LOW_POWER (LOW_POWER),
@@ -83,6 +84,7 @@
     .factor        (factor),
     .period        (period),
     .period_write  (period_write),
+    .reserve_period (reserve_period),
     .fetch_addr    (fetch_addr),
     .fetch_req     (fetch_req),
     .fetch_grant   (fetch_grant),
@@ -249,6 +251,7 @@
     .factor          (factor),
     .period          (period),
     .period_write    (period_write),
+    .reserve_period  (reserve_period),
     .expiry_drop     (expiry_drop),
     .epoch_pending   (epoch_pending),
     .sweep_cycles    (sweep_cycles),
diff -ruN eco2/rtl/slot_arbiter.sv eco3/rtl/slot_arbiter.sv
--- eco2/rtl/slot_arbiter.sv
+++ eco3/rtl/slot_arbiter.sv
@@ -4,6 +4,7 @@
   input  logic slot_open,
   input  logic slot_bank,
   input  logic epoch_pending,
+  input  logic [1:0] reserve_period,
   input  logic increment_request,
   input  logic readout_request,
   input  logic sweep_request,
@@ -12,22 +13,32 @@
   (* keep *) output logic grant_sweep
 );
 
-  logic [1:0] window;
+  logic [2:0] window;
+  logic       window_match;
   logic       reserved;
   logic       sweep_first;
 
-  // one read slot in four of each bank, bank 1's right after bank 0's
+  // one read slot in four, two or eight of each bank, bank 1's right after bank 0's
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      window <= 2'd0;
+      window <= 3'd0;
     end else if (!epoch_pending) begin
-      window <= 2'd0;
+      window <= 3'd0;
     end else if (slot_open & slot_bank) begin
-      window <= window + 2'd1;
+      window <= window + 3'd1;
     end
   end
 
-  assign reserved = epoch_pending & slot_open & (window == 2'd1);
+  always_comb begin
+    case (reserve_period)
+      2'd0: window_match = window[1:0] == 2'd1;
+      2'd1: window_match = window[0];
+      2'd2: window_match = window == 3'd1;
+      default: window_match = 1'b0;
+    endcase
+  end
+
+  assign reserved = epoch_pending & slot_open & window_match;
   assign sweep_first = reserved & sweep_request;
 
   // sweep first in a reserved slot, else strict priority
diff -ruN eco2/tb/pdc_slice_tb.sv eco3/tb/pdc_slice_tb.sv
--- eco2/tb/pdc_slice_tb.sv
+++ eco3/tb/pdc_slice_tb.sv
@@ -134,6 +134,7 @@
   bit stream_enable = 1'b0;
   bit [CHANNELS-1:0] stream_hits = '0;
   longint stream_origin [CHANNELS] = '{-1, -1, -1, -1};
+  longint stream_base [CHANNELS] = '{0, 0, 0, 0};
   int stream_rate = 4;
   int chase_channel = -1;
   longint chase_word = 0;
@@ -144,6 +145,7 @@
   longint aim_accept = -1;
   bit credit_record = 1'b0;
   bit credit_at [longint];
+  int eco_sweep_cycles = 0;
 
   function automatic bit [127:0] make_random_flit();
     bit [127:0] flit;
@@ -183,8 +185,8 @@
       if (c == chase_channel) begin
         w = int'(chase_word % WORDS);
       end else begin
-        ahead = (stream_origin[c] >= 0 && stream_rate > 0 && cyc > stream_origin[c]) ?
-                (cyc - stream_origin[c]) / stream_rate : 0;
+        ahead = stream_base[c] + ((stream_origin[c] >= 0 && stream_rate > 0 && cyc > stream_origin[c]) ?
+                                  (cyc - stream_origin[c]) / stream_rate : 0);
         w = int'((2 * ((ahead + 1536) / 2) + stream_flits % 1024) % WORDS);
       end
       // one even word in place of the stream's, accepted at the next edge
@@ -1241,6 +1243,7 @@
     wait_frames(1);
     expect_no_unchecked(0, 0);
     sweep_under_load();
+    if (!$test$plusargs("base_sweep")) sweep_by_reserve();
   endtask
 
   // increments aimed at the next word of each channel's sweep, one epoch per channel
@@ -1514,6 +1517,7 @@
       // from the epoch's first pending cycle to the write issue of word 4,095. SWEEP_CYCLES_0 counts
       // from the first read issue, here the first reserved slot, which the count puts one or two
       // cycles after the first pending cycle
+      eco_sweep_cycles = int'(value) + 2;
       $display("FIGURE eco_sweep_cycles %0d", value + 2);
       $display("sweep: SWEEP_CYCLES_0 = %0d under continuous increments, epochs %0d", value,
                model.epochs[0].size());
@@ -1670,6 +1674,525 @@
     end
   endtask
 
+  // RESERVE: the sweep's reserved read slots by setting
+
+  localparam int RESERVE_TIMER = 1200;
+  localparam int CREDIT_LAG_MAX = 40;
+
+  typedef struct {
+    longint lo;
+    longint hi;
+    int setting;
+  } reserve_change_t;
+
+  int credit_lag_lo = 0;
+  int credit_lag_hi = CREDIT_LAG_MAX;
+  int off_prior [FRAME_PIXELS];
+
+  function automatic int reserve_period(int setting);
+    case (setting)
+      0: return 4;
+      1: return 2;
+      2: return 8;
+      default: return 0;
+    endcase
+  endfunction
+
+  // pair 1 is the first pair of slots with the window count at 1
+  function automatic bit reserve_match(int setting, longint pair);
+    int count;
+    count = int'(((pair % 8) + 8) % 8);
+    case (setting)
+      0: return count % 4 == 1;
+      1: return count % 2 == 1;
+      2: return count == 1;
+      default: return 1'b0;
+    endcase
+  endfunction
+
+  function automatic bit [31:0] reserve_word(int setting);
+    return {22'd0, 2'(setting), 8'he4};
+  endfunction
+
+  task automatic write_reserve(input int setting, output longint lo, output longint hi);
+    int status;
+    bit [31:0] rdata;
+    longint t_first;
+    longint t_lo;
+    longint t_hi;
+    ring_access(1'b1, ADDR_PRIORITY, reserve_word(setting), 400, 1'b1, status, rdata, t_first, t_lo, t_hi);
+    lo = t_first;
+    hi = t_hi;
+    if (status != ST_OK) fail($sformatf("PRIORITY write of RESERVE %0d did not complete", setting));
+    else write_done(ADDR_PRIORITY, reserve_word(setting), t_first, t_lo, t_hi);
+  endtask
+
+  // the stream's estimate of the sweep goes on from where it stands at a new pace
+  function automatic void pace_stream(int c, int rate);
+    if (stream_origin[c] >= 0 && stream_rate > 0 && cyc > stream_origin[c])
+      stream_base[c] += (cyc - stream_origin[c]) / stream_rate;
+    stream_origin[c] = cyc;
+    stream_rate = rate;
+  endfunction
+
+  // Read slots from 'from' to 'to', in credit cycles counted from g0, the first slot of the sweep.
+  // Slots before 'cutoff' are decided under 'earlier', the rest under 'later'. The stream
+  // alternates banks, so an increment can take a slot only when the bank of the queue's head
+  // ('head') matches, and a slot that no increment takes shows as a missing credit.
+  function automatic void expected_slots(longint g0, longint from, longint to, longint cutoff, int earlier,
+                                         int later, inout int next, inout int head, inout longint last_step,
+                                         ref bit missing [longint]);
+    for (longint x = from; x < to; x++) begin
+      int bank;
+      bit reserved;
+      bank = int'((x - g0) & 1);
+      reserved = reserve_match((x < cutoff) ? earlier : later, ((x - g0) >>> 1) + 1);
+      if (next < WORDS && next % 2 == bank && (reserved || head != bank)) begin
+        next++;
+        last_step = x;
+        missing[x] = 1'b1;
+      end else if (head == bank) begin
+        head = 1 - head;
+      end else begin
+        missing[x] = 1'b1;
+      end
+    end
+  endfunction
+
+  function automatic longint first_difference(ref bit seen [longint], ref bit taken [longint],
+                                              input longint from, input longint to);
+    for (longint x = from; x < to; x++) if (seen.exists(x) != taken.exists(x)) return x;
+    return -1;
+  endfunction
+
+  // Each read slot that the sweep takes from the stream shows as a cycle without a credit, a
+  // fixed lag later. The missing credits must be exactly the slots of the sweep under the
+  // settings, each write switching at a single slot inside its window.
+  function automatic bit check_reserved_slots(string name, longint from, longint to, int first,
+                                              reserve_change_t changes [$], output longint g0, output longint last,
+                                              output longint cut_lo [$], output longint cut_hi [$]);
+    bit seen [longint];
+    bit missing [longint];
+    int next;
+    int head;
+    int setting;
+    longint split;
+    longint differ;
+    string text;
+    g0 = -1;
+    last = -1;
+    cut_lo.delete();
+    cut_hi.delete();
+    for (longint x = from; x < to; x++) begin
+      if (!credit_at.exists(x)) begin
+        seen[x] = 1'b1;
+        if (g0 < 0) g0 = x;
+      end
+    end
+    if (g0 < 0) begin
+      fail($sformatf("%s: the sweep took no read slot from the stream", name));
+      return 1'b0;
+    end
+
+    next = 0;
+    head = 0;
+    setting = first;
+    split = (changes.size() > 0) ? changes[0].lo : to;
+    expected_slots(g0, g0, split, to, setting, setting, next, head, last, missing);
+    differ = first_difference(seen, missing, from, split);
+    if (differ >= 0) begin
+      fail($sformatf("%s: %s in cycle %0d, %0d cycles after the first missing one, under RESERVE %0d", name,
+                     seen.exists(differ) ? string'("no credit") : string'("a credit not expected"), differ,
+                     differ - g0, setting));
+      return 1'b0;
+    end
+
+    text = "";
+    foreach (changes[k]) begin
+      longint span_end;
+      bit found;
+      longint horizon;
+      int found_next;
+      int found_head;
+      longint found_last;
+      span_end = (k + 1 < changes.size()) ? changes[k + 1].lo : to;
+      if (changes[k].hi + 1 >= span_end) begin
+        fail($sformatf("%s: PRIORITY writes %0d and %0d too close to tell apart", name, k, k + 1));
+        return 1'b0;
+      end
+      // until the sweep's first slot every slot went to an increment
+      if (changes[k].lo < g0) head = int'((changes[k].lo - g0) & 1);
+
+      // every switch cycle in the window that explains the missing credits up to a short horizon
+      horizon = changes[k].hi + 65;
+      if (horizon > span_end) horizon = span_end;
+      found = 1'b0;
+      for (longint cut = changes[k].lo; cut <= changes[k].hi + 1; cut++) begin
+        bit trial [longint];
+        int trial_next;
+        int trial_head;
+        longint trial_last;
+        trial_next = next;
+        trial_head = head;
+        trial_last = last;
+        expected_slots(g0, changes[k].lo, horizon, cut, setting, changes[k].setting, trial_next, trial_head,
+                       trial_last, trial);
+        if (first_difference(seen, trial, changes[k].lo, horizon) < 0) begin
+          if (!found) begin
+            cut_lo.push_back(cut);
+            cut_hi.push_back(cut);
+            found_next = trial_next;
+            found_head = trial_head;
+            found_last = trial_last;
+          end
+          found = 1'b1;
+          cut_hi[k] = cut;
+        end
+      end
+      if (!found) begin
+        fail($sformatf("%s: reserved slots after the write of RESERVE %0d (cycles %0d..%0d) fit no single switch from %0d",
+                       name, changes[k].setting, changes[k].lo, changes[k].hi, setting));
+        return 1'b0;
+      end
+      next = found_next;
+      head = found_head;
+      last = found_last;
+      expected_slots(g0, horizon, span_end, horizon, changes[k].setting, changes[k].setting, next, head, last, missing);
+      differ = first_difference(seen, missing, horizon, span_end);
+      if (differ >= 0) begin
+        fail($sformatf("%s: %s in cycle %0d, %0d cycles after the first missing one, under RESERVE %0d", name,
+                       seen.exists(differ) ? string'("no credit") : string'("a credit not expected"), differ,
+                       differ - g0, changes[k].setting));
+        return 1'b0;
+      end
+      text = {text, $sformatf(" %0d to %0d at %0d..%0d (window %0d..%0d);", setting, changes[k].setting,
+                              cut_lo[k] - g0, cut_hi[k] - g0, changes[k].lo - g0, changes[k].hi - g0)};
+      setting = changes[k].setting;
+    end
+    if (next != WORDS) begin
+      fail($sformatf("%s: the sweep took %0d slots, expected %0d", name, next, WORDS));
+      return 1'b0;
+    end
+    if (text != "") $display("sweep: %s, switches (cycles after the first missing credit)%s", name, text);
+    return 1'b1;
+  endfunction
+
+  // One epoch of channel c under continuous increments, begun under 'first' and changed by
+  // PRIORITY writes the given cycles after the expiry. 'factor_then' is written to FACTOR_c just
+  // before the first change.
+  task automatic reserve_epoch(input string name, input int c, input int first, input int change_at [$],
+                               input int change_to [$], input int factor_then, output int sweep);
+    longint lo;
+    longint hi;
+    longint start_lo;
+    longint start_hi;
+    longint resumed;
+    longint g0;
+    longint last;
+    longint done;
+    longint cut_lo [$];
+    longint cut_hi [$];
+    int epochs_before;
+    bit [31:0] value;
+    reserve_change_t changes [$];
+
+    write_reserve(first, lo, hi);
+    credit_at.delete();
+    credit_record = 1'b1;
+    epochs_before = model.epochs[c].size();
+    reg_write(ADDR_PERIOD + 16'(c), 32'(RESERVE_TIMER));
+    start_lo = model.expiry_lo(c);
+    start_hi = model.expiry_hi(c);
+    pause_stream(start_lo - 400, resumed);
+    stream_base[c] = 0;
+    stream_origin[c] = start_lo;
+    stream_rate = reserve_period(first);
+    while (cyc < start_hi + 4) @(posedge clk);
+    wait_period_safe(c);
+    reg_write(ADDR_PERIOD + 16'(c), 32'd0);
+
+    foreach (change_at[k]) begin
+      reserve_change_t change;
+      while (cyc < start_hi + change_at[k]) @(posedge clk);
+      if (k == 0 && factor_then >= 0) reg_write(ADDR_FACTOR + 16'(c), 32'(factor_then));
+      write_reserve(change_to[k], lo, hi);
+      pace_stream(c, reserve_period(change_to[k]));
+      change.lo = lo + credit_lag_lo;
+      change.hi = hi + credit_lag_hi;
+      change.setting = change_to[k];
+      changes.push_back(change);
+    end
+    wait_epoch_closed(c, epochs_before + 1, 80000);
+    wait_cycles(64);
+    done = cyc;
+    credit_record = 1'b0;
+    reg_read(ADDR_SWEEP + 16'(c), value);
+    sweep = int'(value);
+    $display("sweep: %s, SWEEP_CYCLES_%0d = %0d", name, c, sweep);
+
+    if (first == 3 && changes.size() > 0) begin
+      int missing;
+      missing = int'(changes[0].lo - resumed - 32) - credits_between(resumed + 32, changes[0].lo);
+      $display("FIGURE eco3_off_slots_taken %0d", missing);
+      if (missing != 0) fail($sformatf("%s: the sweep took %0d read slots from the stream under RESERVE 3", name, missing));
+    end
+    if (!check_reserved_slots(name, resumed + 32, done, first, changes, g0, last, cut_lo, cut_hi)) return;
+    if (g0 < start_lo) fail($sformatf("%s: increments not served in every slot before the epoch", name));
+    if (sweep != int'(last - g0) + 5)
+      fail($sformatf("%s: SWEEP_CYCLES_%0d = %0d, the slots taken give %0d", name, c, sweep, last - g0 + 5));
+
+    // the lag from slot to credit, from the first reserved slot one or two cycles into the epoch
+    if (first != 3) begin
+      if (g0 - start_hi - 2 > credit_lag_lo) credit_lag_lo = int'(g0 - start_hi - 2);
+      if (g0 - start_lo - 1 < credit_lag_hi) credit_lag_hi = int'(g0 - start_lo - 1);
+      $display("sweep: %s, first missing credit %0d..%0d cycles after the expiry, credit lag %0d..%0d",
+               name, g0 - start_hi, g0 - start_lo, credit_lag_lo, credit_lag_hi);
+      if (credit_lag_lo > credit_lag_hi) fail($sformatf("%s: first reserved slot out of step with the epoch's start", name));
+    end
+  endtask
+
+  // Writes of 3 at each phase of the reserved pairs under 1, each with its last byte at a ring edge
+  // of one alignment, so that the core starts it a fixed number of cycles after that edge. The
+  // switch to strict priority seen in the credits must then lie the same number of cycles after
+  // that edge in every phase.
+  task automatic reserve_phase_epoch(input int c);
+    localparam int TRIALS = 8;
+    longint lo;
+    longint hi;
+    longint start_lo;
+    longint start_hi;
+    longint resumed;
+    longint anchor;
+    longint g0;
+    longint last;
+    longint done;
+    longint cut_lo [$];
+    longint cut_hi [$];
+    longint first [TRIALS];
+    int trial_change [TRIALS];
+    longint common_lo;
+    longint common_hi;
+    bit [3:0] phases;
+    int epochs_before;
+    real alignment;
+    bit [31:0] value;
+    reserve_change_t change;
+    reserve_change_t changes [$];
+    string text;
+
+    write_reserve(3, lo, hi);
+    credit_at.delete();
+    credit_record = 1'b1;
+    epochs_before = model.epochs[c].size();
+    reg_write(ADDR_PERIOD + 16'(c), 32'(RESERVE_TIMER));
+    start_lo = model.expiry_lo(c);
+    start_hi = model.expiry_hi(c);
+    pause_stream(start_lo - 400, resumed);
+    stream_base[c] = 0;
+    stream_origin[c] = start_lo;
+    stream_rate = 0;
+    while (cyc < start_hi + 4) @(posedge clk);
+    wait_period_safe(c);
+    reg_write(ADDR_PERIOD + 16'(c), 32'd0);
+    stop_polling();
+
+    // the first reserved slot under 1 marks the phase of the pairs
+    write_reserve(1, lo, hi);
+    pace_stream(c, 2);
+    change.lo = lo + credit_lag_lo;
+    change.hi = hi + credit_lag_hi;
+    change.setting = 1;
+    changes.push_back(change);
+    wait_cycles(100);
+    anchor = -1;
+    for (longint x = hi; x < cyc - 2 && anchor < 0; x++) if (!credit_at.exists(x)) anchor = x;
+    if (anchor < 0) begin
+      fail("RESERVE 1 after 3 took no slot within 100 cycles");
+      return;
+    end
+
+    alignment = safe_alignment();
+    for (int j = 0; j < TRIALS; j++) begin
+      realtime last_byte;
+      real best;
+      int status;
+      bit [31:0] rdata;
+      longint t_first;
+      longint t_lo;
+      longint t_hi;
+      last_byte = -1.0;
+      best = 0.75;
+      for (int k = 16; k < 140; k++) begin
+        realtime t;
+        real off;
+        t = ring_rise + RING_PERIOD * real'(k);
+        off = edge_offset(t) - alignment;
+        if (off < 0.0) off = -off;
+        if (off < best && (edge_index(t) - anchor) % 4 == j % 4) begin
+          best = off;
+          last_byte = t;
+        end
+      end
+      if (last_byte < 0.0) begin
+        fail("no ring edge of the wanted alignment and phase");
+        return;
+      end
+      first[j] = edge_index(last_byte);
+      #(last_byte - 374.0 - $realtime);
+      ring_access(1'b1, ADDR_PRIORITY, reserve_word(3), 1, 1'b0, status, rdata, t_first, t_lo, t_hi);
+      if (status != ST_OK) begin
+        fail("aligned PRIORITY write not answered");
+        return;
+      end
+      if (t_lo != first[j] - 1) fail($sformatf("aligned PRIORITY write off: last byte at %0d, wanted %0d", t_lo, first[j] - 1));
+      write_done(ADDR_PRIORITY, reserve_word(3), t_first, t_lo, t_hi);
+      pace_stream(c, 0);
+      change.lo = t_first + credit_lag_lo;
+      change.hi = t_hi + credit_lag_hi;
+      change.setting = 3;
+      trial_change[j] = changes.size();
+      changes.push_back(change);
+      wait_cycles(40);
+      write_reserve(1, lo, hi);
+      pace_stream(c, 2);
+      change.lo = lo + credit_lag_lo;
+      change.hi = hi + credit_lag_hi;
+      change.setting = 1;
+      changes.push_back(change);
+      wait_cycles(60);
+    end
+
+    poll_enable = 1'b1;
+    wait_epoch_closed(c, epochs_before + 1, 40000);
+    wait_cycles(64);
+    done = cyc;
+    credit_record = 1'b0;
+    reg_read(ADDR_SWEEP + 16'(c), value);
+    $display("sweep: RESERVE 3 at each phase, SWEEP_CYCLES_%0d = %0d", c, value);
+    if (!check_reserved_slots("RESERVE 3 at each phase", resumed + 32, done, 3, changes, g0, last, cut_lo, cut_hi)) return;
+    if (value != 32'(last - g0 + 5))
+      fail($sformatf("SWEEP_CYCLES_%0d = %0d, the slots taken give %0d", c, value, last - g0 + 5));
+
+    common_lo = -1000;
+    common_hi = 1000;
+    phases = '0;
+    text = "";
+    for (int j = 0; j < TRIALS; j++) begin
+      longint lo_j;
+      longint hi_j;
+      lo_j = cut_lo[trial_change[j]] - first[j];
+      hi_j = cut_hi[trial_change[j]] - first[j];
+      if (lo_j > common_lo) common_lo = lo_j;
+      if (hi_j < common_hi) common_hi = hi_j;
+      phases[(first[j] - anchor) % 4] = 1'b1;
+      text = {text, $sformatf(" %0d:%0d..%0d", (first[j] - anchor) % 4, lo_j, hi_j)};
+    end
+    $display("sweep: writes of 3, phase:switch after the last byte%s, common %0d..%0d", text, common_lo, common_hi);
+    if (phases != 4'hf) fail($sformatf("aligned writes of 3 covered phases %04b of the reserved pairs", phases));
+    if (common_lo > common_hi) fail("a write of 3 takes effect a different number of cycles after its last byte in different phases");
+  endtask
+
+  // Channel 3 sweeps at each period, channel 2 under RESERVE 3 and then every second, and
+  // PRIORITY writes change the period in mid-epoch.
+  task automatic sweep_by_reserve();
+    int sweep;
+    int bound;
+    int settings [2] = '{1, 2};
+    int informative;
+    int swept_words;
+    longint frame;
+    int none [$];
+    int change_at [$];
+    int change_to [$];
+
+    for (int i = 0; i < FRAME_PIXELS; i++) off_prior[i] = seen_count[2][i];
+    ready_mode = READY_LOW;
+    stream_hits = 4'b1000;
+    count_cap = 31;
+    poll_enable = 1'b1;
+    stream_enable = 1'b1;
+    wait_cycles(300);
+
+    // each period alone; every fourth is channel 0's sweep above
+    $display("FIGURE eco3_sweep_cycles_every4 %0d", eco_sweep_cycles);
+    if (eco_sweep_cycles > 4096 * 4 + 5)
+      fail($sformatf("sweep of %0d cycles under RESERVE 0, above its bound of %0d", eco_sweep_cycles, 4096 * 4 + 5));
+    foreach (settings[k]) begin
+      int period;
+      period = reserve_period(settings[k]);
+      reserve_epoch($sformatf("RESERVE %0d", settings[k]), 3, settings[k], none, none, -1, sweep);
+      bound = 4096 * period + 5;
+      $display("FIGURE eco3_sweep_cycles_every%0d %0d", period, sweep + 2);
+      if (sweep + 2 > bound)
+        fail($sformatf("sweep of %0d cycles under RESERVE %0d, above its bound of %0d", sweep + 2, settings[k], bound));
+      if (sweep != 4094 * period + 6)
+        fail($sformatf("SWEEP_CYCLES_3 = %0d under RESERVE %0d, expected %0d", sweep, settings[k], 4094 * period + 6));
+    end
+
+    // none: the factor changes from 0 to 255 before the write of 1, so a word swept under 3 reads 0
+    reg_write(ADDR_FACTOR + 16'd2, 32'd0);
+    change_at = '{4000};
+    change_to = '{1};
+    reserve_epoch("RESERVE 3 then 1", 2, 3, change_at, change_to, 255, sweep);
+    if (sweep != 4094 * 2 + 6)
+      fail($sformatf("SWEEP_CYCLES_2 = %0d after RESERVE 3 then 1, expected %0d", sweep, 4094 * 2 + 6));
+
+    // one period change in mid-epoch each way, then a run of changes
+    change_at = '{1500};
+    change_to = '{2};
+    reserve_epoch("RESERVE 1 to 2", 3, 1, change_at, change_to, -1, sweep);
+    bound = 4096 * 8 + 8;
+    $display("FIGURE eco3_sweep_cycles_every2_to_every8 %0d", sweep + 2);
+    if (sweep + 2 > bound)
+      fail($sformatf("sweep of %0d cycles with a change from every second to every eighth, above %0d", sweep + 2, bound));
+    change_at = '{6000};
+    change_to = '{0};
+    reserve_epoch("RESERVE 2 to 0", 3, 2, change_at, change_to, -1, sweep);
+    $display("FIGURE eco3_sweep_cycles_every8_to_every4 %0d", sweep + 2);
+    if (sweep + 2 > bound)
+      fail($sformatf("sweep of %0d cycles with a change from every eighth to every fourth, above %0d", sweep + 2, bound));
+    change_at = '{600, 1300, 2000, 2700, 3400, 4100, 4800};
+    change_to = '{1, 2, 3, 0, 2, 1, 0};
+    reserve_epoch("RESERVE changes", 1, 0, change_at, change_to, -1, sweep);
+    reserve_phase_epoch(3);
+
+    stream_enable = 1'b0;
+    quiesce();
+    stop_polling();
+    frame = frames_done;
+    ready_mode = READY_HIGH;
+    wait_frames(frame + 1);
+    expect_no_unchecked(int'(frame), 0);
+
+    // channel 2: counts of 2 or more decayed at 0 read 0, at 255 one less or the same
+    informative = 0;
+    swept_words = 0;
+    for (int w = 8; w < WORDS; w++) begin
+      bit used;
+      bit zero;
+      used = 1'b0;
+      zero = 1'b0;
+      for (int p = 0; p < WORD_PIXELS; p++) begin
+        int old_count;
+        int new_count;
+        if (owner(w, p) != 2) continue;
+        old_count = off_prior[w * 8 + p];
+        new_count = seen_count[2][w * 8 + p];
+        if (old_count < 2 || new_count < 0) continue;
+        used = 1'b1;
+        if (new_count == 0) zero = 1'b1;
+        else if (new_count != old_count && new_count != old_count - 1)
+          fail($sformatf("channel 2 word %0d pixel %0d reads %0d, from %0d before the epoch", w, p, new_count, old_count));
+      end
+      if (used) informative++;
+      if (zero) swept_words++;
+    end
+    $display("sweep: channel 2, %0d of %0d words decayed at the factor written before RESERVE 3 ended", swept_words, informative);
+    $display("FIGURE eco3_off_words_swept %0d", swept_words);
+    if (informative < WORDS - 64) fail($sformatf("only %0d words of channel 2 show which factor decayed them", informative));
+    if (swept_words != 0) fail($sformatf("%0d words of channel 2 swept under RESERVE 3 with increments in every slot", swept_words));
+  endtask
+
   task automatic test_palette_ring();
     longint stall_at;
     int writes;
@@ -2050,6 +2573,7 @@
       wait_cycles(INC_LATENCY + 8);
       reg_read(ADDR_STATUS, value);
       if (!value[16 + (k + 1) % 4]) fail($sformatf("saturation flag %0d not set before the core reset", (k + 1) % 4));
+      reg_write(ADDR_PRIORITY, {22'd0, 2'(1 + k % 3), 8'($urandom)});
 
       // minimum-length core reset at a random phase
       poison_enable = 1'b1;
@@ -2088,6 +2612,7 @@
       reg_read(ADDR_PALETTE + 16'(e), value);
       if (value == 32'hdead_0000 + k) fail("refused palette write was performed");
       reg_read(ADDR_PRIORITY, value);
+      if (value != RESET_PRIORITY) fail($sformatf("PRIORITY reads %08h after the core reset, expected %08h", value, RESET_PRIORITY));
       reg_read(ADDR_FACTOR + 16'(k % 4), value);
       reg_read(ADDR_PERIOD + 16'(k % 4), value);
       reg_read(ADDR_STATUS, value);
@@ -2145,7 +2670,7 @@
         1: addr = ADDR_PALETTE + 16'(256 * (k % 4) + 100 + k);
         default: addr = ADDR_STATUS;
       endcase
-      data = (addr == ADDR_PRIORITY) ? 32'($urandom_range(0, 255)) : $urandom;
+      data = $urandom;
       resets_before = ring_reset_count;
       access_done = 1'b0;
       fork
@@ -2213,6 +2738,7 @@
     // cycle after the reset, and after both again until the core answers
     saturate_all();
     quiesce();
+    reg_write(ADDR_PRIORITY, 32'h0000_02d8);
     for (int both = 0; both < 2; both++) begin
       int status;
       bit [31:0] rdata;
@@ -2233,6 +2759,9 @@
         if (rdata[19:16] != (both ? 4'd0 : 4'hf))
           fail($sformatf("saturation flags %04b after %s", rdata[19:16], both ? "both resets" : "a ring reset alone"));
       end
+      reg_read(ADDR_PRIORITY, value);
+      if (value != (both ? RESET_PRIORITY : 32'h0000_02d8))
+        fail($sformatf("PRIORITY reads %08h after %s", value, both ? "both resets" : "a ring reset alone"));
     end
     wait_active();
     if (ring_interrupts == 0) fail("no access was interrupted by a ring reset");
@@ -2410,6 +2939,7 @@
 
     // register map from reset
     reg_read(ADDR_PRIORITY, value);
+    if (value != RESET_PRIORITY) fail($sformatf("PRIORITY reads %08h after the core reset, expected %08h", value, RESET_PRIORITY));
     reg_read(ADDR_STATUS, value);
     for (int c = 0; c < CHANNELS; c++) begin
       reg_read(ADDR_FACTOR + 16'(c), value);
@@ -2429,6 +2959,15 @@
     reg_write(ADDR_FACTOR + 16'd2, 32'h0000_00f0);
     reg_write(ADDR_PRIORITY, 32'hffff_ff1b);
     reg_read(ADDR_PRIORITY, value);
+    if (value != 32'h0000_031b) fail($sformatf("PRIORITY reads %08h after a write of ffffff1b, expected 0000031b", value));
+    for (int setting = 0; setting < 4; setting++) begin
+      bit [31:0] written;
+      written = {22'h2a_5a5a ^ 22'(setting * 22'h11_1111), 2'(setting), 8'h1b ^ 8'(setting * 8'h45)};
+      reg_write(ADDR_PRIORITY, written);
+      reg_read(ADDR_PRIORITY, value);
+      if (value != {22'd0, written[9:0]})
+        fail($sformatf("PRIORITY reads %08h after a write of %08h, expected %08h", value, written, {22'd0, written[9:0]}));
+    end
     reg_write(ADDR_PRIORITY, 32'h0000_00e4);
     reg_write(ADDR_PERIOD + 16'd3, 32'hffff_ffff);
     reg_read(ADDR_PERIOD + 16'd3, value);
@@ -2578,7 +3117,7 @@
       bit [6:0][7:0] f;
       f[0] = 8'h01;
       {f[1], f[2]} = ADDR_PRIORITY;
-      {f[3], f[4], f[5], f[6]} = 32'h0000_0099;
+      {f[3], f[4], f[5], f[6]} = 32'h0000_0399;
       push_frame(f, 1'b0);
     end
     while (ring_tx_q.size() > 0) @(posedge ring_clk);
diff -ruN eco2/tb/ref_model.sv eco3/tb/ref_model.sv
--- eco2/tb/ref_model.sv
+++ eco3/tb/ref_model.sv
@@ -358,7 +358,7 @@
       if (lo <= last_core_reset && hi >= last_core_reset) v.hi = last_core_reset;
       if (lo < last_core_reset && hi >= last_core_reset) v.maybe = 1'b1;
       if (addr == ADDR_PRIORITY) begin
-        v.value = {24'd0, data[7:0]};
+        v.value = {22'd0, data[9:0]};
         insert_version(priority_versions, v);
       end else if (addr >= ADDR_FACTOR && addr < ADDR_FACTOR + 4) begin
         c = int'(addr - ADDR_FACTOR);
@@ -406,7 +406,7 @@
       if (addr >= ADDR_PALETTE && addr < ADDR_PALETTE + 16'h0400) begin
         insert_version(palette_versions[int'((addr - ADDR_PALETTE) >> 8)][addr[7:0]], v);
       end else if (addr == ADDR_PRIORITY) begin
-        v.value = {24'd0, data[7:0]};
+        v.value = {22'd0, data[9:0]};
         insert_version(priority_versions, v);
       end
     endfunction
@@ -808,7 +808,7 @@
       int c;
       advance(lo);
       if (addr == ADDR_PRIORITY) begin
-        if (value[31:8] != 0 || !in_candidates(priority_versions, lo, hi, value, 32'hff))
+        if (value[31:10] != 0 || !in_candidates(priority_versions, lo, hi, value, 32'h3ff))
           fail($sformatf("PRIORITY read %08h at %0d..%0d, expected one of%s", value, lo, hi,
                          candidate_text(priority_versions, lo, hi)));
       end else if (addr == ADDR_STATUS) begin
