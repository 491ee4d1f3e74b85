r11: the 100 MHz grade's budget, its first layout, and the clock tree trials that followed
=========================================================================================

Budget: the base at 10 ns
-------------------------

The base's routed layout (final DEF of r08) was timed at 10.0 ns with its sign-off parasitics and
the grade's functional constraints, by ``scripts/macro_paths.tcl`` (sta, slow corner for setup,
fast corner for hold)::

  macro path                           setup ns    hold ns
  bank read data out                     -0.050      2.886
  bank address in                         8.104      0.162
  bank write data in                      7.993      0.163
  bank bit mask in                         none       none
  bank enables in                         7.434      0.153
  palette read data out                   2.062      1.596
  palette address in                      8.306      0.164
  palette write data in                   7.480      0.161
  palette bit mask in                      none       none
  palette enables in                      6.812      0.196
  bank capture flop onwards               2.199      0.130

(The bit masks are tied high, so no path reaches them; the script now prints ``tied`` there.) At 10 ns only the 400-odd
bank read paths into the capture flops fail, worst -0.050 ns, TNS -0.48 ns. The worst path: the
bank's clock pin at 2.218 ns, A_DOUT at 11.709 ns (9.491 ns access with derate), two inverters
0.128 ns, the capture flop's clock at 2.416 ns, uncertainty 0.340 ns, CRPR 0.043 ns, setup
0.329 ns. The specification's section 100 MHz grade derives the decision from this table.

First layout (commit 0e8924c, grade settings of ec0fab2)
--------------------------------------------------------

The base's stages with the grade's constraints, the base's outline and channel held, the capture
flops on taps of their own and the banks 0.5 ns ahead of them (palettes 0.3 ns). Placement
setup WNS -0.457 ns (ideal clocks, goal -0.50 ns); global route left one Metal2 edge one track
over its adjusted capacity at the southeast corner of palette 0, with free tracks left, which
the grade allows; detailed route 0 markers. Flow figures after finish: setup +0.148 ns, hold
+0.123 ns (fast), clk insertion 2.603 ns and skew 0.649 ns at the slow corner.

The whole sign-off (``signoff run signoff/pdc_slice_100mhz.toml -j 6``) passed 29 checks, lock
included, and was stopped in its DRC, after 26 minutes, to free memory for the release run of
r12 once the own clock check had failed; it has no verdict::

  PASS  slack        39 of 39 items passed, 437 s
  PASS  clocks       16 of 16 items passed, 591 s
  PASS  ir           2 of 2 items passed, 937 s
  PASS  gatesim      24 of 24 items passed, 1025 s
  PASS  lvs          11 of 11 items passed, 1036 s
  PASS  mutants      2 of 2 items passed, 1192 s

With that run's parasitics, the bank read path had +0.185 ns and hold +0.125 ns. The own clock
check (``make signoff-spef-grade own-checks-grade``) failed::

  mode   corner clock      sinks macros  earliest      mean    latest    skew  verdict
  func   slow  clk         8676     12     1.990     2.629     2.751   0.761  FAIL

The SRAM pins were the earliest sinks, 1.990 to 2.194 ns: the pads in front of the bank taps,
about 0.13 ns each, stop short of the target and left each bank up to a pad early, and the kit's
parasitics delayed the leaf trees by about 0.1 ns more than the clock tree's estimate while the
banks' short paths kept theirs. The capture flops sat about 100 um from their A_DOUT pins behind
two inverters (0.13 ns of the path).

.. image:: r11_grade_first_clock_tree.png
   :width: 480
   :alt: clock nets of the first 100 MHz layout: trunk along the channel, taps and leaf trees

Trials on the clock tree
------------------------

Each trial was judged on its routed layout with the views' extraction (the kit's rules and cut
resistances, capacitance x1.12 at the slow corner, as sign-off extracts): the own clock check and
``scripts/macro_paths.tcl`` on those SPEFs. Figures in ns; the trials' layouts were not kept.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - skew (own check)
     - latest sink
     - bank read setup
     - result
   * - a2
     - a pad of sg13g2_buf_1 to close the gap
     -
     -
     -
     - that pad is as slow as a sg13g2_buf_4 one; the clock tree stage stopped on setup (-0.010)
   * - a3
     - taps trimmed by sizing the tap and its nearest pad; banks within 0.58 of the goal
     - 0.648
     - 2.749
     - +0.099
     - skew met, setup thin
   * - a4
     - capture flops in front of their A_DOUT pins; bank taps fed behind the capture taps' pads
     - 0.663
     - 2.910
     - +0.278
     - the inverters gone; the goal was taken before the trunk lost the banks' load
   * - a5
     - goal taken again; banks within 0.55 of it
     - 0.657
     - 2.912
     - +0.230
     - the east tap came out above the goal
   * - a6
     - every lane tap trimmed at or below the goal, giving up a pad where sizing is not enough
     - 0.609
     - 2.862
     - +0.226
     - kept (commit 0bf241c); hold +0.122, all setup +0.226

a6's own checks (run r13) found its pins moved against the base's; the layout with the base's pins
is in runs r13 and r14.
