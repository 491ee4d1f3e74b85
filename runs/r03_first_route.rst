r03: first clock tree, route and GDS
====================================

The clock tree, routing and GDS stages ran for the first time on the placement of r02's first
run (RTL fb6bba0, flow dcf6044), with the router's own timer reading each corner in a session of
its own.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ns)
     - hold WNS, fast (ns)
     - insertion / skew, slow (ns)
     - overflow
     - router violations
   * - clock tree
     - +1.404
     - +0.090
     - 2.610 / 0.537
     -
     -
   * - route
     - +1.373
     - +0.100
     - 2.567 / 0.565
     - 0
     - 0

Global routing with the usual capacity cuts (0.65 on Metal2, 0.5 on Metal3, 0.15 above)
overflowed by 261 tracks, in the compositor west of the palettes and in the gap between the
palettes of channels 0 and 1, where the local cell density reached 105 to 116% of what detailed
routing can fill. Spreading cells around those spots made it worse. The route stage now uses
cuts of 0.1, 0.15, 0.1 and 0.05 (Metal1, Metal2, Metal3, above), with which detailed routing is
clean in about 15 s. The cause at the palettes was taken up in r04.

A KLayout run of the kit's DRC deck on this GDS (four processes, without the extra and density
rules, 47 minutes) reported 10,240 markers of one rule, metal1_pin_Offgrid, all inside the kit's
own SRAM layouts. The sign-off command's DRC was not run on this layout.

Not checked: the shift mode, sign-off extraction, LVS.
