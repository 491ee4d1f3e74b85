module ring_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sram_rst_n,
  input  logic        store_ready,
  input  logic        cross_req,
  input  logic [15:0] cross_addr,
  input  logic        cross_write,
  input  logic [31:0] cross_wdata,
  output logic        cross_ack,
  output logic [31:0] cross_rdata,
  output logic        core_ready,
  output logic        access_start,
  output logic [15:0] access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    START,
    BUSY,
    ACK
  } state_t;

  state_t      state_q;
  logic        req_sync;
  logic        req_seen_q;
  logic        core_ready_q;
  logic        ack_q;
  logic [15:0] command_addr_q;
  logic        command_write_q;
  logic [31:0] command_data_q;
  logic [31:0] read_data_q;
  logic        capture;
  logic        finish;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_req),
    .q     (req_sync)
  );

  // one access per rising request, none before the store is ready
  assign capture = (state_q == IDLE) & req_seen_q & core_ready_q;
  assign access_start = state_q == START;
  assign finish = ((state_q == START) | (state_q == BUSY)) & access_done;

  // reset at a clock edge from here to the palette pins, so that a core reset
  // never lands inside a setup window, and the request passes one more flop
  // because its synchronizer clears asynchronously
  always_ff @(posedge clk) begin
    if (!sram_rst_n) begin
      state_q <= WAIT_LOW;
      req_seen_q <= 1'b0;
      core_ready_q <= 1'b0;
    end else begin
      req_seen_q <= req_sync;
      core_ready_q <= store_ready;
      case (state_q)
        WAIT_LOW: begin
          if (!req_seen_q)
            state_q <= IDLE;
        end
        IDLE: begin
          if (capture)
            state_q <= START;
        end
        START: begin
          if (access_done) begin
            state_q <= ACK;
          end else begin
            state_q <= BUSY;
          end
        end
        BUSY: begin
          if (access_done) begin
            state_q <= ACK;
          end
        end
        ACK: begin
          if (!req_seen_q)
            state_q <= IDLE;
        end
        default: begin
          state_q <= WAIT_LOW;
        end
      endcase
    end
  end

  // The acknowledge is cleared at once by the core reset, so that no access that the reset meets
  // is acknowledged: the configuration registers and the palette read register clear at once, and
  // the state machine above only at sram_rst_n, two edges later. It feeds the ring side's
  // synchronizer alone, so its asynchronous clear reaches no palette pin.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ack_q <= 1'b0;
    else if (!sram_rst_n)
      ack_q <= 1'b0;
    else if (finish)
      ack_q <= 1'b1;
    else if (state_q == ACK && !req_seen_q)
      ack_q <= 1'b0;
  end

  // command from the ring domain, stable while the request is high
  always_ff @(posedge clk) begin
    if (!sram_rst_n) begin
      command_addr_q <= '0;
      command_write_q <= 1'b0;
      command_data_q <= '0;
    end else if (capture) begin
      command_addr_q <= cross_addr;
      command_write_q <= cross_write;
      command_data_q <= cross_wdata;
    end
  end

  // returned data has no reset, so a core reset after the access leaves it intact
  always_ff @(posedge clk) begin
    if (finish)
      read_data_q <= access_rdata;
  end

  assign access_addr = command_addr_q;
  assign access_write = command_write_q;
  assign access_wdata = command_data_q;
  assign cross_ack = ack_q;
  assign cross_rdata = read_data_q;
  assign core_ready = core_ready_q;

endmodule
