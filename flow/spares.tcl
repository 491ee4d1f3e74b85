source flow/backend_load.tcl
source flow/spare_settings.tcl

# Spare cells on ECO 2's routed database: clusters of one mix in the lane channel over each bank
# column, the west and east ends and at the ring node, placed where the existing logic of each
# region lies, with every existing cell held where it is.
read_db $::env(SPARE_START)
load_corners
set ::clock_tree_built 1
read_constraints $func_sdc
set block [ord::get_db_block]
set db [ord::get_db]
set summary [open $stage_reports/spares_summary.txt w]

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} { stage_fail "no master $name" }
  return $master
}
proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# existing cells as they stand
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set existing {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fillers} continue
  dict set existing [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# regions from the bank macros
set columns {}
set rows {}
foreach inst [$block getInsts] {
  if {![regexp $bank_name_pattern [$inst getName] -> column bank]} continue
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend columns $column [microns [$box xMin]] [microns [$box xMax]]
  lappend rows [list [microns [$box yMin]] [microns [$box yMax]]]
}
if {[dict size $columns] != 4} { stage_fail "expected 4 bank columns, found [dict size $columns]" }
set column_edges {}
foreach column [lsort -integer [dict keys $columns]] {
  set xs [lsort -real [dict get $columns $column]]
  lappend column_edges [list [lindex $xs 0] [lindex $xs end]]
}
set half_gap 1e9
foreach left [lrange $column_edges 0 end-1] right [lrange $column_edges 1 end] {
  set half_gap [expr {min($half_gap, ([lindex $right 0] - [lindex $left 1]) / 2.0)}]
}
set lowest [lindex [lsort -real -index 0 $rows] 0 0]
set channel_bottom 0
set channel_top 1e9
foreach row $rows {
  lassign $row bottom top
  if {$bottom == $lowest} {
    set channel_bottom [expr {max($channel_bottom, $top)}]
  } else {
    set channel_top [expr {min($channel_top, $bottom)}]
  }
}
set ring_box {1e9 1e9 -1e9 -1e9}
foreach inst [$block getInsts] {
  if {![string match u_ring_node.* [$inst getName]]} continue
  lassign [centre $inst] x y
  lassign $ring_box x0 y0 x1 y1
  set ring_box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
lassign $ring_box x0 y0 x1 y1
set ring_box [list [expr {$x0 - $spare_ring_margin}] [expr {$y0 - $spare_ring_margin}] \
  [expr {$x1 + $spare_ring_margin}] [expr {$y1 + $spare_ring_margin}]]
puts $summary [format "channel %.2f to %.2f um, half gap %.2f um, ring box %s" $channel_bottom $channel_top $half_gap \
  [join [lmap value $ring_box {format %.1f $value}] " "]]

proc region_of {x y} {
  lassign $::ring_box x0 y0 x1 y1
  if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return ring }
  if {$x < [lindex $::column_edges 0 0] - $::half_gap} { return west }
  if {$x >= [lindex $::column_edges 3 1] + $::half_gap} { return east }
  if {$y >= $::channel_bottom && $y <= $::channel_top} {
    foreach edges $::column_edges column {0 1 2 3} {
      lassign $edges left right
      if {$x >= $left - $::half_gap && $x < $right + $::half_gap} { return column$column }
    }
  }
  return other
}

# where the logic of each region lies
set logic_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $fillers} continue
  if {[string match sg13g2_antennanp [$master getName]] || [string match *clkbuf* [$inst getName]]} continue
  lassign [centre $inst] x y
  dict lappend logic_points [region_of $x $y] [list $x $y]
}

