source flow/load.tcl

read_db $build/floorplan.odb
load_libraries
read_constraints $func_sdc
set_dont_use $layout_dont_use
set db [ord::get_db]
set block [ord::get_db_block]
set started [clock seconds]

# first placement, without scan chains
set placement_options [list -density $place_density]
if {$timing_driven} { lappend placement_options -timing_driven }
global_placement {*}$placement_options
set first_placement [clock seconds]

# chains by location, then the placement again from there
source flow/scan_stitch.tcl
global_placement -incremental -density $place_density
set second_placement [clock seconds]

# a buffer at each switching port, which sign-off asks for
buffer_ports -inputs -outputs

# scan_en is held by case analysis in this mode, so its tree needs -case_ports
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
global_connect
set repaired [clock seconds]

source flow/checks.tcl
source flow/report_timing.tcl

write_db $build/place.odb.next
write_def $build/placed.def
write_verilog $build/placed.v
file rename -force $build/place.odb.next $build/place.odb

set summary [open $reports/place_summary.txt a]
puts $summary [format "run time: first placement %d s, stitch and second placement %d s, repair and legal placement %d s, checks and reports %d s" \
  [expr {$first_placement - $started}] [expr {$second_placement - $first_placement}] \
  [expr {$repaired - $second_placement}] [expr {[clock seconds] - $repaired}]]
close $summary
