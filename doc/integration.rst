pdc_slice integration notes
===========================

pdc_slice is delivered as a hard block for the display ASIC's top level, one instance for each of
the four column slices. It is flat, holds its own twelve SRAMs and power grid, and leaves
TopMetal2 to the chip. ``make views`` builds the views of both revisions, of the 100 MHz grade and of
the compact and low-power derivatives: the base's into ``build/views/``, the ECO revision's into
``build/views_eco/``, the grade's into ``build/views_100mhz/``, the compact derivative's into
``build/views_compact/``, the low-power derivative's into ``build/views_lowpower/``, and the
spare-cell and ECO 3 revisions' into ``build/views_spares/`` and ``build/views_eco3/``. Each
folder's ``SHA256SUMS`` lists the sha256 of its views, and the views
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
     - up to seven slots in eight per channel, when each channel's increments
       alternate between its two banks; increments in random banks stretch the
       frame at lower rates
     - up to five slots in eight per channel, when each channel's increments
       alternate between its two banks; increments in random banks stretch the
       frame at lower rates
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

The compact derivative (``pdc_slice_compact``) is the base revision's function, netlist and pins
in a shorter outline of the same width, 4,026.72 x 1,663.20 um (6,697,241 um2 against the base's
10,898,237 um2), for a chip that uses the area north of the bank block. The bank strips, channel,
palettes and every pin of the west, east and south edges are where the base has them; the ring
pins on the north edge keep their x, layer and size on the new north edge, 1,043.28 um lower.
``make check-lef-compact`` compares its abstract with the base's on exactly those terms, with the
supply straps at the same x, layer, width and south end. Its views are built by ``make
views-compact`` into ``build/views_compact/``. What differs for integration is the outline, the
north edge, the clock (section Clock), the feed points of the chip's TopMetal2 straps (583 VDD
and 530 VSS crossings instead of 954 and 901) and the timing views. It has neither ECO.

The low-power derivative (``pdc_slice_lowpower``) is the compact derivative's outline, pins,
grid and port behaviour with the RTL's ``LOW_POWER`` parameter at 1: a pixel reads no palette
whose output already shows its word, and each bank's address and data pin registers are clocked
only for an access. ``make check-lef-lowpower`` compares its abstract with the compact's and allows
no difference in outline or pins. It draws 44.33 mW on the workload at the typical corner (run
r19) against the compact's 55.51 mW, so each supply rail carries about 36.9 mA at 1.2 V (46.3 mA
for the compact); the feed points of the chip's TopMetal2 straps are the compact's (583 VDD and 530
VSS). Its views are built by ``make views-lowpower`` into ``build/views_lowpower/``. What differs
for integration from the compact is the power, the clock (section Clock), the scan chains (1,083 or
1,084 flops on each core chain, against 1,083) and the timing views. Its netlist and routing are
its own, and it has neither ECO.

The spare-cell revision (``pdc_slice_spares``) is the ECO revision's layout with 475 spare cells
and 150 tie cells added in free sites of its base layers, in 14 clusters along the lane channel,
at both ends and at the ring node. Its function, ports, pins, abstract outline, macro places, grid
and clock tree cells are the ECO revision's (the spare flops are 42 new sinks on existing leaves),
and no existing instance moved. It is the revision to take for base masks that a later change can
reach in metal alone. ``make views-spares`` builds its views into ``build/views_spares/``, with
``pdc_slice_spare_cells.tsv``, which lists every spare and tie cell (instance, kind, place in um,
orientation, cluster, state) for later metal changes.

The ECO 3 revision (``pdc_slice_eco3``) is the spare-cell revision with ECO 3 made in metal alone:
PRIORITY ``[9:8]`` (RESERVE) sets the sweep's reserved read slot to every fourth (reset, the ECO
revision's behaviour), second or eighth, or none (interface document, section ECO 3 revision). Its
base layers are the spare-cell revision's, so both share one set of base masks. Ring software that
leaves PRIORITY ``[9:8]`` at 0 sees the ECO revision's behaviour; a revision with the field is told
apart by writing 1 to RESERVE and reading it back. ``make views-eco3`` builds its views into
``build/views_eco3/``, whose spare-cell list marks the 131 spares that ECO 3 took; 344 stay free
for later changes. It is signed off (run r24).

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

