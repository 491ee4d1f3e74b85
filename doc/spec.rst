pdc_slice specification
=======================

pdc_slice is one of the four column slices of the persistence decay and
intensity-grading compositor in the display ASIC of a four-channel
digital-phosphor oscilloscope. It keeps 128 columns by 256 rows of each of the
four channels as 8-bit hit counts, adds the increments that the rasterizer
sends, decays every count of a channel when that channel's timer expires, and
sends composited 8x8 tiles of 24-bit RGB to the display controller. The
configuration, the status and the palettes are reached over a byte-wide
register ring.

The block is built in IHP SG13G2 for a core clock of 87.5 MHz (the 1.4 GS/s
acquisition clock divided by 16) and a ring clock of 20 MHz. It is implemented
flat, as one level named ``pdc_slice`` with 12 SRAMs.
Because no partition is hardened, no flat-timing script across a hierarchy is
needed. Ports, registers and the outcome of colliding requests are specified in
the interface document (pdc_slice interface). The requirements are the
customer's and are not relaxed anywhere in this document.

Function
--------

The increment port accepts flits of the rasterizer's credit link and puts each
valid lane into its channel's queue. Per channel, a bank scheduler shares the
single port of each of the channel's two count banks among increments, the
decay sweep and readout. Decay lanes multiply each count by the channel's
factor when the word belongs to a decay epoch, round with a dither, and add
the pending hits with saturation. Readout fetches the words of all four
channels in raster order, and the compositor maps each count through its
channel's palette and blends the channels in the programmed priority. The tile
writer sends the result on a valid/ready stream. The ring node forwards and
consumes register frames in the ring clock domain, and the ring bridge carries
each access into the core domain.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - instances
     - domain
     - place
     - cells (plan estimate)
   * - ``inc_port``: input registers, flit slots, credit counter, ``inc_active``
     - 1
     - core
     - west end of the channel
     - 1,000
   * - ``inc_queue``: channel queue of 8 entries
     - 4
     - core
     - channel's lane region
     - 1,600
   * - ``bank_sched`` with ``slot_arbiter``: timer, sweep, in-flight table,
       merge, bank clear, bank pin registers
     - 4
     - core
     - between its two banks
     - 4,800
   * - ``decay_lanes``: capture registers, LANES lanes with their LFSRs, hit-add
       select
     - 4
     - core
     - under the pins of the bits it serves
     - 16,000
   * - ``bank_sram`` wrappers and pin registers
     - 8
     - core
     - at each bank's pin edge
     - 1,600
   * - ``readout``: per-channel word address and six-word buffer, pixel
       serializer
     - 1
     - core
     - east end of the channel
     - 1,200
   * - ``compositor`` with ``palette_sram`` wrappers
     - 1
     - core
     - east end, beside the palettes
     - 4,000
   * - ``tile_writer``: skid buffer and tile framing
     - 1
     - core
     - east edge
     - 200
   * - ``ring_node``: byte stage, frame decoder, ring side of the crossing
     - 1
     - ring
     - north edge, east part
     - 600
   * - ``ring_bridge`` and ``config_regs``: core side of the crossing,
       registers, palette access
     - 1
     - core
     - east end of the channel, on the clock trunk
     - 900

The cell counts of the first synthesis are given in the section Choice of
LANES. SRAMs, clock gates and synchronizers sit behind the wrappers
``bank_sram``, ``palette_sram``, ``clock_gate`` (around sg13g2_slgcp_1) and
``sync_2ff``, and both resets pass through ``reset_sync``.

Memory organisation
-------------------

A channel holds 4,096 words of 64 bits. The word address is
``a[11:0] = {row_group[4:0], column[6:0]}``. Pixel p (0 to 7) of a word is row
``8*row_group + p`` and occupies bits ``[8p+7:8p]``. The word is stored in bank
``a[0]`` of its channel at row ``a[11:1]``, and consecutive columns alternate
between the banks.

.. list-table:: Memories
   :header-rows: 1

   * - memory
     - macro
     - count
     - size (um)
     - read access, slow corner
     - contents
   * - count bank
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - 8, two a channel
     - 784.48 x 626.70
     - 9.0 ns
     - hit counts
   * - palette
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 4, one a channel
     - 416.64 x 118.78
     - 5.1 ns
     - color[23:0] = {R, G, B}, opacity[31:24]

The access times are those of the kit's slow Liberty at the smallest output
load. The wrappers tie the BIST pins inactive, tie A_DLY to 1 and drive the
byte masks all ones. Each wrapper gates its enable with the test mode as an
explicit AND (``A_MEN = men & ~scan_mode``).

Every SRAM input pin (MEN, WEN, REN, ADDR, DIN) is driven directly by a
register without an asynchronous reset, and each DOUT pin goes straight into
a capture flop with no logic between. A second core reset (``sram_rst_n``) is
asserted and released at a clock edge, two cycles after the synchronized core
reset, and is held released in scan mode. It resets synchronously the enable
registers of every SRAM and every register from the ring bridge's command
registers to the palette pins. These registers have no asynchronous reset.
The crossing's ack, which feeds only the ring side's synchronizer, is cleared
at once by the synchronized core reset and also by the second one, so that no
access that a core reset meets is acknowledged: the configuration registers
and the palette read register clear at once, and the bridge's state machine
only at the second reset.
The address and data registers of the SRAM pins have no reset at all. A core
reset that falls within a cycle therefore leaves the pins steady until the
next edge, an access already at the pins completes whole, and no register on
the palette write path changes inside its setup window.

The request from the ring domain reaches the bridge through a synchronizer
that the core reset clears asynchronously, so the bridge samples the
synchronized request through one more flop (``req_seen_q``) before anything
uses it. A palette write whose request was seen either starts whole with the
held address and data or does not start. The only other possible effect is a
repeat of the same held write after the core reset, to the same entry with the
same data.

In a read, the address is registered at the pins in cycle t, the macro is
clocked by the edge that ends t, and DOUT is captured by the edge that ends
t+1, so the data is in the capture flops in cycle t+2.

Bank schedule
-------------

The schedule below is that of LANES = 8, which is the design. Each bank port
gives one slot a cycle. A free-running phase bit, cleared by the core reset
and common to the four channels, sets the cycle parity. Bank 0 reads in even
cycles and writes in odd cycles, and bank 1 does the opposite. A read issued
in cycle t owns its bank's write slot in cycle t+5, so every read-modify-write
is written back five cycles after its read and does not compete for a
write slot. The bank pair therefore offers one read slot
a cycle, alternating between the banks.

.. list-table:: Stages of a read-modify-write
   :header-rows: 1

   * - cycle
     - step
   * - t
     - address, MEN and REN at the pins
   * - t+1
     - SRAM access
   * - t+2
     - DOUT in the capture flops, multiply
   * - t+3
     - dither add and round
   * - t+4
     - select by the decay flag, add the pending hits, saturate
   * - t+5
     - write issues (address, data, MEN and WEN at the pins)

The read slot of a cycle can only be used for a word of the bank whose parity
matches the cycle. It is granted by strict priority to the head of the
channel's increment queue, then to readout, then to the sweep. The priority
decision is made in the module ``slot_arbiter`` (see ECO provisions). An
increment and a sweep step each cost one read and one write slot. A readout
read costs one read slot and leaves the write slot idle.

A word is in flight from its read issue in cycle t to its write issue in cycle
t+5, and at most one in-flight entry exists for a word. The in-flight table
holds the entries in stages t to t+4. In each cycle, before the slot is
granted, the word of the increment queue head and the sweep's next word are
compared with these entries, in whichever bank they lie:

* An increment whose word is in flight merges. Its hits are added, saturating
  per pixel, to the entry's pending hits, and the head is popped without a
  slot. An entry can take several merges, and its pending hits never wrap.
* A sweep step whose word is in flight merges by setting the entry's decay
  flag, and the sweep advances without a slot.

The lanes compute both the decayed and the plain count of each entry, and
the hit-add stage selects by the decay flag and adds the pending hits. A merge
is accepted up to and including the cycle in which the entry is in the
hit-add stage (t+4), and a merge in that cycle is added in the same cycle. This
is the single merge loop of the design, one cycle of compare, select, 2-bit add
and saturate. A request whose word is in the write-issue stage (t+5) is not
merged. It is arbitrated normally, and because the word's bank does not read
in cycle t+5 it reads in a later slot, which returns the written value.

An increment and a sweep step for the same word in the same cycle are served
increment first. The increment takes the slot or merges, and the sweep merges
into the same entry, either in the same cycle or in the next one, which the
RTL may choose. Both give the decay followed by the hits. Readout reads do
not write, hold no entry and are not merged. A readout read issued before an
entry's write returns the count before the update, a later one the updated
count, and which of the two a concurrent read gets is order free.

After the core reset, the bank clear writes zero to every row of both banks of
each channel for 2,048 cycles, each bank writing in each cycle. The bank clear
starts when the second reset is released, two cycles after the core reset's
release. ``store_ready`` rises when the clear is done. ``inc_active`` rises
and readout starts in the following cycle, and the timers count only once
``store_ready`` is high.

With LANES = 4, a word occupies the lanes for two cycles (pixels 0 to 3, then
4 to 7). Bank b reads in cycles 4k+2b and writes five cycles later. Multiply
and round share one stage, and the second half-word still writes at t+5 as one
64-bit write, with the first half held. Increments, readout and the sweep
follow the same slot table. This variant only needs to synthesize and pass a
short smoke test.

Decay arithmetic and dither
---------------------------

For each pixel of an entry with its decay flag set, the new count is
``min(255, ((count * factor + dither) >> 8) + hits)``, where factor is the
channel's 8-bit factor and hits is the entry's pending hits of that pixel.
Without the decay flag the new count is ``min(255, count + hits)``. Hits
merged into a decay operation are therefore added after the decay. The factor
is read in the multiply stage, and a factor written during an epoch applies to
the words that reach that stage afterwards.

The dither comes from an 8-bit LFSR per lane (channel c, pixel p). It is the
maximal-length register of Kemnitz, "Test und Verlässlichkeit", slide set 4,
section 3.5, "Autonome Zykluslänge und -struktur von LFSR". It shifts right,
the new bit 7 is ``z0 ^ z2 ^ z3 ^ z4``, and it runs through 255 states and is
never 0.
Seeded with 1, it gives 0x01, 0x80, 0x40, 0x20, 0x10, 0x88, 0xC4, 0xE2. The
core reset loads lane p of channel c with ``1 + 8c + p`` (1 to 32).

The dither of a word is the LFSR state in the cycle in which the word is in the
round stage, minus one, so it ranges from 0 to 254 and a count of 1 can decay
at factor 255. The LFSR steps at the end of each cycle in which its lane's
hit-add stage selects a decayed value. When two decayed words follow each
other in consecutive cycles, the second is in the round stage in the same
cycle as the first is in the hit-add stage, so it sees the state before the
first word's step. In a sweep with the banks otherwise idle, words 0 and 1
therefore use the same dither value, and word j (j >= 1) uses the state j-1 steps
after the one that word 0 uses.

Each word is decayed once per epoch, and each lane steps 4,096 times an epoch.
Because 4,096 = 16 x 255 + 16 and 16 is prime to 255, the dither of a given
word moves 16 states further each epoch and takes all 255 values in 255
epochs. A count of 1 at factor 255 becomes 0 in the epoch in which its dither
is 0, and it reaches 0 within 255 epochs when the sweeps run without other
traffic.

Timers and epochs
-----------------

Each channel has a 28-bit timer of core cycles. With ``PERIOD_c`` = 0 the timer
is held at 0 and the channel does not decay. Otherwise the timer counts from 0 to
``PERIOD_c`` - 1 and wraps. A wrap is an expiry. If no epoch of the channel is
pending, the expiry makes one pending and the sweep starts at word 0. If an
epoch is already pending, the expiry is dropped and the channel's
dropped-expiry count in STATUS increments, saturating at 15. A write to
``PERIOD_c`` restarts that timer at 0 and does not affect a pending epoch.

