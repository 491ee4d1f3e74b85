diff -ruN eco1/rtl/config_regs.sv eco2/rtl/config_regs.sv
--- eco1/rtl/config_regs.sv
+++ eco2/rtl/config_regs.sv
@@ -21,7 +21,8 @@
   output logic [3:0]   period_write,
   input  logic [3:0]   expiry_drop,
   input  logic [3:0]   epoch_pending,
-  input  logic [63:0]  sweep_cycles
+  input  logic [63:0]  sweep_cycles,
+  input  logic [3:0]   saturation
 );
 
   localparam int CHANNELS = 4;
@@ -122,11 +123,28 @@
     end
   end
 
+  // saturation flags, write one to clear; a saturation in the cycle of the clear wins
+  logic [3:0] saturation_q;
+  logic [3:0] saturation_clear;
+
+  always_comb begin
+    for (int c = 0; c < CHANNELS; c++)
+      saturation_clear[c] = access_start & access_write & hit_status & access_wdata[16+c];
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturation_q <= '0;
+    end else begin
+      saturation_q <= (saturation_q & ~saturation_clear) | saturation;
+    end
+  end
+
   // read data
   logic [31:0] status;
   logic [31:0] register_rdata;
 
-  assign status = {4'd0, epoch_pending, 8'd0, drop_count_q[3], drop_count_q[2], drop_count_q[1], drop_count_q[0]};
+  assign status = {4'd0, epoch_pending, 4'd0, saturation_q, drop_count_q[3], drop_count_q[2], drop_count_q[1], drop_count_q[0]};
 
   always_comb begin
     register_rdata = '0;
diff -ruN eco1/rtl/count_store.sv eco2/rtl/count_store.sv
--- eco1/rtl/count_store.sv
+++ eco2/rtl/count_store.sv
@@ -22,7 +22,8 @@
   output logic [255:0] fetch_data,      // valid with fetch_valid only
   output logic [3:0]   expiry_drop,
   output logic [3:0]   epoch_pending,
-  output logic [63:0]  sweep_cycles
+  output logic [63:0]  sweep_cycles,
+  output logic [3:0]   saturation
 );
 
   localparam int CHANNELS = 4;
@@ -190,7 +191,8 @@
       .hit_pending  (hit_pending),
       .hit_merged   (hit_merged),
       .write_data   (write_data),
-      .fetch_data   (fetch_data[64*c+63:64*c])
+      .fetch_data   (fetch_data[64*c+63:64*c]),
+      .saturation   (saturation[c])
     );
 
     bank_sram u_bank0 (
diff -ruN eco1/rtl/decay_lane.sv eco2/rtl/decay_lane.sv
--- eco1/rtl/decay_lane.sv
+++ eco2/rtl/decay_lane.sv
@@ -12,7 +12,8 @@
   input  logic                 hit_decay,
   input  logic [32/LANES-1:0]  hit_pending,
   input  logic [16/LANES-1:0]  hit_merged,
-  output logic [64/LANES-1:0]  result
+  output logic [64/LANES-1:0]  result,
+  output logic                 saturation
 );
 
   localparam int PIXELS = 8 / LANES;
@@ -20,9 +21,7 @@
   logic [7:0] decayed [PIXELS];
   logic [7:0] plain [PIXELS];
   logic [PIXELS-1:0] saturated;
-  // verilator lint_off UNUSEDSIGNAL
   (* keep *) logic sat_any;
-  // verilator lint_on UNUSEDSIGNAL
 
   if (LANES == 8) begin : g_two_stage
     logic [15:0] product;
@@ -97,5 +96,6 @@
   end
 
   assign sat_any = |saturated;
+  assign saturation = sat_any;
 
 endmodule
diff -ruN eco1/rtl/decay_lanes.sv eco2/rtl/decay_lanes.sv
--- eco1/rtl/decay_lanes.sv
+++ eco2/rtl/decay_lanes.sv
@@ -19,7 +19,8 @@
   input  logic [31:0] hit_pending,
   input  logic [15:0] hit_merged,
   output logic [63:0] write_data,
