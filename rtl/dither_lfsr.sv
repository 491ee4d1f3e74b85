module dither_lfsr #(
  parameter logic [7:0] SEED = 8'd1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       step,
  output logic [7:0] state
);

  logic feedback;

  // taps per Test und Verlässlichkeit, slide set 4, section 3.5
  assign feedback = state[0] ^ state[2] ^ state[3] ^ state[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEED;
    end else if (step) begin
      state <= {feedback, state[7:1]};
    end
  end

endmodule