The sweep visits words 0 to 4,095 in address order, and its reads alternate
between the banks. Each visit either takes a read slot or merges. The epoch
ends in the cycle in which the write of word 4,095 issues, or the write of the
entry that word 4,095 merged into. The decays of up to three words before it may
still be in flight at that time, but never in a stage earlier than t+2, so
they are written within three cycles after the epoch ends. ``SWEEP_CYCLES_c``
latches, when the epoch ends, the number of cycles from the epoch's first read
issue or merge to the write issue of word 4,095 or of the entry that it merged
into, saturating at 65,535.

Increment port
--------------

A flit is accepted in a cycle in which ``inc_valid`` and ``inc_active`` are both
high. It takes one of eight flit slots, and each valid lane goes into its
channel's queue of eight entries together with the slot number. A slot is free
when all of its valid lanes have left its queue, by a read slot or by a
merge, and each freed slot returns one credit as a one-cycle pulse on
``inc_credit``. Slots freed in the same cycle return their credits in
consecutive cycles. A flit with no valid lane frees its slot at once.
``inc_active`` is low during the core reset and the bank clear. When it rises,
the sender holds no credit, and the slice returns its eight initial credits in
the eight cycles that begin with the first cycle in which ``inc_active`` is
high. A queue cannot overflow while the sender respects its credits. Sending
without a credit is a protocol error after which queue contents are undefined,
but the slice does not hang.

Readout and compositing
-----------------------

Frames follow each other without a gap once readout has started. A tile is
eight columns of one row group. Tiles leave in raster order over the slice,
tile column 0 to 15 inner and row group 0 to 31 outer, 512 tiles a frame.
Inside a tile, pixels leave column by column and top to bottom within a
column. A frame therefore reads the words in address order 0 to 4,095 and
each word gives its pixels 0 to 7 in turn. A frame has 32,768 pixels.

Readout keeps a six-word buffer and a word address of its own for each
channel. Each channel fetches ahead in address order while its buffer has
room, and its reads are granted by its own bank scheduler. A fetch grant is
registered before the channel's address advances. The serializer sends one
pixel (four counts) a cycle to the compositor when all four channels hold the
current word and the compositor is not stalled. After a core reset, the first
pixel leaves once every buffer is full.

Readout ranks below increments. Two full queues of increments (8 entries
each) on one bank can hold a channel's read slots for 32 cycles. The five
words behind the head of a full buffer give 40 cycles of pixels, which covers
those 32 cycles and the 4 cycles from a grant to its data in the buffer, so
six words a channel are enough. A longer increment burst can still delay
readout.

The compositor reads each channel's palette at the address given by the
channel's count and orders the channels by PRIORITY, highest first. With k
counting in that order, ``T_0 = 255``, ``w_k = div255(opacity_k * T_k)`` and
``T_(k+1) = T_k - w_k``. Each component of the output is
``min(255, sum over k of div255(color_k * w_k))``. The division is rounded to
nearest with halves up, computed as
``div255(x) = (x + 128 + ((x + 128) >> 8)) >> 8`` for 0 <= x <= 65,025, which
equals ``floor(x / 255 + 1/2)`` for every x in that range. A PRIORITY value
that names a channel twice is used as written.

.. list-table:: Compositing examples
   :header-rows: 1

   * - channels (color, opacity) in priority order
     - tile_data {R, G, B}
   * - (100, 0, 0) at 255 alone, other opacities 0
     - (100, 0, 0)
   * - (255, 0, 0) at 128, then (0, 0, 255) at 128
     - (128, 0, 64)
   * - (0, 0, 255) at 128, then (255, 0, 0) at 128
     - (64, 0, 128)
   * - (255, 255, 255), (255, 0, 0), (0, 255, 0), (0, 0, 255), all at 255
     - (255, 255, 255)
   * - (255, 255, 0) at 64, (200, 100, 50) at 100, (0, 128, 255) at 255,
       (10, 20, 250) at 200
     - (123, 151, 131)

A ring access to a palette takes the palette port in the cycle after the
bridge presents it, and the compositor front end stalls for that cycle, so the
tile stream has one bubble per ring palette access. The capture registers hold
readout's palette data through any stall, and ring read data has a register
of its own. The tile writer registers its outputs and has a skid buffer, so
``tile_ready`` goes straight into a flop.

Ring and crossings
------------------

The ring is byte-wide with a frame valid and runs on ``ring_clk``,
asynchronous to ``clk``. A frame carries a hop count, and a slice consumes a
request whose hop count is zero and forwards other requests with the count
decremented, and the slice needs no identity strap. Replies pass each slice
unchanged. The frame format and the reply rules are given in the interface
document.

A consumed request crosses into the core domain by a four-phase request and
acknowledge, each through a ``sync_2ff`` synchronizer. The ring side holds the
address, the write flag and the write data in registers without reset. It
loads them only when it starts an access, which requires req low and the
synchronized ack low, and raises req in the next cycle. The core side takes
req through its synchronizer and the bridge's extra flop (see Memory
organisation), performs the access once per rising req, returns read data in
a register and raises ack. The ring side latches the read data when it sees
ack high, drops req and sends the reply, and starts a new access only after
it has seen ack fall.

The core domain's ``core_ready`` (``store_ready``, low during the core reset
and the bank clear) is synchronized into the ring domain. A consumed request
is refused without an access when that synchronized status is low or when the
previous crossing has not finished (ack not yet seen low). The reply then has
its refused bit set and data 0, and the controller retries.

The crossing's held signals run from the ring node at the north edge to the
core side at the east end of the channel under a max-delay bound, because no
core register is placed off the clock trunk.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
asserted asynchronously and released through a two-flop ``reset_sync``, so a
domain leaves reset at the second rising edge of its clock after its reset
input rises. Ordinary flops have an asynchronous active-low reset. The
exceptions are the SRAM enable registers and the palette access path from the
ring bridge's command registers on, which take the second core reset
described in Memory organisation, and the SRAM address and data registers,
the ring payload registers and the ring node's idle flag (``idle_q``), which
have no reset.

A core reset that falls within a cycle must not corrupt a palette entry,
because the palettes are not cleared. The second core reset keeps every
register of the ring's palette write path steady through the cycle in which
``rst_n`` falls. Readout's pixel reads still reach the palette enable
registers from flops with the ordinary reset. An enable register whose input
changes inside its setup window can be late to settle, but it settles within
the cycle and presents a clean 0 or 1 to the macro, and a pixel read never
writes. The bank pins need no such care because the banks are cleared after
every core reset.

.. list-table:: Effect of a reset of one domain alone
   :header-rows: 1

   * - item
     - core reset (``rst_n``)
     - ring reset (``ring_rst_n``)
   * - core registers, configuration, timers, queues, in-flight table
     - reset values
     - unchanged
   * - count banks
     - cleared to 0 in the 2,048 cycles after release
     - unchanged
   * - palettes
     - keep their contents, an access at the pins completes
     - unchanged, a started access completes
   * - increment port
     - ``inc_active`` low until the cycle after the clear, credits restart
     - unchanged
   * - tile stream
     - ``tile_valid`` low, a new frame starts after the clear, once readout's
       buffers are full
     - unchanged
   * - ring node and ring side of the crossing
     - keep running and forwarding, consumed requests refused until
       ``core_ready`` is seen high
     - reset, frames in progress are lost, no reply for an interrupted access
   * - crossing payload registers
     - not reset
     - not reset
   * - crossing in progress
     - core side cleared, the ring side abandons the access and replies
       refused
     - core side completes the access, raises ack, sees req low, drops ack

After a core reset the sender's credit count is zero when ``inc_active``
rises, because it drops its credits whenever it sees ``inc_active`` low, and
the slice then returns the eight credits as eight pulses.

The minimum length of ``rst_n`` is 4 ``clk`` cycles with ``clk`` running.

.. list-table:: What the core reset must clear
   :header-rows: 1

   * - item
     - needs
   * - flops with an asynchronous reset, including ``inc_active`` and the
       crossing's ack
     - the assertion only
   * - registers on the second core reset (SRAM enables, the ring bridge's
       state machine and command registers, the palette access path)
     - two rising edges with the synchronized reset low, because the first
       can fall inside the setup window of the second reset's first flop
   * - clock gates
     - one low phase of ``clk`` for the latch to take its cleared enable
   * - ring side of a crossing
     - ``core_ready`` low for 3 ``ring_clk`` cycles, given by the 2,048-cycle
       clear that follows
   * - sender of the increment link
     - ``inc_active`` low long enough to be seen, given by the same clear

The synchronized reset stays low from the fall of ``rst_n`` until the second
rising edge after its release, so the second reset's first flop samples it
low at the two rising edges that follow the release, whatever the pulse. A
pulse of 4 cycles contains at least 3 rising edges wherever it starts, which
covers the other needs with margin.

The minimum length of ``ring_rst_n`` is 4 ``ring_clk`` cycles (200 ns) with
``ring_clk`` running. The ring side's ack synchronizer resets to 0, and it
shows ack low after its reset whatever the core's ack is. The core's ack must
therefore be low before the ring domain leaves reset. The core sees req fall
within 4 ``clk`` cycles, finishes an access it has started within 4 cycles
(a palette read: port cycle, macro access, capture into the read data
register), and drops ack one cycle after seeing req low, so ack is low within
9 ``clk`` cycles (102.9 ns) of the ring reset's assertion. 4 ``ring_clk``
cycles cover that with 97 ns to spare, and the ring domain's synchronizer
adds two more cycles before the ring side can load new payload.

When both resets are asserted together, both domains clear as above, the
payload registers keep their last values, no reply is sent and, after release,
consumed requests are refused until ``core_ready`` is seen high in the ring
domain.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - port
     - period
     - modes
   * - core clock
     - ``clk``
     - 11.428 ns (87.5 MHz)
     - func
   * - ring clock
     - ``ring_clk``
     - 50 ns (20 MHz), asynchronous to ``clk``
     - func
   * - scan shift
     - ``clk`` and ``ring_clk``
     - 50 ns
     - shift

The modes are ``func`` and ``shift``. Timing is closed at the slow corner
(1.08 V, 125 C) with 5% OCV, with a clock uncertainty of 340 ps for setup and
50 ps for hold. Hold is also met at the fast corner (1.32 V, -40 C, and -55 C
for the SRAM Liberty). Because ``clk`` arrives already divided, the increment and
tile ports are timed to ``clk`` itself, and port budgets count from the mean
clock arrival at the port registers. Inputs are driven by sg13g2_buf_4, the
clocks by sg13g2_buf_8, and outputs see 20 fF. All outputs except
``scan_out`` come straight from flops.

Scan
----

Every flop is replaced by sg13g2_sdfrbpq_1 after the floorplan, and the chains
are stitched by location after the first global placement. There are eight
core chains on ``clk`` (``scan_in[7:0]`` to ``scan_out[7:0]``) and one ring
chain on ``ring_clk`` (``scan_in[8]`` to ``scan_out[8]``). No chain mixes
clocks, and no chain ends on the first stage of a synchronizer, whose output
may be metastable in functional mode. The core chains are balanced, and
their lengths may differ by at most 8 flops. In the signed-off base each core
chain holds 1,083 flops and the ring chain 161. ``scan_out`` is tied to 0 in the RTL and
connected by the stitching.

``scan_en`` is the shift enable and also the test enable of the clock gates.
``scan_mode`` is static during test. It holds both reset synchronizers'
outputs released, the second core reset included, and forces the SRAM enables
off to keep the macros from being accessed with random pin values. The first
two flops of each synchronizer are cleared by ``rst_n`` or ``ring_rst_n``
directly and sit on the chains, so both reset inputs are held high during
shift.

Floorplan and clocking
----------------------

The outline follows from the synthesized cell area and the macro area at a
starting utilization of 46% and an aspect ratio of 1.5 wide. The floorplan
stage computed it from the netlist of the RTL freeze, and the floorplan
settings hold that outline and its channel height (363.0 um), since the core
reset mend of the ring bridge changed the synthesized cell area after the
freeze; it is the die-area goal of the sign-off limits. The figures below are
those of the frozen netlist.

