r29: make signoff from a clean checkout, release bars, all seven
================================================================

``make signoff SIGNOFF_FLAGS=--release`` (``SIGNOFF_CORES`` 8) ran in a clean clone of 52e795b
beside the lock, with an empty environment but for ``PATH`` and an empty ``HOME`` (``env -i``),
from 01:59 to 07:57 on 28 December: 5 hours 58 minutes (358 minutes), exit 0. The build folder was a new, empty
folder. This is the first run of ``make signoff`` as one target from a clean checkout of the
release 1.5 sources.

Why the target had stopped before
---------------------------------

The ECO 3 sign-off configuration names ECO 3's synthesis on the spare kinds,
``build/eco/rev3_spare/synth.v``, as its netlist. Since release 1.5 the ECO 3 layout is release
1.4's, rebuilt at that release's commit, with the core reset mend in metal alone; no stage in this
tree read that netlist any more, and no target made it. From a clean checkout ``make signoff``
therefore built all seven layouts and stopped at the sign-off inputs
step, before any sign-off run, with ``missing: build/eco/rev3_spare/synth.v`` (make exit 2). ECO 3's
own checks and equivalence proofs read the same file and would have stopped the same way. Commit
734a3f3 makes ``make eco3`` build that netlist and makes it a prerequisite of ECO 3's own checks
and proofs; 52e795b makes it a prerequisite of ``signoff-all`` and ``signoff-revisions``.

What ran
--------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - started, ended
   * - build of all seven: the base, ECO 1 and ECO 2, the grade, the compact and low-power
       derivatives, release 1.4's tree at a618e31 (its own listing checked: every file
       unchanged), the core reset mend in metal on the spare-cell and ECO 3 layouts, and ECO 3's
       synthesis on the spare kinds
     - every stage ran; ECO 3's netlist has the sha256 that runs/release_1.5.sha256 lists
       (1c0d91c3...)
     - 01:59, 02:42
   * - the queue's kept cases (``make check-signoff-queue-bad``)
     - a failing job and one that cannot start fail the queue, as they must
     - 02:42
   * - the sign-off inputs of all seven listed (``scripts/signoff_inputs.py``)
     - every named file present
     - 02:42
   * - the seven release runs and ECO 1's frozen figures (``scripts/signoff_queue.py``)
     - 8 of 8 jobs exit 0; seven SIGNOFF PASS (table below); ECO 1's frozen check 8 of 8
     - 02:42, 05:18
   * - own checks of all seven, ECO 3's reset proof and write-cycle proof with their kept cases,
       the views of all seven, the equivalence chain with its failing cases
     - every own check and kept case passed or failed as it must; the views of all seven written and checked against the files that their configurations name; ECO 3's reset proof at RESERVE 0 proven and its kept case at RESERVE 1 not; the write-cycle proof passed and its early case failed as it must; the chain of every delivered netlist EQUIVALENT, its three failing cases not
     - 05:18, 07:57
   * - the files the runs read, unchanged (``make signoff-inputs-check``), and the layouts against
       release 1.5's listing (``make check-release-files``)
     - every file the runs read unchanged (``sha256sum -c``, and each listing written again and compared); 29 of 29 files as listed in runs/release_1.5.sha256
     - 07:57

Sign-off runs (``build/signoff/NAME/report.json``; each run's record check compared its figures
with runs/signoff.csv and passed):

.. list-table::
   :header-rows: 1

   * - implementation
     - verdict
     - setup, hold (ns)
     - power (mW), IR drop
     - started, ended
   * - pdc_slice
     - SIGNOFF PASS, 30 passed
     - +1.353, +0.124
     - 55.12, 0.077%
     - 02:42, 03:30
   * - pdc_slice_eco
     - SIGNOFF PASS, 31 passed
     - +0.756, +0.118
     - 55.41, 0.077%
     - 02:54, 03:44
   * - pdc_slice_100mhz
     - SIGNOFF PASS, 30 passed
     - +0.214, +0.092
     - 60.85, 0.091%
     - 03:06, 03:55
   * - pdc_slice_lowpower
     - SIGNOFF PASS, 30 passed
     - +1.331, +0.138
     - 43.95, 0.064%
     - 03:44, 04:25
   * - pdc_slice_spares
     - SIGNOFF PASS, 31 passed
     - +1.040, +0.107
     - 54.92, 0.138%
     - 03:56, 04:45
   * - pdc_slice_eco3
     - SIGNOFF PASS, 31 passed
     - +0.540, +0.098
     - 54.98, 0.138%
     - 04:09, 04:57
   * - pdc_slice_compact
     - SIGNOFF PASS, 30 passed
     - +1.262, +0.140
     - 54.25, 0.064%
     - 04:45, 05:17