The 100 MHz grade has a clock tree of its own, built by the same scripts with the settings of its
specification section: the banks lead the flops that capture their read data by 0.55 to 0.56 ns
(0.3 ns in the base), and those flops hang off taps of their own. From the own clock check on the
routed grade with the parasitics of its sign-off run (run r14), at the slow corner: earliest sink
2.101 ns (a bank clock pin), mean over the registers without the SRAMs 2.674 ns, latest 2.754 ns,
skew 0.653 ns; the 246 port registers arrive from 2.562 to 2.698 ns, mean 2.633 ns. At the typical
corner the register mean is 1.723 ns and at the fast corner 1.189 ns. Both modes give the same
arrivals. A chip that uses the grade balances its spine against 2.674 ns at the slow corner (1.723
ns typical, 1.189 ns fast), 0.094 ns after the base's 2.580 ns; the port budgets count from that
mean as in the base.

The compact derivative has the base's trunk and taps, built again with the kit's parasitics in
the flow's estimates. From the own clock check on the routed derivative with the parasitics of
its sign-off run (run r16), at the slow corner: earliest sink 2.253 ns, mean
over the registers without the SRAMs 2.747 ns, latest 2.852 ns, skew 0.599 ns; the 245 port
registers arrive from 2.601 to 2.821 ns, mean 2.670 ns. At the typical corner the register mean
is 1.759 ns and at the fast corner 1.210 ns. Both modes give the same arrivals. A chip that uses
the derivative balances its spine against 2.747 ns at the slow corner (1.759 ns typical, 1.210 ns
fast), 0.167 ns after the base's 2.580 ns.

The low-power derivative has the compact's trunk and taps, with the leaf buffers sized down and
the taps balanced to the compact's latest arrival. From the own clock check on the routed
derivative with the parasitics of its sign-off run (run r19), at the slow corner: earliest sink
2.248 ns, mean over the registers without the SRAMs 2.724 ns, latest 2.864 ns, skew 0.616 ns; the
246 port registers arrive from 2.623 to 2.774 ns, mean 2.695 ns. At the typical corner the register
mean is 1.754 ns and at the fast corner 1.211 ns. Both modes give the same arrivals. The register
mean is 0.023 ns before the compact's, within the 0.1 ns that its own clock check allows, so a chip
built for the compact takes the derivative without moving its spine; one built for it alone
balances against 2.724 ns at the slow corner (1.754 ns typical, 1.211 ns fast).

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

Scan shift runs at 20 MHz with scan_mode and scan_en high; rst_n and ring_rst_n are held high
during shift. scan_mode holds both reset synchronizers' outputs released and the SRAM enables
off. There are nine chains: scan_in[0] to [7] on
clk with 1,083 flops each and scan_in[8] on ring_clk with 161 flops, each ending at the
scan_out of the same index. In the low-power derivative chains 1, 3, 5 and 7 hold 1,084 flops, with
the four flags of its palette word reuse. The SRAMs are not on the chains and have their BIST pins tied off.

Release files
-------------

The sha256 of every view, as ``make views`` writes them into each folder's ``SHA256SUMS``. Those of
the base and the ECO revision are release 1.0.1's (run r12, a clean checkout of 0e8924c); those of
the grade are release 1.1's, from the views of the layout that run r14 signed off (byte for byte
the same DEF, netlist and GDS); those of the compact derivative are release 1.2's (run r17, a
clean checkout of e84a8a0, whose ``make signoff`` also rebuilt the other three views with these
hashes); those of the low-power derivative are release 1.3's (run r20, a clean checkout of a14a664,
whose ``make signoff`` rebuilt the other four views with these hashes, and byte for byte the views
of run r19's layout). Two builds of the views from one database give the same files.

