r28: release 1.5, the core reset mend of the ring bridge in all seven, clocks judged at 5% OCV
===============================================================================================

The ring bridge acknowledged accesses that a core reset had met: its state machine and ack were
reset by ``sram_rst_n``, two ``clk`` edges after ``rst_n``, while the configuration registers and
the palette read register clear at once, so in those two edges the bridge could finish an access
from the cleared source and raise ack, and the ring side replied not refused with data never read.
Commit 16e21ca puts ack in a flop of its own with an asynchronous clear from the synchronized core
reset. The own clock check judged insertion and skew midway between the early and late arrivals,
where the 5% derates cancel; commit 80d7118 judges the latest late arrival and the spread of the
late and of the early arrivals. Everything here ran on main, from 15:33 to 19:45 on 27 December.

What ran
--------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - the specification's locked bench, run ``reset_palette`` (a minimum-length core reset swept
       over each ``clk`` cycle of 60 ring reads)
     - on the previous RTL: BENCH FAIL, ``read of 0011 met by a core reset 12 cycles after its last
       byte answered 000000f0, not refused, holding 000000b7``; on the mended RTL: 16 of 16 runs
       pass (``signoff run signoff/pdc_slice.toml --only bench``)
   * - the clock check's kept cases (``make check-clock-bad``)
     - both fail as they must: the spread case (1.299 ns late spread) and the new late case, a chain
       of 25 buffers at 2.884 ns midway and 3.031 ns late (2.963 and 3.114 ns with the derivatives'
       RC script; with 26 buffers that script put the midway arrival at 3.060 ns, and the compact's
       own checks refused the case for that reason, so it was shortened, 4665155); constraints
       without the derates make the check fail with no row (run by hand)
   * - first build of the mended base
     - sign-off's electrical check failed: an inverter pair that synthesis left on ``scan_mode``
       drove nine pins across the die at 3.623 ns against Liberty's 2.507 ns; the placement stage's
       repair had not seen it under the case analysis. Commit 9110d00 repairs those nets with the
       case analysis lifted; electrical then passed (19 of 19)
   * - outline and pins
     - the floorplan computed the outline from the mended netlist's cell area and came out at
       4,026.24 x 2,702.70 um; commit afad703 holds the frozen outline and channel
       (4,026.72 x 2,706.48 um, channel 363.0 um), as the grade did. In that outline the pin placer
       put 172 of the base's pins elsewhere on their edges, which the grade's LEF comparison against
       the base refused (own checks on the first release runs); commit 2a58234 places the base's
       pins from its release 1.0.1 abstract, as the grade does, and the base's and ECO revision's
       record and release runs were made again on that layout. The LEF comparisons of the grade,
       the ECO, spare-cell and ECO 3 revisions against the base, and of the compact against it by
       the north-edge rule, then pass
   * - the compact's clock tree, buf_8 taps
     - taps' goal 2.887 ns at the clock-tree stage, set by the east tap (1,938 sinks, 1,608 behind
       clock gates); its latest late arrival at that stage 3.030 ns, over the limit
   * - the compact's clock tree, buf_16 taps (commit afad703; the low-power derivative follows)
     - goal 2.678 ns, skew 0.627 ns at the clock-tree stage (flow estimate); on sign-off's
       parasitics the late arrivals spread by 0.717 ns (own check, FAIL), the palette tap 0.15 ns
       short of its target
   * - the bank and palette taps sized to come nearest their targets from below (89a1dd1)
     - skew 0.550 ns at the clock-tree stage; own check below
   * - ECO 3 in metal alone on the spare-cell revision of the mended RTL (rectification with a
       copy of the shared reserved-term gate, since reverted in 0ff8019)
     - router and antenna clean, but setup WNS -3.139 ns (TNS -379 ns) and 22 slew and load misses
       on the stage's extraction as sign-off extracts: RESERVE's flop at the east end reaches arbiter
       0 through four repeaters and the decode, into a grant path that the new placement made long;
       the spare clusters stand where release 1.4's layout needed them. Not taken
   * - release 1.4's spare-cell and ECO 3 layouts, rebuilt from a618e31 (``git archive`` into
       ``build/release_1.4`` and its ``make gds eco1 eco2 spares eco3``, by hand here as the rule
       ``release-1.4-revisions`` does it)
     - 9 of 9 files as listed in runs/release_1.4.sha256
   * - the mend in metal on both (``make spares eco3``, flow/mend_ack.tcl)
     - below
   * - sign-off of all seven
     - below

