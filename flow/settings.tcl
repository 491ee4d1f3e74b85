set design pdc_slice
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# libraries: the platform's cells and LEFs, as sign-off takes them. The platform's copy of the bank's
# Liberty gives A_DOUT a capacitance limit of 6.4e-14 pF, a unit slip of the kit's 0.064 pF, so the
# macros' Liberty is always the kit's.
proc macro_lef {name} {
  set own $::platform/lef/$name.lef
  expr {[file exists $own] ? $own : "$::kit/sg13g2_sram/lef/$name.lef"}
}
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set bank_master RM_IHPSG13_1P_2048x64_c2_bm_bist
set palette_master RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_masters [list $bank_master $palette_master]
set macro_lefs [lmap master $macro_masters { macro_lef $master }]
set slow_libs [concat $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  [lmap master $macro_masters { string cat $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib }]]
set fast_libs [concat $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  [lmap master $macro_masters { string cat $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib }]]
set rc_script $platform/setRC.tcl

# synthesis
set lanes 8
set threads 4
# Flops with a Q_N pin, scan flops and the second drive strength are barred, so that every flop is
# sg13g2_dfrbpq_1 and the scan swap keeps its pins. Latches and the free clock gate are never inferred.
set dont_use {
  sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set unit_period 11.428
# a derivative may set the RTL's LOW_POWER parameter
set low_power 0
set func_sdc constraints/pdc_slice_func.sdc
set shift_sdc constraints/pdc_slice_shift.sdc

# hierarchy, by name in the flat netlist
set store_instance u_store
set bank_name_pattern {u_chan\\?\[(\d)\\?\]\.u_bank(\d)\.}
set palette_name_pattern {g_palette\\?\[(\d)\\?\]\.u_palette\.}
set sync_first_stage_pattern {*.stage1_q*}

# kept nets
set kept_net_patterns {*.sat_any *.grant_increment *.grant_readout *.grant_sweep}

# floorplan outline
set utilization 0.46
set aspect 1.5
# The outline and the channel that the floorplan stage computed from the netlist of the RTL freeze
# (specification, Floorplan and clocking), held: the core reset mend changed the synthesized cell
# area after the freeze, and the implementations keep the frozen outline and pins.
set fixed_core_size {3986.40 2661.12}
set fixed_channel_height 363.0
set site CoreSite
set site_width 0.48
set row_height 3.78
set margin_x 20.16
set margin_y 22.68

# bank block: the west margin holds the increment port beside its pins and the clock trunk from the
# southwest corner; the gaps between columns are keep-out alone, routing only
set west_margin 100.8
set column_gap 20.16
set side_keepout 10.08
set pin_keepout 5.04
set channel_density 0.5
# room at each bank's pin edge beyond its pin and capture flops: two delay cells on each of its 78
# input pins for hold, and a tie cell on each of its 208 tied pins, at 16.3 and 5.4 um2
set pin_band_area_per_bank [expr {78 * 2 * 16.3 + 208 * 5.4}]

# palettes at the east end; the gap in front of an outer palette holds its pin and capture flops
set palette_gap 37.8
set east_logic_min 150.0
set north_room 60.0

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_spacing_tracks 3
set corner_pin_offset 30.0

# power grid
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set macro_strap_width 2.0
set macro_strap_spacing 2.0
set macro_strap_pitch 50.4
set macro_strap_offset 10.0

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set top_signal_layer Metal5

# scan
set scan_master sg13g2_sdfrbpq_1
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set flop_masters {sg13g2_dfrbpq_1}
set core_chains 8
set ring_chains 1

# placement: repair may size scan flops up, and uses delay cells for hold
set layout_dont_use {
  sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1
  sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set place_density 0.55
set timing_driven 1
set wns_goal -0.57

# clock tree: each bank's and palette's tap is held back until its pins come this far before their
# earliest capture flop (flow/cts.tcl); a grade may give the flops that capture the banks' read data
# taps of their own
set sram_lead 0.3
set palette_lead 0.3
set capture_taps 0
# a grade may trim the capture, bank and palette taps by sizing (flow/cts.tcl)
set trim_taps 0
# a derivative may size each bank and palette tap to come nearest its target from below (flow/cts.tcl)
set trim_macro_taps_below 0
# the taps are held in place, so they are sized no larger than they were made (sg13g2_buf_8)
set trim_tap_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set trim_pad_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set macro_skew_budget 10.0
# the taps are balanced to the latest lane tap, or to this arrival (ns, slow) where it is later
set tap_goal_floor 0.0
# the buffer of each clock tap (flow/cts.tcl)
set clock_tap_master sg13g2_buf_8
# buffers of the leaf trees under the taps and behind the clock gates
set leaf_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# a derivative may be held to another's mean register arrival of clk (func, slow) by the own clock check
set clock_mean_reference ""
set clock_mean_tolerance 0.1
# a derivative may size leaf buffers down to this slew at their sinks (flow/cts.tcl); 0 turns it off
set leaf_slew_limit 0
# a grade may feed each bank tap from its channel's capture tap input (flow/cts.tcl)
set share_capture_path 0
# a grade may set the flops on the banks' A_DOUT nets in front of their pins (flow/place.tcl)
set capture_at_pins 0
# every signal pin from a file of place_pin commands (flow/pins.tcl): the base's pins as frozen,
# from its abstract of release 1.0.1 (generated file; the grade takes the same). The pin placer, left
# to itself, put 172 pins of the mended RTL's base elsewhere on their edges.
set fixed_pins flow/grade_100mhz_pins.tcl

# routing: any overflow of global route stops the stage, unless a grade allows edges over the
# adjusted capacity that still have free tracks
set allow_overflow_with_free_tracks 0
# a grade may buffer SRAM inputs whose slew at the kit's RC comes near the SRAMs' limit
# (flow/macro_slew.tcl, after the route stage's rounds); 0 turns the round off
set macro_slew_margin 0
set macro_slew_limit 0.5952
set macro_slew_buffer sg13g2_buf_4
set kit_rc_rules $kit/../libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# The flow's own extraction for timing uses the platform's rules and the cut resistances of the
# platform's LEF, nominal at both corners (the released layouts were closed on it). A derivative may
# extract as sign-off does (flow/kit_rc.tcl and extract_for_timing in flow/backend_load.tcl).
set kit_parasitics 0

# A derivative reads its own settings after these (flow/grade_100mhz.tcl, flow/compact.tcl), where
# it names its constraints and every setting that differs from the base's.
if {[info exists ::env(VARIANT_SETTINGS)] && $::env(VARIANT_SETTINGS) ne ""} {
  source $::env(VARIANT_SETTINGS)
}

