pdc_slice design review
=======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second reading of the plan added cases C1
to C5. The first synthesis showed one fault of the plan's sizing rule (P1).
Each case below was worked through step by step and is fixed in the
specification and the interface document. Bench runs are named by their
plusarg, flow runs by their name in the runs table, and the protocol models
by their ``make model`` targets.

.. list-table:: Review cases
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - An increment reads word W in cycle t and gets count c. The sweep reads
       W at t+2 and also gets c. The increment writes c+h at t+5 and the sweep
       writes decay(c) at t+7, so the hits are lost, and a third request
       would find two entries for W.
     - high
     - At most one entry per word. An increment or sweep step whose word is
       in flight merges its hits or its decay flag into the entry, up to and
       including the hit-add stage, and advances without a slot. The lanes
       form both the decayed and the plain count and select at the hit-add
       stage.
     - ``+test=sweep_race``, model ``bank_pipeline`` and
       ``bank_pipeline-sweep_reads_in_flight``
   * - R2
     - At LANES = 4, one read every two cycles keeps to one bank parity, so
       an address-order sweep needs 3 cycles a word (12,288). Half B of a
       word finishes at t+5 and writes at t+7. A quarter reservation would
       stretch the ECO sweep to 32,768 cycles against 16,389.
     - high
     - A four-lane slot table (bank b reads in cycles 4k+2b and writes five
       cycles later), multiply and round in one stage at four lanes, sweep
       goals per LANES, and LANES = 8 as the plan because only eight lanes
       meet the ECO bound.
     - ``+test=sweep`` at the chosen LANES, and run r01, the synthesis
       record of the cell counts at both values
   * - R3
     - With every fourth read slot of a bank reserved, the ECO sweep ends at
       16,382 against 16,389. A reserved slot lost to a word in flight costs
       8 cycles, and a free-running reservation count can start up to 7
       cycles late, so the bound is missed.
     - high
     - The merge of R1, with which the sweep never waits on a word in flight. The
       reservation count starts with the epoch, and bank 1's reserved slot
       falls one cycle after bank 0's.
     - the ECO revision's run ``+test=sweep`` under continuous increments,
       ``FIGURE eco_sweep_cycles`` (16,384 against 16,389)
   * - R4
     - At one pixel a cycle every palette is read every cycle while frames
       run back to back, so a ring write waiting for a free palette cycle
       never completes and holds the crossing. A ring read during a
       ``tile_ready`` stall would overwrite the stalled pixel's palette data.
     - medium
     - A ring palette access takes the port in the next cycle and stalls the
       compositor front end for that cycle. The capture registers hold
       readout's data through stalls and ring read data has its own
       register. ``frame_cycles`` is measured without ring traffic, and the
       interface document states the least ring access spacing.
     - ``+test=palette_ring``
   * - R5
     - One channel at opacity 255 with red 100 gives 100 x 65,025 before any
       division, and the output saturates at 255 instead of 100.
     - medium
     - ``w_k = opacity_k * T_k / 255``, ``T_(k+1) = T_k - w_k`` and each
       component ``min(255, sum of color_k * w_k / 255)``, with the rounding
       of every division fixed by ``div255`` in the specification.
     - ``+test=compose``
   * - R6
     - A dither from 1 to 255 gives ``(255 + d) >> 8 = 1`` for every d, so a
       count of 1 at factor 255 never decays.
     - medium
     - The dither is the LFSR state minus one (0 to 254). The specification
       derives that such a count reaches 0 within 255 epochs.
     - ``+test=dither``
   * - R7
     - Flat synthesis merges a lane's saturation term into the carry of a
       complex gate and removes the four STATUS bits that read 0 together
       with their multiplexer inputs, so ECO 2 would have to rebuild 32
       detectors in the congested lane channel.
     - medium
     - The base keeps each lane's ``sat_any`` net and the slot arbiter's
       grant outputs. ECO 2 adds the flags, the clear decode and the read
       multiplexer inputs as new cells.
     - ``make check-kept-nets`` in CI, on the synthesized and placed
       netlists, and the move count and equivalence of the ECO run (not
       built yet)
   * - R8
     - ``rst_n`` falls 0.1 ns before a palette's clock edge while a ring
       write is at its pins. The enable and address registers clear inside
       the macro's setup window and the entry is corrupted. Palettes are not
       cleared after a reset.
     - medium
     - SRAM enable registers take a second core reset, which is asserted
       and released at a clock edge (C2 completes the fix).
     - ``+test=reset_palette``
   * - R9
     - Configuration registers beside the ring node at the northeast corner
       lie about 6.35 mm from the southwest clock pin against a 4.8 mm
       trunk. Their arrivals spread past the 0.7 ns skew limit and leave
       about 0.2 ns of insertion margin.
     - medium
     - Only the ring node stays at the north edge. The core side of the
       crossing and the registers sit at the east end of the channel on the
       trunk, and the crossing's held signals run south under a max-delay
       bound.
     - ``make check-clock`` on the routed layout at every corner, and run
       r03
   * - noted
     - Hold into the SRAM address and data inputs is short on the 78 input
       pins of every bank and the 43 of every palette. The bank Liberty gives
       A_DIN a hold time of 0.917 ns at the slow corner, so the shortfall is
       not limited to the fast corner.
     - not counted
     - Delay cells at every corner, about 1,300 on the trial run, placed
       beside the pin registers in pin bands that the channel's sizing
       allows for. Each SRAM clock tap arrives ahead of its capture flops,
       which spares some of that delay.
     - hold checks at the slow and fast corners in ``signoff run
       signoff/pdc_slice.toml``
   * - C1
     - The sender holds five credits when a core reset alone clears the
       slots and queues. After the clear the slice returns eight credits, so
       the sender holds 13 and sends 13 flits into 8 slots, and a queue
       overflows.
     - high
     - Output ``inc_active``, low in reset and during the bank clear. Flits
       are accepted only while it is high, the sender drops its credits
       whenever it sees it low, and the eight initial credits return as
       pulses once it rises.
     - ``+test=reset_core``, model ``credit_link`` and
       ``credit_link-rise_before_drain``
   * - C2
     - ``rst_n`` falls in the cycle in which a ring write is at a palette's
       pins. The address and data pin registers clear asynchronously before
       the macro's edge, so the write lands on entry 0 or on a mixed address
       with mixed data. The fix of R8 covered only the enables.
     - medium
     - Every SRAM input pin is driven by a register without an asynchronous
       reset. A second core reset, asserted and released at a clock edge,
       resets the enable registers and every register from the ring
       bridge's command registers to the palette pins. The address and data
       registers have no reset, and the bridge samples the synchronized
       request through one more flop before it uses it.
     - ``+test=reset_palette``
   * - C3
     - ``ring_rst_n`` is asserted while req is high and the core is writing
       a palette entry. The held address and data reset to 0 in mid-access,
       so the core writes 0, to entry 0 or to a mixed entry.
     - medium
     - The payload registers have no reset, and ``ring_rst_n`` lasts at
       least 4 ``ring_clk`` cycles, long enough for the core to finish the
       access and drop ack before the ring side can start another.
     - ``+test=reset_ring``
   * - C4
     - The plan defined no hop handling for replies. A reply leaves the
       consuming slice with hop count 0, so the next slice takes it as a
       request for itself, writes the reply's data into its own register, and
       the controller never sees the reply.
     - high
     - A frame with the reply bit set is forwarded unchanged, whatever its
       hop count.
     - ``+test=ring``, and the two-slice bench ``check-ring-pair`` (a reply
       passing through a real second slice)
   * - C5
     - The ring keeps running during a core reset. A PERIOD write consumed
       during the reset or the bank clear is answered, but the core never
       performs it, so the controller believes a configuration that the
       slice does not hold.
     - medium
     - A synchronized ``core_ready`` status. A consumed request is refused,
       with no access, while it is low or while a crossing is still pending,
       and the controller retries.
     - ``+test=reset_core``, ``+test=ring``
   * - P1
     - The plan takes the ``LANES`` value whose cell count is nearer 32,000.
       The first synthesis counted 38,155 cells at 8 lanes and 31,326 at 4,
       so the rule takes 4 lanes. At 4 lanes a quarter reservation gives an
       ECO sweep of about 32,768 cycles, against the requirements' bound of a
       full decay sweep within 16,384 cycles plus the loop latency.
     - high
     - The requirements rule. ``LANES`` = 8 stands, and 38,155 cells are well
       inside the ceiling of 64,000 cells in the sign-off limits.
     - run r01, the synthesis record of both counts in the runs table

