module config_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         access_start,
  input  logic [15:0]  access_addr,
  input  logic         access_write,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic [31:0]  access_rdata,
  output logic         palette_req,
  output logic [1:0]   palette_channel,
  output logic [7:0]   palette_index,
  output logic         palette_write,
  output logic [31:0]  palette_wdata,
  input  logic         palette_done,
  input  logic [127:0] palette_rdata,
  output logic [7:0]   priority_order,
  output logic [31:0]  factor,
  output logic [111:0] period,
  output logic [3:0]   period_write,
  input  logic [3:0]   expiry_drop,
  input  logic [3:0]   epoch_pending,
  input  logic [63:0]  sweep_cycles
);

  localparam int CHANNELS = 4;

  // address decode
  logic       low_page;
  logic       hit_priority;
  logic       hit_status;
  logic       hit_factor;
  logic       hit_period;
  logic       hit_sweep;
  logic       hit_palette;
  logic [1:0] select;

  assign low_page = access_addr[15:8] == 8'h00;
  assign hit_priority = low_page & (access_addr[7:0] == 8'h00);
  assign hit_status = low_page & (access_addr[7:0] == 8'h01);
  assign hit_factor = low_page & (access_addr[7:2] == 6'b000100);
  assign hit_period = low_page & (access_addr[7:2] == 6'b000101);
  assign hit_sweep = low_page & (access_addr[7:2] == 6'b000110);
  assign hit_palette = (access_addr[15:11] == 5'd0) & (access_addr[10:8] != 3'd0) & (access_addr[10:8] <= 3'd4);
  assign select = access_addr[1:0];

  // palette routing
  assign palette_req = access_start & hit_palette;
  assign palette_channel = access_addr[9:8] - 2'd1;
  assign palette_index = access_addr[7:0];
  assign palette_write = access_write;
  assign palette_wdata = access_wdata;

  // writable configuration
  logic        setting_write;
  logic        setting_gclk;
  logic [7:0]  priority_q;
  logic [7:0]  factor_q [CHANNELS];
  logic [27:0] period_q [CHANNELS];
  logic [3:0]  period_write_q;

  assign setting_write = access_start & access_write & (hit_priority | hit_factor | hit_period);

  // clock also runs in reset so that simulation loads the reset values
  clock_gate u_gate_setting (
    .clk         (clk),
    .enable      (setting_write | ~rst_n),
    .test_enable (scan_en),
    .gclk        (setting_gclk)
  );

  always_ff @(posedge setting_gclk or negedge rst_n) begin
    if (!rst_n) begin
      priority_q <= 8'hE4;
      for (int c = 0; c < CHANNELS; c++) begin
        factor_q[c] <= 8'hF0;
        period_q[c] <= '0;
      end
    end else begin
      if (hit_priority)
        priority_q <= access_wdata[7:0];
      for (int c = 0; c < CHANNELS; c++) begin
        if (hit_factor & (select == c[1:0]))
          factor_q[c] <= access_wdata[7:0];
        if (hit_period & (select == c[1:0]))
          period_q[c] <= access_wdata[27:0];
      end
    end
  end

  // a period write restarts the timer with the new value in place
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_write_q <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++)
        period_write_q[c] <= access_start & access_write & hit_period & (select == c[1:0]);
    end
  end

  // dropped expiry counters, write one to clear
  logic [3:0] drop_count_q [CHANNELS];
  logic [3:0] drop_clear;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++)
      drop_clear[c] = access_start & access_write & hit_status & access_wdata[4*c];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++)
        drop_count_q[c] <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (drop_clear[c])
          drop_count_q[c] <= {3'd0, expiry_drop[c]};
        else if (expiry_drop[c] & (drop_count_q[c] != 4'd15))
          drop_count_q[c] <= drop_count_q[c] + 4'd1;
      end
    end
  end

  // read data
  logic [31:0] status;
  logic [31:0] register_rdata;

  assign status = {4'd0, epoch_pending, 8'd0, drop_count_q[3], drop_count_q[2], drop_count_q[1], drop_count_q[0]};

  always_comb begin
    register_rdata = '0;
    if (hit_priority)
      register_rdata = {24'd0, priority_q};
    if (hit_status)
      register_rdata = status;
    if (hit_factor)
      register_rdata = {24'd0, factor_q[select]};
    if (hit_period)
      register_rdata = {4'd0, period_q[select]};
    if (hit_sweep)
      register_rdata = {16'd0, sweep_cycles[16*select +: 16]};
    if (hit_palette)
      register_rdata = palette_rdata[32*palette_channel +: 32];
  end

  // registers answer at once, palettes when the compositor returns
  assign access_done = (access_start & ~hit_palette) | palette_done;
  assign access_rdata = register_rdata;

  assign priority_order = priority_q;
  assign factor = {factor_q[3], factor_q[2], factor_q[1], factor_q[0]};
  assign period = {period_q[3], period_q[2], period_q[1], period_q[0]};
  assign period_write = period_write_q;

endmodule
