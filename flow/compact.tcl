# Outline: the base's width (core 3,986.40 um), and the height of the bank block alone. The bank
# strips and the channel stand where the base has them (south strip from the core's south edge,
# channel 363.66 um, north strip above it); the core ends on the first row boundary above the north
# strip (428 rows of 3.78 um, 1,617.84 um), so the die is 4,026.72 x 1,663.20 um. No room is kept
# north of the strips: the base's band there held the cells that now go to the east end and the
# west margin (the specification's compact derivative section).
set fixed_core_size {3986.40 1617.84}
set fixed_channel_height 363.0
set north_room 0.0

# Pins: every pin of the base's abstract; those of the north edge (the ring) at the same x, layer
# and size on the new north edge (generated file).
set fixed_pins flow/compact_pins.tcl

# Parasitics as sign-off takes them, in every stage: the kit's cut resistances, and each corner's
# capacitance scaled as sign-off scales it, in the estimates and in the extraction for timing.
set rc_script flow/kit_rc.tcl
set kit_parasitics 1

# Clock taps of buf_16: with buf_8 taps the east tap (1,938 sinks, most behind clock gates) set the
# taps' goal at 2.887 ns at the clock tree stage, 3.03 ns at the late 5% derate, over the insertion
# limit of 3.0 ns; buf_16 taps bring the goal to 2.678 ns.
set clock_tap_master sg13g2_buf_16
# With them the pads left the palette tap 0.15 ns short of its target, and the late arrivals spread
# by 0.717 ns over the 0.7 ns allowed (own clock check on sign-off's parasitics): the bank and
# palette taps are sized to come nearest their targets from below.
set trim_macro_taps_below 1

# the own outline check holds the derivative to the base's width, the area goal and no band
set outline_die_width 4026.72
set outline_area_max 7100000
