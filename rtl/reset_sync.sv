module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n,
  output logic sram_reset_n
);

  logic stage1_q;
  logic stage2_q;
  logic sram_stage1_q;
  logic sram_stage2_q;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // held released in scan mode
  assign reset_out_n = stage2_q | scan_mode;

  // a copy asserted at a clock edge, for registers whose reset must never
  // fall inside a setup window, with two flops to resolve the assertion
  always_ff @(posedge clk) begin
    sram_stage1_q <= stage2_q;
    sram_stage2_q <= sram_stage1_q;
  end

  assign sram_reset_n = sram_stage2_q | scan_mode;

endmodule
