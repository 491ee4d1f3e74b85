r26: make signoff of all seven with the release bars, from a clean checkout
===========================================================================

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release`` ran in a clean clone of 051b425 beside the
lock, with an empty environment but for ``PATH`` and an empty ``HOME`` (``env -i``), from 19:02 to
22:08 (186 minutes). It ended with exit 0. It is the first run of the target with all
seven implementations. The release bars leave out the kit's extra DRC rules above 10,000 cells
(the command says so in each run); each layout's record run passed them (r12, r14, r16, r19, r22,
r24). ``make signoff`` with the default bars has not run (README, section Status).

.. list-table::
   :header-rows: 1

   * - step
     - result
     - ended
   * - build of all seven from synthesis, ECO 3 through its rectification
     - every stage ran; ECO 3's DEF, netlist and GDS byte for byte those of run r24
     - 19:19
   * - pdc_slice (base), pdc_slice_eco (ECO 2); ECO 1's frozen figures
     - SIGNOFF PASS, 30 passed; SIGNOFF PASS, 31 passed; frozen pass
     - 19:43
   * - pdc_slice_compact, pdc_slice_100mhz (grade)
     - SIGNOFF PASS, 30 passed; SIGNOFF PASS, 30 passed
     - 20:04
   * - pdc_slice_lowpower
     - SIGNOFF PASS, 30 passed
     - 20:22
   * - pdc_slice_spares, pdc_slice_eco3
     - SIGNOFF PASS, 31 passed; SIGNOFF PASS, 31 passed (ECO 3's release run, its record of r24
       compared, 25 of 25 figures)
     - 20:45
   * - own checks of all seven, the views of all seven, the spare plan
     - pass, every kept case failing as it must; seven scan shift and seven clock checks pass; the
       ECO 1, ECO 2, spare-cell and ECO 3 stages ran again under the views' make (byte for byte
       the same files, shown at the end)
     - 22:04
   * - ECO 3's reset proof and write-cycle proof, each with its kept case
     - proven; kept cases fail as they must
     - 22:06
   * - equivalence chain and its failing cases
     - 13 proofs EQUIVALENT (exit 0), the weight-product cases refused (NOT-EQUIVALENT, exit 1, and
       the ECO 3 case)
     - 22:08
   * - files the sign-off runs read; released layouts
     - unchanged; releases 1.0.1 (12 files), 1.1, 1.2, 1.3 (4 each) and 1.4 (9) byte for byte
     - 22:08

Chain figures::

  base      rtl_placed   EQUIVALENT (exit 0)   9.2 to 11.5 s (four implementations)
            placed_routed EQUIVALENT (exit 0)  1.2 to 1.8 s, 8,918 or 8,938 registers paired
  ECO       rtl_synth    EQUIVALENT (exit 0)   8.8 s   synth_routed  EQUIVALENT (exit 0) 3.1 s
  spares    eco2_spares  EQUIVALENT (exit 0)   1.0 s, 8,930 registers paired
  ECO 3     rtl_synth_eco3 EQUIVALENT (exit 0) 9.1 s   synth_routed_eco3 EQUIVALENT (exit 0) 5.7 s,
            8,936 registers paired

The sign-off figures equal those of the record runs (r12, r14, r16, r19, r22, r24), which each
release run compared. All 93 view hashes that doc/integration.rst documents for the seven equal this
run's ``SHA256SUMS``.

