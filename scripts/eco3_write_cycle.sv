// ECO 3's RESERVE field against the interface document (section ECO 3 revision): a slot decision in
// the cycle of a PRIORITY write uses the old value and the next one the new; a read of PRIORITY
// returns the field in [9:8]; the core reset sets it to 0. The configuration registers and one slot
// arbiter of ECO 3's RTL are checked against a model written from the specification's table
// (section Reservation period (ECO 3)), for every input sequence, by a proof of the model checker.
// With EARLY defined the model takes a write in its own cycle, which must fail (the kept case).
module eco3_write_cycle (
  input logic        clk,
  input logic        rst_n,
  input logic        access_start,
  input logic [15:0] access_addr,
  input logic        access_write,
  input logic [31:0] access_wdata,
  input logic        slot_open,
  input logic        slot_bank,
  input logic        epoch_pending,
  input logic        increment_request,
  input logic        readout_request,
  input logic        sweep_request,
  input logic [3:0]  expiry_drop,
  input logic [63:0] sweep_cycles,
  input logic [3:0]  saturation
);

  logic [31:0] access_rdata;
  logic [1:0]  reserve_period;
  logic        grant_increment;
  logic        grant_readout;
  logic        grant_sweep;

  config_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .access_start    (access_start),
    .access_addr     (access_addr),
    .access_write    (access_write),
    .access_wdata    (access_wdata),
    .access_done     (),
    .access_rdata    (access_rdata),
    .palette_req     (),
    .palette_channel (),
    .palette_index   (),
    .palette_write   (),
    .palette_wdata   (),
    .palette_done    (1'b0),
    .palette_rdata   (128'd0),
    .priority_order  (),
    .factor          (),
    .period          (),
    .period_write    (),
    .reserve_period  (reserve_period),
    .expiry_drop     (expiry_drop),
    .epoch_pending   ({3'd0, epoch_pending}),
    .sweep_cycles    (sweep_cycles),
    .saturation      (saturation)
  );

  slot_arbiter u_arbiter (
    .clk               (clk),
    .rst_n             (rst_n),
    .slot_open         (slot_open),
    .slot_bank         (slot_bank),
    .epoch_pending     (epoch_pending),
    .reserve_period    (reserve_period),
    .increment_request (increment_request),
    .readout_request   (readout_request),
    .sweep_request     (sweep_request),
    .grant_increment   (grant_increment),
    .grant_readout     (grant_readout),
    .grant_sweep       (grant_sweep)
  );

  // the model: PRIORITY is address 0x0000; the field takes the written bits at the end of the
  // cycle in which the write starts; the window counts read slots of bank 1 modulo 8 while an
  // epoch is pending and is 0 otherwise
  logic       priority_write;
  logic [1:0] setting;
  logic [1:0] setting_now;
  logic [2:0] window;
  logic       match;

  assign priority_write = access_start & access_write & (access_addr == 16'h0000);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      setting <= 2'd0;
    else if (priority_write)
      setting <= access_wdata[9:8];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      window <= 3'd0;
    else if (!epoch_pending)
      window <= 3'd0;
    else if (slot_open & slot_bank)
      window <= window + 3'd1;
  end

`ifdef EARLY
  assign setting_now = priority_write ? access_wdata[9:8] : setting;
`else
  assign setting_now = setting;
`endif

  // every fourth, every second, every eighth read slot, or none
  always_comb begin
    case (setting_now)
      2'd0: match = (window % 3'd4) == 3'd1;
      2'd1: match = (window % 3'd2) == 3'd1;
      2'd2: match = window == 3'd1;
      default: match = 1'b0;
    endcase
  end

  logic reserved;
  assign reserved = epoch_pending & slot_open & match;

  initial assume (!rst_n);

  always_comb begin
    if (rst_n) begin
      // the sweep goes first in a reserved slot, else the base's strict priority
      assert (grant_sweep == (sweep_request & (reserved | (~increment_request & ~readout_request))));
      assert (grant_increment == (increment_request & ~(reserved & sweep_request)));
      assert (grant_readout == (readout_request & ~increment_request & ~(reserved & sweep_request)));
      // the read-back
      if (access_start && access_addr == 16'h0000)
        assert (access_rdata[9:8] == setting);
    end
  end

endmodule
