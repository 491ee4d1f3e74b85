r23: ECO 3 in metal alone and its sign-off
===========================================

``make eco3`` made ECO 3 on the spare-cell revision's routed database (stage scripts of bd73d28,
RTL of a617bf1), and ``signoff run signoff/pdc_slice_eco3.toml --record`` judged it with ECO 3's
bench of 8e2c533: SIGNOFF FAIL, with slack and electrical failing and every other check passing
(28 passed, the kit's extra DRC rules included, 7,175 s to the DRC's end).
The change is in metal alone by sign-off's own test: the frozen check with ``base_layers`` from
the spare-cell revision's DEF passes (no cell added, removed, moved or resized, fill unchanged),
and TopMetal1 and TopVia1 are unchanged.

.. image:: r23_eco3_taken.png
   :width: 480
   :alt: the spares that ECO 3 took (red), over the macros and the existing cells

The picture marks the 198 spares that the change took (``scripts/eco_picture.py --def
build/eco/eco3/final.def --start build/eco/spares/final.def --taken
build/views_eco3/pdc_slice_spare_cells.tsv``); the freed cells that it reused are not marked.

Stage reports (``build/eco/eco3/reports``)::

  eco3: 109 cells left without loads by the change, free for it
  eco3: 18 buffers of the synthesis left out
  eco3: 15 free buffers and 26 spare inverters left
  eco3: core chain lengths after 1083 1083 1083 1085 1086 1086 1088 1090
  eco3: router markers on touched nets 0
  eco3, detailed route, extracted: setup WNS -0.216 ns, TNS -2.185 ns (slow); hold WNS 0.104 ns (fast)
  eco3: slew and load misses 2, fanout misses 0
  eco3: router violations 0, antenna violations 0

Sign-off (``build/signoff/r23_eco3``)::

  FAIL  electrical   11 of 19 items passed
        fail slew/func/slow_1p08V_125C: 2 pins over; worst spare_west_0_15/C 2.68 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 3 pins over; worst spare_column2_1_1/Y 414.8 fF (at most 300)
  FAIL  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -1.2713 ns (at least 0), u_store.u_chan[1].u_sched.epoch_pending
        $_DFFE_PP0P_/Q to u_store.u_chan[1].u_queue.head[24]$_DFFE_PP0P_/D; 117 of 18573 endpoints miss
  PASS  frozen       8 of 8 items passed
  PASS  bench        16 of 16 items passed
  PASS  drc          3 of 3 items passed, 7175 s
  PASS  goals        6 of 6 items passed
  SIGNOFF FAIL pdc_slice_eco3 (not signed off): 28 passed; failed: slack, electrical

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - spare-cell revision (r22)
     - ECO 3 revision (r23)
   * - setup slack, slow
     - +1.040 ns
     - -1.271 ns, 117 endpoints
   * - hold slack, fast
     - +0.107 ns
     - +0.089 ns
   * - own clock check, slow: latest, skew
     - 2.722 ns, 0.602 ns
     - 2.739 ns, 0.618 ns
   * - IR drop
     - 0.138%
     - 0.138%
   * - power (workload, typical)
     - 54.92 mW
     - 55.06 mW
   * - cells added, moved, removed, resized (sign-off)
     - 583, 0, 0, 0
     - 0, 0, 0, 0
   * - epoch length at every fourth, second, eighth (bench)
     - 16,384
     - 16,384, 8,196, 32,760

The worst path runs from channel 1's epoch-pending flop through two existing buffers, a chain of
spare buffers and inverter pairs along the channel, an inverter of the smallest drive that carries
340 fF, a freed nand3 and a spare a21oi to the existing logic behind the grant. The flow's
extraction read this layout 1.06 ns better than sign-off (-0.216 against -1.271 ns), and an
earlier build 0.99 ns better (+0.158 against -0.828 ns); sign-off extracts with the kit's rules, its
cut resistances and 1.12 times the capacitance, which weighs most on long nets driven by cells of
the smallest drive.

Attempts
--------

Each was judged on the placement estimate of the edit session, and the promising ones routed.

.. list-table::
   :header-rows: 1

   * - placement of the new cells
     - estimate
     - routed, flow
     - sign-off
   * - at the median of their neighbours, greedy, no repeaters
     - 
     - -10.49 ns
     - not run
   * - the same with repeaters, fanout buffers and inputs moved to the nearest branch
     - -1.31 ns
     - not routed
     - 
   * - at the ends of the logic that they feed, registers at the sources of their data, freed cells
       reused, the synthesis' buffers left out, a slew pass
     - -1.50 ns
     - +0.158 ns
     - -0.828 ns, 6 pins over 300 fF; one freed net left without a driver, so not valid
   * - the same with a register point for the setting at each arbiter (8 more flops)
     - -13.59 ns
     - not routed
     - 
   * - the third, with a freed cell taken only while nothing reads it (this run)
     - -1.85 ns
     - -0.216 ns
     - -1.271 ns, 2 slew and 3 load misses
   * - the same with the estimate on the kit's parasitics
     - -2.99 ns, free buffers used up
     - not routed
     - 

What limits it: the plan's supply of repeaters. ECO 1 left channel 0's window counts at the east
end and its grant drivers at the west end, 3.3 mm apart; the setting reaches all four arbiters from
the configuration registers in the east end; and ECO 3's two read bits rebuild their multiplexer
there. The stage left 15 free buffers, none where these paths needed them. A second revision of
the plan (more buffers in every cluster) is not allowed in this release.

``make own-checks-eco3 ECO3_SIGNOFF_SPEF=build/signoff/r23_eco3/parasitics`` passed on this layout:
every chain shifts (core chains 1,083 to 1,091 flops, imbalance 8, the limit), no unknown control
output after each reset, the clock within its limits (latest 2.739 ns, skew 0.618 ns), TopMetal2
empty, macros and grid as in the spare-cell revision, and the SRAM pin rule on ECO 3's RTL, its
synthesis and its routed netlist with ECO 3's bench. ``make views-eco3`` built its views, and the
equivalence chain proved ECO 3's patched RTL equal to its synthesis and that to the routed netlist.

Not checked: the frame condition of each setting.
