source flow/backend_load.tcl

read_db $build/place.odb
load_corners
read_constraints $func_sdc
set_dont_use $layout_dont_use
set db [ord::get_db]
set block [ord::get_db_block]
set started [clock seconds]

# bank strips, channel and palettes, from the placed macros
set banks {}
set palettes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp $bank_name_pattern [$inst getName] -> channel bank]} { dict set banks $channel $bank $inst }
  if {[regexp $palette_name_pattern [$inst getName] -> channel]} { dict set palettes $channel $inst }
}
if {[lsort [dict keys $banks]] ne {0 1 2 3} || [dict size $palettes] != 4} {
  stage_fail "expected two banks and one palette for each of channels 0 to 3"
}
set channel_bottom [tcl::mathfunc::max {*}[lmap c {0 1 2 3} { microns [[[dict get $banks $c 1] getBBox] yMax] }]]
set channel_top [tcl::mathfunc::min {*}[lmap c {0 1 2 3} { microns [[[dict get $banks $c 0] getBBox] yMin] }]]
set channel_middle [expr {($channel_bottom + $channel_top) / 2.0}]
set block_llx [microns [[[dict get $banks 0 0] getBBox] xMin]]
set block_urx [microns [[[dict get $banks 3 0] getBBox] xMax]]
set palette_llx [tcl::mathfunc::min {*}[lmap inst [dict values $palettes] { microns [[$inst getBBox] xMin] }]]
set core [$block getCoreArea]

proc pin_center {inst pin} {
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  if {!$found} { stage_fail "no shape of [$inst getName]/$pin" }
  list [microns $x] [microns $y]
}

# new clock buffer at a place, driving a new net of the same name
proc clock_buffer {name master location input} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  lassign $location x y
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block $name]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::trunk_cells $inst
  return $output
}

# buffers along a straight run, no further apart than the repeater distance
proc trunk_run {name from to input} {
  lassign $from x0 y0
  lassign $to x1 y1
  set steps [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $::trunk_repeater_distance)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    set location [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    set net [clock_buffer ${name}_$step $::trunk_master $location $net]
  }
  return $net
}

# trunk: from the corner pin north along the west margin to the channel, then east along its middle,
# with one node under each channel's bank clock pins and one at the east end
set trunk_master sg13g2_buf_16
set tap_master sg13g2_buf_8
set trunk_repeater_distance 420.0
set trunk_cells {}
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set west_x [expr {([microns [$core xMin]] + $block_llx - $side_keepout) / 2.0}]
set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set root [clock_buffer clock_trunk_root $trunk_master [list $west_x $pin_y] $clock_net]
set net [trunk_run clock_trunk_west [list $west_x $pin_y] [list $west_x $channel_middle] $root]
set from [list $west_x $channel_middle]
set nodes {}
foreach channel {0 1 2 3} {
  set node_x [lindex [pin_center [dict get $banks $channel 0] A_CLK] 0]
  set net [trunk_run clock_trunk_channel$channel $from [list $node_x $channel_middle] $net]
  dict set nodes $channel $net
  set from [list $node_x $channel_middle]
}
set east_x [expr {($block_urx + $side_keepout + $palette_llx - $side_keepout) / 2.0}]
set net [trunk_run clock_trunk_east $from [list $east_x $channel_middle] $net]
dict set nodes east $net

# sinks by tap: each channel's lanes in a west and an east half, its two banks, and at the east end
# the units beside the channel, those north of it, and the palettes
set lane_taps {}
set sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[lsearch -exact $trunk_cells $inst] >= 0} continue
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] && [regexp $bank_name_pattern $name -> channel]} {
    dict lappend sinks banks$channel $iterm
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    dict lappend sinks palettes $iterm
    continue
  }
  if {![[$inst getMaster] isSequential]} { stage_fail "$name/[[$iterm getMTerm] getName] on clk is no clock pin" }
  lassign [$inst getLocation] x y
  set x [microns $x]
  set y [microns $y]
  if {$x >= $block_urx} {
    set tap [expr {$y > $channel_top ? "east_north" : "east"}]
  } else {
    set channel [expr {min(3, max(0, int(floor(($x - $block_llx) / ($block_urx - $block_llx) * 4))))}]
    set middle [lindex [pin_center [dict get $banks $channel 0] A_CLK] 0]
    set tap [expr {$x < $middle ? "lanes${channel}_west" : "lanes${channel}_east"}]
  }
  dict lappend sinks $tap $iterm
}

# each lane and east tap sits at the middle of its sinks, lane taps within the channel
proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + [microns $ix]}]
    set y [expr {$y + [microns $iy]}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}
set tap_nets {}
dict for {tap iterms} $sinks {
  if {[string match lanes* $tap]} {
    regexp {lanes(\d)} $tap -> channel
    lassign [centroid $iterms] x y
    set location [list $x [expr {min($channel_top - $pin_keepout, max($channel_bottom + $pin_keepout, $y))}]]
    set node [dict get $nodes $channel]
  } elseif {[string match banks* $tap]} {
    regexp {banks(\d)} $tap -> channel
    set location [list [lindex [pin_center [dict get $banks $channel 0] A_CLK] 0] $channel_middle]
    set node [dict get $nodes $channel]
  } elseif {$tap eq "palettes"} {
    set location [list [lindex [pin_center [dict get $palettes 0] A_CLK] 0] $channel_middle]
    set node [dict get $nodes east]
  } else {
    set location [centroid $iterms]
    set node [dict get $nodes east]
  }
  set tap_net [clock_buffer clock_tap_$tap $tap_master $location $node]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  dict set tap_nets $tap $tap_net
}
if {[llength [$clock_net getITerms]] != 1} { stage_fail "clk still drives [llength [$clock_net getITerms]] pins besides the trunk" }

# trunk cells legal and held
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $trunk_cells { $inst getName }]
set trunk_nets [lmap inst $trunk_cells { [[$inst findITerm X] getNet] getName }]
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
global_connect
set trunk_built [clock seconds]

# leaf trees under the lane and east taps, behind every clock gate, and the ring clock's own tree;
# the macro taps drive their pins straight, so they are left out
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [$inst findITerm GCLK] ne "NULL"} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set leaf_nets [lmap {tap net} $tap_nets { if {[string match banks* $tap] || $tap eq "palettes"} continue; $net getName }]
set ring_net [[[$block findBTerm ring_clk] getNet] getName]
set cluster_size 8
clock_tree_synthesis -clk_nets [concat $leaf_nets $gated_nets $ring_net] -sink_clustering_size $cluster_size \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement
set leaves_built [clock seconds]

set summary [open $stage_reports/cts_summary.txt w]
clock_summary $summary "leaf trees" slow
close $summary
