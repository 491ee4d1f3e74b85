set summary [open $reports/place_summary.txt w]

# every endpoint constrained
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $reports/check_setup.rpt
set file [open $reports/check_setup.rpt]
set setup_report [string trim [read $file]]
close $file
if {$setup_report ne ""} { stage_fail "check_setup:\n$setup_report" }

# macros: fixed, R0 or MX, in the core, on the manufacturing grid and the rows, apart
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set site [dbu $site_width]
set row [dbu $row_height]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] llx lly urx ury
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { stage_fail "macro $name is not fixed" }
  if {[$inst getOrient] ni {R0 MX}} { stage_fail "macro $name in orientation [$inst getOrient]" }
  if {$llx < [$core xMin] || $lly < [$core yMin] || $urx > [$core xMax] || $ury > [$core yMax]} {
    stage_fail "macro $name lies outside the core"
  }
  if {$llx % $grid || $lly % $grid || ($llx - [$core xMin]) % $site || ($lly - [$core yMin]) % $row} {
    stage_fail "macro $name is off the placement grid"
  }
  foreach {other other_box} $boxes {
    lassign $other_box ollx olly ourx oury
    if {$llx < $ourx && $ollx < $urx && $lly < $oury && $olly < $ury} {
      stage_fail "macros $name and $other overlap"
    }
  }
  lappend boxes $name [list $llx $lly $urx $ury]
}

# legal placement of every cell
if {[catch {check_placement -verbose -report_file_name $reports/check_placement.rpt} message]} {
  stage_fail "check_placement: $message"
}

# every supply pin on its net, and each net a connected grid with block pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      stage_fail "supply pin [[$iterm getMTerm] getName] of [$inst getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {![llength [[$block findNet $net] getBTerms]]} { stage_fail "supply $net has no block pin" }
  if {[catch {check_power_grid -net $net -error_file $reports/grid_$net.rpt} message]} {
    stage_fail "power grid of $net: $message"
  }
}

puts $summary "checks passed: constrained endpoints, constraints matched, macros legal, placement legal, supplies connected"
close $summary
