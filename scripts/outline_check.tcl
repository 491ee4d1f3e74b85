source flow/settings.tcl

# targets of the outline: 46% at the start, 1.5 wide
set target_utilization 0.46
set target_aspect 1.5
set aspect_tolerance 0.02
# The start is the synthesized netlist's area. The floorplan adds scan flops and tie cells, about
# 1.3 points more, so utilization is held within 2 points of the target.
set utilization_tolerance 0.02

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(OUTLINE_DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} { puts "outline: no design in $::env(OUTLINE_DEF)"; exit 1 }
set units [expr {double([$block getDbUnitsPerMicron])}]
proc area {box} { expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::units / $::units} }

# areas: cells and macros, physical-only cells left out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}
      && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [area $core]
set die_width [expr {([$die xMax] - [$die xMin]) / $units}]
set die_height [expr {([$die yMax] - [$die yMin]) / $units}]
if {$core_area <= 0 || $die_height <= 0} { puts "outline: no rows or no die area"; exit 1 }
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set aspect [expr {$die_width / $die_height}]

puts [format "die %.2f x %.2f um, core %.0f um2" $die_width $die_height $core_area]
puts [format "cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
set failed 0

# A derivative with a fixed width (outline_die_width in its settings) is held to that width, to its
# die-area goal, and to a core that ends within one row above its highest macro.
if {[info exists outline_die_width]} {
  set macro_top 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set macro_top [expr {max($macro_top, [[$inst getBBox] yMax] / $units)}] }
  }
  set band [expr {[$core yMax] / $units - $macro_top}]
  set die_area [expr {$die_width * $die_height}]
  foreach {name value pass target} [list \
      die_width $die_width [expr {abs($die_width - $outline_die_width) < 0.001}] [format "%.2f um" $outline_die_width] \
      die_area $die_area [expr {$die_area <= $outline_area_max}] [format "at most %.0f um2" $outline_area_max] \
      band $band [expr {$band >= 0 && $band < $row_height}] [format "0 to %.2f um above the macros" $row_height]] {
    set verdict [expr {$pass ? "pass" : "FAIL"}]
    if {!$pass} { set failed 1 }
    puts [format "%-12s %.2f  target %s  %s" $name $value $target $verdict]
  }
  exit $failed
}
# utilization within points, aspect within a share of the target
foreach {name value target tolerance relative} [list \
    utilization $utilization $target_utilization $utilization_tolerance 0 \
    aspect $aspect $target_aspect $aspect_tolerance 1] {
  set miss [expr {$relative ? abs($value / $target - 1.0) : abs($value - $target)}]
  set verdict [expr {$miss <= $tolerance ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  puts [format "%-12s %.4f  target %.4f  tolerance %.2f  %s" $name $value $target $tolerance $verdict]
}
exit $failed
