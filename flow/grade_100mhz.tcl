# the core clock at 10.0 ns; the shift mode is the base's
set func_sdc constraints/100mhz/pdc_slice_func.sdc
set unit_period 10.0

# The base's outline and channel (its floorplan report), whatever this grade's netlist adds up to,
# so that the grade takes the same place in the chip and the same pins.
set fixed_core_size {3986.40 2661.12}
set fixed_channel_height 363.0
# The pin placer orders the pins of each edge by the netlist, which differs from the base's, so the
# first layout's pins moved (the LEF comparison with the base failed on 181 pins, run r13): every
# signal pin is placed where the base's abstract has it.
set fixed_pins flow/grade_100mhz_pins.tcl

# The bank read is the wall at 10 ns (the specification's 100 MHz grade section): the banks' clock
# taps are asked to lead the flops that capture their read data by 0.6 ns instead of the base's
# 0.3 ns, and those flops hang off taps of their own, timed to the latest lane tap, so that the lead
# does not widen the skew. The skew budget below bounds the lead: no bank is placed more than 0.55 ns
# before the latest lane tap, so the lead that results is 0.55 to 0.56 ns at sign-off's parasitics
# (runs r13 and r14), as the specification states. The palettes' read (5.1 ns) needs no more than
# the base's 0.3 ns, which keeps them from being the earliest sinks.
set capture_taps 1
set sram_lead 0.6
set palette_lead 0.3
# Pads of sg13g2_buf_4 left each bank up to a whole pad (0.13 ns at sign-off) before its target,
# and the skew carried it: 0.761 ns in the own check of the first layout (run r11). The taps are
# trimmed by sizing, and the banks kept no earlier than 0.55 ns before the goal at the clock tree's
# estimate; the kit's parasitics widened that by about 0.06 to 0.11 ns in the trial layouts.
set trim_taps 1
set macro_skew_budget 0.55
# The banks take their clock behind the capture taps' pads, so that the derates act on the two
# sides' own paths alone (the bank read path's clock reconvergence credit was 0.106 ns of about
# 0.24 ns of derate in the first layout).
set share_capture_path 1

# The flops that capture the banks' read data were placed about 100 um from their pins behind two
# inverters that repair added (0.13 ns of the bank read path in the first layout): they are set in
# front of their pins.
set capture_at_pins 1

# placement's timing goal, 5% of the period
set wns_goal -0.5

# Global route of this grade leaves one Metal2 edge one track over its adjusted capacity at the
# southeast corner of palette 0, where the router states that free tracks remain; detailed routing
# and its markers judge it (run record r11).
set allow_overflow_with_free_tracks 1

# Sign-off of the first layout with the base's pins (run r13) found palette 3's A_DIN[19] at
# 0.633 ns of slew against 0.5952 ns: a delay cell drove 0.07 pF of wire, which the flow's own
# extraction (the platform's cut resistances, nominal capacitance) had under the limit. SRAM inputs
# within 10% of the limit at the kit's RC get a buffer beside the pin.
set macro_slew_margin 0.10