.. list-table:: Main sizes
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - macro area
     - 8 x 784.48 x 626.70 + 4 x 416.64 x 118.78 um2
     - 4,131,023 um2
   * - standard-cell area
     - synthesis of the frozen RTL
     - 741,372 um2
   * - core
     - (cell area + macro area) / 0.46, width sqrt(1.5 x area) rounded up to
       the 0.48 um site, height width / 1.5 rounded up to the 3.78 um row
     - 3,986.40 x 2,661.12 um, aspect 1.4980, utilization 45.9%
   * - die
     - core with a margin of 20.16 um west and east and 22.68 um south and
       north
     - 4,026.72 x 2,706.48 um (10,898,300 um2), core from (20.16, 22.68) to
       (4,006.56, 2,683.80)
   * - bank column pitch
     - 784.48 um bank and a 20.16 um gap, rounded up to the site
     - 804.96 um
   * - bank strip
     - 3 x 804.96 + 784.48 um, after a west margin of 100.8 um
     - 3,199.36 um, x 120.96 to 3,320.32
   * - lane channel
     - the count store's share of the cell area, the growth of its flops to
       scan flops and a pin band for each bank (two delay cells on each of
       its 78 input pins, a tie cell on each of its 208 tied pins), at 50%
       density along the strip, plus the keep-out at each pin edge, rounded
       up to rows
     - 363.66 um, y 649.38 to 1,013.04
   * - bank block
     - 626.70 + 363.66 + 626.70 um from the core's south edge
     - 1,617.06 um, y 22.68 to 1,639.74
   * - east end
     - palettes against the core's east edge
     - 269.60 um between the strips and the palettes
   * - whitespace
     - the band north of the bank block, up to the core's north edge
     - 1,044.06 um high, y 1,639.74 to 2,683.80

The banks form two strips of four. Channel c owns column c, counted from the
west. The SRAM pins lie on the macro's bottom edge in R0. Bank 0 is in the
north strip in R0 with its pins facing south, and bank 1 is in the south strip
in MX with its pins facing north, so both pin edges face the central channel
that runs west to east. Each channel's lanes sit in the channel under the pins
of the bits they serve, lane p under bits ``[8p+7:8p]`` of both banks, and the
64-bit buses run vertically and stay short. Macros are placed only in R0 or
MX, on the manufacturing grid.

The bank block is placed against the core's south edge, and the whitespace
that the 46% utilization leaves lies in one band north of it, about 1,044 um
high. The clock pin is at the southwest corner and most flops are in the
channel, so a block against the south edge keeps the clock trunk to the
channel short (about 1 mm north along the west margin). The channel's height
is set by the logic that must sit between the pins, and spreading the spare
area between the strips would only lengthen the 64-bit buses and the trunk.
The band is left to the ring node at the north edge, to the ring and tile
wiring over the palettes, and to Metal5 routing that crosses the strips. It
also gives the ECOs room for new cells away from the crowded channel.

.. list-table:: Macro placement of the signed-off base (lower left corner, um)
   :header-rows: 1

   * - macro
     - orientation
     - x
     - y
   * - bank 0 of channel c
     - R0
     - 120.96, 925.92, 1,730.88, 2,535.84 for c = 0 to 3
     - 1,013.04
   * - bank 1 of channel c
     - MX
     - as bank 0
     - 22.68
   * - palette of channel 0
     - R0
     - 3,589.92
     - 1,013.04
   * - palette of channel 1
     - MX
     - 3,589.92
     - 1,171.80
   * - palette of channel 2
     - MX
     - 3,589.92
     - 529.20
   * - palette of channel 3
     - R0
     - 3,589.92
     - 370.44

The trial run's outline and macro positions, from the RTL before the freeze,
are kept in the record of run r02.

Keep-outs are 10.08 um at the macro sides and 5.04 um at the pin edges, and
the gaps between bank columns hold no cells. A bank's pin registers, capture
flops, hold-delay cells and tie cells are placed in the channel in front of
its pins, in the pin band that the channel's height allows for. The west
margin holds the increment port beside its pins and the clock trunk's run
north from the corner.

The increment port is at the west end of the channel. Readout, the
compositor, the palettes, the tile writer and the ring bridge are at the east
end. The palettes are stacked against the east edge, those of channels 0 and
1 above the channel's level and those of channels 2 and 3 below it. The inner
two face the channel with their pins, and the outer two face away from it
(channel 1 in MX, channel 3 in R0), into the open area above and below. An
outer palette that faced the back of an inner one left a 38 um gap for both
its pin wiring and its logic, and global routing overflowed there (run r03).
The ring node sits at the north edge near the northeast
corner.

