r27: make signoff with the default bars, from a clean checkout (stopped after four of seven)
=============================================================================================

``make signoff`` (``SIGNOFF_CORES`` 8, no ``SIGNOFF_FLAGS``: the default bars, the kit's extra DRC
rules included) ran in a clean clone of 88b745c beside the lock, with an empty environment but for
``PATH`` and an empty ``HOME`` (``env -i``), from 22:35 on 26 December. Commit 88b745c starts the
seven sign-off runs one after another as the memory allows (``scripts/signoff_queue.py``: at least
12 minutes apart, with 30 GB available) instead of in fixed pairs. The run was stopped
at 02:56 on 27 December, 4 hours 20 minutes after its start and before the working session's
end, with four of the seven signed off: the spare-cell revision's run was stopped in its DRC, and
ECO 3, the compact derivative, ECO 1's frozen figures, the own checks, the views and the
equivalence chain did not run. ``make signoff`` with the default bars has therefore
still not run to its end (README, section Status); this record says why it cannot within a
working session on this machine.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - started, ended
   * - build of all seven from synthesis, ECO 3 through its rectification
     - every stage ran; the released layouts' files byte for byte as listed (below)
     - 22:35, 22:53
   * - the queue's kept cases (``make check-signoff-queue-bad``)
     - a failing job and one that cannot start fail the queue, as they must
     - 22:53
   * - pdc_slice (base)
     - SIGNOFF PASS, 30 passed, record compared (17 of 17); DRC with the extra rules 6,867 s;
       setup +1.378 ns, hold +0.107 ns, 54.35 mW
     - 22:53, 00:48
   * - pdc_slice_eco (ECO revision)
     - SIGNOFF PASS, 31 passed, record compared (18 of 18); DRC 7,653 s; setup +1.013 ns,
       hold +0.107 ns, 54.74 mW
     - 23:05, 01:13
   * - pdc_slice_100mhz (grade)
     - SIGNOFF PASS, 30 passed, record compared (17 of 17); DRC 7,158 s; setup +0.268 ns,
       hold +0.126 ns, 60.98 mW
     - 00:48, 02:47
   * - pdc_slice_lowpower
     - SIGNOFF PASS, 30 passed, record compared (17 of 17); DRC 3,307 s (the compact outline);
       setup +1.352 ns, hold +0.141 ns, 44.33 mW
     - 01:16, 02:11
   * - pdc_slice_spares
     - stopped 44 minutes in, in its DRC; no verdict
     - 02:11, 02:56
   * - pdc_slice_eco3, pdc_slice_compact, ECO 1's frozen figures
     - not started (ECO 3 waited for memory: 26.2 GB free at 02:51, under the queue's 30)
     -
   * - own checks, views, spare plan, ECO 3's proofs, equivalence chain, input and release checks
     - not run in this run (r26 ran them all on 051b425, whose layouts these are)
     -

Every released layout was built again byte for byte in the clone: ``scripts/signoff_inputs.py
--check`` on the listings of releases 1.0.1 (12 files), 1.1, 1.2, 1.3 (4 each) and 1.4 (9) found
every file as listed (run by hand in the clone after the builds; ``make signoff`` checks them only
at its end, which this run did not reach).

Sign-off of the base (``build/signoff/pdc_slice``, excerpt)::

  PASS  rtl          7 of 7 items passed, 1013 s
  PASS  lvs          11 of 11 items passed, 1163 s
  PASS  drc          3 of 3 items passed, 6867 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS pdc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off of the ECO revision (``build/signoff/pdc_slice_eco``, excerpt)::

  PASS  frozen       8 of 8 items passed, 304 s
  PASS  lvs          11 of 11 items passed, 1279 s
  PASS  drc          3 of 3 items passed, 7653 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pdc_slice_eco: 31 passed; not applicable: rebuilt, levels, faults

Sign-off of the 100 MHz grade and of the low-power derivative (excerpts)::

  PASS  lvs          11 of 11 items passed, 1422 s
  PASS  drc          3 of 3 items passed, 7158 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS pdc_slice_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults

  PASS  lvs          11 of 11 items passed, 1139 s
  PASS  drc          3 of 3 items passed, 3307 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS pdc_slice_lowpower: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each run's record check compared its figures with the layout's record run (r12, r14, r19) and
passed; the figures above are those of the README's tables.

Memory
------

The queue samples the memory available and the resident memory of each run's process tree every
five minutes (``build/signoff/logs/queue.log``; excerpt)::

  22:53:35 pdc_slice started (free 46.4 GB)
  23:03:35 free 37.7 GB; resident GB: pdc_slice 8.8
  23:05:35 pdc_slice_eco started (free 37.5 GB)
  23:20:35 free 9.5 GB; resident GB: pdc_slice 20.2, pdc_slice_eco 17.9
  23:35:35 free 7.6 GB; resident GB: pdc_slice 17.9, pdc_slice_eco 21.8
  00:05:35 free 18.1 GB; resident GB: pdc_slice 13.9, pdc_slice_eco 15.0
  00:35:35 free 26.2 GB; resident GB: pdc_slice 9.8, pdc_slice_eco 10.8
  00:48:15 pdc_slice ended, exit 0
  00:48:15 pdc_slice_100mhz started (free 35.7 GB)
  01:08:15 free 16.2 GB; resident GB: pdc_slice_eco 10.8, pdc_slice_100mhz 20.3
  01:13:35 pdc_slice_eco ended, exit 0
  01:16:35 pdc_slice_lowpower started (free 30.6 GB)
  01:31:35 free 15.5 GB; resident GB: pdc_slice_100mhz 19.1, pdc_slice_lowpower 12.8
  02:11:55 pdc_slice_lowpower ended, exit 0
  02:11:55 pdc_slice_spares started (free 32.0 GB)
  02:31:56 free 16.6 GB; resident GB: pdc_slice_100mhz 9.8, pdc_slice_spares 20.9
  02:47:56 pdc_slice_100mhz ended, exit 0
  02:51:56 free 26.2 GB; resident GB: pdc_slice_spares 20.9

What this shows:

- The command's own process holds 7 to 9 GB from its first ten minutes to its end. With its timing,
  extraction, LVS and first DRC jobs a run on the full outline holds 16 to 22 GB from about its
  fifteenth to its eightieth minute, 14 to 16 GB to about its hundredth, and 7 to 11 GB in its
  last half hour, when only the latch-up part of the extra rules (LU.c and LU.c1, one thread) is
  left. The low-power derivative, on the compact outline, held up to 13.8 GB and took 55 minutes.
- Two runs in their first hour left 7.6 to 11.4 GB of the 47 GB free, so a third could not start
  before one of them neared its end; the queue started each next run within minutes of that
  (the grade as the base ended, the spare-cell revision as the low-power derivative ended), where
  the fixed pairs waited for the slower of the two.
- Runs on the full outline took 1 h 55 min to 2 h 08 min here, those on the compact outline about
  an hour. On this run's course the spare-cell revision would have ended near 04:10, ECO 3 and the
  compact derivative near 05:30 and 05:10, and with ECO 1's frozen figures and the own checks,
  views and chain (80 minutes in r26) ``make signoff`` near 07:00: about eight and a half hours
  from a clean checkout, an estimate from this run's times, not a measurement. A working session
  here ends at eight hours. The memory, not the 15 cores, sets this: the load stayed near 9 while
  two runs were in their first hour.

Every layout's own record run with the default bars passed the extra rules (r12 for the base and
the ECO revision, r14, r16, r19, r22, r24), and the release runs of all seven passed in one ``make
signoff`` (r26).
