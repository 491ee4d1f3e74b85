pdc_slice interface
===================

pdc_slice has four interfaces: the increment link from the rasterizer on the
west edge, the tile stream to the display controller on the east edge, the
register ring on the north edge, and the clock, reset and scan pins. The
arithmetic of decay and compositing and the bank schedule are specified in the
specification (pdc_slice specification), which this document refers to by
section.

Ports
-----

A budget is the part of the clock period used outside the block, as input
delay for inputs and output delay for outputs, counted from the mean clock
arrival at the port registers. Inputs are driven by sg13g2_buf_4, the clock
inputs by sg13g2_buf_8, and each output drives 20 fF. Every output except
``scan_out`` comes straight from a flop.

.. list-table:: Ports
   :header-rows: 1

   * - name
     - direction
     - width
     - clock
     - budget
     - function
   * - ``clk``
     - in
     - 1
     - (clock)
     - none
     - core clock, 87.5 MHz (11.428 ns)
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - none
     - core reset, active low, at least 4 ``clk`` cycles
   * - ``ring_clk``
     - in
     - 1
     - (clock)
     - none
     - ring clock, 20 MHz (50 ns), asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - none
     - ring reset, active low, at least 4 ``ring_clk`` cycles
   * - ``inc_valid``
     - in
     - 1
     - ``clk``
     - 4.6 ns
     - flit valid
   * - ``inc_data``
     - in
     - 128
     - ``clk``
     - 4.6 ns
     - flit, lane c at ``[32c+31:32c]``
   * - ``inc_credit``
     - out
     - 1
     - ``clk``
     - 4.6 ns
     - one-cycle pulse, one credit returned
   * - ``inc_active``
     - out
     - 1
     - ``clk``
     - 4.6 ns
     - high while the increment link is live
   * - ``tile_valid``
     - out
     - 1
     - ``clk``
     - 5.7 ns
     - pixel valid
   * - ``tile_data``
     - out
     - 24
     - ``clk``
     - 5.7 ns
     - pixel ``{R[23:16], G[15:8], B[7:0]}``
   * - ``tile_last``
     - out
     - 1
     - ``clk``
     - 5.7 ns
     - last (64th) pixel of a tile
   * - ``tile_frame``
     - out
     - 1
     - ``clk``
     - 5.7 ns
     - first pixel of a frame
   * - ``tile_ready``
     - in
     - 1
     - ``clk``
     - 5.7 ns
     - sink ready
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - 22 ns
     - frame byte valid
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - 22 ns
     - frame byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - 22 ns
     - frame byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - 22 ns
     - frame byte
   * - ``scan_en``
     - in
     - 1
     - static in func, both clocks in shift
     - 40% of the period
     - scan shift enable and test enable of the clock gates
   * - ``scan_mode``
     - in
     - 1
     - static
     - 40% of the period
     - test mode, holds the reset synchronizers' outputs released and the SRAM
       enables off
   * - ``scan_in``
     - in
     - 9
     - ``[7:0]`` ``clk``, ``[8]`` ``ring_clk``
     - 40% of the period
     - scan chain inputs
   * - ``scan_out``
     - out
     - 9
     - ``[7:0]`` ``clk``, ``[8]`` ``ring_clk``
     - 40% of the period
     - scan chain outputs, 0 in functional mode

``scan_mode`` and ``scan_en`` are low in functional operation. In shift mode
both clocks run at 50 ns, and ``rst_n`` and ``ring_rst_n`` are held high.

Increment link
--------------

A flit is 128 bits, one 32-bit lane per channel.

.. list-table:: Flit lane c (``inc_data[32c+31:32c]``)
   :header-rows: 1

   * - bits
     - field
   * - ``[15:0]``
     - hits, pixel p at ``[2p+1:2p]`` (0 to 3)
   * - ``[27:16]``
     - word address ``a[11:0]``
   * - ``[28]``
     - lane valid
   * - ``[31:29]``
     - reserved, ignored

