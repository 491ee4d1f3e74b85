# the compact derivative's outline, pins, grid and parasitics
source flow/compact.tcl

# palette words reused and bank pin registers gated in the RTL
set low_power 1

# leaf trees of smaller buffers: buf_16 draws twice buf_8's internal energy a transition
set leaf_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
