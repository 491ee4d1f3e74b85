source flow/backend_load.tcl

read_db $build/cts.odb
load_corners
set ::clock_tree_built 1
read_constraints $func_sdc
set_dont_use $layout_dont_use
set block [ord::get_db_block]
set started [clock seconds]
set summary [open $stage_reports/route_summary.txt w]

# Signals use Metal1 to Metal5 and nothing above; the tracks are the floorplan's, on the cells'
# 0.48 by 0.42 grid. The capacity cuts are far below the usual 0.65 on Metal2, 0.5 on Metal3 and
# 0.15 above, with which the compositor west of the palettes overflowed by 261 tracks. The detailed
# router still closes those spots with these cuts, in about ten seconds.
set_routing_layers -signal Metal1-$top_signal_layer -clock $clock_layers
set_global_routing_layer_adjustment Metal1 0.1
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4-Metal5 0.05

# overflow as the router's final congestion table counts it
proc route_overflow {log} {
  set overflow ""
  foreach line [split $log \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} { set overflow $total }
  }
  if {$overflow eq ""} { stage_fail "global route printed no congestion table" }
  return $overflow
}

# global route; any overflow stops the stage before detailed routing
set congestion_report $stage_reports/congestion.rpt
tee -variable route_log [list global_route -congestion_report_file $congestion_report -verbose]
puts $route_log
set overflow [route_overflow $route_log]
puts $summary "global route overflow: $overflow"
# A grade may let detailed routing take edges that exceed only the adjusted capacity, where the
# router states that every such edge still has free tracks; the detailed route's markers then judge.
set free_tracks [regexp {gcell edges exceed the adjusted capacity by \d+ tracks; all have free tracks} $route_log]
if {$overflow > 0 && $allow_overflow_with_free_tracks && $free_tracks} {
  puts $summary "global route overflow of $overflow is over the adjusted capacity alone, every such edge has free tracks"
} elseif {$overflow > 0} {
  close $summary
  stage_fail "global route overflows by $overflow tracks, see $congestion_report"
}
estimate_parasitics -global_routing
timing_summary $summary "global route"
set global_routed [clock seconds]

# repair what the routes cost, with the routes kept up to date
set hold_margin 0.1
global_route -start_incremental
repair_timing -setup
repair_hold $hold_margin
detailed_placement
tee -variable route_log [list global_route -end_incremental -congestion_report_file $congestion_report]
puts $route_log
if {[string match "*Final congestion report*" $route_log] && [route_overflow $route_log] > 0} {
  close $summary
  stage_fail "global route after repair overflows by [route_overflow $route_log] tracks, see $congestion_report"
}
estimate_parasitics -global_routing
timing_summary $summary "global route, repaired"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $stage_reports/global_route_setup.rpt
set wns_limit -0.1
if {[worst_slack -max -corner slow] < $wns_limit} {
  close $summary
  stage_fail "setup WNS [worst_slack -max -corner slow] ns at global route, see $stage_reports/global_route_setup.rpt"
}
set repaired [clock seconds]

# antenna diodes on the global routes
unset_dont_use sg13g2_antennanp
repair_antennas sg13g2_antennanp -ratio_margin 10
set_dont_use $layout_dont_use
set antennas_global [check_antennas -report_file $stage_reports/antenna_global.rpt]
puts $summary "antenna violations after repair on global routes: $antennas_global"

# Filler only: the kit's decap cells break its Metal1 spacing rule. Filled before detailed routing,
# so the router sees the final rows.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
if {[catch {check_placement -verbose -report_file_name $stage_reports/route_placement.rpt} message]} {
  stage_fail "check_placement: $message"
}
set filled [clock seconds]

# detailed route on a pinned thread count
set route_threads 8
proc route_detail {} {
  set_thread_count $::route_threads
  detailed_route -output_drc $::stage_reports/route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer $::top_signal_layer -verbose 1
  set_thread_count $::threads
}
route_detail
extract_for_timing
timing_summary $summary "detailed route, extracted"
set routed [clock seconds]

# Hold moves from the global-route estimates to extraction, so ends that now miss the margin get
# delay cells in one round on the extracted wires, and their nets are routed again.
set extracted_hold_margin 0.05
if {[worst_slack -min -corner fast] < $extracted_hold_margin} {
  remove_fillers
  global_route -start_incremental
  repair_hold $hold_margin
  detailed_placement
  global_route -end_incremental
  filler_placement $fillers
  global_connect
  route_detail
  extract_for_timing
  timing_summary $summary "hold round on extracted wires"
}
set hold_round [clock seconds]

# router violations as its checker finds them afresh, antennas by the LEF's rules
set antennas [check_antennas -report_file $stage_reports/antenna.rpt]
drt::check_drc -output_file $stage_reports/route_check_drc.rpt
set violations [marker_count $stage_reports/route_check_drc.rpt]
puts $summary "after detailed route: router violations $violations, antenna violations $antennas"
if {[catch {check_placement -verbose -report_file_name $stage_reports/route_placement.rpt} message]} {
  stage_fail "check_placement: $message"
}

write_db $build/route.odb.next
write_def $build/route.def
if {$violations > 0 || $antennas > 0} {
  close $summary
  stage_fail "$violations router violations and $antennas antenna violations, see $stage_reports"
}
file rename -force $build/route.odb.next $build/route.odb

clock_summary $summary "detailed route, extracted" slow
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $stage_reports/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $stage_reports/route_hold.rpt

puts $summary [format "run time: global route %d s, repair %d s, antennas and fill %d s, detailed route %d s, hold round %d s, checks and writes %d s" \
  [expr {$global_routed - $started}] [expr {$repaired - $global_routed}] [expr {$filled - $repaired}] \
  [expr {$routed - $filled}] [expr {$hold_round - $routed}] [expr {[clock seconds] - $hold_round}]]
close $summary
