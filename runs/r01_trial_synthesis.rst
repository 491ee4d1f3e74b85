r01: first synthesis and the choice of LANES
============================================

The committed RTL (fb6bba0) was synthesized at the slow corner with both values of LANES, with
registers kept by name and polarity and the kept nets of the lanes and arbiters in place.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - standard-cell area (um2)
     - worst slack by the synthesis estimate (ns)
   * - 8
     - 38,155
     - 7,681
     - 668,751
     - -0.26
   * - 4
     - 31,326
     - 6,786
     - 568,919
     - -0.31

The plan sets LANES to the value whose count is nearer 32,000, which is 4 here. Four lanes cannot
meet the requirements' bound on the ECO revision's sweep (a full decay sweep within 16,384 cycles
plus the loop latency under continuous increments): with every fourth slot reserved and a word
taking two cycles the sweep needs about 32,768 cycles. 38,155 cells also lie well inside the
64,000-cell ceiling of the limits. LANES = 8 was therefore kept, and the design review records the
plan's rule as a fault.

The synthesis estimate's worst path ran from a sweep address register to a bank data pin
register. It was not acted on, since placement met setup with margin (run r02).

Not checked here: timing after placement (r02) and the cell count after the changes of r02, which
grew the design to 40,913 cells and 8,825 registers (the six-word readout buffers).
