r14: the 100 MHz grade's whole sign-off from a clean checkout, SIGNOFF PASS
==========================================================================

A clean clone of 9f88b9c, beside the locked files and with an empty HOME (``env -i``), ran
``make grade`` (22:32 to 22:34, 2 minutes) and ``make signoff-grade SIGNOFF_CORES=8`` (22:34 to
00:08, 94 minutes, the kit's extra DRC rules most of it). Its final DEF and GDS equal the working
build's byte for byte (sha256 e8c65069799f6731... and f46814e1911a2fd6...).

Every check passed but the record::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  bench        16 of 16 items passed, 132 s
  PASS  electrical   19 of 19 items passed, 470 s
  PASS  slack        39 of 39 items passed, 472 s
  PASS  clocks       16 of 16 items passed, 696 s
  PASS  mutants      2 of 2 items passed, 748 s
  PASS  ir           2 of 2 items passed, 895 s
  PASS  rtl          7 of 7 items passed, 960 s
  PASS  lvs          11 of 11 items passed, 1060 s
  PASS  drc          3 of 3 items passed, 5620 s
  PASS  goals        4 of 4 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for pdc_slice_100mhz: run once with --record, and commit it
  figures: bench_frame_cycles=32768 bench_sweep_cycles=4100 synth_cells=40875 die_area_um2=1.0898e+07
  core_area_um2=1.0608e+07 cell_area_um2=1.0323e+06 wire_length_um=3.4812e+06 power_mw=60.984
  period_ns=10 setup_slack_ns=0.26848 hold_slack_ns=0.12612 timed_endpoints=44255 exceptions=18
  excepted_endpoints=352 max_delays_ns=60
  SIGNOFF FAIL pdc_slice_100mhz (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record check needs a row of recorded figures for the configuration in runs/signoff.csv,
which only a run with ``--record`` writes; the base's and the ECO revision's rows came from
earlier runs (r08, r10). A ``--record`` run of the same clone followed (section Record run).

Worst paths with this run's parasitics (``scripts/macro_paths.tcl``)::

  macro path                           setup ns    hold ns
  bank read data out                      0.268      2.894
  bank address in                         8.094      0.205
  bank write data in                      7.987      0.176
  bank enables in                         7.397      0.194
  palette read data out                   1.915      1.653
  palette address in                      7.913      0.272
  palette write data in                   8.086      0.188
  palette enables in                      7.372      0.249
  bank capture flop onwards               2.031      0.180
  all paths                               0.268      0.126

Before (the base's layout at 10 ns, run r11) the bank read path was -0.050 ns; after, +0.268 ns:
the bank clock pin at 2.206 ns (late), A_DOUT 9.533 ns later straight into its capture flop, the
capture clock at 2.524 ns (early), uncertainty 0.340 ns, clock reconvergence credit 0.151 ns,
setup 0.327 ns.

Own checks (``make signoff-spef-grade own-checks-grade`` with this run's parasitics, on the
working build, whose layout is this run's byte for byte), all passing::

  func   slow  clk         8676     12     2.101     2.673     2.754   0.653  pass
  shift  slow  clk         8676     12     2.101     2.673     2.754   0.653  pass
  clock tree check pass
  SCAN SHIFT PASS
  TopMetal2 check pass
  build/checks_100mhz/sram_pins/final random start: pass
  LEF comparison pass

and every kept bad case failed as it must (among them the moved pin: ``LEF comparison FAIL: 1
differences``). The SRAM pin rule held on the RTL, the synthesized and the routed netlists in
all six runs and from a random start; unknowns after reset, outline, the ring pair and its two
broken nodes passed too.

.. image:: r14_grade_routed.png
   :width: 480
   :alt: routed 100 MHz grade: the base's floorplan, capture flops along the bank edges

.. image:: r14_grade_clock_tree.png
   :width: 480
   :alt: clock nets of the 100 MHz grade

Record run
----------

``make signoff-grade SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` on the same clone, 00:08 to 01:40
(92 minutes), wrote the grade's fifteen figures into runs/signoff.csv (committed with this
record) and ended::

  PASS  drc          3 of 3 items passed
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pdc_slice_100mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with the same figures as the first run (setup +0.268483 ns, hold +0.126125 ns, 60.98 mW), and IR
drop 0.080% (0.955 mV). The grade has no ``--release`` run.
