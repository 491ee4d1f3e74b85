r16: the compact derivative, first layout and sign-off with its record
=======================================================================

The derivative's settings (``flow/compact.tcl``: the base's width, the core ending one row above
the bank block, the base's pins with the ring pins on the new north edge, the kit's parasitics in
every stage) were judged at placement and global route on the working build before any routing,
and then built to GDS. A clean clone of 146801f, beside the locked files and with an empty HOME
(``env -i``), ran ``make compact`` (02:13 to 02:15; its synthesis gave the base's netlist byte for
byte) and ``make signoff-compact SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` (from 02:15). The
clone's DEF, netlist and GDS equal the working build's byte for byte (sha256 b5e5b830b8ab7d47...
and 90779a3310a98edd...), and they stayed so through the later changes to the parasitics script
(typical corner, working variables), which rebuilt the derivative and its views unchanged.

The run ended at 02:59 (44 minutes, the kit's extra DRC rules 29 of them) in SIGNOFF PASS::

  PASS  electrical   19 of 19 items passed, 216 s
  PASS  slack        39 of 39 items passed, 217 s
  PASS  clocks       16 of 16 items passed, 605 s
  PASS  ir           2 of 2 items passed, 795 s
  PASS  lvs          11 of 11 items passed, 900 s
  PASS  rtl          7 of 7 items passed, 962 s
  PASS  drc          3 of 3 items passed, 2647 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_frame_cycles=32768 bench_sweep_cycles=4100 synth_cells=40901 die_area_um2=6.6972e+06
  core_area_um2=6.4494e+06 cell_area_um2=1.0504e+06 wire_length_um=3.396e+06 power_mw=55.511
  period_ns=11.428 setup_slack_ns=1.3067 hold_slack_ns=0.13813 timed_endpoints=44255 exceptions=18
  excepted_endpoints=352 max_delays_ns=61.428
  SIGNOFF PASS pdc_slice_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Static IR drop is 0.065% on VDD (0.78 mV) and 0.058% on VSS with the derivative's 583 and 530 feed
points, against 0.138% in the base (run r08), whose worst point was not compared here. Port
skew at the slow corner is 0.146 ns against the register mean of 2.747 ns. The goals hold: die
area 6,697,240 um2 (at most 7,100,000), sweep 4,100 and frame 32,768 cycles. As in every run, DRC
treats the SRAMs as the kit's black boxes and density is not checked, and 569 of 29,193 compare
points of the RTL check rest on 20,000 random cycles (568 in the base). The recorded figures are
committed in runs/signoff.csv.

Placement and global route
--------------------------

No change followed the first placement: global route had no overflow, and placed setup was
positive, against a goal of -0.57 ns. The band's cells went to the east end and the west margin
(``scripts/region_areas.py``; the specification's compact derivative section has the table).

.. list-table:: Base (release 1.0.1, working build) and compact (this run), the flow's own figures
   :header-rows: 1

   * - stage
     - figure
     - base
     - compact
   * - placement
     - setup WNS, slow
     - +0.911 ns
     - +0.672 ns
   * - placement
     - cells and macros over the core
     - 47.7%
     - 78.4%
   * - clock tree
     - setup WNS after repair; insertion delay, skew
     - +1.335 ns; 2.647 ns, 0.525 ns
     - +1.258 ns; 2.921 ns, 0.548 ns
   * - global route
     - overflow; usage of Metal2 / Metal3 / Metal4 / Metal5
     - 0; 6.7% / 6.8% / 6.9% / 5.0%
     - 0; 16.8% / 18.4% / 16.1% / 7.7%
   * - global route
     - tightest area (share of what detailed routing can fill); die above 100%
     - 111% at (3,514, 1,051); 0.2%
     - 114% at (3,542, 619); 0.3%
   * - detailed route
     - router violations; antenna violations
     - 0; 0
     - 0; 0
   * - routed, extracted
     - setup WNS slow; hold WNS fast
     - +1.322 ns; +0.071 ns
     - +1.295 ns; +0.136 ns
   * - routed
     - delay cells; cells and macros over the core
     - 2,704; 48.7%
     - 3,841; 80.3%

Both tightest areas lie in the east end between the bank strips and the palettes, where all
north and south wiring of the east end runs. The derivative's placed setup is 0.24 ns lower and
its clock 0.27 ns later than the base's at the flow's estimates, mostly because those estimates
now hold the kit's cut resistances and 1.12 times the capacitance at the slow corner; it has more
delay cells for the same reason at the fast corner.

Flow and sign-off parasitics
----------------------------

``scripts/parasitics_compare.tcl`` timed the routed layout in one session a corner, once with the
flow's own final extraction (``build/pdc_slice_compact/kit_spef``) and once with the parasitics
that this sign-off run extracted, with the same netlist, libraries and constraints::

  flow slow:    setup WNS 1.3016 ns, hold WNS 0.3251 ns, worst SRAM input slew 0.2745 ns (palette 0 A_DIN[20]), 54982 nets, 566.62 pF
  signoff slow: setup WNS 1.3067 ns, hold WNS 0.3558 ns, worst SRAM input slew 0.2722 ns (palette 0 A_DIN[20]), 54970 nets, 553.23 pF
  flow fast:    setup WNS 3.9520 ns, hold WNS 0.1356 ns, worst SRAM input slew 0.1316 ns, 445.20 pF
  signoff fast: setup WNS 3.9663 ns, hold WNS 0.1381 ns, worst SRAM input slew 0.1301 ns, 434.68 pF

.. list-table:: The flow's extraction against sign-off's on this layout
   :header-rows: 1

   * - figure
     - flow
     - sign-off
     - difference
   * - worst setup, slow
     - +1.302 ns
     - +1.307 ns
     - -0.005 ns
   * - worst hold, fast
     - +0.136 ns
     - +0.138 ns
     - -0.002 ns
   * - worst slew at an SRAM input, slow
     - 0.275 ns
     - 0.272 ns
     - +0.002 ns
   * - total wire capacitance, slow
     - 566.6 pF
     - 553.2 pF
     - +2.4%

The flow now sits within a few picoseconds of sign-off on the timing figures and is slightly
pessimistic on capacitance (12 more nets, 2.4% more capacitance in its extraction of the same
routes). The grade's flow, with the platform's cut resistances at nominal capacitance, had erred the
other way: it had one SRAM input under the slew limit that sign-off measured at 0.633 ns (run
r13).

Own checks
----------

``make own-checks-compact`` on the working build, whose layout is this run's byte for byte, with
this run's parasitics, passed in 8 minutes::

  SCAN SHIFT PASS
  func   slow  clk         8676     12     2.253     2.746     2.852   0.599  pass
  shift  slow  clk         8676     12     2.253     2.746     2.852   0.599  pass
  clock tree check pass
  die_width    4026.72  target 4026.72 um  pass
  die_area     6697240.70  target at most 7100000 um2  pass
  band         0.78  target 0 to 3.78 um above the macros  pass
  TopMetal2 check pass
  build/checks_compact/sram_pins/final random start: pass
  north edge: 20 pins compared at the same x, layer and size, -1043.28 um in y; 2 supply pins at the same x, layer, width and south end
  LEF comparison pass

Every kept bad case failed as it must, the two new ones among them (``DIFF pin inc_valid: moved``
and ``DIFF pin ring_clk: moved``, each ``LEF comparison FAIL: 1 differences``). Unknowns after
reset and the ring pair passed too. The first attempt of these checks stopped in the clock
check's kept case: the kit parasitics script, sourced at the check's top level, had overwritten
the check's corner variable, and the case failed for that reason instead of on its skew; the
script's variables now have names of their own.

.. image:: r16_compact_routed.png
   :width: 480
   :alt: routed compact derivative: the bank block and the east end, nothing north of them

.. image:: r16_compact_clock_tree.png
   :width: 480
   :alt: clock nets of the compact derivative

.. image:: r16_compact_placed.png
   :width: 480
   :alt: placed compact derivative
