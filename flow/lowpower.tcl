# the compact derivative's outline, pins, grid and parasitics
source flow/compact.tcl

# palette words reused and bank pin registers gated in the RTL
set low_power 1

# Leaf buffers sized down after the tree is built: the tree builder gives clusters of a few
# registers a buf_16 (0.080 pJ a transition against 0.020 pJ for buf_4), whatever its buffer list.
set leaf_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_slew_limit 0.15
