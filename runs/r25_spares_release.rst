r25: the spare-cell revision's release run
==========================================

``signoff run signoff/pdc_slice_spares.toml --release -j 6 --out
build/signoff/r24_spares_release`` on main at 9a2c396, whose spare-cell layout is byte for byte run
r22's (runs/release_1.4.sha256), beside run r24: SIGNOFF PASS in 26 minutes, its figures compared
with r22's record. Release runs leave out the kit's extra DRC rules above 10,000 cells (the command
says so); r22's record run passed them on the same layout.

Excerpt of the run's log::

  PASS  frozen       9 of 9 items passed, 322 s
  PASS  electrical   19 of 19 items passed, 451 s
  PASS  slack        39 of 39 items passed, 453 s
  PASS  lvs          11 of 11 items passed, 1269 s
  PASS  drc          3 of 3 items passed, 1369 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  rtl          7 of 7 items passed, 1565 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=54.921 period_ns=11.428 setup_slack_ns=1.0397 hold_slack_ns=0.10702 ...
  SIGNOFF PASS pdc_slice_spares: 31 passed; not applicable: rebuilt, levels, faults
