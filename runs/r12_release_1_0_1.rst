r12: release 1.0.1, ``make signoff`` end to end from a clean checkout
=====================================================================

A clean clone of 0e8924c, beside the locked files and with an empty HOME (``env -i``, HOME in
/tmp), ran ``make -k signoff SIGNOFF_CORES=6``. It started at 19:49:05 and exited 0 at 21:59:31,
130 minutes: the base and both ECOs to GDS in 3 minutes, the sign-off of the base (98 minutes)
and of the ECO revision (105 minutes) side by side, the kit's extra DRC rules being most of
each, ECO 1's frozen check, the own checks of both revisions, and the views. That commit's
``make views`` also built the views of the grade's first layout (run r11), which are not part of
this release. The layouts are those of release 1.0: the final DEFs equal those of r08 and r10
byte for byte, and so do the figures.

Verdicts::

  SIGNOFF PASS pdc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS pdc_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PARTIAL pdc_slice_eco1 (not signed off): 1 passed   [--only frozen, by design]

The lock check passed on both (3 of 3 items, the 100 MHz grade's locked limits and the locked
testbench included).

.. list-table:: Figures against r08 and r10
   :header-rows: 1

   * - figure
     - base r12
     - base r08
     - ECO revision r12
     - ECO revision r10
   * - setup slack (ns)
     - +1.377543
     - +1.378
     - +1.013153
     - +1.013
   * - hold slack (ns)
     - +0.107068
     - +0.107
     - +0.107045
     - +0.107
   * - power (mW), IR drop
     - 54.345, 0.138%
     - 54.3, 0.138%
     - 54.735, 0.138%
     - 54.7, 0.138%
   * - clk latest sink, skew (own check, slow)
     - 2.691, 0.578
     - 2.69, 0.58
     - 2.718, 0.597
     - 2.72, 0.60
   * - sweep, frame, continuous sweep (cycles)
     - 4,100, 32,768, -
     - the same
     - 4,100, 32,768, 16,384
     - the same

Own checks, all passing: scan shift through all nine chains (and the ECO revision's chains 1,083
to 1,087 flops, imbalance 4), unknowns after reset on the RTL and the netlists, clock insertion
and skew at every corner and mode, outline, TopMetal2 (0 shapes), the ring pair and its two
broken nodes, the SRAM pin rule on the RTL, synthesized and routed netlists of both revisions
from X and from a random start, the frozen extra check, the base's sweep figure, and every kept
bad case.

Views. Each views check passed, SPEF values compared net by net, and the source check::

  DEF      build/views/pdc_slice.def 897770d506c54fbc against build/pdc_slice/final.def 897770d506c54fbc pass
  netlist  build/views/pdc_slice.v 735b0748c00a053d against build/pdc_slice/final.v 735b0748c00a053d pass
  GDS      build/views/pdc_slice.gds cac6998ad2584580 against build/pdc_slice/final.gds cac6998ad2584580 pass
  DEF      build/views_eco/pdc_slice.def 6c584978bbbe776e against build/eco/eco2/final.def 6c584978bbbe776e pass
  netlist  build/views_eco/pdc_slice.v e64658eeb35c6d06 against build/eco/eco2/final.v e64658eeb35c6d06 pass
  GDS      build/views_eco/pdc_slice.gds 86e971efb0b6fbb5 against build/eco/eco2/final.gds 86e971efb0b6fbb5 pass

and the kept bad case, the base's DEF among the ECO views, failed as it must::

  DEF      build/views_eco/logs/source_bad/pdc_slice.def 897770d506c54fbc against build/eco/eco2/final.def 6c584978bbbe776e FAIL

The SPEF check refused both kept cases, the release 1.0 form among them::

  pdc_slice_slow.spef: C_UNIT 1.12 PF, where each corner's values must stand under C_UNIT 1 PF
  pdc_slice_fast.spef: C_UNIT 0.88 PF, where each corner's values must stand under C_UNIT 1 PF

At the end, every file that the sign-off runs read was unchanged (``sha256sum -c`` on the twelve
files of build/signoff/inputs.sha256: all OK), so build/eco/eco1 and eco2 held what their
sign-offs read. runs/release_1.0.1.sha256 lists those twelve files; a rebuild of the base and
both ECOs after the grade's later changes to the shared scripts (0bf241c, a051be5) matched it.