The mend in metal (``build/eco/spares/reports``; ECO 3's reads the same but for its name)::

  spares: u_ring_bridge.ack_q$_DFFE_PP_/RESET_B from net1779 (u_ring_bridge.ack_q$_DFFE_PP__1788)
    to net8842 of the core reset (root _00854_, driven by _32784_; 1382 nets in its tree),
    38.8 um from the nearest clear pin on it
  spares: net1779, now without a load, removed; u_ring_bridge.ack_q$_DFFE_PP__1788 stays
    unconnected at its output
  spares: instances added 0, removed 0, moved 0, resized 0
  spares: 54260 nets held as special wires (904804 shapes), 1 nets to route
  spares: router markers on touched nets 0, on held wires alone 519
  spares, detailed route, extracted as sign-off extracts: setup WNS 0.889 ns (slow); hold WNS
    0.111 ns (fast)
  eco3, detailed route, extracted as sign-off extracts: setup WNS 0.547 ns (slow); hold WNS
    0.102 ns (fast)
  spares: slew and load misses 0, fanout misses 0; router violations 0, antenna violations 0

The first choice of branch was the nearest clear pin's net, which then drove nine loads against
the kit's fanout limit of 8 (the stage's own count); the stage now takes the nearest branch with
room for one more load. The first mended layouts dropped the tie cell's net, and the spare-cell
revision's release run then counted the unconnected tie cell as removed (goal cells_removed 1
against 0, SIGNOFF FAIL); the cell now keeps its net, with no load and no wire (a8706e9), and both
revisions were signed off again on that layout.

Sign-off
--------

Each configuration had a record run, ``signoff run CONFIG --record --only lock,bench,size,placement,routing,power,slack,sdc,constrained,exceptions,goals -j 5 --out build/signoff/rec_NAME``, which renewed its rows of runs/signoff.csv (the goals check of the three revisions reported ``cells_moved`` unmeasured there, since the frozen check gives it, and that run ended SIGNOFF FAIL on that item alone), then ``signoff run CONFIG --release -j 5``, which ran every check with its record compared. At most two release runs ran at a time, beside the builds, the own checks and CI. The record runs of the spare-cell and ECO 3 revisions ran on their first mended layouts, before a8706e9 kept the tie cell's net; the release runs below ran on the final layouts and compared them with that record (every figure within its 2%). The base and the ECO revision were recorded and released again on the layout with the frozen pins (their first release runs, on the earlier pins, had also passed).

.. list-table::
   :header-rows: 1

   * - implementation
     - release run
     - setup (slow), hold
     - power, IR drop
     - sign-off clock figures: latency, port skew
   * - base
     - SIGNOFF PASS pdc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
     - +1.353 ns, +0.124 ns
     - 55.12 mW, 0.077%
     - 2.527 ns, 0.148 ns
   * - ECO revision
     - SIGNOFF PASS pdc_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
     - +0.756 ns, +0.118 ns
     - 55.41 mW, 0.077%
     - 2.531 ns, 0.150 ns
   * - 100 MHz grade
     - SIGNOFF PASS pdc_slice_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
     - +0.214 ns, +0.092 ns
     - 60.85 mW, 0.091%
     - 2.718 ns, 0.199 ns
   * - compact derivative
     - SIGNOFF PASS pdc_slice_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
     - +1.262 ns, +0.140 ns
     - 54.25 mW, 0.064%
     - 2.498 ns, 0.104 ns
   * - low-power derivative
     - SIGNOFF PASS pdc_slice_lowpower: 30 passed; not applicable: frozen, rebuilt, levels, faults
     - +1.331 ns, +0.138 ns
     - 43.95 mW, 0.064%
     - 2.531 ns, 0.166 ns
   * - spare-cell revision
     - SIGNOFF PASS pdc_slice_spares: 31 passed; not applicable: rebuilt, levels, faults
     - +1.040 ns, +0.107 ns
     - 54.92 mW, 0.138%
     - 2.601 ns, 0.164 ns
   * - ECO 3 revision
     - SIGNOFF PASS pdc_slice_eco3: 31 passed; not applicable: rebuilt, levels, faults
     - +0.540 ns, +0.098 ns
     - 54.98 mW, 0.138%
     - 2.601 ns, 0.165 ns

Release run of the base (``build/signoff/pdc_slice``, excerpt)::

  PASS  crossings    7 of 7 items passed, 161 s
  PASS  equiv        6 of 6 items passed, 386 s
  PASS  bench        16 of 16 items passed, 720 s
  PASS  electrical   19 of 19 items passed, 806 s
  PASS  slack        39 of 39 items passed, 816 s
  PASS  power        4 of 4 items passed, 848 s
  PASS  clocks       16 of 16 items passed, 913 s
  PASS  gatesim      24 of 24 items passed, 1300 s
  PASS  lvs          11 of 11 items passed, 1444 s
  PASS  ir           2 of 2 items passed, 1462 s
  PASS  rtl          7 of 7 items passed, 1543 s
  PASS  drc          3 of 3 items passed, 1820 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS pdc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release run of the spare-cell revision (``build/signoff/pdc_slice_spares``, excerpt)::

  PASS  bench        16 of 16 items passed, 227 s
  PASS  frozen       8 of 8 items passed, 299 s
  PASS  electrical   19 of 19 items passed, 477 s
  PASS  slack        39 of 39 items passed, 487 s
  PASS  drc          3 of 3 items passed, 1530 s
  PASS  lvs          11 of 11 items passed, 1846 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pdc_slice_spares: 31 passed; not applicable: rebuilt, levels, faults