# Cluster centres: the region's cells are cut into equal slices along the longer side of their
# spread, and each slice's median cell gives one centre.
proc quantile {values fraction} {
  set values [lsort -real $values]
  lindex $values [expr {min([llength $values] - 1, int($fraction * [llength $values]))}]
}
set centres {}
dict for {region count} $spare_clusters {
  if {![dict exists $logic_points $region]} { stage_fail "no logic in region $region" }
  set points [dict get $logic_points $region]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set x_spread [expr {[quantile $xs 0.9] - [quantile $xs 0.1]}]
  set y_spread [expr {[quantile $ys 0.9] - [quantile $ys 0.1]}]
  set axis [expr {$x_spread >= $y_spread ? 0 : 1}]
  set points [lsort -real -index $axis $points]
  set size [llength $points]
  for {set cluster 0} {$cluster < $count} {incr cluster} {
    set slice [lrange $points [expr {$cluster * $size / $count}] [expr {($cluster + 1) * $size / $count - 1}]]
    set x [quantile [lmap point $slice { lindex $point 0 }] 0.5]
    set y [quantile [lmap point $slice { lindex $point 1 }] 0.5]
    dict set centres ${region}_$cluster [list $x $y]
    puts $summary [format "cluster %s_%d at %.1f %.1f (%d cells of the region's %d in its slice)" $region $cluster \
      $x $y [llength $slice] $size]
  }
}

# the clusters' cells, all at their centre until legalized
set spares {}
set spare_flops {}
set tie_cells {}
dict for {cluster point} $centres {
  set location [list [dbu [lindex $point 0]] [dbu [lindex $point 1]]]
  set index 0
  regexp {^(.*)_(\d+)$} $cluster -> region number
  set cells $spare_mix
  if {[dict exists $spare_extra $region]} {
    set clusters [dict get $spare_clusters $region]
    dict for {kind extra} [dict get $spare_extra $region] {
      set share [expr {$extra / $clusters + ($number < $extra % $clusters)}]
      if {$share} { lappend cells $kind $share }
    }
  }
  foreach {kind count} $cells {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [find_master $kind] spare_${cluster}_[incr index]]
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      lappend spares [list $cluster $inst]
      if {[[$inst getMaster] isSequential]} { lappend spare_flops $inst }
    }
  }
  set tiehi [odb::dbInst_create $block [find_master sg13g2_tiehi] spare_${cluster}_tiehi]
  $tiehi setLocation {*}$location
  $tiehi setPlacementStatus PLACED
  lappend tie_cells $tiehi
}
puts $summary "spares: [llength $spares] cells in [dict size $centres] clusters, [llength $spare_flops] of them flops"

# Every input of a spare goes low, through tie cells of at most eight loads each, so that a spare
# that is taken frees its tie's pins; the clock pins of the spare flops are joined below.
set tie_loads 0
set tie_net NULL
set tie_count 0
set tied_cluster ""
foreach entry $spares {
  lassign $entry cluster inst
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
    if {$tie_net eq "NULL" || $tie_loads >= $spare_tie_fanout || $cluster ne $tied_cluster} {
      set tie [odb::dbInst_create $block [find_master sg13g2_tielo] spare_${cluster}_tielo[incr tie_count]]
      $tie setLocation {*}[$inst getLocation]
      $tie setPlacementStatus PLACED
      lappend tie_cells $tie
      set tie_net [odb::dbNet_create $block spare_${cluster}_low$tie_count]
      [$tie findITerm L_LO] connect $tie_net
      set tie_loads 0
      set tied_cluster $cluster
    }
    $iterm connect $tie_net
    incr tie_loads
  }
}
puts $summary "tie cells: [llength $tie_cells] ([expr {[llength $tie_cells] - [dict size $centres]}] low, [dict size $centres] high with the output open)"

