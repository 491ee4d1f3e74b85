r15: the 100 MHz grade's release run, SIGNOFF PASS
===================================================

A clean clone of 66bcbd1, beside the locked files and with an empty HOME (``env -i``), ran
``make grade`` (02:01 to 02:04, 2 minutes), compared the grade's files with release 1.1's listing
(``scripts/signoff_inputs.py --check runs/release_1.1.sha256``: 4 of 4 unchanged, so the layout is
r14's byte for byte after the settings' text was corrected), and ran ``make signoff-grade
SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release`` (02:04 to 02:25, 22 minutes)::

  PASS  electrical   19 of 19 items passed, 223 s
  PASS  slack        39 of 39 items passed, 228 s
  PASS  clocks       16 of 16 items passed, 504 s
  PASS  ir           2 of 2 items passed, 960 s
  PASS  rtl          7 of 7 items passed, 1066 s
  PASS  lvs          11 of 11 items passed, 1184 s
  PASS  drc          3 of 3 items passed, 1294 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: ... power_mw=60.984 period_ns=10 setup_slack_ns=0.26848 hold_slack_ns=0.12612 ...
  SIGNOFF PASS pdc_slice_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run compares every figure with the grade's row of runs/signoff.csv (r14) and found
them equal. It is shorter than r14's 94 minutes because a release run of over 10,000 cells leaves
out the kit's extra DRC rules ("the kit's extra rules were not run: this is a release of over
10,000 cells"); r14 ran them and passed. As in every run, DRC treats the SRAMs as the kit's black
boxes and density is not checked, and 568 of 29,193 compare points of the RTL check rest on
20,000 random cycles.