Base (``build/views``)::

  897770d506c54fbc0b8e6fb966c89a380a36f4a2fec1813b6ce30c1cedd38f80  pdc_slice.def
  cac6998ad2584580e9f7266d5996eeab0e8dae7f08d4f0a5083fec1c4c7e1bbb  pdc_slice.gds
  a7f568ada2e6bea4be2fe9a87436ce7b33f0f11fe9039e64d9b798db35a2cc38  pdc_slice.lef
  1e090304cc6a15c5c34559abdd7942f1dcca475035c402fd2a2aeea984be3781  pdc_slice.sdc
  735b0748c00a053d9fbdf9692e111349b0498c919330b8450c87fbee11a686de  pdc_slice.v
  16bd17dc64524746578f51351bac4d040fa031af51b3e763c034862a28061e04  pdc_slice_fast.lib
  36c9deae15f68a929a41ad577760eb1b5326f0a16d13d715ac9fd2990f3ad158  pdc_slice_fast.spef
  55ad71818da68edd0f9f64b7254c0a3f24e9134c2eb9c1a0f220a790e8f72de9  pdc_slice_func_model.sdc
  c8a0d1e8a3869a381102deb4d486f4da80637fbf732e3042109ae2dccd5b12a7  pdc_slice_shift.sdc
  e0e4268d81b9acfcb9af9a38d20730eaa52fc853fce04d7cf737be67269ad17f  pdc_slice_slow.lib
  f14dc1032193b709b2d5e25b696dd5a36203b3fdc25618aa26fdb650994f99ec  pdc_slice_slow.spef
  6ac7cb26911ce0d0cfcf54aa6a0e0781912114cb1421e62440d6cde1aa15909d  pdc_slice_typ.lib
  918f5466e40f2f018df9b62709fb2cd92740a7e311458637520b652711a7f131  pdc_slice_typ.spef

ECO revision (``build/views_eco``)::

  6c584978bbbe776e7b618f731a6e485e50cef9bec4c572c5ec39f5af8098c354  pdc_slice.def
  86e971efb0b6fbb597ce4ed0136ae05e1c271b2c6aed5dbf13ed2b30fb81e357  pdc_slice.gds
  174f0c6059459b85063050d8d5a01807b7e1de830ee6c87ad0291c1fde0af277  pdc_slice.lef
  1e090304cc6a15c5c34559abdd7942f1dcca475035c402fd2a2aeea984be3781  pdc_slice.sdc
  e64658eeb35c6d06419244fdb48f6481398f38bbc8d335a40d69b637f3e04822  pdc_slice.v
  797f45cc2e45c4f10fbbffd2b9ccb0e9eaac9210717aac61ae2667ace7154dbc  pdc_slice_fast.lib
  5f0546307113c357cd60433b2fc3ae562656da95e63c7eba5f64784df1ea43e5  pdc_slice_fast.spef
  55ad71818da68edd0f9f64b7254c0a3f24e9134c2eb9c1a0f220a790e8f72de9  pdc_slice_func_model.sdc
  c8a0d1e8a3869a381102deb4d486f4da80637fbf732e3042109ae2dccd5b12a7  pdc_slice_shift.sdc
  d1b696f28c6fe3ee5d576956d9f8915b243f4d5ad90ef143d88406161dab8bbe  pdc_slice_slow.lib
  fd5c5c1412e70bf66a989f12b1e6e0388289a49c68cbcc9fa698c64591661f70  pdc_slice_slow.spef
  48dda8e3d22e7eb049fd4a64265e5440e530ea7f3424c9b14a580715759a4d7e  pdc_slice_typ.lib
  cd950e0354f8752e154c8ca0f12024f01199219d7466459ddde59305209e6744  pdc_slice_typ.spef

100 MHz grade (``build/views_100mhz``)::

  e8c65069799f67312d370eb9aed9093d86a6c4bcfa67932f598ee451965f3ce7  pdc_slice.def
  f46814e1911a2fd6021b9711eb11f3253bc6371296c3e0338ee352859aa36710  pdc_slice.gds
  f1f12274c4d0d4796a01536faf121b5c18381aab6368e8846ce50254b2333a03  pdc_slice.lef
  2635b12e4209cf03b51a4c3f6975c62bc5ae256f26c8f9fb57d62327f63111b6  pdc_slice.sdc
  f2a5a3497521f7ca52e7015088c48b2c7a0edb4d606ba37cc6b8b732d48ae8d9  pdc_slice.v
  dccc45751fd4f0692eb37ebda94ec3a247a28a20244fb371515f4b568e8f05ac  pdc_slice_fast.lib
  0dff4ba0ce000705ad1d31373e118a0acbae5125a19acba3ff52ec6c52e39928  pdc_slice_fast.spef
  53b35c04a009df417d4bcda6a88c676734844de14385db3ea596cb2351c64c46  pdc_slice_func_model.sdc
  32ee32375aaf337cd6861ad7f292d219c394350f6f8a5ea14a3ec05f9c4583a6  pdc_slice_shift.sdc
  6bd42e683b3b8dece82aa3a20489cdd1b607ea3517292034acae690d58ae4c19  pdc_slice_slow.lib
  4fb5f9012b62c4e9396bd9743894ae6b2a60e501506d45f98b6a7a9e534577af  pdc_slice_slow.spef
  808ed48a254990a8044bb8af383dfca89e185df07aeab80928abf9885fb638d5  pdc_slice_typ.lib
  d669c173faece5db6ff5a85e18d2b462855f048bf3214f1fd3d6b22f1953edd6  pdc_slice_typ.spef