A flit is accepted at a rising edge of ``clk`` at which ``inc_valid`` and
``inc_active`` are both high. With ``inc_active`` low, ``inc_valid`` is
ignored, so nothing is stored and no credit is returned. Each accepted flit takes
one of eight slots, and each valid lane adds its hits to word ``a`` of its
channel. A lane whose valid bit is 0 is ignored.

The slice returns one credit, as a one-cycle pulse on ``inc_credit``, for each
slot that becomes free. A slot is free when all its valid lanes have been
served or merged, and a flit without a valid lane frees its slot at once.
Credits for slots freed in the same cycle leave in consecutive cycles.

``inc_active`` is low while ``rst_n`` is asserted and until the bank clear
after the reset is done. When it rises, the slice returns its eight initial
credits as pulses in the eight cycles that begin with the first cycle in which
``inc_active`` is high. The sender must follow these rules:

* It holds zero credits whenever ``inc_active`` rises.
* It sends a flit only while it holds a credit and sees ``inc_active`` high,
  and each flit uses one credit.
* It drops every credit it holds whenever it sees ``inc_active`` low, and
  counts no credit pulse while it sees ``inc_active`` low.
* It samples ``inc_credit`` and ``inc_active`` with the same latency, and that
  latency is less than 2,048 cycles.

A flit sent in the cycles between the fall of ``inc_active`` and the sender's
seeing it is ignored. ``inc_active`` stays low for more than 2,050 cycles
after any core reset, and no flit sent on credits from before a reset can
arrive once it is high again. Sending without a credit is a protocol error
after which the queue contents are undefined, but the slice keeps running.

Tile stream
-----------

A pixel is transferred at a rising edge of ``clk`` at which ``tile_valid`` and
``tile_ready`` are both high. While ``tile_valid`` is high and ``tile_ready``
is low, ``tile_valid``, ``tile_data``, ``tile_last`` and ``tile_frame`` hold
their values. ``tile_ready`` may be held low for any time.

After a core reset, the first frame starts once the bank clear is done and
readout holds six words of every channel. Frames then follow each other
without a gap, each of 32,768 pixels. Pixel n of a frame (0 to 32,767)
belongs to word ``a = n >> 3`` and is pixel ``p = n & 7`` of that word. It
shows row ``8 * a[11:7] + p`` and column ``a[6:0]`` of the slice.
``tile_last`` is high for pixels with ``n % 64 = 63`` and ``tile_frame`` for
pixel 0. Each pixel shows the four channels' counts of that word and pixel,
composited as in the specification's section Readout and compositing.

A frame shows the counts as readout read them. A word is read once per frame,
so the eight pixels of a word come from one read of each channel. Each
channel reads ahead of the stream on its own, up to the six words that
readout holds, so the four counts of a pixel can come from reads in
different cycles.

Ring
----

The ring carries frames of exactly 7 bytes on consecutive ``ring_clk`` cycles
with ``ring_in_valid`` high. Frames are separated by at least one cycle with
``ring_in_valid`` low, and the node starts a new frame after every such cycle.
A frame cut short by a low cycle is not acted on by any node. After its reset,
the node ignores ``ring_in`` until a cycle with ``ring_in_valid`` low, the
last cycle of the reset included, and takes the next byte with
``ring_in_valid`` high as a header. Bytes before it are neither forwarded nor
acted on.

.. list-table:: Frame bytes
   :header-rows: 1

   * - byte
     - bits
     - field
   * - 0
     - ``[7]``
     - reply
   * - 0
     - ``[6]``
     - write
   * - 0
     - ``[5]``
     - refused
   * - 0
     - ``[4]``
     - reserved, 0
   * - 0
     - ``[3:0]``
     - hop count
   * - 1, 2
     - all
     - register address ``[15:8]``, ``[7:0]``
   * - 3 to 6
     - all
     - data ``[31:24]``, ``[23:16]``, ``[15:8]``, ``[7:0]``