.. list-table:: Pins by edge
   :header-rows: 1

   * - edge
     - pins
     - count
   * - southwest corner (west edge, 30 um above the core's south edge)
     - ``clk``, ``rst_n``
     - 2
   * - west, at the channel's height
     - ``inc_valid``, ``inc_data[127:0]``, ``inc_credit``, ``inc_active``
     - 131
   * - east, at the channel's height
     - ``tile_valid``, ``tile_data[23:0]``, ``tile_last``, ``tile_frame``,
       ``tile_ready``
     - 28
   * - north, over the palettes
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[7:0]``,
       ``ring_out_valid``, ``ring_out_data[7:0]``
     - 20
   * - south, east of the bank strips
     - ``scan_en``, ``scan_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 20

At three routing tracks (1.26 um) a pin, the 131 west pins need about 168 um,
which fits the channel's height, and the increment bus enters the channel
without turning.

The core clock enters at the southwest corner. A trunk of buffers runs from
the pin north along the west margin to the middle of the central channel and
then east along the channel, with one node under each channel's bank clock
pins and one at the east end, between the strips and the palettes. From the
pin to the east-end node the trunk is about 4.15 mm long. Fifteen taps hang
from the nodes:

* for each channel, one for its lanes west of its bank clock pins, one for
  those east of them, and one for its two banks
* at the east end, one for the units beside the channel, one for the units
  north of it, and one for the palettes.

Leaf trees with a fanout of at most 8 are built below the lane and east-end
taps, clock-gate outputs first. The bank and palette taps drive the macro
clock pins directly. ``ring_clk`` has its own tree. Taps nearer the root are
held back by buffers until they match the latest lane tap, and each SRAM tap
arrives 0.3 ns ahead of its earliest capture flop. Insertion delay is at most
3.0 ns, to match the neighbors on the chip's clock spine, and skew is within
0.7 ns at the slow corner with the 5% OCV derates, SRAM clock pins included:
the project's clock check judges the latest late arrival against 3.0 ns and
the spread of the late arrivals, and of the early ones, against 0.7 ns.

The insertion delay and skew of the routed base at every corner and mode,
measured by the project's clock check, are given in the integration notes
(section Clock), with the figure that the chip's spine balances against.

.. list-table:: Budgets at the SRAMs
   :header-rows: 1

   * - path
     - derivation
     - figure
   * - bank read, slow corner
     - 11.428 - 9.0 (access) - 0.3 (capture flop setup, estimate) - 0.34
       (uncertainty) ns
     - 1.79 ns
   * - bank read with the worst skew against it
     - 1.79 - 0.7 ns
     - 1.09 ns
   * - hold at the SRAM inputs
     - a hold time of 0.917 ns at A_DIN in the bank's slow Liberty, plus
       0.05 ns uncertainty, against a pin register's clock-to-output and the
       SRAM clock's lead
     - short at every corner, 2,704 delay cells in the signed-off base

A bank's clock pin must therefore not arrive later than its capture flops,
which the SRAM clock's lead ensures. Hold delay is needed on the 78 input
pins of each bank and the 43 of each palette, and the delay cells sit in the
pin bands beside the pin registers.

Power grid
----------

The grid has Metal1 rails along the cell rows, joined directly to TopMetal1
straps, which are the block's supply pins. Metal5 straps at a pitch of 50.4 um
run across the SRAMs, join the macros' Metal4 supply pins to TopMetal1, and
leave most Metal5 tracks over the strips to the signals that cross them.
Nothing is drawn on TopMetal2, which belongs to the chip. Static IR drop is
judged with feeds where the chip's TopMetal2 straps cross the TopMetal1
straps, at the pitch given in the integration notes, and must stay within 3%
per rail. The design is flat, so the whole 3% belongs to this one level and is
not divided between levels.

Routing
-------

Signals are routed on Metal1 to Metal5. Global routing lowers the track
capacity by 0.1 on Metal1, 0.15 on Metal2, 0.1 on Metal3 and 0.05 on Metal4
and Metal5. The router's usual, larger adjustments overflowed at the
compositor west of the palettes and in the gap between the palettes of
channels 0 and 1.

Choice of LANES
---------------

``LANES`` is 8 or 4 and defaults to 8. At 4 lanes a word takes two cycles,
and a quarter reservation stretches the ECO revision's sweep to about 32,768
cycles, against the requirements' bound of 16,384 cycles plus the loop
latency. The first synthesis (run r01) counted cells at both values, on the
RTL as committed before the second core reset and the six-word readout
buffers were added.

.. list-table:: First synthesis
   :header-rows: 1

   * - ``LANES``
     - cells
     - registers
     - standard-cell area
   * - 8
     - 38,155
     - 7,681
     - 668,751 um2
   * - 4
     - 31,326
     - 6,786
     - 568,919 um2

The plan's rule, the count nearer 32,000, would take ``LANES`` = 4. The
requirements take precedence over that rule, because four lanes cannot meet
the ECO bound, and 38,155 cells are well inside the ceiling of 64,000 cells in
the sign-off limits. ``LANES`` = 8 therefore stands.

Throughput
----------

.. list-table:: Throughput figures
   :header-rows: 1

   * - figure
     - derivation
     - value
     - goal
   * - sweep, banks otherwise idle (LANES = 8)
     - 4,096 words in 4,096 read cycles, one read slot a cycle alternating
       between banks. First read to last write issue is 4,095 + 5 cycles.
     - 4,100 cycles
     - ``bench_sweep_cycles`` <= 4,112
   * - sweep whose first word merges into an entry in a cycle of the other
       bank's parity
     - the second word waits one cycle for its parity, the rest follow
       without gaps
     - 4,101 cycles
     - within the same goal
   * - sweep at LANES = 4
     - one word every 2 cycles
     - 8,192 cycles
     - 8,208
   * - frame
     - 32,768 pixels at one a cycle. Readout uses one read slot in eight per
       channel, and the sustained workload leaves it enough slots.
     - 32,768 cycles
     - ``bench_frame_cycles`` <= 32,768
   * - ECO revision's sweep under continuous increments
     - every fourth read slot of a bank reserved, bank 1's one cycle after
       bank 0's, giving two words per 8 cycles. Word 4,095 reads at
       8 x 2,047 + 1 = 16,377 cycles after word 0 and writes 5 cycles
       later (from the epoch's first pending cycle, at most 16,384)
     - 16,382 cycles
     - 16,384 + 5 (loop latency) = 16,389

``frame_cycles`` is measured with ``tile_ready`` high and no ring traffic, as
the first to the last accepted pixel of a frame plus one. Under continuous
increments the ECO revision's bench measures 16,384 cycles from the epoch's
first pending cycle to the write of word 4,095, with ``SWEEP_CYCLES_c`` at
16,382 (run r10). The base's sweep sweeps no word under the same increments.

ECO provisions
--------------

The base keeps the nets that the two ECOs tap. ``slot_arbiter`` is a module of
its own whose grant outputs feed the bank pin registers, and each lane's
saturation net ``sat_any`` (1 when the hit-add of that lane clamped a pixel at
255) is kept. Both carry a keep attribute, because constant or unread logic
does not survive synthesis, and their presence is checked in the synthesized
and placed netlists. STATUS bits ``[19:16]`` read 0 in the base.

ECO revision
------------

The ECO revision is the signed-off base with ECO 1 and then ECO 2 applied to
its routed database. Its RTL is the base RTL with the two patches of the
``eco`` directory. Every rule of the base holds in it unless this section
changes it.

Slot reservation (ECO 1)
~~~~~~~~~~~~~~~~~~~~~~~~

While an epoch of a channel is pending, each bank of that channel reserves
every fourth of its read slots for the sweep. The reservation is made in
``slot_arbiter``, which gains a 2-bit window count per bank pair. The count
is held at 0 while no epoch is pending and by the core reset. While an epoch
is pending, it advances by one, modulo 4, after each read slot of bank 1. A
read slot is reserved while the count is 1, which gives a reserved slot of
bank 0 and, one cycle later, one of bank 1 in every eight cycles at
``LANES`` = 8.

.. list-table:: Grant of a read slot
   :header-rows: 1

   * - slot
     - order of priority
   * - reserved
     - sweep, increment, readout
   * - not reserved
     - increment, readout, sweep

In a reserved slot the sweep takes the slot even when the increment queue's
head is for the same word. The increment then merges into the sweep's entry in
the next cycle, which gives the decay followed by the hits, as in the base. A
reserved slot in which the sweep has no word of that bank to issue (the
sweep's next word lies in the other bank, merges into an entry in flight, or
the sweep has issued its last word) is granted to an increment or readout as
a slot that is not reserved. Reservation therefore never leaves a slot idle
that would otherwise be used. A granted sweep read owns its write slot five
cycles later as in the base.

The count starts with the epoch. In the cycle after the expiry that starts
it, the count is 0, and it reaches 1 after the next read slot of bank 1, so
the first reserved slot of bank 0 is one or two cycles after the epoch's
first pending cycle. The count stops and returns to 0 when the epoch ends.
A core reset in mid-epoch clears the epoch (as in the base) and the count,
and the next epoch starts the count again. A sweep step that merges into an
entry in flight takes no slot and does not move the count. Expiries that are
dropped while an epoch is pending do not restart it.

Under continuous increments every slot that is not reserved goes to an
increment, and the sweep takes only reserved slots or merges. Word 2j is read
in the j-th reserved slot of bank 0 and word 2j+1 one cycle later. Counted
from the epoch's first pending cycle, word 4,095 is read at most
8 x 2,047 + 3 = 16,379 cycles later and written 5 cycles after that, so the
epoch ends within 16,384 + 5 cycles of its start (the goal is 16,384 cycles
plus the loop latency of 5). ``SWEEP_CYCLES_c``, which counts from the first
read issue or merge as in the base, reads 16,382 in that case, and at most
16,384 when word 0 merges and the reserved slots start later. A merge never
lengthens the sweep by more than the slots that it skips.

Any eight cycles of an epoch hold exactly two reserved slots of a bank pair,
so a channel whose queue head is always for the slot's bank is served in at
least six read slots of any eight cycles during an epoch, against eight
outside one. Increments that merge take no slot and can raise the count. Readout
keeps its base place after increments and ahead of the sweep in every slot
that is not reserved, and is last in a reserved slot. During an epoch the
sweep takes two read slots in eight, so the frame goal of 32,768 cycles holds
when increments use at most five read slots in eight per channel during an
epoch and each channel's increments alternate between its two banks, leaving
readout one slot of the bank of its next word. Readout can use only a slot of
that bank, so increments in random banks stretch the frame at lower rates, and
above that rate the frame stretches while an epoch runs. The sustained workload run of the ECO revision's bench measures the
frame with epochs pending.

Saturation flag (ECO 2)
~~~~~~~~~~~~~~~~~~~~~~~

Each channel gets a sticky saturation flag in the core domain, read in STATUS
bit ``[16+c]``. The flag of channel c is set at the end of any cycle in which
the hit-add stage of one of its lanes holds a valid entry (an increment or a
sweep step in stage t+4) and clamps a pixel of it at 255, that is, when the
selected count plus the pending and merged hits of a pixel exceeds 255.
Readout reads hold no entry and never set it. A sum
of exactly 255 does not set it, and decay alone never does, because a decay
adds no hits. The channel's eight ``sat_any`` nets are ORed into the flag's
set term.

A ring write to STATUS with a 1 in bit ``[16+c]`` clears the flag of channel
c in the cycle in which the core side starts the access. Writes of 0 leave it
as it is. If a set and a clear fall in the same cycle, the flag is 1 afterwards,
so a saturation is never lost. The core reset clears every flag, and a ring
reset alone leaves them as they are. A ring read of STATUS returns the flags
as they stand in the cycle in which the core side starts the access.

The ECO adds 4 flag flops, the OR of each channel's eight nets, the clear
terms and the read-mux inputs. ECO 1 adds 8 flops (the window counts) and the
grant logic.

ECO stages
~~~~~~~~~~

Each ECO is a stage of its own on a routed database. ECO 1 starts from the
signed-off base and ECO 2 from the routed database of ECO 1. A stage
synthesizes the patched RTL as the base was synthesized, takes the registers
and kept nets whose logic differs between the two netlists, copies their
fan-in cones from the new netlist into the database, and connects the cones'
inputs to the nets of the existing registers, kept nets, ports and macro pins
of the same names. A cone stops at a kept net, so ECO 2 taps ``sat_any`` as it
stands and ECO 1 rewrites only the logic that drives the grant nets. The cells
that the edit leaves without loads are removed, starting from the nets that it
disconnected, so kept nets that nothing reads yet stay. The filler is taken
out, the new cells are placed with every existing cell locked, the changed
nets are routed again incrementally, and hold and setup are repaired on new
cells only. Antennas, fill and the GDS follow as in the base. Filler cells are
not counted as moved or removed instances.

Macros, pins, the clock tree and the grid stay frozen. A new flop joins the
nearest existing clock leaf net of its clock and gating domain (no new clock
buffer) and is inserted into an existing scan chain, so that the core chains
still differ in length by at most 8 flops. Each ECO moves at most 300
existing instances, counted by the sign-off command against its own start.

Spare cells
~~~~~~~~~~~

The spare-cell revision is ECO 2's routed database with spare cells added to
its base layers, so that a later change can be made in metal alone. Its
function is ECO 2's, and no existing instance is moved, removed or resized.
Macros, pins, the clock tree's cells and places, the grid and TopMetal1 stay
as they are.

The plan is derived from the changes already made. The patched RTL of each is
synthesized again with the spare kinds alone (below), the cone copy of the ECO
stages (section ECO stages) gives the cells that it would have taken, and each
new cell is laid where the ECO stage would have put it, at the median of the
existing cells on its nets, in the layout that the change started from
(``make spare-plan``, ``scripts/spare_plan.py``). Regions are found from the
macros: each bank column's stretch of the lane channel (between the two bank
rows, over the column and half of each gap beside it), the west end (west of
column 0), the east end (east of column 3) and the ring node (its cells and
30 um around them). Cells of each ECO by region:

.. list-table:: Cells that each change takes on the spare kinds
   :header-rows: 1

   * - change
     - column 0
     - column 1
     - column 2
     - column 3
     - west
     - east
     - ring
     - elsewhere
     - of them flops
   * - ECO 1 (81 cells)
     - 0
     - 7
     - 27
     - 18
     - 7
     - 19
     - 0
     - 3
     - 8, in column 3
   * - ECO 2 (129 cells)
     - 5
     - 5
     - 5
     - 7
     - 0
     - 94
     - 13
     - 0
     - 4, in column 3
   * - ECO 3 (163 cells)
     - 0
     - 4
     - 10
     - 21
     - 7
     - 117
     - 2
     - 2
     - 6, 4 in column 3 and 2 east

The window counts of ECO 1 and the flags of ECO 2 sit near the arbiters' and
the configuration registers' loads, in column 3 and the east end. The data flow
of a setting (configuration registers in the east end, arbiters and schedulers
along the channel, lanes in each column) puts a later change of the same kind in
the same places. The east end takes most because a changed read bit of a
register is copied whole: the cone copy stops only at registers, ports and kept
nets, and ECO 2's flags and ECO 3's field each rebuild their bits of the read
multiplexer (about 25 cells a bit).

Spares come in clusters of one mix: 26 logic cells that a synthesis can use,
3 flops, and 3 cells for repairs that a change in metal cannot otherwise make.

.. list-table:: Cluster mix
   :header-rows: 1

   * - kind
     - count
     - use
   * - ``sg13g2_inv_1``
     - 4
     - logic
   * - ``sg13g2_buf_4``
     - 3
     - fanout and long new nets, which a change in metal cannot buffer
       otherwise
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 3, 4
     - logic
   * - ``sg13g2_nand3_1``, ``sg13g2_nor3_1``
     - 3, 2
     - logic
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``
     - 2, 2, 2
     - read multiplexers and next-state terms
   * - ``sg13g2_xnor2_1``
     - 1
     - counters
   * - ``sg13g2_sdfrbpq_1``
     - 3
     - the design's scan flop
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold on a new short path
   * - ``sg13g2_antennanp``
     - 2
     - a diode for a long new net, since none can be added

A mux2 was offered to the plan's synthesis and taken by neither ECO 1 nor
ECO 2, so it is not a spare kind. A region gets as many clusters as the change
that needs most there requires, by logic cells (26 a cluster) and by flops (3 a
cluster), and at least one. Where a kind is still short, the region gets those
cells on top, shared over its clusters. The plan's script fails unless
``flow/spare_settings.tcl`` holds exactly these numbers.

.. list-table:: Spare clusters and cells on top
   :header-rows: 1

   * - region
     - clusters
     - cells on top
   * - column 0, column 1
     - 1, 1
     - none
   * - column 2
     - 2
     - 3 o21ai
   * - column 3
     - 3
     - none (ECO 1's 8 flops)
   * - west
     - 1
     - none
   * - east
     - 5
     - 2 a22oi, 10 buf_4, 7 inv, 2 nand2
   * - ring node
     - 1
     - 2 a22oi, 1 inv

That is 14 clusters and 475 spare cells (42 flops), with 150 tie cells, 625
cells and 7,688 um2 in all (0.74% of the standard-cell area), and none in the
gaps between bank columns. The first plan, from ECO 1 and ECO 2 alone, had four
clusters in the east end with other cells on top. ECO 3's copy then found the
east end short of 11 inverters and 2 a21oi, which it could take only from
clusters up to 2.1 mm away, so the plan was revised once, with ECO 3 added to
its inputs. The revision is a finding of the plan (design review, case S4).

Placement is by query. Each region's cells are cut into equal slices along the
longer side of their spread, and the median cell of a slice is a cluster's
centre, so the clusters lie where the region's logic lies. The filler is taken
out, every existing cell is locked, each cluster's cells are put at its centre
and legalized into free sites nearby (at most 63 um away), and the filler is
put back. The tie and clock nets are routed incrementally.

Each logic spare has every input low, through ``sg13g2_tielo`` cells of at
most eight loads each (the Liberty fanout limit), its output open, and carries
dont_touch, so no repair uses it. Each cluster also has one ``sg13g2_tiehi``
with its output open, for a change that needs a constant 1. A diode spare is
left unconnected. A spare flop has D, SCD, SCE and RESET_B low: it is held in
reset, its Q is 0, and it is in no scan chain. Its CLK joins, at this stage,
the nearest leaf net of its clock with fewer than eight sinks, so that a change
in metal never touches the clock's wiring: the core clock for every cluster but
the ring node's, whose flops are on ``ring_clk``. The own clock check judges the
spare flops with every other sink (insertion within 3.0 ns and skew within
0.7 ns).

A change in metal that uses a spare flop takes its RESET_B from the nearest
branch of the reset net with room under the fanout limit, SCE from the nearest
such branch of ``scan_en``, D from the new logic, and joins a core chain ahead
of the nearest flop of a chain that stays within 8 flops of the shortest: the
spare's SCD takes that flop's old SCD net and that flop's SCD the spare's Q. A
logic spare takes the new cell of its own kind, whose every input the change
connects, so that no input floats, and loses its tie connections.

Sign-off compares the spare-cell revision with ECO 2's DEF: ports, pins and
their order, outline, placement (no start cell moved or removed) and the clock
tree's cells and places, with the spare flops as its only new sinks, and
TopMetal1 and TopVia1 unchanged. Its goals hold cells moved, removed and
resized at 0, and the equivalence check compares it with ECO 2's synthesized
netlist. The stage's own count of moved, removed and resized existing instances
must be 0.

Reservation period (ECO 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 3 makes ECO 1's reservation period a register setting, so that either
outcome of the rate's approval is a setting and not a mask change. It is a
change in metal alone on the spare-cell revision.

The field is PRIORITY ``[9:8]`` (RESERVE), whose bits were unused, so the
register's write and read decode already exist. Its encoding leaves PRIORITY's
reset value at ``0x000000E4``:

.. list-table:: RESERVE
   :header-rows: 1

   * - value
     - reserved read slot of each bank while an epoch is pending
     - period P in read slots of a bank
   * - 0 (reset)
     - every fourth (the ECO revision's behaviour)
     - 4
   * - 1
     - every second
     - 2
   * - 2
     - every eighth
     - 8
   * - 3
     - none (the base's strict priority)
     - none

Each slot arbiter's window count grows from 2 to 3 bits, counting modulo 8,
held at 0 while no epoch is pending and advanced after each read slot of bank
1, as in ECO 1. Its two low bits are ECO 1's count. A read slot is reserved
while an epoch is pending and the count matches the setting: count ``[1:0]``
= 1 at 0, count ``[0]`` = 1 at 1, count = 1 at 2, never at 3. At 0 the
arbiter is ECO 1's, bit for bit. The grant order in a reserved and an
unreserved slot is ECO 1's.

The field's two flops run on the core clock, with the PRIORITY write decode as
their load enable, not behind the settings' clock gate, so that spare flops,
which sit on leaves of the ungated core clock, can hold them. They take the
written value at the end of the cycle in which the core side starts the write
access, like every setting. A slot decision in that cycle uses the old value,
and the next one the new. The write neither clears nor restarts the window
count: a pending epoch goes on under the new period from the count's current
value, and its next reserved slot comes at the count's next match. The core
reset sets the field to 0; a ring reset alone leaves it. ``make
check-eco3-write-cycle`` proves this timing, the read-back and the table below's
matches on ECO 3's configuration registers and a slot arbiter against a model
written from this section (``scripts/eco3_write_cycle.sv``), for every input
sequence; its kept case, a model that takes the write in its own cycle, fails.

Sweep bound under continuous increments. With period P, every slot that is not
reserved goes to an increment and the sweep takes only reserved slots or
merges. At ``LANES`` = 8 a bank has a read slot every 2 cycles, so reserved slots of bank 0 are
2P cycles apart, the first within 2 cycles of the epoch's first pending cycle
(the count is 1 after the first read slot of bank 1 and matches at every
setting but 3), and word 2j+1 is read one cycle after word 2j. Word 4,095 is read at
most 2P x 2,047 + 3 cycles after the start and written 5 cycles later, so the
epoch ends within 4,096 P + 5 cycles of its start, and ``SWEEP_CYCLES_c``,
which counts from the first read issue, reads 4,094 P + 6 in that case:

.. list-table:: Sweep bound and frame condition by setting
   :header-rows: 1

   * - RESERVE
     - sweep bound under continuous increments (cycles)
     - ``SWEEP_CYCLES_c`` then
     - read slots of a bank pair open to increments during an epoch
     - of them usable by increments for the frame goal of 32,768 cycles
       (readout needs one in eight), when each channel's increments alternate
       between its two banks; increments in random banks stretch the frame at
       lower rates
   * - 0, every fourth
     - 16,389 (16,384 plus the loop latency of 5)
     - 16,382
     - 6 in any 8 cycles
     - 5 in 8
   * - 1, every second
     - 8,197
     - 8,194
     - 4 in any 8 cycles
     - 3 in 8
   * - 2, every eighth
     - 32,773
     - 32,758
     - 14 in any 16 cycles
     - 12 in 16
   * - 3, none
     - none: the sweep takes no slot while increments take all, as in the
       base
     - none
     - 8 in 8
     - 7 in 8

The settings' matches nest: a count that matches at every eighth (count = 1)
matches at every fourth (count ``[1:0]`` = 1), and that one at every second
(count ``[0]`` = 1). So under any sequence of writes among the periods during an
epoch, the sweep is offered at least the slots of the longest period set, P, and
the epoch ends within 4,096 P + 5 cycles of its start, as under that period
alone. A write of 3 during an epoch gives the base's strict priority from the
next cycle, and a write back to a period resumes the reservation at the count's
next match, within 2 P cycles, so D cycles at 3 add at most D + 2 P cycles. The frame condition of a setting holds for the increments' rate during an
epoch when each channel's increments alternate between its two banks; increments
in random banks stretch the frame at lower rates, and above that rate the frame
stretches while an epoch runs, as in ECO 1.

ECO 3 adds 2 flops for the field, one count flop in each of the four arbiters,
the match logic in each arbiter, the field's load enable, and bits ``[9:8]`` of
the read multiplexer.

Metal-only stage
~~~~~~~~~~~~~~~~

ECO 3's patch (``eco/eco3_reservation_period.patch``, on ECO 2's RTL and bench)
is synthesized with the spare kinds alone, and the cone copy of the ECO stages
gives the new cells against ECO 2's synthesis, reusing existing nets whose
function is proven equal.

The copy stops only at registers, ports and kept nets, so it rebuilds every
grant of the four arbiters (kept nets whose function changed) on spares, whose
drivers then stand far from the logic that reads them. ECO 3 changes the grants
only through the window match, and ECO 2's netlist reads the window's bit 1 in
exactly one gate of each arbiter's reserved term, besides its own next state
and the scan chain. ``scripts/eco3_rectify.py`` therefore rectifies each
arbiter at that one pin instead: the pin takes

.. code-block:: text

   match = w0 & M,  M = ~w1 (R 0), 1 (R 1), ~w1 & ~w2 (R 2), 0 (R 3)
   kill  = ~M = (R1 & R0) | (~R0 & w1) | (R1 & ~R0 & w2)
         = nand2(off_n, a22oi(r0_n, w1, every8, w2))
   off_n = nand2(R1, R0)   r0_n = inv(R0)   every8 = nor2(inv(R1), R0)

(R the setting, w the window) in place of w1. The gate computes ECO 2's
reserved term ``epoch_pending & slot_open & w0 & ~w1`` for every value of that
pin, so with kill on it, it computes ECO 3's ``epoch_pending & slot_open & w0
& match``. Two cells per arbiter and four decode cells beside the setting
replace the 61 cells and 12 moved drivers of the grants' copies; the new
registers, their next-state cones and the setting's read-back are kept from
the copy. The script fails unless each arbiter has exactly one such pin, read
straight from the register; sign-off's equivalence check and the project's
chain judge the result against ECO 3's synthesis. The rectification's six
kinds of gate are mapped by the script, not by the synthesis.

``flow/eco_metal.tcl`` then makes the change in metal alone, in this order:

#. The kept nets' old drivers move to nets of their own. The cells that this
   leaves without loads stay where they are and join the free spares of their
   kind, since they stand where the old logic stood. One is taken only while
   nothing reads its output, so that no input of the freed logic is left
   without a driver.
#. Buffers that the synthesis put into the cones are left out, their loads on
   their inputs.
#. Each cell gets a point: the median of the places where the logic that it
   feeds ends (the old driver of a kept net, or a register whose next state it
   feeds), so that a cone stays beside its target and only its inputs travel.
   A new register's point is the median of the existing drivers at the start
   of its next-state cone.
#. By greed, the cell nearest to a free spare of its kind takes it, until every
   cell has one. A taken spare loses its tie connections and dont_touch.
#. An input of a taken spare moves to the branch of its signal (behind the
   design's buffers and inverter pairs) nearest to it with room under the
   fanout limit.
#. New flops join the reset, scan enable and a chain as in section Spare
   cells.
#. Long nets get repeaters: loads farther than 900 um from their driver, on
   the side of the farthest, move behind a free buffer on the way (within the
   reach, each step ending nearer to the far end than the last), or else two
   free inverters of one cluster; a gate of the smallest drive takes a first
   step of at most 300 um (a gate of drive 1 on 150 fF gave 2 ns transitions at
   sign-off in run r23). On an existing net only the loads that the change
   added move.
#. A net over the fanout limit gives groups of up to eight loads to the free
   buffer (or inverter pair) nearest to each group.
#. With the wires estimated from the placement, a changed net with a load over
   the slew limit gets repeaters at a third of the reach, twice over.
#. A changed net whose driver carries more than 85% of the 300 fF load limit
   (an existing net that a new load made longer: run r23 found window counts'
   outputs at 315 to 335 fF at sign-off) has its loads beyond a third of the
   reach, existing ones too, moved behind a free buffer (or inverter pair)
   within two thirds of the reach on the way to them, twice over.

The stage's estimates use the kit's cut resistances and sign-off's capacitance
scales, and its checks on the routed layout extract as sign-off does (kit rules,
one extraction scaled per corner): with the platform's extraction the stage
read the changed nets 0.9 to 1.1 ns better than sign-off (runs r23 and r24's
first layout), and with sign-off's within 7 ps (run r24).

Nothing is added, removed, moved or resized, and the filler, TopMetal1 and
TopVia1 stay as they are. The nets whose pins changed lose their wires, and a
routing session from the edited DEF (``flow/eco_metal_route.tcl``) turns every
other net into a special net whose wires are special wires of the same shapes
(RECT patches included, and a clock wire grown by its wider spacing), so that
the router takes them as fixed, and routes the changed nets alone. A held wire
that blocks a changed net (a marker of the router's with both, mostly beside a
spare's pin that nothing used when the wire was laid) is released and routed
again in the next round, with the held nets whose wires pass within 1.5 um of
such a marker, for at most four rounds; the released nets are listed. A changed
net that breaks the antenna rule takes the free spare diode nearest to the gate
that it fails at, and the changed nets are routed once more. The
routes of the changed and released nets are then put into the edited DEF
(``scripts/def_splice.py``), whose other wiring is the start's.

Timing must close at the requirements' targets with the ECO revision's bars
and the spares where they lie; a failing path is mended in metal only, with
another spare or another register point. Sign-off's frozen check with
``base_layers`` from the spare-cell revision's DEF is the check that the change
is in metal alone.

Protocol models
---------------

The credit link and the bank pipeline were model-checked with Murphi models in
the ``model`` directory, run by ``make model``. Both models are checked at the
smallest size at which requests collide.

The credit link model covers the sender with its credits, a wire of flits
towards the slice, a return wire of credit pulses and ``inc_active`` edges,
the flit slots, the channel queues and core resets at any time (at most three
per path). It is checked at 4 slots, 3 lanes and queues of 4 entries. A message
that a state does not expect (a credit while the sender sees the link down, a
second fall or rise, a credit beyond the slot count) is an error. The
properties are no slot or queue overflow, no flit accepted while
``inc_active`` is low and no flit accepted on credits from before a reset,
sender credits within the free slots, conservation of credits, and that the
sender can always regain every credit.

The bank pipeline model covers one bank pair cycle by cycle at 4 words (two a
bank): the cycle parity, stages t to t+5, the in-flight table, increment and
sweep merges up to the hit-add stage, the choice of merging a sweep into the
same cycle's grant or one cycle later, readout reads taking slots, and the
write-back. The increment queue is reduced to its head. Counts are abstract,
and the model tracks the hits (modulo 4) and decays (modulo 2) that each word
received against those it is owed. The properties are at most one entry per
word, each taken increment written (data), one decay per sweep visit (data),
each write based on the word's latest write (order), no write in its bank's
read slot, and that each epoch can end and each increment can be taken
(deadlock and livelock). It leaves out the arithmetic, the dither, the timer
(an expiry can come in any cycle), the bank clear and LANES = 4.

.. list-table:: Model runs (4 threads)
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - credit_link
     - 654,152
     - 3,160,361
     - 8 s
     - no error
   * - bank_pipeline
     - 112,730
     - 4,358,300
     - 42 s
     - no error

The bank model was also run once at 6 words (three a bank) and found no error
in 998,648 states (54,614,420 rules fired, 741 s). That run is not part of
``make model`` because it takes longer than five minutes.

Each decision that the models rely on is undone in a further run, which must
fail with the property named below. These runs are part of ``make model``.

.. list-table:: Decisions the models show to be needed
   :header-rows: 1

   * - run
     - decision undone
     - property that fails
   * - credit_link-rise_before_drain
     - ``inc_active`` rises only after the sender has seen it low and no flit
       sent before the reset can still arrive
     - flit accepted on credits from before a reset
   * - bank_pipeline-sweep_reads_in_flight
     - a sweep step merges into a word in flight instead of reading it
     - one entry per word
   * - bank_pipeline-merge_to_t3
     - merges are accepted up to the hit-add stage t+4
     - one entry per word
   * - bank_pipeline-merge_to_t5
     - a request meeting its word at t+5 is not merged
     - every increment reaches its word, or one decay per sweep visit

The bank model grants and issues a read in the same cycle, as the stage
table counts it. The RTL registers the grant into the pin registers, which puts an
arbitration cycle before stage t and moves all stages by one cycle. The
merge window, the write slot and the order of read and write are the same in
both. Writing the models settled the following points, which are part of this
specification:

* The credit link is safe only if a flit sent on credits from before a core
  reset cannot reach the slice after ``inc_active`` has risen again. The port
  samples ``inc_valid`` directly, and this holds when the sender sees
  ``inc_active`` low within the time it stays low. The sender must also
  sample ``inc_credit`` and ``inc_active`` with the same latency, because a
  credit counted out of order with an edge of ``inc_active`` would be kept
  across a reset or lost. The interface document states both as sender
  rules.
* A sweep step may meet the entry that an increment is granted in the same
  cycle. Merging it in that cycle or in the next gives the same entry, with
  the decay flag and the hits.
* The epoch may end before the decays of up to three words before word 4,095 are
  written, by up to three cycles (see Timers and epochs).
* An undisturbed sweep whose first visit merges in a cycle of the other
  bank's parity takes one cycle more than 4,100 (see Throughput).

Verification
------------

A reference model and the self-checking top-level testbench are written from
this specification and the interface document by someone other than the RTL's
author. The testbench checks the tile pixels and the ring replies against the
reference model. Its runs cover the cases of the interface document's tables,
the design review's cases, each reset alone and both together at their
minimum lengths in each phase of a crossing, an access in the first cycle
after each reset, and a sustained workload that prints ``FIGURE sweep_cycles``
and ``FIGURE frame_cycles`` and gives the activity for power. A scan shift
simulation through every chain and a short four-state simulation, in which no
control output is unknown after reset, complete the project's own checks,
with a bench of two slices on one ring (the sign-off bench holds one design)
and a check of the SRAM enable rule at the macros' pins.

.. list-table:: Bench runs
   :header-rows: 1

   * - run
     - covers
   * - ``+test=workload``
     - sustained random workload, ``FIGURE frame_cycles``, activity for power
   * - ``+test=sweep``
     - sweep with the banks otherwise idle, ``FIGURE sweep_cycles``
   * - ``+test=sweep_race``
     - increments aimed at the sweep's next word at every offset
   * - ``+test=palette_ring``
     - ring palette reads and writes during frames and ``tile_ready`` stalls
   * - ``+test=compose``
     - compositing with exact colors in several priority orders
   * - ``+test=dither``
     - counts of 1 at factor 255 decaying to 0
   * - ``+test=reset_palette``
     - core reset in each cycle of a ring palette write, then every entry
       read back
   * - ``+test=reset_core``
     - core reset at minimum length in mid-traffic, flits and ring requests
       in the first cycles after it
   * - ``+test=reset_ring``
     - ring reset and both resets in each cycle of a ring access, a request
       in the first cycle after
   * - ``+test=limits``
     - register map, saturation, credit exhaustion, dropped expiries, long
       stalls
   * - ``+test=ring``
     - forwarding, replies of other slices, refusal during a core reset
   * - ``+test=scan_mode``
     - ring palette writes and increments while ``scan_mode`` is high leave
       every palette entry and count as it was (SRAM enables off)

The ECO revision's bench is this bench with the patches of the ``eco``
directory, with the same twelve runs. Its ``+test=sweep`` adds the sweep under
continuous increments on every channel (``FIGURE eco_sweep_cycles``), with
increments aimed at the sweep's words and two epochs of one timer,
``+test=workload`` overlaps frames with pending epochs, ``+test=limits`` covers
the flag's set and clear rules in every lane and channel, and
``+test=reset_core`` and ``+test=reset_ring`` the flag across each reset and a
STATUS read in the first cycle after it.

Every delivered netlist is proven equal to its RTL by a chain of two equivalence
proofs. For the base, the grade and both derivatives the RTL is proven equal to
the placed netlist, with registers free and ``scan_en`` held at 0, and the placed
netlist to the routed one, register by register from the first cycle with no
input held, so that clock-tree, hold and antenna cells and resized cells are the
only differences and the scan chains are compared too. The ECO revision has no
placed netlist, so its patched RTL is proven equal to its synthesized netlist and
that to ECO 2's routed netlist (``scan_en`` at 0). The chain covers the compare
points that the sign-off command's RTL check leaves to random cycles (the
compositor's weight products), and a routed netlist with one gate of a weight
product changed must fail it. It judges neither glitches nor crossings, and
compares the SRAMs at their pins.

Sign-off is ``make signoff``, which rebuilds the design from a clean checkout
and runs ``signoff run signoff/pdc_slice.toml`` for the base and
``signoff run signoff/pdc_slice_eco.toml`` for the ECO revision. The protocol
models were run as shown above. The cell counts of the units table and the
figures marked as estimates are not measured. The figures of the section
Choice of LANES were measured on the RTL before the second core reset, the
six-word readout buffers and the ring realignment were added, and those of
Floorplan and clocking on the signed-off base.

RTL freeze
----------

The RTL is frozen at commit 164c6fc. From there on an RTL change needs a reason from a report, a
review or a failing test, and the change and its reason are recorded in the run records. The
outline joins the limits as a goal from the synthesized netlist of that commit.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - figure
     - value
   * - standard-cell area, synthesized
     - 741,372 um2
   * - macro area (eight banks, four palettes)
     - 4,131,023 um2
   * - core area at 46%
     - 10,592,162 um2 (3,986.40 um by 2,661.12 um on the placement grid)
   * - die
     - 4,026.72 um by 2,706.48 um
   * - aspect ratio of the core
     - 1.498

ECO start
---------

Both ECOs start from the base database that ``make gds`` builds at commit 7fe6c8b, whose layout
scripts are those of a6b3ea4 and whose final DEF is byte-identical to the one signed off in run
r08. From that commit on, the base's RTL, constraints and layout scripts change only with a
reason from a report, a review or a failing test, because the ECOs are scripts on that database
and are only valid on it. ECO 1 starts from that database and ECO 2 from ECO 1's routed database.

100 MHz grade
-------------

The 100 MHz grade (level ``pdc_slice_100mhz``) is a second implementation of the base revision's
function for the scope's 1.6 GS/s acquisition variant, whose core clock is that acquisition clock
divided by 16: 10.0 ns. Its RTL, bench and testbench are the base's, unchanged; the two ECOs are
not in it. It is laid out in the base's outline with the base's pins (names, layers, positions),
so that the chip's floorplan and TopMetal2 grid take either grade. Everything else in the limits
stays: the ring clock, the shift mode, the uncertainties, the slow corner with 5% OCV, the port
budgets in nanoseconds, insertion delay at most 3.0 ns and skew within 0.7 ns, the layers, the
IR drop and the sweep and frame goals in cycles.

Timing budget at 10 ns
~~~~~~~~~~~~~~~~~~~~~~

The budget of every macro path was derived before any layout of the grade, from the kit's
Liberty and from the base's routed layout timed at 10 ns with its sign-off parasitics
(``scripts/macro_paths.tcl``, run r11). The bank's clock-to-A_DOUT is 8.99 to 9.29 ns at the slow
corner over the Liberty's clock slews and loads, 9.02 ns at the 0.08 ns clock slew and 0.008 pF of
the layout, 9.47 ns with the 5% late derate. The capture flop (``sg13g2_sdfrbpq``) needs 0.33 ns
of setup, and the uncertainty is 0.34 ns.

.. list-table:: Macro paths at 10 ns
   :header-rows: 1

   * - path
     - derivation at the slow corner
     - base layout at 10 ns (setup, hold)
   * - bank read data out
     - 10.0 - 9.47 - 0.33 - 0.34 = -0.14 ns before the wire and cells to the flop, plus the lead
       of the capture flops' clock over the bank's, less the derates on the two clock paths
     - -0.050 ns, +2.886 ns
   * - bank address, write data, enables in
     - 10.0 less the launch's clock-to-output and logic, the Liberty's setup (negative) and
       0.34 ns, less the lead of the bank's clock
     - +8.104, +7.993, +7.434 ns; hold +0.153 ns or more
   * - bank bit mask
     - tied high, no path
     - none
   * - palette read data out
     - 10.0 - 5.1 x 1.05 - 0.33 - 0.34 ns, less the logic after it
     - +2.062 ns, +1.596 ns
   * - palette address, write data, enables in
     - as for the banks
     - +8.306, +7.480, +6.812 ns; hold +0.161 ns or more
   * - from the bank capture flops on
     - the lanes' first stage
     - +2.199 ns, +0.130 ns

Only the bank read misses: by 0.05 ns with the base's clock tree, whose banks lead their capture
flops by 0.3 ns and whose flops sit about 100 um from the pins behind two inverters. Every input
path has more than 6.8 ns of setup slack to give, and an earlier SRAM clock only eases the hold at
the SRAM inputs. The read therefore closes physically, and the RTL stays as it is:

* the flops that capture the banks' read data are placed in front of their A_DOUT pins;
* the banks' clock pins lead those flops by more than the base's 0.3 ns, taken from the 0.7 ns
  of skew: the capture flops hang off taps of their own, timed to the latest lane tap, so that
  the lead sets the skew, and each bank tap takes its clock behind its channel's capture tap's
  pads, so that the derates act only on what follows that point;
* the skew stays within the limit with a margin for the kit's parasitics, which delay the leaf
  trees more than the clock tree's own estimate does: the banks are kept no earlier than 0.55 ns
  before the latest lane tap at that estimate, and every tap is trimmed by sizing to its target.
  The settings ask for a lead of 0.6 ns (``sram_lead``), so that this bound, not the lead, sets
  where each bank tap lands.

The lead that the skew leaves is thus 0.55 to 0.56 ns at sign-off's parasitics (runs r13 and r14), against the 0.3 ns
that the base's tree gives; the input paths lose the same and keep more than 6.5 ns. No read
pipeline change was needed, so the specification's rules on the read pipeline (a decay word
written back at most five cycles after its read issues, the write-back-to-read-data merge as one
loop) hold unchanged, and so do the sweep and frame figures in cycles.

Implementation
~~~~~~~~~~~~~~

The grade runs the base's stages and scripts with ``GRADE=100mhz``: its functional constraints
(``constraints/100mhz/pdc_slice_func.sdc``, the base's with the core period at 10.0 ns; shift is
the base's file) and its settings (``flow/grade_100mhz.tcl``), read after the base's, in folders of
its own (``build/pdc_slice_100mhz``, ``build/flow_100mhz``, ``build/backend_100mhz``). The
settings hold the base's outline and channel fixed, and name each difference of the clock tree
and placement above with the report that gave its reason. Global route of the grade may go on
where its only overflow is over the adjusted capacity of edges that the router states still have
free tracks; the detailed route's markers judge those. The grade places every signal pin where
the base's abstract has it (``flow/grade_100mhz_pins.tcl``, written by ``scripts/pin_places.py``),
since the pin placer orders pins by the netlist. After its route stage the grade buffers any SRAM
data, address or enable input whose slew, measured with the kit's cut resistances and taken 1.12
times as sign-off's slow corner does, comes within 10% of the SRAMs' 0.5952 ns limit
(``flow/macro_slew.tcl``), and repeats the fast corner's hold round. ``make check-lef-grade``
compares the grade's abstract with the base's, outline and every pin, and fails on a pin moved by
one site. The constraints set no limit on clock slew, so no clock slew check applies.

Compact derivative
------------------

``pdc_slice_compact`` is a third implementation of the base revision: the same RTL at its freeze,
bench, testbench, constraints and synthesized netlist, in a shorter outline of the same width, so
that the chip can use the area that the base leaves north of its bank block. Its limits are the
base's with the die area at most 7,100,000 um2 in place of the base's outline rule (a rectangle
about 1.5 wide at a starting utilization of 46%), which this derivative gives up on purpose: its
aspect is 2.42 and its starting utilization 75.6%. The own outline check holds it to the base's
width, the area goal, and a core that ends within one row above the bank block. Insertion delay at
most 3.0 ns and skew within 0.7 ns stay, as the project's own clock check measures them over every
sink. The two ECOs are not in it. The flow synthesizes the RTL again under the derivative's settings and ``make compact``
fails unless that netlist is byte for byte the base's.

Outline
~~~~~~~

The width is the base's; the height is that of the bank block and its margins:

.. list-table:: Outline of the compact derivative
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - core width
     - the base's
     - 3,986.40 um (x 20.16 to 4,006.56)
   * - south bank strip
     - from the core's south edge, 626.70 um banks in MX
     - y 22.68 to 649.38
   * - channel
     - the base's, 363.0 um asked, snapped to the row grid
     - 363.66 um, y 649.38 to 1,013.04
   * - north bank strip
     - banks in R0 above the channel
     - y 1,013.04 to 1,639.74
   * - core height
     - the first row boundary at or above the north strip's top: 428 rows of 3.78 um
     - 1,617.84 um (y 22.68 to 1,640.52)
   * - die
     - core with the base's margins (20.16 um west and east, 22.68 um south and north)
     - 4,026.72 x 1,663.20 um, 6,697,241 um2
   * - room under the goal
     - (7,100,000 - 6,697,241) / 4,026.72 um, in whole rows of 3.78 um
     - 26 rows (98.28 um) of height

No row is kept north of the bank strips. The room under the goal is left for the channel or the
east end to grow where a congestion or timing report shows the need; the first layout (run r16)
showed none. The west margin (100.8 um, x 20.16 to 120.96), the bank columns, the palettes'
places (x 3,589.92; palettes 3, 2, 0 and 1 at y 370.44, 529.20, 1,013.04 and 1,171.80) and the
east end (x 3,320.32 to 4,006.56) are the base's.

Utilization and density
~~~~~~~~~~~~~~~~~~~~~~~

The project's own figures come from ``scripts/region_areas.py``, which sums the standard cells of a
DEF (fill and decap left out) by region and divides by each region's area less its macros. Cells
and macros over the core:

* at the floorplan, from the synthesized netlist (741,589 um2 of cells as the floorplan stage
  sums them, 741,372 um2 in the synthesis report): (741,589 + 4,131,023) / 6,449,357 um2 = 75.6%
  (base: 45.9%);
* after placement 78.4% and after routing 80.3%, with scan flops, ties, the clock tree, repair
  and hold cells (run r16).

.. list-table:: Standard-cell density by region at placement and after routing, base (release 1.0.1) and compact (run r16)
   :header-rows: 1

   * - region
     - free area, mm2
     - base placed
     - compact placed
     - base routed
     - compact routed
   * - west margin
     - 0.163
     - 15.6%
     - 23.3%
     - 17.5%
     - 27.4%
   * - channel
     - 1.164
     - 46.2%
     - 46.9%
     - 51.9%
     - 53.6%
   * - east end
     - 0.912
     - 26.1%
     - 37.5%
     - 29.0%
     - 41.9%
   * - north band
     - 4.162 in the base, none here
     - 3.1%
     - none
     - 3.2%
     - none

The base's routed layout held 6,871 cells (0.134 mm2, 13% of its cell area) north of the bank
block: 5,468 over the east end (by the names that keep their module: the ring node and bridge,
configuration, compositor and part of each channel's bank scheduler; most carry only flattened
names) and 1,391 at the northwest corner (channel 0's increment queue and bank scheduler, by the
same count), 12 elsewhere. In the compact derivative the placer takes them into the east end
(26.1% to 37.5% at placement) and the west margin (15.6% to 23.3%); the channel gains 0.7 points.
The global placement density target stays at 0.55.

Routing north and south in the east end runs only through the column between the bank strips and
the palettes (x 3,320.32 to 3,589.92) on Metal2 and Metal4, because the SRAMs block Metal1 to
Metal4, Metal5 runs east and west, and the palettes reach the core's east edge. The units that the
base spread over the band now sit north of palette 1 and in that column, so the column carries
their wiring to the channel. Global routing of run r16 has no overflow; its tightest area is at
(3,542, 619) to (3,571, 648) um, in that column beside palette 2, at 114% of what detailed routing
can fill, with 0.3% of the die above 100% (base: 111% and 0.2%), and detailed routing ends with no
violation. If a later netlist overflows there, the room under the goal goes to the east end's
north part first.

Ring node
~~~~~~~~~

The ring pins keep the base's x, layer and size (Metal2, x 3,590 to 3,977) on the new north edge at
y 1,663.20, over the palette column north of palette 1 (y 1,292.76 to 1,640.52). The ring node sits
under its pins (x 3,549 to 3,811, y 1,448 to 1,618 in run r16). The ring bridge and the
configuration registers, the core side of the crossing, sit just south of it in the east end
(bridge cells at y 1,236 to 1,489), clocked by the east end's northern tap of the trunk. The base
plan places them at the east end of the channel; the base's own layout had them in the band north
of the bank block, as far from the channel as they are here. The crossing's held signals stay
under the constraints' max-delay bound, which sign-off times. The ring's budget of 22 ns in and out
at the 50 ns ring period is met by wires of a few hundred micrometres: at placement the ring input
paths keep more than 24 ns (run r16); the output paths are timed by sign-off.

Clock
~~~~~

The trunk is the base's: from the southwest corner north along the west margin to the middle of
the channel, east along the channel with a node under each channel's bank clock pins and one at
the east end, with the base's fifteen taps. The east end's northern tap serves the units that the
base had in the band, now between the channel and the north edge. The tree's estimates now use
the kit's cut resistances and the slow corner's 1.12 times capacitance (below), so the flow's
insertion delay with the base's buf_8 taps came 0.32 ns above the base's at the clock-tree stage
(2.887 ns, 3.03 ns at the late derate, against the base's 2.57 ns in the flow's own reports), set
by the east tap, whose 1,938 sinks sit mostly behind clock gates. The compact's taps are therefore
buf_16, which brings the taps' goal to 2.678 ns at the clock-tree stage, and each bank and palette
tap is sized, with its nearest pad, to come nearest its target from below, since the pads left the
palette tap 0.15 ns short and the SRAM pins are the earliest sinks. The own clock check on sign-off's
parasitics decides. Like the grade, the derivative has a clock figure of its own, and the
integration notes give the mean arrival that the chip's spine balances against in a chip that uses
it.

Power grid
~~~~~~~~~~

The grid is the base's: Metal1 rails joined to TopMetal1 straps at a pitch of 75.6 um, which are
the supply pins, and Metal5 straps over the SRAMs. The straps are 1,618 um long instead of
2,662 um. IR drop is fed where the chip's TopMetal2 straps, 151.2 um apart for each net, cross the
TopMetal1 straps: 583 VDD and 530 VSS feed points (``signoff/pdc_slice_compact_feeds.toml``, from
the derivative's abstract), against 954 and 901 in the base, for the same current. Each feed point
carries about 1.7 times the base's share; the base's drop was 0.138% (run r08) against the 3%
limit, and sign-off judges the derivative's.

Parasitics in the flow
~~~~~~~~~~~~~~~~~~~~~~

Sign-off extracts with the kit's rules and cut resistances, and times the slow and fast corners at
1.12 and 0.88 times that capacitance. The base's flow extracts with the platform's rules and the
platform LEF's cut resistances (a tenth of the kit's) at nominal capacitance, and its estimates
leave the scale out too. The derivative's flow takes sign-off's values at every stage
(``flow/kit_rc.tcl`` as its RC script, and the extraction for timing of ``flow/backend_load.tcl``
with ``kit_parasitics``): the kit's cut resistances in the database and the estimates, each
corner's capacitance scaled in the estimates, and one extraction with the kit's rules written
out, scaled by ``scripts/spef_scale.py`` and read back for each loaded corner. Placement, clock
tree, repair and hold rounds thus see sign-off's delays and slews. The released layouts keep the
platform's extraction: their repairs were decided on it, a changed extraction would change their
layouts, and they must rebuild byte for byte; their sign-off margins already hold the difference
(the grade's one SRAM input slew aside, which its slew round mends).

Room for a later ECO
~~~~~~~~~~~~~~~~~~~~

A later functional ECO of the size of ECO 1 and ECO 2 together (about 210 cells, about 4,000 um2
at the mean cell area of 18.9 um2) lands beside its cones as those did in the base: in the
channel, where the slot arbiters, bank schedulers and lanes sit, and in the east end, where the
configuration registers sit. No region is reserved: the channel keeps about half of its free area and
the east end more than half, spread over every row at the placement density of 0.55. Around the
drivers of the 44 kept nets that the ECOs tap (``sat_any`` of each lane and the arbiters' grants),
``scripts/region_areas.py --around`` finds at least 3,666 um2 free within 50 um (median 4,214
um2), about 189 cells at the mean cell area of 19.4 um2, in the routed layout of run r16 (base,
release 1.0.1: at least 3,063 um2).

Checks
~~~~~~

The derivative is judged by the sign-off command with ``signoff/pdc_slice_compact.toml`` (the
locked limits and its own feed points) and by the base's own checks on its netlist and layout
(``make own-checks-compact``): scan shift through every chain, unknowns after each reset, clock
insertion and skew at every corner and mode on sign-off's parasitics, the outline rule above,
nothing on TopMetal2, the SRAM pin rule on the RTL, the synthesized and the routed netlists, and
the ring pair. ``make check-lef-compact`` compares its abstract with the base's: every pin of the
west, east and south edges at the same place, layer and size, the north pins at the same x,
layer and size on the new north edge, and the supply straps at the same x, layer, width and
south end; its kept cases move one west pin and one north pin by one site, and each must fail.
CI runs the derivative through global placement with its equivalence to the RTL and the early
sign-off (``make ci-compact``).

Low-power derivative
--------------------

``pdc_slice_lowpower`` is the compact derivative with the same outline, pins, function and
constraints, built to draw at most 50.0 mW on the testbench's workload (the command's power
figure: typical corner, final netlist, extracted parasitics). Its other limits are the compact's,
and insertion delay at most 3.0 ns and skew within 0.7 ns stay, measured by the project's own
clock check over every sink. Its RTL is the base's at the freeze with one parameter,
``LOW_POWER``, set to 1. At its default of 0 the parameter removes every change, and the base's,
the ECO revision's, the grade's and the compact's synthesized netlists stay byte for byte what
they were. The testbench sets no parameter, so the define ``PDC_LOW_POWER`` sets the default
where a run has no other way in.

Baseline
~~~~~~~~

The compact's signed-off layout draws 55.51 mW (run r16). By the command's groups:

.. list-table:: Power of the compact derivative, run r16
   :header-rows: 1

   * - group
     - mW
   * - clock network (buffers, clock gates, clock wires and clock pins)
     - 13.96
   * - registers
     - 18.95
   * - logic
     - 3.83
   * - SRAM macros
     - 18.77
   * - total (internal 46.92, switching 8.57, leakage 0.03)
     - 55.51

``scripts/power_breakdown.py`` sums the command's table of instances by unit. Logic goes to the
unit of the first register or macro in its fan-out, and clock, hold and repair buffers count
apart by their names:

.. list-table:: Power by unit, run r16 (mW)
   :header-rows: 1

   * - unit
     - cells
     - registers
     - logic
     - macros
     - total
   * - banks (8)
     - 8
     -
     -
     - 12.71
     - 12.71
   * - palettes (4)
     - 4
     -
     -
     - 6.06
     - 6.06
   * - bank schedulers
     - 8,934
     - 7.25
     - 0.40
     -
     - 7.65
   * - decay lanes
     - 13,193
     - 2.72
     - 0.48
     -
     - 3.20
   * - increment port and queues
     - 2,895
     - 1.88
     - 0.14
     -
     - 2.02
   * - compositor
     - 7,329
     - 4.85
     - 0.69
     -
     - 5.54
   * - readout
     - 3,897
     - 1.20
     - 0.16
     -
     - 1.35
   * - tile writer
     - 408
     - 0.47
     - 0.01
     -
     - 0.48
   * - ring, configuration, resets and store control
     - 1,930
     - 0.58
     - 0.01
     -
     - 0.59
   * - clock buffers and gates
     - 2,031
     -
     - 13.96
     -
     - 13.96
   * - hold delay cells
     - 3,607
     -
     - 0.28
     -
     - 0.28
   * - other buffers (repair)
     - 7,390
     -
     - 1.66
     -
     - 1.66

The goal asks 5.51 mW less. Registers and macros hold 37.7 mW of the 55.5, and they draw it by
how many cycles are clocked or accessed, which only the RTL decides. Layout can act on the clock
buffers (8.6 mW internal), the hold cells (0.28 mW) and the repair buffers (1.66 mW). Of the clock
buffers, 1,317 are sg13g2_buf_16 in the leaf trees under the taps (internal 5.47 mW). At
0.080 pJ a transition against 0.041 pJ (buf_8) and 0.020 pJ (buf_4) by the typical Liberty, the
leaf trees built of cells no larger than buf_8 save at most about 4 mW with buf_4 throughout, and
about 0.7 mW more through the smaller input capacitance (17.0 against 3.7 fF). Hold and repair
buffers cannot go entirely, since the SRAM inputs need their hold delay and the ports their
buffers. Layout alone therefore stays near the goal without margin, and the derivative adds two
measures in the RTL that the workload's accesses support.

Measures
~~~~~~~~

.. list-table:: Power budget of the low-power derivative
   :header-rows: 1

   * - measure
     - where
     - base of the estimate (run r16, workload)
     - estimated saving
     - sign-off, run r19
   * - palette words reused
     - RTL, compositor
     - each palette reads 98,544 times in 121,158 cycles, 62% of them the word that its output
       already shows; the palettes draw 6.06 mW, almost all in read cycles (48 writes each)
     - 3.7 mW
     - palettes 6.06 to 0.93 mW (-5.13 mW)
   * - bank pin registers clocked only for an access
     - RTL, bank schedulers
     - ``bank_data`` (512 bits, 1.94 mW) load on a write or a clear, 18% of cycles;
       ``bank_address`` (88 bits, 0.34 mW) on any access, 38%
     - 1.8 mW
     - bank schedulers 7.65 to 5.87 mW (-1.79 mW)
   * - leaf clock buffers sized down
     - layout, clock tree
     - 1,317 leaf buf_16 with 5.47 mW internal
     - 2 to 4 mW
     - clock network 13.96 to 9.84 mW (-4.12 mW)
   * - total
     -
     - 55.51 mW
     - 7.5 to 9.5 mW, to 46 to 48 mW
     - 44.33 mW (-11.18 mW)

A build with the leaf measure alone (``LOW_POWER`` at 0) came to 51.76 mW at the clock-tree stage in
the flow's full-rate figure, against the compact's 56.40 mW there, which puts layout alone at about
50.9 mW on sign-off's scale, over the goal (run r19).

Other measures were weighed and left out. The hold delay cells draw 0.28 mW in all, so a larger
bank clock lead or other places for the pin registers could save at most that, and a larger lead
would come out of the bank read path's 1.1 ns. The repair buffers (1.66 mW) are those that the
flow adds for slew, load and timing, and what sizing could take from them is a fraction of that.
The decay lanes' capture and stage registers (2.7 mW) already sit behind clock gates that open on
valid stages. The scheduler's in-flight entries
(``entry_hits``, ``entry_address``, 880 bits, 3.3 mW) shift every cycle whether valid or not;
holding them while invalid would leave other values in them than the base has in idle cycles,
and the two chosen measures already reach the goal, so they stay as they are.
Bank writes whose data equal the stored word (14 to 36% of writes) could be dropped too, but the
stored word is not in the pipeline at the write stage and 64 more bits a bank would be needed.

Palette words reused
~~~~~~~~~~~~~~~~~~~~

A palette's output holds the last word read until the next read: the macro's datasheet shows
``A_DOUT`` unchanged through a cycle with ``A_MEN`` low, and a write without ``A_REN`` leaves it
too. By the typical Liberty a read costs 26.0 pJ at ``A_CLK`` and a cycle with ``A_MEN`` low
nothing there, while each address or data pin that toggles costs 0.01 to 0.12 pJ, so the
palettes' power follows their read count. Each channel keeps one flag, set when a read is issued at the macro's pins (a pixel's, or a
ring read) and cleared by a ring write to that palette, by the palette reset and in test mode
(``scan_mode``, where the macro's enable is held off). A pixel whose count for the channel equals
the address register, while the flag is set, issues no read: the enable and read pin registers
stay low and the address register keeps its value. The pixel's word then lands in the capture
registers two cycles later exactly as a read would have put it there, so every port is unchanged
cycle for cycle.

The test is made in the cycle in which the pixel is taken, from the address register and the flag as
they stand in that cycle, and the flag changes at the edge that loads an access into the pin
registers. The address register loads only with a pixel that is taken or a ring access, and holds
through stalls, so it always holds the address of the last access. The flag is cleared by the
palette reset (``sram_rst_n``, at a clock edge) and while ``scan_mode`` is high, before anything
else; otherwise a ring access sets it to the inverse of its write bit, and a pixel that reads sets
it. ``scan_mode`` also blocks the reuse in its own cycle, because it blocks the macro read that the
flag already counts as done. After a scan shift the flags hold shifted values like every other
register, and the core and palette resets that follow test mode clear them, as they must clear the
rest of the block. In the first routed layout (run r19) the path through the compare into the enable
pin registers keeps 5.97 ns of setup at the slow corner, and the new short path from the flags to
those registers keeps 0.42 ns of hold at the fast corner (the flow's timing on its own extraction).
A pixel and a ring access never issue in the same cycle, since a pixel is taken only while no ring
access is asked for, and no decision outlives its cycle: a stall (``admit`` low) takes no pixel.
Three cases show the order:

.. list-table:: Ring accesses beside reused words
   :header-rows: 1

   * - case
     - sequence
     - outcome
   * - write to the held address
     - pixel with count 0x2A taken in cycle t; ring write to 0x2A taken in t+1; pixel with count
       0x2A in t+2
     - the write clears the flag at the end of t+1, so the second pixel reads at the pins in t+3,
       after the write at t+2, and gets the new word
   * - write elsewhere
     - as above with the write to 0x10 and the second pixel's count 0x10
     - the address register holds 0x10 and the flag is clear, so the pixel reads
   * - ring read between pixels
     - pixel 0x2A in t; ring read of 0x55 in t+1; pixel 0x2A in t+2
     - the address register holds 0x55, so the pixel reads 0x2A again

A differential testbench (``make check-palette-reuse``) runs the compositor at both values of the
parameter on the same random but legal inputs, with ring writes and reads at every offset from
four cycles before to four cycles after a pixel, palette and core resets and ``scan_mode``, and
compares every output in every cycle; a kept case without the clear on a ring write must fail it. The comparison is eight bits a channel in front of the enable pin registers, on
the pixel issue path, which has over 1 ns of setup margin at the slow corner. The SRAM inputs and
their pin registers are unchanged, so hold at the fast corner is unchanged.

Bank pin registers
~~~~~~~~~~~~~~~~~~

The registers group of the command's report holds each flop's internal power, clock pin included,
and an ungated pin register draws about 3.8 uW (43 fJ a cycle) in the baseline, so the saving
follows the share of cycles in which its gate stays shut. Each bank's address and data pin
registers get a clock gate of their own (``sg13g2_slgcp_1``,
test enable ``scan_en``): the data registers' gate opens on a write or while the store clears,
the address registers' gate on any access or while clearing. Each gate's enable is
the base's load condition term for term (``clearing | write_select[b]`` for the data,
``clearing | write_select[b] | read_select[b]`` for the address, all combinational in the same
cycle), and the registers keep their data multiplexers, so each register holds exactly the base's
value in every cycle, the first clear cycle after reset included. The gates' enables
come from the slot grant and the write stage (``write_select``, ``read_select``), which must
reach the gate before the clock edge at the gate, about one leaf earlier than at the registers;
sign-off and the flow time these clock-gating checks. In run r19 the worst of them keeps 4.44 ns at
the slow corner. The clock tree balances the gated
registers with the others. The SRAM inputs' hold does not change, because the registers' clock
arrivals stay within the tap's balance.

Clock tree
~~~~~~~~~~

The trunk, its taps and the macro taps are the compact's. The tree builder gives the leaf trees
under the lane and east taps and behind every clock gate a buf_16 for clusters of four to eight
registers whatever buffer list it is given (1,449 buf_16 in the first build), since it sizes the
leaves for an edge of about 30 ps. After the tree is built, each leaf buffer that drives register clock
pins alone is sized down, smallest cell first, to the first of buf_2, buf_4 and buf_8
that keeps the slew at its sinks within 0.15 ns (slow corner) and no sink later than the latest
arrival before the step. A leaf that drives a clock gate is left as built, because the registers
behind the gate are not in view of that test, and the SRAM taps drive their macros' pins with no
leaf buffer, so their lead over the capture registers is the compact's. The insertion delay is thus not raised by the step,
and the early leaves come later, which the taps' pads would otherwise have had to supply.

The taps are buf_16 and are then balanced as in the compact, but to the compact's latest arrival
(2.678 ns at the clock-tree stage) where the latest lane tap comes earlier, so that the derivative's mean register
arrival stays where the chip's spine expects the compact's. The own clock check holds the mean
register arrival of ``clk`` (func mode, slow corner, sign-off's parasitics) within 0.1 ns of the
compact's 2.498 ns (run r28), besides the limits of 3.0 ns and 0.7 ns; a kept case with another reference
must fail it. The gated bank pin registers add sixteen gates in front of about 600 registers, whose
branches the tree builder balances with the rest of their tap.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid and its 583 VDD and 530 VSS feed points are the compact's. Less current means less drop,
and the compact's 0.065% (run r16) sits far below the 3% limit.

Function and checks
~~~~~~~~~~~~~~~~~~~

Port behaviour is the base's cycle for cycle in functional operation, from reset. The scan chains
are the derivative's own: the four flags add four scan flops, chains are stitched by location as in
the compact, and the flow's chain report gives their lengths, which the own scan check shifts
through.

The testbench runs at the derivative's value (``PDC_LOW_POWER``) with every run, coverage and
mutants, and checks every port cycle for cycle against the reference model, as at the base's
value. The flow's equivalence proves the derivative's placed netlist equal to the RTL at
``LOW_POWER`` = 1. The derivative's own checks are the compact's (scan shift through every chain,
unknowns after each reset, clock insertion and skew at every corner and mode, the outline rule,
nothing on TopMetal2, the SRAM pin rule, the ring pair) and the comparison of its abstract with
the compact's, which allows no difference in outline or pins. The flow reports power with the
workload's activity at placement, clock tree and routing, so that each measure is judged before
routing.
