# Spare cells of the ECO revision (flow/spares.tcl, tools/synth_spares.tcl): the kinds, each cluster's mix (kind and count),
# and the clusters of each region; a metal-only change is synthesized with these kinds alone, and the
# tie cells and the plain flop that the scan swap turns into the spare flop
set spare_kinds {
  sg13g2_inv_1 sg13g2_buf_4 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nand3_1 sg13g2_nor3_1 sg13g2_a21oi_1
  sg13g2_o21ai_1 sg13g2_a22oi_1 sg13g2_xnor2_1 sg13g2_sdfrbpq_1
}
set spare_synthesis_cells [concat [lsearch -all -inline -not $spare_kinds sg13g2_sdfrbpq_1] \
  sg13g2_dfrbpq_1 sg13g2_tiehi sg13g2_tielo]
set spare_mix {
  sg13g2_inv_1 4 sg13g2_buf_4 3 sg13g2_nand2_1 3 sg13g2_nor2_1 4 sg13g2_nand3_1 3 sg13g2_nor3_1 2
  sg13g2_a21oi_1 2 sg13g2_o21ai_1 2 sg13g2_a22oi_1 2 sg13g2_xnor2_1 1 sg13g2_sdfrbpq_1 3
  sg13g2_dlygate4sd3_1 1 sg13g2_antennanp 2
}
set spare_clusters {column0 1 column1 1 column2 2 column3 3 west 1 east 5 ring 1}
set spare_extra {
  column2 {sg13g2_o21ai_1 3}
  east {sg13g2_a22oi_1 2 sg13g2_buf_4 10 sg13g2_inv_1 7 sg13g2_nand2_1 2}
  ring {sg13g2_a22oi_1 2 sg13g2_inv_1 1}
}
set spare_ring_margin 30.0
set spare_tie_fanout 8
