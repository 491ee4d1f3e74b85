r17: release 1.2, ``make signoff`` of all four implementations with the release bars
====================================================================================

A clean clone of e84a8a0, beside the locked files and with an empty HOME (``env -i``), ran
``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release``. It started at 03:00:27 and exited 0 at
04:33:37, 93 minutes: the base, both ECOs, the grade and the compact derivative to GDS in 9
minutes; the base and the ECO revision side by side (ended 03:28 and 03:30) and ECO 1's frozen
check; the grade and the derivative side by side (ended 03:55 and 03:51); the own checks of all
four; the views of all four; the files that the runs read shown unchanged; and the released
layouts compared with their listings. The clone held no changed file at the end.

Verdicts, each a release run that compared its figures with runs/signoff.csv::

  SIGNOFF PASS pdc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS pdc_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PARTIAL pdc_slice_eco1 (not signed off): 1 passed   [--only frozen, by design]
  SIGNOFF PASS pdc_slice_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS pdc_slice_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

This is the compact derivative's release run. A release run of over 10,000 cells leaves out the
kit's extra DRC rules ("the kit's extra rules were not run: this is a release of over 10,000
cells"), so the DRC of each took 17 to 23 minutes instead of the 44 to 105 of the full runs
(r12, r14, r16), which ran those rules and passed.

.. list-table:: Figures against the earlier runs of the same layouts
   :header-rows: 1

   * - figure
     - base r17 / r12
     - ECO revision r17 / r12
     - grade r17 / r14
     - compact r17 / r16
   * - setup slack (ns)
     - +1.3775 / +1.3775
     - +1.0132 / +1.0132
     - +0.2685 / +0.2685
     - +1.3067 / +1.3067
   * - hold slack (ns)
     - +0.1071 / +0.1071
     - +0.1071 / +0.1071
     - +0.1261 / +0.1261
     - +0.1381 / +0.1381
   * - power (mW); IR drop
     - 54.34; 0.138%
     - 54.74; 0.138%
     - 60.98; 0.080%
     - 55.51; 0.065%
   * - clock latest, skew, register mean (slow, own check)
     - 2.691, 0.578, 2.580
     - 2.718, 0.597, 2.600
     - 2.754, 0.653, 2.674
     - 2.852, 0.599, 2.747

Every figure equals the earlier run's: the layouts are the same files. The own checks of all four
passed, with every kept bad case failing as it must: scan shift through every chain (``SCAN
SHIFT PASS`` four times), unknowns after reset, the clock check on each run's own parasitics
(``clock tree check pass`` four times), the outline (the base's rule on the base and the grade,
the derivative's on the derivative), TopMetal2, the ring pair (1,562 checks, 0 failed), the SRAM
pin rule on the RTL and both netlists from X and from a random start, the ECO revision's frozen
and chain checks, and the LEF comparisons of the grade and the derivative with the base (``LEF
comparison pass`` twice, and ``LEF comparison FAIL: 1 differences`` on each of the three kept
cases). The files that the runs read were unchanged at the end, and::

  12 of 12 files as listed in runs/release_1.0.1.sha256
  4 of 4 files as listed in runs/release_1.1.sha256

The views of all four were built, each with its ``SHA256SUMS`` and the check that its DEF,
netlist and GDS are the files that its sign-off configuration names. The 39 view hashes of the
base, the ECO revision and the grade equal those of release 1.0.1 and release 1.1 in the
integration notes (section Release files), and the derivative's equal the working build's; they
are in that section too. The derivative's DEF, netlist, GDS and synthesized netlist are listed in
runs/release_1.2.sha256, and its synthesized netlist is the base's (sha256 d8ee40f6...).

Compared with r12 (130 minutes, base and ECO revision only, full runs with the extra DRC rules)
and r14 (94 minutes, the grade alone), this run signs off all four in 93 minutes because its
release runs leave out those rules. Without ``--release`` the full runs took 98 and 105 minutes
for the base and the ECO revision side by side (r12), 94 for the grade (r14) and 44 for the
derivative (r16).

No layout picture is new in this run; the pictures are those of r04 (base), r09 and r10 (ECOs),
r14 (grade) and r16 (compact derivative).
