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

# With capture_at_pins (a grade's setting), each flop that takes a bank's read data straight from
# A_DOUT is set just inside the channel in front of its pin, so that the bank read path carries no
# wire or buffer of note; legal placement then finds it a site nearby.
if {$capture_at_pins} {
  set moved 0
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $bank_name_pattern [$inst getName]]} { lappend banks $inst }
  }
  set channel_bottom [tcl::mathfunc::max {*}[lmap inst $banks {
    expr {[$inst getOrient] eq "MX" ? [microns [[$inst getBBox] yMax]] : -1e9}
  }]]
  set channel_top [tcl::mathfunc::min {*}[lmap inst $banks {
    expr {[$inst getOrient] eq "R0" ? [microns [[$inst getBBox] yMin]] : 1e9}
  }]]
  foreach inst $banks {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      set below [expr {[microns $y] < ($channel_bottom + $channel_top) / 2.0}]
      set offset [expr {$pin_keepout + 2 * $row_height}]
      set target_y [expr {$below ? $channel_bottom + $offset : $channel_top - $offset}]
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set flop [$load getInst]
        if {[$flop findITerm CLK] eq "NULL" || ![[$flop getMaster] isSequential]} continue
        $flop setLocation [dbu [microns $x]] [dbu $target_y]
        incr moved
      }
    }
  }
  if {$moved != 512} { stage_fail "expected 512 flops on the banks' A_DOUT nets, moved $moved" }
  detailed_placement
  puts "capture flops set in front of their A_DOUT pins: $moved"
}

# a buffer at each switching port, which sign-off asks for
buffer_ports -inputs -outputs

# scan_en is held by case analysis in this mode, so its tree needs -case_ports
estimate_parasitics -placement
repair_design -case_ports
# The nets behind scan_en and scan_mode are constant under the case analysis too, so the repair above
# sees no slew on them, while sign-off judges it (an inverter pair that synthesis left on scan_mode
# drove nine pins across the die at 3.6 ns). They are repaired once more with the case analysis lifted.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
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
