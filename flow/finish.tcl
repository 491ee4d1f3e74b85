source flow/backend_load.tcl

read_db $build/route.odb
load_corners
set ::clock_tree_built 1
read_constraints $func_sdc
set block [ord::get_db_block]
set summary [open $stage_reports/final_summary.txt w]

# placement, antennas and the router's checker on the finished layout
if {[catch {check_placement -verbose -report_file_name $stage_reports/final_placement.rpt} message]} {
  stage_fail "check_placement: $message"
}
set antennas [check_antennas -report_file $stage_reports/final_antenna.rpt]
drt::check_drc -output_file $stage_reports/final_drc.rpt
set violations [marker_count $stage_reports/final_drc.rpt]
puts $summary "router violations $violations, antenna violations $antennas"

# every cell on its supplies
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unpowered }
  }
}
puts $summary "supply pins without a net: $unpowered"

extract_for_timing
timing_summary $summary "final, extracted"
clock_summary $summary "final, extracted" slow
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $stage_reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $stage_reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_reports/final_limits.rpt
close $summary
report_design_area >> $stage_reports/final_summary.txt

write_db $build/final.odb.next
write_def $build/final.def

# no signal wire or via above the top signal layer, read from the routes in the DEF
set high_layers {}
set tech [[ord::get_db] getTech]
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} { lappend high_layers [$layer getName] }
}
set high_routes 0
set in_nets 0
set file [open $build/final.def]
while {[gets $file line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1 }
  if {[regexp {^END NETS} $line]} { set in_nets 0 }
  if {!$in_nets} continue
  foreach layer $high_layers {
    if {[regexp "\\m$layer\\M" $line]} { incr high_routes }
  }
}
close $file
set summary [open $stage_reports/final_summary.txt a]
puts $summary "signal routes on [join $high_layers {, }]: $high_routes"
close $summary

if {$violations || $antennas || $high_routes || $unpowered} {
  stage_fail "final checks: see $stage_reports/final_summary.txt"
}
write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $build/final.v
file rename -force $build/final.odb.next $build/final.odb