Compact derivative (``build/views_compact``)::

  b5e5b830b8ab7d47f7445bff555c5adde6fe11156aff5f9d18874d69273d53e7  pdc_slice.def
  90779a3310a98edd26043f998ce6f323f0fa76f775b7e3603a8cdb30d0ea77ab  pdc_slice.gds
  7ab975b5ff896a16cfbc2ef0b7677a6ff3e964dfc868c131f3634a4d9743b763  pdc_slice.lef
  749c66e36365a5e8be435d88aae96d4db4c7fcc0190ebd4def81d44392301f2f  pdc_slice.sdc
  1c5d77234ebb2c69c1a4e0d9e865bbd19cd0765fd97d91365acd92c0bc8aebd4  pdc_slice.v
  44204bbe43b8814f1c64a2082c0a2fbb5ea5cf071d88145cb2490f59a7ae8294  pdc_slice_fast.lib
  ac407f3f393645ac99540c3209555be955ad01a4a742e703c0f6da3ea55088b2  pdc_slice_fast.spef
  2fec65737f2c06cfefab9d4b2a7086a95f5787a190044f67db604d3bd84357cd  pdc_slice_func_model.sdc
  df4716d06d1c07d6c833f04a5cb27b7b1bb15342ad8b18a8ca709edf6fb81286  pdc_slice_shift.sdc
  a7c6e34024c76b8c7cb536bf4a33db8baf9633b01762845be1cd7f14f0185dd0  pdc_slice_slow.lib
  110c1fc296ab9637d9dbd540f833f800ba06b54bcc833af3eba1aa1d7f4e424e  pdc_slice_slow.spef
  752766a12e7444ace51a5d7ac5b61706d9b7e4c45b460a209e7f5f79530037bd  pdc_slice_typ.lib
  6e653535439251abae0c000e0fbc8b29978e2addf8dc3b0514aaf4eecbd15197  pdc_slice_typ.spef

Low-power derivative (``build/views_lowpower``)::

  19ff23283123abb19f9571b2ba322cfaf96248cb136024778b99efd97b342dfd  pdc_slice.def
  e7909d9ed8ef066dd0c614e8dff10473db2c337065d60cb4cfd58d15f0bc2fc2  pdc_slice.gds
  8d628bba0fba41698c023ffcfaaf0031a36916638a31325a20b783f1e5ec01e2  pdc_slice.lef
  e271da928e8e2da49dc03cfdf5d53c087f0fb1b387895707903cc5cbc9e4eaf5  pdc_slice.sdc
  3c9961fd9e61f79bf13d6ab09b94614abf8ddbce0df8ae2bc26ccd6e1f915980  pdc_slice.v
  0a5dffaf7a2274ed8922d9e8eb83cb4df43b8e193dd1a5a27c9505dc4ad9467e  pdc_slice_fast.lib
  ef77e94a66a25da1488814dfd4b9573c5953fe459c0efa39373917d4ed5f350e  pdc_slice_fast.spef
  ac2a17549145e2a6b13ed72a65bc174c28fff88c9f82fcbae1109d9ce2bd5d39  pdc_slice_func_model.sdc
  c900a93dcd178a7aaada16768013602782d73f230cf8acbcf0a1f54f004e5e04  pdc_slice_shift.sdc
  6684fd0735def4381c17766d2e13bdb69f3a433721c63cc40885524598c559d5  pdc_slice_slow.lib
  4ce0ff75d10b2ca0785e9595400d7da09783068e1ccdc444948f9d07da52d2a5  pdc_slice_slow.spef
  8ab327b49dc5b740964508146f850c9d4d4beae22041f4cfdd8c1f3dc49091a3  pdc_slice_typ.lib
  9068e732c291e4baa065bc26682267d14112395cd86ab7dc964a3196cc7e2d0c  pdc_slice_typ.spef

