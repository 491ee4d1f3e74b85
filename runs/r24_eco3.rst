r24: ECO 3 rectified at the reserved terms, and its sign-off
=============================================================

Run r23 left ECO 3's setup 1.271 ns short at sign-off, every failing endpoint on a grant path:
the cone copy had rebuilt all twelve grants of the four arbiters on spares whose drivers stood far
from the logic that reads them (61 cells, 12 moved drivers). ECO 3 changes the grants only through
the window match, and ECO 2's netlist reads the window's bit 1 in one gate of each arbiter's
reserved term. This run rectifies each arbiter at that pin instead (``scripts/eco3_rectify.py``,
specification section Metal-only stage): the pin takes the match's complement, built from one
a22oi and one nand2 per arbiter and four decode cells beside the setting, and the grants keep their
drivers. The stage also gives gates and flops of drive 1 a first step of at most 300 um, moves far
loads of a touched net over 85% of the load limit behind a free buffer, and estimates and reports
with the kit's cut resistances and sign-off's capacitance scales.

``make eco3`` on 9a2c396 (stage scripts of 94f02f9 and 9a2c396, RTL and bench of a617bf1 and
8e2c533), then ``signoff run signoff/pdc_slice_eco3.toml --record -j 8 --out
build/signoff/r24_eco3``: SIGNOFF PASS, 30 passed, with the kit's extra DRC rules (their longest
part, the latch-up rules, ran 101 minutes; the whole run 2 hours 2 minutes, beside run r25 and CI).

.. image:: r24_eco3_taken.png
   :width: 480
   :alt: the spares that ECO 3 took (red), over the macros and the existing cells

The picture marks the 131 spares that the change took (``scripts/eco_picture.py --def
build/eco/eco3/final.def --start build/eco/spares/final.def --taken`` the spare-cell list of the
views); 344 spares stay free.

Stage reports (``build/eco/eco3/reports``)::

  arbiter 0: eco1_g76 (sg13g2_nor4_2) pin C takes kill in place of eco1_q24
  arbiter 1: eco1_g107 (sg13g2_nor4_2) pin A takes kill in place of eco1_q38
  arbiter 2: eco1_g130 (sg13g2_nor4_1) pin D takes kill in place of eco1_q50
  arbiter 3: eco1_g153 (sg13g2_nor4_1) pin B takes kill in place of eco1_q66
  cone copy: 157 cells; left out with the grants: 61 cells, 12 moved drivers; kept: 96 cells;
    rectification: 12 cells; registers 6; pins reconnected 6
  eco3: 96 spares taken, 6 of them flops
  eco3: core chain lengths after 1083 1083 1083 1083 1085 1086 1088 1091
  eco3: 25 free buffers and 40 spare inverters left
  eco3: load pass 1, 3 touched nets over 85% of the load limit
  eco3: 1 far loads of eco1_q13 behind spare_column3_1_4, 456 um from the driver, to unload it
  eco3: no free buffer or inverter pair to unload eco1_q57
  eco3: 1 far loads of net11875 behind spare_east_2_7, 556 um from the driver, to unload it
  eco3: nets rerouted 279
  eco3: router markers on touched nets 31 (first round; 18 held nets released), 0 (second round)
  eco3, detailed route, extracted as sign-off extracts: setup WNS 0.547 ns, TNS 0.000 ns (slow);
    hold WNS 0.102 ns (fast), 0.285 ns (slow)
  eco3: slew and load misses 0, fanout misses 0
  eco3: router violations 0, antenna violations 0

The rectification's first layout, with the stage's earlier estimates and reach, was judged with
``signoff run ... --only slack,electrical,equiv``: setup +0.391 ns, equivalent, and one load miss
(window 0 of arbiter 0 at 324.5 fF, an existing net that a new gate made longer), while the
stage's own extraction read +1.280 ns. The load pass was then added; with a step of half the reach
it found no free buffer for that net (stopped at the edit, not routed), and with two thirds it did:
this layout, which the same ``--only`` run read at +0.540 ns with no limit missed before the
record run. The layout is rebuilt byte for byte: the whole stage, run a second time into another
folder, gave the same DEF, netlist and GDS.

Sign-off (``build/signoff/r24_eco3``)::

  PASS  bench        16 of 16 items passed, 163 s
  PASS  frozen       8 of 8 items passed, 332 s
  PASS  electrical   19 of 19 items passed, 337 s
  PASS  slack        39 of 39 items passed, 339 s
  PASS  equiv        6 of 6 items passed, 377 s
  PASS  power        4 of 4 items passed, 578 s
  PASS  ir           2 of 2 items passed, 1056 s
  PASS  rtl          7 of 7 items passed, 1171 s
  PASS  lvs          11 of 11 items passed, 1281 s
  PASS  drc          3 of 3 items passed, 6902 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS pdc_slice_eco3: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - ECO 3, run r23 (grants copied)
     - ECO 3, this run (rectified)
   * - setup slack, slow
     - -1.271 ns, 117 endpoints
     - +0.540 ns, no endpoint misses
   * - hold slack, fast
     - +0.089 ns
     - +0.098 ns
   * - slew and load
     - 2 and 3 pins over
     - none over
   * - the stage's own setup figure on the routed layout
     - -0.216 ns (the platform's extraction)
     - +0.547 ns (as sign-off extracts)
   * - spares taken
     - 198
     - 131
   * - nets rerouted (sign-off's count)
     - 454
     - 306
   * - own clock check, slow: latest, skew
     - 2.739 ns, 0.618 ns
     - 2.722 ns, 0.601 ns
   * - power (workload, typical)
     - 55.06 mW
     - 54.98 mW
   * - IR drop
     - 0.138%
     - 0.138%

``make own-checks-eco3 ECO3_SIGNOFF_SPEF=build/signoff/r24_eco3/parasitics`` passed on this
layout: every chain shifts (core chains 1,083 to 1,091 flops, imbalance 8, the limit), no unknown
control output after each reset, the clock within its limits, TopMetal2 empty, macros and grid as
in the spare-cell revision, and the SRAM pin rule on ECO 3's RTL, its synthesis and its routed
netlist with ECO 3's bench. ``make views-eco3`` built its views (hashes in doc/integration.rst).
``make equivalence-chain-eco3 equivalence-chain-eco3-bad``: the spare-cell revision against ECO 2
(8,930 registers paired), ECO 3's RTL against its synthesis, and that against this routed netlist
(8,936 registers paired, ``scan_en`` at 0) all EQUIVALENT; the routed netlist with a weight-product
gate changed is refused.

Not checked: the frame condition of each setting.
