Runs
====

One row for each run that decided something; each has a record beside this file. Slack is in ns
at the slow corner for setup and at the fast corner for hold (ideal clocks at placement), with 5%
derates and the specification's uncertainty.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC markers
     - cell area (um2)
   * - r01
     - fb6bba0
     - synthesis at LANES 8 and 4
     - -0.26 (estimate)
     - -1.80 (estimate)
     -
     -
     -
     - 668,751 / 568,919
   * - r02
     - fb6bba0
     - placement
     - +0.878
     - 0
     - -0.604 (slow, ideal)
     -
     -
     - 829,230
   * - r02
     - 164c6fc
     - placement
     - +0.911
     - 0
     - -0.593 (slow, ideal)
     -
     -
     - 926,761
   * - r03
     - dcf6044
     - GDS
     - +1.373
     - 0
     - +0.100
     - 0
     - 0 (router)
     - not recorded
   * - r04
     - 6e01739
     - clock tree (stopped on fast hold)
     - +1.275
     - 0
     - -0.018
     -
     -
     -
   * - r04
     - a6b3ea4
     - GDS, sign-off timing and electrical
     - +1.377 (sign-off)
     - 0
     - +0.015 (sign-off, before the margin change); +0.130 (flow, after)
     - 0
     - 0 (router)
     - 1,029,826
   * - r05
     - a6b3ea4 (layout), 1c87f57 (configuration)
     - whole sign-off: FAIL in structure, bench, coverage, mutants, gatesim
     - +1.378 (sign-off)
     - 0
     - +0.107 (sign-off)
     - 0
     - 0 (kit deck)
     - 1,030,498
   * - r06
     - 8b590b9
     - sign-off of the five failed groups again, with lock, design and goals: all pass
     - (not timed)
     -
     -
     -
     -
     -
   * - r07
     - 0f4fdb9 (layout a6b3ea4)
     - whole sign-off: SIGNOFF PASS
     - +1.378 (sign-off)
     - 0
     - +0.107 (sign-off)
     - 0
     - 0 (kit deck)
     - 1,030,498
   * - r08
     - 7fe6c8b (layout a6b3ea4)
     - whole sign-off of the base from a clean checkout: SIGNOFF PASS; own checks and views pass;
       release run on b25b661: SIGNOFF PASS
     - +1.378 (sign-off)
     - 0
     - +0.107 (sign-off)
     - 0
     - 0 (kit deck)
     - 1,030,498
   * - r09
     - 979da65
     - ECO 1 on the routed base; frozen and equivalence checks pass, no instance moved
     - +1.323 (flow)
     - 0
     - +0.131 (flow)
     -
     - 0 (router)
     -
   * - r10
     - 979da65 (figures), 4b5843d (release run)
     - ECO 2 on ECO 1; the ECO revision's recorded groups, release run (SIGNOFF PASS), own
       checks and views pass
     - +1.013 (sign-off)
     - 0
     - +0.107 (sign-off)
     -
     - 0 (router)
     - 1,033,880
   * - r11
     - 0e8924c (first layout), 0bf241c (trial a6)
     - 100 MHz grade: budget on the base at 10 ns (bank read -0.050); first layout to GDS, sign-off
       stopped in DRC, own clock check FAIL (skew 0.761); five clock tree trials
     - +0.185 (first layout, sign-off parasitics)
     - 0
     - +0.125
     - 1 (over the adjusted capacity, free tracks)
     - 0 (router)
     - 924,453 (placed, first layout)
   * - r12
     - 0e8924c
     - release 1.0.1: ``make signoff`` from a clean checkout, base and ECO revision SIGNOFF PASS,
       own checks and views of both pass, files unchanged at the end
     - +1.378 / +1.013
     - 0
     - +0.107 / +0.107
     -
     - 0 (router)
     - 1,030,498 / 1,033,883
   * - r13
     - 0bf241c (own checks), 1b8992d (sign-off)
     - 100 MHz grade: LEF comparison failed on 181 pins, fixed by the base's pin places; sign-off
       stopped after one SRAM input over its slew limit (0.633 ns against 0.5952 ns)
     - +0.268
     - 0
     - +0.126
     - 1 (over the adjusted capacity, free tracks)
     - 0 (router)
     -
   * - r14
     - 9f88b9c
     - 100 MHz grade: whole sign-off, every check passed but the record (no row yet); the --record
       run on the same clone SIGNOFF PASS; own checks pass
     - +0.268 (sign-off)
     - 0
     - +0.126 (sign-off)
     - 1 (over the adjusted capacity, free tracks)
     - 0 (router), DRC clean
     - 1,032,300

   * - r15
     - 66bcbd1
     - 100 MHz grade: release run from a clean clone, SIGNOFF PASS (30 passed, record compared);
       its layout is r14's byte for byte
     - +0.268 (sign-off)
     - 0
     - +0.126 (sign-off)
     - 1 (over the adjusted capacity, free tracks)
     - 0 (router), DRC clean
     - 1,032,300
   * - r16
     - 146801f
     - compact derivative: first layout, no change needed at placement or global route; --record
       sign-off SIGNOFF PASS (29 passed); flow and sign-off parasitics within 5 ps; own checks pass
     - +1.307 (sign-off)
     - 0
     - +0.138 (sign-off)
     - 0
     - 0 (router), DRC clean
     - 1,050,390

   * - r17
     - e84a8a0
     - release 1.2: ``make signoff --release`` of all four from a clean clone in 93 minutes, four
       SIGNOFF PASS, every own check passes, released layouts unchanged, views of all four
     - +1.378 / +1.013 / +0.268 / +1.307
     - 0
     - +0.107 / +0.107 / +0.126 / +0.138
     -
     - DRC clean (release runs)
     -
   * - r18
     - dd93142
     - the flow's power of r16's compact layout at placement, clock tree and routing: 47.74 mW
       simulated and 55.88 mW with register clock pins at full rate, against sign-off's 55.51 mW
     -
     -
     -
     -
     -
     -
   * - r19
     - b868395
     - low-power derivative: layout-only study at the clock tree (about 50.9 mW projected), first
       layout with the RTL measures; --record sign-off SIGNOFF PASS (29 passed), 44.33 mW
     - +1.352 (sign-off)
     - 0
     - +0.141 (sign-off)
     - 1 (over the adjusted capacity, free tracks)
     - 0 (router), DRC clean
     - 1,020,861
   * - r20
     - a14a664
     - release 1.3: ``make signoff --release`` of all five from a clean clone; five SIGNOFF PASS,
       then a stop in the low-power own checks at the clock check's kept case (a script fault,
       fixed in 0b23204; the remaining targets then passed in the same build)
     - +1.378 / +1.013 / +0.268 / +1.307 / +1.352
     - 0
     - +0.107 / +0.107 / +0.126 / +0.138 / +0.141
     -
     - DRC clean (release runs)
     -
   * - r21
     - 0b23204
     - release 1.3: ``make signoff --release`` of all five from a clean clone in 126 minutes,
       exit 0: five SIGNOFF PASS, every own check, the equivalence chain and its failing case,
       released layouts unchanged
     - +1.378 / +1.013 / +0.268 / +1.307 / +1.352
     - 0
     - +0.107 / +0.107 / +0.126 / +0.138 / +0.141
     -
     - DRC clean (release runs)
     -
   * - r22
     - df37d58
     - spare-cell revision: 475 spares and 150 tie cells in ECO 2's routed layout, nothing moved;
       --record sign-off SIGNOFF PASS (30 passed, the kit's extra DRC rules included)
     - +1.040 (sign-off)
     - 0
     - +0.107 (sign-off)
     -
     - 0 (router), DRC clean
     -
   * - r23
     - bd73d28
     - ECO 3 in metal alone, the grants copied whole onto spares; --record sign-off SIGNOFF FAIL
       (slack, and 2 slew and 3 load misses; the other 28 checks pass)
     - -1.271 (sign-off)
     - -69.07
     - +0.089 (sign-off)
     -
     - 0 (router), DRC clean
     -
   * - r24
     - 9a2c396
     - ECO 3 rectified at each arbiter's reserved term; --record sign-off SIGNOFF PASS (30 passed, the kit's extra DRC rules included)
     - +0.540 (sign-off)
     - 0
     - +0.098 (sign-off)
     -
     - 0 (router), DRC clean
     -
   * - r25
     - 9a2c396
     - spare-cell revision: --release sign-off SIGNOFF PASS (31 passed, record compared; the
       kit's extra DRC rules left out above 10,000 cells, as for every release run)
     - +1.040 (sign-off)
     - 0
     - +0.107 (sign-off)
     -
     - DRC clean (release run)
     -
   * - r26
     - 051b425
     - release 1.4: ``make signoff --release`` of all seven from a clean clone in 186 minutes,
       exit 0: seven SIGNOFF PASS, own checks, views, the equivalence chain and its failing cases,
       released layouts unchanged
     - +1.378 / +1.013 / +0.268 / +1.307 / +1.352 / +1.040 / +0.540
     - 0
     - +0.107 / +0.107 / +0.126 / +0.138 / +0.141 / +0.107 / +0.098
     -
     - DRC clean (release runs)
     -
   * - r27
     - 88b745c
     - ``make signoff`` with the default bars from a clean clone, the runs started as the memory
       allows: base, ECO revision, grade and low-power derivative SIGNOFF PASS with the kit's
       extra DRC rules; stopped after 4 h 20 min, before the other three (needs about 8.5 h here)
     - +1.378 / +1.013 / +0.268 / +1.352
     - 0
     - +0.107 / +0.107 / +0.126 / +0.141
     -
     - DRC clean, extra rules included
     -
   * - r28
     - a8706e9
     - release 1.5: the core reset mend (new runs of five, the mend in metal on release 1.4's
       spare-cell and ECO 3 layouts), the clock check at 5% OCV; record runs and release runs of
       all seven, SIGNOFF PASS; own checks, views, equivalence chain. ECO 3 in metal on the new
       spare-cell layout missed setup (-3.139 ns) and was not taken
     - +1.353 / +0.756 / +0.214 / +1.262 / +1.331 / +1.040 / +0.540
     - 0
     - +0.124 / +0.118 / +0.092 / +0.140 / +0.138 / +0.107 / +0.098
     - one Metal2 edge over its adjusted capacity with free tracks (base)
     - DRC clean (release runs)
     -
   * - r29
     - 52e795b
     - ``make signoff`` with the release bars from a clean clone in 358 minutes, exit 0: ECO 3's
       netlist now made by the build; seven SIGNOFF PASS, own checks, views, equivalence chain,
       layouts byte for byte as release 1.5 lists them
     - +1.353 / +0.756 / +0.214 / +1.262 / +1.331 / +1.040 / +0.540
     - 0
     - +0.124 / +0.118 / +0.092 / +0.140 / +0.138 / +0.107 / +0.098
     -
     - DRC clean (release runs)
     -

runs/signoff.csv holds the recorded figures of all seven implementations of release 1.5 (r28),
which the sign-off command compares with each later run and which its release runs require.
