r02: placement of the trial netlist, and the readout path
=========================================================

Placement at the slow corner with the scan netlist, clock gates, 5% derates and 0.34 ns of setup
uncertainty, ideal clocks (the goal at this stage is a WNS no worse than -0.57 ns, 5% of the
period). Two runs decided something.

First run, RTL fb6bba0, flow 0d5bf74. Setup was met, and the worst logic path ran from an
increment queue's head register through the slot arbiter's combinational grant into readout's
fetch address counter::

  0.878   29 levels  cells  8.757  wires  0.578  u_store.u_chan[0].u_queue.head[21] -> u_readout.fetch_addr_q[11]
  1.018   28 levels  cells  8.599  wires  0.578  u_store.u_chan[0].u_queue.head[21] -> u_readout.fetch_addr_q[10]
  1.164    0 levels  cells  0.000  wires  0.014  u_store.u_chan[3].u_bank0.u_macro/A_DOUT[20] -> u_store.u_chan[3].u_lanes.captured0[20]

The same readout also missed the frame goal under the sustained workload (frame_cycles 34,023
against 32,768), since the four channels fetched in lockstep into two-word buffers and lost
pixels whenever increments held one channel's read slots.

Fix (164c6fc): each channel has its own fetch address and a six-word buffer, and the fetch
grant goes into a register before any address moves. A synchronously asserted second core
reset was added in the same change (review case on palette inputs under reset).

Second run, RTL 164c6fc, with the outer palettes turned to face away from the channel (run r03).
The 29-level path is gone, and the worst paths are now the bank read paths, whose slack is set
by the SRAM's 9.0 ns access::

  0.911    1 levels  cells  0.280  wires  0.011  u_store.u_chan[2].u_bank1.u_macro/A_DOUT[0] -> u_store.u_chan[2].u_lanes.captured1[0]
  0.928    1 levels  cells  0.269  wires  0.010  u_store.u_chan[2].u_bank1.u_macro/A_DOUT[2] -> u_store.u_chan[2].u_lanes.captured1[2]

.. list-table::
   :header-rows: 1

   * - run
     - cells (placed)
     - cell area (um2)
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS, ideal clocks (ns)
     - frame_cycles
   * - fb6bba0
     - 45,340
     - 829,230
     - +0.878
     - 0
     - -0.604
     - 34,023
   * - 164c6fc
     - 49,141
     - 926,761
     - +0.911
     - 0
     - -0.593
     - 32,768

Hold is negative at placement because the bank's Liberty gives A_DIN a hold time of 0.917 ns
at the slow corner; the clock tree stage repairs it with delay cells (run r03). The six-word
buffers cost about 1,500 cells. Not checked at this stage: the shift mode and the fast corner.
