estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt

# the worst ends: where they start, how many cells, and whether cells or wires take the time
proc path_summary {count} {
  set lines {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
    set cells 0.0
    set wires 0.0
    set levels 0
    set previous ""
    foreach point [$path_end points] {
      set pin [$point pin]
      if {$previous ne ""} {
        set step [expr {([$point arrival] - [$previous arrival]) * 1e9}]
        if {[$pin instance] ne "NULL" && [$pin instance] eq [[$previous pin] instance]} {
          set cells [expr {$cells + $step}]
          incr levels
        } else {
          set wires [expr {$wires + $step}]
        }
      }
      set previous $point
    }
    set points [$path_end points]
    lappend lines [format "%7.3f  %3d levels  cells %6.3f  wires %6.3f  %s -> %s" \
      [expr {[$path_end slack] * 1e9}] $levels $cells $wires \
      [get_full_name [[lindex $points 0] pin]] [get_full_name [[lindex $points end] pin]]]
  }
  return $lines
}

set summary [open $reports/place_summary.txt a]
puts $summary [format "slow corner, after placement: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns (goal WNS %.2f)" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $wns_goal]
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cell_count
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts $summary [format "standard cells %d, area %.0f um2" $cell_count $cell_area]
puts $summary "worst setup paths: slack, cell levels, cell and wire delay in ns, start and end"
foreach line [path_summary 20] { puts $summary $line }
close $summary
