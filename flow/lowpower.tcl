# the compact derivative's outline, pins, grid and parasitics
source flow/compact.tcl

# palette words reused and bank pin registers gated in the RTL
set low_power 1

# Leaf buffers sized down after the tree is built: the tree builder gives clusters of a few
# registers a buf_16 (0.080 pJ a transition against 0.020 pJ for buf_4), whatever its buffer list.
set leaf_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_slew_limit 0.15

# it stands in for the compact in a chip's spine, so its mean register arrival stays near the
# compact's (2.498 ns, func, slow corner, on sign-off's parasitics, run r28)
set clock_mean_reference 2.498
set clock_mean_tolerance 0.1
# the smaller leaves leave the latest lane tap earlier than the compact's (2.678 ns at the clock tree
# stage), so the taps are balanced to the compact's arrival
set tap_goal_floor 2.678

# global route leaves one Metal2 edge beside palette 2 a track over its adjusted capacity, with free
# tracks on it (the compact's tightest spot, at 114% there too); detailed routing takes it
set allow_overflow_with_free_tracks 1
