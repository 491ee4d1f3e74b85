r07: whole sign-off, SIGNOFF PASS
=================================

The sign-off command ran every check again on the layout of a6b3ea4, with the bench of 4feec02
and the configuration of 0f4fdb9 (IR fed at the chip's TopMetal2 crossings). It started before
r06 and ended after it, in about 105 minutes. The verdict lines::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 9 s
  PASS  structure    7 of 7 items passed, 24 s
  PASS  bench        15 of 15 items passed, 125 s
  PASS  equiv        6 of 6 items passed, 129 s
  PASS  crossings    7 of 7 items passed, 150 s
  PASS  parasitics   3 of 3 items passed, 221 s
  PASS  electrical   19 of 19 items passed, 222 s
  PASS  slack        39 of 39 items passed, 225 s
  PASS  corners      12 of 12 items passed, 226 s
  PASS  antenna      1 of 1 items passed, 228 s
  PASS  grid         7 of 7 items passed, 231 s
  PASS  coverage     3 of 3 items passed, 240 s
  PASS  placement    3 of 3 items passed, 283 s
  PASS  constrained  19 of 19 items passed, 368 s
  PASS  clocks       16 of 16 items passed, 368 s
  PASS  exceptions   3 of 3 items passed, 369 s
  PASS  sdc          21 of 21 items passed, 369 s
  PASS  power        4 of 4 items passed, 542 s
  PASS  macros       11 of 11 items passed, 547 s
  PASS  gatesim      22 of 22 items passed, 729 s
  PASS  routing      6 of 6 items passed, 840 s
  PASS  mutants      2 of 2 items passed, 912 s
  PASS  ir           2 of 2 items passed, 968 s
  PASS  rtl          7 of 7 items passed, 1121 s
  PASS  lvs          11 of 11 items passed, 1180 s
  PASS  drc          3 of 3 items passed, 5996 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pdc_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst of both modes and three corners
     - +1.378 ns
   * - hold slack, worst (fast corner)
     - +0.107 ns
   * - static IR drop, worst rail, fed at TopMetal2 crossings 151.2 um apart
     - 0.138%
   * - workload power
     - 54.3 mW
   * - lines, branches covered; mutants caught (all, control)
     - 99.8%, 97.8%; 29 of 30, 20 of 20
   * - bench_sweep_cycles, bench_frame_cycles
     - 4,100, 32,768

The commits after 0f4fdb9 change only the bench (c278b78: outputs in reset are judged after the
power-up reset has acted) and documents. r06 ran the bench's groups on a commit with that change
and passed them. The DRC check treats the kit's SRAMs as black boxes and did not check density.
