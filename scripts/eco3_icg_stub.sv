// The settings' clock gate as the plain clock, for the write-cycle proof (scripts/eco3_write_cycle.sv):
// the registers behind the gate are not judged there, and RESERVE is not behind it.
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  assign GCLK = CLK;
endmodule
