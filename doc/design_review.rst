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
     - the ECO revision's bench run under continuous increments aimed at the
       sweep's next word, printing the sweep length (not built yet)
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
     - ``+test=ring``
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