ECO revision
------------

The specification of the two ECOs was reviewed in the same way, by a reviewer
who had only the requirements and the ECO sections of the specification and
the interface document. Each case below is fixed in those documents, and the
slot rule of case E1 is the one that the ECO 1 patch implements.

.. list-table:: Review cases of the ECO revision
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - In a reserved slot of bank 0 the increment head and the sweep want
       the same word. If the increment takes the slot and the sweep merges
       a cycle later, the reserved slot of bank 1 finds the sweep merging and
       goes to an increment, the next word waits a whole window, and a sender
       that repeats the collision stretches the epoch towards 32,768 cycles.
     - high
     - In a reserved slot the sweep takes the slot even against an increment
       for the same word, which merges into the sweep's entry in the next
       cycle. Seen at the ports the count is the same, the decay followed by
       the hits.
     - the ECO revision's run ``+test=sweep`` (continuous increments on every channel, and single increments aimed at the sweep's words)
   * - E2
     - The grant table put readout ahead of the sweep in slots that are not
       reserved, while the text called readout lowest in every such slot.
       Under the text the sweep would take every free slot for an epoch and
       stall readout.
     - medium
     - Readout keeps its base place after increments and ahead of the sweep
       in slots that are not reserved, and is last in a reserved slot.
     - the ECO revision's run ``+test=workload`` (frames overlapping pending epochs)
   * - E3
     - At six increments in eight cycles during an epoch, the sweep takes
       both reserved slots and increments the other six, so readout gets no
       slot for the whole sweep and the frame goal cannot hold.
     - medium
     - The frame goal is stated for at most five increment slots in eight
       per channel during an epoch, with each channel's increments alternating
       between its two banks; increments in random banks stretch the frame at
       lower rates. Above that rate the frame stretches while the epoch runs.
     - the ECO revision's run ``+test=workload`` at the sustained rate; no run drives increments above five slots in eight
   * - E4
     - A cone cut only at registers, ports and macro pins copies the lanes'
       saturation logic and the merge compare instead of tapping
       ``sat_any``, and a sweep of unloaded cells would remove the unread
       ``sat_any`` drivers in ECO 1.
     - medium
     - Cones stop at kept nets, and dead cells are swept only from the nets
       that an edit disconnected.
     - runs r09 and r10 (cones and cells removed), the equivalence check of
       both ECO sign-off runs
   * - E5
     - With the base's filler in place and every cell locked, new cells find
       no legal site.
     - medium
     - The ECO stage removes the filler, places the new cells and fills
       again. Filler is not counted as moved or removed.
     - runs r09 and r10, sign-off's frozen figures (no cell moved)
   * - E6
     - A flag set term without a valid entry could be set by a readout read
       of a saturated word while the hit-add stage holds stale hits.
     - medium
     - The flag is set only by a valid entry in the hit-add stage (an
       increment or sweep step), which is what ``sat_any`` already means.
     - the ECO revision's run ``+test=limits`` (decay alone and readout of words at 255 leave the flag clear)
   * - E7
     - When word 0 merges, the reserved slots start later and
       ``SWEEP_CYCLES_c`` reads up to 16,384, not at most 16,382.
     - low
     - The figure is stated as at most 16,384, counted from the first read
       issue or merge as in the base.
     - the ECO revision's run ``+test=sweep`` (``SWEEP_CYCLES_c`` of 16,382 without a first merge); the merged case by derivation only
   * - E8
     - "Three of every four slots" fails for a four-cycle window that starts
       at a reserved pair, and merging increments can exceed a stated
       maximum.
     - low
     - Stated as a minimum of six read slots open to increments in any
       eight cycles of an epoch.
     - specification only
   * - E9
     - The interface said that increments meeting a reserved slot wait,
       while the specification gives the slot to an increment when the sweep
       has no word of that bank.
     - low
     - The interface states the exception.
     - the ECO revision's run ``+test=sweep`` (a reserved slot that the sweep cannot use goes to the increments)
   * - E10
     - "The first STATUS read after the reset returns 0 in bits [19:16]"
       fails if increments saturate a pixel before that read.
     - low
     - Stated for a read that starts before any increment is accepted.
     - the ECO revision's run ``+test=reset_core`` (first STATUS read after each core reset)
   * - E11
     - Up to three earlier words, not two, can still be in flight when an
       epoch ends, and ``SWEEP_CYCLES_c`` latched before the last write that
       it claimed to count.
     - low
     - Both statements corrected in the section Timers and epochs. This is a
       document fault of the base, and the RTL already behaved so.
     - ``+test=sweep_race``

