r13: the grade with the base's pins; sign-off finds one SRAM input over its slew limit
=====================================================================================

Own checks on trial a6 (commit 0bf241c) had passed the clock check but failed the LEF comparison
with the base on 181 pins::

  DIFF pin tile_valid: moved, [(('Metal3', 'RECT', (4026.0, 864.68, 4026.72, 864.88)),)] against [(('Metal3', 'RECT', (4026.0, 863.42, 4026.72, 863.62)),)]
  LEF comparison FAIL: 181 differences

The pin placer orders each edge's pins by the netlist, and the grade's netlist is not the
base's. From a051be5 on, the grade places every signal pin from flow/grade_100mhz_pins.tcl,
written by scripts/pin_places.py from the base's abstract; the comparison then passed (outline
and all 203 pins) and its moved-pin case failed as it must.

A clean clone of 1b8992d ran
``make grade`` (2 minutes; its final DEF byte-identical to the working build's) and ``make
signoff-grade SIGNOFF_CORES=4``. The run was stopped in its DRC after 45 minutes, because its
electrical check had failed::

  FAIL  electrical   17 of 19 items passed, 590 s
        fail slew/func/slow_1p08V_125C: 1 pins over; worst u_compositor.g_palette[3].u_palette.u_macro/A_DIN[19] 0.6326 ns (at most 0.5952)
        fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_compositor.g_palette[3].u_palette.u_macro/A_DIN[19] 0.6326 ns (at most 0.5952)

Every other check that had run passed: lock, design, size, structure, crossings, equiv, antenna,
placement, grid, bench, parasitics, slack, corners, constrained, clocks, exceptions, sdc, macros,
power, lvs, coverage, routing and ir.

The pin's net was driven by a delay cell (sg13g2_dlygate4sd1_1, named by the slew repair that
runs inside hold repair, where the flow bars buffers) through 0.0707 pF of wire; the route
stage's own extraction, with the platform's cut resistances (a tenth of the kit's) and nominal
capacitance, had it under the limit. With this run's parasitics the layout's other figures were
(``scripts/macro_paths.tcl``, own clock check)::

  bank read data out                      0.268      2.894
  all paths                               0.268      0.126
  func   slow  clk         8676     12     2.101     2.673     2.754   0.653  pass

Worst bank read path: bank clock pin 2.206 ns (late), A_DOUT 9.533 ns later, straight into the
capture flop (no cells between), capture clock 2.524 ns (early), uncertainty 0.340 ns, clock
reconvergence credit 0.151 ns (0.043 ns in the base's tree), setup 0.327 ns: +0.268 ns.

Fix (commit 6dba881): after the route stage and its fast-corner hold round, the grade measures
every SRAM data, address and enable input on an extraction with the kit's cut resistances, takes
the slew 1.12 times, buffers each input within 10% of the 0.5952 ns limit beside its pin and
routes those nets again, then repeats the fast corner's hold round. On this layout it found that
pin alone (0.623 ns) and left the worst SRAM input at 0.486 ns; hold at the fast corner alone
stayed +0.137 ns. Run r14 signs off the result.
