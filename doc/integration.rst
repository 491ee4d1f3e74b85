pdc_slice integration notes
===========================

pdc_slice is delivered as a hard block for the display ASIC's top level, one instance for each of
the four column slices. It is flat, holds its own twelve SRAMs and power grid, and leaves
TopMetal2 to the chip. ``make views`` builds the views of both revisions and of the 100 MHz grade:
the base's into ``build/views/``, the ECO revision's into ``build/views_eco/`` and the grade's into
``build/views_100mhz/``. Each folder's ``SHA256SUMS`` lists the sha256 of its views, and the views
check of each fails unless its DEF, netlist and GDS are byte for byte the files that the
revision's sign-off configuration names.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``pdc_slice.gds``
     - the kit's cell and SRAM layouts merged in
   * - abstract
     - ``pdc_slice.lef``
     - supply pins on TopMetal1, obstructions over Metal1 to Metal5
   * - netlist
     - ``pdc_slice.v``
     - the routed netlist with scan chains, clock tree and repair cells
   * - DEF
     - ``pdc_slice.def``
     - the routed database
   * - timing models
     - ``pdc_slice_slow.lib``, ``pdc_slice_typ.lib``, ``pdc_slice_fast.lib``
     - each written with only its corner loaded, from that corner's SPEF and the func constraints
   * - parasitics
     - ``pdc_slice_slow.spef``, ``pdc_slice_typ.spef``, ``pdc_slice_fast.spef``
     - each corner's own values at sign-off's capacitance, under ``*C_UNIT 1 PF``, couplings kept
   * - constraints
     - ``pdc_slice.sdc`` (func), ``pdc_slice_shift.sdc`` (shift)
     - propagated clocks and port budgets written out, no other file sourced

The parasitics are extracted once, as in sign-off, with the kit's extraction rules and the cut
resistances of its technology LEF (Cont 22 ohm, Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2
2.2 ohm). Each corner's file carries that extraction's capacitances scaled by sign-off's factor
for the corner (1.12 slow, 1 typical, 0.88 fast), every value written in picofarads under
``*C_UNIT 1 PF``; resistances and names are the extraction's. The views check compares the three
files' totals and every net's value against those ratios. Each timing model is timed at these
parasitics, so its arcs stand at the same RC as sign-off's corner. (In release 1.0 the three
files held the nominal values and set the corner by the header's unit alone, ``*C_UNIT 1.12 PF``
and ``0.88 PF``, which a reader that takes the unit as one would time at typical.)

The GDS is written with its time fields zero, so one DEF always gives the same GDS bytes, and the
sha256 of each view identifies the signed-off files (section Release files).

Both SDC files are complete in themselves. They hold the clocks with propagated latency, the
case analysis of the mode, derates, loads, drivers, the crossing and reset exceptions, and every
port budget as a number. The budgets count from the mean clock arrival at the block's registers,
which the file gives as a ``-reference_pin`` on the register whose arrival lies nearest that
mean at all three corners, found with the extracted parasitics loaded. The drivers name a cell
and no library, so either file reads at any corner.

The timing models leave out the crossing and reset exceptions that name inner pins, so they
time those few paths more tightly than the block's own sign-off.

Revisions
---------

Two revisions are delivered. The base is the signed-off layout (run r08). The ECO revision is the
base with ECO 1 (slot reservation) and ECO 2 (saturation flag) made on its routed database, and
was signed off on its own (run r10); ``make views-eco`` builds only its views into
``build/views_eco/`` with the same file names. Both revisions have the same outline, pins, pin
order, macro places, power grid and clock tree, so the chip's floorplan, spine and TopMetal2
grid serve either. Only the timing views and the netlist differ.

.. list-table:: What changes in the ECO revision
   :header-rows: 1

   * - item
     - base
     - ECO revision
   * - ports, pins, abstract
     - as listed below
     - unchanged
   * - STATUS ``[19:16]``
     - read 0
     - sticky saturation flag of each channel, write 1 to clear
   * - read slots open to increments during a channel's decay epoch
     - every slot
     - at least six of any eight cycles; the rasterizer must not rely on
       more while ``STATUS[24+c]`` shows an epoch pending
   * - increment rate for the frame goal during an epoch
     - up to seven slots in eight per channel
     - up to five slots in eight per channel
   * - sweep of an epoch under continuous increments
     - can stretch without bound
     - within 16,389 cycles of the epoch's start

The ring software of the ECO revision reads the flags in STATUS and clears them by writing 1 to
bit ``[16+c]``. A base slice reads 0 there and ignores the write, so one driver serves both.

The 100 MHz grade (``pdc_slice_100mhz``) is a new implementation of the base revision's function
with the core clock at 10.0 ns, for the 1.6 GS/s acquisition variant. It has the base's outline
and pins, checked by ``make check-lef-grade`` (outline, and every pin's name, direction, layer and
shapes), and the base's power grid, so the chip's floorplan and TopMetal2 grid take either grade
unchanged. Its netlist, routing, clock tree and timing views are its own, and it has neither ECO.
What differs for integration is the clock (section Clock) and the timing views; the port budgets
in nanoseconds are the base's.

Placement and pins
------------------

The die is 4,026.72 um by 2,706.48 um (run r08). The clock and core reset enter at the
southwest corner beside the rasterizer. The increment link is on the west edge at the height of
the central channel, the tile stream on the east edge at the same height, the ring on the north
edge over the palettes, and the scan ports on the south edge east of the bank strips. Slices
abut on no edge, so the ring runs between neighbours over the chip's own routing.

Clock
-----