100 MHz grade
-------------

The grade's timing budget (specification, section 100 MHz grade) showed that only the bank read
misses at 10.0 ns, by 0.05 ns with the base's clock tree, while every macro input path keeps more
than 6.8 ns. The answer is physical: the capture flops at the A_DOUT pins and a larger lead of the
banks' clocks within the 0.7 ns of skew. The RTL, the read pipeline and the bench are unchanged,
so there is no architecture change, and the review that such a change would need was not held.
The grade's checks are the base's, run on its own netlist and layout.

Two statements of the base's plan do not carry over to the grade, and the specification now says
so in that section:

* "each SRAM tap arrives 0.3 ns ahead of its earliest capture flop" is the base's setting; at
  10 ns the banks need about twice that, and the skew then comes from the lead itself, so the
  capture flops hang off taps of their own timed to the latest lane tap.
* The bank read budget of 1.09 ns "with the worst skew against it" (section Floorplan and
  clocking) would be -0.34 ns at 10 ns. The budget that holds is the one with the banks' clock
  arriving before their capture flops' by a set lead, which the grade's clock tree ensures.

In the first layout of the grade (run r11) the kit's parasitics delayed the leaf trees by about
0.1 ns more than the clock tree's estimate, while the banks' short paths kept their estimate, so
the own check measured 0.761 ns of skew where the flow had 0.649 ns. The banks are therefore held
at most 0.55 ns before the goal at the estimate, the taps trimmed by sizing, and the capture flops
placed at their pins; with the parasitics of run r14 the own check measured 0.653 ns of skew
(0.047 ns inside the limit) with the bank read path at +0.268 ns. Both margins are thin, and the
README lists them.

