r22: the spare-cell revision and its sign-off
==============================================

``make spares`` added the spare cells of the revised plan to ECO 2's routed database (settings of
``flow/spare_settings.tcl`` as committed in df37d58, stage ``flow/spares.tcl`` of faffeab), and
``signoff run signoff/pdc_slice_spares.toml --record`` signed the layout off: SIGNOFF PASS, 30
passed, with the kit's extra DRC rules, in 126 minutes (the DRC alone 7,568 s, with the ECO 3 stage
and other runs on the machine at the same time).

The plan was revised once before this run. The first plan (faffeab: four clusters in the east
end) left ECO 3's copy short of 11 inverters and 2 a21oi there; a first sign-off of that layout
was stopped when the revision was made, and a second was stopped because it had started while the
stage was rebuilding the layout (its LVS compared a GDS and a DEF of two builds). Neither counts.

.. image:: r22_spares_places.png
   :width: 480
   :alt: spare clusters (red) over the bank block, the channel and both ends

Stage report (``build/eco/spares/reports/spares_summary.txt``)::

  spares: 475 cells in 14 clusters, 42 of them flops
  tie cells: 150 (136 low, 14 high with the output open)
  leaf nets of the ungated clocks: 476 of clk, 21 of ring_clk
  farthest spare from its cluster's centre: 62.7 um
  existing cells moved 0, removed 0, resized 0
  spares, detailed route, extracted: setup WNS 1.323 ns, TNS 0.000 ns (slow); hold WNS 0.104 ns (fast)
  router violations 0, antenna violations 0

Sign-off (``build/signoff/r22_spares``)::

  PASS  frozen       9 of 9 items passed
        note: clock_tree: frozen.except allows 42 changes
  PASS  equiv        6 of 6 items passed
  PASS  goals        8 of 8 items passed
  PASS  drc          3 of 3 items passed, 7568 s
  SIGNOFF PASS pdc_slice_spares: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Figures (the ECO revision's from its record in runs/signoff.csv)
   :header-rows: 1

   * - figure
     - ECO revision
     - spare-cell revision (r22)
   * - setup slack, slow
     - +1.013 ns
     - +1.040 ns
   * - hold slack, fast
     - +0.107 ns
     - +0.107 ns
   * - power (workload, typical)
     - 54.74 mW
     - 54.92 mW
   * - cell area
     - 1,033,880 um2
     - 1,041,571 um2
   * - sign-off clock latency, port skew
     - not recorded
     - 2.60 ns, 0.16 ns
   * - IR drop
     - not recorded
     - 0.138%
   * - cells added, moved, removed, resized (sign-off, against ECO 2)
     - 
     - 583, 0, 0, 0
   * - bench sweep under continuous increments
     - 16,384 cycles
     - 16,384 cycles

Sign-off counts 583 cells added; the layout's list (``pdc_slice_spare_cells.tsv``) holds 475 spare
and 150 tie cells, 625 in all, so 42 of them (as many as the spare flops, which the frozen clock
tree's exception names) are not in sign-off's count. ``make own-checks-spares
SPARES_SIGNOFF_SPEF=build/signoff/r22_spares/parasitics`` ran on this layout: every chain shifts
(core chains 1,083 to 1,087 flops, imbalance 4), no unknown control output after each reset in the
RTL and the synthesized netlist, the clock at the slow corner within its limits at every register
and SRAM pin (latest 2.722 ns against 3.0, skew 0.602 ns against 0.7; mean register arrival
2.601 ns), TopMetal2 empty, macros and grid as in ECO 2's DEF, and the SRAM pin rule on the RTL,
the synthesized and the routed netlist. A second build of the stage in a scratch folder gave the
same final DEF byte for byte (sha256 8f3c0f63...).

Not checked here: the extra DRC rules' density, and the SRAMs' insides (black boxes), as for every
layout of the project.
