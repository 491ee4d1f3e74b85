r20: make signoff of all five with the release bars, from a clean checkout
==========================================================================

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release`` ran in a clean clone of a14a664 beside
the lock, with an empty environment but for ``PATH`` (``env -i``), from 06:22 to 08:10. It built
all five implementations, and every sign-off run passed with the release bars, but the make ended
with exit 2 in the low-power derivative's own checks, at the clock check's kept case. The fault was
in the check's script, not the design: with a derivative's mean-arrival rule on, the port table
prints a verdict column too, so the kept case counted three failing rows where it expects two
(func and shift). 0b23204 runs the kept case without the mean rule; in the same checkout, pulled to
0b23204, the targets that make had not reached then ran and passed (08:24 to 08:35). Run r21 repeats
the whole ``make signoff`` on the fixed checkout.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - ended
   * - pdc_slice (base)
     - SIGNOFF PASS, 30 passed
     - 06:53
   * - pdc_slice_eco (ECO 2), with ECO 1's frozen figures
     - SIGNOFF PASS, 31 passed; ECO 1 frozen pass
     - 06:55
   * - pdc_slice_100mhz (grade)
     - SIGNOFF PASS, 30 passed
     - 07:14
   * - pdc_slice_compact
     - SIGNOFF PASS, 30 passed
     - 07:10
   * - pdc_slice_lowpower
     - SIGNOFF PASS, 30 passed (the record compared, 17 of 17)
     - 07:31

The low-power derivative's release run gives the figures of its record run r19: 44.33 mW, setup
+1.352 ns, hold +0.141 ns, IR drop 0.070%, die 6,697,240 um2. Release runs leave out the kit's
extra DRC rules above 10,000 cells; r19 ran them on the same layout and passed.

Own checks, views and the chain
-------------------------------

Before the stop: the own checks of the base, the ECO revision, the grade and the compact passed,
and ``make views`` built the views of all five. All 65 sha256 that doc/integration.rst documents
(section Release files) equal this run's ``SHA256SUMS``; the low-power derivative's 13 are this
run's, and equal those of r19's layout.

After the fix, in the same build: ``own-checks-lowpower`` (scan shift, unknowns, the clock check
with its mean rule and both kept cases, outline, TopMetal2, the ring pair, the SRAM pin rule, the
differential test with 432,832 cycles and its kept case at 12,255 differences, the LEF comparison
with the compact and its two kept cases), ``equivalence-chain-all``, ``equivalence-chain-bad``,
``signoff-inputs-check`` and ``check-release-files``, exit 0::

  register mean of clk in func at the slow corner: within 0.1 ns of 2.747 ns
  clock tree check pass
  DIFF PASS: 432832 cycles compared over 8 seeds, 270616 pixels
  rtl_placed       EQUIVALENT (exit 0)     13.8 s  registers free  (low-power derivative)
  placed_routed    EQUIVALENT (exit 0)      3.4 s  registers 8938 paired
  weight-product case: NOT-EQUIVALENT (exit 1)
  12 of 12 files as listed in runs/release_1.0.1.sha256
  4 of 4 files as listed in runs/release_1.2.sha256

Each proof of the chain ended EQUIVALENT (exit 0): base, grade and compact RTL to placed in 9.3 to
9.8 s and placed to routed in 1.0 to 1.7 s with 8,918 registers paired; the ECO revision's RTL to
synthesis in 9.1 s and synthesis to routed in 3.1 s with 8,930 paired. The released layouts of
releases 1.0.1, 1.1 and 1.2 were unchanged byte for byte; release 1.3's listing was written from
this run's build of the low-power derivative after it.