.. list-table:: Handling of an arriving frame
   :header-rows: 1

   * - frame
     - handling
   * - reply = 1
     - forwarded unchanged, whatever its hop count
   * - reply = 0, hop count not 0
     - forwarded with the hop count decremented by one
   * - reply = 0, hop count 0
     - consumed and not forwarded, the access is performed or refused and a
       reply is sent

A forwarded byte leaves on ``ring_out`` one ``ring_clk`` cycle after it
arrived. The reply to a consumed request has reply = 1, write as received,
refused as decided, reserved and hop count 0, the address as received, and as
data the read data (read), the data written (write) or 0 (refused).

A consumed request is refused, with no access, when ``core_ready`` is not yet
seen high in the ring domain (core reset or bank clear) or when the previous
crossing has not yet finished. Writes to unused addresses are ignored and
reads of them return 0, and neither is refused.

The controller keeps at most one access outstanding on the ring and sends the
next request only after the reply to the previous one has returned. The reply
leaves ``ring_out`` within 16 ``ring_clk`` cycles after the request's last
byte, unless the ring node is reset in between. The crossing is idle again
within 4 ``ring_clk`` cycles after the reply's header leaves, while a
controller that waits for the reply cannot deliver the next request's last
byte sooner than 13 cycles after that header (the 7 reply bytes, then 7
request bytes). A controller that keeps this rule therefore does not meet
a busy crossing. If it breaks the rule, a frame arriving while the node sends
a reply is forwarded first and the reply starts again after it, and a request
consumed while the crossing is busy may get no reply. The controller retries a
request whose reply has not arrived.

Registers
---------

Registers are in the core domain, with 16-bit word addresses and 32-bit data.
Unused bits read 0 and ignore writes.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - PRIORITY
     - read, write
     - 0x000000E4
     - ``[1:0]`` channel of highest priority, ``[3:2]`` next, ``[5:4]`` next,
       ``[7:6]`` lowest. A repeated channel is used as written.
   * - 0x0001
     - STATUS
     - read, write 1 to clear
     - 0
     - ``[4c+3:4c]`` dropped-expiry count of channel c, saturating at 15.
       ``[16+c]`` saturation flag of channel c, 0 in the base revision.
       ``[24+c]`` epoch pending of channel c, read only.
   * - 0x0010 + c
     - FACTOR_c
     - read, write
     - 0x000000F0
     - ``[7:0]`` decay factor
   * - 0x0014 + c
     - PERIOD_c
     - read, write
     - 0
     - ``[27:0]`` timer period in core cycles, 0 disables decay
   * - 0x0018 + c
     - SWEEP_CYCLES_c
     - read
     - 0
     - ``[15:0]`` length of the last completed epoch, saturating at 65,535
   * - 0x0100 + 256c + i
     - PALETTE_c[i]
     - read, write
     - not reset
     - ``[23:0]`` color ``{R, G, B}``, ``[31:24]`` opacity

A write to STATUS with a 1 in bit 4c clears the count of channel c, and a 1 in
bit 16+c clears the flag of channel c. Other STATUS bits ignore writes. A write
to PERIOD_c restarts channel c's timer at 0 and leaves a pending epoch as it
is. Writes to SWEEP_CYCLES_c are ignored. The reply to a write carries the
data written, not the register's new contents.

SRAM pins
---------

The count banks (RM_IHPSG13_1P_2048x64_c2_bm_bist, two a channel) and the
palettes (RM_IHPSG13_1P_256x32_c2_bm_bist, one a channel) are used through
port A alone. Their input pins come from registers on ``clk``, and A_MEN
passes the ``scan_mode`` gate after its register.

.. list-table:: SRAM pins
   :header-rows: 1

   * - pin
     - drive
   * - A_CLK
     - ``clk``
   * - A_MEN
     - high only in a cycle with exactly one of A_REN and A_WEN high
   * - A_REN
     - read
   * - A_WEN
     - write of the whole word
   * - A_ADDR, A_DIN
     - registered, not reset, held between accesses
   * - A_BM
     - all ones
   * - A_DLY
     - 1
   * - A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
       A_BIST_ADDR, A_BIST_DIN, A_BIST_BM
     - 0

