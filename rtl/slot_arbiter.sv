module slot_arbiter (
  input  logic increment_request,
  input  logic readout_request,
  input  logic sweep_request,
  (* keep *) output logic grant_increment,
  (* keep *) output logic grant_readout,
  (* keep *) output logic grant_sweep
);

  // strict priority
  assign grant_increment = increment_request;
  assign grant_readout = readout_request & ~increment_request;
  assign grant_sweep = sweep_request & ~increment_request & ~readout_request;

endmodule
