r04: routing after the readout change, and the hold and port fixes
===================================================================

The RTL of 164c6fc (six-word readout buffers, second core reset) grew the placed design to about
49,000 cells, and the flow was taken to GDS again.

Palette gap. Global routing overflowed by one track at (3513, 1051) um, 116% of what detailed
routing can fill, in the 38 um gap between the palettes of channels 0 and 1. The outer palette's
pin edge faced the back of the inner one, so the gap carried both its pin wiring and its logic.
The outer palettes now face away from the channel (6e01739), and global routing has no overflow.

Fast-corner hold at the ports. The clock tree stage stopped on its own check::

  cts at fast: setup WNS 3.968 ns, TNS 0.000 ns; hold WNS -0.018 ns, TNS -0.019 ns
  -0.018  scan_in[6] -> u_store.u_chan[3].u_sched.entry_hits[1][27] (SCD)
  -0.001  inc_data[40] -> u_store.u_port.flit[37] (D)

The hold repair had run in a session with both corners loaded. Port budgets count from the mean
clock arrival, and with two corners loaded its reference pin was u_readout.pixel_counts_q[16],
1.145 ns at the fast corner, against u_readout.filled_q[0][0] at 1.041 ns with the fast corner
alone, so every input path was timed 0.104 ns late. A hold round in a session with only the fast
corner loaded now follows the clock tree and routing (a6b3ea4).

Port buffers. The first sign-off timing and electrical run on this layout failed one item::

  FAIL  electrical   port_buffers: 10 ports feed logic directly (inc_valid, ring_in_data[0..7], ring_in_valid)

Every port now gets a buffer in placement (162 cells).

Hold margin. The second sign-off run passed timing and electrical, with the worst hold at
+0.015 ns (scan_in[5] to a scheduler flop, fast corner, both modes) where the flow read
+0.054 ns, because sign-off extracts the fast corner at 0.88 times the nominal capacitance. The
route stage's fast round now runs while hold is under 0.1 ns.

.. list-table:: Sign-off timing, all corners and both modes
   :header-rows: 1

   * - run
     - setup WNS (ns)
     - hold WNS (ns)
     - clock latency (ns)
     - clock skew (ns)
     - port skew (ns)
     - verdict of timing and electrical
   * - first (ports unbuffered)
     - +1.331
     - +0.116
     - 2.651
     - 0.371
     - 0.234
     - FAIL (port_buffers)
   * - second (ports buffered)
     - +1.377
     - +0.015
     - 2.580
     - 0.273
     - 0.162
     - pass

The flow's own figures on the final layout of a6b3ea4 (router's timer, extracted): setup
+1.322 ns at the slow corner, hold +0.130 ns at the fast corner, insertion delay 2.566 ns and
skew 0.555 ns at the slow corner, no overflow, no router or antenna violation, 49% of the core
occupied by cells and macros. The whole sign-off of this layout is run r05. The picture of the
routed layout is r04_routed.png and of the clock tree r04_clock_tree.png.