An enable held high costs read power in every cycle, so A_MEN is asserted only
in a cycle that accesses the macro. With ``scan_mode`` low, A_MEN is high at a
rising edge of ``clk`` exactly when one of A_REN and A_WEN is high, and A_REN
and A_WEN are never high together. With ``scan_mode`` high, A_MEN is low in
every cycle whatever A_REN and A_WEN are. Ring accesses and increments still
run in scan mode, but nothing done while ``scan_mode`` is high changes a
palette entry or a count, and data read in that time is undefined.

.. list-table:: Cycles with A_MEN asserted
   :header-rows: 1

   * - memory
     - access
     - pin
     - cycles
   * - count bank
     - bank clear
     - A_WEN
     - both banks of every channel in each cycle of the clear after a core
       reset, and in the two cycles after ``rst_n`` falls, which write 0 to
       row 0
   * - count bank
     - read
     - A_REN
     - stage t of a granted read slot (increment, readout or sweep step), the
       cycle after its arbitration
   * - count bank
     - write
     - A_WEN
     - stage t+5 of an increment or a sweep step
   * - palette
     - pixel lookup
     - A_REN
     - all four palettes, in the cycle after the compositor takes a pixel
       from readout
   * - palette
     - ring read
     - A_REN
     - the addressed palette, in the cycle after the ring bridge presents the
       access
   * - palette
     - ring write
     - A_WEN
     - as for a ring read

In every other cycle A_MEN, A_REN and A_WEN are low. A bank is idle in each
cycle without a granted read or a write-back, and a palette while the
compositor front end is stalled and no ring access is at its pins. Stages t
and t+5 are those of the specification's section Bank schedule.

The project's own SRAM pin check tests the rule on A_MEN, A_REN and A_WEN at
the pins of every macro, in the bench runs that use the memories, on the RTL
and on both the synthesized and the routed netlist. The part for
``scan_mode`` high is also checked through the ports by ``+test=scan_mode``.

Requests that meet
------------------

The tables below give the outcome wherever two requests meet on one word,
register or port, or where a reset meets traffic. Where a table says order
free, every listed outcome is correct.

Count words
~~~~~~~~~~~

Here c is a pixel's count before the first request, h, h1 and h2 are its hits
in the increments, and ``decay(x) = (x * factor + dither) >> 8``. Every sum
saturates at 255 per pixel. Let t be the cycle in which the first request's
read address is at the bank pins (stage t of the specification's section Bank
schedule), and let the second request be arbitrated in cycle t+k. Requests
are arbitrated one cycle before their read is at the pins.

.. list-table:: Two requests to one word of one channel
   :header-rows: 1

   * - first request
     - second request
     - k
     - handling
     - count after both
   * - increment
     - increment
     - 0 to 4
     - merged into the first entry
     - ``c + h1 + h2``
   * - increment
     - increment
     - 5 or later
     - reads after the first write
     - ``c + h1 + h2``
   * - sweep step
     - increment
     - 0 to 4
     - merged into the sweep's entry
     - ``decay(c) + h``
   * - sweep step
     - increment
     - 5 or later
     - reads the decayed word
     - ``decay(c) + h``
   * - increment
     - sweep step, arbitrated in the same cycle as the increment
     - -1
     - increment granted first, sweep merged in the same or the next cycle
       (order free)
     - ``decay(c) + h``
   * - increment
     - sweep step
     - 0 to 4
     - merged, decay flag set
     - ``decay(c) + h``
   * - increment
     - sweep step
     - 5 or later
     - reads after the increment's write
     - ``decay(c + h)``
   * - increment or sweep step
     - readout read
     - before the write issues (t+5)
     - not merged, no entry
     - readout returns c, the update is kept
   * - increment or sweep step
     - readout read
     - after the write issues
     - not merged
     - readout returns the updated count

