module bank_sched #(
  parameter int LANES = 8,
  parameter bit LOW_POWER = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             sram_rst_n,
  input  logic             slot_open,
  input  logic             slot_bank,
  input  logic             store_ready,
  input  logic [10:0]      clear_row,
  input  logic [27:0]      period,
  input  logic             period_write,
  input  logic             head_valid,
  input  logic [11:0]      head_address,
  input  logic [15:0]      head_hits,
  output logic             head_pop,
  input  logic [11:0]      fetch_address,
  input  logic             fetch_request,
  output logic             fetch_grant,
  output logic             fetch_valid,
  output logic             capture0,
  output logic             capture1,
  output logic             word_bank,
  output logic             held_bank,
  output logic             stage2_valid,
  output logic             stage3_valid,
  output logic             hit_valid,
  output logic             hit_decay,
  output logic [31:0]      hit_pending,
  output logic [15:0]      hit_merged,
  input  logic [63:0]      write_data,
  output logic [1:0]       bank_enable,
  output logic [1:0]       bank_write,
  output logic [1:0]       bank_read,
  output logic [1:0][10:0] bank_address,
  output logic [1:0][63:0] bank_data,
  output logic             expiry_drop,
  output logic             epoch_pending,
  output logic [15:0]      sweep_cycles
);

  localparam int DEPTH = 5;
  localparam int FETCH_LATENCY = 3;
  localparam logic [11:0] LAST_WORD = 12'd4095;

  logic              entry_valid [DEPTH];
  logic [11:0]       entry_address [DEPTH];
  logic              entry_decay [DEPTH];
  logic              entry_last [DEPTH];
  logic [31:0]       entry_hits [DEPTH];
  logic [1:0]        read_valid;
  logic [2:0]        read_bank;
  logic [FETCH_LATENCY-1:0] read_fetch;
  logic [DEPTH-1:0]  increment_match;
  logic [DEPTH-1:0]  sweep_match;
  logic              increment_merge;
  logic              sweep_merge;
  logic              increment_request;
  logic              readout_request;
  logic              sweep_request;
  logic              grant_increment;
  logic              grant_readout;
  logic              grant_sweep;
  logic              slot_granted;
  logic [11:1]       read_row;
  logic [1:0]        read_select;
  logic [1:0]        write_select;
  logic              clearing;
  logic [27:0]       timer;
  logic [27:0]       timer_next;
  logic              timer_wrap;
  logic              expiry;
  logic              sweep_active;
  logic [11:0]       sweep_address;
  logic              sweep_final;
  logic              sweep_step;
  logic              sweep_first;
  logic [15:0]       sweep_count;
  logic              epoch_end;

  // pending hits stay below 16 (3 at grant, 3 per merge in t..t+3), so 4 bits per pixel are exact
  function automatic logic [31:0] add_hits(input logic [31:0] pending, input logic [15:0] hits);
    for (int p = 0; p < 8; p++) begin
      add_hits[4*p+:4] = pending[4*p+:4] + {2'b00, hits[2*p+:2]};
    end
  endfunction

  // merge compare against stages t..t+4
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      increment_match[k] = head_valid & entry_valid[k] & (entry_address[k] == head_address);
      sweep_match[k] = sweep_active & entry_valid[k] & (entry_address[k] == sweep_address);
    end
  end

  assign increment_merge = |increment_match;
  assign sweep_merge = |sweep_match;
  assign sweep_final = sweep_address == LAST_WORD;

  // read slot
  assign increment_request = head_valid & ~increment_merge & (head_address[0] == slot_bank) & slot_open;
  assign readout_request = fetch_request & (fetch_address[0] == slot_bank) & slot_open & store_ready;
  assign sweep_request = sweep_active & ~sweep_merge & (sweep_address[0] == slot_bank) & slot_open;

  slot_arbiter u_arbiter (
    .increment_request (increment_request),
    .readout_request   (readout_request),
    .sweep_request     (sweep_request),
    .grant_increment   (grant_increment),
    .grant_readout     (grant_readout),
    .grant_sweep       (grant_sweep)
  );

  assign slot_granted = grant_increment | grant_readout | grant_sweep;
  assign head_pop = increment_merge | grant_increment;
  assign fetch_grant = grant_readout;
  assign sweep_step = sweep_merge | grant_sweep;
  assign sweep_first = sweep_step & (sweep_address == 12'd0);

  assign read_row = ({11{grant_increment}} & head_address[11:1]) | ({11{grant_readout}} & fetch_address[11:1]) | ({11{grant_sweep}} & sweep_address[11:1]);

  // in-flight entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < DEPTH; k++) begin
        entry_valid[k] <= 1'b0;
        entry_address[k] <= '0;
        entry_decay[k] <= 1'b0;
        entry_last[k] <= 1'b0;
        entry_hits[k] <= '0;
      end
    end else begin
      entry_valid[0] <= grant_increment | grant_sweep;
      entry_decay[0] <= grant_sweep;
      entry_last[0] <= grant_sweep & sweep_final;
      if (grant_increment | grant_sweep) begin
        entry_address[0] <= grant_increment ? head_address : sweep_address;
        entry_hits[0] <= add_hits(32'd0, {16{grant_increment}} & head_hits);
      end
      for (int k = 1; k < DEPTH; k++) begin
        entry_valid[k] <= entry_valid[k-1];
        entry_address[k] <= entry_address[k-1];
        entry_decay[k] <= entry_decay[k-1] | sweep_match[k-1];
        entry_last[k] <= entry_last[k-1] | (sweep_match[k-1] & sweep_final);
        entry_hits[k] <= add_hits(entry_hits[k-1], {16{increment_match[k-1]}} & head_hits);
      end
    end
  end

  // reads at t..t+2, fetch data in the capture registers at t+2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_bank <= '0;
      read_fetch <= '0;
    end else begin
      read_valid <= {read_valid[0], slot_granted};
      read_bank <= {read_bank[1:0], slot_bank};
      read_fetch <= {read_fetch[FETCH_LATENCY-2:0], grant_readout};
    end
  end

  assign capture0 = read_valid[1] & ~read_bank[1];
  assign capture1 = read_valid[1] & read_bank[1];
  assign fetch_valid = read_fetch[FETCH_LATENCY-1];

  // plain counts come straight from the capture registers
  if (LANES == 8) begin : g_full
    assign word_bank = read_bank[2];
    assign held_bank = entry_address[3][0];
  end else begin : g_half
    assign word_bank = entry_valid[3] ? entry_address[3][0] : read_bank[2];
    assign held_bank = entry_address[4][0];
  end

  // lane controls
  assign stage2_valid = entry_valid[2];
  assign stage3_valid = entry_valid[3];
  assign hit_valid = entry_valid[4];
  assign hit_decay = entry_decay[4] | sweep_match[4];
  assign hit_pending = entry_hits[4];
  assign hit_merged = {16{increment_match[4]}} & head_hits;
  assign epoch_end = entry_valid[4] & (entry_last[4] | (sweep_match[4] & sweep_final));

  // bank pins
  assign clearing = ~store_ready;
  assign read_select[0] = slot_granted & ~slot_bank;
  assign read_select[1] = slot_granted & slot_bank;
  assign write_select[0] = entry_valid[4] & ~entry_address[4][0];
  assign write_select[1] = entry_valid[4] & entry_address[4][0];

  // enables take the reset at a clock edge, so that an access at the pins
  // completes whole
  always_ff @(posedge clk) begin
    if (!sram_rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
      bank_read <= '0;
    end else begin
      bank_enable <= {2{clearing}} | read_select | write_select;
      bank_write <= {2{clearing}} | write_select;
      bank_read <= read_select;
    end
  end

  // pin register clocks, stopped between accesses in the low-power build
  logic [1:0] address_clock;
  logic [1:0] data_clock;

  if (LOW_POWER) begin : g_pin_gates
    for (genvar b = 0; b < 2; b++) begin : g_bank
      clock_gate u_gate_address (
        .clk         (clk),
        .enable      (clearing | write_select[b] | read_select[b]),
        .test_enable (scan_en),
        .gclk        (address_clock[b])
      );

      clock_gate u_gate_data (
        .clk         (clk),
        .enable      (clearing | write_select[b]),
        .test_enable (scan_en),
        .gclk        (data_clock[b])
      );
    end
  end else begin : g_pin_clocks
    assign address_clock = {2{clk}};
    assign data_clock = {2{clk}};
  end

  // a bank never reads and writes in one cycle, so the write comes first to keep grants off the data pins
  for (genvar b = 0; b < 2; b++) begin : g_pins
    always_ff @(posedge address_clock[b]) begin
      if (clearing) begin
        bank_address[b] <= clear_row;
      end else if (write_select[b]) begin
        bank_address[b] <= entry_address[4][11:1];
      end else if (read_select[b]) begin
        bank_address[b] <= read_row;
      end
    end

    always_ff @(posedge data_clock[b]) begin
      if (clearing) begin
        bank_data[b] <= '0;
      end else if (write_select[b]) begin
        bank_data[b] <= write_data;
      end
    end
  end

  // decay timer
  assign timer_next = timer + 28'd1;
  assign timer_wrap = timer_next >= period;
  assign expiry = store_ready & (period != 28'd0) & ~period_write & timer_wrap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (clearing | period_write | timer_wrap) begin
      timer <= '0;
    end else begin
      timer <= timer_next;
    end
  end

  // epoch and sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expiry_drop <= 1'b0;
      epoch_pending <= 1'b0;
      sweep_active <= 1'b0;
      sweep_address <= '0;
    end else begin
      expiry_drop <= expiry & epoch_pending;
      if (expiry & ~epoch_pending) begin
        epoch_pending <= 1'b1;
        sweep_active <= 1'b1;
        sweep_address <= '0;
      end else begin
        if (epoch_end) begin
          epoch_pending <= 1'b0;
        end
        if (sweep_step) begin
          sweep_active <= ~sweep_final;
          sweep_address <= sweep_address + 12'd1;
        end
      end
    end
  end

  // epoch length, counted from the first read issue or merge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= '0;
      sweep_cycles <= '0;
    end else begin
      if (sweep_first) begin
        sweep_count <= grant_sweep ? 16'd0 : 16'd1;
      end else if (epoch_pending & ~&sweep_count) begin
        sweep_count <= sweep_count + 16'd1;
      end
      if (epoch_end) begin
        sweep_cycles <= &sweep_count ? sweep_count : sweep_count + 16'd1;
      end
    end
  end

endmodule