The grade's pins first followed its own netlist, since the pin placer orders them by it; the
LEF comparison with the base caught 181 moved pins (run r13), and the grade now places every pin
from the base's abstract. Its first sign-off with those pins found one SRAM input over the SRAMs'
slew limit at the kit's RC (run r13), which the route stage's own extraction had not seen; a slew
round on the kit's RC now follows the route stage.

Compact derivative
------------------

The specification's section on the compact derivative was reviewed before its sign-off by a
reviewer who had only the requirements, the specification and the derivative's limits, and worked
the cases below through it. Each fault is fixed in that section. The base's layout also showed
that the band north of the bank block is not as empty as its density suggests: it held 6,871
cells (13% of the cell area), which the derivative's east end and west margin take.

.. list-table:: Review cases of the compact derivative
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - K1
     - The core is 3,986.40 x 1,617.84 um (aspect 2.46) at a starting utilization of 75.6%, against
       the requirements' rectangle about 1.5 wide at 46%, and the section did not say so; the own
       outline check would fail it on the base's targets.
     - high
     - The derivative's limits replace the base's outline rule with the die-area goal; the
       section states the departure, and the own outline check holds the derivative to the base's
       width, the goal and no band above the bank block (``outline_die_width`` in its settings).
     - ``make own-checks-compact`` (check-outline and its kept case, which fails on width and band)
   * - K2
     - The cell area 741,589 um2 is not the synthesis report's 741,372 um2, and the core area was
       given as 6,449,297 um2 where 3,986.40 x 1,617.84 = 6,449,357 um2.
     - medium
     - The section names the floorplan stage's sum and the synthesis figure, and the core area is
       corrected.
     - floorplan report of run r16
   * - K3
     - The density table set the base's routed layout beside the compact's placed one, so the
       channel seemed to lose 5 points and the west margin to take most of the band's northwest
       cells.
     - medium
     - The table gives both layouts at placement and after routing.
     - ``scripts/region_areas.py`` on runs r16 and release 1.0.1
   * - K4
     - North and south wiring of the east end can pass only between the bank strips and the
       palettes (x 3,320.32 to 3,589.92, Metal2 and Metal4), where the base's routing notes had an
       overflow, and the section gave no routed evidence.
     - medium
     - The section gives run r16's global route (no overflow, tightest area 114% in that column)
       and its clean detailed route, and gives the room under the goal to the east end if a later
       netlist overflows there.
     - run r16, global and detailed route
   * - K5
     - The section put the ring bridge under the ring pins, 280 um north of the channel, where the
       base plan places the core side of the crossing at the east end of the channel, and gave no
       ring output figure.
     - medium
     - The section says where the bridge and configuration registers sit and which tap clocks
       them, that the base's layout already had them north of the bank block, and that the
       crossing's max-delay bound and the ring outputs are timed by sign-off.
     - sign-off of the derivative (timing)
   * - K6
     - Insertion delay has 0.08 ns to spare at the clock-tree stage, the trunk is unchanged, and the
       section named neither the action if the limit is missed nor the figure for the spine.
     - medium
     - The section names the action (trunk buffers sized up first) and gives the derivative a
       clock figure of its own, as the grade has, in the integration notes.
     - own clock check on sign-off's parasitics
   * - K7
     - The ring pins lie over the palette column, not over the column west of the palettes as the
       sentence read.
     - low
     - Reworded.
     - LEF comparison with the base
   * - K8
     - The room under the area goal is 26 rows (98.28 um), since the die grows by whole rows; a
       27th row gives 7,108,209 um2.
     - low
     - Stated as 26 rows.
     - none needed