-  output logic [63:0] fetch_data
+  output logic [63:0] fetch_data,
+  output logic        saturation
 );
 
   localparam int PIXELS = 8 / LANES;
@@ -33,6 +34,7 @@
   logic [63:0] word;
   logic [63:0] held_word;
   logic dither_step;
+  logic [LANES-1:0] lane_saturation;
 
   // capture registers, straight from the macro outputs
   clock_gate u_capture0_gate (
@@ -131,8 +133,11 @@
       .hit_decay    (hit_decay),
       .hit_pending  (pending),
       .hit_merged   (merged),
-      .result       (result)
+      .result       (result),
+      .saturation   (lane_saturation[p])
     );
   end
 
+  assign saturation = |lane_saturation;
+
 endmodule
diff -ruN eco1/rtl/pdc_slice.sv eco2/rtl/pdc_slice.sv
--- eco1/rtl/pdc_slice.sv
+++ eco2/rtl/pdc_slice.sv
@@ -64,6 +64,7 @@
   logic [3:0]   expiry_drop;
   logic [3:0]   epoch_pending;
   logic [63:0]  sweep_cycles;
+  logic [3:0]   saturation;
 
   count_store #(
     .LOW_POWER (LOW_POWER),
@@ -89,7 +90,8 @@
     .fetch_data    (fetch_data),
     .expiry_drop   (expiry_drop),
     .epoch_pending (epoch_pending),
-    .sweep_cycles  (sweep_cycles)
+    .sweep_cycles  (sweep_cycles),
+    .saturation    (saturation)
   );
 
   // display path
@@ -249,7 +251,8 @@
     .period_write    (period_write),
     .expiry_drop     (expiry_drop),
     .epoch_pending   (epoch_pending),
-    .sweep_cycles    (sweep_cycles)
+    .sweep_cycles    (sweep_cycles),
+    .saturation      (saturation)
   );
 
   // chains are stitched after placement
diff -ruN eco1/tb/pdc_slice_tb.sv eco2/tb/pdc_slice_tb.sv
--- eco1/tb/pdc_slice_tb.sv
+++ eco2/tb/pdc_slice_tb.sv
@@ -126,6 +126,7 @@
   longint zero_credit_cycles = 0;
   longint flits_accepted = 0;
   longint first_flit_cycle = -1;
+  longint last_flit_cycle = -1;
   longint race_accept [int];
   bit race_record = 1'b0;
 
@@ -530,6 +531,7 @@
         outstanding++;
         flits_accepted++;
         if (first_flit_cycle < 0) first_flit_cycle = cyc;
