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

Two revisions are delivered. The base is the signed-off layout of the mended RTL (run r28). The
ECO revision is the base with ECO 1 (slot reservation) and ECO 2 (saturation flag) made on its
routed database, and is signed off on its own (run r28); ``make views-eco`` builds only its views into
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
no difference in outline or pins. It draws 43.95 mW on the workload at the typical corner (run
r28) against the compact's 54.25 mW, so each supply rail carries about 36.6 mA at 1.2 V (45.2 mA
for the compact); the feed points of the chip's TopMetal2 straps are the compact's (583 VDD and 530
VSS). Its views are built by ``make views-lowpower`` into ``build/views_lowpower/``. What differs
for integration from the compact is the power, the clock (section Clock), the scan chains (1,083 or
1,084 flops on each core chain, against 1,083) and the timing views. Its netlist and routing are
its own, and it has neither ECO.

The spare-cell revision (``pdc_slice_spares``) is release 1.4's ECO revision layout with 475 spare
cells and 150 tie cells added in free sites of its base layers, in 14 clusters along the lane
channel, at both ends and at the ring node, and with the core reset mend made in metal alone: the
ring bridge's ack flop takes its clear pin from its own tie cell, which stays unconnected at its
output, onto the core reset. Its function is the ECO revision's; its ports, pins, abstract outline,
macro places and grid are those of every full-outline implementation, and its base layers,
netlist of cells and clock tree are release 1.4's (the spare flops are 42 sinks on leaves of that
tree). It is the revision to take for base masks that a later change can reach in metal alone. ``make views-spares`` builds its views into ``build/views_spares/``, with
``pdc_slice_spare_cells.tsv``, which lists every spare and tie cell (instance, kind, place in um,
orientation, cluster, state) for later metal changes.

