r21: make signoff of all five with the release bars, from a clean checkout
==========================================================================

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release`` ran in a clean clone of 0b23204 beside
the lock, with an empty environment but for ``PATH`` (``env -i``), from 08:24 to 10:30 (126
minutes, with a CI run and run r20's remaining targets beside it for the first half hour). It
ended with exit 0. It repeats run r20 with the clock check's kept case mended.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - ended
   * - build of the base, both ECOs, the grade, the compact and the low-power derivatives
     - every stage ran, the low-power derivative from its synthesis at ``LOW_POWER`` = 1
     - about 08:33
   * - pdc_slice (base)
     - SIGNOFF PASS, 30 passed
     - 08:57
   * - pdc_slice_eco (ECO 2); ECO 1's frozen figures
     - SIGNOFF PASS, 31 passed; frozen pass
     - 09:00
   * - pdc_slice_compact
     - SIGNOFF PASS, 30 passed
     - 09:18
   * - pdc_slice_100mhz (grade)
     - SIGNOFF PASS, 30 passed
     - 09:22
   * - pdc_slice_lowpower
     - SIGNOFF PASS, 30 passed (release bars, the record of r19 compared)
     - 09:39
   * - own checks of all five, views of all five
     - pass, every kept case failing as it must; five clock checks pass
     - 10:28
   * - equivalence chain and its failing case
     - ten proofs EQUIVALENT (exit 0), the weight-product case NOT-EQUIVALENT (exit 1)
     - 10:29
   * - files the sign-off runs read; released layouts
     - unchanged; releases 1.0.1, 1.1 and 1.2 byte for byte
     - 10:30

Chain figures::

  base      rtl_placed   EQUIVALENT (exit 0)   9.7 s   placed_routed EQUIVALENT (exit 0) 1.5 s
  grade     rtl_placed   EQUIVALENT (exit 0)   9.7 s   placed_routed EQUIVALENT (exit 0) 1.6 s
  compact   rtl_placed   EQUIVALENT (exit 0)   9.2 s   placed_routed EQUIVALENT (exit 0) 1.1 s
  lowpower  rtl_placed   EQUIVALENT (exit 0)  10.7 s   placed_routed EQUIVALENT (exit 0) 2.1 s
  ECO       rtl_synth    EQUIVALENT (exit 0)  11.4 s   synth_routed  EQUIVALENT (exit 0) 3.1 s

The figures of every sign-off run equal those of runs r12, r14, r16 and r19. After the run, the
build was also compared with release 1.3's listing, which 0b23204 did not yet check: 4 of 4 files
as listed. All 65 view hashes that doc/integration.rst documents equal this run's ``SHA256SUMS``.
Release runs leave out the kit's extra DRC rules above 10,000 cells; the full runs of the same
layouts passed them (r12, r14, r16, r19).