In each case the dither of ``decay`` is the one of the entry that carries
the decay flag, taken when that entry passes the round stage. A sweep step and
an increment cannot meet at k = -1 the other way round, because the
increment has the higher priority. Neither can two increments of one channel,
because only the queue head is arbitrated. Seen at the ports, whether a pixel
shows a word's count before or after a concurrent increment or sweep step is
order free, because readout reads ahead of the stream (see Tile stream).

Epochs and configuration
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Timer, epoch and configuration
   :header-rows: 1

   * - meeting
     - outcome
   * - timer expiry while an epoch of the channel is pending
     - expiry dropped, dropped-expiry count incremented (saturating at 15),
       sweep unchanged, timer keeps counting
   * - timer expiry in the cycle in which the epoch ends
     - expiry dropped and counted, because the epoch is still pending in that
       cycle
   * - STATUS write clearing count c in the cycle of a dropped expiry of
       channel c
     - order free, the count is 0 or 1 afterwards
   * - PERIOD_c write in the cycle of an expiry of channel c
     - order free, the expiry takes effect or not, and the timer restarts at 0
   * - FACTOR_c write during an epoch
     - words that reach the multiply stage after the write use the new factor,
       and which words those are is order free
   * - PRIORITY write while tiles stream
     - no bubble; a pixel uses the old or the new order, never a mixture, the
       old before the request's last byte and the new from the first pixel of
       the second tile that starts after the reply's header
   * - read of SWEEP_CYCLES_c or STATUS as an epoch ends
     - order free, the value before or after the end
   * - epoch end while earlier words' decays are in flight
     - STATUS and SWEEP_CYCLES_c show the end before those decays are
       written, as in the specification's section Timers and epochs

Palettes
~~~~~~~~

.. list-table:: Ring access and readout on a palette
   :header-rows: 1

   * - meeting
     - outcome
   * - ring read or write of a palette while tiles stream
     - the compositor front end stalls one cycle, one bubble in the tile
       stream, all pixels unchanged
   * - ring write of entry i while pixels use entry i
     - a pixel uses the old entry if its palette lookup comes before the
       write and the new entry otherwise, never a mixture. Pixels sent before
       the request's last byte use the old entry. From the first pixel of the
       second tile that starts after the reply's header, every pixel uses the
       new entry, because fewer than 64 pixels lie between the lookup and the
       stream. Pixels in between may use either.
   * - ring access while ``tile_ready`` is low
     - the pixel waiting on the stream and those behind it are unchanged, the
       access completes
   * - ring read of entry i while readout reads entry i
     - the ring read returns the entry, the pixel is unchanged

Resets and crossings
~~~~~~~~~~~~~~~~~~~~

A consumed request passes through the phases below. Their lengths are those
of the synchronizers, and a phase can fall in different cycles from one access
to the next.

.. list-table:: Phases of a ring access
   :header-rows: 1

   * - phase
     - from
     - to
   * - P1 receive
     - the request's header arrives
     - the payload is loaded, one ``ring_clk`` cycle after its last byte
       arrives
   * - P2 request
     - req rises (the next ``ring_clk`` cycle)
     - the core side sees req high (3 to 4 ``clk`` cycles)
   * - P3 access
     - the core side starts the access
     - ack rises (at most 4 ``clk`` cycles)
   * - P4 acknowledge
     - ack rises
     - the ring side sees ack high (2 to 3 ``ring_clk`` cycles) and drops req
   * - P5 reply
     - the reply's header leaves
     - its last byte leaves (7 cycles)
   * - P6 release
     - req falls
     - the ring side sees ack low (at most 4 ``ring_clk`` cycles)

.. list-table:: Core reset asserted during a ring access
   :header-rows: 1

   * - phase
     - access
     - reply
   * - P1
     - none
     - refused
   * - P2
     - none
     - refused
   * - P3
     - A register write is lost to the reset. A palette write is done whole
       with the held address and data if it was at the pins when the reset
       fell, and otherwise done whole or not at all (order free). It may also
       be repeated after the reset, to the same entry with the same data.
     - refused
   * - P4
     - done, a register written is then reset
     - order free, refused, or not refused with the read data or the data
       written
   * - P5, P6
     - done, a register written is then reset
     - as decided before the reset, sent whole

