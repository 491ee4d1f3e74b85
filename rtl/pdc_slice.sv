// the testbench sets no parameter, so the low-power derivative's value can also come from a define
`ifndef PDC_LOW_POWER
`define PDC_LOW_POWER 1'b0
`endif

module pdc_slice #(
  parameter int LANES = 8,
  parameter bit LOW_POWER = `PDC_LOW_POWER
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         inc_valid,
  input  logic [127:0] inc_data,
  output logic         inc_credit,
  output logic         inc_active,
  output logic         tile_valid,
  output logic [23:0]  tile_data,
  output logic         tile_last,
  output logic         tile_frame,
  input  logic         tile_ready,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic core_rst_n;
  logic sram_rst_n;
  logic ring_reset_n;

  // reset synchronizers
  reset_sync u_core_reset (
    .clk          (clk),
    .reset_in_n   (rst_n),
    .scan_mode    (scan_mode),
    .reset_out_n  (core_rst_n),
    .sram_reset_n (sram_rst_n)
  );

  reset_sync u_ring_reset (
    .clk          (ring_clk),
    .reset_in_n   (ring_rst_n),
    .scan_mode    (scan_mode),
    .reset_out_n  (ring_reset_n),
    .sram_reset_n ()
  );

  // count store
  logic         store_ready;
  logic [31:0]  factor;
  logic [111:0] period;
  logic [3:0]   period_write;
  logic [47:0]  fetch_addr;
  logic [3:0]   fetch_req;
  logic [3:0]   fetch_grant;
  logic [3:0]   fetch_valid;
  logic [255:0] fetch_data;
  logic [3:0]   expiry_drop;
  logic [3:0]   epoch_pending;
  logic [63:0]  sweep_cycles;

  count_store #(
    .LOW_POWER (LOW_POWER),
    .LANES (LANES)
  ) u_store (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .sram_rst_n    (sram_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .inc_valid     (inc_valid),
    .inc_data      (inc_data),
    .inc_credit    (inc_credit),
    .inc_active    (inc_active),
    .store_ready   (store_ready),
    .factor        (factor),
    .period        (period),
    .period_write  (period_write),
    .fetch_addr    (fetch_addr),
    .fetch_req     (fetch_req),
    .fetch_grant   (fetch_grant),
    .fetch_valid   (fetch_valid),
    .fetch_data    (fetch_data),
    .expiry_drop   (expiry_drop),
    .epoch_pending (epoch_pending),
    .sweep_cycles  (sweep_cycles)
  );

  // display path
  logic         pixel_valid;
  logic [31:0]  pixel_counts;
  logic         pixel_last;
  logic         pixel_frame;
  logic         pixel_take;
  logic [7:0]   priority_order;
  logic         palette_req;
  logic [1:0]   palette_channel;
  logic [7:0]   palette_index;
  logic         palette_write;
  logic [31:0]  palette_wdata;
  logic         palette_done;
  logic [127:0] palette_rdata;
  logic         admit;
  logic         reserve;
  logic         out_push;
  logic [23:0]  out_color;
  logic         out_last;
  logic         out_frame;

  readout u_readout (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .store_ready  (store_ready),
    .fetch_addr   (fetch_addr),
    .fetch_req    (fetch_req),
    .fetch_grant  (fetch_grant),
    .fetch_valid  (fetch_valid),
    .fetch_data   (fetch_data),
    .pixel_valid  (pixel_valid),
    .pixel_counts (pixel_counts),
    .pixel_last   (pixel_last),
    .pixel_frame  (pixel_frame),
    .pixel_take   (pixel_take)
  );

  compositor #(
    .LOW_POWER (LOW_POWER)
  ) u_compositor (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .sram_rst_n      (sram_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .priority_order  (priority_order),
    .pixel_valid     (pixel_valid),
    .pixel_counts    (pixel_counts),
    .pixel_last      (pixel_last),
    .pixel_frame     (pixel_frame),
    .pixel_take      (pixel_take),
    .palette_req     (palette_req),
    .palette_channel (palette_channel),
    .palette_index   (palette_index),
    .palette_write   (palette_write),
    .palette_wdata   (palette_wdata),
    .palette_done    (palette_done),
    .palette_rdata   (palette_rdata),
    .admit           (admit),
    .reserve         (reserve),
    .out_push        (out_push),
    .out_color       (out_color),
    .out_last        (out_last),
    .out_frame       (out_frame)
  );

  tile_writer u_tile_writer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .push       (out_push),
    .push_color (out_color),
    .push_last  (out_last),
    .push_frame (out_frame),
    .reserve    (reserve),
    .admit      (admit),
    .tile_valid (tile_valid),
    .tile_data  (tile_data),
    .tile_last  (tile_last),
    .tile_frame (tile_frame),
    .tile_ready (tile_ready)
  );

  // register ring and its crossing
  logic        cross_req;
  logic [15:0] cross_addr;
  logic        cross_write;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic        core_ready;
  logic        access_start;
  logic [15:0] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cross_req      (cross_req),
    .cross_addr     (cross_addr),
    .cross_write    (cross_write),
    .cross_wdata    (cross_wdata),
    .cross_ack      (cross_ack),
    .cross_rdata    (cross_rdata),
    .core_ready     (core_ready)
  );

  ring_bridge u_ring_bridge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .sram_rst_n   (sram_rst_n),
    .store_ready  (store_ready),
    .cross_req    (cross_req),
    .cross_addr   (cross_addr),
    .cross_write  (cross_write),
    .cross_wdata  (cross_wdata),
    .cross_ack    (cross_ack),
    .cross_rdata  (cross_rdata),
    .core_ready   (core_ready),
    .access_start (access_start),
    .access_addr  (access_addr),
    .access_write (access_write),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  config_regs u_config (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .access_start    (access_start),
    .access_addr     (access_addr),
    .access_write    (access_write),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .palette_req     (palette_req),
    .palette_channel (palette_channel),
    .palette_index   (palette_index),
    .palette_write   (palette_write),
    .palette_wdata   (palette_wdata),
    .palette_done    (palette_done),
    .palette_rdata   (palette_rdata),
    .priority_order  (priority_order),
    .factor          (factor),
    .period          (period),
    .period_write    (period_write),
    .expiry_drop     (expiry_drop),
    .epoch_pending   (epoch_pending),
    .sweep_cycles    (sweep_cycles)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
