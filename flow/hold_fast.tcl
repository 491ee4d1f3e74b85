source flow/backend_load.tcl

# Port budgets count from the register clock pin nearest the mean arrival. With both corners loaded
# one pin serves both, and at the fast corner it stood 0.10 ns after the mean, so input hold paths
# passed there and missed in the one-corner report. Hold is repaired again with the fast corner alone.
set stage $::env(STAGE)
read_db $build/$stage.odb
define_corners fast
foreach lib $fast_libs { read_liberty -corner fast $lib }
source $rc_script
set ::clock_tree_built 1
read_constraints $func_sdc
set_dont_use $layout_dont_use
set block [ord::get_db_block]
set started [clock seconds]
set summary [open $stage_reports/${stage}_summary.txt a]
set hold_margin 0.1

proc hold_summary {file label} {
  puts $file [format "%s: hold WNS %.3f ns, TNS %.3f ns (fast alone); setup WNS %.3f ns (fast alone)" $label \
    [worst_slack -min] [total_negative_slack -min] [worst_slack -max]]
}

proc delay_cells {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}

# clock tree stage: placement estimates
if {$stage eq "cts"} {
  estimate_parasitics -placement
  hold_summary $summary "fast corner before its own repair"
  set before [delay_cells]
  repair_hold $hold_margin
  detailed_placement
  global_connect
  estimate_parasitics -placement
  hold_summary $summary "fast corner after its own repair"
  puts $summary "delay cells added at the fast corner alone: [expr {[delay_cells] - $before}]"
  if {[catch {check_placement -verbose -report_file_name $stage_reports/cts_placement.rpt} message]} {
    stage_fail "check_placement: $message"
  }
  write_db $build/cts.odb.next
  write_def $build/cts.def
  file rename -force $build/cts.odb.next $build/cts.odb
}

# route stage: extracted wires, and an incremental route of the nets that the delay cells touch
if {$stage eq "route"} {
  set_routing_layers -signal Metal1-$top_signal_layer -clock $clock_layers
  extract_for_timing
  hold_summary $summary "fast corner, extracted"
  # sign-off extracts the fast corner at 0.88 times the nominal capacitance used here, which takes
  # about 0.04 ns off hold, so the round runs unless the margin covers that gap
  set extracted_hold_margin 0.1
  if {[worst_slack -min] < $extracted_hold_margin} {
    set before [delay_cells]
    set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    remove_fillers
    global_route -start_incremental
    repair_hold $hold_margin
    detailed_placement
    global_route -end_incremental
    filler_placement $fillers
    global_connect
    set_thread_count 8
    detailed_route -output_drc $stage_reports/route_fast_drc.rpt -bottom_routing_layer Metal1 \
      -top_routing_layer $top_signal_layer -verbose 1
    set_thread_count $threads
    extract_for_timing
    hold_summary $summary "fast corner, extracted, after its own repair"
    puts $summary "delay cells added at the fast corner alone: [expr {[delay_cells] - $before}]"

    set antennas [check_antennas -report_file $stage_reports/antenna.rpt]
    drt::check_drc -output_file $stage_reports/route_check_drc.rpt
    set violations [marker_count $stage_reports/route_check_drc.rpt]
    puts $summary "after the fast corner's round: router violations $violations, antenna violations $antennas"
    if {[catch {check_placement -verbose -report_file_name $stage_reports/route_placement.rpt} message]} {
      stage_fail "check_placement: $message"
    }
    if {$violations > 0 || $antennas > 0} {
      close $summary
      stage_fail "$violations router violations and $antennas antenna violations after the fast corner's round"
    }
    write_db $build/route.odb.next
    write_def $build/route.def
    file rename -force $build/route.odb.next $build/route.odb
  }
}
puts $summary [format "run time of the fast corner's round: %d s" [expr {[clock seconds] - $started}]]
close $summary