After any core reset, the configuration registers hold their reset values, so
a write is lost to the reset whatever its reply said. Palette entries keep
their contents and are not half written.

.. list-table:: Ring reset asserted during a ring access
   :header-rows: 1

   * - phase
     - access
     - reply
   * - P1
     - none
     - none
   * - P2
     - order free, performed once with the held address and data or not at
       all
     - none
   * - P3, P4
     - performed once with the held address and data
     - none
   * - P5
     - performed
     - cut short, and no node acts on the cut frame
   * - P6
     - performed
     - sent whole

Frames passing through the node when the ring reset is asserted are cut. While
the ring node is in reset, ``ring_out_valid`` is low and ``ring_in`` is
ignored. The core completes the access it started, sees req low and drops ack
before the ring domain leaves a reset of the minimum length.

When both resets are asserted together, the core clears as for a core reset
alone and the ring node as for a ring reset alone. No reply is sent for the
access in progress. A palette write that was at the pins completes whole. No
register write survives.

.. list-table:: The first cycles after a reset
   :header-rows: 1

   * - event
     - outcome
   * - flit in the first ``clk`` cycle after ``rst_n`` rises, or any cycle
       before ``inc_active`` rises
     - ignored, no credit returned
   * - first credit
     - pulse in the first cycle with ``inc_active`` high, so the first legal
       flit comes one cycle later and is accepted
   * - ``tile_ready`` after the core reset
     - ``tile_valid`` stays low until the first pixel of a frame, with
       ``tile_frame`` high, after the bank clear
   * - flit accepted in the first cycles after ``inc_active`` rises
     - the words that readout holds before the first frame are fetched before
       the first flit's write can land, so the first frame may show them
       without the flit's hits (order free)
   * - request consumed after the core reset and before the synchronized
       ``core_ready`` is high
     - refused, no access
   * - first request consumed after ``core_ready`` is seen high
     - performed
   * - frame whose header arrives in the first ``ring_clk`` cycle after the
       ring node leaves reset (the cycle that ends at the third rising edge
       after ``ring_rst_n`` rises), with ``ring_in_valid`` low in the last
       cycle of the reset
     - handled normally
   * - frame whose header arrived while the ring node was in reset
     - not acted on, and none of its bytes is forwarded

ECO revision
------------

The ECO revision has the same ports, frame formats, register map and reset
values as the base. Two behaviours change, and everything else above holds.

.. list-table:: Changes in the ECO revision
   :header-rows: 1

   * - item
     - base
     - ECO revision
   * - STATUS ``[16+c]``
     - reads 0, writes ignored
     - saturation flag of channel c, write 1 to clear
   * - read slots of a bank pair while an epoch of the channel is pending
     - increments first in every slot
     - one slot in four of each bank reserved for the sweep
   * - read slots of a bank pair open to increments in any eight cycles of
       an epoch
     - eight
     - six (merging increments take no slot)

The saturation flag of channel c is set when an increment's hits, added to a
pixel of channel c, would take its count above 255, so that the count is held
at 255. A count that reaches exactly 255 does not set it, and decay does not.
The flag stays set until a STATUS write with a 1 in bit ``[16+c]`` or a core
reset. A ring reset alone leaves it. The flag of a pixel's saturation is seen
in a STATUS read that starts on the core side in the cycle after the
saturating word's hit-add stage (stage t+4 of the specification's section
Bank schedule) or later.

With the reservation, the sweep of an epoch under continuous increments ends
within 16,389 cycles of the epoch's start, and ``SWEEP_CYCLES_c`` reads at
most 16,384 in that case. Increments that meet a reserved slot wait for the
next slot of their bank, unless the sweep has no word of that bank to issue
in it. Their hits are added exactly as in the base, and an
increment and a sweep step for one word give the decay followed by the hits
whichever takes the slot.