Own checks
----------

``make own-checks`` (base, after ``signoff-spef``), ``own-checks-eco``, ``own-checks-grade``,
``own-checks-compact``, ``own-checks-lowpower``, ``own-checks-spares`` and ``own-checks-eco3``,
each on its release run's parasitics, ran one after another on main and ended with exit 0: scan
shift through every chain, unknowns after reset, the clock check at 5% OCV with both kept cases,
outline, TopMetal2, the ring pair, the SRAM pin rule with its random start, the LEF comparisons
(the grade, the compact by the north-edge rule, the low-power derivative against the compact,
each with its kept cases), the views' SPEF cases, the low-power derivative's mean rule and
differential test, and the revisions' frozen extras against their starts. The first run of the
grade's and the compact's own checks failed (the grade's LEF comparison, 172 pins moved, and the
compact's late kept case, above); those ran again after the fixes. Clock figures (func and shift
alike; the integration notes give every corner)::

  implementation        latest late  late spread  early spread   bound  register mean (slow)
  base                        2.797        0.690         0.624   0.891     2.527   pass
  ECO revision                2.801        0.693         0.627   0.893     2.531   pass
  100 MHz grade               2.974        0.698         0.632   0.915     2.718   pass
  compact                     2.760        0.649         0.587   0.850     2.498   pass
  low-power                   2.799        0.497         0.449   0.716     2.531   pass (mean rule pass)
  spare-cell                  2.858        0.632         0.572   0.844     2.601   pass
  ECO 3                       2.858        0.631         0.571   0.843     2.601   pass

Equivalence chain and views
---------------------------

``make equivalence-chain-all equivalence-chain-bad equivalence-chain-eco3-bad`` on the final
layouts, exit 0::

  base          rtl_placed           EQUIVALENT (exit 0) 9.8 s, registers free
  base          placed_routed        EQUIVALENT (exit 0) 1.3 s, registers 8918 paired
  grade         rtl_placed           EQUIVALENT (exit 0) 11.7 s, registers free
  grade         placed_routed        EQUIVALENT (exit 0) 3.2 s, registers 8918 paired
  compact       rtl_placed           EQUIVALENT (exit 0) 10.3 s, registers free
  compact       placed_routed        EQUIVALENT (exit 0) 1.4 s, registers 8918 paired
  lowpower      rtl_placed           EQUIVALENT (exit 0) 11.8 s, registers free
  lowpower      placed_routed        EQUIVALENT (exit 0) 1.5 s, registers 8938 paired
  ECO           rtl_synth            EQUIVALENT (exit 0) 10.6 s, registers free
  ECO           synth_routed         EQUIVALENT (exit 0) 3.1 s, registers 8930 paired
  spares, ECO 3 synth_routed_spares  EQUIVALENT (exit 0) 3.4 s, registers 8930 paired
  spares, ECO 3 rtl_synth_eco3       EQUIVALENT (exit 0) 11.9 s, registers free
  spares, ECO 3 synth_routed_eco3    EQUIVALENT (exit 0) 4.9 s, registers 8936 paired

``make equivalence-eco3-reset equivalence-eco3-reset-bad check-eco3-write-cycle
check-eco3-write-cycle-bad``: proven, and both kept cases refused. ECO 1's frozen figures
(``signoff run signoff/pdc_slice_eco1.toml --only frozen``): pass, 0 instances moved. ``make
views`` of all seven; each views check found its DEF, netlist and GDS byte for byte the files that
its configuration names, and the sha256 of every view is in doc/integration.rst. runs/release_1.5.sha256
lists the 29 files that the seven configurations name (29 of 29 as listed on main).

CI
--

``bash .ci/run`` in clean clones with an empty environment (``env -i``, empty ``HOME``): 14 of 14
steps passed on 4484f58 in 23 min 15 s and on 4665155 (the frozen pins and the late kept case) in
24 min 21 s, each beside the sign-off runs, and on 51eaee4 (the record and documents of this run)
in 22 min 15 s.

Not run
-------

- No run of the release 1.5 layouts with the kit's extra DRC rules (the default bars), and no
  ``make signoff`` as one target from a clean checkout: its parts ran on main one by one as
  above (builds, record and release runs, own checks, views, chain, listing).
- The stages that made release 1.4's spare-cell and ECO 3 layouts ran in ``build/release_1.4`` at
  a618e31, started by hand with the commands of ``make release-1.4-revisions``.