The ECO 3 revision (``pdc_slice_eco3``) is the spare-cell revision with ECO 3 made in metal alone
(release 1.4's layout, with the same core reset mend):
PRIORITY ``[9:8]`` (RESERVE) sets the sweep's reserved read slot to every fourth (reset, the ECO
revision's behaviour), second or eighth, or none (interface document, section ECO 3 revision). Its
base layers are the spare-cell revision's, so both share one set of base masks. Ring software that
leaves PRIORITY ``[9:8]`` at 0 sees the ECO revision's behaviour; a revision with the field is told
apart by writing 1 to RESERVE and reading it back. ``make views-eco3`` builds its views into
``build/views_eco3/``, whose spare-cell list marks the 131 spares that ECO 3 took; 344 stay free
for later changes. Both revisions are signed off (run r28).

Placement and pins
------------------

The die is 4,026.72 um by 2,706.48 um, the outline of the RTL freeze. The clock and core reset enter at the
southwest corner beside the rasterizer. The increment link is on the west edge at the height of
the central channel, the tile stream on the east edge at the same height, the ring on the north
edge over the palettes, and the scan ports on the south edge east of the bank strips. Slices
abut on no edge, so the ring runs between neighbours over the chip's own routing.

Clock
-----

The core clock's tree reaches 8,676 clock pins from the block's clk pin in the base, those of 8,664
registers and the 12 SRAMs. The ring clock has its own small tree at the northeast, which reaches
161 registers. The tables give the arrival of the rising edge at the sinks from the own clock check
on the routed layouts of run r28 with the parasitics that their sign-off runs extracted, at the
targets' condition of 5% OCV: the late arrival takes the 1.05 derate and the early one the 0.95.
Insertion is judged as the latest late arrival, and skew as the spread of the late arrivals and of
the early ones; the latest late arrival less the earliest early one, a bound with no credit for the
common path of the two sinks, is shown and not judged. The port registers (245 on clk, 71 on
ring_clk) are those whose data input is fed from an input port, or whose output drives an output
port, through logic. Both modes give the same arrivals.

.. list-table:: Clock arrival at the sinks of the base with the 5% OCV derates (ns), func and shift alike
   :header-rows: 1

   * - clock
     - corner
     - late, earliest
     - late, mean
     - late, latest
     - late spread
     - early spread
     - port registers, late mean
     - registers without SRAMs, mean midway
   * - clk
     - slow
     - 2.108
     - 2.653
     - 2.797
     - 0.690
     - 0.624
     - 2.608
     - 2.527
   * - clk
     - typ
     - 1.314
     - 1.717
     - 1.878
     - 0.563
     - 0.510
     - 1.690
     - 1.635
   * - clk
     - fast
     - 0.895
     - 1.189
     - 1.339
     - 0.444
     - 0.401
     - 1.177
     - 1.132
   * - ring_clk
     - slow
     - 0.635
     - 0.638
     - 0.641
     - 0.006
     - 0.006
     - 0.638
     - 0.608
   * - ring_clk
     - typ
     - 0.403
     - 0.406
     - 0.408
     - 0.004
     - 0.004
     - 0.405
     - 0.386
   * - ring_clk
     - fast
     - 0.269
     - 0.271
     - 0.273
     - 0.004
     - 0.004
     - 0.271
     - 0.258

The chip's spine must deliver clk to each slice's pin with the same latency for all four slices,
and balance the neighbours against the mean arrival over the block's registers with the SRAMs
left out, taken midway between early and late: 2.527 ns at the slow corner for the base (1.635 ns
typical, 1.132 ns fast). The port budgets count from it: the constraints time every port against
the register whose arrival is nearest that mean at every corner, and the block's own timing of its
ports already holds the port registers' offset from it, so the spine must not take it again. The
SRAM clock pins and the inner registers do not talk to the neighbours, so neither the earliest nor
the latest sink sets the spine. The ring's neighbours balance against ring_clk's mean in the same
way (0.608 ns at the slow corner).

Each implementation has its own register mean (second table), which a chip that uses it balances
its spine against. The 100 MHz grade's banks lead the flops that capture their read data by about
0.55 ns (0.3 ns in the base), and those flops hang off taps of their own. The compact and low-power
derivatives have the base's trunk with buf_16 taps, their bank and palette taps sized to come
nearest their targets; the low-power derivative's leaf buffers are sized down and its taps balanced
to the compact's goal, and its own check holds its register mean within 0.1 ns of the compact's, so
a chip built for the compact takes it without moving its spine. The ECO revision keeps the base's
tree and adds flops to existing leaves; the spare-cell and ECO 3 revisions keep release 1.4's ECO
revision tree, with the spare flops on its leaves.

.. list-table:: clk of each implementation at the slow corner with the 5% OCV derates (ns; own check, run r28)
   :header-rows: 1

   * - implementation
     - latest late arrival (at most 3.0)
     - late spread (at most 0.7)
     - early spread (at most 0.7)
     - latest late less earliest early (not judged)
     - register mean, slow / typical / fast
   * - base
     - 2.797
     - 0.690
     - 0.624
     - 0.891
     - 2.527 / 1.635 / 1.132
   * - ECO revision
     - 2.801
     - 0.693
     - 0.627
     - 0.893
     - 2.531 / 1.637 / 1.134
   * - 100 MHz grade
     - 2.974
     - 0.698
     - 0.632
     - 0.915
     - 2.718 / 1.753 / 1.213
   * - compact derivative
     - 2.760
     - 0.649
     - 0.587
     - 0.850
     - 2.498 / 1.611 / 1.114
   * - low-power derivative
     - 2.799
     - 0.497
     - 0.449
     - 0.716
     - 2.531 / 1.624 / 1.119
   * - spare-cell revision
     - 2.858
     - 0.632
     - 0.572
     - 0.844
     - 2.601 / 1.675 / 1.158
   * - ECO 3 revision
     - 2.858
     - 0.631
     - 0.571
     - 0.843
     - 2.601 / 1.675 / 1.158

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
drop is judged (run r28, base: 0.077% at 55.12 mW). The block is flat, so the 3% limit is not
shared out inside it; at the chip, the drop of the TopMetal2 grid adds to it.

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

The sha256 of every view of release 1.5, as ``make views`` writes them into each folder's
``SHA256SUMS``, from the layouts that run r28 signed off (the views check of each shows its DEF,
netlist and GDS byte for byte the files that its sign-off configuration names). Two builds of the
views from one database give the same files.

Base (``build/views``)::

  94929c6d3384777224b69f9c2323548096a9d9d2ef0de2f624e7991ce5f2ac54  pdc_slice.def
  5686f5ae78f81fc69547dbc35e86b9b14773fe15a3ed07a847b3ef1fe67201a1  pdc_slice.gds
  9b3493e44bd505e09e99afe86619f3773066c712f05fd037be52d87a1364db81  pdc_slice.lef
  3ee83c4c4b3627681a182eb91086295b216194b7bcf9bdf31520d70ba3ecea45  pdc_slice.sdc
  079fc7088e7589ccf579067657b5d4324a08cea984065a9b280ef837ce742c45  pdc_slice.v
  595f6abbb8e7c5513a9c80a1ac44e1b08d6d4241cab66c4da4f76594ac81707e  pdc_slice_fast.lib
  36e8c40a1c84616e83ae3774e21d49ffa794bbff37fa38ed841df9be9a5e60ee  pdc_slice_fast.spef
  1bacee291fac2d80d8e927174c5f5662d5a3ae1e4e3852e36e33abc4dd897796  pdc_slice_func_model.sdc
  a58e18623eff91b2e9daecfa4b1a0cc573d3342c69098f8c6c16a6a3c53dc118  pdc_slice_shift.sdc
  38d91f04c87b1ab646905b5fe8a11769f6801a79c52d81279f4117cd937344f1  pdc_slice_slow.lib
  1dee2d0537e424a6c2e13033edc5df9287a1992f64efbb4138b6d6a336b83a36  pdc_slice_slow.spef
  f7eb8169d0a43bccf78567347fbebb05b2c4f16dec2cb48c49cd12b108292808  pdc_slice_typ.lib
  da474d258f99252c1204b0b908a64182811e931f1103c50c9040c4d2fb7a10cc  pdc_slice_typ.spef

ECO revision (``build/views_eco``)::

  8a0580d4eb658b662e6270ef4499704d39af7b65a393fe64297b0033ed904cf6  pdc_slice.def
  1e8939fa4bb13b92679ebea993cdf672116045a83bb4181acddcf01c50f5f49e  pdc_slice.gds
  0097716ff2b10feaf81b9441e116a8f9fda5594225229a2aa2d71d913528c5b8  pdc_slice.lef
  1c10fe17805194b3f0ff1bbbc1f91c07b49253cace5b5cd97b414165766dd6b9  pdc_slice.sdc
  6b010b0c65fbed349a4526065f5e34114495eee2633e8ad292916ed30872e625  pdc_slice.v
  e222380f11826d12263557a1e26cc3fb12220ba15d5742c29ba2858992bdf330  pdc_slice_fast.lib
  6a092eeecd783deea8fd1fc21f24ac23f7c4dcf39e00dfe06418277950f2d224  pdc_slice_fast.spef
  11c6aa0edfb4d634da3fc69cfce05bff16e7051d9804f7e6a78731bcf8e9b4b0  pdc_slice_func_model.sdc
  5686e59676611f10d0120ccfdd6460c8fbe91f82f085e0ca5b1ef8b26082f492  pdc_slice_shift.sdc
  509527e95484efe21abe6b49f88e0191046bfaf73e667e209e696ed854645883  pdc_slice_slow.lib
  4826d71b6804f6feadae3daef1b73191d9b80412c988d12359c249a2e6fb86d5  pdc_slice_slow.spef
  ab70d993f7c88870b5c678d112335601c155dd1e76b95069506dfaed0e315991  pdc_slice_typ.lib
  e8421fa311748d2aa8196f87efdac15473e62b05e9dbe63b62ba360c9b21b0ba  pdc_slice_typ.spef

100 MHz grade (``build/views_100mhz``)::

  f0925ebf6170b8b0b71d6ff88eba55154c23b9c5a040f37f6f641321e46fbe5b  pdc_slice.def
  18dc8c59decf30e626623bda73ebeef6f0d95074ec6785a2730fb040b85aa7ae  pdc_slice.gds
  718628081c8d640583d9128f5908b8983a0eb486d27ca9c84826a905458cb498  pdc_slice.lef
  5f2642cc99e5b7333701a52979b3df5c673139c87cf893912d31bdd5b238a519  pdc_slice.sdc
  cf1cd22182d91602b55fd9011af91781686f2f88eaf9b062eba5cd4fa935f117  pdc_slice.v
  0b647ebcad31b676c901b805bddcf46ba2f97e5c453f121425be5380f2a8a4b4  pdc_slice_fast.lib
  7d7015574bb3d89faa65a572b99f1c8f594a154eb97f7cbe48257c1818bf631f  pdc_slice_fast.spef
  cf0de18b05f3b3862304966a7647579d586645702254810a21a8d73c8d2d666a  pdc_slice_func_model.sdc
  168763f92e6855367f05bb1db9c353b1b8c503e19488dbdb2f6920b9475165cc  pdc_slice_shift.sdc
  01f31910a89e1a40405118856a0bcc646c303b4895be511dd330b2ba4699cade  pdc_slice_slow.lib
  a694f8212aa50d47e459bcfe413d9a71dd631f738d27afa0a85782f11f86abea  pdc_slice_slow.spef
  49f58cf1f9130eed70c1f59152024c4d53a41972d67fa0ebf0c96f2c69e092f0  pdc_slice_typ.lib
  43faac8632c78911e9b0e52d444e31a54bf2d3b0c82ac0cdbde0ff1f8bec813b  pdc_slice_typ.spef

Compact derivative (``build/views_compact``)::

  57f7daa4fdb8344466e0a03e06504d6eed54b09e57b6acf03e3cdb7245f16a15  pdc_slice.def
  37688cb6ddad4888a7f32372155f5da6c4afba8ed0cb85799208b5af9b6b2837  pdc_slice.gds
  c0d9c8641f6e972144dd8461e666e18602ddb1ac12460fb010b1ba0c8cbc2dff  pdc_slice.lef
  3174733d7be20c8e30770bb420032b15351b66bebbc93106aa48534d51366f5b  pdc_slice.sdc
  c10b41df3e2d1ce2833253977dd909e9a76a2711decad56cabc216a867d03de6  pdc_slice.v
  4724a8ae8abe83747c10abc448ffe69f5b9f9d64438a44fe4010924bbff13cd6  pdc_slice_fast.lib
  a493f7ed61b30cf0da7b611ded74abc555009ca9de5ffda19c6db226ecd0ea4c  pdc_slice_fast.spef
  8a5e8cb69d8057a027523e0985de6a8bf86acb9cea80e1a562c3acf4edd17cb6  pdc_slice_func_model.sdc
  cae2a3cdf036950ba6fd79abc13b107880aea3775c8039e8120f923365b99134  pdc_slice_shift.sdc
  ffe36dd14c9d0813b15be13aa6da2b5cb3b82e82d0840126f0cb87788c877966  pdc_slice_slow.lib
  bb37fc2ea90f74e70ba8e1cacf82b9e9a2376bddd2db52d6f1a9b8987d637888  pdc_slice_slow.spef
  13acdb16a1af76367a52c7b24961582ce35e65f317980f20556d6fad323f1dc0  pdc_slice_typ.lib
  90ce9a3609c131053028a62465a004939a60887d47c7224779bd817319832eaa  pdc_slice_typ.spef

Low-power derivative (``build/views_lowpower``)::

  268ddf32491ffba9dae183ddc2b45c7ce25d6227c8ed374b6e12f96fb9844210  pdc_slice.def
  07d90436f17731d89f0cf94756de8e3096e095d2b4932646a810ec2104e0fe44  pdc_slice.gds
  89ffa268c70643fbd36d1781140109577a4999ea42ee1942a92d30619f81a6f1  pdc_slice.lef
  1b2664dea6a3c0e4508bad008b0b3b098da8f54d747856d3a39803fa82ea7a68  pdc_slice.sdc
  c134167907afae67fa02f59774c071b8bf11cf5b8b693539685f7ce98d60e853  pdc_slice.v
  a8414dc923cffd5fd1673f5f3ef57f1f72622f5776642d96d519c1659c4d2913  pdc_slice_fast.lib
  295e76f41550d4d51cd0f2d0dcf2acc5df646d4e5799fde19ae30ccf8f5acebf  pdc_slice_fast.spef
  e36d65906afb8f8581ea1676741dc8e24b99fd1a3f9ec7cfcce5fe2d2ea09381  pdc_slice_func_model.sdc
  4821f50ff798f288e8fec9b35344765b68c63b621d4831d80939346c73f06a05  pdc_slice_shift.sdc
  a722fc4249183fe48ff71833e84c17dfd0d9edabc10d11821a07cb4b50d7960f  pdc_slice_slow.lib
  95ea8180c723fb729509857a809bb8963beb76608ae9178375678dc796875b24  pdc_slice_slow.spef
  a6df5a33b0c57156d5308503947b96640a9c8f7bb6d7aa69c11e9c80f02b5c97  pdc_slice_typ.lib
  e0ba5c7792bd0bcc9a73691bf742f6f74d7fd0fe27ee49f646f4619311a4e604  pdc_slice_typ.spef

Spare-cell revision (``build/views_spares``)::

  3ebde86ae3ccbdf7900f9661659f24f04113f0b5ce79fddedec6cd7b3cce4564  pdc_slice.def
  061db1b8e8ce2e35957b5a663d159c5344e29ed905371cf1f541c76cf44106ac  pdc_slice.gds
  2024419e62388c6e3024b72da5a1b80946913308c0b540a11b3de8870bbba9fd  pdc_slice.lef
  0de05ff0355a0f8c2b70e24d9bda1461da5d6238aa2408079df7e930c72343e2  pdc_slice.sdc
  c38b7964bc979758597b8d8af58faaf8df9dc5cfff338144a3b6f9e4d486a381  pdc_slice.v
  f3d0dabcf10f9c04eedc30190cef1654828cecff3ef255005e51aed0fabc2f94  pdc_slice_fast.lib
  36b1ea3dec920d616207d08c115840ed70df8f6258b308fe494b4cf8a0de21c1  pdc_slice_fast.spef
  6af8fdc62c3f069aa4c9b77566b036aa82e32a7d5e22506502627708a65b8643  pdc_slice_func_model.sdc
  bfc8a91de300de2a2565ee1964fd577058e5eb19b56fdb63bfd1e7c9eba0c3ab  pdc_slice_shift.sdc
  49397edbc15fabd0791d3bcf381517848290cef7c4745db442495d3f88299c40  pdc_slice_slow.lib
  f8e28e1e2970cea448712cea495af8e86117506f93d69d20d6be50da7a5a556f  pdc_slice_slow.spef
  706e726d4e87ccdb64154c62f504847e9d16ef0236a8b7f6fe76a0c0b6d7c826  pdc_slice_spare_cells.tsv
  9a3f737421a0dd575ec9e513f7403e259e61a74d1b76808ba9a5c854172661eb  pdc_slice_typ.lib
  5afeec600b1dfc984f8f9c9c057b63fdfffd401e5818c9be91610a506919ac72  pdc_slice_typ.spef

ECO 3 revision (``build/views_eco3``)::

  c7b6495e5c328fac6125a82fbd790163053398bda96387e465a6fd42b1c49c94  pdc_slice.def
  b2762b9109b3232970e129e88cbb1fe04f4e46f4ee5a300365bfd6f54c365e67  pdc_slice.gds
  2024419e62388c6e3024b72da5a1b80946913308c0b540a11b3de8870bbba9fd  pdc_slice.lef
  f7b8ccba326451377622b770647fa806a0428fed893ebbf9f915cac7f36b76f6  pdc_slice.sdc
  edfa11770aa75d5509901447820b862f0532facbfeb4a5090d3953e908086c67  pdc_slice.v
  5ee620c5ef5411b5dd54840b1951eadfbc745074dde5415ba0497081288d0b9f  pdc_slice_fast.lib
  db507139b29a92270255d070fa61102121b1adf53649b97f76aae867d655fc89  pdc_slice_fast.spef
  77ec7ab8707c8f37e6c569c280b6d4dff1e548ecbbbf99f83dc2d39c92702291  pdc_slice_func_model.sdc
  9fca404ca701bffcd9902d699157f850169cce3da51c7570f9b1166a107c79f4  pdc_slice_shift.sdc
  5033ac9b0a6f83d24914b3579db9d08309c10eef0a29ce245d7ecf27b0d67d9e  pdc_slice_slow.lib
  bec2ba8b4eff8d7770ead1dda363266bf54df9ae511b77437bd71290dc58dce0  pdc_slice_slow.spef
  76233b5608012b9bf19eab078b5fcc63d9aff57df7c54443ef73eb823d24e83c  pdc_slice_spare_cells.tsv
  f9d764110683dbfe80fd7b63ac62c38e743d57c377afac06001b3663b898ce3c  pdc_slice_typ.lib
  801b1b982beb4d8c970adbbaf2967da2db636395a1872e1fa67688901c85ffcc  pdc_slice_typ.spef