Spare-cell revision (``build/views_spares``), release 1.4, from run r22's layout::

  8f3c0f63e3d522e3a232dc04a1f1faff22d8d0f38b8392c79ea05f414e3f04eb  pdc_slice.def
  14d67ca8738c8669a87d61ce834649dadbac978ab7e9138bb54704c17511dbf8  pdc_slice.gds
  b0694467b89894a6b2e7a59b490bb09df52ba0944d4491599061d73ae21c0649  pdc_slice.lef
  0de05ff0355a0f8c2b70e24d9bda1461da5d6238aa2408079df7e930c72343e2  pdc_slice.sdc
  db47fcd0586e86e94fb707f402e951c6f4f30a7cf9c8ae8faa0b2023791dc28a  pdc_slice.v
  d18e955eb5d74e7fd74772828ef4ddc1cbe973c58e5d3ca491cc48bb2865c90e  pdc_slice_fast.lib
  a0ba75474c18669b2462f45cb3e657ceb7a5ff5c9dd6599977f8ba09f0e1de17  pdc_slice_fast.spef
  6af8fdc62c3f069aa4c9b77566b036aa82e32a7d5e22506502627708a65b8643  pdc_slice_func_model.sdc
  bfc8a91de300de2a2565ee1964fd577058e5eb19b56fdb63bfd1e7c9eba0c3ab  pdc_slice_shift.sdc
  db088e65ff39653028ec70ae820ebca176b18bee4da32b401d607daa7def35a5  pdc_slice_slow.lib
  5b830f96ef6125faa36517d14ebffa0d9bca5ebf63ec2564d6b772a6eccb192c  pdc_slice_slow.spef
  706e726d4e87ccdb64154c62f504847e9d16ef0236a8b7f6fe76a0c0b6d7c826  pdc_slice_spare_cells.tsv
  ee4fe1e9268d0f976cb54e505dbb1e0498f0e14bf7e0bbe29cdbf6a1b747cdb6  pdc_slice_typ.lib
  e4915a16bd2e8db8ee748649d6045741d4606fa910a66adfd0a17babd83549c6  pdc_slice_typ.spef

ECO 3 revision (``build/views_eco3``), release 1.4, from run r24's layout::

  df06ec12104757c91f4c820b701a08c35a1ac9528148649866ff6d0a5db29c73  pdc_slice.def
  7e73f17513b82f1c0c5683bb11c351229578f75319f7c7153150f6bcc9004778  pdc_slice.gds
  2024419e62388c6e3024b72da5a1b80946913308c0b540a11b3de8870bbba9fd  pdc_slice.lef
  f7b8ccba326451377622b770647fa806a0428fed893ebbf9f915cac7f36b76f6  pdc_slice.sdc
  42196d4f750dd0572decbfa162f22ab48d9ed10306fd90afa1cc66e8be77ffa7  pdc_slice.v
  691909736ead926d30d83f655ab5bf8d34ac279fc0270abdad4dc3704318ee5f  pdc_slice_fast.lib
  25558ac491fc324e76d71892ac75db6f9a6068e5589b58538810536814037deb  pdc_slice_fast.spef
  77ec7ab8707c8f37e6c569c280b6d4dff1e548ecbbbf99f83dc2d39c92702291  pdc_slice_func_model.sdc
  9fca404ca701bffcd9902d699157f850169cce3da51c7570f9b1166a107c79f4  pdc_slice_shift.sdc
  b6a0d0e7cbf1fd2e9ad27065f87020b2d7db9165481d2f9856f9c1b38823b4e8  pdc_slice_slow.lib
  b3d87095a20e013e244677dcbb2ed16d04427c64f061ac06e16c9f6a5b460c6c  pdc_slice_slow.spef
  76233b5608012b9bf19eab078b5fcc63d9aff57df7c54443ef73eb823d24e83c  pdc_slice_spare_cells.tsv
  e6062f5a6cbb049a114fb9a3c912ea4a8b879afeb111dfb6b7c8b51daf3ffed8  pdc_slice_typ.lib
  0e8878171185d9821ad4f55498743152de89f3f5a770290274f5e8ec1f71e3eb  pdc_slice_typ.spef