.. list-table:: Requests that meet on the saturation flag
   :header-rows: 1

   * - meeting
     - outcome
   * - saturation of channel c in the cycle in which a STATUS write clearing
       flag c starts
     - the flag is 1 afterwards
   * - STATUS read of flag c as a saturation of channel c sets it
     - order free, 0 or 1
   * - STATUS write with 1 in bits ``[4c]`` and ``[16+c]``
     - both the dropped-expiry count and the flag of channel c are cleared
   * - core reset
     - every flag is 0, and a STATUS read that starts before any increment
       is accepted after the reset returns 0 in bits ``[19:16]``
   * - ring reset alone
     - the flags keep their values

ECO 3 revision
--------------

The ECO 3 revision is the ECO revision with the reservation's period as a
setting. Ports, frame formats, the register map and reset values are the ECO
revision's, and everything above holds except what this section changes.

.. list-table:: Changes in the ECO 3 revision
   :header-rows: 1

   * - item
     - ECO revision
     - ECO 3 revision
   * - PRIORITY ``[9:8]``
     - reads 0, writes ignored
     - RESERVE, read and write, reset 0
   * - read slots of a bank reserved for the sweep while an epoch of the
       channel is pending
     - one in four
     - one in four, two or eight, or none, by RESERVE

.. list-table:: PRIORITY in the ECO 3 revision
   :header-rows: 1

   * - bits
     - field
     - reset
     - meaning
   * - ``[7:0]``
     - order
     - ``0xE4``
     - as in the base
   * - ``[9:8]``
     - RESERVE
     - 0
     - 0: every fourth read slot of each bank (the ECO revision's behaviour),
       1: every second, 2: every eighth, 3: none (the base's strict priority)
   * - ``[31:10]``
     - unused
     - 0
     - read 0, writes ignored

PRIORITY's reset value stays ``0x000000E4``. A write sets the order and
RESERVE together, so software that changes one reads the register first and
writes the other back.

RESERVE takes the written value at the end of the cycle in which the core side
starts the write access, as every setting does. A slot decision in that cycle
uses the old value, and every later one the new. The write does not clear or
restart the window count of a pending epoch: the epoch goes on under the new
period from the count's current value, and its next reserved slot comes at the
count's next match, within 2P cycles for a period of P slots. Pending epochs,
their words already swept and ``SWEEP_CYCLES_c`` are not affected otherwise.
Under continuous increments ``SWEEP_CYCLES_c`` reads 16,382 at 0, 8,194 at 1
and 32,758 at 2.

A timer expiry while an epoch is pending is dropped, as in the base, so a
``PERIOD_c`` shorter than the sweep bound of the setting drops expiries while
increments stream (at 2, an epoch lasts up to 32,773 cycles, and every expiry within it is dropped).
Software that wrote ones into PRIORITY ``[9:8]`` of the earlier revisions,
where they were ignored, now changes the reservation. A revision with the
field is told apart by writing 1 to RESERVE and reading it back.

.. list-table:: Sweep under continuous increments by RESERVE
   :header-rows: 1

   * - RESERVE
     - the epoch ends within (cycles of its start)
   * - 0
     - 16,389
   * - 1
     - 8,197
   * - 2
     - 32,773
   * - 3
     - no bound: as in the base, increments take every slot
   * - changed during the epoch among the periods, P the longest set
     - 4,096 P + 5
   * - set to 3 for D cycles of the epoch, P the longest period set
     - 4,096 P + 5 + D + 2P

.. list-table:: Requests that meet on RESERVE
   :header-rows: 1

   * - meeting
     - outcome
   * - PRIORITY write in the cycle of a slot decision
     - that slot is decided under the old value, the next under the new
   * - PRIORITY write during an epoch
     - the epoch goes on under the new value from the window count as it
       stands, its swept words kept
   * - write of 3 during an epoch, and a later write of a period
     - strict priority from the cycle after the first write, reservation again
       from the count's next match after the second
   * - core reset
     - RESERVE is 0
   * - ring reset alone
     - RESERVE keeps its value