The core clock's tree reaches 8,676 clock pins from the block's clk pin, those of 8,664 registers
and the 12 SRAMs. The ring clock has its own small tree at the northeast, which reaches 161
registers. The table gives the arrival of the rising edge at the sinks, midway between the early
and the late arrival, from the own clock check on the routed layout of run r08 with the
parasitics that run extracted. The port registers (244 on clk, 71 on ring_clk) are those whose
data input is fed from an input port, or whose output drives an output port, through logic.
Both modes give the same arrivals.

.. list-table:: Clock arrival at the sinks (ns)
   :header-rows: 1

   * - clock
     - corner
     - mode
     - all sinks, earliest
     - all sinks, mean
     - all sinks, latest
     - port registers, earliest
     - port registers, mean
     - port registers, latest
     - registers without SRAMs, mean
   * - clk
     - slow
     - func
     - 2.112
     - 2.579
     - 2.691
     - 2.418
     - 2.543
     - 2.641
     - 2.580
   * - clk
     - slow
     - shift
     - 2.112
     - 2.579
     - 2.691
     - 2.418
     - 2.543
     - 2.641
     - 2.580
   * - clk
     - typ
     - func
     - 1.318
     - 1.660
     - 1.780
     - 1.557
     - 1.643
     - 1.708
     - 1.661
   * - clk
     - typ
     - shift
     - 1.318
     - 1.660
     - 1.780
     - 1.557
     - 1.643
     - 1.708
     - 1.661
   * - clk
     - fast
     - func
     - 0.898
     - 1.148
     - 1.256
     - 1.077
     - 1.143
     - 1.192
     - 1.149
   * - clk
     - fast
     - shift
     - 0.898
     - 1.148
     - 1.256
     - 1.077
     - 1.143
     - 1.192
     - 1.149
   * - ring_clk
     - slow
     - func
     - 0.593
     - 0.596
     - 0.600
     - 0.593
     - 0.596
     - 0.600
     - 0.596
   * - ring_clk
     - slow
     - shift
     - 0.593
     - 0.596
     - 0.600
     - 0.593
     - 0.596
     - 0.600
     - 0.596
   * - ring_clk
     - typ
     - func
     - 0.375
     - 0.378
     - 0.382
     - 0.375
     - 0.378
     - 0.382
     - 0.378
   * - ring_clk
     - typ
     - shift
     - 0.375
     - 0.378
     - 0.382
     - 0.375
     - 0.378
     - 0.382
     - 0.378
   * - ring_clk
     - fast
     - func
     - 0.248
     - 0.252
     - 0.256
     - 0.248
     - 0.252
     - 0.256
     - 0.252
   * - ring_clk
     - fast
     - shift
     - 0.248
     - 0.252
     - 0.256
     - 0.248
     - 0.252
     - 0.256
     - 0.252

The insertion delay of clk at the slow corner is within the specification's 3.0 ns, with a skew
of 0.58 ns over every sink against the 0.7 ns allowed. The SRAM clock pins are the earliest sinks.

The chip's spine must deliver clk to each slice's pin with the same latency for all four slices,
and balance the neighbours against a block latency of 2.58 ns at the slow corner (1.66 ns at the
typical corner, 1.15 ns at the fast corner). This is the mean arrival over the block's registers
with the SRAMs left out, and the port budgets count from it: the constraints time every port
against the register whose arrival is nearest that mean at every corner. The port registers
arrive 0.04 ns earlier on average. The block's own timing of its ports already holds that
offset, so the spine must not take it again. The SRAM clock pins and the inner registers do not
talk to the neighbours, so neither the earliest nor the latest sink sets the spine. The ring's
neighbours balance against ring_clk's mean in the same way (0.60 ns at the slow corner).

The ECO revision keeps the clock tree and adds twelve flops to existing leaves. Its mean arrival
over the registers at the slow corner is 2.600 ns (sign-off, run r10), 0.02 ns after the base's,
with the latest sink at 2.718 ns and a skew of 0.597 ns over every sink (own check, run r10). A
chip that uses the ECO revision balances its spine against 2.600 ns at the slow corner instead
(1.674 ns typical, 1.158 ns fast).

Ports
-----

Port budgets count from the mean clock arrival at the block's registers, as the specification
states: increment link 4.6 ns in and out, tile stream 5.7 ns, ring 22 ns. Every output comes
from a register through a buffer. The ring is a chain through the four slices; a slice acts only
on requests whose hop count is zero, so the controller addresses the slice at position n with
hop count n. The controller keeps one ring access outstanding and retries a refused one.

Resets
------

rst_n must stay low for at least 4 clk cycles with clk running, and ring_rst_n for at least 4
ring_clk cycles with ring_clk running. Either may be asserted alone. While inc_active is low the
rasterizer holds no credits and sends nothing; after it rises the slice returns eight credits.

Power
-----

The block's supply pins are its TopMetal1 straps: 2.2 um wide, vertical, 75.6 um apart
(VDD and VSS alternating at 37.8 um), from the core's south edge to its north edge. The chip's
TopMetal2 straps must run east to west across them, at most 151.2 um apart for each net (VDD and
VSS alternating), and connect with vias at every crossing. The sign-off run feeds each net only
at those crossings (``make feeds`` writes the points from the abstract), which is how its static
drop is judged (run r08: 0.138% at 54.3 mW). The block is flat, so the 3% limit is not shared out inside it; at the
chip, the drop of the TopMetal2 grid adds to it.

Test
----

Scan shift runs at 20 MHz with scan_mode and scan_en high. scan_mode holds both reset
synchronizers released and the SRAM enables off. There are nine chains: scan_in[0] to [7] on
clk with 1,083 flops each and scan_in[8] on ring_clk with 161 flops, each ending at the
scan_out of the same index. The SRAMs are not on the chains and have their BIST pins tied off.