+        last_flit_cycle = cyc;
         // with the SRAM enables off in scan mode a flit changes no count
         if (scan_mode !== 1'b1) model.add_flit(inc_data, cyc);
         if (race_record) begin
@@ -631,6 +633,10 @@
   int first_cycle_replies = 0;
   int first_cycle_ignored = 0;
 
+  realtime ring_rise = 0;
+
+  always @(posedge ring_clk) ring_rise = $realtime;
+
   always @(negedge ring_clk) begin
     if (ring_tx_q.size() > 0) begin
       ring_driving = ring_tx_q.pop_front();
@@ -1979,6 +1985,30 @@
     read_all_palettes();
   endtask
 
+  // one lane of one channel, hits h on pixel p
+  function automatic bit [127:0] pixel_flit(int c, int w, int p, int h);
+    bit [127:0] flit;
+    flit = '0;
+    flit[32*c +: 32] = {3'b000, 1'b1, 12'(w), 16'(h << (2 * p))};
+    return flit;
+  endfunction
+
+  // pixel p of word w in channel c from 0 to 'total'; back to back, so that most hits merge
+  task automatic fill_pixel(input int c, input int w, input int p, input int total);
+    for (int left = total; left > 0; left -= 3) flit_q.push_back(pixel_flit(c, w, p, (left > 3) ? 3 : left));
+  endtask
+
+  task automatic expect_flags(input bit [3:0] flags, input string when);
+    bit [31:0] value;
+    reg_read(ADDR_STATUS, value);
+    if (value[19:16] !== flags) fail($sformatf("saturation flags %04b %s, expected %04b", value[19:16], when, flags));
+  endtask
+
+  // a saturation in every channel, on words that the random traffic does not use
+  task automatic saturate_all();
+    for (int c = 0; c < CHANNELS; c++) fill_pixel(c, 3500 + c, c, 256);
+  endtask
+
   task automatic test_reset_core();
     int cases;
     int refuse_delay;
@@ -1996,6 +2026,7 @@
       longint t_hi;
       bit [127:0] first;
       int e;
+      longint drained;
 
       // random traffic from an arbitrary state
       count_cap = 15;
@@ -2012,6 +2043,14 @@
       wait_cycles($urandom_range(3000, 9000));
       stop_polling();
 
+      // a flag set before the reset, in a channel without a timer
+      fill_pixel((k + 1) % 4, 3000 + k, k % 8, 256);
+      drained = cyc + 4000;
+      while (flit_q.size() > 0 && cyc < drained) @(posedge clk);
+      wait_cycles(INC_LATENCY + 8);
+      reg_read(ADDR_STATUS, value);
+      if (!value[16 + (k + 1) % 4]) fail($sformatf("saturation flag %0d not set before the core reset", (k + 1) % 4));
+
       // minimum-length core reset at a random phase
       poison_enable = 1'b1;
       first = 0;
@@ -2029,6 +2068,18 @@
       e = 256 * (k % 4) + 200 + k;
       ring_access(1'b1, ADDR_PALETTE + 16'(e), 32'hdead_0000 + k, 1, 1'b0, status, rdata, t_first, t_lo, t_hi);
       if (status != ST_REFUSED) fail($sformatf("palette write during the bank clear not refused (status %0d)", status));
+
+      // the first STATUS read that the core performs after the reset
+      for (int tries = 0; tries < 100; tries++) begin
+        ring_access(1'b0, ADDR_STATUS, 0, 1, 1'b0, status, rdata, t_first, t_lo, t_hi);
+        if (status != ST_REFUSED) break;
+      end
+      if (status != ST_OK) begin
+        fail("no STATUS read answered after the core reset");
+      end else begin
+        model.check_read(ADDR_STATUS, rdata, t_lo, t_hi);
+        if (rdata[19:16] != 4'd0) fail($sformatf("saturation flags %04b in the first read after the core reset", rdata[19:16]));
+      end
       wait_active();
       poison_enable = 1'b0;
       wait_cycles(2);
@@ -2076,6 +2127,7 @@
     send_rate = 300;
     random_mode = 1'b1;
     send_enable = 1'b1;
+    saturate_all();
 
     // ring reset at each ring cycle of an access, then the retry starts in the first cycle
     for (int k = 0; k < offsets; k++) begin
@@ -2125,7 +2177,10 @@
           end
         end
       join
-      if (rst_n !== 1'b1 || !link_live) wait_active();
+      if (rst_n !== 1'b1 || !link_live) begin
+        wait_active();
+        saturate_all();
+      end
       if (write) reg_read(addr, value);
     end
 
@@ -2153,12 +2208,197 @@
     wait_frames(frames_done + 1);
     $display("reset_ring: %0d interrupted accesses, first-cycle requests answered %0d, ignored %0d",
              ring_interrupts, first_cycle_replies, first_cycle_ignored);
+
+    // flags kept over a ring reset alone and cleared by both resets, each read in the first ring
+    // cycle after the reset, and after both again until the core answers
+    saturate_all();
+    quiesce();
+    for (int both = 0; both < 2; both++) begin
+      int status;
+      bit [31:0] rdata;
+      longint t_first;
+      longint t_lo;
+      longint t_hi;
+      if (both) both_reset_pulse(4, 4, 1.3);
+      else ring_reset_pulse(4, 1.3);
+      repeat (2) @(posedge ring_clk);
+      for (int tries = 0; tries < 100; tries++) begin
+        ring_access(1'b0, ADDR_STATUS, 0, 1, 1'b0, status, rdata, t_first, t_lo, t_hi);
+        if (status != ST_REFUSED || !both) break;
+      end
+      if (status != ST_OK) begin
+        fail($sformatf("STATUS read after %s not answered", both ? "both resets" : "a ring reset"));
+      end else begin
+        model.check_read(ADDR_STATUS, rdata, t_lo, t_hi);
+        if (rdata[19:16] != (both ? 4'd0 : 4'hf))
+          fail($sformatf("saturation flags %04b after %s", rdata[19:16], both ? "both resets" : "a ring reset alone"));
+      end
+    end
+    wait_active();
     if (ring_interrupts == 0) fail("no access was interrupted by a ring reset");
   endtask
 
+  // each lane of each channel taken to exactly 255 (or 254), then above it, alone or by a merge.
+  // Each write clears the flag of the round before with 1 and leaves the new one with 0.
+  task automatic flag_lanes();
+    int previous;
+    previous = -1;
+    send_enable = 1'b1;
+    for (int k = 0; k < 32; k++) begin
+      int c;
+      int p;
+      int w;
+      bit [3:0] flags;
+      c = k % CHANNELS;
+      p = (5 * (k / CHANNELS) + c) % WORD_PIXELS;
+      w = 1000 + k;
+      flags = (previous >= 0) ? 4'(1 << previous) : 4'd0;
+      fill_pixel(c, w, p, (k % 2 == 0) ? 255 : 254);
+      quiesce();
+      expect_flags(flags, $sformatf("after channel %0d pixel %0d summed to %0d", c, p, (k % 2 == 0) ? 255 : 254));
+      flit_q.push_back(pixel_flit(c, w, p, 1));
+      if (k % 2 == 1) flit_q.push_back(pixel_flit(c, w, p, 1));
+      quiesce();
+      flags[c] = 1'b1;
+      expect_flags(flags, $sformatf("after channel %0d pixel %0d went past 255", c, p));
+      if (previous >= 0) reg_write(ADDR_STATUS, 32'(1) << (16 + previous));
+      previous = c;
+    end
+    reg_write(ADDR_STATUS, 32'(1) << (16 + previous));
+    expect_flags(4'd0, "after every flag was cleared");
+  endtask
+
+  function automatic longint edge_index(realtime t);
+    return longint'($floor(t / period_ns + 0.5)) + 1;
+  endfunction
+
+  // from a time to the next rising edge of clk
+  function automatic real edge_offset(realtime t);
+    return (real'(edge_index(t)) - 0.5) * period_ns - t;
+  endfunction
+
+  // the alignment to clk that keeps the next four ring edges furthest from a clk edge
+  function automatic real safe_alignment();
+    real best;
+    real margin;
+    best = period_ns / 2.0;
+    margin = 0.0;
+    for (real a = 0.1; a < period_ns; a += 0.05) begin
+      real worst;
+      worst = period_ns;
+      for (int k = 0; k < 4; k++) begin
+        real x;
+        x = a - RING_PERIOD * k;
+        x = x - period_ns * $floor(x / period_ns);
+        if (x < worst) worst = x;
+        if (period_ns - x < worst) worst = period_ns - x;
+      end
+      if (worst > margin) begin
+        margin = worst;
+        best = a;
+      end
+    end
+    return best;
+  endfunction
+
+  // a STATUS access whose last byte arrives at a ring edge of the given alignment and cycle parity,
+  // and one saturating increment accepted 'offset' cycles after the first clk edge behind it. With
+  // the same alignment the core starts every such access in the same cycle after that edge.
+  task automatic aligned_trial(input bit write, input int c, input int w, input int p, input int offset,
+                               input real alignment, input bit parity, output bit flag);
+    realtime last_byte;
+    longint first;
+    int status;
+    bit [31:0] rdata;
+    longint t_first;
+    longint t_lo;
+    longint t_hi;
+    last_byte = -1.0;
+    for (int k = 16; k < 80 && last_byte < 0.0; k++) begin
+      realtime t;
+      t = ring_rise + RING_PERIOD * real'(k);
+      if (edge_index(t) % 2 == longint'(parity) && edge_offset(t) > alignment - 0.75 && edge_offset(t) < alignment + 0.75)
+        last_byte = t;
+    end
+    flag = 1'b0;
+    if (last_byte < 0.0) begin
+      fail("no ring edge of the wanted alignment");
+      return;
+    end
+    first = edge_index(last_byte);
+    fork
+      begin
+        while (cyc < first + offset - 2) @(negedge clk);
+        @(posedge clk);
+        #1;
+        flit_q.push_back(pixel_flit(c, w, p, 1));
+      end
+      begin
+        #(last_byte - 374.0 - $realtime);
+        ring_access(write, ADDR_STATUS, write ? (32'd1 << (16 + c)) : 32'd0, 1, 1'b0, status, rdata, t_first, t_lo, t_hi);
+      end
+    join
+    if (status != ST_OK) fail($sformatf("aligned STATUS %s not answered", write ? "write" : "read"));
+    if (t_lo != first - 1 || last_flit_cycle != first + offset)
+      fail($sformatf("aligned trial off: last byte at %0d, flit at %0d, wanted %0d and %0d", t_lo, last_flit_cycle, first - 1, first + offset));
+    if (write) begin
+      write_done(ADDR_STATUS, 32'd1 << (16 + c), t_first, t_lo, t_hi);
+      quiesce();
+      reg_read(ADDR_STATUS, rdata);
+    end else begin
+      model.check_read(ADDR_STATUS, rdata, t_lo, t_hi);
+      quiesce();
+    end
+    flag = rdata[16 + c];
+    if (flag) reg_write(ADDR_STATUS, 32'd1 << (16 + c));
+  endtask
+
+  // a saturation and a clear in one cycle leave the flag set. Trials move the saturation across
+  // the start of a read and of a clearing write: the first offset at which the write leaves the
+  // flag set must not come after the first at which a read misses the saturation.
+  task automatic flag_same_cycle();
+    int lo;
+    int hi;
+    real alignment;
+    lo = -8;
+    hi = 8;
+    alignment = safe_alignment();
+    for (int b = 0; b < 2; b++) begin
+      int c;
+      int w;
+      int p;
+      int read_miss;
+      int write_keep;
+      string text;
+      c = b;
+      w = 1000 + b;
+      p = b;
+      read_miss = hi + 1;
+      write_keep = hi + 1;
+      text = "";
+      for (int d = lo; d <= hi; d++) begin
+        bit seen;
+        bit kept;
+        aligned_trial(1'b0, c, w, p, d, alignment, 1'b0, seen);
+        aligned_trial(1'b1, c, w, p, d, alignment, 1'b0, kept);
+        text = {text, $sformatf(" %0d:%0d%0d", d, seen, kept)};
+        if (!seen && read_miss > hi) read_miss = d;
+        if (seen && read_miss <= hi) fail($sformatf("bank %0d: a read sees a saturation %0d cycles later than one it missed", b, d - read_miss));
+        if (kept && write_keep > hi) write_keep = d;
+        if (!kept && write_keep <= hi) fail($sformatf("bank %0d: a clear removes a saturation %0d cycles later than one it kept", b, d - write_keep));
+      end
+      $display("limits: bank %0d, offset:read write%s", b, text);
+      if (read_miss > hi || write_keep > hi || read_miss == lo || write_keep == lo)
+        fail($sformatf("bank %0d: trials do not span the start of the access", b));
+      if (write_keep > read_miss)
+        fail($sformatf("bank %0d: a clear removes a saturation that a read started in the same cycle misses", b));
+    end
+  endtask
+
   task automatic test_limits();
     int target [CHANNELS][FRAME_PIXELS];
     int words [$];
+    int decaying [3] = '{0, 2, 3};
     bit [31:0] value;
     longint stall_cycles;
     power_up(16, 6);
@@ -2196,6 +2436,20 @@
     reg_write(ADDR_STATUS, 32'hffff_ffff);
     reg_read(ADDR_STATUS, value);
 
+    // saturation flags, then decay alone of the saturated words; channel 1's words decay in the
+    // dropped-expiry epochs below
+    flag_lanes();
+    flag_same_cycle();
+    poll_enable = 1'b1;
+    foreach (decaying[k]) reg_write(ADDR_PERIOD + 16'(decaying[k]), 32'd5000);
+    wait_epochs_closed(20000);
+    foreach (decaying[k]) begin
+      wait_period_safe(decaying[k]);
+      reg_write(ADDR_PERIOD + 16'(decaying[k]), 32'd0);
+    end
+    poll_enable = 1'b0;
+    expect_flags(4'd0, "after words at 255 decayed");
+
     // saturation: words 40..43 of channel 0 pushed far past 255
     foreach (target[c, i]) target[c][i] = 0;
     for (int w = 40; w < 44; w++) begin
@@ -2242,6 +2496,8 @@
     reg_write(ADDR_STATUS, 32'h0000_0010);
     reg_read(ADDR_STATUS, value);
     if (value[7:4] != 4'd0) fail("dropped-expiry count not cleared by a write of 1");
+    if (value[19:16] != 4'b0001) fail($sformatf("saturation flags %04b after channel 1's words at 255 decayed, expected 0001", value[19:16]));
+    reg_write(ADDR_STATUS, 32'h000f_0000);
     reg_read(ADDR_SWEEP + 16'd1, value);
 
     // long tile_ready stalls through a frame
@@ -2264,6 +2520,7 @@
           fail($sformatf("word %0d pixel %0d reads %0d, expected saturation at 255", w, p, seen_count[0][w * 8 + p]));
       end
     end
+    expect_flags(4'd0, "after readout read words at 255");
   endtask
 
   // the slice as one hop of a longer ring; the bench plays the other slices
diff -ruN eco1/tb/ref_model.sv eco2/tb/ref_model.sv
--- eco1/tb/ref_model.sv
+++ eco2/tb/ref_model.sv
@@ -57,6 +57,13 @@
     bit clear;
   } status_event_t;
 
+  typedef struct {
+    longint lo;
+    longint hi;
+    bit clear;
+    bit certain;
+  } flag_event_t;
+
   // arithmetic of the specification
 
   function automatic int div255(int x);
@@ -151,6 +158,11 @@
     return -1;
   endfunction
 
+  function automatic int set_min(value_set_t s);
+    for (int v = 0; v < 256; v++) if (s[v]) return v;
+    return -1;
+  endfunction
+
   function automatic int set_count(value_set_t s);
     int n;
     n = 0;
@@ -186,6 +198,7 @@
     longint timer_base_hi [CHANNELS];
     longint timer_next [CHANNELS];
     status_event_t drop_events [CHANNELS][$];
+    flag_event_t flag_events [CHANNELS][$];
 
     // registers with write history
     version_t priority_versions [$];
@@ -223,6 +236,7 @@
         end
         epochs[c].delete();
         drop_events[c].delete();
+        flag_events[c].delete();
         timer_on[c] = 1'b0;
       end
       v.lo = t;
@@ -369,6 +383,14 @@
             e.clear = 1'b1;
             drop_events[k].push_back(e);
           end
+          if (data[16 + k]) begin
+            flag_event_t f;
+            f.lo = lo;
+            f.hi = v.hi;
+            f.clear = 1'b1;
+            f.certain = !v.maybe;
+            flag_events[k].push_back(f);
+          end
         end
       end
     endfunction
@@ -488,6 +510,8 @@
 
     // STATUS read at a time in [lo, hi]
     function void status_seen(bit [31:0] value, longint lo, longint hi);
+      bit may_set;
+      bit must_set;
       advance(lo);
       for (int c = 0; c < CHANNELS; c++) begin
         bit pend;
@@ -523,11 +547,38 @@
           fail($sformatf("STATUS channel %0d dropped-expiry count %0d at %0d..%0d, expected %0d..%0d (%s)",
                          c, value[4*c +: 4], lo, hi, count_min, count_max, timer_text(c)));
         end
-        if (value[16 + c]) fail($sformatf("STATUS channel %0d saturation flag set in the base revision", c));
+        flag_range(c, lo, hi, may_set, must_set);
+        if (value[16 + c] && !may_set)
+          fail($sformatf("STATUS channel %0d saturation flag set at %0d..%0d with no saturation before it", c, lo, hi));
+        if (!value[16 + c] && must_set)
+          fail($sformatf("STATUS channel %0d saturation flag clear at %0d..%0d after a saturation", c, lo, hi));
       end
       if (value[31:28] != 0 || value[23:20] != 0) fail($sformatf("STATUS unused bits set: %08h", value));
     endfunction
 
+    // the flag can read 1 after a saturation that no clear has certainly followed, and must read
+    // 1 after a certain one that no clear can have followed; a clear in the cycle of a saturation
+    // leaves the flag set
+    function void flag_range(int c, longint lo, longint hi, output bit may_set, output bit must_set);
+      may_set = 1'b0;
+      must_set = 1'b0;
+      foreach (flag_events[c][k]) begin
+        bit cleared;
+        bit exposed;
+        if (flag_events[c][k].clear) continue;
+        cleared = 1'b0;
+        exposed = 1'b0;
+        foreach (flag_events[c][j]) begin
+          if (!flag_events[c][j].clear) continue;
+          if (flag_events[c][j].certain && flag_events[c][j].lo > flag_events[c][k].hi && flag_events[c][j].hi < lo)
+            cleared = 1'b1;
+          if (flag_events[c][j].hi > flag_events[c][k].lo && flag_events[c][j].lo < hi) exposed = 1'b1;
+        end
+        if (flag_events[c][k].lo < hi && !cleared) may_set = 1'b1;
+        if (flag_events[c][k].certain && flag_events[c][k].hi < lo && !exposed) must_set = 1'b1;
+      end
+    endfunction
+
     function void drop_range(int c, longint lo, longint hi, output int count_min, output int count_max);
       int n_min;
       int n_max;
@@ -584,10 +635,37 @@
         e.hits = lane[15:0];
         e.lo = t + 1;
         e.hi = t + INC_LATENCY;
+        saturation(c, int'(lane[27:16]), e.hits, t);
         if (e.hits != 0) pending[c][lane[27:16]].push_back(e);
       end
     endfunction
 
+    // hits that take a pixel above 255 set the flag. Only a word that no decay can reach before
+    // the increment saturates for certain.
+    function void saturation(int c, int w, bit [15:0] hits, longint t);
+      flag_event_t f;
+      bit quiet;
+      bit maybe;
+      f.lo = t + 1;
+      f.hi = t + INC_LATENCY;
+      f.clear = 1'b0;
+      f.certain = 1'b0;
+      maybe = 1'b0;
+      if (hits == 0) return;
+      quiet = decays_folded[c][w] == epochs[c].size() && !(timer_on[c] && expiry_lo(c) <= f.hi);
+      for (int p = 0; p < WORD_PIXELS; p++) begin
+        int h;
+        int low;
+        h = pixel_hits(hits, p);
+        if (h == 0 || upper_bound(c, w, p) + h <= 255) continue;
+        maybe = 1'b1;
+        low = set_min(settled[c][w][p]);
+        foreach (pending[c][w][k]) low += pixel_hits(pending[c][w][k].hits, p);
+        if (quiet && low + h > 255) f.certain = 1'b1;
+      end
+      if (maybe) flag_events[c].push_back(f);
+    endfunction
+
     function longint decay_lo(int c, int e, int w);
       return epochs[c][e].s_lo + w - 2;
     endfunction
