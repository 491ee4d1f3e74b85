source flow/backend_load.tcl

# Slew at the SRAM inputs, after the route stage and its fast-corner hold round (a grade's step,
# run when macro_slew_margin is above 0). The SRAMs' Liberty holds their inputs to 0.5952 ns, the
# last index of its tables. Sign-off extracts with the kit's cut resistances, ten times the
# platform's in the database, and times the slow corner at 1.12 times the capacitance, which the
# route stage's own extraction leaves out. So each SRAM data, address and enable input is measured
# on an extraction with the kit's cut resistances, its slew taken 1.12 times, and one that comes
# within macro_slew_margin of the limit gets a buffer beside the pin; its net is routed again.
read_db $build/route.odb
load_corners
set ::clock_tree_built 1
read_constraints $func_sdc
set_dont_use $layout_dont_use
set block [ord::get_db_block]
set started [clock seconds]
set summary [open $stage_reports/route_summary.txt a]
set_routing_layers -signal Metal1-$top_signal_layer -clock $clock_layers

proc risky_inputs {} {
  set tech [ord::get_db_tech]
  set platform_cuts {}
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    dict set platform_cuts $layer [[$tech findLayer $layer] getResistance]
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::kit_rc_rules -for_timing
  set risky {}
  set worst 0.0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      # the clock pins are the clock tree's, timed and balanced there
      if {[[$iterm getNet] getSigType] eq "CLOCK" || [string match *CLK [[$iterm getMTerm] getName]]} continue
      set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
      if {![string is double -strict $slew]} { stage_fail "no slew at [$inst getName]/[[$iterm getMTerm] getName]" }
      set scaled [expr {1.12 * $slew}]
      set worst [expr {max($worst, $scaled)}]
      if {$scaled > (1.0 - $::macro_slew_margin) * $::macro_slew_limit} { lappend risky $iterm }
    }
  }
  dict for {layer ohms} $platform_cuts { [$tech findLayer $layer] setResistance $ohms }
  return [list $risky $worst]
}

lassign [risky_inputs] risky worst
puts $summary [format "SRAM inputs within %d%% of the %.4f ns slew limit at the kit's RC: %d, worst %.3f ns" \
  [expr {round(100 * $macro_slew_margin)}] $macro_slew_limit [llength $risky] $worst]
if {[llength $risky]} {
  set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  remove_fillers
  global_route -start_incremental
  set index 0
  foreach iterm $risky {
    puts $summary "  buffered: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $macro_slew_buffer -load_pins [sta::db_to_sta_pin $iterm] \
      -location [list [microns $x] [microns $y]] -buffer_name macro_slew_$index -net_name macro_slew_net_$index
    incr index
  }
  detailed_placement
  global_route -end_incremental
  filler_placement $fillers
  global_connect
  set_thread_count 8
  detailed_route -output_drc $stage_reports/route_slew_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer $top_signal_layer -verbose 1
  set_thread_count $threads
  lassign [risky_inputs] after worst
  puts $summary [format "after the buffers: %d SRAM inputs within the margin, worst %.3f ns" [llength $after] $worst]
  set antennas [check_antennas -report_file $stage_reports/antenna.rpt]
  drt::check_drc -output_file $stage_reports/route_check_drc.rpt
  set violations [marker_count $stage_reports/route_check_drc.rpt]
  puts $summary "after the SRAM input slew round: router violations $violations, antenna violations $antennas"
  if {[catch {check_placement -verbose -report_file_name $stage_reports/route_placement.rpt} message]} {
    stage_fail "check_placement: $message"
  }
  if {$violations > 0 || $antennas > 0 || [llength $after]} {
    close $summary
    stage_fail "$violations router violations, $antennas antenna violations, [llength $after] SRAM inputs near the slew limit after the slew round"
  }
  write_db $build/route.odb.next
  write_def $build/route.def
  file rename -force $build/route.odb.next $build/route.odb
}
puts $summary [format "run time of the SRAM input slew round: %d s" [expr {[clock seconds] - $started}]]
close $summary
