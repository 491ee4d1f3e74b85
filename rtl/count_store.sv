module count_store #(
  parameter int LANES = 8,
  parameter bit LOW_POWER = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sram_rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic         inc_valid,
  input  logic [127:0] inc_data,
  output logic         inc_credit,
  output logic         inc_active,
  output logic         store_ready,
  input  logic [31:0]  factor,
  input  logic [111:0] period,
  input  logic [3:0]   period_write,
  input  logic [47:0]  fetch_addr,      // channel c at [12c+11:12c]
  input  logic [3:0]   fetch_req,
  output logic [3:0]   fetch_grant,
  output logic [3:0]   fetch_valid,     // 3 cycles after fetch_grant (FETCH_LATENCY)
  output logic [255:0] fetch_data,      // valid with fetch_valid only
  output logic [3:0]   expiry_drop,
  output logic [3:0]   epoch_pending,
  output logic [63:0]  sweep_cycles
);

  localparam int CHANNELS = 4;
  localparam int PHASE_BITS = (LANES == 8) ? 1 : 2;

  logic [PHASE_BITS-1:0] phase;
  logic                  slot_open;
  logic                  slot_bank;
  logic [10:0]           clear_row;
  logic [3:0]            push;
  logic [47:0]           push_address;
  logic [63:0]           push_hits;
  logic [2:0]            push_slot;
  logic [3:0]            release_valid;
  logic [11:0]           release_slot;

  // slot phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  // arbitration runs one cycle ahead of the read slot
  if (LANES == 8) begin : g_pair_slots
    assign slot_open = 1'b1;
    assign slot_bank = ~phase[0];
  end else begin : g_quad_slots
    assign slot_open = phase[0];
    assign slot_bank = ~phase[PHASE_BITS-1];
  end

  // bank clear after reset, from the first cycle in which the pin enables
  // are out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_row <= '0;
      store_ready <= 1'b0;
    end else if (!store_ready & sram_rst_n) begin
      clear_row <= clear_row + 11'd1;
      store_ready <= &clear_row;
    end
  end

  inc_port u_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .store_ready   (store_ready),
    .inc_valid     (inc_valid),
    .inc_data      (inc_data),
    .inc_credit    (inc_credit),
    .inc_active    (inc_active),
    .push          (push),
    .push_address  (push_address),
    .push_hits     (push_hits),
    .push_slot     (push_slot),
    .release_valid (release_valid),
    .release_slot  (release_slot)
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : u_chan
    logic             head_valid;
    logic [11:0]      head_address;
    logic [15:0]      head_hits;
    logic             head_pop;
    logic             capture0;
    logic             capture1;
    logic             word_bank;
    logic             held_bank;
    logic             stage2_valid;
    logic             stage3_valid;
    logic             hit_valid;
    logic             hit_decay;
    logic [31:0]      hit_pending;
    logic [15:0]      hit_merged;
    logic [63:0]      write_data;
    logic [1:0]       bank_enable;
    logic [1:0]       bank_write;
    logic [1:0]       bank_read;
    logic [1:0][10:0] bank_address;
    logic [1:0][63:0] bank_data;
    logic [63:0]      bank0_dout;
    logic [63:0]      bank1_dout;

    inc_queue u_queue (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .push          (push[c]),
      .push_address  (push_address[12*c+11:12*c]),
      .push_hits     (push_hits[16*c+15:16*c]),
      .push_slot     (push_slot),
      .pop           (head_pop),
      .head_valid    (head_valid),
      .head_address  (head_address),
      .head_hits     (head_hits),
      .release_valid (release_valid[c]),
      .release_slot  (release_slot[3*c+2:3*c])
    );

    bank_sched #(
      .LANES     (LANES),
      .LOW_POWER (LOW_POWER)
    ) u_sched (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .sram_rst_n    (sram_rst_n),
      .slot_open     (slot_open),
      .slot_bank     (slot_bank),
      .store_ready   (store_ready),
      .clear_row     (clear_row),
      .period        (period[28*c+27:28*c]),
      .period_write  (period_write[c]),
      .head_valid    (head_valid),
      .head_address  (head_address),
      .head_hits     (head_hits),
      .head_pop      (head_pop),
      .fetch_address (fetch_addr[12*c+11:12*c]),
      .fetch_request (fetch_req[c]),
      .fetch_grant   (fetch_grant[c]),
      .fetch_valid   (fetch_valid[c]),
      .capture0      (capture0),
      .capture1      (capture1),
      .word_bank     (word_bank),
      .held_bank     (held_bank),
      .stage2_valid  (stage2_valid),
      .stage3_valid  (stage3_valid),
      .hit_valid     (hit_valid),
      .hit_decay     (hit_decay),
      .hit_pending   (hit_pending),
      .hit_merged    (hit_merged),
      .write_data    (write_data),
      .bank_enable   (bank_enable),
      .bank_write    (bank_write),
      .bank_read     (bank_read),
      .bank_address  (bank_address),
      .bank_data     (bank_data),
      .expiry_drop   (expiry_drop[c]),
      .epoch_pending (epoch_pending[c]),
      .sweep_cycles  (sweep_cycles[16*c+15:16*c])
    );

    decay_lanes #(
      .LANES   (LANES),
      .CHANNEL (c)
    ) u_lanes (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .factor       (factor[8*c+7:8*c]),
      .bank0_data   (bank0_dout),
      .bank1_data   (bank1_dout),
      .capture0     (capture0),
      .capture1     (capture1),
      .word_bank    (word_bank),
      .held_bank    (held_bank),
      .stage2_valid (stage2_valid),
      .stage3_valid (stage3_valid),
      .hit_valid    (hit_valid),
      .hit_decay    (hit_decay),
      .hit_pending  (hit_pending),
      .hit_merged   (hit_merged),
      .write_data   (write_data),
      .fetch_data   (fetch_data[64*c+63:64*c])
    );

    bank_sram u_bank0 (
      .clk       (clk),
      .scan_mode (scan_mode),
      .enable    (bank_enable[0]),
      .write     (bank_write[0]),
      .read      (bank_read[0]),
      .address   (bank_address[0]),
      .data_in   (bank_data[0]),
      .data_out  (bank0_dout)
    );

    bank_sram u_bank1 (
      .clk       (clk),
      .scan_mode (scan_mode),
      .enable    (bank_enable[1]),
      .write     (bank_write[1]),
      .read      (bank_read[1]),
      .address   (bank_address[1]),
      .data_in   (bank_data[1]),
      .data_out  (bank1_dout)
    );
  end

endmodule
