r06: the failed groups again on the final commit
================================================

The five groups that failed in r05 (structure, bench, coverage, mutants, gatesim) ran again with
lock, design and goals on commit 8b590b9, whose layout is r05's. The verdict lines::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  structure    7 of 7 items passed, 24 s
  PASS  bench        15 of 15 items passed, 119 s
  PASS  coverage     3 of 3 items passed, 129 s
  PASS  gatesim      22 of 22 items passed, 176 s
  PASS  mutants      2 of 2 items passed, 248 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PARTIAL pdc_slice (not signed off): 8 passed

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
   * - bench runs passing on the RTL
     - 10 of 11
     - 11 of 11
   * - gate-level runs passing (both netlists, four starts each)
     - 14 of 22 items
     - 22 of 22
   * - lines, branches covered
     - not run
     - 99.8%, 97.8%
   * - mutants caught, all and control
     - not run
     - 29 of 30, 20 of 20
   * - bench_sweep_cycles, bench_frame_cycles
     - 4,100, 32,768
     - 4,100, 32,768

Between the runs, two mutant survivors were answered with better tests: the sweep's cycle count
not restarted at word 0 (the sweep runs now check SWEEP_CYCLES), and a fault in the flit slot
release (the limits run now fills each channel's queue alone on sixteen words of one bank). The
survivor that remains, the palette's memory enable stuck at 1, shows nothing at the ports, since
the kit's SRAM model does nothing while its read and write enables are low. The bench also judges
outputs in reset only after the power-up reset has acted, which random start states needed.

This run is not a sign-off: the layout groups were not rerun here. They passed in r05 on the
same layout: ``make gds`` in a clean clone of c3c7608 rebuilt a final DEF byte for byte equal to
the one r05 judged. A whole run on this commit had not finished when this record was written.
