r18: the flow's power figure on the compact derivative, against sign-off's
==========================================================================

The flow's power figure (``tools/power.mk``, ``flow/power.tcl``) was run on the compact
derivative's layout of run r16 at commit dd93142. ``build/pdc_slice_compact/final.v`` is the
netlist that sign-off measured, and the netlist written from ``final.odb`` for this run equals it
byte for byte. Each stage's netlist ran the bench's workload from reset (121,158 cycles, 1.385 ms,
``BENCH PASS``) in about two minutes, and every cell pin took its net's activity::

  run workload seed 1: 121158 cycles, 98516 pixels checked, 0 not checkable, 3 frames, 39463 flits, 694 polls, 0 errors
  cell pins with activity: 192005 of 192005 (100.00%), without: 0 (0.00%) on 0 nets
  pins with activity from the simulation: 192206 of 192206 (100.00%), unannotated 0 (0.00%)

The routed stage was reported twice, with the flow's own extraction (``power-final``) and with
sign-off's typical SPEF of run r16 (``power-spef``). The placement and clock tree stages used
``place.odb`` and ``cts.odb`` with parasitics estimated from placement. Two runs of the same
stage gave the same SAIF, power report and instance table byte for byte.

Figures
-------

The simulated figure takes every pin's activity from the simulation. The full-rate figure is the
same report with every register clock pin toggling at its clock's full rate. All values are in mW
at the typical corner.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - routed, sign-off SPEF
     - routed, flow extraction
     - clock tree
     - placement
   * - total
     - 55.511
     - 47.736
     - 47.892
     - 48.262
     - 34.576
   * - internal
     - 46.915
     - 39.125
     - 39.127
     - 38.978
     - 30.404
   * - switching
     - 8.569
     - 8.584
     - 8.738
     - 9.257
     - 4.149
   * - leakage
     - 0.027
     - 0.027
     - 0.027
     - 0.026
     - 0.024
   * - clock
     - 13.964
     - 13.969
     - 14.090
     - 14.368
     - 0.705
   * - sequential
     - 18.949
     - 11.042
     - 11.045
     - 11.097
     - 11.197
   * - combinational
     - 3.832
     - 3.822
     - 3.854
     - 3.892
     - 3.762
   * - macro
     - 18.766
     - 18.903
     - 18.903
     - 18.906
     - 18.912
   * - total, full rate
     - 55.511
     - 55.876
     - 56.031
     - 56.398
     - 42.799
   * - sequential, full rate
     - 18.949
     - 19.182
     - 19.185
     - 19.233
     - 19.419

Cause of the gap
----------------

On sign-off's own parasitics the simulated total is 14.0% below sign-off's, while switching
(+0.2%), clock (+0.04%), combinational (-0.3%), macro (+0.7%) and leakage agree. The whole gap is
the internal power of the registers (11.04 against 18.95 mW). The design has 93 clock gates, and
5,780 of the 8,825 register clock pins (all of them on ``clk``) toggle less often than their
clock in the workload. With
those pins at the clock's full rate the sequential group reads 19.18 mW and the total 55.88 mW,
0.7% above sign-off.

The gated clock nets themselves are not at full rate in sign-off's figure. Setting the pins of
the gated branches of the tree to full rate as well raises the clock group to 17.84 mW, against
13.96 mW in sign-off and 13.97 mW simulated. Sign-off therefore charges each register's clock pin
at its clock's rate and each clock net at its simulated rate. A clock gating measure shows in the
simulated figure at the registers and in both figures on the clock nets.

Before routing
--------------

The clock tree stage is 0.8% above the routed stage (48.26 against 47.89 mW simulated, 56.40
against 56.03 mW at full rate). Its switching is 0.52 mW higher, and it holds 1,259 hold delay
cells against 3,607 after routing. The flow's extraction of the routed stage is 0.3% above the
result with sign-off's SPEF, with switching 1.8% higher.

At placement there is no clock tree. The clock group holds only the clock gates (0.71 against
14.37 mW at the clock tree stage), and the nets driven by the clock ports carry no power in the
report. The full-rate total at placement is 12.7 mW below sign-off, which is about the tree's
share, so a placement figure should only be compared with other placement figures.

Not checked
-----------

* Glitches. The simulation has no delays.
* The four-state simulation leaves a register without reset unknown until its first write, and
  that time counts as neither 0 nor 1 in a pin's duty. Its effect was not measured against a
  two-state run.
* The base, the ECO revision and the grade were not reported.
* The instance table lists 105,546 filler, tap and decap cells of the routed stage with zero power.