# Spare flops' clocks join the nearest leaf net of the ungated clock with room under the fanout
# limit: a leaf driven by a leaf buffer, with flops alone behind it. The ring node's cluster is on
# ring_clk, the others on the core clock.
proc clock_leaves {port} {
  set leaves {}
  set queue [list [[$::block findBTerm $port] getNet]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks 0
    set flops_only 1
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match sg13g2_buf_* [$master getName]]} {
        lappend queue [[$inst findITerm X] getNet]
        set flops_only 0
      } elseif {![$master isSequential] || [$master findMTerm GATE] ne "NULL"} {
        set flops_only 0
      }
      incr sinks
    }
    if {$flops_only && $driver ne "" && [string match clkbuf_leaf_* [$driver getName]]} {
      dict set leaves [$net getName] [list $sinks {*}[centre $driver]]
    }
  }
  return $leaves
}
set leaves_of(clk) [clock_leaves clk]
set leaves_of(ring_clk) [clock_leaves ring_clk]
puts $summary "leaf nets of the ungated clocks: [dict size $leaves_of(clk)] of clk, [dict size $leaves_of(ring_clk)] of ring_clk"
set clock_nets {}
foreach flop $spare_flops {
  lassign [centre $flop] x y
  set clock [expr {[string match spare_ring_* [$flop getName]] ? "ring_clk" : "clk"}]
  set leaves $leaves_of($clock)
  set best ""
  set best_distance 1e18
  dict for {name leaf} $leaves {
    lassign $leaf sinks leaf_x leaf_y
    if {$sinks >= 8} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} { set best $name; set best_distance $distance }
  }
  if {$best eq ""} { stage_fail "no leaf with room for [$flop getName]" }
  [$flop findITerm CLK] connect [$block findNet $best]
  dict set leaves_of($clock) $best [lreplace [dict get $leaves $best] 0 0 [expr {[lindex [dict get $leaves $best] 0] + 1}]]
  dict set clock_nets $best 1
  puts $summary [format "%s clock on %s, %.0f um from its leaf buffer" [$flop getName] $best $best_distance]
}

# legal places for the spares alone, every existing cell locked and the filler taken out
remove_fillers
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
if {[catch {check_placement -verbose -report_file_name $stage_reports/spares_placement.rpt} message]} {
  stage_fail "check_placement: $message"
}
set farthest 0
foreach entry $spares {
  lassign $entry cluster inst
  lassign [centre $inst] x y
  lassign [dict get $centres $cluster] cx cy
  set farthest [expr {max($farthest, abs($x - $cx) + abs($y - $cy))}]
}
puts $summary [format "farthest spare from its cluster's centre: %.1f um" $farthest]
foreach entry $spares {
  lassign $entry cluster inst
  lassign [centre $inst] x y
  set region [region_of $x $y]
  if {$region ne [regsub {_\d+$} $cluster ""]} { stage_fail "[$inst getName] landed in $region" }
}
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} { $inst setPlacementStatus [lindex [dict get $existing [$inst getName]] 4] }
}
foreach entry $spares {
  lassign $entry cluster inst
  if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}

# existing cells unchanged: none moved, removed or resized
set moved 0
set removed 0
set resized 0
dict for {name record} $existing {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { incr removed; continue }
  lassign $record master x y orient
  if {[[$inst getMaster] getName] ne $master} { incr resized }
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} { incr moved }
}
puts $summary "existing cells moved $moved, removed $removed, resized $resized"
if {$moved || $removed || $resized} { stage_fail "existing cells changed" }

# the tie and clock nets, routed incrementally
filler_placement $fillers
global_connect
set_routing_layers -signal Metal1-$top_signal_layer -clock $clock_layers
set_global_routing_layer_adjustment Metal1 0.1
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4-Metal5 0.05
global_route -start_incremental
foreach name [dict keys $clock_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $stage_reports/spares_congestion.rpt
set route_threads 8
set_thread_count $route_threads
detailed_route -output_drc $stage_reports/spares_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer -verbose 1
set_thread_count $threads
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
timing_summary $summary "spares, detailed route, extracted"
clock_summary $summary "spares, detailed route, extracted" slow

set antennas [check_antennas -report_file $stage_reports/spares_antenna.rpt]
drt::check_drc -output_file $stage_reports/spares_check_drc.rpt
set violations [marker_count $stage_reports/spares_check_drc.rpt]
puts $summary "router violations $violations, antenna violations $antennas"
close $summary

write_db $build/route.odb.next
write_def $build/route.def
if {$violations > 0 || $antennas > 0} { stage_fail "$violations router violations and $antennas antenna violations" }
file rename -force $build/route.odb.next $build/route.odb