Low-power derivative
--------------------

The specification's section on the low-power derivative was reviewed before its layout was
signed off, by reviewers who had only the requirements and the specification. The first report
was cut off after its third finding (it announced two high, eight medium and four low findings,
of which the rest were lost), so a second reviewer, also new to the design, worked the revised
section through again. A differential testbench of the compositor at both values of the
parameter found a fault that neither review had shown (L4).

.. list-table:: Review cases of the low-power derivative
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - L1
     - A ring write to the held address, a write to another address and a ring read between two
       pixels: the section did not say in which cycle the flag is cleared and the test is made,
       so a pixel after a write could reuse the old word.
     - high
     - The section states that the test uses the address register and flag of the pixel's own
       cycle, that the flag changes at the edge that loads an access into the pin registers, and
       that a pixel and a ring access never issue together; the three cases are worked through.
     - ``make check-palette-reuse`` (ring writes and reads at every offset of -4 to +4 cycles,
       over 5,000 writes to the held word) and its kept case, which must fail
   * - L2
     - The chip's spine is balanced to the compact's mean arrival; smaller leaves and sixteen new
       gates move the derivative's, and nothing bounded it.
     - high
     - The taps are balanced to the compact's latest arrival (2.92 ns at the clock-tree stage),
       and the own clock check holds the mean register arrival within 0.1 ns of the compact's
       2.747 ns, with a kept case 0.3 ns away that must fail.
     - ``make own-checks-lowpower`` (check-clock, check-clock-mean-bad)
   * - L3
     - The palette and pin-register savings had no basis in the libraries, and the budget's
       margin at its low end came from the leaf measure alone.
     - medium
     - The section gives the Liberty energies (26.0 pJ a read, none with ``A_MEN`` low; 43 fJ a
       cycle for an ungated pin register), and the budget is judged by the flow's power with the
       workload's activity at the clock-tree stage.
     - flow power reports of run r19
   * - L4
     - A ``scan_mode`` pulse of one cycle with a pixel in flight: the flag counted a read as done
       that ``scan_mode`` blocked at the macro, and the next pixel reused a word the macro had not
       read (63 differences in 432,832 cycles, the colour at ``out_color`` 44551c against
       2e362d).
     - high
     - The reuse is also blocked while ``scan_mode`` is high in the pixel's own cycle.
     - ``make check-palette-reuse`` (one-cycle pulses included)
   * - L5
     - Palette energy from the read count (98,544 reads at 26.0 pJ, 1.85 mW a palette) does not
       match the baseline's 1.51 mW.
     - medium
     - The report weighs the read energy by the share of time the read condition holds at the
       pins, not by counted reads; the budget now takes the saving from the flow's report on the
       derivative's own clock tree (palettes 6.06 to 0.93 mW).
     - flow power at the clock-tree stage, run r19
   * - L6
     - Layout alone could save up to 6.7 mW if every repair and hold cell went, so "cannot reach
       the goal" was a judgement.
     - medium
     - A layout-only build (the derivative's clock tree with ``LOW_POWER`` at 0) is measured at
       the clock-tree stage and recorded beside the derivative.
     - run r19 (layout-only study)
   * - L7
     - The palette address register could load during a stall and break the reuse test.
     - medium
     - It loads only with a taken pixel or a ring access (the base's RTL), which the section now
       states.
     - ``make check-palette-reuse`` (8,907 stalls)
   * - L8
     - Leaf sizing could slow an SRAM tap and take the banks' lead over their capture registers.
     - medium
     - Only leaves that drive register clock pins alone are sized; the SRAM taps have no leaf
       buffer and keep the compact's lead.
     - ``flow/cts.tcl`` (the sizing's own test); sign-off hold at the fast corner
   * - L9
     - The mean window could not be held if every sink may rise to the latest arrival.
     - medium
     - The taps are balanced to the compact's arrival, and the own clock check judges the mean;
       if it fails, the tap floor is lowered.
     - ``make own-checks-lowpower``
   * - L10
     - The gates' enable timing and the compare's setup and hold had no figures.
     - medium / low
     - The section cites the first routed layout: 4.44 ns for the worst gate enable, 5.97 ns of
       setup and 0.42 ns of hold at the enable pin registers.
     - run r19; sign-off slack
   * - L11
     - Four new flag flops change the scan chains, and a shift without a reset leaves flags set.
     - medium
     - The cycle-for-cycle claim covers functional operation from reset; the chains are the
       derivative's own and the own scan check shifts through them; test mode is left through
       the resets, which clear the flags as every other register.
     - ``make own-checks-lowpower`` (check-scan)
   * - L12
     - The gate enable might be the clear state's register rather than the base's load condition.
     - low
     - The section gives each enable term for term; the registers keep their multiplexers.
     - the testbench at ``LOW_POWER`` 1 (reset runs); equivalence of the placed netlist with the
       RTL at that value
   * - L13
     - The frozen RTL is edited, and the ECO patches touch the same files.
     - medium
     - Not adopted. The derivative's changes sit behind one parameter whose default keeps every
       released synthesized netlist byte for byte, as the release asks; the ECO patches were
       rebased onto it with the same changes, and the ECO revisions' synthesized netlists and
       layouts rebuild byte for byte.
     - ``make check-release-files`` at the end of ``make signoff``
   * - L14
     - "Palette reset" was not defined, nor the flag's priorities.
     - low
     - Named (``sram_rst_n``) and ordered in the section.
     - section text

The plan was also wrong in one point of its own: the tree builder takes a buffer list but still
gives clusters of four to eight registers a buf_16 (1,449 in the first build with buf_16 left out of
the list), so the leaf measure became a sizing step after the tree rather than a list.

Spare cells and ECO 3
---------------------

The specification's sections on spare cells, the reservation period and the metal-only stage were
reviewed before the spare stage's sign-off and ECO 3's bench, by a reviewer new to the design who
had only the release's requirements, the specification and the interface document.

.. list-table:: Review cases of the spare cells and ECO 3
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - The plan sized each region by its count of cells, not by kind: replayed against the
       clusters' mix, the east end lacked 16 buf_4, 5 nand2 and 3 a22oi for ECO 2, and column 2
       lacked a21oi, o21ai and a22oi for ECO 1.
     - high
     - A region's clusters cover the change that needs most there by logic cells and by flops,
       and any kind still short is added on top; the plan's script fails unless the settings hold
       exactly the derived numbers.
     - ``make spare-plan`` (fails on a mismatch)
   * - S2
     - One tie cell a cluster drives about 70 pins, over the Liberty fanout limit of 8 that
       sign-off applies.
     - high
     - Tie cells of at most eight loads each (136 low, 14 high).
     - sign-off of the spare-cell revision, electrical
   * - S3
     - Antenna faults of a long new net cannot be repaired in metal only, since no diode can be
       added.
     - high
     - Two unconnected ``sg13g2_antennanp`` a cluster, which a change in metal can join to a net.
     - spare-cell revision (28 diode spares); ECO 3's antenna check
   * - S4
     - (found in the metal-only stage, not by the review) ECO 3's copy of its read bits needed 27
       inverters in the east end, which had 16; the rest came from clusters up to 2.1 mm away.
     - high
     - The plan was revised once, with ECO 3 among its inputs: five clusters in the east end and 7
       inverters, 2 a22oi, 2 nand2 and 10 buf_4 on top.
     - spare plan and stage after the revision
   * - S5
     - Hold cannot be repaired in metal only, and no spare kind is a delay cell.
     - medium
     - One ``sg13g2_dlygate4sd3_1`` a cluster.
     - spare-cell revision
   * - S6
     - A new flop joins the nearest chain flop's chain, which can lengthen one chain past 8 flops
       over the shortest.
     - medium
     - A new flop joins only a chain that stays within 8 flops of the shortest.
     - ECO 3's stage report (chain lengths before and after) and the own scan check
   * - S7
     - The field's path to the arbiters runs from the east end to the channel, and a register
       point to mend it would shift the write's cycle that the interface gives exactly.
     - medium
     - No change to the rule: the path is combinational into the next decision, and the metal-only
       stage must close it at the targets; the interface's cycle stays exact. A register point at
       each arbiter was tried in the metal-only stage (8 more flops, the setting one cycle later):
       its synthesis changed the arbiters' cones, whose kinds then spilled over several clusters,
       and the placement estimate fell from -2.7 to -13.6 ns, so it was dropped. The setting now
       reaches each arbiter through four decode nets with repeaters and two cells at the arbiter's
       reserved term (S17), which close the path.
     - ECO 3's sign-off, slack
   * - S8
     - Figures that change with the setting were not restated: slots open to increments, the frame
       condition over 16 cycles at every eighth, ``SWEEP_CYCLES_c``, and the slot rate's tie to
       ``LANES`` = 8.
     - medium
     - The setting table gives all four for every setting.
     - specification, section Reservation period (ECO 3)
   * - S9
     - The bound of an epoch with a setting change covered one write only.
     - medium
     - The settings' matches nest, so any sequence of periods ends within the bound of the longest
       period set; time at 3 adds its length plus 2P.
     - ECO 3's bench (writes in mid-epoch)
   * - S10
     - Test gaps: each setting's exact figures, a split bank pair at a write, 4 to 3 to 4, the
       field's reset by a core reset and not a ring reset, and mutants of the match constants.
     - medium
     - ECO 3's bench, written from the specification by an engineer who did not write the RTL:
       each setting's sweep (every second 8,194 cycles of ``SWEEP_CYCLES_c``, every eighth 32,758),
       3 with no slot and no word swept, eight and sixteen writes in one epoch checked slot by slot
       against the missing credits, the field's read-back, reset by a core reset and kept by a ring
       reset. The exact cycle of a write against a slot decision is not observable at the ports:
       it is proven instead on ECO 3's configuration registers and a slot arbiter against a model
       written from the specification's table (``make check-eco3-write-cycle``; its kept case, a
       model that takes the write in its own cycle, fails). Not checked: a bank pair split by a
       write (the bank-alternating stream never contests the bank-1 half). The frame condition of
       each setting is not measured.
     - ECO 3's bench, coverage and mutants (12 runs pass; coverage 99.76% of lines and 97.92% of
       branches; mutants 30 of 30 and 20 of 20; 22 hand-made mutants of the new logic, run outside
       the project, all caught); the write-cycle proof
   * - S11
     - A spare that stands in for a smaller gate of another kind would leave an input floating.
     - medium
     - A spare takes a new cell of its own kind only, whose every input the change connects.
     - ``flow/eco_metal.tcl``
   * - S12
     - Arithmetic: ECO 1's row summed to 98 and the spare area was misstated.
     - low
     - Figures taken from the plan's report and the layout.
     - specification
   * - S13
     - The ring node's cluster had its flops on the core clock, useless for ring-domain logic.
     - low
     - Its flops join leaves of ``ring_clk``.
     - spare-cell revision, clock check
   * - S14
     - "Fill unchanged" could mean filler cells or metal fill.
     - low
     - The layout has no metal fill; filler cells stay as they are, which sign-off's
       ``base_layers`` judges.
     - ECO 3's sign-off, frozen
   * - S15
     - The new clock sinks need an exception in the spare-cell revision's frozen clock tree.
     - low
     - ``except = ["spare_*"]`` with its reason.
     - sign-off configuration of the spare-cell revision
   * - S16
     - Integration notes lacked the effect of ones already written into PRIORITY ``[9:8]``, how to
       tell the revisions apart, and expiries dropped at every eighth.
     - low
     - The interface document's section ECO 3 revision states all three.
     - interface document
   * - S17
     - (found after the metal-only stage's sign-off failed, not by the review) The cone copy stops
       only at registers, ports and kept nets, so ECO 3 rebuilt all twelve grants of the four
       arbiters (61 cells and 12 moved drivers) on spares whose drivers stood far from the logic
       that reads them: setup -1.271 ns at 117 endpoints and five slew and load misses at sign-off
       (run r23), all on the grant paths. Run r23 put this down to the plan's supply of repeaters;
       that was wrong: the method was the limit, not the plan.
     - high
     - Each arbiter is rectified at the one gate of its reserved term that reads the window's bit
       1: that pin takes the match's complement (an a22oi and a nand2 per arbiter, four decode
       cells beside the setting), and the grants keep their drivers (``scripts/eco3_rectify.py``,
       specification section Metal-only stage). The stage also gives gates and flops of drive 1 a
       first step of 300 um, moves far loads of a net over 85% of the load limit behind a free
       buffer, and estimates and reports with sign-off's parasitics.
     - ECO 3's sign-off (run r24), slack, electrical and equivalence; the chain from ECO 3's
       synthesis to its routed netlist
