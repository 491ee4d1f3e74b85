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