These are the figures of run r28, as they must be for the same layouts. The layouts are those of
r28 byte for byte (``make check-release-files`` above), so r28's pictures show them.

Excerpts
--------

The queue's log (``build/signoff/logs/queue.log``)::

  02:42:53 pdc_slice started (free 46.7 GB): signoff run signoff/pdc_slice.toml -j 8 --release
  02:54:53 pdc_slice_eco started (free 36.9 GB): signoff run signoff/pdc_slice_eco.toml -j 8 --release
  03:06:53 pdc_slice_100mhz started (free 31.4 GB): signoff run signoff/pdc_slice_100mhz.toml -j 8 --release
  03:30:33 pdc_slice ended, exit 0
  03:44:13 pdc_slice_eco ended, exit 0
  03:44:13 pdc_slice_lowpower started (free 31.7 GB): signoff run signoff/pdc_slice_lowpower.toml -j 8 --release
  03:55:13 pdc_slice_100mhz ended, exit 0
  03:56:13 pdc_slice_spares started (free 39.0 GB): signoff run signoff/pdc_slice_spares.toml -j 8 --release
  04:09:13 pdc_slice_eco3 started (free 30.3 GB): signoff run signoff/pdc_slice_eco3.toml -j 8 --release
  04:25:14 pdc_slice_lowpower ended, exit 0
  04:45:54 pdc_slice_spares ended, exit 0
  04:45:54 pdc_slice_compact started (free 30.6 GB): signoff run signoff/pdc_slice_compact.toml -j 8 --release
  04:57:54 pdc_slice_eco3 ended, exit 0
  04:57:54 pdc_slice_eco1 started (free 39.4 GB): signoff run signoff/pdc_slice_eco1.toml --only frozen --out build/signoff/pdc_slice_eco1
  05:00:54 pdc_slice_eco1 ended, exit 0
  05:17:54 pdc_slice_compact ended, exit 0
  05:18:14 8 of 8 jobs ended with exit 0

ECO 3's release run (``build/signoff/logs/pdc_slice_eco3.log``, last lines)::

  PASS  lvs          11 of 11 items passed, 2730 s
  PASS  drc          3 of 3 items passed, 2893 s
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS pdc_slice_eco3: 31 passed; not applicable: rebuilt, levels, faults

ECO 3's equivalence chain (``build/eco/chain/summary_eco3.txt``, assumptions cut)::

  synth_routed_spares EQUIVALENT (exit 0)      6.9 s  registers 8930 paired
  rtl_synth_eco3   EQUIVALENT (exit 0)     16.3 s  registers free
  synth_routed_eco3 EQUIVALENT (exit 0)     10.5 s  registers 8936 paired

The end of the run (``make check-release-files``)::

  unchanged build/pdc_slice_lowpower/synth.v 9398c2cd08a3b4f7
  unchanged build/release_1.4/build/eco/spares/final.def 8f3c0f63e3d522e3
  29 of 29 files as listed in runs/release_1.5.sha256

What this run does not show
---------------------------

- It ran the release bars, which leave out the kit's extra DRC rules above 10,000 cells.
  ``make signoff`` with the default bars (no ``SIGNOFF_FLAGS``) runs the same steps, with those
  rules; it has not run to its end, and needs about eight and a half hours here (run r27, release
  1.4), longer than a working session on this machine.
- With the release bars three runs overlapped (03:06 to 03:30, and 04:09 to 04:25); the least
  memory available in the queue's five-minute samples was 8.9 GB, at 03:16. r27 measured that
  with the default bars two runs in their first hour leave 7.6 to 11.4 GB.