Two builds of the views from the same databases gave the same sha256 for every file (checked on
the working build before this run). The sha256 of the views of both revisions:

.. list-table:: build/views (base)
   :header-rows: 1

   * - file
     - sha256
   * - pdc_slice.def
     - 897770d506c54fbc0b8e6fb966c89a380a36f4a2fec1813b6ce30c1cedd38f80
   * - pdc_slice.gds
     - cac6998ad2584580e9f7266d5996eeab0e8dae7f08d4f0a5083fec1c4c7e1bbb
   * - pdc_slice.lef
     - a7f568ada2e6bea4be2fe9a87436ce7b33f0f11fe9039e64d9b798db35a2cc38
   * - pdc_slice.sdc
     - 1e090304cc6a15c5c34559abdd7942f1dcca475035c402fd2a2aeea984be3781
   * - pdc_slice_shift.sdc
     - c8a0d1e8a3869a381102deb4d486f4da80637fbf732e3042109ae2dccd5b12a7
   * - pdc_slice.v
     - 735b0748c00a053d9fbdf9692e111349b0498c919330b8450c87fbee11a686de
   * - pdc_slice_slow.lib
     - e0e4268d81b9acfcb9af9a38d20730eaa52fc853fce04d7cf737be67269ad17f
   * - pdc_slice_typ.lib
     - 6ac7cb26911ce0d0cfcf54aa6a0e0781912114cb1421e62440d6cde1aa15909d
   * - pdc_slice_fast.lib
     - 16bd17dc64524746578f51351bac4d040fa031af51b3e763c034862a28061e04
   * - pdc_slice_slow.spef
     - f14dc1032193b709b2d5e25b696dd5a36203b3fdc25618aa26fdb650994f99ec
   * - pdc_slice_typ.spef
     - 918f5466e40f2f018df9b62709fb2cd92740a7e311458637520b652711a7f131
   * - pdc_slice_fast.spef
     - 36c9deae15f68a929a41ad577760eb1b5326f0a16d13d715ac9fd2990f3ad158

.. list-table:: build/views_eco (ECO revision)
   :header-rows: 1

   * - file
     - sha256
   * - pdc_slice.def
     - 6c584978bbbe776e7b618f731a6e485e50cef9bec4c572c5ec39f5af8098c354
   * - pdc_slice.gds
     - 86e971efb0b6fbb597ce4ed0136ae05e1c271b2c6aed5dbf13ed2b30fb81e357
   * - pdc_slice.lef
     - 174f0c6059459b85063050d8d5a01807b7e1de830ee6c87ad0291c1fde0af277
   * - pdc_slice.sdc
     - 1e090304cc6a15c5c34559abdd7942f1dcca475035c402fd2a2aeea984be3781
   * - pdc_slice_shift.sdc
     - c8a0d1e8a3869a381102deb4d486f4da80637fbf732e3042109ae2dccd5b12a7
   * - pdc_slice.v
     - e64658eeb35c6d06419244fdb48f6481398f38bbc8d335a40d69b637f3e04822
   * - pdc_slice_slow.lib
     - d1b696f28c6fe3ee5d576956d9f8915b243f4d5ad90ef143d88406161dab8bbe
   * - pdc_slice_typ.lib
     - 48dda8e3d22e7eb049fd4a64265e5440e530ea7f3424c9b14a580715759a4d7e
   * - pdc_slice_fast.lib
     - 797f45cc2e45c4f10fbbffd2b9ccb0e9eaac9210717aac61ae2667ace7154dbc
   * - pdc_slice_slow.spef
     - fd5c5c1412e70bf66a989f12b1e6e0388289a49c68cbcc9fa698c64591661f70
   * - pdc_slice_typ.spef
     - cd950e0354f8752e154c8ca0f12024f01199219d7466459ddde59305209e6744
   * - pdc_slice_fast.spef
     - 5f0546307113c357cd60433b2fc3ae562656da95e63c7eba5f64784df1ea43e5

(``pdc_slice_func_model.sdc``, the func constraints without drivers from which the timing models
are written, is listed in each folder's SHA256SUMS too.)

Not done here: the sign-off's RTL check again left 568 of 29,193 compare points to 20,000 random
cycles (README, Open). The layout pictures of these layouts are those of r04 (base; the routed
picture drawn from this run's DEF is byte-identical to runs/r04_routed.png) and r10 (ECO 2).
