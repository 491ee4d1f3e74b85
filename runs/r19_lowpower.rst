r19: the low-power derivative's first layout and its sign-off
=============================================================

The low-power derivative (``make lowpower``, settings ``flow/lowpower.tcl``) was built from
synthesis to GDS on main at b868395, and ``make signoff-lowpower SIGNOFF_FLAGS=--record`` signed
it off: SIGNOFF PASS, 29 passed (frozen, rebuilt, levels, faults and the record comparison not
applicable), in 47 minutes with the kit's extra DRC rules. Later script commits (the leaf sizing's
exclusion of macro loads in 475152c) rebuild the same cts.odb, and ``make lowpower`` at a14a664
leaves the final DEF, netlist, GDS and synthesized netlist byte for byte as signed off.

Before it, one layout-only build was measured at the clock-tree stage: the derivative's settings
with ``LOW_POWER`` at 0 (``source flow/lowpower.tcl`` and ``set low_power 0``, run from a settings
file outside the repository as ``VARIANT=lpstudy``), so that only the leaf sizing and the tap
floor differ from the compact.

Power
-----

The flow's figures come from ``make power-cts`` and ``power-spef`` (the workload's activity on the
stage's netlist, typical corner). The simulated figure takes each pin's activity from the
simulation; the full-rate figure charges every register clock pin at the full clock rate. On the
compact (run r18) sign-off's total lay 0.7% under the full-rate figure; here it lies between the
two, because sign-off's registers group fell by 1.77 mW with the gated bank pin registers while the
full-rate figure cannot see gating. All values in mW.

.. list-table:: Power by group
   :header-rows: 1

   * - group
     - compact, sign-off (r16)
     - compact, flow, clock tree (simulated / full rate)
     - layout only, flow, clock tree
     - low-power, flow, clock tree
     - low-power, flow, sign-off's SPEF
     - low-power, sign-off (r19)
   * - clock
     - 13.964
     - 14.368
     - 9.995
     - 10.252
     - 9.837
     - 9.841
   * - registers
     - 18.949
     - 11.097 / 19.233
     - 10.960 / 18.963
     - 10.177 / 19.060
     - 10.128 / 19.036
     - 17.183
   * - logic
     - 3.832
     - 3.892
     - 3.895
     - 3.762
     - 3.659
     - 3.670
   * - SRAM macros
     - 18.766
     - 18.906
     - 18.905
     - 13.777
     - 13.775
     - 13.637
   * - total
     - 55.511
     - 48.262 / 56.398
     - 43.756 / 51.758
     - 37.968 / 46.851
     - 37.399 / 46.306
     - 44.330
   * - internal, switching, leakage
     - 46.915, 8.569, 0.027
     -
     -
     -
     - 29.665, 7.707, 0.026 (simulated)
     - 36.612, 7.693, 0.026

Layout alone took 4.64 mW off the compact's full-rate figure at the clock tree (56.40 to 51.76),
all in the clock group; applied to sign-off's 55.51 mW that leaves about 50.9 mW, over the goal.
The RTL measures took a further 4.91 mW there (51.76 to 46.85), 5.13 of it in the palettes, while
this build's tree came out 0.26 mW above the layout-only one.

.. list-table:: Power by unit, sign-off's instance tables summed by ``scripts/power_breakdown.py`` (mW)
   :header-rows: 1

   * - unit
     - compact (r16)
     - low-power (r19)
     - change
   * - banks
     - 12.714
     - 12.714
     - 0.000
   * - palettes
     - 6.058
     - 0.933
     - -5.125
   * - bank schedulers
     - 7.652
     - 5.867
     - -1.785
   * - decay lanes
     - 3.195
     - 3.166
     - -0.029
   * - increment port and queues
     - 2.016
     - 2.006
     - -0.010
   * - compositor
     - 5.541
     - 5.597
     - +0.056
   * - readout
     - 1.352
     - 1.366
     - +0.014
   * - tile writer, ring, configuration, resets, store control, ports
     - 1.076
     - 1.037
     - -0.039
   * - clock buffers and gates
     - 13.964
     - 9.841
     - -4.123
   * - hold delay cells
     - 0.279
     - 0.270
     - -0.009
   * - other buffers
     - 1.664
     - 1.534
     - -0.130
   * - total
     - 55.511
     - 44.330
     - -11.181

Timing and clock
----------------

Placement: setup +0.848 ns at the slow corner, no global-route overflow but one Metal2 edge a track
over its adjusted capacity with free tracks beside palette 2 (the compact's tightest spot, 114%),
which the settings allow. The tree builder kept buf_16 in the leaves whatever buffer list it was
given (1,449 in the first build); the sizing step then took 1,223 leaf buffers down within 0.15 ns
of slew (924 of them buf_16), and the taps were balanced to 2.92 ns. Clock tree stage: setup +1.325
ns, hold +0.100 ns (fast), insertion 2.905 ns and skew 0.589 ns (flow), 1,420 delay cells. Routed: 0 router violations, setup +1.353 ns, hold +0.142 ns (flow).

Sign-off (r19)::

  PASS  slack        39 of 39 items passed, 184 s
  PASS  power        4 of 4 items passed, 699 s
  PASS  ir           2 of 2 items passed, 1015 s
  PASS  drc          3 of 3 items passed, 2736 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS pdc_slice_lowpower: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +1.352 ns (slow), hold +0.141 ns (fast), IR drop 0.070% (0.84 mV), die 6,697,240 um2,
54,148 placed cells, 40,962 synthesized.

The own clock check on sign-off's parasitics (``make check-clock VARIANT=lowpower``):

.. list-table::
   :header-rows: 1

   * - corner
     - earliest
     - register mean
     - latest
     - skew
     - port registers (246)
   * - slow
     - 2.248
     - 2.724
     - 2.864
     - 0.616
     - 2.623 to 2.774, mean 2.695
   * - typical
     - 1.410
     - 1.754
     - 1.869
     - 0.459
     - mean 1.736
   * - fast
     - 0.964
     - 1.211
     - 1.300
     - 0.337
     - mean 1.202

The register mean is 0.023 ns before the compact's 2.747 ns, within the 0.1 ns rule; the kept case
with a reference 0.3 ns away fails as it must. Both modes give the same arrivals.

Own checks
----------

All pass on this layout: scan shift through every chain (1,083 or 1,084 flops on each core chain,
161 on the ring chain) and its kept case, unknowns after reset and its kept case, the outline rule
and its kept case, TopMetal2, the ring pair and its two broken nodes, the SRAM pin rule on the RTL
(at ``PDC_LOW_POWER=1``), the synthesized and the routed netlists from X and from a random start,
with its three kept faults, and the LEF comparison with the compact's abstract (no difference) with
its moved west and north pins failing. The differential test of the compositor passes (432,832
cycles over eight seeds) and its kept case fails.

Pictures
--------

``r19_lowpower_placed.png``, ``r19_lowpower_clock_tree.png`` and ``r19_lowpower_routed.png`` were
drawn by the flow's picture scripts (``flow/picture.tcl``, ``flow/layout_picture.tcl``) from this
layout's databases.

Not checked here
----------------

The release run of the derivative is part of run r20. The flow's power figure is not calibrated for
gated registers: on this layout sign-off's total lies 6.9 mW above the simulated figure and 2.0 mW
under the full-rate one.
