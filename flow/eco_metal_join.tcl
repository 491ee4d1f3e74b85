source flow/backend_load.tcl

# The routed layout of a change in metal alone, read from its DEF, with the stage's checks
set eco $::env(ECO)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $build/spliced.def
load_corners
set ::clock_tree_built 1
read_constraints $func_sdc
set block [ord::get_db_block]
set summary [open $stage_reports/${eco}_join_summary.txt w]

set antennas [check_antennas -report_file $stage_reports/${eco}_antenna.rpt]
drt::check_drc -output_file $stage_reports/${eco}_check_drc.rpt
set violations [marker_count $stage_reports/${eco}_check_drc.rpt]
write_db $build/route.odb.next

# Timing and limits as sign-off extracts (the kit's rules and cut resistances, its capacitance
# scales; flow/kit_rc.tcl), after the database is written, so that its cut resistances stay the
# platform's: the platform's extraction read the changed nets 0.9 to 1.1 ns better than sign-off
# in run r23.
source flow/kit_rc.tcl
set kit_parasitics 1
extract_for_timing
timing_summary $summary "$eco, detailed route, extracted as sign-off extracts"
clock_summary $summary "$eco, detailed route, extracted as sign-off extracts" slow
puts $summary "$eco: slew and load misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}], fanout misses [sta::max_fanout_violation_count]"
report_checks -path_delay max -through [get_pins -of_objects [get_cells -quiet spare_*]] -group_path_count 10 \
  -format full_clock_expanded -digits 3 > $stage_reports/${eco}_new_setup.rpt
report_checks -path_delay min -through [get_pins -of_objects [get_cells -quiet spare_*]] -group_path_count 10 \
  -format full_clock_expanded -digits 3 > $stage_reports/${eco}_new_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_reports/${eco}_limits.rpt

puts $summary "$eco: router violations $violations, antenna violations $antennas"
close $summary
if {$violations > 0 || $antennas > 0} { stage_fail "$violations router violations and $antennas antenna violations" }
file rename -force $build/route.odb.next $build/route.odb
