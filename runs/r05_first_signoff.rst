r05: the first whole sign-off run
=================================

The sign-off command ran every check on the layout of a6b3ea4 with the configuration of 1c87f57
(both modes, slow, typical and fast corners, extracted parasitics, 5% derates), in 109 minutes of
which the kit's DRC deck took most. Its verdict was SIGNOFF FAIL: 24 checks passed and five
failed. The verdict lines::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 11 s
  FAIL  structure    5 of 6 items passed, 29 s
  FAIL  bench        14 of 15 items passed, 135 s
  PASS  equiv        6 of 6 items passed, 138 s
  ERROR mutants      0 of 1 items passed, 144 s
  ERROR coverage     1 of 2 items passed, 144 s
  PASS  crossings    7 of 7 items passed, 162 s
  PASS  placement    3 of 3 items passed, 174 s
  PASS  parasitics   3 of 3 items passed, 207 s
  PASS  electrical   19 of 19 items passed, 208 s
  PASS  slack        39 of 39 items passed, 210 s
  PASS  corners      12 of 12 items passed, 211 s
  PASS  antenna      1 of 1 items passed, 226 s
  PASS  grid         7 of 7 items passed, 226 s
  FAIL  gatesim      14 of 22 items passed, 395 s
  PASS  exceptions   3 of 3 items passed, 403 s
  PASS  clocks       16 of 16 items passed, 403 s
  PASS  constrained  19 of 19 items passed, 404 s
  PASS  sdc          21 of 21 items passed, 404 s
  PASS  macros       11 of 11 items passed, 405 s
  PASS  power        4 of 4 items passed, 584 s
  PASS  ir           2 of 2 items passed, 896 s
  PASS  routing      6 of 6 items passed, 925 s
  PASS  rtl          7 of 7 items passed, 1168 s
  PASS  lvs          11 of 11 items passed, 1403 s
  PASS  drc          3 of 3 items passed, 6525 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared

Every layout, timing, DRC and LVS check passed. The five failures, and what followed:

- structure: the reserved bits [31:29] of each flit lane are inputs that nothing reads. The
  configuration now lists them under ``[[allow]]`` with that reason.
- bench: test=reset_core read word 5 of the first frame after a core reset and expected the first
  flit's hits, but readout's six words of fetch-ahead may read it before the write lands, which
  the specification leaves order free. The test now aims that flit at word 12.
- coverage and mutants could not run, because a bench run failed on the RTL.
- gatesim: test=dither, limits and sweep_race failed on both netlists from every start with
  "frame 0: 15 pixels could not be checked", and reset_core as above. The reference model of that
  time did not allow every order that the specification leaves free around a sweep, and pixels of
  palette entries never written matched only by chance on the RTL, where the memories start at
  zero. The reference model now carries the window of each pending increment and epoch.

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst of both modes and three corners
     - +1.378 ns
   * - hold slack, worst (fast corner, both modes)
     - +0.107 ns
   * - clock latency, skew, port skew
     - 2.580 ns, 0.273 ns, 0.162 ns
   * - clock slew at typical, worst
     - 55 ps
   * - static IR drop, worst rail, every TopMetal1 strap fed
     - 0.134%
   * - workload power
     - 54.3 mW (macros 18.8 mW, clock 12.9 mW)
   * - die, core
     - 4,026.72 x 2,706.48 um, 3,986.40 x 2,661.12 um
   * - utilization (cells, taps and macros over the core)
     - 48.7%
   * - cells: synthesized, placed
     - 40,901, 53,083
   * - router violations, DRC, LVS
     - 0, pass, pass

The DRC check treats the kit's SRAMs as black boxes and did not check density. The IR drop of
this run fed every TopMetal1 strap; fed only at the chip's TopMetal2 crossings (151.2 um for each
net, 0f4fdb9) the power and IR checks alone read 0.138% (1.65 mV).

runs/signoff.csv holds this run's figures, written by the command's --record option.
